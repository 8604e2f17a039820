Project checks
==============

The sign-off command measures timing, layout, power and the decks at each
level on its own. The project's own checks cover what it leaves out: the
floorplan and scan targets, the manufacturability rules, skew and timing
across the levels, two netlist simulations, a simulation of the register port
under a core reset, and rules of the RTL's internals
that the testbench checks by bound assertions (testbench README, section
"Bound rules"). Every check exits non-zero on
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
register port reset    ``tools/sim/regport_reset_tb.sv``  top RTL, and the ports of releases
                                                          3.1, 3.2 and 3.3
antennas, strict deck  ``scripts/antenna_strict.sh``      final GDS of each level
bound rules            ``tb/ifp_bound_rules.sv``          RTL under the testbench, and mutants
=====================  =================================  =======================================

The layout scripts run in OpenROAD from the root of the checkout
(``openroad -exit -no_init SCRIPT``), except the flat skew and timing checks,
which run in the router's timer (see the tools' README). They read the LEF files of the kit's
run-time copy and the DEF, and take the level from ``LEVEL`` and the stage
from ``STAGE`` (``DEF``, ``REPORT`` and ``REPORTS`` override the paths). The
simulations are the make targets ``fourstate``, ``scan-shift`` and
``regport-reset``, and their bad inputs run under ``fourstate-selftest``,
``scan-shift-selftest``, ``regport-reset-selftest``,
``regport-reset-core-selftest`` and ``regport-reset-two-resets-selftest``.

The Makefile's sign-off target runs each check through its make
target after the sign-off command:

* ``make check-targets``
* ``make check-rules``
* ``make check-skew``
* ``make check-flat-timing``
* ``make fourstate``
* ``make scan-shift``
* ``make regport-reset``
* ``make regport-reset-selftest``
* ``make regport-reset-core-selftest``
* ``make regport-reset-two-resets-selftest``
* ``make equiv``
* ``make check-antenna``
* ``make bound-rules``
* ``make bound-mutants``
* ``make eco-checks``

CI also holds each 140 MHz design file to the one that
``scripts/grade_design.py`` writes from its level's 130 MHz file (core_clk at
7.142 ns, the flow's functional constraints of that grade, nothing else
changed). That check was seen to fail on a copy of ``designs/ifp_top_140.json``
with ``target_ns`` left at 7.692::

  grade_design: /tmp/bad_top_140.json is not designs/ifp_top.json at 7.142 ns; run scripts/grade_design.py again

``make path-classes GRADE=_140`` sorts each level's setup endpoints under
0.5 ns into classes (SRAM reads, ports, butterfly, phase rotation and others)
on its final database and the kit's Liberty. It is a report and judges
nothing (runs record "The 140 MHz grade").

Two more run beside ``make signoff`` rather than in it, since each takes one
to two hours on one core: ``make magic-partition`` and ``make magic-top``
(section "Magic at the top"), with ``make magic-kit-sram``, which holds the
top's markers inside the kit's SRAM to the kit's own rules.

Floorplan and scan targets
--------------------------

``check_targets.tcl`` reads the placed DEF of a level and the flow's settings
for that level (kit rules and the level's setup), and writes
``reports/targets_STAGE.rpt`` under the level's build folder. It serves the
partition, the block's top and the derivative top alike, and takes what
differs between them from the level's setup (below the table).

===================  ==================================================================
item                 target
===================  ==================================================================
utilization          cell area without fill, decap and tap cells over the core (the
                     rows' outline) less macros with their halos and hard placement
                     blockages, an area covered twice counting once; 62% is reported,
                     and the check fails above 65% or below 55% at placement (later
                     stages report only)
keep-outs            no standard cell inside the halo that the flow set around a macro
                     or partition
macros               R0 or MX only, inside the core, no two overlapping
pins                 every signal pin on the edge and in the order that the pin table
                     of the interface gives, and every port of the table in the layout
pins (pin field)     one field no wider than the flow's pin field and centred on the
                     edge within a twentieth of that width, core_clk in the middle
                     tenth of the field
pins (east half)     no pin in the north half of the east edge
channels             every partition that the setup names, at most 40 um between
                     neighbours in a row
chains               the level's own chains, and one through each scan input of each
                     partition, numbered on from that partition's first chain; every flop
                     on exactly one chain, one clock per chain, no chain ending on a
                     synchronizer's first stage; spare flops that no ECO used are left
                     out, and a used one must be on a chain
spares               every cell of the spare plan present with its master, place and
                     orientation; each unused one with every input on a tie cell of its
                     own group (tie-high for a reset, tie-low otherwise) and every
                     output open; no tie driving more than eight pins; one group at
                     every grid point with the kinds and counts set; every logic cell
                     within the set reach of a group's centre
layers               signal layers within Metal1 to Metal5 and clock layers within
                     Metal4 and Metal5 in the settings, and once routed, no signal wire
                     or via outside Metal1 to Metal5
===================  ==================================================================

The setup of the level gives these facts, and no item looks at the level's
name:

================================  ========  ===============================================
setup key                         item      use
================================  ========  ===============================================
``design(port_table)``            pins      title of the pin table's section
``design(pin_field)``             pins      width of the one pin field, checked where set
``design(east_pins_south_half)``  pins      1 where no pin may lie in the north half of
                                            the east edge
``design(scan_chains)``           chains    the level's own chains and their clocks
``design(partition_chains)``      channels  partition instances, each with its first
                                  chains    chain
================================  ========  ===============================================

The partitions are the instances that ``design(partition_chains)`` names, and
every other block is a macro. A row of partitions is a set whose heights
overlap, so the block's top has one row of four and the derivative two rows of
two, whose channels are judged within each row. The strip between the
derivative's rows is no channel. The derivative's east pins span the strip in
the middle of the die, so its setup does not set the east half item.

Utilization counts each blocked area once. The macros and partitions with
their halos and every placement blockage that is not soft, clipped to the
core, are taken as one union (``scripts/free_area.tcl``, which
``scripts/utilization.tcl`` shares). The core is the outline of the rows, so
the top's east margin and, in the derivative, the two rows of partitions lie
outside it. The item and the utilization report give the blocked area split
into macros with their halos and blockages, and the part of the blockages
outside the halos. The blockage north of the top's merge buffer lies partly in
the buffer's halo and the partitions', and the channel blockages partly in the
partitions' halos. On release 3.0's layouts the item gives these figures,
which count the spare cells:

=====================  ==========  ===================  ======  ======
layout                 free (um2)  blockages outside    before  now
                                   the halos (um2)
=====================  ==========  ===================  ======  ======
ifp_partition, place   693,329     0                    61.4%   61.4%
ifp_partition, route   693,329     0                    64.4%   64.4%
ifp_partition, eco     693,329     0                    64.7%   64.7%
ifp_top, place         1,062,137   85,922               24.3%   26.5%
ifp_top, route         1,062,137   85,922               25.9%   28.3%
ifp_top, eco           1,062,137   85,922               25.9%   28.3%
=====================  ==========  ===================  ======  ======

Before, the item took the die less the margins as the core, so the top's 14.4
um east margin, which holds no row, counted as free (1,160,738 um2), and the
utilization report took the rows' outline but no blockage (1,148,059 um2, 24.5%
placed, 26.2% routed). Without the spares the top now gives 24.8% placed, 26.5%
routed and 26.6% after the ECO stage, and the partition 60.4%, 63.4% and 63.7%
as before.

The item was seen to fail on a copy of the partition's placed DEF with a hard
placement blockage of 73 x 600 um added beside the corner-turn banks
(``tests/cases/checks/edit_def.py ... blockage:4.8,600,77.8,1200``), which the
earlier item passed at 61.4%::

  FAIL         utilization      65.6% (24883 cells, 425845 um2 over 649529 um2 of core less macros
               with 8.0 um halos and placement blockages), target 62%; core 1175967 um2, macros with
               halos 482638 um2, 1 blockages 43800 um2 (43800 um2 outside the halos), outside 55 to 65%

The same rectangle as a soft blockage (``soft-blockage:``) passed at 61.4%, and
so did a hard blockage of 100 x 40 um inside a corner-turn bank (0 um2 outside
the halos). The derivative's placed DEF without the blockage north of the merge
buffer (``drop-blockage:1``) gave 59.2% over 432,697 um2, against 59.5% over
430,854 um2 with it.

A chain is traced from its ``scan_in`` port to the scan data pin of each flop,
or through a partition from its ``scan_in[k]`` to its ``scan_out[k]``, until
it reaches a ``scan_out`` port. Between two elements the trace follows any
number of buffers, delay cells and inverters, and a chain that arrives through
an odd number of inverters is marked as inverted in the pass line, which also
gives the longest run of repeaters on any chain. A net that feeds two scan
data pins, or none, is a fault. So is a net that the trace reaches a second
time on one chain, which is reported as a loop and not followed again. When a
chain stops, the fault names the point where the trace ended behind the last
element, a net with no load other than antenna diodes or a repeater with an
open output, and the number of repeaters before it. A flop's clock is traced
back through buffers, inverters and clock gates to an input port. A first
synchronizer stage is a flop named ``first_stage``, as both synchronizer
wrappers name it. Before the flow stitches (floorplan and power stages), the
chains are reported as not checked and do not fail, since the settings claim
no chains yet. From placement on, an unstitched chain fails. The clock nets'
wires are counted by the manufacturability check.

The spare plan is the list that the floorplan stage writes when it places
the spares (``reports/spares_plan.rpt``), so the item finds any later stage
that moved, resized, removed or reconnected one. An ECO's change list, given
as ``SPARES_USED``, names the spares it used: those keep only their master and
place. The spare flops have their clock and reset tied inactive and would
fail the chain item as flops on no chain, so it leaves out every spare that
the change list does not name. A missing or unreadable plan fails the item.

The item was seen to fail on two copies of the partition's placed DEF made by
``break_def.py`` (``spare-moved``: ``spare_g00_a21oi_1_0`` one site east,
reported at 68.16 um against the planned 67.68 um; ``spare-open``: the reset
of ``spare_g00_sdfrbpq_1_0`` taken off its tie, reported as open), and with
the plan file missing. Each exited 1, and the unchanged DEF passed (30 groups,
540 cells, farthest logic cell 147.2 um from a group).

The pin tables are those of the Veronica-IFP interface, sections "Partition
ports", "Top ports" and "Derivative top ports", one for each level as its
setup names it. Their order column numbers the groups of pins along
each edge, as the floorplan scripts place them. Along an edge the order must
never decrease, west to east on the south and north edges and south to north
on the west and east edges. A pin that breaks it is found as one that lies
outside the longest run of pins in order, so that a pin moved across a group
is named rather than the group. A table without the edge or order column, or
a row with an edge or order that cannot be read, fails the item.

The pin item was seen to fail on two copies of the top's placed DEF, one with
core_rst_n moved to the north edge by ``break_def.py ... pin-north`` and one
with reg_ack moved along the south edge to x = 200 um, west of the scan
group::

  env LEVEL=ifp_top STAGE=place DEF=scratch/top_pin_north.def \
    openroad -exit -no_init scripts/check_targets.tcl
  FAIL         pins             1 faults: core_rst_n on the north edge, wanted south

  env LEVEL=ifp_top STAGE=place DEF=scratch/top_reg_ack_west.def \
    openroad -exit -no_init scripts/check_targets.tcl
  FAIL         pins             1 faults: reg_ack (order 2) at 200.00 um on the south edge is out of order

Both exited 1, and the unchanged DEF passed the item (670 pins, south 212 in
3 groups, east 324 in 1 group, west 134 in 1 group).

The derivative's placed DEF of commit bba578b passed every item (59.5%, pins
west 330 in 4 groups and east 340 in 3 groups, channels of 38.40 um in 2 rows,
20 chains). Its items were
seen to fail on these copies, each exiting 1 (the DEF copies written by
``break_def.py``, ``edit_def.py`` or ``break_chain.tcl`` in
``tests/cases/checks``):

