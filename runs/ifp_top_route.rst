ifp_top routing
===============

The top was taken from placement through the clock tree, global and detailed
routing with the routed partition's views. Global routing of the first
outline did not converge, and ten runs followed, each judged at global
routing before detailed routing was started. Every failure lay in the south
strip around the merge buffer, which blocks Metal1 to Metal3 over 685 x
220 um.

Causes and fixes
----------------

With the partitions abutted over a strip of 66 rows, global routing found
608 nets that had to cross the merge buffer's east edge (x = 2239.2 um,
below y = 252 um) against 554 tracks there.

Channels of 38.4 um between the partitions and a taller strip moved the
shortage to the band above the buffer, and then to the channel under it.
There the placer had filled the channel with 265 logic cells, 196 repair
buffers and 66 of the sensor pipeline's flops, and the congestion report
named the pipeline's 132 first-stage nets most often. The sensor pipeline is now
moved into the west 300 um after global placement (the placer does not honour
regions), and global routing then completed.

Detailed routing of that layout stopped with 6,957 violations after four
rounds (five minutes), most of them where the buffer's north-facing pins met
the pin fields of partitions 1 and 2. Holding back half of the global routing
capacity in that band did not help (21,453 violations after six rounds, run
stopped). Two faults were found in the layout itself:

* A diode beside each of the 894 partition pins crowded the pin fields.
  Without them the count fell to 1,368. The first sign-off run then found
  seven top nets into partition inputs over the antenna limit, and the
  partition inputs alone (728) have their diodes again, which routes clean.
* Of the 1,368, 984 were shorts between the top's wires and the partition's
  Metal2 obstruction, which covered the pins and reached 0.4 um below the
  partition's edge. The abstract now leaves a window for each pin, exactly
  as wide as the pin, after wider windows let top wires touch the
  partition's inner Metal2 (first sign-off run).

The new abstract moved the placement, and the band above the buffer again
failed global routing (921 nets for 437 tracks). The buffer was then turned
to face south (R0) and placed against the partitions, and hard placement
blockages were put over the three channels between partitions, whose cells
could only be reached past the buffer (281 nets for 126 tracks). Detailed
routing then left four shorts, each a south-edge pin under a TopMetal1
strap, whose via stack reaches the rail at the die edge. Pins now keep clear
of the straps, and the top routes with no violation.

A strip of 74 rows with the south-facing buffer was tried last and failed
global routing below the buffer (491 nets for 398 tracks), so the strip stays
at 84 rows. The outline is 3936 x 1610.28 um, 2.44:1 against the 5:2 of the
specification. The strip's cells fill 25.7% of its free area, against the
62% target, since its size follows the partitions' width and the merge
buffer's routing.

Figures
-------

=====================================  ==========  ==============  ===========
figure                                 first run   84-row strip,   final
                                                   north-facing
=====================================  ==========  ==============  ===========
outline (um)                           3820.8 x    3936 x 1610.28  3936 x
                                       1542.24                     1610.28
stage reached                          global      detailed        detailed
                                       route       route           route
global routing                         fails       completes       completes
router violations                      not run     6,957           0
antenna violations after routing       not run     not counted     0
setup WNS, slow (ns)                   not timed   not timed       +0.591
hold WNS (ns)                          not timed   not timed       +0.032
=====================================  ==========  ==============  ===========

Timing in the last column is from the flow's own extraction with nominal RC
at the slow and fast corners, on the eco stage (no ECO was needed). The
command was ``make route LEVEL=ifp_top``, and ``make gds-all`` for the final
column.
