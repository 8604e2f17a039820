Veronica-IFP integration notes
==============================

These notes are for the chip team that places ``ifp_top`` or its
derivative ``ifp_top_2x2`` (section "Derivative in two rows of two"). The
ports, registers, resets and test mode are specified in the Veronica-IFP
interface, and the function in the Veronica-IFP specification. Release 3.4
(commit 6691d4b) is revision 0x02 on one layout of each level, signed off
at two speed grades, 130 MHz and 140 MHz (section "Speed grades"). Its
partition is release 3.0's layout, byte for byte, and both tops are laid
out anew for the register port's acknowledge, which now rises from one
register. Every figure below comes from the release 3.4 run (runs record
"Release 3.4") unless another run is named.

Hand-off views
--------------

``make views`` builds the views of each level from the layouts of the
flow's last stage (the routed ECO) into ``build/views/ifp_top/``,
``build/views/ifp_top_2x2/`` and ``build/views/ifp_partition/`` for the 130
MHz grade, and into
``build/views_140/`` for the 140 MHz grade, and writes a ``manifest.txt`` in
each folder with every file's size, the command that wrote it and the commit
of the checkout. The two grades' folders hold the same layout, netlists and
SPEF; their Liberty models and SDC differ, since each is written from its
grade's constraints. Nothing that it builds is committed.

=========================  ==============================================================
file                       contents
=========================  ==============================================================
``LEVEL.odb``, ``.def``    the routed database and DEF of the final stage
``LEVEL.gds``              the GDS with the kit's cells and memories merged in and the
                           level's fill (section "Fill"); the top's holds the four
                           partitions as well
``LEVEL.lef``              abstract: outline, signal pins, supply pins, obstructions that
                           leave the reserved Metal4 tracks open outside the SRAM outlines
``LEVEL_slow.lib``,        timing models at the slow (1.08 V, 125 C), typical (1.2 V,
``_typ.lib``, ``_fast``    25 C) and fast (1.32 V, -40 C) corners, each written in a
                           session of its own
``LEVEL_shift_slow.lib``,  the same in the shift mode, with the reset bypass that
``_typ.lib``, ``_fast``    test_mode opens
``LEVEL.v``,               final netlist, without and with supply pins
``LEVEL_supply.v``
``LEVEL_CORNER.spef``      parasitics of the level's own wires for each corner
``LEVEL_func.sdc``,        constraints of each mode, written from the final database, so
``LEVEL_shift.sdc``        that they need nothing of the sign-off installation
``LEVEL_pin_order.txt``    the pin-order view (below)
``conformance.rpt``        the manufacturability rules on the routed database, with
                           ``reserved_tracks_sram.rpt``
``model_check_*.rpt``      the top timed through the partition's models against the flat
                           view (section "Timing views"), in the top's folder only
``LEVEL_spares.txt``       every spare cell with its master, place, orientation and
                           whether a change used it (section "Spare cells")
=========================  ==============================================================

Outline and orientation
-----------------------

=============  ======================  ===============  =========================
level          die (um)                area (mm2)       placed at
=============  ======================  ===============  =========================
ifp_top        3950.40 x 1580.04       6.242            by the chip, any
ifp_partition  955.20 x 1251.18        1.195            inside the top, R0, at
                                                        x = 0, 993.6, 1987.2,
                                                        2980.8 um, y = 328.86 um
=============  ======================  ===============  =========================

The outline is 5:2 (2.5002). The four partitions stand in a row along the
north edge, 38.4 um apart, and a strip of 87 rows (328.86 um) along the south
edge holds the top's logic, the merge buffer and the registration table. The
east 14.4 um of the die is an empty margin. The block may be placed in any
orientation. Its reserved Metal4 tracks (section "Reserved Metal4 tracks")
then lie 0.96 + 2.4 k um east of the placed block's west edge in R0 and MX,
and 1.44 + 2.4 k um east of it in MY and R180; the chip's own grid of such
tracks must meet them.

