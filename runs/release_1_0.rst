Release 1.0
===========

Release 1.0 is commit 710756d. The run below built both levels from that
commit in a clean worktree with an empty build folder, judged them with the
sign-off command and the project's own checks, and then built the hand-off
views.

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at 710756d, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=0-7 THREADS=8``, then ``make views
                        CPUS=0-7 THREADS=8``
time                    07:33:14 to 08:15:58 UTC on 2026-12-24 (42 min 44 s) for
                        ``make signoff``; 1 min 17 s for ``make views``
make signoff            exit 2: every step passed but ``make check-targets``,
                        whose one failed item is the top's utilization, listed
                        in signoff/pending
make views              exit 0; the model check's item ``hold`` failed and is
                        listed in signoff/pending
======================  ==========================================================

The sign-off command wrote its figures into ``runs/signoff.csv`` during the
run (``--record``), so the views' manifests and conformance reports name the
checkout as "710756d, with local changes": that file was the only change.
``make views`` ran the ECO stage of both levels again before it wrote the
views. The conformance reports, which compare the layout's SHA-256 with the
one sign-off read, say that the layouts are those that sign-off judged.

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================================  ===============  ===============
figure                                      ifp_partition    ifp_top
==========================================  ===============  ===============
setup slack, func, slow (ns)                +0.319           +0.425
hold slack (ns), sign-off's figure          +0.101           +0.060
core_clk port skew, slow (ns)               0.107            0.198
clock slew at typical, worst (ps)           50               58
power, typical, workload (mW)               20.63            103.6
static IR drop VDD / VSS (%)                0.081 / 0.156    0.366 / 0.353
router violations, opens, shorts            0                0
DRC (main and extra rules), LVS, antennas   pass             pass
die area (um2)                              1,205,959        6,241,790
frames per second (goal 395)                505              505
synthesized cells                           21,947           8,210
==========================================  ===============  ===============

The IR drop is fed where the supply enters: the partition at the 260 via
arrays of each net where the top's TopMetal2 straps meet its TopMetal1 pins,
and the top at the 32 strap ends of each net on its west and east edges; the
two levels sum to 0.448% on VDD and 0.509% on VSS against the 3% limit.

The decks
---------

The drc check ran the kit's main and extra KLayout rules (862 rules) on each
level's merged GDS, with the kit's SRAMs and, at the top, the partition as
black boxes whose own run passed. It left out the kit's density rules, which
the sign-off command runs only when asked. They were run once, on the
partition's layout of the first attempt below (commit 0978286), with
``signoff run signoff/ifp_partition_density.toml --only drc``: 12 rules fail,
3 of 15 items passed, since the block draws no metal fill (signoff/pending,
``decks_density/ifp_partition``). Magic's full DRC rules, which the command also runs only when asked, were
tried once on the partition's release layout with
``signoff/ifp_partition_magic.toml`` (``--only drc``, 7 jobs on CPUs 8 to
14): Magic had not finished after the command's 60 minutes, and the item
ended in an error, so those rules are not decided (signoff/pending,
``decks_magic/ifp_partition``). The lvs check extracted each GDS
and compared it with the database. The antenna check of the sign-off command
passed at both levels, and the project's stricter antenna deck (``make
check-antenna``) found no marker at either level.

Project checks
--------------

====================  ======================================================================
check                 result
====================  ======================================================================
check-targets         partition: all met (utilization 59.4% placed); top: utilization
                      23.3% placed against 62% fails (listed), keep-outs, macros, pins
                      (670 in order), channels (38.4 um), chains (20) and layers pass
check-rules           both levels pass: clock shapes off Metal4 and Metal5 0 (146 and
                      185 upper clock nets), padding 0, reserved tracks 0 of 398 and 1,646
check-skew            pass: core_clk 0.394 ns at slow and 0.170 ns at fast over 15,905
                      registers; sensor_clk and reg_clk under 0.015 ns
