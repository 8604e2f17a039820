Power recovery
==============

Release 1.5 drew 20.69 mW in each partition and 21.19 mW in the top's own
cells at the typical corner on the testbench's workload (runs record "Power
of release 1.5"). The budgets of release 2.0 are 17.6 mW for the partition
and 90.0 mW for the block, which leaves the top's own cells 19.6 mW with the
partitions at their budget (specification, section "Power"). The analysis of
release 1.5 found the flops the largest term: 1,213 of the partition's 3,404
flops were clocked in every cycle, most of them holding, and at the top 1,146
of the 1,867 flops clocked in every cycle held. The SRAMs are enabled only
for reads and writes, so their 4.05 mW per partition is the work of the
transforms and was left alone.

Every trial below is a layout of the full flow through the ECO stage on the
commit's scripts with the change named, judged with the sign-off command's
power check (``--only power``, with its own output folder) on that layout.
The workload is the same in every run (test=workload, seed 1, 2,308,622.9
ns at 505 rows/s), so the workload energy follows the mean power.

Partition
---------

============================================  ========  =======  ==========  ===========  =========
trial                                         power mW  clock    sequential  comb.        energy nJ
============================================  ========  =======  ==========  ===========  =========
port buffers at their pins (the base)         20.745    4.364    9.432       2.902        47,893
synthesis gates register enables              19.584    4.677    8.155       2.704        45,212
and read registers and engine datapath gated  16.764    3.500    6.578       2.637        38,701
and buf_2 allowed at the clock tree's leaves  16.395    3.145    6.557       2.645        37,851
the same, clusters of 100 um                  16.669    3.405    6.567       2.648        38,483
the same, buf_2 as the only leaf driver       16.407    3.142    6.545       2.671        37,877
gates on 8 bits or more only                  16.959    3.412    6.764       2.733        39,151
buf_2 leaves, sink slew bound of 150 ps       16.565    3.253    6.569       2.694        38,241
and output port buffers at their pins         16.603    3.316    6.601       2.638        38,331
============================================  ========  =======  ==========  ===========  =========

Synthesis gating of register enables (``SEQ-011``: 138 gates for 762 bits)
took 1.16 mW, mostly from the 362 flops with enables that had been clocked
in every cycle, and gave back part of it in the clock tree, which grew from
798 to 996 buffers: the tool puts no more than about six flops behind a gate
under the fanout limit of 8, and the tree builder adds two buffers behind
most small gates to balance them against the rest of the tree. Gates only on
enables of 8 bits or more (``-min_bits 8``) cost 0.20 mW more than gating
all, because the small sets kept their multiplexers and their clock.

Two RTL changes took 2.82 mW. The SRAM wrappers' read registers loaded in
every cycle, because the macro's output changes only on a read and an enable
multiplexer in the read path would have slowed it. They now load only in the
cycle after a read, and synthesis gates their clock on that enable, which
puts nothing in the data path (192 flops of the corner turn and lane banks
and 16 of the window table, read in 7%, 36% and 15% of the cycles). The
transform engine's datapath (the butterfly's 400 flops, the operand and
twiddle registers) runs on a clock gate that is open from start to the end
of the last pass, since the engine is busy in 59% of the cycles.

The clock tree's leaves were buf_4, which takes about twice the internal
energy of buf_2 at each edge while eight flops need no more drive. Allowing
buf_2 took 0.37 mW, but left seven clock pins at 340 ps of slew (the port
registers of beat_data, whose cluster runs along the pins), over sign-off's
150 ps limit. A sink slew bound of 150 ps mended that for 0.17 mW. Larger
clusters (100 um) made the upper tree larger and cost 0.27 mW, and buf_2 as
the only leaf driver gave the same as leaving the choice to the tree builder.

Moving the output port buffers to their pins, which the hand-off models
need, cost 0.04 mW. The clock gates also took the partition's routed cell
area without spares from 440,280 to 432,017 um2, 61.4% of its free area
against the specification's 62%, so the partition came down by three rows
(331) and the top's strip went up by three (87), which keeps the outline.
On that floorplan the release run read 16.60 mW (below).

Top
---

Synthesis gated only 13 bits at the top (the reference table's read
register): it counted 196 bits with a late or untimed enable and took none
of the other registers with enables as candidates. A trial with the
partition's Liberty model in place of the black box, one with only the three
clocks as constraints, one without the crossing exceptions and one with a
power weight all gave the same 13 bits, while the merge alone, synthesized as
its own top, took 67 gates for 377 bits. The cause was not found. The top's
largest holding registers therefore got clock gates in the RTL, as the lane's
gates are written: the R register (response ID, response and the 128 data
bits, enabled by ``m_axi_rvalid``), the request FIFO (address, step and part,
168 bits, enabled on a push) and the merge's two-beat output buffer (160
bits, enabled on a store, which the workload never makes because the stream
is never stalled).

The top's trial runs found no complete sign-off run of the partition beside
them, so the sign-off command counted the partitions by their Liberty models,
which carry no internal power, and its figure is the top's own cells with
0.64 mW of its own SRAMs.

=============================================  ============  ==========  ==========  ==========
trial                                          own cells mW  clock       sequential  energy nJ
=============================================  ============  ==========  ==========  ==========
release 1.5 (with the partitions' 82.76 mW)    21.19         4.99        10.50       48,915
synthesis gating, buf_2 leaves, port buffers   21.08         5.19        10.36       48,660
and the RTL's gates at the top                 18.50         4.54        8.21        42,712
release 2.0 (with the partitions' 66.39 mW)    17.61         3.94        8.30        40,646
=============================================  ============  ==========  ==========  ==========

The three RTL gates took 2.58 mW of the top's own power. In the release run
the top's own cells drew 17.61 mW, 2.0 mW below the 19.6 mW left to them,
and the block 84.00 mW against 90.0 mW (the note "each ifp_partition counts
with the 16.6 mW of its own run"); the taller strip and the rebuilt
partitions moved the top's own figure by 0.9 mW from the last trial. In the
trials the clock tree at the top grew with the partition's output buffers at
the pins and the sink slew bound, and gave back the buf_2 leaves' gain.

Release 2.0
-----------

The release run (runs record "Release 2.0") gave these figures:

==============  ========  =========  ============  ==============
level           budget    power mW   energy nJ     against 1.5
==============  ========  =========  ============  ==============
ifp_partition   17.6 mW   16.60      38,317        -19.8%
ifp_top         90.0 mW   84.00      193,915       -19.2%
==============  ========  =========  ============  ==============

Not tried or not taken
----------------------

* The SRAMs' enables were not changed: every enable is a read or a write.
* The pass-through bus (6.24 mW at the top in release 1.5) was left as it
  is. Its wires must cross the block in two sensor_clk cycles whatever the
  data, and the workload drives it with random words.
* Operand isolation of the butterfly's multipliers was not tried; with the
  datapath gate the butterfly's inputs hold while the engine is idle.
* Drive strengths were not given back: repair sized 274 cells up in the
  partition of release 1.5, 0.82 mW with the cells it added, and the gates
  above made more than the budget asked.
* The gate trials of the partition's flow ran with the trial's own partition
  layout, and the fast corner was judged only on the release's layouts.
