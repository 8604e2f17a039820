Release 1.1
===========

Release 1.1 is commit 7fa8756. It differs from release 1.0 in the
parasitics that the flow extracts, in the model check of the hand-off views
and in the bound rules of the testbench. The run below built both levels
from that commit in a clean worktree with an empty build folder, judged them
with the sign-off command and the project's own checks, and then built the
hand-off views.

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at 7fa8756, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=0-7 THREADS=8``, then ``make views
                        CPUS=0-7 THREADS=8``
time                    15:13:21 to 16:05:48 UTC on 2026-12-24 (52 min 27 s) for
                        ``make signoff``; 1 min 56 s for ``make views``
make signoff            exit 2: every step passed but ``make check-targets``,
                        whose one failed item is the top's utilization, listed
                        in signoff/pending
make views              exit 0; all 12 items of the model check passed
======================  ==========================================================

As in release 1.0, the sign-off command wrote its figures into
``runs/signoff.csv`` during the run (``--record``), and that file was the
only change in the worktree. The run's version of it is committed with this
record.

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================================  ===============  ===============
figure                                      ifp_partition    ifp_top
==========================================  ===============  ===============
setup slack, func, slow (ns)                +0.332           +0.482
hold slack (ns), sign-off's figure          +0.101           +0.010
core_clk port skew, slow (ns)               0.113            0.090
clock slew at typical, worst (ps)           50               53
power, typical, workload (mW)               20.63            103.7
static IR drop VDD / VSS (%)                0.081 / 0.156    0.378 / 0.336
router violations, opens, shorts            0                0
DRC (main and extra rules), LVS, antennas   pass             pass
die area (um2)                              1,205,959        6,241,790
frames per second (goal 395)                505              505
synthesized cells                           21,947           8,210
==========================================  ===============  ===============

The two levels' IR drops sum to 0.459% on VDD and 0.492% on VSS against the
3% limit, fed at the same points as in release 1.0.

The top's hold slack is the removal check of ``core_rst_n`` at the core
reset synchronizer's second stage in the shift mode at the fast corner
(+0.010 ns). The input budget's reference there is the clock of a gated
register of the frame-ID table, which arrives 0.14 ns before the
synchronizer's clock. It was +0.060 ns in release 1.0. The functional mode's
worst hold at the top is +0.102 ns.

Parasitics of the flow
----------------------

The platform's layer setup had stored 2 ohm for every via, where the kit's
technology LEF gives 20 ohm for the cuts between the lower metals, so the
flow's wire resistance was about a sixth of the sign-off command's, and
every repair of the flow saw paths faster than sign-off did. The flow now
takes the cut resistances from the technology LEF before each extraction
(``extract_wires`` in ``flow/lib/common.tcl``), at the routing, ECO and
hand-off stages.

======================================  ==================  ==================
figure                                  release 1.0         release 1.1
======================================  ==================  ==================
flow SPEF against sign-off's, median    about 0.17          1.004
net resistance ratio, partition
partition, flow's slack after the ECO   +0.119 ns           +0.053 ns
partition, sign-off setup / hold        +0.319 / +0.101 ns  +0.332 / +0.101 ns
top, sign-off setup / hold              +0.425 / +0.060 ns  +0.482 / +0.010 ns
model check, hold through the           0.098 ns better     0.008 ns better
partition pins, slow corner             than flat (fails)   than flat (passes)
======================================  ==================  ==================

With the kit's via resistance, the flow reads the top's hold after
detailed routing at -0.021 ns. The routed ECO inserted 7 hold buffers and
left +0.087 ns. In the partition, timed with each corner's capacitance, it
took setup from -0.120 to +0.053 ns and inserted 9 hold buffers (hold
+0.091 ns).

The resistance ratios were measured on the partition's layout at commit
a32e2e6, where the change landed. The flow's capacitance still reads about
7% above sign-off's on the same layout. The two extractions differ there, and the cause was not found.

Project checks
--------------

====================  ======================================================================
check                 result
====================  ======================================================================
check-targets         partition: all met (utilization 59.4% placed); top: utilization
                      23.3% placed against 62% fails (listed), keep-outs, macros, pins
                      (670 in order), channels (38.4 um), chains (20) and layers pass
check-rules           both levels pass: clock shapes off Metal4 and Metal5 0 (146 and
                      190 upper clock nets), padding 0, reserved tracks 0 of 398 and 1,646
check-skew            pass: core_clk 0.343 ns at slow and 0.153 ns at fast over 15,905
                      registers; sensor_clk and reg_clk at most 0.026 ns
check-flat-timing     pass in func and shift at slow and fast; between registers +0.100 ns
                      setup (func, slow) and +0.085 ns hold (fast); every group through
                      the partition pins positive
check-antenna         0 markers at both levels
bound-rules           the six bound rules fired in the resets and test_mode runs
                      (251,078 register edges in reset, 107,564 macro write cycles)
bound-mutants         all nine patches caught, each at its own checker
equiv                 both final netlists equivalent to the RTL; equiv-selftest found its
                      changed gate in both proofs
fourstate             every control output known after reset, RTL and netlists
scan-shift            4 chains (3,404 flops) in the partition, 20 chains (16,259 flops)
                      at the top
route-all             the flow through detailed routing, as CI runs it
model check (views)   12 of 12 items pass (below)
====================  ======================================================================

The flat view's hold at the top's own ports in the shift mode at the fast
corner reads -0.009 ns. The flat check judges the paths between registers
and through the partition pins, not the top's ports, whose hold the sign-off
command times at the top alone (+0.010 ns, above). The flat view's port path
was not traced in this run.

The model check timed the top's netlist with the partition's Liberty models
and abstract, against the flat view of both levels' netlists, both with the
hand-off SDC and SPEF. Worst slack through the partition pins, in ns:

=====  ======  ============  ============  ============  ============
mode   corner  setup, model  setup, flat   hold, model   hold, flat
=====  ======  ============  ============  ============  ============
func   slow    0.485         0.483         0.692         0.684
func   fast    4.016         4.026         0.131         0.127
shift  slow    17.398        17.396        0.692         0.684
shift  fast    24.397        24.396        0.131         0.127
=====  ======  ============  ============  ============  ============

The sign-off command's mutants check passed (2 of 2 items) and still names
seven survivors of its draw in its notes. Each is one of the nine patches of
``make bound-mutants``, which a bound rule catches.

The decks
---------

The drc check ran the kit's main and extra KLayout rules on each level's
merged GDS, with the kit's SRAMs and, at the top, the partition as black
boxes whose own run passed. The kit's density rules and Magic's full rules,
which the sign-off command runs only when asked, were not run on this
release's layouts (signoff/pending).

Open items
----------

The open items stand in signoff/pending with their figures and causes: the
top's strip utilization, the density rules without fill, and Magic's full
DRC rules, which passed on the partition's release 1.0 layout and were not
run on the top nor on this release.

CI
--

``.ci/run``, started with an empty environment but for the path (``env -i
PATH=... HOME=``) in a second worktree on CPUs 0 to 7, failed at 7fa8756
(16:19 to 16:30 UTC): the flow gate then judged the routing stage, where the
top's hold reads -0.02 ns before the ECO. With the gate on the routed ECO's
database (commit 8ec6a3c, no change to the layouts), it passed from 16:34:50
to 16:48:23 UTC (13 min 33 s).