=======================================  ========  ===============================================
copy of the derivative's layout          item      result
=======================================  ========  ===============================================
placed, ``pin-north``                    pins      core_rst_n on the north edge, wanted west
placed, ``move:u_partition3,4.8,10``     channels  wider than 40 um, u_partition2 to u_partition3
                                                   43.20 um (and the partition outside the core)
final, ``FAULTS=cut``                    chains    chain 16 stops after 369 flops, 4 repeaters on
placed, with a setup that gives          chains    chain 4 runs through u_partition1/scan_in[0],
partitions 1 and 2 each other's chains             expected u_partition2/scan_in[0], and so on to
                                                   chain 11
placed, with a setup that sets           pins      171 faults, m_axi_rdata[37] in the north half
``design(east_pins_south_half)``                   of the east edge and others
=======================================  ========  ===============================================

The block's top, with its setup's east half item set, failed on its placed
DEF with m_axi_rready moved up by 885 um (``move:m_axi_rready,0,885``)::

  FAIL         pins             1 faults: m_axi_rready in the north half of the east edge

It was seen to fail on a copy of the partition's placed DEF with four faults
put in by ``tests/cases/checks/break_def.py`` (``macro-turned pin-north
cell-in-halo unstitched``): keep-outs, macros, pins and chains failed, one item
each. The wire check failed on the small routed case with a TopMetal1 wire
added (``high-wire``).

The chain trace was seen to fail on copies of the final DEF of both levels
from the release 1.5 run (the release 1.4 base), written by
``tests/cases/checks/break_chain.tcl``. The script finds the chain element
with the longest run of repeaters in front of it, which was
``u_partition3/scan_in[0]`` of chain 12 at the top (five repeaters) and a scan
data pin of chain 0 in the partition (three). Its fault ``long`` puts ten
buffers and an inverter at the end of that run, ``cut`` takes the element off
the net behind the run's last repeater, and ``ring`` adds a buffer from that
net back to the input of the last repeater. A port taken off its net would
drop out of the DEF, so before a ``scan_out`` port the cut takes the
repeater's output off instead. Each copy was checked with the trace of commit
684d555, which followed at most eight repeaters, and with the present one:

=============  ==========  ===================  =====================================
level          faults      trace of 684d555     present trace
=============  ==========  ===================  =====================================
ifp_top        none        PASS                 PASS, at most 5 repeaters in a row
ifp_top        long        FAIL, chain 12       PASS, at most 16 repeaters in a row,
                           stops                chain 12 inverted
ifp_top        long cut    FAIL, chain 12       FAIL, chain 12 ends 16 repeaters on
                           stops                at ``chain_long_net_10``
ifp_top        cut         FAIL, chain 12       FAIL, chain 12 ends 5 repeaters on
                           stops                at ``net5164``
ifp_top        long ring   FAIL, chain 12       FAIL, chain 12 loops at
                           stops                ``chain_long_net_9``
ifp_partition  none        PASS                 PASS, at most 3 repeaters in a row
ifp_partition  long        FAIL, chain 0 stops  PASS, at most 14 repeaters in a row,
                                                chain 0 inverted
ifp_partition  long cut    FAIL, chain 0 stops  FAIL, chain 0 ends 14 repeaters on
                                                at ``chain_long_net_10``
ifp_partition  cut         FAIL, chain 0 stops  FAIL, chain 0 ends 3 repeaters on
                                                at ``net5821``
ifp_partition  long ring   FAIL, chain 0 stops  FAIL, chain 0 loops at
                                                ``chain_long_net_9``
=============  ==========  ===================  =====================================

Every failing copy exited 1 with the chains item as its only failure, and
every passing copy exited 0. The top's cut behind the lengthened run read::

  env LEVEL=ifp_top IN=scratch/eco.def OUT=scratch/top_long_cut.def FAULTS="long cut" \
    openroad -exit -no_init tests/cases/checks/break_chain.tcl
  env LEVEL=ifp_top STAGE=eco DEF=scratch/top_long_cut.def \
    openroad -exit -no_init scripts/check_targets.tcl
  FAIL         chains           1 faults: chain 12 stops after 0 flops, scan_in[12] feeds
               no scan pin or scan output, and the trace ends 16 repeaters on, where
               chain_long_net_10 has no load

Every failing copy of the partition also left the 379 flops behind the element
on no chain. The script reads a DEF in OpenROAD, or a database in the router,
because OpenROAD does not read the newer schema of the router's databases. The
top's ``long`` copy written from ``eco.odb`` in the router held the same
connections as the one written from ``eco.def`` and passed as well.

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
drawn there. A track is blocked when any stretch of it is, and the item fails
on one blocked track. At the top each partition must also sit on a multiple
of 2.4 um in x, in R0 or MX, so that its own reserved tracks meet the top's.

The item counts the Metal4 that a chip router sees, from four sources:

==================  ============================================================
source              shapes counted
==================  ============================================================
flow                every Metal4 wire, via enclosure, patch, supply wire, supply
                    via and pin of the DEF
kit SRAM            the Metal4 pins and obstructions of each placed kit SRAM's
                    LEF
SRAM outlines       the outline of each kit SRAM of the level, which the level's
                    hand-off abstract obstructs whole on Metal4
partition abstract  at a top, the Metal4 pins and obstructions of each placed
                    partition's abstract, which obstructs the partition's SRAM
                    outlines
==================  ============================================================

A flow shape that lies wholly on an SRAM's own Metal4, such as a Via4 of the
power grid on an SRAM supply pin, counts like any other and is only told
apart in the count. A block in an orientation other than R0, MX, MY or R180
fails the item, since its Metal4 is not read. The result line gives the
tracks blocked of the total, their blocked length against the tracks' whole
length, the number of blocked spans and the shapes on reserved tracks from
each source. Below it the report gives the tracks and length of each source
and the first 20 flow shapes. Every blocked stretch, merged for each owner
(instance, net or pin), is listed by source and track in
``reserved_tracks_sram.rpt`` and at the end of ``conformance.rpt``.

Up to release 3.1 the item counted the flow's shapes alone and left out
those that lay wholly on SRAM Metal4. It listed the kit SRAMs' own spans as a
note and did not read the SRAM outlines or the partition abstract, so it
passed layouts on which the SRAMs took most reserved tracks. ``make
check-rules`` at commit ce05739 with the present item gives these figures on
the eco DEFs whose SHA-256 begins 5297073e (partition), 8137c4e7 (block's
top) and 9925a91c (derivative):

=============  ===============  =====================  ==============================
level          tracks blocked   blocked length (um)    shapes on reserved tracks
=============  ===============  =====================  ==============================
ifp_partition  327 of 398       178,231 of 497,970     flow 3,688 of 46,921, kit SRAM
                                                       1,333 (5 SRAMs), outlines 5
ifp_top        1,395 of 1,646   787,419 of 2,600,746   flow 720 of 69,775, kit SRAM
                                                       338 (2 SRAMs), outlines 2,
                                                       partition abstract 20
ifp_top_2x2    741 of 812       787,419 of 2,314,297   flow 720 of 66,500, kit SRAM
                                                       338 (2 SRAMs), outlines 2,
                                                       partition abstract 20
=============  ===============  =====================  ==============================

Every flow shape on a reserved track at each level is a Via4 enclosure of
the supply grid that lies wholly on kit SRAM Metal4. Each run exited 1 with
the track item as its only failure. The item before the change passed the
same three DEFs and exited 0, with 3,688, 720 and 720 flow shapes wholly on
SRAM Metal4 left out and 1,577, 536 and 536 SRAM spans listed. The
partition's 1,577 spans are the kit SRAM rows of the new list.

The item was seen to fail and pass on the small routed case
(``CASE=route``) and on copies of it written by ``break_def.py`` and
``edit_def.py``. The small case fails the clock rule by design (section
"Test inputs"), so each of these runs exits 1, and the table gives the track
item alone:

