Conformance to the manufacturability rules
==========================================

``make views`` writes one conformance report for each level
(``conformance.rpt`` beside the level's views). It comes from
``scripts/check_rules.tcl`` on the routed DEF of the eco stage and names that
file with its size, date and SHA-256, the commit of the checkout, and whether
the last sign-off run read the same file. Each rule is given with what was
checked and its count. The reserved Metal4 tracks under the kit SRAMs, where
the track rule cannot apply, follow as spans (instance, track, y range).

The excerpt below is from the release 1.0 run (runs record "Release 1.0"),
written by ``make views`` at commit 710756d, whose only local change was the
sign-off command's ``runs/signoff.csv``. Both reports read the layouts that
the sign-off runs judged.

=============  ================  =============================  ==========  =============  =================
level          layout sha256     clock layers                   padding     reserved       SRAM spans, not
                                                                            tracks         counted
=============  ================  =============================  ==========  =============  =================
ifp_partition  2c0522fcbb2e...   0 shapes on 146 upper nets     0 of 6,543  0 of 398       1,577 (5 SRAMs)
ifp_top        396457f99324...   0 shapes on 185 upper nets     0 of 4,380  0 of 1,646     536 (2 SRAMs)
=============  ================  =============================  ==========  =============  =================

.. code-block:: text

   manufacturability rules, ifp_partition at eco
   layout: build/ifp_partition/eco.def, 29629757 bytes, written 2026-12-24 08:29 UTC
   sha256: 2c0522fcbb2e7316872581b4d78f81d660b253cb42ffcdaa36aebe5aee4d066e
   checkout: commit 710756d, with local changes
   sign-off: this layout, verdict PASS (build/signoff_runs/ifp_partition/report.json)
   PASS   clock      146 upper clock nets of 781 from core_clk, 146 routed: all on Metal4 and Metal5 but 10299 stub shapes within 1.000 um of their pins
   PASS   padding    all 6543 cells with five or more signal pins have one site (0.480 um) free on each side
   PASS   tracks     398 tracks every 2.400 um from x 0.960 um, keep-out 0.310 um each side, 47167 Metal4 shapes drawn, 3688 wholly on SRAM Metal4 and not counted: none on a reserved track
   NOTE   sram       1577 spans of kit SRAM Metal4 on reserved tracks, not counted, listed in reserved_tracks_sram.rpt and at the end of conformance.rpt

   manufacturability rules, ifp_top at eco
   layout: build/ifp_top/eco.def, 25678410 bytes, written 2026-12-24 08:30 UTC
   sha256: 396457f99324998833fd6aedf23f12e3e08f768a42fa8627f7b26b007860679b
   checkout: commit 710756d, with local changes
   sign-off: this layout, verdict PASS (build/signoff_runs/ifp_top/report.json)
   PASS   clock      185 upper clock nets of 680 from core_clk sensor_clk reg_clk, 185 routed: all on Metal4 and Metal5 but 10392 stub shapes within 1.000 um of their pins
   PASS   padding    all 4380 cells with five or more signal pins have one site (0.480 um) free on each side
   PASS   tracks     1646 tracks every 2.400 um from x 0.960 um, keep-out 0.310 um each side, 70184 Metal4 shapes drawn, 720 wholly on SRAM Metal4 and not counted: none on a reserved track
   NOTE   sram       536 spans of kit SRAM Metal4 on reserved tracks, not counted, listed in reserved_tracks_sram.rpt and at the end of conformance.rpt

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

Every rule is met at both levels. The counts are those of the rule script, whose
rules were not changed for the report.
