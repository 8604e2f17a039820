The 140 MHz grade
=================

The 140 MHz grade holds core_clk at 7.142 ns with 0.215 ns of setup
uncertainty, on the same layout as the 130 MHz grade (specification, section
"Speed grades"). Before any change, release 2.0's routed layouts (commit
949da0b) were timed at that period, and the misses were sorted by class.

Release 2.0 at 7.142 ns
-----------------------

Sign-off's timing group at 140 MHz (``signoff run signoff/LEVEL_140.toml
--only timing`` on the release 2.0 build folder, with its partition views)::

  ifp_partition  setup -0.31541 ns, spec_ready to open_bursts[1]$_DFF_PP0_/D; 10 of 7259 endpoints miss, by 1.35 ns in all
  ifp_top        setup -0.11905 ns, u_merge.u_buffer.u_macro/B_DOUT[22] to u_merge.u_buffer.read_data[22]$_DFF_P_/D; 20 of 6160 endpoints miss, by 2.065 ns in all
  ifp_top        min_period -0.50076 ns, u_partition0/core_clk (the partition view's minimum period, 7.643 ns)

The same layouts on the kit's Liberty, by class (``scripts/path_classes.tcl``
at slow with 5% OCV and the 140 MHz constraints; every setup endpoint under
0.5 ns in one class, worst slack and count)::

  ifp_partition                    worst_ns     below   failing
  corner turn and pixel sums         -0.485       141        26
  input ports: spec_ready            -0.357         8         1
  butterfly and multipliers          -0.144        33         6
  phase rotation                     -0.133        95         6
  load and window                    -0.062        17         1
  scaling and output                  0.065         4         0
  input ports: others                 0.108         4         0
  SRAM read: corner-turn banks        0.129       128         0
  spectrum reader                     0.264         3         0
  input ports: beat bus               0.451         3         0

  ifp_top                          worst_ns     below   failing
  SRAM read: merge buffer            -0.139        32        20
  partition inputs                   -0.060         8         1
  return path and gather              0.127        82         0
  input ports: others                 0.186        84         0
  partition outputs                   0.221         3         0
  input ports: AXI read               0.227         4         0
  other                               0.269         2         0

The classes not listed (lane-bank, window-table and register-table reads,
the merge's logic, the output ports) had no endpoint under 0.5 ns. Flat,
both levels on the kit's Liberty (``scripts/check_flat_timing.tcl`` with the
140 MHz constraints): setup -0.426 ns between registers at slow, hold +0.066
ns at fast; through the partition pins the spectrum port had +0.240 ns, the
beat bus +0.373 ns and the reset and status group +0.023 ns.

What each class misses, and why:

======================  ===========  ============================================
class                   worst (kit)  cause
======================  ===========  ============================================
pixel sums              -0.485 ns    a 70-bit ripple-carry sum behind the beat
                                     register, and a size-1 inverter driving
                                     177 fF (0.82 ns) that repair left at 130 MHz
spec_ready input        -0.357 ns    a 0.596 ns hold delay cell on the input and
                                     a nand2b_2 driving 184 fF (0.83 ns); the
                                     flat arrival leaves +0.240 ns, so the 4.0 ns
                                     budget is not what binds it
butterfly, rotation     -0.144 ns    sized for 7.692 ns; depth unchanged
merge buffer read       -0.139 ns    6.56 ns from clock to data at slow (6.91 ns
                                     with OCV) and 0.32 ns setup at a scan flop,
                                     with the memory 0.05 ns ahead of its capture
                                     registers after routing
partition inputs        -0.060 ns    sized for 7.692 ns
partition view          -0.50 ns     the view's minimum period is the partition's
                                     own worst path on the kit's Liberty
======================  ===========  ============================================

No class needs a register stage: every miss is under 7% of the period, and
each is either sizing and wiring that the flow had no reason to do at 130 MHz
or the merge buffer's clock lead. So the RTL, frozen, was left as it is, the
port budgets were left as they are, and the flow was set to close at 7.142 ns.

Changes
-------

The flow's functional constraints are the 140 MHz grade's, at both levels.
The merge buffer's clock walks up the tree until it is at most 0.48 ns ahead
of its capture registers, and its own buffer at global routing takes the
largest lead within 0.6 ns; the specification derives that limit (section
"Speed grades"). The register table's read (4.99 ns) needs no lead, and is
not advanced. The partition keeps 0.3 ns in hand at global routing, since
detailed routes cost its deep paths up to 0.39 ns against the estimate.

Two faults of the flow showed on the way and were mended at their cause. A
clock cell that the clock-layer alignment holds could land inside a spare's
padding, which failed the top's placement check after global routing. Hold
repair in the routed ECO shifted a clock leaf buffer along its row to make
room, under the kept wires of its upper clock net, which then stayed open
and failed extraction; the cells on the upper clock nets are now locked
while the ECO repairs.

Trials
------

Each trial ran the flow from synthesis in the development build folder at an
uncommitted state; the last is commit 25d2bd7. Sign-off figures are its
timing group at each grade.

=====  ===================================  ==============================================
trial  state                                result
=====  ===================================  ==============================================
1      140 MHz constraints only; memory     partition routed (ECO -0.000 ns, kit); top's
       leads as before                      global route failed its placement check (a
                                            held clock cell in a spare's padding)
2      padding mended; leads within 0.48    sign-off at 140 MHz: partition +0.006 ns, top
       (top) and 0.4 ns                     -0.027 ns (merge buffer, 0.316 ns ahead) and
                                            the partition view's minimum period -0.001 ns
3      merge buffer within 0.6 ns,          partition ECO failed: clock net left open
       partition within 0.5 ns and 0.3 ns   after hold repair moved its leaf buffer
       in hand
4      kept cells put back after repair     placement check failed (a new cell off its
                                            row); dropped
5      clock cells locked during repair     sign-off: partition +0.092 ns, top +0.247 ns;
                                            the register table 0.69 ns ahead (0.815 ns
                                            before its buffer)
6      buffers in series to bring a         register table 0.431 ns ahead at global route,
       memory back within its limit         0.530 ns at the end; sign-off found the two
                                            new nets without parasitics; dropped
7      register table not advanced          sign-off: partition +0.092 ns, top +0.201 ns
       (commit 25d2bd7)                     at 140 MHz; +0.626 and +0.735 ns at 130 MHz
=====  ===================================  ==============================================

The first well-founded attempt closed the grade; no second or third attempt
at another cause was needed. Trial 7's final database puts the merge buffer
0.643 ns ahead of its capture registers and the register table 0.042 ns
behind (flow's timing at slow, ``reports/memory_clocks_eco.rpt``), and the
partition's memories 0.367 to 0.483 ns ahead.

After the change, at 140 MHz on the kit's Liberty (``make path-classes
GRADE=_140``, trial 7)::

  ifp_partition                    worst_ns     below   failing
  butterfly and multipliers           0.071        25         0
  SRAM read: corner-turn banks        0.080       128         0
  input ports: others                 0.159         2         0
  corner turn and pixel sums          0.192        70         0
  phase rotation                      0.204        59         0

  ifp_top                          worst_ns     below   failing
  partition outputs                   0.125         4         0
  SRAM read: merge buffer             0.241        32         0
  partition inputs                    0.309         5         0

The release run of both grades on this flow is in the runs record "Release
3.0".
