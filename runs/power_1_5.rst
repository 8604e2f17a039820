Power of release 1.5
====================

At sign-off the block draws 103.95 mW at the typical corner (typ_1p20V_25C,
functional mode) while the testbench's sustained workload runs it at 505
rows/s. The four partitions take 82.76 mW (20.69 mW each) and the top's own
cells 21.19 mW. The figures are those of release 1.5's ``make signoff`` at
commit 34779ff, read from its sign-off run folders of the partition and of the
base top (revision 0x01). The run of the metal-only change (revision 0x02)
gives 104.01 mW, and the 0.06 mW more of its top is 0.028 mW in the used
spare cells and the rest in rerouted nets. Its tables are not given here.

The sign-off command ran the timer on the final layout with typical
parasitics and took the activity of every pin from the workload test
(test=workload, seed 1) on the final netlist. That run loads the tables,
gathers all of row 0 and two groups of each partition in row 1, and ends
with a core reset, so 8% of its 2.31 ms comes before the scene starts. The
simulation has no cell delays, so glitch power is left out. The stream takes
every beat (``m_axis_tready`` stays high), the frame store answers in 4 to
160 cycles, and the bench drives a new random word onto ``sensor_in`` every
sensor_clk cycle. Lines from the reports:

::

  ifp_partition  total: 20.69 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
  ifp_partition  annotated: 100 % (at least 95), of 94316 pins
  ifp_top        total: 103.9 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
  ifp_top        annotated: 100 % (at least 95), of 50489 pins
  ifp_top        note: each ifp_partition counts with the 20.69 mW of its own run

The top's internal, switching and leakage figures cover its own cells only
(21.19 mW together), while its clock, sequential, combinational and macro
figures add up to the whole block, with the partitions in macro power. Every
SRAM figure below rests on the kit's typical-only SRAM model and is an
estimate.

Where the power goes
--------------------

In the partition the butterfly takes 4.39 mW, the clock trees 4.30 mW and
the two lane banks 3.68 mW. The cordic (1.78 mW), the rest of the transform
engine (1.53 mW) and the corner turn with its two SRAMs (1.46 mW) follow.
Internal power is 78% of the total, and the flops alone take 8.91 mW of it.
The lane's pipeline gate (u_pipe_gate, enable duty 0.183) already holds the
cordic, most of the reader, the scale and the output, and the load gate
(0.149) holds the load.
The butterfly and the transform engine run on the root tree.

At the top the sensor pipe and its bus take 6.24 mW, 29% of the top's own
part, of which 4.08 mW is switching on the 3.9 mm crossing and in the
buffers that repair put along it. The clock trees take 4.86 mW, the merge
2.78 mW and its buffer 0.60 mW, the gather 2.60 mW, the return path 1.34
mW, the register port 1.07 mW, the group queues 0.82 mW and the ID table
0.52 mW.

The SRAMs are enabled only to read or to write. MEN duty equals REN plus
WEN duty on every port (lane banks 0.715 = 0.358 + 0.357, corner-turn banks
0.104 = 0.074 + 0.031), so no access is wasted. The lane banks are accessed
in 72% of the cycles because the transforms keep them busy.

Clocking of the registers
-------------------------

Of the partition's 3,404 flops, 2,191 stand behind its five clock gates and
1,213 are clocked every cycle. Those are the butterfly (398), the transform
engine (246), the corner turn (185, of which 128 are the bank read
registers), the beat input register (137), the spectrum port (74), the lane
bank read registers (64), the reader (48), the window table (41) and the
lane and partition control (20). Of the 1,213, 158 hold (D changes in under
1% of the cycles) and 706 change in under 10%. The SRAM read registers load
every cycle by design, to keep an enable multiplexer out of the read path,
but a corner-turn bank is read in 7% of the cycles, a lane bank in 36% and
the window table in 15%.

