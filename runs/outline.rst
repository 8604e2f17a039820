Outline at 5:2
==============

The partition's die goal of 1,210,000 um2 and the top's of 6,250,000 um2 were
missed by the outline of the earlier runs (1,234,844 and 6,337,862 um2), and
the top stood at 2.44:1. The partition had 342 rows for a routed cell area
of 438,326 um2, which left it at 59.8%.

The partition now has 334 rows (1262.52 um). The floorplan keeps its order
from the data flow, with the beat pins and the corner-turn banks at the south
and the lane with its two banks at the north, and the 30 um come out of the
lane's band between its banks, where the placement had left gaps. At the top
the four partitions stand as before, 38.4 um apart on the 2.4 um track grid,
above the 84-row strip, and a margin of 14.4 um at the east edge makes the
outline 3950.4 x 1580.04 um (2.5002:1).

A first try put 7.2 um at both the west and east edges. The power stage then
failed with 340 supply shapes on reserved Metal4 tracks, all of them via
stacks in the channel between partitions 2 and 3:

.. code-block:: text

   reserve: VSS on a reserved track at 2969.735 1580.04
   reserve: 340 supply shapes on reserved Metal4 tracks, 720 more on memory supply pins

The TopMetal1 straps are set from the die's origin, so moving the partitions
by 7.2 um put a strap at the edge of a channel, where its via array is cut
and shifted. With the margin at the east alone the partitions keep their
place against the straps and the check passes.

Both levels were built with ``make gds-all`` on 8 threads (CPUs 0-7) from
commit 971e7ba with the outline change, in a scratch build folder.

=====================  =====================  =====================  ====================  ====================
figure                 partition, 342 rows    partition, 334 rows    top, 84 rows, 2.44:1  top, 84 rows, 5:2
=====================  =====================  =====================  ====================  ====================
die (um)               955.20 x 1292.76       955.20 x 1262.52       3936.00 x 1610.28     3950.40 x 1580.04
die area (um2)         1,234,844              1,205,959              6,337,862             6,241,790
utilization, routed    59.8                   61.9                   25.7                  25.1
global route overflow  0                      0                      12 edges              9 edges
                                                                     (1627.2, 72.0)        (2260.8, 288.0)
setup WNS, routed      +0.214                 +0.389                 +0.591                +0.559
hold WNS, routed       +0.047                 +0.064                 +0.032                +0.044
router DRC             0                      0                      0                     0
=====================  =====================  =====================  ====================  ====================

The top's figures are the flow's own timing. Sign-off was not run on this
layout; the clean run at the end of closure gives its figures.

A later route of the top at 5:2
-------------------------------

After the outline change, a rebuild of the top at commit be556c5 stopped in
detailed routing with 1,408 violations, most of them Metal5 shorts beside
the merge buffer. The router ends a call whose count falls too slowly
(2,675 to 1,577 in 16 passes), and the routing stage had given it no time
limit. Given the time (``-droute_time_limit 1200``, the router options of
the tools), the same route closed with none after about five more minutes,
and every detailed route of the flow now takes those options. The top's
electrical and clock checks then failed at sign-off on a register south of
the merge buffer that the placer had put between the buffer and the
partitions, reached only round the buffer: its net drove 389 fF and its
clock pin saw 470 ps. The floorplan now keeps cells out of the rows between
the buffer and the partitions (commit cd8e7eb), and the top routed clean at
once, with setup +0.518 ns in the flow's timing.
