Conformance to the manufacturability rules
==========================================

``make views`` writes one conformance report for each level
(``conformance.rpt`` beside the level's views). It comes from
``scripts/check_rules.tcl`` on the routed DEF of the eco stage and names that
file with its size, date and SHA-256, the commit of the checkout, and whether
the last sign-off run read the same file. Each rule is given with what was
checked and its count, and every blocked stretch of a reserved Metal4 track
follows by source, owner and track.

The excerpt below is from the layouts of the release 3.4 run (runs record
"Release 3.4"), written by ``make views`` at commit 6691d4b from the same
DEF files that the release's sign-off runs judged. The checkout shows local
changes because the sign-off runs had written their figures into
``runs/signoff.csv``. Up to release 3.1 the track item left out the SRAMs'
Metal4 and passed with no track blocked (release 1.3's excerpt, which stood
here before, gave 0 of 398 and 0 of 1,646 with the SRAM spans listed apart).

=============  ================  =============================  ==========  ===============
level          layout sha256     clock layers                   padding     reserved tracks
                                                                            blocked
=============  ================  =============================  ==========  ===============
ifp_partition  5297073e7ce1...   0 shapes on 356 upper nets     0 of 6,010  327 of 398
ifp_top        6be9cb8dced4...   0 shapes on 203 upper nets     0 of 4,660  1,395 of 1,646
ifp_top_2x2    e128c8b21df2...   0 shapes on 238 upper nets     0 of 4,556  741 of 812
=============  ================  =============================  ==========  ===============

.. code-block:: text

   manufacturability rules, ifp_partition at eco
   sha256: 5297073e7ce1714815e80caef6f7af64ea698d42987af7804982d84e0c4db878
   checkout: commit 6691d4b, with local changes
   sign-off: this layout, verdict PASS (build/signoff_runs/ifp_partition/report.json)
   PASS   clock      356 upper clock nets of 1242 from core_clk, 356 routed: all on Metal4 and Metal5 but 17710 stub shapes within 1.000 um of their pins
   PASS   padding    all 6010 cells with five or more signal pins have one site (0.480 um) free on each side
   FAIL   tracks     398 tracks every 2.400 um from x 0.960 um, keep-out 0.310 um each side: 327 blocked over 178231.020 of 497969.640 um in 1101 spans, shapes on reserved tracks from the flow 3688 of 46921 (3688 wholly on kit SRAM Metal4), kit SRAM 1333, SRAM outlines 5, partition abstract 0, and 0 partitions off the grid, 0 blocks turned and not read
   NOTE   spans      7876 spans on reserved tracks (flow 5198, kit SRAM 1577, SRAM outlines 1101, partition abstract 0), listed in reserved_tracks_sram.rpt and at the end of conformance.rpt

   manufacturability rules, ifp_top at eco
   sha256: 6be9cb8dced4be93611ddb24b64115b700db62d8c8a700ba9eef0d6e98db9add
   checkout: commit 6691d4b, with local changes
   sign-off: this layout, verdict PASS (build/signoff_runs/ifp_top/report.json)
   PASS   clock      203 upper clock nets of 780 from core_clk sensor_clk reg_clk, 203 routed: all on Metal4 and Metal5 but 11847 stub shapes within 1.000 um of their pins
   PASS   padding    all 4660 cells with five or more signal pins have one site (0.480 um) free on each side
   FAIL   tracks     1646 tracks every 2.400 um from x 0.960 um, keep-out 0.310 um each side: 1395 blocked over 787418.740 of 2600745.840 um in 4788 spans, shapes on reserved tracks from the flow 720 of 68125 (720 wholly on kit SRAM Metal4), kit SRAM 338, SRAM outlines 2, partition abstract 20, and 0 partitions off the grid, 0 blocks turned and not read
   NOTE   spans      6620 spans on reserved tracks (flow 1296, kit SRAM 536, SRAM outlines 384, partition abstract 4404), listed in reserved_tracks_sram.rpt and at the end of conformance.rpt

   manufacturability rules, ifp_top_2x2 at eco
   sha256: e128c8b21df27d3cd5f102c3e032d85046967a7e87f305416e71a01536795c07
   checkout: commit 6691d4b, with local changes
   sign-off: this layout, verdict PASS (build/signoff_runs/ifp_top_2x2/report.json)
   PASS   clock      238 upper clock nets of 827 from core_clk sensor_clk reg_clk, 238 routed: all on Metal4 and Metal5 but 12827 stub shapes within 1.000 um of their pins
   PASS   padding    all 4556 cells with five or more signal pins have one site (0.480 um) free on each side
   FAIL   tracks     812 tracks every 2.400 um from x 0.960 um, keep-out 0.310 um each side: 741 blocked over 787418.740 of 2314297.440 um in 4788 spans, shapes on reserved tracks from the flow 720 of 76289 (720 wholly on kit SRAM Metal4), kit SRAM 338, SRAM outlines 2, partition abstract 20, and 0 partitions off the grid, 0 blocks turned and not read
   NOTE   spans      6620 spans on reserved tracks (flow 1296, kit SRAM 536, SRAM outlines 384, partition abstract 4404), listed in reserved_tracks_sram.rpt and at the end of conformance.rpt

The kit SRAMs' own spans lie inside each macro's outline. In x they run
over these reserved tracks (level coordinates, um):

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

The top's report lists its own two SRAMs by their kit shapes and the four
partitions by their abstracts. The partitions' own SRAM shapes are listed in
the partition's report, in the partition's coordinates, and repeat in each
of the four instances.

The clock layer and padding rules are met at every level. The reserved track
rule is not, at any level, and the miss stands in ``signoff/pending``.