Of the top's 2,643 flops, 776 are gated. These are the ID table's 640 entry
bits behind 64 gates (enable duty 0.001 to 0.002) and the 136-bit steering
register behind u_steer_gate (0.123). Of the 1,867 clocked every cycle,
1,146 hold: the group queues (164), most of the gather (353, among them the
request queue's 168 bits and fill_row), most of the merge (294), and the
register port (256, its configuration and status registers on core_clk and
its handshake registers on reg_clk). The merge's two-beat output buffer
(buffer_data and buffer_user, 160 flops) never loads in this workload,
because it only fills while ``m_axis_tready`` is low.

The sign-off command gives a holding flop on core_clk about 5.1 uW, against
the 2.79 uW that the Liberty's clock-pin energy gives at 130 MHz. The
estimates of what could be recovered below use the Liberty's energies and the
leaf share of the clock tree (1.82 uW a sink in the partition, 1.85 uW at the
top), which puts a holding flop on core_clk at about 2.79 + 1.82 = 4.6 uW.
The project takes the command's figures as the measure and has not looked
into its power model.

The return path and the pass-through bus
----------------------------------------

Each bit of ``m_axi_rdata`` toggles 0.042 times a cycle (5.5 M/s), since a
beat arrives in 12.3% of the cycles and the bench holds the data between
beats. The R register (128 response_data flops) is clocked every cycle. The
steering register (beat_data and beat_step, the 136 bits that fan out to the
four partitions) loads only on a beat and toggles 0.34 a bit each time. The
return path at the top takes 1.34 mW, 0.47 mW of it switching on the nets
along the strip. Every partition's beat input register (137 flops) is
clocked every cycle and takes every beat of all four partitions, although
its own beats come in 3.1% of the cycles (beat_valid duty 0.031). The four
input registers take 4 x 0.73 = 2.91 mW with their input buffers.

The pass-through bus toggles 0.5 a bit every sensor_clk cycle, 50 M/s on
each of its 132 bits, as the bench drives random words. Its 264 flops take
1.73 mW internal and the unit 6.24 mW. Real sensor data are correlated from
frame to frame, so this is an upper figure for that term.

Clock trees and repair
----------------------

The partition has 764 clock buffers (630 at the leaves, 134 above) for
3,414 sinks (3,404 flops, 5 SRAMs and 5 clock gates). The core_clk tree
drives 1,223 sinks from 240 leaf buffers, 5.1 a buffer. Its leaves take
1.17 mW internal and 1.06 mW switching, and its upper levels 0.69 mW and
0.71 mW. The top's core_clk leaves carry 5.7 sinks a buffer, and its
seven-buffer trunk to the partitions takes 0.32 mW. The tree builder is
given a cluster size of 8 and a cluster diameter of 60 um, and the Liberty's
fanout limit is 8.

Repair added 3,811 cells in the partition (2,698 rebuffer, 597 hold, 218
fanout, 176 input, 83 load_slew and 39 output cells) and sized 274 cells up
and 166 down against the synthesized netlist. Of the added cells, 1,314 sit
on constant nets (the tie-high fan-out to the RESET_B pins of flops without
reset, scan enable and test mode) and draw no power. The added and resized
cells take 0.82 mW. At the top repair added 4,735 cells and sized 98 up, and
they take 4.94 mW, most of it in the buffers along the sensor bus and the
return path.

What could be recovered
-----------------------

The figures are rough estimates for the whole block, from the Liberty's
energies and this one workload. A gate is assumed to open at twice a
register's D toggle share, because a data bit changes in about half of its
loads. They leave out the gates' own cost, about 1.9 uW a gate (0.0149 pJ a
cycle), or some 0.8 mW for one gate per 16 of the 6,719 flops now clocked
every cycle.

====  ==========================================================  ==============
rank  item                                                        block (mW)
====  ==========================================================  ==============
1     clock gating of the transform engine and butterfly (644     4.2 to 7.3
      flops a partition), from the 35% of the pair period in
      which the engine is idle to the load rate estimate