=========================================  ======================  ==========================
input                                      item before the change  item now
=========================================  ======================  ==========================
small case, no Metal4                      PASS                    PASS, none of 20 blocked
a Metal4 wire at x = 25.44 um, one track   PASS                    PASS, none of 20 blocked,
east of the reserved one at 24.96 um                               1 shape drawn
(``wire:Metal4,25.44,10,30``)
a Metal4 wire on the track at 24.96 um     FAIL, 1 on reserved     FAIL, 1 of 20, flow 1
(``reserved-wire``)                        tracks
die grown to 288 x 124.74 um, a 256x16     PASS, 135 SRAM spans    FAIL, 99 of 120, kit SRAM
SRAM placed at (48, 3.78) um               listed, not counted     113, outlines 1, flow 0
the same with a Metal4 wire at x = 58.56   PASS, 1 wholly on SRAM  FAIL, 99 of 120, flow 1
um, wholly on the SRAM's VSS pin           Metal4, not counted     (1 wholly on kit SRAM
                                                                   Metal4), kit SRAM 113
=========================================  ======================  ==========================

The last copy was written and checked with::

  python3 tests/cases/checks/edit_def.py build/checks/tiny/route.def scratch/sram_wire.def \
    die:288,124.74 place:u_sram,RM_IHPSG13_1P_256x16_c2_bm_bist,48,3.78 wire:Metal4,58.56,20,30
  env LEVEL=scan_tiny STAGE=route DEF=scratch/sram_wire.def CLOCK_PORTS=core_clk \
    openroad -exit -no_init scripts/check_rules.tcl
  FAIL   tracks     120 tracks every 2.400 um from x 0.960 um, keep-out 0.310 um each side: 99
         blocked over 11759.220 of 14968.800 um in 99 spans, shapes on reserved tracks from the
         flow 1 of 1 (1 wholly on kit SRAM Metal4), kit SRAM 113, SRAM outlines 1, partition
         abstract 0, and 0 partitions off the grid, 0 blocks turned and not read

The padding rule was seen to fail on the small case with an inverter moved
against a scan flop (``crowded``), and the clock rule on the same case routed
with the signal layers, where 27 shapes of the upper clock nets lay on Metal2
and Metal3.

Skew per clock domain
---------------------

``check_skew.tcl`` and ``check_flat_timing.tcl`` share one flat view of a
top level (``LEVEL``, ``ifp_top`` by default), which ``scripts/flat_view.tcl``
builds. ``make check-skew`` and ``make check-flat-timing`` run them on the
block's top and on the derivative (``TOP_LEVELS`` in ``mk/checks.mk``). Both run in the router
(``FLAT_TIMER``, see ``tools/README.rst``), one session for each corner and
mode. The top's final netlist and the partition's are linked with the
hierarchy kept, because ``read_spef -path`` annotates a partition instance
through its ports and a flat link has no such instance. The top must hold
exactly the partition instances that its setup names in
``design(partition_chains)``, or those that ``PARTITIONS`` names, or the check
stops. The module is the setup's ``design(top)``, which both tops share, and
the partition's netlist is that of the level named as the module of the first
partition instance. A session loads the
libraries of one corner only, since with several corners loaded the clock
latencies of the corners mix.

Each level's parasitics are those of its last sign-off run
(``signoff_runs/LEVEL/parasitics/CORNER_*.spef`` in the build folder). The
sign-off command extracts a layout once and writes it for each corner with the
capacitance scaled (by 1.12 at slow and 0.88 at fast), and it times the level
with these files. A file that is missing, or older than the level's netlist,
is replaced by the flow's ``eco.spef``, which is then read at both corners.
The report names each file and the reason it was chosen. ``TOP_NETLIST``,
``PARTITION_NETLIST``, ``TOP_SPEF``, ``PARTITION_SPEF`` and ``SIGNOFF_DIR``
override the inputs. The reports go to ``LEVEL/reports`` under
``FLAT_REPORTS``, the build folder by default.

The skew check reads the functional SDC with the clocks propagated. For each
clock it takes the late arrival of the active edge at the clock pin of every
flop in the top and in the four partitions, and holds the spread between the
latest and the earliest to the target of 0.7 ns per domain. It counts the
flops of each level. core_clk must reach flops in the top and in every
partition, and sensor_clk and reg_clk in the top, or the check fails. SRAM
clock pins are left out because they are clocked early on purpose, and their
range is printed beside. The spread from the latest late arrival to the
earliest early arrival is reported but not held to the target.

The netlists and parasitics of the release 1.1 run (runs record "Release
1.1") gave the figures below; the release 1.3 run gave the same:

======  ==========  =========  =====================================
corner  clock       skew (ns)  flops counted
======  ==========  =========  =====================================
slow    core_clk    0.343      2,289 in the top, 3,404 in each partition
slow    sensor_clk  0.013      266 in the top
slow    reg_clk     0.026      88 in the top
fast    core_clk    0.153      2,289 in the top, 3,404 in each partition
fast    sensor_clk  0.006      266 in the top
fast    reg_clk     0.010      88 in the top
======  ==========  =========  =====================================

At slow the core_clk registers were reached between 2.282 and 2.625 ns, and
at fast between 1.007 and 1.160 ns. The SRAM clock pins, ahead of them on
purpose, are listed apart in the reports.

Skew does not depend on the speed grade, so the check runs once on the one
layout. The lead of each SRAM clock pin over its own capture registers is
reported by the flow's last stage (``reports/memory_clocks_eco.rpt`` of each
level), with the worst setup and hold slack at that memory port's own inputs
beside it, since a lead takes setup from those inputs. The specification's
section "Speed grades" gives the limits.

The check was seen to fail, at both corners and with make exiting non-zero,
on three bad inputs. With a partition left out of the list::

  make check-skew PARTITIONS="u_partition0 u_partition1 u_partition2"
  skew: FAIL ifp_top holds the partitions {u_partition0 u_partition1 u_partition2 u_partition3}, but PARTITIONS names {u_partition0 u_partition1 u_partition2}

With a missing SPEF::

  make check-skew PARTITION_SPEF=build/ifp_partition/missing.spef
  skew: FAIL cannot read build/ifp_partition/missing.spef, so the flat view of func at slow was not built

With the clock buffers of one partition slowed, by an SDC (given in ``SDC``)
that sources the functional one and adds ``set_timing_derate -late
-cell_delay 2.0 [get_cells u_partition3/clkbuf_*]``::

  skew: core_clk: skew 1.509 ns over 15905 registers, late arrivals 2.290 to 3.799 ns, 1.768 ns from the earliest early arrival, over 0.7 ns
  skew: FAIL at slow: core_clk skew 1.509 ns
  skew: FAIL at fast: core_clk skew 0.791 ns

The derivative's trial layout of commit bba578b passed, with core_clk at
0.571 ns at slow and 0.143 ns at fast over 15,927 registers (the flow's
extraction), and failed on the first two bad inputs alike, for example::

  env LEVEL=ifp_top_2x2 CORNER=slow PARTITIONS="u_partition0 u_partition1 u_partition2" ... scripts/check_skew.tcl
  skew: FAIL ifp_top_2x2 holds the partitions {u_partition0 u_partition1 u_partition2 u_partition3}, but PARTITIONS names {u_partition0 u_partition1 u_partition2}

Flat timing
-----------

``check_flat_timing.tcl`` reads the same flat view for one mode (``MODE``
func or shift) and one corner, with the top's SDC of that mode and its 5%
derates. ``make check-flat-timing`` runs it at both speed grades on the one
layout, with each grade's constraints of the level's module
(``constraints/ifp_top_MODE.sdc`` and ``constraints/ifp_top_MODE_140.sdc``
for both tops); the 140 MHz reports are named
``flat_timing_140_MODE_CORNER.rpt``. It times every path through a partition pin, in these groups:

==============================  ==============================================
group                           partition pins
==============================  ==============================================
beat bus                        beat_valid, beat_data, beat_step
fill_ready                      fill_ready
spectrum port                   spec_valid, spec_data, spec_last, spec_tag,
                                spec_ready
table and configuration writes  tbl_write, tbl_addr, tbl_data, cfg_zpd_step,
                                cfg_bin_shift
scan chains                     scan_in, scan_out
reset and status                core_rst_n, busy
==============================  ==============================================

core_clk is timed as the clock, and scan_en and test_mode are constant in
both modes. A partition pin that is in no group, or in two, stops the check.
For each group the report gives the worst setup and hold slack of the paths
through its pins in all four partitions and the number of their endpoints.
The check fails on negative slack and on a group without a setup or a hold
path. For the model check (below) the report also gives the worst setup and
hold slack through each partition pin and of each path group of the top's
own paths, in two tables that judge nothing here.

The report also gives the worst slack of the whole view, and the check fails
on negative slack between registers. Paths at the top's ports are reported
but not judged, because their budgets count from the mean clock arrival at
the registers. In the flat view that mean takes in the partitions' flops,
which the tree reaches later than most of the top's, so a port path is held
to another edge than the one the top is signed off against. At fast the worst
such path, m_axi_rready, had a hold slack of -0.042 ns flat, where the top's
sign-off run gave a worst hold slack of +0.029 ns.

The netlists and parasitics of the release 1.3 run gave, in ns (worst setup
and hold slack, with 548, 4, 432, 184, 32 and 9 endpoints in the groups, and
829 for reset and status in shift):

==============================  ============  ============  ============  ============
paths                           func slow     func fast     shift slow    shift fast
==============================  ============  ============  ============  ============
beat bus                        1.116 0.987   5.163 0.269   32.46 0.987   36.50 0.269
fill_ready                      5.105 0.712   6.412 0.322   36.44 0.712   37.75 0.322
spectrum port                   0.487 1.244   4.745 0.467   31.83 1.244   36.08 0.467
table and configuration writes  0.821 1.415   4.925 0.518   32.16 1.415   36.26 0.518
scan chains                     1.589 0.561   4.013 0.150   24.85 0.561   27.28 0.150
reset and status                0.819 1.416   4.831 0.577   17.66 1.416   24.40 0.577
between registers               0.100 0.274   4.462 0.085   31.44 0.274   35.80 0.085
top's ports, not judged         0.512 0.386   2.528 0.059   17.66 0.244   24.40 0.059
==============================  ============  ============  ============  ============

