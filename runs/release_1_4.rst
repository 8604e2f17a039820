Release 1.4
===========

Release 1.4 is commit 0232d93, the base for metal-only changes. It adds
spare cells at both levels (specification, section "Spare cells"): 30 groups
of 18 cells in the partition and 52 groups of 24 along the top's strip,
placed and fixed at the floorplan, every input on a tie cell of its own
group and every output open. The ID register's revision byte now comes from
kept tie cells, a tie-high and a tie-low for each bit, and reads 0x01 as
before (0x49465001). The RTL is otherwise that of release 1.3. The run below
built both levels from that commit in a clean worktree with an empty build
folder, judged them with the sign-off command and the project's own checks,
built the hand-off views and then ran the sign-off command's release bars at
both levels.

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at 0232d93, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=0-7 THREADS=8``, then ``make views
                        CPUS=0-7 THREADS=8``, then ``signoff run
                        signoff/LEVEL.toml --release`` for each level
time                    00:40:09 to 01:39:06 UTC on 2026-12-25 (58 min 57 s) for
                        ``make signoff``; 1 min 49 s for ``make views``
make signoff            exit 2: every step passed but ``make check-targets``,
                        whose one failed item is the top's utilization, listed
                        in signoff/pending
make views              exit 2: 10 of the 12 items of the model check passed; the
                        item ``hold`` failed at the slow corner in both modes
                        (below), listed in signoff/pending since commit 34779ff
======================  ==========================================================

Two earlier starts of the run were stopped. The first, at commit 82343e4,
would have failed the scan shift simulation, which counted the partition's
30 spare flops as flops missing from its chains (fixed in 2c6b390). The
second showed that the partition's testbench, which runs the top's RTL,
did not build, because its bench list lacked the revision module and the
sign-off command then gave it no model of the tie cells (fixed in 0232d93).

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

===========================  ==================  ==================
figure                       ifp_partition       ifp_top
===========================  ==================  ==================
setup slack (func, slow)     +0.367 ns           +0.662 ns
hold slack                   +0.093 ns           +0.061 ns
port skew                    0.178 ns            0.098 ns
clock slew                   54 ps               63 ps
power (typical, workload)    20.69 mW            103.95 mW
IR drop, VDD and VSS         0.097%, 0.159%      0.346%, 0.331%
placed cells                 26,964              15,552
drc time                     878 s               1,215 s
===========================  ==================  ==================

The drc check ran the kit's main, extra and density rules on each level's
merged and filled GDS with no marker counted, and lvs passed on the same
files. Summed over both levels, the IR drop is 0.443% on VDD and 0.490% on
VSS. The partition's setup rose from +0.332 ns in release 1.3, its hold fell
from +0.101 ns; the top's setup rose from +0.482 ns and its hold fell from
+0.068 ns. Each level was placed anew around its spares, so no path is the
one of release 1.3.

Release bars
------------

After the views, ``signoff run signoff/LEVEL.toml --release`` ran each level
again on the same build folder, with the release bars (nothing open)::

  SIGNOFF PASS ifp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ifp_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check, which the recording run leaves out, passed at both levels.
The project's own open items (the top's utilization and the model check's
hold item) are not the sign-off command's, so the release bars do not see
them.

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
check-targets               partition: all met (utilization 60.5% placed, spares 30
                            groups, 540 cells, farthest logic cell 147.2 um from a
                            group); top: utilization 25.1% placed (listed), every
                            other item met (spares 52 groups, 1,248 cells, 108.5 um)
check-rules                 zero violations at both levels with the spares
check-skew, flat timing     pass; flat view at slow +0.119 ns setup, +0.179 ns hold
                            between registers, fast +0.064 ns hold
fourstate, scan-shift       pass; the chains hold 16,259 flops, the spare flops
                            none
equiv                       both final netlists equivalent to the RTL, the spares in
                            them
check-antenna               0 markers at both levels
bound-rules, bound-mutants  pass; each of the nine mutant patches caught at its own
                            checker
==========================  ==========================================================

The spares take 2.0% of the partition's cells and 8.0% of the top's:

=====================================  ==================  ==================
utilization (without fill)             ifp_partition       ifp_top
=====================================  ==================  ==================
placed, with spares                    60.5%               25.1%
routed, with spares                    63.5%               27.1%
routed, without spares                 62.5%               25.4%
spare cells, area                      540, 7,131 um2      1,248, 18,681 um2
=====================================  ==================  ==================

Views
-----

``make views`` wrote each level's spare report (``LEVEL_spares.txt``) with
every spare's name, master, place and orientation. The model check failed
its ``hold`` item at the slow corner, with 0.598 ns through the models
against 0.566 ns flat (0.032 ns over the 0.020 ns it allows), on the path
from ``scan_in[1]`` into partition 0. The partition's buffer of that input
stands at the chain's first flop, 970 um from its pin, and the Liberty model
gives that net as one capacitance at the pin, so the top's port buffer reads
0.043 ns slower through the model than in the flat view. The fault existed in
release 1.3 as well, on other scan inputs, but there the two views' worst
paths lay on different pins. A rebuild with every input port buffer moved to
its pin passed all 12 items (project checks, section "Model check of the
hand-off views"). That changes the base's placement and is left for the next
base. The fast corner, which sets hold, matched within 0.002 ns.

The release's DEF and GDS files, by their first 16 hexadecimal digits of
SHA-256: partition DEF 2a70424ed03de111, GDS 7fd689cf7cdc9dd6; top DEF
e12a4d4974460a27, GDS 2008662609abdd26. The build of release 1.5 gave the
same four files.

A run of Magic's full rules on the top's release 1.3 layout
(``signoff/ifp_top_magic.toml``, patience 9) was started at 00:01 beside
this work and stopped at 00:26 with the first start of this run, while the
KLayout rules of the same check were still running; it gave no result.

A second run of the same configuration on the base of releases 1.4 and 1.5
(the release 1.5 build folder) started Magic at 03:57 UTC. The command
gives Magic the whole top flattened, partitions included, as a GDS of 4.7
GB, against 290 MB for the partition, and Magic was still reading it at
04:39, when the run was stopped. Magic is single-threaded, so at the
partition's rate (93 minutes for 290 MB) the top would take about 25 hours.
The estimate of about 1.5 hours in the review of release 1.3, which counted
the shapes of the KLayout check's layout with the partitions as black boxes,
was wrong for Magic, which reads the partitions too.