2     clock gating of the top's holding and low-activity          6.9
      registers (gather 2.1, merge 2.1 of which 0.7 is the
      two-beat buffer, register port 0.9, group queues 0.8,
      R register 0.6, ID table 0.4)
3     clock gating of the remaining partition registers (lane     4.1
      bank and window read registers, spectrum port, reader,
      window table, control, 4 x 1.02)
4     clock gating of the corner-turn bank read registers and     3.2
      the corner turn's other every-cycle flops (4 x 0.81)
5     clock gating of the partitions' beat input registers        2.3
      with beat_valid (4 x 137 flops at duty 0.031)
6     fuller clock tree leaves, 7.5 instead of 5.1 to 5.7 sinks   about 1.8
      a buffer (a third fewer leaf buffers, whose internal
      power is 4 x 1.17 + 1.40 mW)
7     hold buffers (597 in a partition, 291 at the top)           at most 0.3
====  ==========================================================  ==============

The flops that hold (D under 1%) make up 7.9 mW of items 1 to 5 (4 x 0.73 mW
in the partitions and 4.98 mW at the top). The sensor bus (6.24 mW) is not
on the list, because its wires must cross the block in two sensor_clk
cycles whatever the data, and its figure falls with the real data's
activity.

Not checked
-----------

* No run was made with any change, so every recovered figure is an estimate
  from this run's activity. The load duty of a register comes from its D
  toggle rate and not from its enable net, which was not traced.
* The slow and fast corners and the shift mode were not analysed.
* Combinational cells are given to the unit of the nearest flop, clock gate
  or SRAM through the netlist (first the cells whose data they reach, then
  those that feed them), so the split between two units that meet is
  approximate.
* Glitch power is left out, since the activity has no cell delays.

Partition tables
----------------

The tables of this section were written by ``scripts/power_breakdown.py``
from the partition's sign-off run folder of release 1.5's ``make signoff``
at commit 34779ff, with
``python3 scripts/power_breakdown.py build/signoff_runs/ifp_partition
build/ifp_partition/synth/synth.v`` in that run's build folder.

.. table:: ifp_partition, power by kind

   ===================  ======  ==========
   figure               mW      % of total
   ===================  ======  ==========
   power                20.690  100.0
   internal power       16.126  77.9
   switching power      4.557   22.0
   leakage power        0.007   0.0
   clock power          4.308   20.8
   sequential power     9.435   45.6
   combinational power  2.899   14.0
   macro power          4.048   19.6
   ===================  ======  ==========

.. table:: ifp_partition, workload

   ===========================  ===========
   figure                       value
   ===========================  ===========
   workload (ns)                2,308,622.9
   workload energy (nJ)         47,766
   rows per second (bench)      505
   this level's instances (mW)  20.690
   ===========================  ===========

