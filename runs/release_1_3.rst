Release 1.3
===========

Release 1.3 is commit 4ce4801. It adds a shift-mode pass to the routed ECO
(``flow/lib/eco_shift.tcl``): the flow had timed and repaired the
functional mode alone, whose constraints leave the reset pins' hold
unchecked, while sign-off also judges the shift mode, where test_mode makes
them plain inputs. On the top of release 1.2 the flow read the core reset's
removal at the core reset synchronizer at -0.067 ns in shift mode at the
fast corner, which sign-off read at +0.010 ns and the flat view of both
levels at -0.009 ns. The pass repairs hold alone in shift mode, the
functional pass then runs on its result, and a last session times the final
database in shift mode, which the flow gate judges. The partition met the
margin in shift mode (+0.069 ns) and its layout is unchanged: its DEF is
identical to that of release 1.2. The run below built both levels from
that commit in a clean worktree with an empty build folder, judged them with
the sign-off command and the project's own checks, and then built the
hand-off views.

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at 4ce4801, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=0-7 THREADS=8``, then ``make views
                        CPUS=0-7 THREADS=8``
time                    20:39:17 to 21:36:34 UTC on 2026-12-24 (57 min 17 s) for
                        ``make signoff``; 1 min 41 s for ``make views``
make signoff            exit 2: every step passed but ``make check-targets``,
                        whose one failed item is the top's utilization, listed
                        in signoff/pending
make views              exit 0; all 12 items of the model check passed
======================  ==========================================================

The sign-off command's record changed the top's rows of
``runs/signoff.csv`` (hold slack, cell area, wire length), so the views'
manifest names the commit as "4ce4801 with local changes"; that file was
the only change in the worktree. ``make views`` ran the ECO stage of both
levels again, as it did in the release 1.2 run, and wrote DEF files
identical to those that sign-off judged. The run's layout pictures, reduced
to 32 colours as ``make run-pictures`` does, equal the committed ones pixel
for pixel, so those were kept.

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The drc check ran the kit's main, extra and density rules on each level's
merged and filled GDS (869 s in the partition, 1,102 s at the top), with no
marker counted; lvs passed on the same files. The density table of each
level equals that of release 1.2 to the last digit given (runs record
"Release 1.2").

===========================  ==================  ==================
figure                       ifp_partition       ifp_top
===========================  ==================  ==================
setup slack (func, slow)     +0.332 ns           +0.482 ns
hold slack                   +0.101 ns           +0.068 ns (+0.010 in
                                                 release 1.2)
port skew                    0.113 ns            0.090 ns
clock slew                   50 ps               53 ps
power (typical, workload)    20.63 mW            103.73 mW
IR drop, worst rail          0.156%              0.378%
placed cells                 25,897              14,538 (14,535)
===========================  ==================  ==================

The top's worst hold is now the register port's reset at its synchronizer's
first stage in shift mode at fast (+0.068 ns); the core reset synchronizer,
the worst in release 1.2, passed the margin. The top's hold in shift mode
rose to +0.257 ns at slow and +0.129 ns at typical (from +0.181 and +0.066).
Every partition figure, and the top's setup, power and IR drop, equal those
of release 1.2 within the last digit: the IR drop is 0.459% on VDD and
0.492% on VSS summed over both levels.

Project checks
--------------

====================  ======================================================================
check                 result
====================  ======================================================================
check-targets         partition: all met; top: utilization 23.3% placed against 62% fails
                      (listed), keep-outs, macros, pins, channels, chains and layers pass
check-rules           both levels pass: clock shapes off Metal4 and Metal5 0, padding 0,
                      reserved tracks 0 of 398 and 1,646
check-skew            pass at slow and fast (core_clk 0.343 and 0.153 ns)
check-flat-timing     pass in func and shift at slow and fast; between registers +0.100 ns
                      setup (func, slow) and +0.085 ns hold (fast); the top's ports, not
                      judged, read +0.059 ns of hold in shift at fast (-0.009 ns in
                      release 1.2)
check-antenna         0 markers at both levels on the filled GDS
bound-rules           the six bound rules fired in the resets and test_mode runs
bound-mutants         all nine patches caught, each at its own checker
equiv                 both final netlists equivalent to the RTL; equiv-selftest found its
                      changed gate in both proofs (exit 1 in 47 and 43 s)
fourstate             every control output known after reset, RTL and netlists
scan-shift            4 chains (3,404 flops) in the partition, 20 chains (16,259 flops)
                      at the top
