Project checks
==============

The sign-off command measures timing, layout, power and the decks at each
level on its own. The project's own checks cover what it leaves out: the
floorplan and scan targets, the manufacturability rules, skew and timing
across the levels, and two netlist simulations. Every check exits non-zero on
a failure and on any input that it cannot read, so a missing layout, report
or netlist fails the check rather than passing it.

=====================  =================================  =======================================
check                  script                             layout or netlist read
=====================  =================================  =======================================
floorplan and scan     ``scripts/check_targets.tcl``      placed DEF of each level, flow settings
manufacturability      ``scripts/check_rules.tcl``        routed DEF of each level
skew per domain        ``scripts/check_skew.tcl``         final netlists and SPEF, flat
flat timing            ``scripts/check_flat_timing.tcl``  final netlists and SPEF, flat
clock slew             none                               does not apply
four-state simulation  ``tools/sim/fourstate_tb.sv``      top RTL, synthesized netlists
scan shift             ``tools/sim/scan_shift_tb.sv``     stitched final netlists
=====================  =================================  =======================================

The layout scripts run in OpenROAD from the root of the checkout
(``openroad -exit -no_init SCRIPT``). They read the LEF files of the kit's
run-time copy and the DEF, and take the level from ``LEVEL`` and the stage
from ``STAGE`` (``DEF``, ``REPORT`` and ``REPORTS`` override the paths). The
simulations are the make targets ``fourstate`` and ``scan-shift``, and their
bad inputs run under ``fourstate-selftest`` and ``scan-shift-selftest``.

The Makefile's sign-off target runs each check through its make
target after the sign-off command:

* ``make check-targets``
* ``make check-rules``
* ``make check-skew``
* ``make check-flat-timing``
* ``make fourstate``
* ``make scan-shift``
* ``make equiv``

Floorplan and scan targets
--------------------------