.. table:: ifp_partition, power by unit

   ==================================  ======  =====  ===========  ============  ========  ==================
   unit                                cells   flops  internal mW  switching mW  total mW  % of level's cells
   ==================================  ======  =====  ===========  ============  ========  ==================
   corner turn SRAM A (512x64)         1       0      0.164        0.001         0.165     0.8
   corner turn SRAM B (512x64)         1       0      0.162        0.001         0.163     0.8
   corner turn                         2,940   633    1.018        0.111         1.130     5.5
   lane bank 0 SRAM (256x32)           1       0      1.838        0.003         1.841     8.9
   lane bank 1 SRAM (256x32)           1       0      1.831        0.003         1.834     8.9
   lane bank ports                     703     64     0.419        0.178         0.597     2.9
   butterfly                           5,741   398    3.129        1.257         4.387     21.2
   fft engine less butterfly           1,138   246    1.310        0.223         1.534     7.4
   cordic                              5,492   940    1.439        0.337         1.777     8.6
   reader                              2,490   436    0.699        0.121         0.821     4.0
   load                                2,953   200    0.221        0.080         0.301     1.5
   scale                               1,122   138    0.213        0.053         0.267     1.3
   output                              281     77     0.081        0.013         0.094     0.5
   lane control                        130     15     0.071        0.000         0.071     0.3
   window table SRAM (256x16)          1       0      0.045        0.000         0.045     0.2
   window table                        257     41     0.220        0.002         0.222     1.1
   spectrum port                       294     74     0.356        0.019         0.374     1.8
   beat input register                 618     137    0.682        0.046         0.728     3.5
   partition control                   36      5      0.028        0.000         0.028     0.1
   clock gates                         5       0      0.010        0.001         0.012     0.1
   clock trees                         764     0      2.191        2.105         4.297     20.8
   scan chain buffers                  96      0      0.002        0.003         0.004     0.0
   reset, scan enable and tie fan-out  1,314   0      0.000        0.000         0.000     0.0
   port feedthroughs                   1       0      0.000        0.000         0.000     0.0
   spare cells                         540     30     0.000        0.000         0.000     0.0
   fill, decap and antenna cells       34,274  0      -0.000       0.000         0.000     0.0
   total                               61,194  3,434  16.126       4.557         20.690    100.0
   ==================================  ======  =====  ===========  ============  ========  ==================

.. table:: ifp_partition, SRAM ports (duty, M toggles/s)

   ==================================  ============  ============  ============  ==============  ===========
   SRAM port                           MEN           REN           WEN           pJ read, write  internal mW
   ==================================  ============  ============  ============  ==============  ===========
   g_lane[0].u_lane.u_bank0.u_macro A  0.715, 31.25  0.358, 49.00  0.357, 50.49  26.0, 33.4      1.838
   g_lane[0].u_lane.u_bank1.u_macro A  0.713, 31.37  0.356, 49.00  0.357, 50.61  26.0, 33.4      1.831
   u_corner_turn.u_bank_a.u_macro A    0.104, 2.62   0.074, 0.06   0.031, 2.56   68.9, 80.0      0.164
   u_corner_turn.u_bank_b.u_macro A    0.103, 2.62   0.073, 0.06   0.031, 2.56   68.9, 80.0      0.162
   u_window.u_table.u_macro A          0.147, 0.34   0.146, 0.12   0.001, 0.22   14.2, 18.5      0.045
   ==================================  ============  ============  ============  ==============  ===========

.. table:: ifp_partition, flops by clock

   =========================  =====  ===========  =====  ================  =======================  ===========  =======================  ==================  =================  ===========
   unit                       flops  every cycle  gated  gate enable duty  every cycle, D under 1%  D under 10%  D under 1%, internal mW  gating estimate mW  of it, D under 1%  internal mW
   =========================  =====  ===========  =====  ================  =======================  ===========  =======================  ==================  =================  ===========
   corner turn                633    185          448    0.000 to 0.015    39                       181          0.198                    0.812               0.179              0.981
   lane bank ports            64     64           0      -                 0                        0            0.000                    0.204               0.000              0.357
   butterfly                  398    398          0      -                 2                        4            0.013                    0.868               0.009              2.612
   fft engine less butterfly  246    246          0      -                 27                       204          0.130                    0.950               0.124              1.253
   cordic                     940    0            940    0.183             0                        0            0.000                    0.000               0.000              1.293
   reader                     436    48           388    0.183             25                       45           0.131                    0.209               0.115              0.643
   load                       200    0            200    0.149             0                        0            0.000                    0.000               0.000              0.196
   scale                      138    0            138    0.183             0                        0            0.000                    0.000               0.000              0.188
   output                     77     0            77     0.183             0                        0            0.000                    0.000               0.000              0.078
   lane control               15     15           0      -                 15                       15           0.071                    0.069               0.069              0.071
   window table               41     41           0      -                 38                       41           0.203                    0.188               0.175              0.218
   spectrum port              74     74           0      -                 7                        74           0.032                    0.327               0.032              0.351
   beat input register        137    137          0      -                 0                        137          0.000                    0.578               0.000              0.645
   partition control          5      5            0      -                 5                        5            0.028                    0.023               0.023              0.028
   total                      3,404  1,213        2,191                    158                      706          0.805                    4.227               0.726              8.914
   =========================  =====  ===========  =====  ================  =======================  ===========  =======================  ==================  =================  ===========

