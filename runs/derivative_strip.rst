Derivative strip
================

The derivative places release 3.0's partition in two rows of two, with the
top's strip between the rows (specification, section "Derivative outline").
Its strip height, the places of the steering register and the core reset's
synchronizer, and the power grid were settled on trial layouts of the
derivative's level before release 3.1. Every trial ran the flow from the
floorplan to the routed ECO on 8 threads, pinned to CPUs 0-7, from the
partition build of release 3.0's GDS (sha256 aa9637a8...).

Strip height
------------

The strip's height follows from the routed cell area without spares and the
band of 62% to 65% (specification, section "Derivative outline"). The four
trials below ran the flow of commit 84edc2d with only ``design(strip_rows)``
changed, and give the figures of the final stage:

======  ===============  ===============  ===========  =============  ==========  ==========
rows    free area (um2)  cells without    utilization  utilization    detailed    setup at
                         spares (um2)     without      with spares    routing     140 MHz
                                          spares                                  (ns)
======  ===============  ===============  ===========  =============  ==========  ==========
90      420,111          277,664          66.1%        68.3%          0           +0.276
91      not reached                                                   20 left     not reached
92      434,844          277,592          63.8%        66.0%          0           +0.116
93      442,211          274,934          62.2%        64.3%          0           +0.084
======  ===============  ===============  ===========  =============  ==========  ==========

92 rows sit in the middle of the band, and the strip keeps them. The router
left 20 violations at 91 rows, and the flow stopped there; that height was
not looked into further. At 92 rows the incremental global routes of the
route stage left 290 tracks of overflow over 144 gcell edges, two wires an
edge at most places, and detailed routing ended with none.

Earlier trials, made before the steering register and the reset
synchronizer were placed and with the rows in the channels still counted as
free, gave 66.7% at 88 rows and 62.1% at 91 rows. The measure that
subtracts the channels' blockages and counts only the rows' outline
(specification, section "Floorplan") moved the band by about one row.

Placement fixes
---------------

The placer put the steering register (``u_gather.beat_data``, 128 flops)
beside the read port, at a mean x of 1782 um, about 1,400 um from the west
column's pin fields. A box in the middle of the strip, below the merge
buffer, took global routing to 208% under the buffer's pins:

.. code-block:: text

   Routing has little room in the area from (633.6, 0.0) to (1303.2, 1353.6)
   um: 912 nets must cross its edge, and at these settings the router counts
   964 tracks across it.

The register now stands against the buffer's east end, within 250 um of the
east column's fields and 720 um of the west column's.

With the core reset's synchronizer beside its port at the west edge, the
routed ECO ended at -0.010 ns at 140 MHz, on the recovery check at
``u_gather.m_axi_rready``, 1,900 um away at the east end. With the
synchronizer in a box in the middle of the strip the same layout closed at
+0.276 ns (90 rows).

Power grid
----------

The first routed layout failed the sign-off command's grid, IR drop and LVS
checks at 140 MHz (trial run at commit bba578b):

.. code-block:: text

   fail connected/VDD: 2000 pins and shapes are cut off: FILLER_31_0/VDD, ...
   fail opens: 2 opens: VDD is in 4 pieces, ...

The TopMetal1 straps had been cut out of the channels as well as over the
partitions, so the TopMetal2 straps over each row met the strip's grid
nowhere. One strap of each net now runs along each channel, as in the
block's channels, and the short rows left in the channels at the strip's
edges are removed. The check of the power grid, run by the router on the
routed database of each trial after the change, found both nets in one
piece.

The grid's straps over the mirrored south row first put VDD where the
block's put VSS on the partition, so that the partition's committed feed
points held for the north row alone (``make ir-sources``: the partitions
share no feed point). The straps now start with VDD at the south row's
places, and those over the north row move 40.04 um up, onto the block's
places for each net. ``make ir-sources`` then finds all four partitions fed
at the partition's committed points.

Placement check
---------------

One trial stopped at global routing on the placement check, with a clock
buffer and a clock gate cell on top of each other. Both were held in place
in the same round of the Metal4 alignment (``flow/lib/clock_layers.tcl``),
which kept a held cell off fixed cells only. A held cell is now kept off the
cells held before it as well. The block's layouts rebuild byte for byte with
the change (release 3.1 run).

What was not checked
--------------------

The trials were judged by the flow's own timing and by the router's power
grid check, not by sign-off, except the run named above. Strip heights of
89 rows and below 88, and other places of the merge buffer, were not tried.
