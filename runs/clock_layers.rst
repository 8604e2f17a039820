Clock nets on Metal4 and Metal5
===============================

The manufacturability rules keep every clock net above the last buffer level
on Metal4 and Metal5, with Metal1 to Metal3 allowed only within 1 um of a pin
(Project checks, section Manufacturability rules). The flow gave the clock
nets that layer range for global routing only, and the conformance script
found several hundred shapes off those layers at each level. Both levels now
meet the rule. This record gives the cause, the change to the global and
detailed routing stages, and the figures before and after.

Before
------

The layouts were built with ``make gds-all`` at commit cd8e7eb (the 5:2
outline, with the top's merge buffer kept clear of cells towards the
partitions). The same placements were taken through the flow as it stood at
that commit and through the changed flow, so the two differ from the clock
tree on. The rule script on the flow as it stood::

  FAIL   clock      146 upper clock nets of 776 from core_clk, 146 routed: 293 shapes off Metal4 and Metal5 beyond the pin stubs (9877 stub shapes)
  FAIL   clock      188 upper clock nets of 702 from core_clk sensor_clk reg_clk, 188 routed: 1474 shapes off Metal4 and Metal5 beyond the pin stubs (8974 stub shapes)

A one-off script, not kept, joined the failing shapes of each net by overlap
and by via and named the pins that each group touches. It reads no router
patches, so it counts 292 and 1,466 shapes.

==================================  ========================  ==========================
group                               ifp_partition             ifp_top
==================================  ========================  ==========================
Metal2 and Metal3 between two or    88 shapes in 18 groups,   789 shapes in 74 groups,
more pins of the net                166 um of wire            1,905 um of wire
jog between one pin and a Via3      190 shapes at 44 pins,    655 shapes at 137 pins,
more than 1 um away                 median 1.68 um beyond     median 1.52 um, largest
                                    the pin, largest 19.7     16.0
Metal4 run that drops to Metal3     14 shapes in 2 groups     22 shapes in 2 groups
and climbs back
==================================  ========================  ==========================

Causes
------

The global router works in GCells of 7.2 um. Its guides open Metal1 to
Metal4 over the whole GCell of every pin of a clock net, and for nets that
reach clock gates it also placed Metal3 between neighbouring pin GCells
(clknet_leaf_1_core_clk in the partition). The detailed router joined the
pins of one GCell on Metal2 and Metal3; 32 of the top's 74 such groups join
a clock gate's GCLK to the buffer that it drives. Rewritten guides, with the
lower layers kept within 0.5 um of each pin, changed the partition's count
from 203 to 214 on an earlier layout, so the router takes guides as advice.

The narrow clock inputs cross one Metal4 track (sg13g2_buf_4 A is 0.45 um
wide, sg13g2_slgcp_1 CLK 0.305 um), and at one site in five that track is a
reserved one. 9 of the partition's 44 jogging pins and 42 of the top's 137
had no free track over them. At clkbuf_leaf_198_core_clk, on an earlier
layout, the A pin spans x 619.98 to 620.43 um under the reserved track at
620.16 um, and the via stack went to 618.72 um, 1.44 um away. The other jogs
had a free track over the pin that a signal wire or via had taken. No jog in
the sample was traced to the spacing of stacked vias. Where the track was
free, the router stacked Via1 to Via3 inside the stub.

Routed alone, with every other net held and the bottom layer at Metal4, the
upper clock nets of the partition left no shape beyond the stubs on an
earlier layout, and those of the top 9. Those 9 were at the top's two
memories, whose clock pins the clock advance had moved onto nets that also
feed buffers. A kit memory's clock pin is a 0.26 um Metal2 square on the
macro edge, and the way up to Metal4 ran 1.06 and 1.41 um beyond the pins of
u_gather.u_reg_table.u_macro (A_CLK) and u_merge.u_buffer.u_macro (B_CLK).
The full route that followed moved a few clock wires to make way for signal
wires, and those came back on Metal2 and Metal3.

Change
------

The procedures are in ``flow/lib/clock_layers.tcl``. They find the upper
clock nets as the rule does, forward from the clock ports of the
constraints.

* After the repair on global routes (``flow/lib/groute.tcl``), a memory clock
  pin on an upper net gets a clock buffer of its own. It is fed from that net
  or the one above and sized to keep the memory's lead over its capture
  registers nearest to what the advance left. Every cell with a pin on an
  upper clock net is then moved along its row, by at most four sites, until
  a free Metal4 track crosses each such pin. A cell without room is held
  where it aligns while its neighbours are legalized.
* The routing stage (``flow/lib/route.tcl``) routes the upper clock nets
  first and alone, on Metal4 and Metal5, with every other net marked
  special, which the router leaves as it is. It then routes every net on the
  signal layers. A clock net that this second pass moved off Metal4 and
  Metal5 (lower metal more than 0.9 um beyond a pin) is taken up with the
  signal wires within 5 um of the fault, routed alone again and held while
  the second pass is repeated, up to six passes.