.. table:: ifp_partition, clock tree buffers

   ============================  =====  =======  ============================  ====================  ===========  ============
   tree                          level  buffers  cells                         sinks                 internal mW  switching mW
   ============================  =====  =======  ============================  ====================  ===========  ============
   core_clk                      upper  57       15 buf_16, 1 buf_4, 41 buf_8  -                     0.686        0.710
   core_clk                      leaf   240      1 buf_16, 237 buf_4, 2 buf_8  1,223 (5.1 a buffer)  1.167        1.055
   g_lane[*].u_lane.u_load_gate  upper  7        2 buf_16, 5 buf_8             -                     0.013        0.010
   g_lane[*].u_lane.u_load_gate  leaf   34       32 buf_4, 2 buf_8             200 (5.9 a buffer)    0.026        0.023
   g_lane[*].u_lane.u_pipe_gate  upper  41       7 buf_16, 34 buf_8            -                     0.084        0.079
   g_lane[*].u_lane.u_pipe_gate  leaf   233      233 buf_4                     1,543 (6.6 a buffer)  0.204        0.218
   u_corner_turn.u_means_gate    upper  5        1 buf_16, 4 buf_8             -                     0.000        0.000
   u_corner_turn.u_means_gate    leaf   22       22 buf_4                      64 (2.9 a buffer)     0.000        0.000
   u_corner_turn.u_sum_gate_0    upper  11       2 buf_16, 9 buf_8             -                     0.002        0.002
   u_corner_turn.u_sum_gate_0    leaf   51       51 buf_4                      192 (3.8 a buffer)    0.004        0.003
   u_corner_turn.u_sum_gate_1    upper  13       2 buf_16, 11 buf_8            -                     0.002        0.002
   u_corner_turn.u_sum_gate_1    leaf   50       50 buf_4                      192 (3.8 a buffer)    0.004        0.003
   all trees                            764                                    3,414                 2.191        2.105
   ============================  =====  =======  ============================  ====================  ===========  ============

.. table:: ifp_partition, clock pin energy at a clock slew of 54 ps

   ======================================================================  ==============
   figure                                                                  value
   ======================================================================  ==============
   sg13g2_sdfrbpq_1 CLK with D = Q, rising and falling edge (pJ)           0.0108, 0.0107
   151 sg13g2_sdfrbpq_1 on core_clk with D under 1%, sign-off (uW a flop)  5.10
   the same, Liberty with D = Q (uW a flop)                                2.79
   core_clk leaf buffers and nets, per sink (uW)                           1.82
   sg13g2_slgcp_1 CLK, each cycle (pJ)                                     0.0149
   ======================================================================  ==============

.. table:: ifp_partition, wide buses

   ===================  ====  =================  ===============  ==================  =================  ===================
   bus                  bits  M toggles/s a bit  toggles a cycle  clock (M cycles/s)  flops internal mW  Q nets switching mW
   ===================  ====  =================  ===============  ==================  =================  ===================
   beat_data port       128   5.464              0.042            -                   -                  -
   beat input register  128   5.464              0.042            130.0               0.599              0.031
   ===================  ====  =================  ===============  ==================  =================  ===================

