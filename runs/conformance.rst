Conformance to the manufacturability rules
==========================================

``make views`` writes one conformance report for each level
(``conformance.rpt`` beside the level's views). It comes from
``scripts/check_rules.tcl`` on the routed DEF of the eco stage and names that
file with its size, date and SHA-256, the commit of the checkout, and whether
the last sign-off run read the same file. Each rule is given with what was
checked and its count. The reserved Metal4 tracks under the kit SRAMs, where
the track rule cannot apply, follow as spans (instance, track, y range).

The excerpt below is from the layouts of the release 1.3 run (runs record
"Release 1.3"), written by ``make handoff`` at commit 4ffd821 from the same
DEF files that the release's sign-off runs judged (each report compares
the DEF's SHA-256 with the one that the sign-off run's record names). The
release 1.0 excerpt that stood here before gave 185 upper clock nets and
70,184 Metal4 shapes at the top; the releases since changed the top's
layout.

=============  ================  =============================  ==========  =============  =================
level          layout sha256     clock layers                   padding     reserved       SRAM spans, not
                                                                            tracks         counted
=============  ================  =============================  ==========  =============  =================
ifp_partition  4f9e84191504...   0 shapes on 146 upper nets     0 of 6,543  0 of 398       1,577 (5 SRAMs)
ifp_top        43d6fab9bf54...   0 shapes on 190 upper nets     0 of 4,380  0 of 1,646     536 (2 SRAMs)
=============  ================  =============================  ==========  =============  =================

.. code-block:: text

   manufacturability rules, ifp_partition at eco
   layout: build/ifp_partition/eco.def, 29629683 bytes, written 2026-12-24 21:50 UTC
   sha256: 4f9e8419150483cfbf4539ec82eb2270df2a809dad620d855f6b3460720d629c
   checkout: commit 4ffd821
   sign-off: this layout, verdict PASS (build/signoff_runs/ifp_partition/report.json)
   PASS   clock      146 upper clock nets of 781 from core_clk, 146 routed: all on Metal4 and Metal5 but 10299 stub shapes within 1.000 um of their pins
   PASS   padding    all 6543 cells with five or more signal pins have one site (0.480 um) free on each side
   PASS   tracks     398 tracks every 2.400 um from x 0.960 um, keep-out 0.310 um each side, 47164 Metal4 shapes drawn, 3688 wholly on SRAM Metal4 and not counted: none on a reserved track
   NOTE   sram       1577 spans of kit SRAM Metal4 on reserved tracks, not counted, listed in reserved_tracks_sram.rpt and at the end of conformance.rpt

   manufacturability rules, ifp_top at eco
   layout: build/ifp_top/eco.def, 25443530 bytes, written 2026-12-24 21:37 UTC
   sha256: 43d6fab9bf54347a7519580b6b59f29d33d13e7e8c1482c2e7b2d9197c8c9746
   checkout: commit 4ffd821
   sign-off: this layout, verdict PASS (build/signoff_runs/ifp_top/report.json)
   PASS   clock      190 upper clock nets of 728 from core_clk sensor_clk reg_clk, 190 routed: all on Metal4 and Metal5 but 11064 stub shapes within 1.000 um of their pins
   PASS   padding    all 4380 cells with five or more signal pins have one site (0.480 um) free on each side
   PASS   tracks     1646 tracks every 2.400 um from x 0.960 um, keep-out 0.310 um each side, 67137 Metal4 shapes drawn, 720 wholly on SRAM Metal4 and not counted: none on a reserved track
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