``check_targets.tcl`` reads the placed DEF of a level and the flow's settings
for that level (kit rules and the level's setup), and writes
``reports/targets_STAGE.rpt`` under the level's build folder.

===================  ==================================================================
item                 target
===================  ==================================================================
utilization          cell area without fill, decap and tap cells over the core less
                     macros and their halos; 62% is reported, and the check fails above
                     65% or below 55% at placement (later stages report only)
keep-outs            no standard cell inside the halo that the flow set around a macro
                     or partition
macros               R0 or MX only, inside the core, no two overlapping
pins (partition)     every signal pin on the south edge in one field no wider than the
                     flow's pin field and centred on the edge within a twentieth of
                     that width, core_clk in the middle tenth of the field
pins (top)           sensor_in, sensor_clk and sensor_rst_n on the west edge,
                     sensor_out and m_axi_* on the south half of the east edge, all
                     others on the south edge
channels (top)       four partitions, at most 40 um between neighbours
chains               four chains in a partition, twenty at the top, chains 0 to 15
                     through partition i = chain / 4, chain k = chain mod 4; every flop
                     on exactly one chain, one clock per chain, no chain ending on a
                     synchronizer's first stage
layers               signal layers within Metal1 to Metal5 and clock layers within
                     Metal4 and Metal5 in the settings, and once routed, no signal wire
                     or via outside Metal1 to Metal5
===================  ==================================================================

A chain is traced from its ``scan_in`` port through buffers and inverters to
the scan data pin of each flop, or through a partition from its ``scan_in[k]``
to its ``scan_out[k]``, until it reaches a ``scan_out`` port. A net that feeds
two scan data pins, or none, is a fault. A flop's clock is traced back through
buffers, inverters and clock gates to an input port. A first synchronizer
stage is a flop named ``first_stage``, as both synchronizer wrappers name it.
Before the flow stitches (floorplan and power stages), the chains are reported
as not checked and do not fail, since the settings claim no chains yet. From
placement on, an unstitched chain fails. The clock nets' wires are counted by
the manufacturability check.

It was seen to fail on a copy of the partition's placed DEF with four faults
put in by ``tests/cases/checks/break_def.py`` (``macro-turned pin-north
cell-in-halo unstitched``): keep-outs, macros, pins and chains failed, one item
each. The wire check failed on the small routed case with a TopMetal1 wire
added (``high-wire``).

Manufacturability rules
-----------------------

``check_rules.tcl`` reads a routed DEF (``STAGE`` route or eco) and writes
``reports/conformance.rpt`` and ``reports/reserved_tracks_sram.rpt``. The
target is zero violations of each rule.

Clock nets above the last buffer level
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The clock nets are found from the ports that the functional SDC clocks,
forward through buffers, inverters, delay cells and clock gates. A net is
above the last buffer level when at least one of its sinks is such a cell, so
only the nets that feed registers alone are left out. Every wire and via of
such a net must lie on Metal4 or Metal5, where a via counts by its lower
metal (Via4 passes, Via3 does not).

A stub is allowed at each pin of the net: a wire on Metal1 to Metal3, or a
via whose lower metal is Metal1 to Metal3, that lies wholly within the pin's
bounding box grown by 1.0 um on every side. The kit's cells have their pins
on Metal1, and the clock ports and partition pins are on Metal2 and Metal3, so every
connection to a clock pin must come down through Via3, Via2 and Via1. The
router also moves the stack up to a track or two sideways to reach an access
point. On the small routed case the largest such stub reached 0.6 um beyond
its pin, and 1.0 um is about two Metal2 pitches. Any lower-metal route between
two cells of the tree is longer than that and counts.

Padding
^^^^^^^

Every cell whose LEF has five or more pins that are not supply pins must have
at least one site (0.48 um) between it and each neighbour in its row. Fill and
decap cells are not neighbours, because they are put into the padding after
placement.

Reserved Metal4 tracks
^^^^^^^^^^^^^^^^^^^^^^

The reserved tracks are every fifth Metal4 track of one grid from the die
origin, at x = (2 + 5k) x 0.48 um, as the kit rules set. A shape blocks a track
when it comes closer to the track's centre line than half the Metal4 wire
width plus the Metal4 spacing (0.31 um), so that the chip's wire could not be
drawn there. Every Metal4 wire, via enclosure, patch, supply wire, supply via
and pin that the flow drew is counted. At the top each partition must also sit
on a multiple of 2.4 um in x, in R0 or MX, so that its own reserved tracks meet
the top's.

The kit SRAMs carry their own Metal4 (supply pins and obstructions). That
metal is not counted. Its spans on reserved tracks (instance, track, y range)
are written to ``reserved_tracks_sram.rpt`` for the integration notes. The
flow's Via4 stacks on the SRAMs' Metal4 supply pins lie wholly on that metal
and take no track that was free, so they are counted apart and reported, not
as violations.

The rule was seen to fail on the small routed case with one Metal4 wire added
on the reserved track at x = 24.96 um (``break_def.py ... reserved-wire``),
with one blocked track reported. The padding rule was seen to fail on the same
case with an inverter moved against a scan flop (``crowded``), and the clock
rule on the same case routed with the signal layers, where 27 shapes of the
upper clock nets lay on Metal2 and Metal3.

Skew per clock domain
---------------------

``check_skew.tcl`` reads the top's and the partitions' final netlists with
their SPEF (each partition's by ``read_spef -path``), links them flat and reads
the top's functional SDC with the clocks propagated. It runs once per corner
(``CORNER`` slow and fast). For each clock it takes the rise arrival at the
clock pin of every flop, in the top and in all four partitions, and holds the
spread between the latest and the earliest to the 0.7 ns target. sensor_clk
and reg_clk reach top registers only. SRAM clock pins are left out because
they may be clocked up to 0.5 ns early, and their range is printed beside.
The spread from the latest late arrival to the earliest early arrival is
reported as well, but not held to the target.

It was seen to fail on the small routed case with 1 pF added to the net of
its deepest clock buffer (``scan_tiny_heavy_clock.sdc``, skew 4.47 ns against
0.13 ns without it), and it fails with a message naming the file when a
netlist or SPEF is missing.

Flat timing
-----------

``check_flat_timing.tcl`` reads the same flat view for one mode (``MODE`` func
or shift) and one corner, with the level's SDC and its derates, and fails on
negative setup or hold slack. The report gives WNS, TNS, hold WNS, the worst
paths and the timer's check of the constraints. When the flow wrote one SPEF
per level rather than one per corner, that one extraction is read at both
corners and the report names the file.

It was seen to fail on the small routed case with its clock at 0.2 ns
(``scan_tiny_fast_clock.sdc``, setup WNS -2.536 ns), and on missing inputs.

Clock slew
----------

This check does not apply. No SDC of the project limits the slew on clock
paths (there is no ``set_max_transition -clock_path``), so the only clock
slew limits are Liberty's and the sign-off command's own, which it measures.
The check must be written if such a limit is added.

Four-state simulation
---------------------

The testbench ``fourstate_tb`` runs the top in the simulator from an unknown
start. Every register starts unknown and the resets start at an unknown
level. All three resets are then driven low together, each for its minimum
length from the interface specification (section "Resets"), and released
while their clocks run at their nominal periods with unrelated phases. The
inputs are held idle and known.

From the third edge of its own clock after its reset is released, each of
these outputs must be known at every cycle for 200 core cycles (50 register
port cycles for reg_ack):

==============================  ====================
output                          clock
==============================  ====================
m_axi_arvalid, m_axi_rready     core_clk
m_axis_tvalid, m_axis_tlast     core_clk
fill_ready, spec_valid, busy    core_clk, each partition
reg_ack                         reg_clk
==============================  ====================

The run is made on the RTL with the kit's SRAM and cell models, and, when
both synthesized netlists exist, again on the top and partition netlists with
the kit's cell models and timing checks off. It was seen to fail with the
core reset left out (``+skip_reset=core``), where every core output and every
partition output stayed unknown.

Scan shift
----------

The testbench ``scan_shift_tb`` runs a stitched netlist in shift mode
(``scan_en`` and ``test_mode`` at 1, every clock at 25 MHz from one source,
since no chain mixes clocks). It first shifts zeros through every chain, so a
chain that then reads 1 is inverted and one that reads unknown is broken. It
then shifts in a leading one and a pseudo-random pattern, takes each chain's
length from the cycle at which the one appears, and compares every later bit
with the pattern. A chain fails on an unknown or wrong bit, an inverted
pattern, or a marker that never appears. The lengths must add up to the
number of scan flops in the netlists (at the top, its own plus four times the
partition's).

The target ``scan-shift`` runs the partition's and the top's stitched final
netlists. It was tested on a netlist of a few kit cells with five scan flops
in two chains, written for it (``tests/cases/checks/scan_tiny.v``, chains of three and two flops,
one through a Q_N output and an inverter, one flop on a later clock branch).
That netlist passes, and two copies made by ``scan-shift-selftest`` fail: one
with the inverter replaced by a buffer (chain 1 inverted) and one with a scan
data pin taken off the chain (chain 0 never shows the marker, three flops
missing from the count).

Test inputs
-----------

==============================================  =========================================
file                                            use
==============================================  =========================================
``tests/cases/checks/scan_tiny.v``              hand-made scan netlist for the shift test
                                                and the small routed case
``tests/cases/checks/scan_tiny.sdc``            constraints of the small case
``tests/cases/checks/scan_tiny_*_clock.sdc``    the same with a 0.2 ns clock, and with a
                                                1 pF load on one clock net
``tests/cases/checks/route_tiny.tcl``           places and routes the small case with the
                                                flow's track and reserve scripts, and
                                                writes its DEF, netlist and SPEF
``tests/cases/checks/break_def.py``             copies a DEF with named faults put in
==============================================  =========================================

The small case routed with the signal layers (``CASE=route``) is the bad input
of the clock rule and meets the other two. Routed with every net on Metal4 and
Metal5 (``CASE=high``) it meets the clock rule, but its pin access then puts
Metal4 on reserved tracks, so it fails the track rule. The router used here
takes no notice of the clock layer range, which is why the clock rule's good
case is routed that way.

Equivalence
-----------

The last netlist of each level is proved equal to its RTL by ``make equiv``,
which runs ``equiv-ifp_partition`` and ``equiv-ifp_top``
(``tools/equiv/equiv.mk``). The targets read what the flow left and do not run
it. The last netlist is that of the latest stage, in the flow's order
(synthesis, floorplan, power, place, clock, groute, route, eco), whose netlist
was written after the one chosen before it. A netlist older than that is left
over from an earlier run and is skipped. ``EQUIV_NETLIST`` names another
netlist for one level. The target passes only on a proof. A difference, an
open proof, a run past its time budget and a missing netlist, library or
reference all fail it.

The reference is written from the level's RTL files. The SRAM macros are
compared at their pins, and the kit's clock-gate cells that the RTL
instantiates are read from the Liberty in both designs. At the top,
``ifp_partition`` is a black box and each of its four instances is compared at
its pins, since the partition is proved at its own level. Synthesis is run
once more with its intermediate stages written, to guide the proof, and they
are given to it only when that run reproduces the flow's synthesized netlist
byte for byte. The proof takes nothing in them on trust.

=========================  ================  ==================================
setting                    ifp_partition     ifp_top
=========================  ================  ==================================
clocks                     core_clk          core_clk, sensor_clk, reg_clk
input held                 scan_en at 0      scan_en at 0
ports taken off            scan_out[3:0]     scan_out[19:0]
unknowns of the RTL        match any value   must be matched exactly
time budget                300 s             300 s
=========================  ================  ==================================

Registers are not paired by name. The proof is sequential and one way: for
every power-up state of the netlist there is a state of the RTL that gives the
same values at every output and every macro or partition pin, for every input
sequence with scan_en low. test_mode is left free, so the clock gates' test
enable and the reset bypass are compared as well. Fill and decap cells are
dropped, and antenna diodes, which only load a net, are let off. The run is
pinned to four CPUs (``EQUIV_CPUS``, default 8 to 11) with four threads.

What is not checked
^^^^^^^^^^^^^^^^^^^

Scan shift is not compared. With scan_en held low the scan data pins are
never selected, and the scan outputs are taken off both sides because the RTL
ties them to 0 while the layout stitches the chains onto them. The chains are
covered by the scan shift simulation.

Glitches on clocks and resets are not looked for at either level. At the top
the rule cannot be applied to three asynchronous clocks with registers that
are not paired. Pulses on the clocks and clears therefore go unchecked, and
the crossings are left to the sign-off command's clock-domain crossing check.
In the partition the rule fails on three registers that the RTL presets
(``g_lane[0].u_lane.u_fft`` ``fits_13`` to ``fits_15``). Synthesis builds them
as reset flops that hold the complement, because the kit's only flop with a
preset is a scan flop (sg13g2_sdfbbp_1), which synthesis may not use since the
layout swaps in the scan flops, and a register held inverted has no partner
for the rule.

In the partition an unknown value of the RTL may match any value of the
netlist. With one lane, ``ifp_spectrum_port`` still selects among its
one-entry arrays (head_valid, head_data, head_tag, head_last) by the one-bit
pointer ``current``. Only the reset holds that pointer at 0, and from any
other state the RTL reads past the end and gives an unknown at spec_valid,
spec_data and spec_tag, where synthesis may put any value. With unknowns held
strict the proof stayed open, and with the registers paired by name it listed
51 points that differ, led by spec_data. The setting also lets off the unknown
defaults of the case statements in the lane reader (``ifp_lane_reader.sv``).
It can return to strict once the pointer is removed for one lane.

Results
^^^^^^^

==============  ===========================  ==========  ======  =================  ===============
level           netlist                      result      time    outputs, pins      registers RTL,
                                                                 compared           netlist
==============  ===========================  ==========  ======  =================  ===============
ifp_partition   build/ifp_partition/eco.v    equivalent  6 s     40, 966            3,452, 3,410
ifp_top         build/ifp_top/eco.v          equivalent  2 s     300, 1,134         2,711, 2,708
==============  ===========================  ==========  ======  =================  ===============

The whole of ``make equiv``, with both references and both synthesis runs,
took about 14 s. Each proof is given 300 s and is stopped 60 s later, so both
levels end within 13 minutes at worst.

The check was seen to fail on a copy of each routed netlist with one
sg13g2_nand2_1 turned into sg13g2_nor2_1. In the partition the proof found the
difference at 46 points (SRAM address pins among them) and named the changed
gate as the one change that mends all of them, and the target exited non-zero.
The top failed in the same way, with the changed gate named. ``make
equiv-selftest`` repeats the partition's case and passes only when the proof
finds the difference.

Flow gate
---------

``scripts/flow_gate.tcl`` runs in CI on the routed DEF of each level and the
router's own reports. It fails on any marker in the router's DRC report, on a
signal net of two or more pins that carries no wire, on a supply pin of an
instance that is not on a supply net of its kind, and on negative setup or
hold slack in the flow's timing report after routing. An unreadable input or
a timing report without its slack lines fails it too. In CI each failed item
passes only where ``signoff/pending`` lists it as ``flow/LEVEL/ITEM``.
Unconstrained endpoints and constraints that match nothing are judged by the
early sign-off run in the same CI job.

It was seen to fail on a copy of the partition's reports with one router
marker and a setup slack of -0.12 ns written in (exit 1, items drc and
setup).