.. table:: ifp_partition, cells that repair added or resized

   =======================  =====  ================  ==============================================  ===============================================  ========
   kind                     cells  on constant nets  main cells                                      most power in                                    total mW
   =======================  =====  ================  ==============================================  ===============================================  ========
   sized down               166    0                 40 inv_1, 34 a21o_1, 23 a21oi_1                 butterfly, cordic                                0.048
   sized up                 274    0                 85 inv_2, 56 nand2_2, 28 a21o_2                 butterfly, load                                  0.081
   added, fanout*           218    9                 200 buf_1, 16 buf_2, 1 buf_4                    butterfly, fft engine less butterfly             0.103
   added, hold*             597    3                 344 buf_1, 181 dlygate4sd3_1, 38 dlygate4sd1_1  beat input register, lane bank ports             0.065
   added, input*            176    0                 176 buf_4                                       beat input register, window table                0.022
   added, load_slew*        83     21                30 buf_4, 23 buf_1, 20 buf_2                    corner turn, reset, scan enable and tie fan-out  0.016
   added, output*           39     0                 39 buf_4                                        spectrum port, port feedthroughs                 0.010
   added, rebuffer*         2,698  1,281             1509 buf_1, 891 inv_1, 142 buf_2                butterfly, fft engine less butterfly             0.481
   synthesis cells removed  851    -                 389 buf_2, 312 inv_1, 81 buf_1                  -                                                -
   total added or resized   4,251  1,314                                                                                                              0.824
   =======================  =====  ================  ==============================================  ===============================================  ========


Top tables
----------

The tables of this section were written by ``scripts/power_breakdown.py``
from the base top's sign-off run folder of release 1.5's ``make signoff`` at
commit 34779ff, with ``python3 scripts/power_breakdown.py
build/signoff_runs/ifp_top build/ifp_top/synth/synth.v`` in that run's build
folder.

.. table:: ifp_top, power by kind

   ===================  =======  ==========
   figure               mW       % of total
   ===================  =======  ==========
   power                103.949  100.0
   internal power       13.547   13.0
   switching power      7.636    7.3
   leakage power        0.004    0.0
   clock power          4.987    4.8
   sequential power     10.496   10.1
   combinational power  5.069    4.9
   macro power          83.397   80.2
   ===================  =======  ==========

.. table:: ifp_top, workload

   ========================================  ===========
   figure                                    value
   ========================================  ===========
   workload (ns)                             2,308,622.9
   workload energy (nJ)                      239,979
   rows per second (bench)                   505
   this level's instances (mW)               21.188
   4 partitions, total less this level (mW)  82.761
   one partition (mW)                        20.690
   macro power less the partitions (mW)      0.636
   ========================================  ===========

.. table:: ifp_top, power by unit

   ==================================  ======  =====  ===========  ============  ========  ==================
   unit                                cells   flops  internal mW  switching mW  total mW  % of level's cells
   ==================================  ======  =====  ===========  ============  ========  ==================
   sensor pipe and bus                 917     264    2.155        4.081         6.237     29.4
   return path                         1,856   278    0.877        0.465         1.342     6.3
   registration table SRAM (256x16)    1       0      0.033        0.000         0.033     0.2
   ID table                            1,261   721    0.495        0.027         0.523     2.5
   group queues                        741     164    0.821        0.000         0.821     3.9
   gather                              2,516   474    2.495        0.099         2.595     12.2
   merge buffer SRAM (2P 512x32)       1       0      0.601        0.001         0.603     2.8
   merge                               2,602   476    2.528        0.250         2.779     13.1
   register port                       1,263   260    1.054        0.013         1.067     5.0
   reset synchronizers                 16      6      0.023        0.000         0.023     0.1
   clock gates                         65      0      0.128        0.001         0.129     0.6
   clock trees                         611     0      2.317        2.541         4.858     22.9
   scan chain buffers                  111     0      0.005        0.040         0.046     0.2
   reset, scan enable and tie fan-out  1,041   0      0.000        0.000         0.000     0.0
   port feedthroughs                   324     0      0.014        0.117         0.131     0.6
   spare cells                         1,248   52     0.000        0.000         0.000     0.0
   fill, decap and antenna cells       60,398  0      -0.000       0.000         0.000     0.0
   total                               74,972  2,695  13.547       7.636         21.188    100.0
   ==================================  ======  =====  ===========  ============  ========  ==================