check-flat-timing     pass in func and shift at slow and fast; between registers +0.084 ns
                      setup (func, slow) and +0.071 ns hold (fast); every group through
                      the partition pins positive
check-antenna         0 markers at both levels
equiv                 both final netlists equivalent to the RTL; equiv-selftest found its
                      changed gate in both proofs
fourstate             every control output known after reset, RTL and netlists
scan-shift            4 chains (3,404 flops) in the partition, 20 chains (16,259 flops)
                      at the top
route-all             the flow through detailed routing, as CI runs it
model check (views)   setup through the partition pins within 0.073 ns of flat; hold
                      0.071 ns (fast) and 0.098 ns (slow) better than flat, listed
====================  ======================================================================

The ECO stage
-------------

A first attempt of this run, at commit 0978286 (06:31 to 07:15 the same
morning, in the same way), gave SIGNOFF PASS at both levels, with setup
+0.202 ns in the partition and +0.542 ns at the top, and every own check
passed but the top's utilization and the flat timing at func, slow: -0.040 ns
between two registers of a partition's corner turn
(``u_partition2/u_corner_turn.load_bank`` to ``load_means[63]``). The
router's timer read that path, with the partition alone and sign-off's
slow-corner SPEF (capacitance 1.12 times the extraction's), 0.23 ns later than
the sign-off command did, and 0.44 ns later than with the nominal wires that
every stage of the flow used. The routed ECO stage
(``flow/lib/eco_timing.tcl``, commits 8318284 and 63a06d0) now times each
corner with its own capacitance, sizes and buffers what misses +0.05 ns of
setup or +0.03 ns of hold, moves only the new and resized cells and routes
only the touched nets, with the upper clock nets held:

=============  ==================  ========  ==========  ===============  ============
level          before the ECO      cells     after       router markers,  clock-layer
               (slow, max wires)   changed               antennas         shapes
=============  ==================  ========  ==========  ===============  ============
ifp_partition  -0.032 ns           13        +0.119 ns   0, 0             0
ifp_top        +0.412 ns           0         +0.412 ns   0, 0             0
=============  ==================  ========  ==========  ===============  ============

The partition's timing views and the hand-off SPEF take the corner's
capacitance too, so the top, which times itself through the partition's
views, was laid out again; it routed clean at once.

Before and after closure
------------------------

======================================  ============================  ============================
figure                                  before (layouts of 8466df1)   release 1.0
======================================  ============================  ============================
outline                                 3936 x 1610.28 um, 2.44:1     3950.4 x 1580.04 um, 5:2
partition die (um2, goal 1,210,000)     1,234,844                     1,205,959
top die (um2, goal 6,250,000)           6,337,862                     6,241,790
partition utilization, routed           59.8%                         61.9%
top strip utilization                   23.6% placed                  23.3% placed, 25.6% routed
clock shapes off Metal4 and Metal5      336 and 1,332                 0 and 0
flat skew and timing                    not linked                    pass (0.394 ns, +0.084 ns)
IR drop, sum of both levels             fed over whole pins           0.448% VDD, 0.509% VSS,
                                                                      fed where the supply enters
setup slack at sign-off (ns)            +0.276 and +0.337             +0.319 and +0.425
hold slack at sign-off (ns)             +0.057 and +0.029             +0.101 and +0.060
sign-off verdict                        PASS and OPEN (rate goal)     PASS and PASS
======================================  ============================  ============================

Open items
----------

The open items stand in signoff/pending with their figures and causes: the
top's strip utilization, the density rules without fill, Magic's full DRC
rules, which did not finish, the hand-off
models' hold at the partition pins, eight surviving mutants and one
undecided mutant proof.

CI
--

``.ci/run`` passed at 710756d in a second worktree, on CPUs 8 to 14, started
with an empty environment but for the path (``env -i PATH=... HOME=``): 07:33
to 07:44 UTC.
