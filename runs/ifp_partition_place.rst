ifp_partition placement
=======================

The partition was synthesized from the full RTL (47,748 cells, 6,241 flops,
seven SRAMs) and placed at the slow corner with 5% OCV and the setup
uncertainty of the constraints, before any clock tree.

The first placement used the planned outline of 1032 x 1410 um. Its cells
(829,500 um2 once the flops had become scan flops) filled 87% of the core
less the memories and their halos, against the target of 62%. The RTL holds
nearly twice the 26,000 cells of the plan. The outline was then set from that
utilization to 1185.6 x 1648.08 um (494 reserved-track periods by 436 rows),
which keeps the block at 5:2 with the top's strip. The block then measures
4742.4 x 1897.56 um, 9.0 mm2, over the 7 mm2 limit of the specification. This
is reported for a decision on the floorplan and the RTL.

The power grid first failed with the reserved Metal4 blockages in place,
because pdngen placed no via stack beside them. The blockages are now added
after the grid, and the grid's own shapes are checked against the reserved
tracks. That check failed, as it should, on a strap offset that put the via
stacks on the tracks (14,578 shapes), and passes on the real grid. The 4,552
via shapes on the memories' own Metal4 supply pins are counted apart.

==================================  ================  =================
figure                              first outline     current outline
==================================  ================  =================
outline (um)                        1032 x 1410       1185.6 x 1648.08
utilization (%)                     87 (before        62.2
                                    placement)
placed cells                        not placed        52,417
setup WNS / TNS (ns)                not placed        +0.357 / 0.000
hold WNS (ns), ideal clocks         not placed        -0.384
==================================  ================  =================

The command was ``make place-all`` with the partition's RTL given as
``DESIGN_FILES_ifp_partition`` (all of ``rtl/common`` and ``rtl/partition``),
since its design file still lists five files. Hold is not repaired before
the clock tree. Clock tree, routing and sign-off were not run.
