Conformance to the manufacturability rules
==========================================

``make views`` writes one conformance report for each level
(``conformance.rpt`` beside the level's views). It comes from
``scripts/check_rules.tcl`` on the routed DEF of the eco stage and names that
file with its size, date and SHA-256, the commit of the checkout, and whether
the last sign-off run read the same file. Each rule is given with what was
checked and its count. The reserved Metal4 tracks under the kit SRAMs, where
the track rule cannot apply, follow as spans (instance, track, y range).

The excerpt below is from the layouts written at 02:59 UTC on 2026-12-24,
after the outline was redrawn to 5:2. The reports were written at commit
c75377e with local changes in the checkout. Neither layout is the one that
the last sign-off runs judged, and each report says so.

=============  ================  =============================  ==========  =============  =================
level          layout sha256     clock layers                   padding     reserved       SRAM spans, not
                                                                            tracks         counted
=============  ================  =============================  ==========  =============  =================
ifp_partition  08440816b138...   203 shapes on 140 upper nets   0 of 6,497  0 of 398       1,577 (5 SRAMs)
ifp_top        f520f30f4180...   1,232 shapes on 175 upper      0 of 4,380  0 of 1,646     536 (2 SRAMs)
                                 nets
=============  ================  =============================  ==========  =============  =================

.. code-block:: text

   manufacturability rules, ifp_partition at eco
   layout: build/ifp_partition/eco.def, 29286625 bytes, written 2026-12-24 02:59 UTC
   sha256: 08440816b13887361083d71f9ecbb11ff4ff0962af78c9862d1fc9bda15e334c
   checkout: commit c75377e, with local changes
   sign-off: not this layout; the last run read sha256 ac972a29bdb3...
   FAIL   clock      140 upper clock nets of 740 from core_clk, 140 routed: 203 shapes off Metal4 and Metal5 beyond the pin stubs (9436 stub shapes)
   PASS   padding    all 6497 cells with five or more signal pins have one site (0.480 um) free on each side
   PASS   tracks     398 tracks every 2.400 um from x 0.960 um, keep-out 0.310 um each side, 43830 Metal4 shapes drawn, 3688 wholly on SRAM Metal4 and not counted: none on a reserved track
   NOTE   sram       1577 spans of kit SRAM Metal4 on reserved tracks, not counted

   manufacturability rules, ifp_top at eco
   layout: build/ifp_top/eco.def, 24757513 bytes, written 2026-12-24 02:59 UTC
   sha256: f520f30f4180353f6266f35f2ae68a7084fe26a8c6fbde79b13c299707b43a10
   checkout: commit c75377e, with local changes
   sign-off: not this layout; the last run read sha256 db39634dd088...
   FAIL   clock      175 upper clock nets of 677 from core_clk sensor_clk reg_clk, 175 routed: 1232 shapes off Metal4 and Metal5 beyond the pin stubs (8844 stub shapes)
   PASS   padding    all 4380 cells with five or more signal pins have one site (0.480 um) free on each side
   PASS   tracks     1646 tracks every 2.400 um from x 0.960 um, keep-out 0.310 um each side, 63344 Metal4 shapes drawn, 720 wholly on SRAM Metal4 and not counted: none on a reserved track
   NOTE   sram       536 spans of kit SRAM Metal4 on reserved tracks, not counted

The SRAM spans lie inside each macro's outline. In x they run over these
reserved tracks (level coordinates, um):

=============  ================================  ===============================  =====  ===============
level          instance                          master                           spans  tracks
=============  ================================  ===============================  =====  ===============
ifp_partition  u_corner_turn.u_bank_a.u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist  473    87.36 to 869.76
ifp_partition  u_corner_turn.u_bank_b.u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist  473    87.36 to 869.76
ifp_partition  g_lane[0].u_lane.u_bank0.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  248    269.76 to 684.96
ifp_partition  g_lane[0].u_lane.u_bank1.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  248    269.76 to 684.96
ifp_partition  u_window.u_table.u_macro          RM_IHPSG13_1P_256x16_c2_bm_bist  135    360.96 to 596.16
ifp_top        u_merge.u_buffer.u_macro          RM_IHPSG13_2P_512x32_c2_bm_bist  402    1632.96 to 2316.96
ifp_top        u_gather.u_reg_table.u_macro      RM_IHPSG13_1P_256x16_c2_bm_bist  134    3596.16 to 3828.96
=============  ================================  ===============================  =====  ===============

The top's report lists its own two SRAMs. The partitions' SRAMs are listed in
the partition's report, in the partition's coordinates, and repeat in each of
the four instances.

The clock rule fails at both levels and stands in the open items. Padding and
the reserved tracks are met. The counts are those of the rule script, whose
rules were not changed for the report.
