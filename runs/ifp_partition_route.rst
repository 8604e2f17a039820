ifp_partition routing
=====================

The one-lane partition was taken from placement through the clock tree,
global and detailed routing, fill and the ECO stage (which had nothing to
change), and its views for the top were written from the routed layout.

Clock tree
----------

The tree on core_clk has 784 buffers for 3,409 sinks, with at most eight
sinks a leaf, as Liberty's fanout limit requires. Its latency is 1.17 to
1.44 ns at the slow corner (262 ps of skew). Each memory's clock pin was then
moved up the tree, one buffer level at a time, while it stayed at most 0.4 ns
ahead of the earliest register that captures its read data. Timing repair
moves the leaves a little afterwards, so the flow aims under the 0.5 ns that
the plan allows. After repair the memories run 0.32 to 0.42 ns ahead, by
the flow's own report::

  g_lane\[0\].u_lane.u_bank0.u_macro/A_CLK arrival 1.104 ns, earliest capture register 1.445 ns
  u_corner_turn.u_bank_a.u_macro/A_CLK arrival 1.091 ns, earliest capture register 1.511 ns
  u_corner_turn.u_bank_b.u_macro/A_CLK arrival 1.188 ns, earliest capture register 1.512 ns

Global routing
--------------

The first global route used the layer adjustments that had served other IHP
blocks (0.65 on Metal2, 0.5 on Metal3, 0.15 above). It did not converge in
100 rounds. It ended with 2,524 tracks of overflow (1,089 on Metal2 and 949
on Metal3), at the mouth of the 40 um pin channel under the corner-turn
banks.

With the full capacity the global route has no overflow, and detailed routing
finished with no violation in a few seconds, so the adjustments were dropped.

Figures
-------

============================  ===========  ===========  ==========
figure                        placement    global       detailed
                                           route        route
============================  ===========  ===========  ==========
setup WNS, slow (ns)          +0.368       +0.305       +0.214
TNS (ns)                      0            0            0
hold WNS (ns)                 -0.496       +0.101       +0.047
                              (ideal)
global routing overflow       not routed   0            0
router violations             not routed   not routed   0
utilization (%)               57.1         not counted  59.8
============================  ===========  ===========  ==========

Placement is timed with ideal clocks, the later stages with the built tree,
at the slow and fast corners with 5% OCV. Detailed routing is timed on the
flow's own extraction with nominal RC. The partition synthesized to 21,980
cells (3,404 flops) in this run, fewer than the 25,079 for which the outline
was set, so the utilization stands at 57.1% placed and 59.8% routed. The
command was ``make gds-all``, after the clean build of ``make signoff``.
