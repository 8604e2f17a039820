Lane count
==========

The first synthesis of the partition at the planned two lanes gave 47,748
cells (6,241 flops), against about 26,000 in the plan. Its first placement
filled 87% of the planned 1032 x 1410 um outline, and the outline for 62%
(1185.6 x 1648.08 um) made the block 4742.4 x 1897.56 um, 9.0 mm2, over the
7 mm2 limit of the specification.

The RTL and floorplan were revisited first. Each lane's transform engine is
about 9,900 cells, and its butterfly is being reduced, but the figures of
that work leave a two-lane partition above 40,000 cells and the block above
8 mm2. The top's strip is fixed by the merge buffer's height and the
partitions' width, so the floorplan offers no area to give back.

With one lane the partition synthesizes to 25,079 cells (3,534 flops), the
nearest to the specification's 26,000 of the two allowed lane counts, and
the block closes at 5.89 mm2. LANES is therefore 1. The rate halves, as the
specification states for one lane, and the bench's frames_per_s goal of 790
(set for two lanes) is listed as open with the measured figure.

===========================  ==================  ==================
figure                       two lanes           one lane
===========================  ==================  ==================
partition cells (synthesis)  47,748              25,079
partition flops              6,241               3,534
partition outline (um)       1185.6 x 1648.08    955.2 x 1292.76
partition utilization (%)    62.2                61.8
top outline (um)             4742.4 x 1897.56    3820.8 x 1542.24
block area (mm2)             9.0                 5.89
setup WNS, partition (ns)    +0.357              +0.37
===========================  ==================  ==================

Both columns come from ``make place-all`` at the slow corner with 5% OCV,
before any clock tree.