All four runs passed. In the release 1.2 run the top's ports, not judged,
read -0.009 ns of hold in the shift mode at fast, where the top's sign-off
run gave +0.010 ns: the core reset's removal at its synchronizer, which no
stage of the flow repaired, since the functional constraints leave it
unchecked. The routed ECO's shift-mode pass (section "Flow gate") repairs
it, and the top's ports read +0.059 ns there in the release 1.3 run. The worst setup through a partition pin is on the
spectrum port at slow (0.487 ns), and the worst hold a scan input into a
partition's first scan flop at fast (0.150 ns). The worst setup between
registers at slow was 0.084 ns in the release 1.0 run, inside a partition's
corner turn. The
timer reads that path 0.23 ns later than the sign-off command does on the
same netlist and the same slow-corner SPEF, whose capacitance is 1.12 times
the extraction's: timed alone, the partition's worst path read -0.040 ns in
the router's timer and +0.202 ns at sign-off on the layouts of commit
0978286, and +0.32 ns in the router's timer on the nominal wires. The
routed ECO of both levels (``flow/lib/eco_timing.tcl``) now repairs each
level with each corner's capacitance, which gave the margin above.

The 0.23 ns comes from the standard-cell Liberty and not from the timer. The
kit copies that file from the PDK (revision 0.1.4), where the input pins
have a rise and a fall capacitance range around their nominal value, in all
three corners (median 10% below and 9% above, up to 64% above). Both timers
load each net with the top of the range on late paths and the bottom on
early ones. The sign-off command reads the flow platform's copy (revision
0.1.3), whose ranges hold the nominal value alone and whose tables give
this path the same slack to within 0.001 ns. This was measured on the
release 1.3 partition timed alone, with its final netlist, sign-off's
slow-corner SPEF and the functional constraints, in the router's timer and
in a session that repeats the sign-off command's own steps and gives its
worst setup path and slack exactly. The worst setup path between registers,
u_corner_turn.fill_count[2] to u_corner_turn.sums_0[94], read in ns:

===========================  =================  =================  ======
stage                        sign-off command   router's timer     change
                             and its Liberty    and kit Liberty
===========================  =================  =================  ======
launch clock latency         1.624              1.637              +0.013
data path cell delays        6.409              6.606              +0.197
data path wire delays        0.175              0.182              +0.007
capture clock latency        1.393              1.372              -0.021
reconvergence pessimism      0.042              0.051              +0.009
library setup time           0.357              0.360              +0.003
slack                        +0.332             +0.100             -0.232
===========================  =================  =================  ======

Each net on the data path carries 1% to 16% more load with the kit's copy
(44.5 fF against 42.0 fF at fanout5573), which makes every cell 2 to 15 ps
slower, so the gap grows with the depth of the path. The capture clock
arrives earlier because early paths take the bottom of the range, and the
larger pessimism removal gives part of that back. With the Liberty files
exchanged, each timer gives the other's figure. The router's timer reads
+0.331 ns on the platform's copy, sign-off's session +0.100 ns on the kit's,
and both read +0.331 ns and +0.332 ns on the kit's copy with its ranges
removed. The other stages are alike in both. These are the 5% derates on
cells and wires (without them the gap is still 0.222 ns), the uncertainty
of 0.231 ns, the propagated latency of the same tree and the driving cell on
core_clk. The path has no port delays. Reading the SPEF again after the
constraints, as sign-off does, changed no figure. The release 1.0 path
(load_bank to load_means[63]) reads +0.383 ns and +0.140 ns on these
layouts, in the same stages.

The flow's timing repair, this check and the model check all read the kit's
copy, so on setup they are about 0.23 ns more pessimistic than sign-off on
a path of this depth. The 0.100 ns between registers in the table above is
this path in u_partition0. Hold was not compared. The flow's own slow-corner
SPEF (its extraction with the capacitance times 1.12) reads the path
0.046 ns later than sign-off's extraction, in sign-off's session with the
platform's Liberty (+0.286 ns against +0.332 ns), mostly in cell delay.

The check was seen to fail in every mode and corner with ``PARTITIONS`` short
of u_partition3 and with a missing SPEF, with the messages shown for the skew
check (``flat timing: FAIL ...``). With the core clock at 6.9 ns, in a copy of
the functional SDC given in ``SDC``, it failed on slack::

  flat timing: beat bus                         setup  -0.372 ns   548 ends, hold   0.979 ns   548 ends
  flat timing: FAIL func at slow, setup -0.578 ns, hold 0.115 ns between registers: beat bus setup slack -0.372 ns, setup slack -0.578 ns between registers

Model check of the hand-off views
---------------------------------

``scripts/model_check.tcl`` is not one of the checks of the sign-off target,
since it reads the hand-off views: the make target model-check runs it at the
end of the views target, once for each top level, mode and corner, in the
router's timer
(``FLAT_TIMER``). The views target writes both speed grades' views
(``views`` and ``views_140`` in the build folder, each from its grade's
constraints) and runs the model check on each. It times the top's hand-off netlist with the partition's
hand-off Liberty model of the mode and corner and its abstract, the top's
hand-off SPEF of the corner and the top's hand-off SDC of the mode, as chip
integration would. Beside it, ``scripts/check_flat_timing.tcl`` times the
flat view of the same final netlists with the same hand-off SDC and SPEF
(``SDC``, ``TOP_SPEF``, ``PARTITION_SPEF``), so that the two views differ in
the models alone, and the check reads that report.

It compares figure by figure, not only each view's worst:

* every partition pin, each of the four instances' pins but core_clk,
  scan_en and test_mode (896 at the top), with its worst setup and its worst
  hold slack, the slack of the paths through that pin whether they end at it
  (an input of the model), start at it (an output) or run on into the flat
  partition;
* every path group of the top's own paths, from its registers and data
  inputs to its registers and outputs (core_clk, sensor_clk, reg_clk,
  asynchronous and path delay), setup and hold.

The flat report gives these figures in two tables written for the model
check, ``slack of each partition pin`` (pin, setup, hold, interface, "-"
where no path passes) and ``slack of the top's own path groups``, each closed
by a line with its count. The model check reads them strictly: a line that
does not parse, a count that does not match, a pin or group given twice, a
pin or group of the model view that the flat report lacks (or the reverse)
and a report without the tables (one written by an older checkout) all stop
it with no item named, so that they never pass as a listed miss. A pin
without a path in either view (spec_tag[3], which a tie cell in the
partition drives low) is counted and passes.

It fails, with no item named, on an input that it cannot read or a flat
report without one of its figures. It fails the item ``slack`` on a negative
slack in the model view, through the partition pins or between the top's
registers. It fails the items ``setup`` and ``hold`` when at any pin or group
the model's slack of that kind is more than 0.020 ns (``LIMIT``) better than
flat (optimistic), or when the model has no path where flat has one, since
such a model would hide misses at the top. Where the model is more than
0.020 ns worse than flat (pessimistic) the pin is listed as a note and fails
nothing: a pessimistic model is safe for the top. The report gives, per item,
the worst optimistic pin or group with both figures and the counts over and
under the limit, then the worst slacks of the earlier check (through the
pins, whole view), a table of every pin and group more than the limit
optimistic, one of those more than the limit pessimistic, the top's path
groups, the worst figures per interface, every pin with both views' figures,
and the worst paths. The three items of each of the four modes and corners
are the 12 items. A miss passes the views target only where
``signoff/pending`` lists it as ``model_check/ifp_top/ITEM``
(``scripts/listed.sh``). None is listed for release 2.0, whose views pass
all 12 items: every partition pin is within 0.011 ns of flat, since every
port buffer now stands at its pin (runs record "Release 2.0"). On the views
of releases 1.3 and 1.5 the items ``setup`` and ``hold`` fail (below).

Two causes had made the models read hold up to 0.098 ns better than flat on
the release 1.0 layouts. The flat view had been timed with the project's
constraints, whose input budgets take as reference the register nearest the
mean clock arrival of the whole flat view (0.12 ns of the gap at the slow
corner), and the flow's extraction had taken a tenth of the technology LEF's
via resistance from the kit's estimate rules, which made the partition's fast
model see its clock tree 0.09 ns early against sign-off's parasitics. Both
are fixed, and the shift mode now reads shift-mode models of the partition,
since the functional model holds no arc for the reset bypass that test_mode
opens.

It was seen to fail on a views folder that held the partition's abstract but
not its fast Liberty model, with ``scripts/listed.sh`` exiting 1::

  model check: cannot check: cannot read /tmp/badviews/ifp_partition/ifp_partition_fast.lib, so func at fast was not checked
  model_check/ifp_top: exit 1 with no failed item named

With the functional model put in place of the shift-mode model (slow corner,
layouts of commit a32e2e6), the check of the worst slacks alone failed the
item ``setup``::

  FAIL setup shift at slow, through partition pins setup 22.120 ns (flat 17.396), hold 0.692 ns (flat 0.684): setup through the partition pins 4.724 ns better than flat, over 0.020 ns

On the release 1.4 layouts the check of the worst slacks alone failed the
item ``hold`` at the slow corner in both modes, with 0.598 ns through the
models against 0.566 ns flat. Both views take the same worst path, from
scan_in[1] through u_partition0 to u_corner_turn.load_means[43]. The
partition's buffer of that input stands at the chain's first flop, 970 um
from its pin, and a Liberty model can give such a net only as a pin
capacitance (0.195 pF). The top's buffer input197 therefore drove it 0.043 ns
slower than it drives the same net with its resistance in the flat view, and
the model's arc began with a slower edge at the partition's buffer (0.012
ns). The flat view spent 0.020 ns more in the wire and 0.004 ns less in the
clock tree, so the model read the path 0.032 ns late. The clock latency
inside the partition, the flop's hold time, the 5% derates and the
reconvergence pessimism (none on a path from a port) are alike in both
views, and the arc is that of the one flop the pin reaches. Every input with
a long net behind its pin carries the same error, but that check compared
only each view's worst, so on pins that were neither view's worst it passed
errors larger than the one it caught. A rebuild of both levels in which the
placement moves each input's port buffer to its pin read every input within
0.004 ns of flat and passed all 12 items of that check. That changed the
base's placement, so it was left for the next base, release 2.0, which also
moves the output port buffers to their pins.