Pins
----

Every signal pin is on the south, west or east edge; the north edge has
none. ``LEVEL_pin_order.txt`` lists the pins of each edge in order, with
name, direction, layer, offset along the edge, width, clock and the budget of
each mode, written from the routed database by ``scripts/pin_order.tcl``. The
groups and their order are those of the interface specification, sections
"Top ports" and "Partition ports", and the floorplan and scan target check of
CI fails when a pin stands on another edge or out of that order.

=====  ======  =======================  ==============================================
edge   pins    layers                   span of the pin centres along the edge (um)
=====  ======  =======================  ==============================================
south  212     Metal2                   437.76 to 1975.20: scan and test pins,
                                        resets, register port, stream, core_clk
west   134     Metal3 107, Metal5 27    36.12 to 198.24: sensor_in, sensor_clk,
                                        sensor_rst_n
east   324     Metal3 219, Metal5 105   1.68 to 319.20: AXI4 read channels,
                                        sensor_out
=====  ======  =======================  ==============================================

Pins are 0.2 um wide, core_clk 0.26 um. The partition's 227 pins are all on its south edge, on Metal2, from 348.48 to
606.72 um, with core_clk at 477.60 um; the top reaches them from its strip.

Supply
------

The block has one supply, VDD and VSS. Its supply pins are the top's
TopMetal2 straps, 10 um wide, which run from the west edge to the east edge
at a pitch of 100 um for each net (VSS at y = 25 um, VDD at y = 75 um, and
every 100 um above). The chip connects its supply ring to both ends of every
strap, at the west and east edges: 32 ends for each net. Nothing is fed from
above, because TopMetal2 is the kit's top metal and a chip wire over the
block would cross the straps.

Below the straps, the top's TopMetal1 straps (3.2 um at a 48 um pitch) carry
the supply down to the Metal1 rails of the strip, and Metal5 straps feed its
SRAMs. They end 3.2 um short of the partitions, since their pitch does not
divide the partitions' spacing and they would otherwise run over a
partition's TopMetal1 fill. The supply pins of each partition are its own
TopMetal1 straps. The top's TopMetal2 straps meet them in via arrays, 260
for each net in every partition, and these are the only way into a
partition.

The specification's static IR drop of 3% per rail is shared out evenly, 1.5%
to each level. Each level is judged where its supply enters: the top at the
32 strap ends of each net, and the partition at its 260 via arrays of each
net. ``scripts/ir_sources.tcl`` finds both sets of points in the routed top,
and the sign-off configurations include them from
``signoff/ifp_top_sources.toml`` and ``signoff/ifp_partition_sources.toml``.
``make signoff`` finds them again in the routed top and fails if they differ
from the committed lists.

The drop was computed by the sign-off command in the release 3.4 run at the
typical corner, with the power of the bench's workload at 140 MHz, the
higher grade. At the top, each partition draws the power of its own run at
its pins. The figures rest on the kit's SRAM Liberty and are estimates.

=========  ==========================  ================  ================
level      fed at                      VDD               VSS
=========  ==========================  ================  ================
partition  260 via arrays per net      0.096% (1.15 mV)  0.098% (1.18 mV)
top        32 strap ends per net       0.458% (5.50 mV)  0.398% (4.77 mV)
sum        limit 3%                    0.554%            0.496%
=========  ==========================  ================  ================

The sum adds each level's worst point, although they lie in different
places, so it bounds the drop at any cell of a partition.

Power
-----

On the testbench's workload at the typical corner the block draws 85.41 mW
at 130 MHz, of which 16.84 mW in each partition and 18.05 mW in the top's own
cells, and 91.00 mW at 140 MHz, of which 18.03 mW in each partition and
18.89 mW in the top's own cells. The budgets are 90.0 mW and 17.6 mW at 130
MHz and 96.9 mW and 18.9 mW at 140 MHz (specification, sections "Power" and
"Speed grades"). Release 2.0 drew 84.00 mW at 130 MHz. The power rests on the
activity of one workload and on the kit's typical SRAM Liberty, and glitch
power is left out; the figures are estimates. Most registers that hold are
clock-gated, so a workload with more idle cycles draws less.