route-all             the flow through detailed routing, as CI runs it
model check (views)   12 of 12 items pass; shift setup through partition pins 17.416 ns
                      at slow and 24.405 ns at fast (flat 17.415 and 24.404), other
                      figures as in release 1.2
====================  ======================================================================

Metal4 area markers inside the partitions
-----------------------------------------

The top's drc report of this run holds four Metal4 area markers (M4.d, at
least 0.144 um2) inside the partitions' outlines, 0.7 to 2.2 um above their
south edge, at x = 1758.6, 2688.4, 3621.0 and 3682.0 um; the sign-off
command reads the partitions as black boxes there and does not count them.
Each lies on a short Metal4 jog of the partition's own routing between a
Via3 and a Via4. The same jogs stand in all four partitions, and the
partition's own run found no marker. Read with KLayout's Python module from
the top's merged GDS (the Metal4 drawing shapes, 50/0, within 2 um of each
marker, flattened and merged; a one-off probe, not a committed check),
each jog with its two via enclosures is one polygon of
0.1449 um2, over the limit by 0.0009 um2; the marker polygons are the same
shapes without the last 0.045 um of the upper via's enclosure (0.136 um2).
The difference comes from the layout that the sign-off command hands to the
deck, not from tiles (section "Cause of the Metal4 area markers"). The
margin of these jogs over the rule is thin.

Fill and timing, bounded from above
-----------------------------------

The fill is drawn in the GDS alone, so sign-off's extraction leaves it out.
``make fill-probe`` (``scripts/fill_boxes.py``, ``scripts/fill_def.tcl``)
puts each level's own Metal1 to Metal5 fill from its GDS into a copy of its
routed DEF as one grounded special net, and runs the sign-off command's
slack group on that copy with its own extraction. A grounded conductor
takes more capacitance than floating fill does, so the figures bound the
fill's effect from above. On the layouts of this run (22:22 to 22:25 UTC):

====================================  =====================  =====================
figure                                ifp_partition          ifp_top
====================================  =====================  =====================
fill boxes, Metal1 to Metal5          152,068                228,266, the top's own
                                                             outside the partitions
signal net capacitance, typical       191.7 to 211.3 pF      433.0 to 458.0 pF
                                      (+10.2%)               (+5.8%)
setup slack, all modes and corners    +0.332 to +0.241 ns    +0.482 to +0.461 ns
hold slack                            +0.101 to +0.118 ns    +0.068 to +0.071 ns
====================================  =====================  =====================

The top's run keeps the partition's timing models, which carry no fill. The
flat view of both levels on the parasitics of these two runs, in the
functional mode, read -0.003 ns of setup between registers at slow (+0.100
ns without fill) and +0.085 ns of hold at fast (unchanged); that timer read
the partition's worst path 0.23 ns later than sign-off in earlier runs
(checks, section "Flat timing"). Real floating fill is expected to lie
between no fill and these figures; its own effect was not extracted.

Timing views one corner a session
---------------------------------

The sign-off command's notes on closing now say that a partition's timing
view must be written in a session of its own for each corner, since with
several corners loaded the fast view takes the slow corner's delays and
hides hold misses at the top. The flow already wrote them so (the
partition's views for the top's flow, and the hand-off views, each corner
in its own session from constraints without a driving cell), and the model
check compares each corner's view with the flat view of both levels: hold
through the partition pins read 0.131 ns through the fast model and
0.127 ns flat in this run.

Open items
----------

The open items stand in signoff/pending with their figures and causes: the
top's strip utilization, and Magic's full DRC rules at the top. The
partition's GDS of this run is byte-identical to that of release 1.2, on
which Magic's full rules passed (runs record "Release 1.2").

CI
--

``.ci/run`` passed at 4ce4801 in a second worktree on CPUs 7 to 14 with 8
threads, started with an empty environment but for the path and the core
settings (``env -i PATH=... HOME= CPUS=7-14 THREADS=8``): 20:39:27 to
20:53:01 UTC (13 min 34 s), beside the first minutes of this run. Its flow
gate passed at both levels, with shift-mode hold +0.09 ns in the partition
and +0.06 ns at the top.

After the run, commit 7355b61 made the ECO's DEF a make target of its own
behind the database: with the two-target pattern rule, make ran the ECO
stage again in every later call that asked for both files, ``make views``
among them, as the run above shows, though its inputs had not changed. A
second ``make handoff`` in the run's worktree ran the ECO again before the
change and nothing after it. CI passed at 7355b61 in a new worktree with an
empty build folder, on CPUs 0 to 7 (``env -i PATH=... HOME= CPUS=0-7
THREADS=8``): 21:52:23 to 22:05:17 UTC (12 min 54 s), with the same flow
gate figures.

