Magic on release 3.0
====================

Magic's full DRC rules on the final layouts of release 3.0 (commit fdb21dc,
the build folder of the release run), with the check's scripts of main
commit aa71d0c (the Magic runs were started before that commit, whose
changes to them are the report's count inside the SRAM marker, in place
when they ended, and the new comparison): the
project's own check on the unplanted layouts of both levels, the sign-off
command's own Magic at both levels, and the kit's KLayout deck on the kit's
two-port SRAM, which holds every marker that the own check reports at the
top. Before this, release 3.0 had been judged only on copies with one planted
marker (checks, section "Magic at the top").

Runs
----

All runs were made on 2026-12-25, each on cores of its own beside the
others.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 34

   * - run
     - cores
     - wall
     - result
   * - own check, partition (``make magic-partition``)
     - 12
     - 3,964 s (check 3,758 s)
     - PASS, no marker
   * - own check, top in two strips (``make magic-top``)
     - 13, 14
     - 4,264 s (checks 3,258 and 3,501 s)
     - 28,692 V1.c1, all inside the kit's SRAM marker; nothing else
   * - kit's deck on the two-port SRAM, and the top's markers held to it
       (``make magic-kit-sram``)
     - 4 to 7
     - 800 s
     - no V1.c1 as drawn, 62,976 without the SRAM marker; all 28,692
       matched
   * - sign-off command, top (``signoff/ifp_top_magic.toml``,
       ``--only drc``)
     - 8 to 11
     - 7,378 s (20:09 to 22:12 UTC)
     - PASS; Magic printed two M4.d markers inside a partition's black
       box, which the command does not count
   * - sign-off command, partition (``signoff/ifp_partition_magic.toml``,
       ``--only drc``)
     - 0 to 3
     - 4,808 s (20:32 to 21:53 UTC)
     - PASS, ``No errors found.``

The own check's commands, with BUILD_3_0 the release run's build folder and
OUT a folder of their own::

  make magic-partition MAGIC_BUILD=BUILD_3_0 MAGIC_OUT=OUT MAGIC_CPU_ifp_partition=12
  make magic-top MAGIC_BUILD=BUILD_3_0 MAGIC_OUT=OUT MAGIC_CPU_ifp_top="13 14"
  make magic-kit-sram MAGIC_BUILD=BUILD_3_0 MAGIC_OUT=PLANTED CPUS=4-7 THREADS=4
  python3 scripts/magic_kit_compare.py BUILD_3_0/ifp_top/eco.gds RM_IHPSG13_2P_512x32_c2_bm_bist V1.c1 \
    PLANTED/kit_sram/drawn.lyrdb PLANTED/kit_sram/without_marker.lyrdb OUT/ifp_top/strip*/markers.txt

``make magic-kit-sram`` ran on the folder of the planted copies' runs
(PLANTED), whose V1.c1 markers are the same 28,692; its two KLayout reports
then served the comparison with the unplanted run's markers.

The own check at the top
------------------------

Both strips reported the one rule, every marker inside the kit's SRAM
marker layer (SRAMID) of the two-port SRAM ``RM_IHPSG13_2P_512x32``, and
nothing else::

  magic_drc: strip 1 of 2, x from -0.240 to 1975.080 um
  magic_drc: V1.c1 - M2.c: 13985 markers, first at ifp_top 1635.895 144.350 um: Metal1 overlap of Via1 < 0.045 in one direction (V1.c1 - M2.c)
  magic_drc: V1.c1 - M2.c: 13985 of them inside the kit's SRAM marker 25/0, 0 outside it or in a cell below the level
  magic_drc: strip 2 of 2, x from 1975.080 to 3950.400 um
  magic_drc: V1.c1 - M2.c: 14707 markers, first at ifp_top 2309.095 144.350 um: Metal1 overlap of Via1 < 0.045 in one direction (V1.c1 - M2.c)
  magic_drc: V1.c1 - M2.c: 14707 of them inside the kit's SRAM marker 25/0, 0 outside it or in a cell below the level

The same 28,692 markers, and these alone besides the planted one, came from
the planted copy of the same layout. On one core the top would take the cut
of the blocks (382 s) and the two strips' checks (3,258 and 3,501 s), about
two hours, within the six hours that the check allows. The partition's run
gave no marker, as its planted copy had given only the planted one.

Why Magic reports them
----------------------

The markers sit on Via1 cuts of the SRAM's bitcell array tap cells, which
have 0.01 um of Metal1 on three sides. Magic's rule V1.c1 asks 0.05 um of
Metal1 at the ends of every Via1 (the kit's Magic rules, section VIA1, with
no condition on any marker layer). The kit's KLayout rules judge V1.c1 only
on Via1 cuts outside the SRAM marker layer: the kit's maximal deck applies
the rule to a layer that it derives as the Via1 cuts not under the marker
(``V1_Nsram``), and under the marker the SRAM's own rules hold.
The kit's two rule sets thus differ inside the kit's SRAMs, and the kit's
SRAM layouts meet the KLayout set and not the Magic one (Magic on the kit's
256x16 SRAM alone gave 277,953 markers in the release 2.0 work).