.. table:: ifp_top, SRAM ports (duty, M toggles/s)

   ==============================  ============  ============  ============  ==============  ===========
   SRAM port                       MEN           REN           WEN           pJ read, write  internal mW
   ==============================  ============  ============  ============  ==============  ===========
   u_gather.u_reg_table.u_macro A  0.124, 10.78  0.123, 10.56  0.001, 0.22   14.2, 18.5      0.033
   u_merge.u_buffer.u_macro A      0.232, 30.16  0.000, 0.00   0.232, 30.16  36.0, 42.3      0.601
   u_merge.u_buffer.u_macro B      0.232, 0.47   0.232, 0.47   0.000, 0.00   36.0, 42.3      0.601
   ==============================  ============  ============  ============  ==============  ===========

.. table:: ifp_top, flops by clock

   ===================  =====  ===========  =====  ================  =======================  ===========  =======================  ==================  =================  ===========
   unit                 flops  every cycle  gated  gate enable duty  every cycle, D under 1%  D under 10%  D under 1%, internal mW  gating estimate mW  of it, D under 1%  internal mW
   ===================  =====  ===========  =====  ================  =======================  ===========  =======================  ==================  =================  ===========
   sensor pipe and bus  264    264          0      -                 0                        0            0.000                    0.001               0.000              1.732
   return path          278    142          136    0.123             3                        142          0.017                    0.603               0.014              0.800
   ID table             721    81           640    0.001 to 0.002    70                       80           0.341                    0.366               0.322              0.488
   group queues         164    164          0      -                 164                      164          0.821                    0.759               0.759              0.821
   gather               474    474          0      -                 353                      463          1.841                    2.135               1.631              2.471
   merge                476    476          0      -                 294                      452          1.548                    2.100               1.360              2.469
   register port        260    260          0      -                 256                      260          1.048                    0.880               0.877              1.052
   reset synchronizers  6      6            0      -                 6                        6            0.023                    0.017               0.017              0.023
   total                2,643  1,867        776                      1,146                    1,567        5.638                    6.862               4.979              9.858
   ===================  =====  ===========  =====  ================  =======================  ===========  =======================  ==================  =================  ===========

.. table:: ifp_top, clock tree buffers

   ================================================  =====  =======  ============================  ====================  ===========  ============
   tree                                              level  buffers  cells                         sinks                 internal mW  switching mW
   ================================================  =====  =======  ============================  ====================  ===========  ============
   core_clk                                          trunk  7        7 buf_16                      -                     0.135        0.189
   core_clk                                          upper  68       6 buf_16, 32 buf_4, 30 buf_8  -                     0.559        0.697
   core_clk                                          leaf   279      264 buf_4, 15 buf_8           1,581 (5.7 a buffer)  1.399        1.417
   sensor_clk                                        upper  6        1 buf_16, 5 buf_8             -                     0.052        0.042
   sensor_clk                                        leaf   34       34 buf_4                      266 (7.8 a buffer)    0.126        0.150
   reg_clk                                           upper  5        1 buf_16, 4 buf_8             -                     0.011        0.008
   reg_clk                                           leaf   17       17 buf_4                      88 (5.2 a buffer)     0.016        0.014
   u_gather.u_id_table.g_entry[*].u_gate (64 gates)  upper  9        8 buf_16, 1 buf_8             -                     0.000        0.000
   u_gather.u_id_table.g_entry[*].u_gate (64 gates)  leaf   161      157 buf_4, 4 buf_8            640 (4.0 a buffer)    0.001        0.001
   u_gather.u_steer_gate                             upper  5        1 buf_16, 4 buf_8             -                     0.007        0.008
   u_gather.u_steer_gate                             leaf   20       20 buf_4                      136 (6.8 a buffer)    0.012        0.014
   all trees                                                611                                    2,715                 2.317        2.541
   ================================================  =====  =======  ============================  ====================  ===========  ============