The comparison pin by pin was run on the hand-off views of release 1.3
(``release13_build/views``, commit 4ffd821) and of release 1.5
(``release15_build/views``, the base top on the release 1.4 base layout,
commit 34779ff), without rebuilding anything: each views folder, its kit
(``kit.tcl`` with its paths set to the copy) and its final netlists
(``ifp_top/eco.v`` and ``ifp_partition/eco.v``, the same files as the views'
netlists) were linked into a folder of the build cache, and
``make model-check BUILD=that-folder CPUS=8-9 THREADS=2`` was run there, once
with the scripts of commit 684d555 (worst slacks only) and once with these.

=========================  ==================  ===================================
views                      worst slacks only   pin by pin
=========================  ==================  ===================================
release 1.3                12 of 12 pass       4 of 12 pass: setup and hold fail
                                               in both modes at both corners
release 1.5 (1.4 base)     10 of 12 pass:      4 of 12 pass: setup and hold fail
                           hold at slow, both  in both modes at both corners
                           modes (listed)
=========================  ==================  ===================================

Only ``slack`` passes; func and shift give the same pins, within 0.0002 ns.
The worst optimistic pins, in ns, and the counts of pins and groups more than
0.020 ns optimistic (over, failing) and pessimistic (under, noted):

=========  =====  ==========================  ======  ======  ==========  ====  =====
views      kind   worst optimistic pin        model   flat    difference  over  under
=========  =====  ==========================  ======  ======  ==========  ====  =====
1.3 slow   hold   u_partition3/tbl_data[2]    3.443   3.280   +0.163      131   29
1.3 slow   setup  u_partition0/spec_data[5]   4.266   4.127   +0.139      32    136
1.3 fast   hold   u_partition3/tbl_data[2]    1.271   1.200   +0.071      47    37
1.3 fast   setup  u_partition0/spec_data[28]  5.510   5.425   +0.085      38    87
1.5 slow   hold   u_partition3/tbl_data[13]   3.644   3.463   +0.181      124   35
1.5 slow   setup  u_partition3/spec_data[4]   3.651   3.509   +0.142      34    132
1.5 fast   hold   u_partition3/tbl_data[13]   1.335   1.246   +0.088      29    42
1.5 fast   setup  u_partition0/spec_data[23]  5.401   5.307   +0.094      43    69
=========  =====  ==========================  ======  ======  ==========  ====  =====

On release 1.3 the scan inputs are among the failing pins at slow, 12 of the
16 up to 0.060 ns optimistic on hold (u_partition3/scan_in[3], 2.883 against
2.823 ns; scan_in[1] to [3] of every instance), which the check of the worst
slacks passed: it set the model's worst hold, u_partition0/scan_in[0] at
0.692 ns, against the flat view's, u_partition0/scan_in[1] at 0.684 ns
(+0.008 ns), where scan_in[1] reads 0.710 ns in the model (+0.026 ns). The
table and configuration writes (tbl_data, tbl_addr, tbl_write, cfg_zpd_step,
cfg_bin_shift) are optimistic on hold at every instance, most at
u_partition3, by up to 0.163 ns on release 1.3 and 0.181 ns on release 1.5;
they have 1.2 ns or more of hold slack flat at slow and 0.37 ns or more at
fast, and the same pins read setup up to 0.21 ns pessimistic. On release 1.5
at slow the 124 failing hold pins are scan_in[1] to [3] of every instance (12,
up to 0.062 ns, u_partition0/scan_in[1] at 0.032 ns), 31 of the 32 tbl_addr
pins, 58 of the 64 tbl_data, cfg_zpd_step[3,4,7] of every instance (12), 10
cfg_bin_shift pins and u_partition0/beat_data[71] (0.0202 ns); at fast 29
pins (tbl_data, tbl_addr, cfg_zpd_step[3], cfg_bin_shift[3] and
u_partition2/scan_in[1]) are over, up to 0.088 ns, where the worst hold of
each view agreed within 0.002 ns.

The spectrum port's outputs carry the mirror of it: the model is optimistic
on setup at 32 to 43 spec_data and spec_tag pins, all on u_partition0 and
u_partition3 except u_partition2/spec_data[23] (release 1.5, slow, 0.021 ns),
by up to 0.142 ns, with 1.7 ns or more of setup slack flat, and pessimistic
on hold at the same pins. At u_partition3/spec_data[4] (release
1.5, slow) the model's arc reaches the top's first gate 0.04 ns earlier than
the partition's buffer output205 does through its wire flat, with a slew of
0.92 ns there against 1.21 ns flat, which that gate and the next turn into
0.10 ns more. The top's own path groups agree within 0.0001 ns in every
run.

Its strict reading of the flat report was tried on copies of the release 1.5
report (func, slow) written by ``tests/cases/checks/break_flat_report.py``,
each of which stopped it with no item named and ``scripts/listed.sh``
exiting 1: a pin's line taken out (``counts 896 partition pins but lists
895``), the same with the count lowered (``lacks 1 of the model view's
partition pins: {u_partition2/tbl_data[5]}``), a slack made unreadable, the
end line taken out, a pin renamed, a pin added, and the tables taken out, as
in a report of the older checkout::

  model check: cannot check: .../no-tables.rpt has no table 'slack of each partition pin'; it must be written by this checkout's scripts/check_flat_timing.tcl
  model_check/ifp_top: exit 1 with no failed item named

The check takes the level in ``LEVEL`` (``ifp_top`` by default), and the make
target runs it for each top of ``TOP_LEVELS``, or for the one given as
``LEVEL`` on make's command line. Pins are matched by instance and name, so
the derivative's mirrored south row is compared as the north row is. On the
derivative's trial layout of commit bba578b, with hand-off files written from
it by ``flow/lib/handoff.tcl`` at 130 MHz and release 3.0's partition views,
all 12 items passed (setup at slow through the partition pins 0.989 ns in the
model against 0.985 ns flat, no pin or group more than 0.020 ns apart). A copy of
its flat report without ``u_partition2/tbl_data[5]``, a pin of the mirrored
row (``break_flat_report.py ... drop-pin``), stopped the check::

  model check: cannot check: .../flat_2x2_drop.rpt lacks 1 of the model view's partition pins: {u_partition2/tbl_data[5]}