CI passed again at 0d8dc46, which adds the fill probe outside CI, in a new
worktree with an empty build folder on CPUs 0 to 7: 22:24:54 to 22:38:40
UTC (13 min 46 s).

Cause of the Metal4 area markers
--------------------------------

The kit's extra deck holds M4.d, and the sign-off command runs that deck as
six parts cut from it. The part with M4.d read the top in flat mode on one
thread without tiles (its log: "flat mode is enabled", "Klayout will use 1
thread(s)"). Tiles are used only by the main deck's runs, with 200 um tiles
and a 12 um border for spacing and enclosure checks that reach under 11 um,
and with the kit's own 500 um tiles and 30 um border for the fill rules.
Neither holds an area rule. The 200 um grid is centred on the die
enlarged by 1 um, which puts its lines at x = -24.92 + 200k um and
y = -9.98 + 200k um. The nearest line to any of the four jogs is x = 1775.08
um, 16.36 um east of the first, and every jog lies 70.6 to 71.4 um from a
horizontal line.

The deck reads ``checked.gds`` in the run's drc folder, which the command
writes from the merged GDS with the partitions and SRAMs as black boxes.
Inside the partitions that file holds no Via3 or Via4 cut, and of each jog
only the wire and the lower via's pad. The command's source shows that a
black box keeps the whole merged polygons of each metal that lie within 3 um
of the top's own metal on that layer, fill included. The merge is done on a
KLayout region that keeps the GDS properties of its shapes. In the
partition's GDS the router's wires carry their net name as property 1
(``spec_data[31]`` at the first jog) while the via cells' pads carry none,
and KLayout merges only shapes with equal properties. Each jog therefore
stays three polygons (0.124, 0.0609 and 0.058 um2 at the first), and the
3 um test takes each on its own. At all four jogs the top's Metal4 reaches
the wire and the lower pad but ends 0.010 to 0.225 um below the upper pad,
so that pad is dropped. At three jogs that metal is the top's fill, at the
second a fill box and a wire. The deck merges the two pieces that remain
into 0.1359 um2, or 0.133 um2 at x = 3621.0 um, where the lower pad is the
narrower Via3 pad.

The Metal4 area rule was then run alone, as the deck words it, in one-off
KLayout scripts on CPUs 8 to 11. Each run took under 12 s and 0.7 GB.

=====================================  ==================================  ===================
layout                                 mode                                M4.d markers
=====================================  ==================================  ===================
sign-off input (``checked.gds``)       flat, one thread, as signed off     4
sign-off input                         deep                                4
sign-off input                         200 um tiles, 12 um border          4
sign-off input                         500 um tiles, 30 um border          4
sign-off input                         200 um tiles with lines through     4, the first in
                                       the first jog, 12 um border         four pieces
merged GDS, whole die                  flat, deep, and both tilings above  0
merged GDS                             lines through the first jog,        0
                                       12 um border
merged GDS                             lines through the first jog,        490 pieces cut at
                                       no border                           tile lines
partitions' Metal4 kept as sign-off    flat, and 200 um tiles              4
keeps it, merged with properties
the same, merged without properties    flat                                0
=====================================  ==================================  ===================

Every run on the sign-off input found the four polygons of the report to
the last digit. Moving the tile lines onto the first jog (x = 1758.72 um,
y = 318.6 um) only cut its marker into four pieces in the output.
Only a run without a border measured clipped shapes, and its markers end
straight at the tile lines, whereas the four markers end at the jog's own
drawn edges. The last two rows rebuild the black boxes' Metal4 from the
merged GDS in a one-off probe. Merged with properties it equals the sign-off
input inside the four outlines exactly (0.000 um2 apart), and merged
without them it keeps 3.497 um2 more and the rule finds no marker.

The markers are thus a fault of the sign-off command's black-box step, not
of the layout, in which each jog is 0.1449 um2. The command does not count
them, and a dropped piece lies more than 3 um from the top's metal on its
layer, so no spacing check between the levels misses it. The other metals
are kept the same way, and their area rules found nothing in this run. The
top's fill decides which jogs are cut, which fits the release 1.1 counts of
3 markers without fill and 4 with it (runs record "Fill"), though those runs
were not repeated. The release 1.2 report holds the same four polygons.