.. table:: ifp_top, clock pin energy at a clock slew of 63 ps

   =======================================================================  ==============
   figure                                                                   value
   =======================================================================  ==============
   sg13g2_sdfrbpq_1 CLK with D = Q, rising and falling edge (pJ)            0.0107, 0.0107
   1043 sg13g2_sdfrbpq_1 on core_clk with D under 1%, sign-off (uW a flop)  5.23
   the same, Liberty with D = Q (uW a flop)                                 2.76
   core_clk leaf buffers and nets, per sink (uW)                            1.85
   sensor_clk leaf buffers and nets, per sink (uW)                          1.04
   reg_clk leaf buffers and nets, per sink (uW)                             0.34
   sg13g2_slgcp_1 CLK, each cycle (pJ)                                      0.0148
   =======================================================================  ==============

.. table:: ifp_top, wide buses

   =============================  ====  =================  ===============  ==================  =================  ===================
   bus                            bits  M toggles/s a bit  toggles a cycle  clock (M cycles/s)  flops internal mW  Q nets switching mW
   =============================  ====  =================  ===============  ==================  =================  ===================
   m_axi_rdata port               128   5.465              0.042            -                   -                  -
   R register (response_data)     128   5.465              0.042            130.0               0.599              0.011
   steering register (beat_data)  128   5.464              0.342            16.0                0.119              0.020
   steering register (beat_step)  8     7.391              0.463            16.0                0.008              0.001
   sensor_in port                 132   50.002             0.500            -                   -                  -
   first stage                    132   50.001             0.500            100.0               0.853              0.080
   second stage (sensor_out)      132   50.001             0.500            100.0               0.879              0.462
   =============================  ====  =================  ===============  ==================  =================  ===================

.. table:: ifp_top, cells that repair added or resized

   =======================  =====  ================  ==============================================  ======================================  ========
   kind                     cells  on constant nets  main cells                                      most power in                           total mW
   =======================  =====  ================  ==============================================  ======================================  ========
   sized up                 98     2                 34 inv_2, 20 nand2_2, 20 a21oi_2                merge, gather                           0.020
   sized down               8      0                 2 nor2b_1, 1 and2_1, 1 nor4_1                   merge, register port                    0.001
   added, fanout*           184    55                171 buf_1, 9 buf_2, 3 buf_4                     ID table, merge                         0.013
   added, hold*             291    0                 139 dlygate4sd3_1, 125 buf_1, 15 dlygate4sd1_1  return path, merge                      0.031
   added, input*            338    3                 338 buf_4                                       sensor pipe and bus, return path        0.584
   added, load_slew*        897    44                424 buf_2, 217 buf_4, 131 buf_1                 sensor pipe and bus, return path        1.560
   added, max_cap*          91     10                51 buf_1, 35 buf_2, 4 buf_4                     sensor pipe and bus, merge              0.054
   added, max_length*       59     1                 28 buf_2, 26 buf_1, 3 buf_4                     sensor pipe and bus, merge              0.092
   added, output*           287    0                 287 buf_4                                       sensor pipe and bus, port feedthroughs  0.822
   added, rebuffer*         2,588  923               1362 buf_1, 386 buf_2, 305 inv_1                sensor pipe and bus, return path        1.764
   synthesis cells removed  466    -                 341 buf_2, 78 buf_1, 27 buf_4                   -                                       -
   total added or resized   4,841  1,038                                                                                                     4.942
   =======================  =====  ================  ==============================================  ======================================  ========