The rebuild with the input port buffers at their pins showed a weakness of
the target script's chain item, which is
now fixed. The top's scan output buffer of chain 18 is placed before the
sensor flops are moved into their band, and repair put 12 repeaters in a row
on that 3.1 mm wire. The item followed a chain through at most eight
repeaters, so on the rebuild's placed top it reported chain 18 as stopped
after 266 flops. The item now follows any number of repeaters (section
"Floorplan and scan targets"), and on the same placed top it passes all 20
chains, with 12 repeaters in a row on chain 18 (the run still exits 1 on the
top's listed utilization). A copy with the output of the last of them
(``scan_out_buffer_18``) taken off its net (``break_chain.tcl`` with
``FAULTS=cut``) fails, with chain 18 ending 12 repeaters on at that buffer.
The earlier trace gave the intact layout and the copy the same fault.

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

Register port under a core reset
--------------------------------

In a zero-delay simulation every flop samples the same settled value at a
clock edge, so a signal that changes just before a reg_clk edge, other than by
that edge, passes unseen. The testbench ``regport_reset_tb`` runs the top's
RTL in the simulator and adds a model of the setup window at the register
port's crossing. At every rising reg_clk edge it looks at the signals that
reg_clk registers sample, and where one of them changed within 0.2 ns before
the edge, it deposits the outcome 1 ps after the edge, once the edge's own
update is done:

====================================  ================================================
signal changed in the window          deposit after the edge
====================================  ================================================
``acknowledge_sync``                  ``request`` and ``reg_ack`` unknown, and each bit
                                      of ``reg_rdata`` unknown that differs between its
                                      held and loaded value while ``request`` is high
``core_read_data``, with ``request``  each bit of ``reg_rdata`` unknown that changed
and ``acknowledge_sync`` high
``acknowledge``                       the acknowledge synchronizer's first stage set to
                                      0 in one pass and to 1 in the other
====================================  ================================================

A deposit stays until the next assignment, so an unknown spreads as real logic
would. No deposit is made in a register that is held in reset.

The core_clk side has a model of the core reset's assertion, which may reach
the request synchronizer (``u_request_sync``) and the core's registers
(``u_core``) up to 0.2 ns apart, in either order. Where the synchronizer is
late, its two flops keep their values for 0.2 ns after core_rst_n falls and
are then cleared. Only one core_clk edge fits in that time, and the core
samples the flops before it, so holding them stands for flops that have not
yet seen the reset. Where the core is late, the synchronizer's flops are
cleared at the assertion and core_rst_n falls 0.2 ns later. A force on the
reset port of one of the two instances cannot be used, because the simulator
applies it to the whole reset net. Each skewed case therefore checks that only
the chosen side saw the reset, and the run stops with a failure if the other
did. A core_clk edge within 0.2 ns after the assertion may take the enable of
the core's read data (``u_core.read_data``, which has no reset) either way, so
every bit of the read data that such an edge changes is made unknown 1 ps
after it. This holds whatever the enable is made of.

The testbench names only signals that the register ports of releases 3.1,
3.2 and 3.3 and the current one all have, except the group of two core
resets below, which names ``read_load`` and ``served`` of the core. Releases
3.1 and 3.2 have no ``read_load``, so their runs define
``REGPORT_WITHOUT_READ_LOAD`` and build the testbench without that group.

Each case drives all three resets low for their minimum lengths (interface
specification, section "Resets") with the clocks at their nominal periods and
unrelated phases. It then writes FRAME_BASE, reads it back and reads ID, so
that reg_rdata holds a value other than the next one. The swept access
follows, a read of FRAME_BASE or a write of a new value to it, and core_rst_n
is dropped for 160 ns during it. The next access starts at the falling edge at
which reg_ack of the swept one is seen low, a read of ID after the read and a
read of FRAME_BASE after the write.

The fault that the reg_clk side was written for is a reset 0.05 ns before the
edge after the one at which acknowledge_sync rises, the edge at which request
falls, reg_ack rises and reg_rdata loads. That placement runs for both
accesses, and so does a sweep of the reset at 0.05 ns and at 20 ns before each
reg_clk edge from the first after reg_req rises to one edge past the fall of
reg_ack. An access without a reset spans 7 edges, so the sweep covers edges 1
to 8. Every placement runs with both values of the first stage, and two cases
without a reset come first, which gives 70 cases.

The core_clk side is swept with the read, once the core has raised its
acknowledge. The reset is placed 0.05 ns and 0.15 ns before each of the first
16 core_clk edges after ``acknowledge`` rises, which covers the three reg_clk
periods before reg_ack rises in any phase of the two clocks. Each placement
runs with the reset reaching both sides together, the synchronizer late and
the core late, and with both values of the first stage. That gives 192 cases.

The last group holds a read of ID through one core reset and meets it with
a second. The first reset falls 0.5 ns after the reg_clk edge at which the
port's request rises, before the core sees it. Its release is placed a
quarter core period before core_clk edge 1, so that edges 1 and 2 release the
core's reset synchronizer, edges 3 and 4 pass the request through its
synchronizer, edge 5 takes the read and edge 6 loads its data. The two clocks'
phase drifts by only 8 ps in 200 ns, so one low phase of core_clk is
stretched during the first reset to put edge 6, or edge 7 in the other half
of the cases, 0.012 ns or 3 ns before a reg_clk edge. A slower clock is
harmless, and every phase of two asynchronous clocks occurs. The second reset
falls 0.1 ns before that edge and reaches every core flop at once, or
``read_load`` or ``served`` 0.2 ns before the rest (a force on the flop,
then the pin). Each runs with both values of the first stage, which gives 24
cases, and 286 in all. Every placement is checked as it is made, the read
taken at edge 5 and the met edge at its distance from the reg_clk edge, and
the run stops with a failure where one is missed.

A case fails on any of these:

* request or reg_ack is unknown at a falling reg_clk edge, or reg_rdata is
  unknown while reg_ack is high in a read.
* reg_ack rises while reg_req is low, or later than the third reg_clk edge of
  the core reset.
* An access is answered other than exactly once, or takes more than 40
  reg_clk cycles to be answered or to end.
* The swept read is answered while core_rst_n is low and returns other than
  the FRAME_BASE value written before the reset.
* In the group of two core resets, the read of ID returns other than
  0x49465002, or the read of FRAME_BASE after it other than its reset value.
* Any other read of FRAME_BASE returns a value other than the one before the
  reset or its reset value 0 (after the swept write, the written value or 0),
  or ID reads other than 0x49465002.

Each failure is reported with its case and counted by check, and the run exits
1 on any of them, on accesses without a reset that do not complete, and when
the cases do not end within 2 ms of simulated time. ``make regport-reset`` runs
the testbench on the RTL of the checkout and passes only on an exit of 0 and
the line ``regport reset: N cases pass``. At commit c7b7365 it passed in
3.6 s::

  regport reset: a read spans 7 reg_clk edges and a write 7
  regport reset: the first stage settled in 20 cases, unknowns were deposited in 0, reg_ack rose during the core reset in 138
  regport reset: unknowns were deposited in the core's read data in 4 cases
  regport reset: 286 cases pass

In 138 cases reg_ack rose while core_rst_n was low, at the latest on the third
reg_clk edge of the reset and with the data read before it, as the interface
specification's section "Resets" requires. Two of them are reads of ID in the
group of two core resets, where the second reset met edge 7, after the load.
The four deposits in the core's read data are in that group too, where the
second reset reached ``served`` first and edge 6 loaded the read data within
0.2 ns of its assertion. The read was served again after the reset.

``make regport-reset-two-resets-selftest`` applies
``tests/cases/checks/regport_release_3_3.patch`` to a copy of ``rtl``, which
restores release 3.3's register port. Its core raised the acknowledge from
``served`` and ``read_load``, two registers that the core reset clears. The
target passes only when the testbench fails there on the data of the read of
ID in the group of two core resets, with the second reset reaching
``read_load`` first. It failed in 1 of the 286 cases, the one of that reach
with the load edge 0.012 ns before the reg_clk edge and the first stage
settling to 1. The acknowledge rose at the load edge, whose enable the reset
had already cleared, and the read of ID was answered at the reset's third
reg_clk edge with the FRAME_BASE value read before it. With the first stage
settling to 0, with a gap of 3 ns, or with the second reset at edge 7, the
read was answered with ID. The run took 4.1 s, the copy included::

  FAIL read, two core resets, the second 0.10 ns before core_clk edge 6 after the first, reaching read_load 0.20 ns before the rest, reg_clk edge 0.012 ns after that edge, first stage 1: ID read 0xc3a5010c, not 0x49465002 at 644828.000 ns
  regport reset: FAIL, 1 of 286 cases (unknown 0, unrequested 0, answers 0, data 1, late 0, stalled 0)

``make regport-reset-selftest`` applies ``tests/cases/checks/regport_release_3_3.patch``,
``tests/cases/checks/regport_release_3_2.patch`` and then
``tests/cases/checks/regport_release.patch`` to a copy of ``rtl``, which
restores release 3.1's register port, whose core reset also cleared the
acknowledge synchronizer through a reset synchronizer on reg_clk. The target
passes only when the testbench fails there, with an unknown or a second answer
in the read whose reset falls 0.05 ns before the edge after acknowledge_sync
rises. It failed in 17 of the 262 cases, the 17 in which unknowns were
deposited at the reg_clk crossing. Sixteen are those of the reg_clk sweep (that
placement for both accesses, and the reset 0.05 ns before edges 4, 5 and 6, of
which edge 4 is the edge of the fault). The other is a read with the reset
0.15 ns before core_clk edge 13, reaching both sides together, where the
acknowledge synchronizer was cleared just before a reg_clk edge. The run took
4.6 s at commit c7b7365, the copy included::

  FAIL read, core reset 0.05 ns before the edge after the acknowledge synchronizer rose, first stage 0: request is unknown at 6068.000 ns
  FAIL read, core reset 0.05 ns before the edge after the acknowledge synchronizer rose, first stage 0: reg_ack is unknown at 6068.000 ns
  FAIL read, core reset 0.05 ns before the edge after the acknowledge synchronizer rose, first stage 0: reg_rdata is XXXXX002 while reg_ack is high at 6068.000 ns
  regport reset: FAIL, 17 of 262 cases (unknown 6028, unrequested 0, answers 26, data 22, late 0, stalled 60)

The unknown reg_rdata is the mixture of ID (0x49465002) and the FRAME_BASE
value of the case (0xC3A50002).

``make regport-reset-core-selftest`` applies
``tests/cases/checks/regport_release_3_3.patch`` and
``tests/cases/checks/regport_release_3_2.patch``, which restores release 3.2's
register port. Its core loaded the read data while the request synchronizer's
output was high and the flop ``served`` was low, two registers that the core
reset clears. The target passes only when the testbench fails there on an
unknown or wrong reg_rdata, in a read whose reset reached the synchronizer
after the core. It failed in 39 of the 262 cases, all of that order, with the
reset before core_clk edges 2 to 11 after the acknowledge rose. In each,
``served`` cleared while the synchronizer's output was still high, the edge
reloaded the read data from the FRAME_BASE register that the reset was
clearing, and the read was answered during the reset with the changed bits
unknown. The run took 3.8 s at commit c7b7365, the copy included::

  FAIL read, core reset 0.05 ns before core_clk edge 2 after the acknowledge rose, the synchronizer 0.20 ns after the core, first stage 0: reg_rdata is XXXX00XX while reg_ack is high at 213348.000 ns
  FAIL read, core reset 0.05 ns before core_clk edge 2 after the acknowledge rose, the synchronizer 0.20 ns after the core, first stage 0: FRAME_BASE read 0xXXXX00XX during the core reset, not 0xc3a50056 at 213388.000 ns
  regport reset: FAIL, 39 of 262 cases (unknown 58, unrequested 0, answers 0, data 39, late 0, stalled 0)

The unknown bits are those in which the FRAME_BASE value of the case
(0xC3A50056) differs from its reset value 0.

The test is a sweep of fixed placements and no proof. It models a setup window
only, with no hold window, clock-to-output delay, or recovery and removal of
the reset pins. On the core_clk side the skew lies between the request
synchronizer and the core as a whole, not between registers within the core,
and it is swept only in reads of FRAME_BASE whose acknowledge has risen. Only
the core's read data is made unknown at an edge that races the assertion.
Unknowns are deposited only for the signals named above. The
registers request and reg_ack take an unknown whatever the port's state, which
is pessimistic where their next value does not depend on acknowledge_sync. On
release 3.1, edges 5 and 6 fail in this way on the fall of reg_ack after
reg_req has fallen, where the unknown stands for a metastable reg_ack rather
than a wrong answer.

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
``tests/cases/checks/edit_def.py``              copies a DEF with blockages, moves, turns,
                                                a new die corner, an added component or an
                                                added wire
``tests/cases/checks/break_flat_report.py``     copies a flat timing report with one fault
                                                in the tables the model check reads
``tests/cases/checks/break_chain.tcl``          copies a level's DEF or database with
                                                the longest run of repeaters on a chain
                                                lengthened, cut or closed in a ring
``tests/cases/checks/spacing_tiny.py``          a small cell with two Metal2 wires a given
                                                gap apart, for the Magic check
``tests/cases/checks/spacing_gds.py``           copies a level's GDS with one Metal2
                                                rectangle 0.20 um beside a wire
``tests/cases/checks/regport_release.patch``    restores release 3.1's register port in
                                                a copy of ``rtl`` after
                                                ``regport_release_3_2.patch`` beside it,
                                                which restores release 3.2's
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
netlist for one level. The target passes only when every proof of the level
passes. A difference, an open proof, a run past its time budget and a missing
netlist, library or reference all fail it.

The reference is written from the level's RTL files. The SRAM macros are
compared at their pins, and the kit's clock-gate cells that the RTL
instantiates are read from the Liberty in both designs. At the top,
``ifp_partition`` is a black box and each of its four instances is compared at
its pins, since the partition is proved at its own level. Synthesis is run
once more with its intermediate stages written, to guide the proof, and they
are given to it only when that run reproduces the flow's synthesized netlist
byte for byte. The proof takes nothing in them on trust.

=========================  ========================  ==========================
setting                    ifp_partition             ifp_top
=========================  ========================  ==========================
clocks                     core_clk                  core_clk, sensor_clk,
                                                     reg_clk
input held                 scan_en at 0              scan_en at 0
ports taken off            scan_out[3:0]             scan_out[19:0]
unknowns of the RTL        must be matched exactly   must be matched exactly
rule against pulses        second proof, with        not applied
                           test_mode also at 0
time budget                300 s for each proof      300 s
=========================  ========================  ==========================

Registers are not paired by name. The proof is sequential and one way: for
every power-up state of the netlist there is a state of the RTL that gives the
same values at every output and every macro or partition pin, for every input
sequence with scan_en low. test_mode is left free, so the clock gates' test
enable and the reset bypass are compared as well. Fill and decap cells are
dropped, and antenna diodes, which only load a net, are let off. The run is
pinned to four CPUs (``EQUIV_CPUS``, default 8 to 11) with four threads.

An unknown of the RTL must be matched exactly. The netlist has to give the
same values whatever value the unknown takes, so a proof passes only where no
unknown of the RTL is ever seen at an output or a macro or partition pin. The
reference names no read past the end of an array at either level. The unknown
constants left in it are the defaults of multiplexers built from if and case
chains, and the proofs show that none of them is seen.

In the partition a second proof also requires that the netlist puts no pulse
on a clock, clear or preset where the RTL has none. test_mode is held at 0 in
it, because the reset synchronizer's bypass is a multiplexer on test_mode,
whose output in the netlist may pulse while test_mode changes. The first
proof leaves test_mode free and does without that rule. At the top the rule
is not applied. With it, the proof stops because three clocks drive registers
that are not paired. With the crossings taken on a best-effort basis it stops
at ``u_regport.u_core.bin_shift[2]``, which the RTL presets and synthesis
builds as a cleared flop holding the complement.

What is not checked
^^^^^^^^^^^^^^^^^^^

Scan shift is not compared. With scan_en held low the scan data pins are
never selected, and the scan outputs are taken off both sides because the RTL
ties them to 0 while the layout stitches the chains onto them. The chains are
covered by the scan shift simulation.

Pulses on clocks and clears are looked for only in the partition, and only
with test_mode at 0. A pulse while test_mode changes is not looked for, and at
the top none is. The crossings are left to the sign-off command's clock-domain
crossing check.

Results
^^^^^^^

The release 1.1 run, which built the layouts as ``make route-all`` and the
later stages do, proved the final netlists of both levels (``eco.v``, after
the routed ECO) equal to the RTL:

==============  ========  =========  ==========  ====
level           proof     netlist    result      time
==============  ========  =========  ==========  ====
ifp_partition   function  eco.v      equivalent  5 s
ifp_partition   pulses    eco.v      equivalent  6 s
ifp_top         function  eco.v      equivalent  2 s
==============  ========  =========  ==========  ====

The self-test of that run (below) found the changed gate in both proofs
(exit 1 in 43 and 51 s).

On the layouts of commit c75377e the whole of ``make equiv``, with both
references and both synthesis runs, took 23 s and exited 0. Each proof is given 300 s and is stopped 60 s later,
so the three proofs end within 18 minutes at worst.

The check was seen to fail on a copy of each routed netlist with one
sg13g2_nand2_1 turned into sg13g2_nor2_1. ``make equiv-selftest`` repeats the
partition's case and passes only when both proofs find the difference. On the
layouts of commit c75377e it passed in 100 s. Each proof exited 1 (in 46 and 48 s), found
45 points that differ (SRAM address and read enable pins among them) and named
the changed gate as the one change that mends all of them.

The rule for unknowns was seen to fail on a small module whose case statement
gives an unknown for one of four select values, synthesized as it stands. The
proof ended without an answer (exit 2) and named an unknown of the RTL as a
possible cause. With unknowns let match any value the same case passed.

Flow gate
---------

``scripts/flow_gate.tcl`` runs in CI on the DEF of each level after the
routed ECO, the flow's last stage, and on that stage's reports. It fails on
any marker in the router's DRC reports (detailed routing's, and those of the
ECO's passes that routed again), on a signal net of two or more pins
that carries no wire, on a supply pin of an instance that is not on a supply
net of its kind, on negative setup or hold slack in the flow's functional
timing report of that stage, and on negative hold slack in its shift-mode
report of the same database. An unreadable input or
a timing report without its slack lines fails it too.

The routed ECO runs in shift mode first, repairing hold alone, then in the
functional mode on that result, then times the final database in shift mode
again. The functional constraints leave the reset pins' hold unchecked,
since their assertion is asynchronous there, while in shift mode test_mode
makes them plain inputs; before this pass no stage repaired them. On the
routed top of release 1.2 the flow read the core reset's removal at the
core reset synchronizer at -0.067 ns in shift mode at the fast corner, and
sign-off +0.010 ns, and the flat view of both levels -0.009 ns, all in the
release 1.2 run. The shift pass
added 10 cells and read +0.057 ns; a sign-off run of the slack, electrical,
clocks, constrained, routing and antenna groups on that layout passed and
read the top's worst hold at +0.068 ns. The partition met the
margin in shift mode (+0.069 ns) and its layout did not change. In CI each failed item
passes only where ``signoff/pending`` lists it as ``flow/LEVEL/ITEM``.
Unconstrained endpoints and constraints that match nothing are judged by the
early sign-off run in the same CI job.

It was seen to fail on a copy of the partition's reports with one router
marker and a setup slack of -0.12 ns written in (exit 1, items drc and
setup). Run after detailed routing on the layouts of commit
7fa8756, it failed on the top's hold (-0.02 ns), which the routed ECO
repairs (+0.08 ns), so CI now gates the ECO's database.
The shift-mode item was seen to fail on a copy of the top's reports whose
shift-mode hold line was set to -0.05 ns (exit 1, item shift_hold), and the
gate stopped with exit 1 when that report was missing.

Metal-only change
-----------------

A metal-only change is made on a release's routed top (``mk/eco.mk``, with
``ECO_NAME`` set to the change's name) and judged by the sign-off command in
its own configuration (``signoff/ifp_top_eco.toml``, with the ``[frozen]``
table; the pattern is in ``eco/README.rst``). No change is open on this
release, so ``make signoff`` leaves the check out. Release 1.5 (commit
34779ff) made revision 0x02 this way. ``make eco-checks`` runs the
project's own checks on a change:

* the flow gate on the changed database (``STAGE=metal``: the router's
  markers of the change, unrouted nets, supplies, setup and hold in both
  modes);
* the floorplan and scan target script on the changed DEF, with the change
  list as ``SPARES_USED``, so that the used spare flop must be on a chain and
  every unused spare still on its ties;
* ``scripts/check_base_layers.py`` on the base's and the changed GDS;
* the scan shift simulation through every chain of the changed netlist;
* the equivalence proof of the changed netlist against the patched RTL;
* the bound rules on the patched RTL and testbench;
* the strict antenna deck on the changed GDS.

``check_base_layers.py`` holds the change to its promise in the GDS, which
the sign-off command's frozen check does not read: every layer below Metal1
of the top cell (the cells and macros placed in it, with their places and
orientations, and every shape on those layers, the Activ and GatPoly fill
included) is the same in both files, and the partition's cell is the same on
every layer. Cells are compared by a digest of their content on the layers
compared, so a cell that holds only metal and vias (a via) is left out. The
changed GDS takes its top-level shapes below Metal1 from the base's GDS
(``flow/lib/eco_fill.py``), because the fill script places Activ fill
around every instance of the top cell, vias included, and the new vias
moved 174 Activ fill boxes when the fill was drawn anew.

The check was seen to fail on a copy of release 1.5's changed GDS with one
sg13g2_buf_4 of the top cell moved one site east
(``tests/cases/checks/move_gds_cell.py``); ``make base-layers-case`` runs the
same case on the base's own GDS::

  FAIL   below Metal1, ifp_top: instances of ifp_top: 1 only in the base, first
         ['sg13g2_buf_4 ... r0 *1 1965600,0 ...']; 1 only in the change, first
         ['sg13g2_buf_4 ... r0 *1 1966080,0 ...']
  base layers: 1 failed

It exited 1; the unchanged copy passed. On a trial layout of release 2.0's
top (commit 6b3adf6), ``make base-layers-case`` passed the GDS against
itself and failed the copy with one sg13g2_buf_1 moved 0.48 um east, as it
must.

Magic at the top
----------------

The sign-off command runs Magic's full DRC rules only when asked
(``signoff/ifp_partition_magic.toml``, ``signoff/ifp_top_magic.toml``). At
the partition it gives Magic the flattened layout with the kit's SRAMs as
black boxes; on release 2.0's partition it passed with no marker of any rule
(``No errors found.``, deck item in 6,343 s), and on release 3.0's in 4,808
s. At the top it takes the partition as a black box too when the top's
configuration names a passing run of the partition on the same GDS
(``report`` in its ``[[macro]]`` entry), as release 3.0's do. Up to release
2.0 they named none, the command found none under its own folder, and it
flattened the partitions into Magic's input (4.7 GB), which a run could not
finish; that stood in signoff/pending as a ``tool:`` reason, wrongly, until
the run was tried again on release 3.0, where it passed in 7,378 s (runs
record "Magic on release 3.0").

The project's own check reads more than the command's black boxes: the real
shapes of the partition and the SRAMs next to each level's own. It found the
TopMetal1 fault of release 2.0 (below), on a layout on which the command's
Magic at the top was never run, so whether the command would have seen it
is not known.

``scripts/magic_drc.sh`` runs Magic with the kit's rules
(``ihp-sg13g2.magicrc``, style ``drc(full)``, Euclidean distances) on a
level's GDS. Every placement of the partition (at the top) and of the kit's
SRAMs is first replaced by the real shapes of that placement that lie within
10 um of the level's own shapes (3 um on front-end layers), painted flat into
the level's cell (``scripts/magic_abstract.py``). The SRAMs give only their
metals, vias and marker layers, and the rest of the layout stays hierarchical.
Magic therefore sees what the flattened layout holds wherever a rule can join
the level's shapes to a block's, and of the blocks' insides only that band,
since the partition's own run and the kit cover the rest. The router's via
cells are flattened into their wires, because alone they fail the minimum area
rules. ``scripts/magic_drc.tcl`` checks the cell and names the rule of every
error tile by a second check of the area around it, and
``scripts/magic_count.py`` counts the markers by rule. The check fails on any
marker, on a tile that no rule names, on a missing input, a crash or a
time-out (3 hours for the partition, 6 for the top).

``make magic-partition`` and ``make magic-top`` run it on the build's final
layouts (``MAGIC_BUILD``, ``MAGIC_GDS_LEVEL`` and ``MAGIC_OUT`` select other
ones). With several cores in ``MAGIC_CPU_LEVEL`` the level is split into as
many vertical strips, one a core. Each strip checks its own width plus 20 um
and counts the tiles whose centre lies in it, so the strips count every tile
once. ``tests/cases/checks/spacing_gds.py`` writes a copy of a level's GDS
with one Metal2 rectangle 0.20 um beside a wire in the level's own area (rule
M2.b asks 0.21 um). A run on such a copy stands for the layout's own run when
it reports the planted marker and no other, since the copy differs from the
layout only by that rectangle. The check was also seen to fail on a small cell
with two Metal2 wires 0.20 um apart (``tests/cases/checks/spacing_tiny.py``),
in one piece and in strip 2 of 2, and to pass with them 0.21 um apart.