Cell moves and the routing order changed the top's timing enough to find a
fault of global routing. The two memories of the top cover Metal1 to Metal3
whole, and the partitions Metal1 to Metal3 and Metal5, yet global routing
led a net of the top straight across the merge buffer on Metal2. That net
(_01870_, from sg13g2_a22oi_1 _07370_ south of the merge buffer to _07371_
north of it) was timed with 0.07 pF of wire, and detailed routing led it 950
um round the macro at 0.15 to 0.22 pF. On an earlier top layout its path to
u_gather.error_step[2] ended at +0.37 ns with the flow as it stood and at
-0.43 ns with the clock nets routed first. The global routing stage now
takes those layers' capacity away over any macro that covers them. With that
alone the layout and its timing came out as before (-0.43 ns), since repair
had moved the net's cells and the incremental update kept the straight
route, while a full global route of the repaired layout led the net round. A
full global route and a second repair therefore follow the first
(``groute_second`` in the stage's log).

Trials that were not kept, on earlier layouts of the 5:2 outline:

==========================================  =============  ===========  ======================================
routing stage                               ifp_partition  ifp_top      result
                                            shapes         shapes
==========================================  =============  ===========  ======================================
unchanged                                   203            1,232
guides rewritten for the upper clock nets   214            not run      the router takes guides as advice
clock nets first, then all nets             31             not run      the second pass moved clock wires
the same with the cells aligned             14             41
clock nets held in the second pass          0              not routed   partition clock capacitance 10.06 to
                                                                        11.40 pF, WNS -0.082 ns; the top
                                                                        left 46 router markers
Metal1 to Metal3 spacing of 3 um for the    258            17           the router cannot keep that spacing
clock nets, clock nets first                                            near pins and jogs further
the router's own per-net layer range, with  0              0 to 18      router markers left at the top's
cells aligned and clock nets first                                      partition pins in two of three runs
memory buffers placed in the clock stage    0              0 or not     the top's route did not close in one
                                                           routed       of three runs (916 markers)
==========================================  =============  ===========  ======================================

Results
-------

Both levels were built with ``make gds-all BUILD=build/h_clock`` on CPUs 12
to 14 with three threads, at commit cd8e7eb with this change. Timing is the
flow's own after routing, slow and fast corners with 5% OCV. The top's
figures before come from the same top placement.

==========================  ==============  ==============  ==============  ==============
figure                      ifp_partition   ifp_partition   ifp_top         ifp_top
                            before          after           before          after
==========================  ==============  ==============  ==============  ==============
upper clock nets            146             146             188             188
shapes off Metal4, Metal5   293             0               1,474           0
stub shapes within 1 um     9,877           10,299          8,974           10,740
router markers              0               0               5               0
antenna violations (nets)   0               0               169             0
setup WNS (ns)              +0.409          +0.321          +0.528          +0.503
hold WNS (ns)               +0.055          +0.073          +0.059          +0.060
routed memory leads (ns)    0.30 to 0.44    0.30 to 0.43    0.41 and 0.47   0.41 and 0.33
==========================  ==============  ==============  ==============  ==============

The memory leads at the top are those of the merge buffer and the register
table. The top's router markers before were Metal2 spacing between signal
wires and the partitions' pins at y 317.52 um, and the route that left them
skipped the antenna repair. The partition's setup slack lost 0.09 ns on the
corner-turn sums (u_corner_turn.load_means[63] at +0.32 ns against
u_corner_turn.sums_0[71] at +0.41 ns). The rule script after::

  PASS   clock      146 upper clock nets of 781 from core_clk, 146 routed: all on Metal4 and Metal5 but 10299 stub shapes within 1.000 um of their pins
  PASS   clock      188 upper clock nets of 704 from core_clk sensor_clk reg_clk, 188 routed: all on Metal4 and Metal5 but 10740 stub shapes within 1.000 um of their pins

and the routing stage of the top::

  clock layers: pass 1, 188 upper clock nets, 0 held, 5 moved off Metal4 and Metal5
  clock layers: 220 signal nets beside them taken up
  clock layers: pass 2, 188 upper clock nets, 5 held, 1 moved off Metal4 and Metal5
  clock layers: 45 signal nets beside them taken up
  clock layers: pass 3, 188 upper clock nets, 6 held, 0 moved off Metal4 and Metal5
  route: wns 0.503 tns 0.000 hold 0.060

The flow gate (``scripts/flow_gate.tcl``) passes at both levels on these
layouts, and ``make equiv`` proves both final netlists equal to the RTL. The
sign-off command was run on them for five checks only, ``signoff run
signoff/LEVEL.toml -D build=build/h_clock --only
slack,electrical,clocks,routing,antenna``:

=============  ==================  ============  ===========
level          checks passed       setup (ns)    hold (ns)
=============  ==================  ============  ===========
ifp_partition  5 of 5              +0.202        +0.090
ifp_top        5 of 5              +0.542        +0.066
=============  ==================  ============  ===========

What is open
------------

The other checks of the sign-off command (DRC, LVS and IR drop among them)
and the project's own checks other than the rule script and the flow gate
were not run on these layouts.

The clock nets that are held in a repeated second pass are fixed wire to the
router, which then keeps only the default spacing beside their non-default
rule (28 places in the top's last pass). In the partition the pass of the
clock nets alone wrote 1,393 um of the wider-spaced root clock wire at the
default rule (32 um before), because it could not keep the rule near the
pins. The extracted timing above includes both.

The top's route leaned on luck in several runs. The partitions' abstract
puts Metal2 obstructions right against their pins, and the router left or
met Metal2 spacing markers there depending on the order of its work.

With the memory buffers placed in the clock stage, before the repair on
global routes, one top layout did not close in detailed routing, and the
routing stage as it stood did not close it either. They are placed after
that repair now.