Clocks
------

==========  ========================  ==================  ===================  ===================
clock       pin                       period              insertion, slow      insertion, fast
==========  ========================  ==================  ===================  ===================
core_clk    south, x = 1975.20 um     7.692 or 7.142 ns   2.544 to 3.036 ns    1.160 to 1.359 ns
sensor_clk  west, y = 116.76 um       10 ns               0.515 to 0.533 ns    0.223 to 0.232 ns
reg_clk     south, x = 1425.60 um     40 ns               0.441 to 0.446 ns    0.193 to 0.196 ns
==========  ========================  ==================  ===================  ===================

The insertion delay is the range of late arrivals at the registers from the
clock pin, over the top and the four partitions (15,930 registers on
core_clk; skew 0.492 ns at slow and 0.199 ns at fast against the
specification's 0.7 ns), on the layouts of release 3.4, read flat by
``scripts/check_skew.tcl`` with sign-off's parasitics of each corner (the
typical corner was not run). It is the same at both speed grades. The three
clocks are asynchronous to each other and need no phase relation. In the
shift mode every clock runs at 25 MHz. The kit's SRAMs are clocked ahead of
their capture registers on purpose, the top's merge buffer by 0.475 ns at
slow (specification, section "Speed grades"); their clock pins are listed
apart in the skew reports.

Speed grades
------------

The block is one layout signed off at two speed grades, which differ only in
core_clk. Chip integration times the block against the views of the grade
it runs at (``build/views`` for 130 MHz, ``build/views_140`` for 140 MHz),
with that grade's constraints; the kit's Liberty was read for both, as the
flow and the flat check read it.

================================  ======================  ==============================
figure                            130 MHz                 140 MHz
================================  ======================  ==============================
core_clk period                   7.692 ns                7.142 ns
setup uncertainty                 0.231 ns                0.215 ns
sign-off configurations           ifp_partition, ifp_top  ifp_partition_140, ifp_top_140
setup slack, partition            +0.626 ns               +0.092 ns
setup slack, top                  +0.603 ns               +0.069 ns
setup slack, flat                 +0.588 ns               +0.054 ns
hold slack, partition and top     +0.100, +0.060 ns       +0.100, +0.060 ns
power, partition                  16.84 mW                18.03 mW
power, block                      85.41 mW                91.00 mW
rate on the bench's workload      505 rows/s              543.9 rows/s
frame-store latency of 58 cycles  446 ns                  414 ns
================================  ======================  ==============================

The slacks are those of the sign-off runs at slow (setup) and fast (hold),
and of the flat check at slow.

The AXI, stream, register-port and sensor-bus budgets are the same times at
both grades. The frame store's latency is counted in core cycles, so a frame
store that answers within 58 cycles at 130 MHz must answer within 414 ns at
140 MHz to keep the full rate; a longer latency only slows the fill.

Timing views
------------

The slow models and SPEF hold for setup, the fast ones for hold, and the
typical ones for power and IR drop only. The kit's extraction rules hold one
model; each corner's SPEF carries the same wires with the corner's
capacitance scale in its unit (slow 1.12, typical 1, fast 0.88), as sign-off
reads them. The SRAMs' timing rests on the kit's Liberty. All figures are
estimates of what silicon does.

Input and output budgets count from the mean clock arrival at the top's
registers (interface specification, section "Top ports"). The written SDC
names the register that stands nearest that mean as each budget's reference.

The models were checked (``make views``, ``scripts/model_check.tcl``): the
top's netlist was timed with the partition's Liberty models and abstract,
and set against the flat view of both levels' final netlists, both with the
hand-off SDC and SPEF. The shift mode uses the shift models. The check
compares the setup and hold slack of every partition pin (896 pins) and of
every path group of the top, at each speed grade with that grade's views.
Worst slack of the paths through the partition pins for the top of release
3.4, in ns:

=====  =====  ======  ==============  ==============  ==============  ==============
grade  mode   corner  setup, model    setup, flat     hold, model     hold, flat
=====  =====  ======  ==============  ==============  ==============  ==============
130    func   slow    0.596           0.593           0.800           0.798
130    func   fast    4.068           4.066           0.179           0.182
140    func   slow    0.062           0.059           0.800           0.798
140    func   fast    3.671           3.670           0.179           0.182
both   shift  slow    19.434          19.430          0.800           0.798
both   shift  fast    25.158          25.156          0.179           0.182
=====  =====  ======  ==============  ==============  ==============  ==============

Every partition pin reads within 0.012 ns of the flat view in both modes at
both corners and both grades (the largest difference
u_partition3/spec_data[2], setup at fast, 0.0116 ns optimistic), so the
models may be used for every pin. Every port buffer of the partition stands
at its pin (``flow/lib/common.tcl``). In release 1.5, whose buffers stood
where placement left them, the models read hold up to 0.181 ns better than
flat at the table write pins and setup up to 0.142 ns better at the
spectrum outputs (project checks, section "Model check of the hand-off
views").

Reserved Metal4 tracks
----------------------

The specification keeps one Metal4 track in five free, block-wide, for the
chip's own sensor-head routes: vertical tracks at x = 0.96 + 2.4 k um from the
block's west edge in R0 (section "Outline and orientation" gives them for
the other orientations). The partitions' own grid starts at 0.96 um too, and
they stand on multiples of 2.4 um. The block and the derivative miss this
rule. Most reserved tracks are blocked over part of the die's height, and a
chip route along such a track must leave it there.

=============  ======  =======  ====================  ==============================
level          tracks  blocked  blocked length (um)   blocked by
=============  ======  =======  ====================  ==============================
ifp_partition  398     327      178,231 of 497,970    its five SRAMs, x = 87.36 to
                                                      869.76 um
ifp_top        1,646   1,395    787,419 of 2,600,746  the partitions' SRAMs (1,308
                                                      tracks, 327 in each) and the
                                                      top's two SRAMs (384 tracks)
ifp_top_2x2    812     741      787,419 of 2,314,297  the partitions' SRAMs (654
                                                      tracks, 327 in each column)
                                                      and the top's two SRAMs (384
                                                      tracks)
=============  ======  =======  ====================  ==============================

The cause is the kit's SRAMs. Each blocks every reserved track across its
width, which is 236.8 to 784.5 um against 2.4 um between reserved tracks. Its
own Metal4 (supply pins and obstructions in the kit's LEF) covers those tracks
over nearly its whole height, and the hand-off abstract obstructs its whole
outline on Metal4, which is what the chip's router sees. That Metal4 is part
of the kit's macro and cannot be moved off the grid, so no placement of the
SRAMs keeps the tracks free. The flow's own metal blocks no track outside the
SRAMs' own Metal4. Its Metal4 shapes on reserved tracks (3,688 in the
partition, 720 at either top) are the supply grid's Via4 landings on the
SRAMs' Metal4 supply pins and lie wholly on that metal. Outside the SRAM
outlines every reserved track is free.

The figures are those of the manufacturability check (project checks,
section "Reserved Metal4 tracks") in the release 3.4 run, and the miss stands
in ``signoff/pending``. ``reserved_tracks_sram.rpt`` lists
every blocked stretch of each level by source, instance and track. Up to
release 3.1 the check left out the SRAMs' Metal4 and outlines and reported no
blocked track.

Fill
----