Earlier markers
^^^^^^^^^^^^^^^

Up to release 2.0 the check read the partition and the SRAMs as their LEF
abstracts, with the partition's top-metal fill painted in. Magic takes an
obstruction as wide metal and a LEF pin shape as a lone polygon, and every
marker at the partition level came from that:

===========  =============  =====  ==========================================
layout       level          tiles  cause
===========  =============  =====  ==========================================
release 1.5  ifp_partition  39     all at or inside the SRAM abstracts; a run
                                   with their obstructions erased passed
release 2.0  ifp_partition  108    36 at SRAM abstract edges (M2.f 9, M3.f 10,
                                   17 unnamed), 72 inside them (M4.f 4, M2.d
                                   68 on pin shapes)
release 1.5  ifp_top        7,130  7,059 partition TopMetal1 fill under the
                                   top's straps, 59 at SRAM abstracts, 12 at
                                   the partition abstract's edge (M5.f, M3.f)
release 2.0  ifp_top        7,050  6,981 fill under the straps, 58 at SRAM
                                   abstracts, 11 at the partition's edge
===========  =============  =====  ==========================================

With the cut of the real shapes, the check gives no marker on release 2.0's
partition, in agreement with the sign-off command, rule by rule:

=========================  =========  ==================  ========
run on release 2.0's       check (s)  wall (s)            markers
partition
=========================  =========  ==================  ========
sign-off command, flat     not given  6,343 (whole DRC)   0
own check                  4,333      4,574               0
own check, planted copy    4,524      4,956               4, M2.b
=========================  =========  ==================  ========

