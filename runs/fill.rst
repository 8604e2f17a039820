Fill
====

Until release 1.1 the block drew no fill, and the kit's density rules, which
the sign-off command runs only when asked, failed 12 rules at the partition
(AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c). The GDS stage
now draws fill in each level's top cell (``flow/lib/fill.py``, called from
``flow/lib/gds.py``), and both sign-off configurations apply the density
rules.

What the fill draws
-------------------

Boxes on the kit's fill datatype are drawn on Activ, GatPoly, Metal1 to
Metal5, TopMetal1 and TopMetal2. Widths, spaces and keep-outs are read at run
time from the kit's rule table and its extra rule deck, which checks the fill
with figures of its own. The fill keeps clear of:

* every cell and SRAM outline on Activ and GatPoly;
* the SRAMs on Metal1 to Metal4, which draw their own metal there;
* the partitions at the top, on every layer;
* 0.52 um on each side of every reserved Metal4 track, so that a chip wire of
  minimum width on the track keeps the fill spacing;
* the window between each signal pin and the die edge;
* in a partition, 3 um from the top's TopMetal2 straps, whose centres lie at
  7.48 + 50 k um from the partition's origin.

Metal5 takes boxes of 5 x 2 um, 1.2 um apart, to stay below the density
maximum over the SRAMs. The other layers are packed from the largest box the
rules allow down to the minimum width. The stage takes 1 to 2 minutes a
level on 7 threads, and the same inputs give the same GDS (two runs of each
level gave identical files).

Runs
----

The runs below used the layouts of commit 7fa8756 with the fill step as
committed in 5a2406d, on 7 threads (CPUs 8 to 14), each judged with the
sign-off command's drc check (main, extra and density rules) or its lvs
check.

=====================  =============  ================================================
run                    level          result
=====================  =============  ================================================
no fill                ifp_partition  drc fails the 12 density rules; every other rule
                                      passes (621 s)
first fill             ifp_partition  density passes; AFil.b 1, M2Fil.b 36 and M3Fil.b
                                      31 markers (654 s)
fill as committed      ifp_partition  drc passes, 3 of 3 items (578 s); lvs passes, 12
                                      of 12 items (262 s)
fill as committed      ifp_top        drc passes, 3 of 3 items (975 s, 6.6 GB); lvs
                                      passes, 12 of 12 items (386 s)
=====================  =============  ================================================

The first fill's markers were pairs of boxes 0.215 to 0.36 um apart on
either side of a narrow neck in a gap, where each part of the gap had been
packed on its own grid. The step now drops both boxes of such a pair, which
cost 2 Activ, 62 Metal2 and 58 Metal3 boxes in the partition.

Density in percent, as the deck reports it:

=========  ================  ===============  =========
layer      partition before  partition after  top after
=========  ================  ===============  =========
Activ      33.96             37.59            37.89
GatPoly    19.73             19.73            20.56
Metal1     31.21             44.75            46.79
Metal2     19.03             39.12            43.56
Metal3     21.99             41.58            43.26
Metal4     20.86             38.29            38.66
Metal5     15.44             39.90            37.59
TopMetal1  13.40             43.07            45.13
TopMetal2  0.00              40.39            59.83
=========  ================  ===============  =========

Limits and weaknesses
---------------------

* The fill is in the GDS only. The extracted parasitics and every timing
  figure leave out the coupling of the floating fill to the signal wires;
  that effect was not measured. A bound with the fill taken as grounded
  (``make fill-probe``, runs record "Release 1.3") raised the partition's
  signal net capacitance by 10.2% and took its sign-off setup slack from
  +0.332 to +0.241 ns, and the top's from +0.482 to +0.461 ns.
* Activ is 2.6 points over its 35% minimum in the partition, since its fill
  can go only outside cell outlines, and Metal4 is 3.3 points over, bounded
  by the reserved tracks. At the top, Metal5 is at 37.6% against 35%, and
  TopMetal2 at 59.8% against its 70% maximum.
* GatPoly fill is almost absent (3 boxes in the partition, 10 at the top),
  because Activ fill takes the room outside the cells first. GatPoly passes
  its density rule on drawn poly alone.
* The partition's TopMetal2 fill follows the top's strap grid, read from the
  top's setup, with the strap offset written in the fill step. A change of
  the top's straps or of the partition's place in the top needs the
  partition to be filled again.
* The top's drc report holds a few Metal4 area markers (M4.d) inside the
  partitions' outlines near their south edge: 3 in the release 1.1 run
  without fill and 4 with it, on drawn Metal4, not on fill. The sign-off
  command reads the partition there as a black box and does not count them,
  and the partition's own run found no marker. Measured on the merged GDS of
  the release 1.3 run, those jogs are polygons of 0.1449 um2 against the
  rule's 0.144. The sign-off command's black box keeps only part of each
  jog, and the deck measures that part (runs record "Release 1.3", section
  "Cause of the Metal4 area markers").