Each level's GDS holds its own fill, drawn in the level's top cell on the
kit's fill datatype on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2, and the kit's density rules pass at both levels. The fill keeps
0.52 um clear on each side of every reserved Metal4 track, so a chip wire of
minimum width there keeps the fill spacing. The top draws no fill over the
partitions, whose own fill is inside their cells. The chip needs no fill
over the block, and must not draw any there, since the block's density is
already near the limits on some layers (TopMetal2 at 59.8% against 70% at
the top). The fill is not in the databases nor in the SPEF, so the timing
views leave out its coupling.

Scan
----

Full scan with muxed scan flops, twenty chains, no chain mixing clocks. The
ports are ``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_en`` and
``test_mode``, all on the south edge. Shift with ``test_mode`` and
``scan_en`` at 1 and every clock at 25 MHz (40 ns); ``test_mode`` bypasses
the reset synchronizers and opens the clock gates (interface specification,
section "Test mode").

=========  ===================================  ==========  =============
chains     contents                             clock       length
=========  ===================================  ==========  =============
0 to 15    chain k of partition i is chain      core_clk    852, 852, 852
           4i + k                                           and 853 flops
16, 17     the top's core_clk flops             core_clk    1146, 1147
18         the top's sensor_clk flops           sensor_clk  266
19         the top's reg_clk flops              reg_clk     86
=========  ===================================  ==========  =============

In release 3.4 the chains hold 16,282 flops, and a full load takes 1,147
shift cycles. Clock gates that synthesis inferred take
``scan_en`` as their test enable and the RTL's own gates take ``test_mode``,
so every gate is open in shift. Spare flops are on no chain until a change uses one. ``make
scan-shift`` shifts patterns through every chain of the final netlists of
both levels in simulation (runs record "Release 1.3").

Spare cells
-----------