The four M2.b markers of the planted copy are the two sides and the ends of
the planted rectangle (685.53, 615.85 um) and are its only markers.

One group at the top was a real fault. The 48 um pitch of the top's core-grid
TopMetal1 straps does not divide the partitions' 993.6 um spacing, so over
partitions 1 and 3 the straps ran beside the partition's own and across its
TopMetal1 fill. On the flat layout this breaks the fill spacing rule
(TM1Fil.c), which the KLayout decks do not flag. The power grid script now
cuts the straps 3.2 um short of each partition outline and removes the
TopMetal1 vias over a partition that land on no partition pin (main commit
fdb21dc: 80 straps cut, 1,040 vias removed). A partition takes its supply from
the TopMetal2 straps at its pins.

Release 3.0
^^^^^^^^^^^

Release 3.0 was checked on copies of its final GDS files with the planted
Metal2 rectangle, the partition on one core and the top in two strips on
two cores (``make magic-top MAGIC_CPU_ifp_top="13 14"``), and later on the
unplanted layouts (runs record "Magic on release 3.0").

=============  =======  =========  ========  =============================
level          strip    check (s)  wall (s)  markers
=============  =======  =========  ========  =============================
planted copy
ifp_partition  whole    4,013      4,474     4, M2.b (planted)
ifp_top        1 of 2   3,552      5,258     13,985, V1.c1
ifp_top        2 of 2   4,016      5,258     4, M2.b (planted), and
                                             14,707, V1.c1
layout
ifp_partition  whole    3,758      3,964     none
ifp_top        1 of 2   3,258      4,264     13,985, V1.c1
ifp_top        2 of 2   3,501      4,264     14,707, V1.c1
=============  =======  =========  ========  =============================

The wall times include the cut of the blocks (219 s at the partition, 382 to
412 s for the top). The top's wall time is that of both strips; on one core
the top takes about two hours. The partition passes. At the top the planted
rectangle (3466.17, 162.46 um) is found, and neither the TopMetal1 fill
markers nor the markers at the partition's edge remain::

  magic_drc: V1.c1 - M2.c: 14707 markers, first at ifp_top 2309.095 144.350 um: Metal1 overlap of Via1 < 0.045 in one direction (V1.c1 - M2.c)
  magic_drc: V1.c1 - M2.c: 14707 of them inside the kit's SRAM marker 25/0, 0 outside it or in a cell below the level
  magic_drc: FAIL ifp_top: 14707 markers of Magic's full rules

Every V1.c1 marker lies inside the two-port SRAM (``RM_IHPSG13_2P_512x32``,
1632.56 to 2318.05 um by 90.50 to 310.49 um), in a band 10 um wide along
its west, north and east edges, inside the kit's SRAM marker layer (SRAMID,
25/0), and none touches a Metal1 or Via1 shape of the top's own. They sit on
the bitcell array's tap cells (``RM_IHPSG13_2P_BITKIT_TAP``), whose Via1
cuts have 0.01 um of Metal1 on three sides. The cut keeps every whole SRAM
polygon within 10 um of the top's own shapes, and the top's Metal1 fill and
Metal2 wires come within 1 um of the SRAM's edges, so that band reaches
into the bitcell array.

Magic's rule V1.c1 asks 0.05 um of Metal1 at the ends of every Via1, with no
condition on any marker layer. The kit's KLayout rules judge V1.c1 only on
the Via1 cuts outside the SRAM marker, where the SRAM's own rules hold
instead. The two rule sets of the kit thus differ inside the kit's SRAMs,
and the kit's SRAM layouts meet the KLayout set and not the Magic one
(Magic on the kit's 256x16 SRAM alone gave 277,953 markers).
``make magic-kit-sram`` shows that this difference makes every marker. It
runs the kit's KLayout deck (the maximal rule set, as the kit ships it) on
the kit's two-port SRAM as drawn, and flat on a copy without its SRAMID
shapes (``tests/cases/checks/sram_without_marker.py``), and
``scripts/magic_kit_compare.py`` moves each of the top's Magic markers of
the rule into the SRAM's frame and looks for a marker of the copy's run
within 0.05 um. It fails unless the SRAM as drawn has no marker of the
rule, the copy has some, and every Magic marker is matched. On release 3.0:
no marker as drawn, 62,976 V1.c1 on the copy, and all 28,692 Magic markers
matched. It failed on the planted run's markers moved 0.3 um east
(``tests/cases/checks/shift_markers.py``: 18,420 of 18,420 unmatched) and
on the SRAM's report as drawn given in place of the copy's.

The report of ``scripts/magic_count.py`` prints, for each rule, how many of
the level's markers lie wholly inside the kit's SRAM marker. That count is
information only: every marker fails the check, wherever it lies.

Open
^^^^

The own check has not passed at the top, and its 28,692 V1.c1 markers stand
in signoff/pending (``magic_top/ifp_top/V1.c1``) with a ``tool:`` reason:
they come from the kit's Magic rules, which judge the inside of the kit's
SRAMs where the kit's sign-off rules do not. No filter on markers, rules or
areas was added to remove them. The sign-off command's Magic at the top,
which takes the kit's SRAMs as black boxes, passed the same layout, and
every other run of Magic's full rules on release 3.0 passed.

Antennas with the strict deck
-----------------------------

The kit's antenna deck takes a gate as protected by any diode on its net,
even one that only a higher metal joins, so it passes most of the nets that
enter a hardened partition. ``scripts/antenna_strict.sh`` runs a copy of that
deck, edited at run time so that only a diode reached at the layer being
judged counts, on the final GDS of each level, and ``scripts/antenna_count.py``
counts the markers by rule. A ratio of up to 220 against the rule's 200 may
stand for this copy; any marker over 220, or without a value, fails the check.
The copy is written into the report folder and is not committed. The edit is
checked before the run, so a kit whose deck no longer takes it fails the
check. ``make check-antenna`` runs every level side by side, one core each
(the partition about 10 minutes, the top about 25).

The check was seen to fail on a copy of the top's GDS from which the 919
diodes beside the partitions' inputs had been taken out::

   antenna_strict: Ant.b_Metal3: 35 markers, worst value 378.0
   antenna_strict: Ant.b_Metal4: 37 markers, worst value 384.5
   antenna_strict: Ant.b_Metal5: 354 markers, worst value 1027.9
   antenna_strict: Ant.b_TopMetal1: 354 markers, worst value 1027.9
   antenna_strict: Ant.b_TopMetal2: 354 markers, worst value 1027.9
   antenna_strict: 1134 markers, 1086 over 220 or without a value

The layouts of the release 1.0, 1.1, 1.2 and 1.3 runs gave no marker at
either level, those of releases 1.2 and 1.3 with fill.