``make magic-kit-sram`` shows that this difference makes every marker:

* the kit's KLayout deck (its maximal rule set, run as the kit ships it) on
  the kit's two-port SRAM as drawn reports no marker of any rule;
* on a copy with only the four SRAMID shapes taken out
  (``tests/cases/checks/sram_without_marker.py``), the same deck reports
  62,976 V1.c1 markers (flat run; besides them NW.c, NW.d, Gat.c and pSD.i
  on front-end layers, which the own check's cut does not read from an SRAM);
* each of the top's 28,692 Magic markers, moved into the SRAM's frame, lies
  within 0.05 um of one of those 62,976::

    magic_kit_compare: the kit's deck: no V1.c1 marker on RM_IHPSG13_2P_512x32_c2_bm_bist as drawn, 62976 without its SRAM marker layer
    magic_kit_compare: 28692 Magic markers of V1.c1, 28692 inside RM_IHPSG13_2P_512x32_c2_bm_bist at 1632.56 90.50 um
    magic_kit_compare: 28692 of them within 0.05 um of a marker of the kit's deck on the copy, 0 not

The comparison was seen to fail on the planted run's markers moved 0.3 um
east (``tests/cases/checks/shift_markers.py``: 18,420 of 18,420 unmatched)
and on a report of the SRAM as drawn given in place of the copy's (no
marker of the rule).

None of the markers touches a shape of the top's own: they are pairs of the
SRAM's own Via1 and Metal1, which the cut keeps because the top's Metal1 and
Metal2 come within 10 um of the SRAM's edges. They come from the kit's Magic
rules applying V1.c1 where the kit's sign-off rules do not, so they stand
listed with a ``tool:`` reason (signoff/pending, ``magic_top/ifp_top/V1.c1``)
and the check at the top is **not passed**. No filter on markers, rules or
areas was added: the count inside the SRAM marker is information printed
beside each rule, and every marker still fails the check.

The sign-off command's own Magic
--------------------------------

Both levels were run with the command's own Magic (``--only drc``, the
build folder of release 3.0 given by ``-D build=``, each with its own
``--out``). At the partition::

  PASS  drc          3 of 3 items passed, 4808 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

At the top::

  PASS  drc          3 of 3 items passed, 7378 s
          note: black boxes, not checked inside: ifp_partition (passed in BUILD_3_0/signoff_runs/ifp_partition/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

Each deck item ran the kit's 862 KLayout rules, Magic's full rules and the
density rules. So the sign-off command's Magic now passes at both levels of
release 3.0, and the earlier reason of the ``tool:`` row for Magic at the
top no longer holds: the row is closed.

That reason was the project's, not the command's. Up to release 2.0 the
top's configuration named no run of the partition (``report`` in its
``[[macro]]`` entry), and the command looks for one under its own folder
``build/signoff``, where the project's runs are not kept
(``build/signoff_runs``). Finding none, it flattened the partitions into
Magic's input (4.7 GB on release 1.5's layouts, which a run could not
finish). Release 3.0's configurations name the partition's run of the same
GDS, for the speed grades, and with it the command takes the partition as a
black box: Magic's input at the top is 281 MB (290 MB at the partition) and
its check took about two hours. This was seen only when the row was tried
again.

Magic's log at the top holds two markers that the command did not count,
both of rule M4.d (Metal4 minimum area 0.144 um2), at 820.70, 330.82 um and
2807.90, 330.82 um: 0.20 x 0.29 um Metal4 pieces 2.35 um inside partitions
0 and 2, where the command takes the partition as a black box. In the real
layout each piece is part of a larger Metal4 polygon of the partition's own
(a Via3 and Via4 stack with its wire), and the own check, which reads the
partition's real shapes there, reports nothing at either place.

What each run covers:

* the command's run checks the top's own shapes against the partitions' and
  SRAMs' black-box views, and the partition's own run checks the partition
  flat with its SRAMs as black boxes;
* the own check reads the real partition and SRAM shapes within 10 um of
  the top's own, so it also judges the top's wires against the partitions'
  real wires and fill, and the SRAM's real metal near its edges. That is
  where it found the TopMetal1 fault of release 2.0, and where it reports the
  28,692 V1.c1 markers that the kit's two rule sets judge differently.

The own check at the top therefore stays listed (signoff/pending,
``magic_top/ifp_top/V1.c1``) with a ``tool:`` reason and the evidence above;
every other check of Magic's full rules on release 3.0 passes.