Both levels hold spare cells for metal-only changes, in groups on a grid
(specification, section "Spare cells"): 30 groups of 18 cells in each
partition and 52 groups of 24 along the top's strip. In release 2.0 every
spare of both levels is free. ``make views`` writes
``LEVEL_spares.txt`` beside each level's views: every spare with its master,
the lower left corner of its cell in um, its orientation and whether a change
has used it. A chip-level ECO finds them by that list or in the database by
name (``spare_gNN_KIND_I``, group NN). Each spare is fixed and marked
dont_touch. Every input is tied to a tie cell of its own group (tie-low, and
tie-high for a flop's reset), and every output is open. To use one, move its
inputs from the tie net to the nets of the change, connect its output, clear
and set again the dont_touch mark around the edit, and route the touched
nets again; wires of other nets that cross the spare on Metal1 and Metal2
must be routed again with them, since the router left an open output no
access. A spare flop's clock, reset and scan enable go to leaves of the
domain's trees with room for a load (at most eight), and it is stitched into
a chain of its clock. The partition's spares can only be used inside the
partition's own layout, which then changes in metal and needs its views
written again.

Revisions
---------

The revision is the low byte of the ID register (interface specification,
section "Registers").

=============  ========  ==========================================================  =========
release        revision  design                                                      commit
=============  ========  ==========================================================  =========
1.0            0x01      first release                                               710756d
1.1            0x01      extraction, model check of the views, bound rules           7fa8756
1.2            0x01      fill at both levels                                         5a2406d
1.3            0x01      shift-mode hold repair in the routed ECO                    4ce4801
1.4            0x01      base with spare cells at both levels and the revision byte  0232d93
                         on tie cells
1.5            0x02      metal-only change on the routed top of release 1.4, which   34779ff
                         adds the stray-response handling
2.0            0x02      stray-response handling in the RTL, every layer built anew  949da0b
                         with the spare plan of release 1.4, every spare free,
                         clock gates for power, port buffers at their pins
3.0            0x02      one layout signed off at 130 MHz and 140 MHz, the merge     fdb21dc
                         buffer's clock 0.687 ns ahead of its capture registers
3.1            0x02      release 3.0's block, and the derivative in two rows of      84edc2d
                         two (``ifp_top_2x2``) on release 3.0's partition
3.2            0x02      the register port's answer to a core reset mended, both     7aca4dc
                         tops laid out anew on release 3.0's partition
3.3            0x02      the register port's read data and hold registers loaded     87388ea
                         under one register's enable, both tops laid out anew
3.4            0x02      the register port's acknowledge raised from one register,   6691d4b
                         both tops laid out anew, the derivative's strip placed at
                         a density of 0.66
=============  ========  ==========================================================  =========

Revision 0x02
-------------

Revision 0x02 handles stray read responses (interface specification, section
"AXI4 read manager"). A stray beat writes no bank, frees no ID and sets
STATUS bit 11, and the ID register reads 0x49465002. Release 1.5 made it as a
metal-only change on the routed top of release 1.4, with 76 spares near the
ID table and the register core and 13 pins of placed cells moved. No cell was
added, removed, resized or moved, and the layers below Metal1 and the
partitions were those of release 1.4 (runs record "Release 1.5"). The
change's patch, change list and its generator, constraints and sign-off
configuration are kept at commit 34779ff, from which release 1.5 builds. In
release 2.0 the same function is part of the RTL, is placed and routed with
the rest of the top and uses no spare.

The revision byte still comes from a kept pair of tie-high and tie-low cells
for each bit (``rtl/top/ifp_revision.sv``), so that a later metal-only change
can set another value. Such a change is made on the routed top of a release
and leaves that release's RTL, scripts and databases as they are. Its files
are named after the change and kept in ``eco/``, and ``make ECO_NAME=NAME
eco`` applies it to the base's final top. ``make signoff`` and ``make views``
take the change in when ``ECO_NAME`` is set. Metal-only changes (in
``eco/``) lists the files of a change, its make rules and the pattern of its
sign-off configuration. No change is open on release 2.0.

Resets
------

``core_rst_n``, ``reg_rst_n`` and ``sensor_rst_n`` are active low, asserted
asynchronously and released through a two-flop synchronizer in their own
domain, so the chip may release them at any time, in any order; the
interface specification gives the effect of each alone and their minimum low
times: core 160 ns, register port 80 ns, sensor bus 20 ns. The logic leaves
reset on the second edge of its own clock after the pin rises. In test mode
the synchronizers are bypassed. A register access that meets a core reset is
answered exactly once, either at one of the reset's first three reg_clk edges
with the data read before it, or after the reset.

The frame store interconnect must be reset together with ``core_rst_n``. A
response to a read issued before a core reset is dropped as stray only until
its ID is issued again. From then on it cannot be told from the new read's
response and is written into a corner-turn bank. After a core reset the
registration and window tables are undefined and must be loaded again before
the next START.

Pass-through sensor bus
-----------------------

``sensor_in`` enters on the west edge and ``sensor_out`` leaves on the east
edge two sensor_clk cycles later. From the second pipeline stage the bus runs
unregistered along the south strip, so the chip must leave the output budget
of 4.5 ns to the receiver.

Derivative in two rows of two
-----------------------------

The derivative (flow level ``ifp_top_2x2``, since release 3.1) is the same
function for a near-square slot: release 3.0's partition, byte for byte, in
two rows of two, with the top's strip between the rows (specification,
section "Derivative outline"). Ports, registers, clocks, budgets, scan
chains, spare plan and resets are those of the block, and the sections
above hold for it except where this one differs.

=================  ======================  ===============  =========================
level              die (um)                area (mm2)       placed at
=================  ======================  ===============  =========================
ifp_top_2x2        1948.80 x 2850.12       5.554            by the chip, R0 or MX
ifp_partition      955.20 x 1251.18        1.195            inside the top: R0 at
                                                            x = 0, 993.6 um,
                                                            y = 1598.94 um
                                                            (partitions 0, 1); MX at
                                                            x = 0, 993.6 um, y = 0
                                                            (partitions 2, 3)
=================  ======================  ===============  =========================

Every signal pin is on the west or east edge, within the strip's height
(y = 1259.18 to 1590.94 um), in the groups of the interface specification's
section "Derivative top ports"; ``ifp_top_2x2_pin_order.txt`` lists them.
The north and south edges have none. The core_clk pin is in the middle of
the west edge, on Metal3.

The supply pins are the TopMetal2 straps, 10 um wide, from the west edge to
the east edge: VDD at y = 5.04 + 100 k um and VSS at 55.04 + 100 k um up to
the strip, and VDD at 1645.08 + 100 k um and VSS at 1695.08 + 100 k um over
the north row. The chip's ring meets both ends of every strap, as for the
block (``signoff/ifp_top_2x2_sources.toml``). The partitions are fed at the
same via arrays as in the block, so the partition's sign-off and its IR drop
hold for all four.

The views are written by ``make views`` into ``build/views/ifp_top_2x2/``
(130 MHz) and ``build/views_140/ifp_top_2x2/`` (140 MHz), each with its
manifest, pin order, conformance report and model check, and every file is
named after the level (``ifp_top_2x2.lef``, ``ifp_top_2x2_slow.lib`` with
library ``ifp_top_2x2_slow``). Inside them the cell keeps the module's name,
``ifp_top``, in the LEF macro, the Liberty cell, the netlist and the GDS top
cell, as in the block's views. Chip integration tells the two apart by the
folder, the file and library names, the LEF's size (1948.8 by 2850.12 um
against 3950.4 by 1580.04 um) and the manifest's first line. The two cannot
stand in one chip library, since their cells share a name.

The partition's abstract states ``SYMMETRY X``, which the south row's
mirrored placement needs; the block's views carry the same line. The
derivative's width is a multiple of 2.4 um, so its reserved Metal4 tracks lie
where the block's do for each orientation (section "Outline and
orientation").

================================  ======================  ======================
figure                            130 MHz                 140 MHz
================================  ======================  ======================
sign-off configurations           ifp_top_2x2             ifp_top_2x2_140
setup slack, top                  +0.694 ns               +0.160 ns
hold slack, top                   +0.066 ns               +0.066 ns
power, derivative                 84.27 mW                89.86 mW
IR drop, top, VDD and VSS         0.334%, 0.303%          0.341%, 0.309%
merge buffer read lead            0.603 ns                0.603 ns
================================  ======================  ======================

The figures are those of the release 3.4 sign-off runs, and the lead that of
the flow's last stage (``reports/memory_clocks_eco.rpt``).

Open items
----------

Every open item stands in ``signoff/pending`` with its figure and cause.

* The reserved Metal4 tracks: the kit SRAMs block 327 of the partition's
  398, 1,395 of the block's 1,646 and 741 of the derivative's 812 over part
  of the die's height (section "Reserved Metal4 tracks").
* The top's strip is at 26.7% placed utilization with the spare cells
  (28.3% routed, 26.6% without the spares, release 3.4's layout, counted
  over the core less the macros, halos and channel blockages) against the
  specification's 62%. The merge buffer and the tracks across its west edge
  bound the strip to 67 rows (32.6% at best), and 5:2 with the partitions at
  62% sets 87 rows (specification, section "Floorplan").
* Magic's full DRC rules: the sign-off command's own Magic passed release
  3.4's block top and derivative top and release 3.0's partition, the same
  layout as release 3.4's, with the kit's SRAMs and, at a top, the partition
  as black boxes. The project's own check, which reads the real partition
  and SRAM shapes next to each level's own, passed the partition and reports
  29,132 V1.c1 markers at the block's top and 29,176 at the derivative's,
  and nothing else, all inside the kit's SRAM marker layer of the two-port
  SRAM, where the kit's KLayout rules do not apply V1.c1 and the kit's Magic
  rules do (project checks, section "Magic at the top"; runs records "Magic
  on release 3.0" and "Release 3.4"). They lie on the SRAM's own shapes, so
  chip integration sees them too if it runs Magic's full rules on the flat
  die with the SRAM's layout; the kit's KLayout main, extra and density
  rules pass at every level.
