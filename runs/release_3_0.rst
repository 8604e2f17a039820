Release 3.0
===========

Release 3.0 is commit fdb21dc: one layout of each level, closed at 140 MHz
and signed off at 130 MHz and at 140 MHz (specification, section "Speed
grades"). The RTL is release 2.0's. The flow closes at 7.142 ns on the kit's
Liberty (runs record "The 140 MHz grade"), the merge buffer's clock leads its
capture registers by up to 0.7 ns, and the top's TopMetal1 straps stop 3.2 um
short of the partitions, over whose TopMetal1 fill they had run on two of
them (a fault found by the own Magic check, checks section "Magic at the
top"). The outline, floorplan, spare plan and port budgets are release 2.0's.

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at fdb21dc, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=0-7 THREADS=8``, then ``make views``,
                        then ``signoff run ... --release`` for each level and grade
time                    17:21:16 to 18:32:36 UTC on 2026-12-25 (71 min 20 s) for
                        ``make signoff``; ``make views`` about 2 minutes
make signoff            exit 2: every step passed but ``make check-targets``,
                        whose one failed item is the top's utilization, listed
                        in signoff/pending
make views              exit 0; the model check passed all 12 items at each grade
======================  ==========================================================

Two earlier starts were stopped or set aside. One at c651780 ran to the end
(sign-off PASS at both levels and grades, 79 minutes); its layouts served the
records while the views' 140 MHz constraints were mended (bd0fb1a, the
grade's suffix had run into a shell variable), and the memory report gained
its inputs' slack (042d754). One at 5efafec was stopped in
the top's sign-off when the Magic check found the TopMetal1 fault. The
partition's GDS of the c651780 run and of this run are identical
(sha256 aa9637a8...), since the fault's fix touches only the top.

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_partition_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_140: 30 passed; not applicable: frozen, rebuilt, faults, record

  ifp_partition_140  setup/func/slow_1p08V_125C  0.092072 ns (at least 0), u_corner_turn.u_bank_b.u_macro/A_DOUT[5] to u_corner_turn.u_bank_b.read_data[5]$_DFF...
  ifp_top_140        setup/func/slow_1p08V_125C  0.1765 ns (at least 0), u_gather.beat_data[13]$_DFF_P_/Q to u_partition0/beat_data[13]
  ifp_top_140        min_period/func/slow_1p08V_125C  0.07145 ns (at least 0), u_partition0/core_clk
  ifp_partition_140  power  18.03 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
                            the workload test=workload,seed=1 runs core_clk at 7.142 ns, and the mode func signs it off at 7.142 ns
  ifp_top_140        power  note: each ifp_partition counts with the 18.03 mW of its own run
  ifp_top_140        goals  die_area_um2: 6.2418e+06 (at most 6.25e+06); rows_per_s: 543.91 (at least 535); power_mw: 91.066 (at most 96.9)
  ifp_top            goals  die_area_um2: 6.2418e+06 (at most 6.25e+06); bench_frames_per_s: 505 (at least 395); power_mw: 85.458 (at most 90)
  ifp_partition      power  16.84 mW; the workload runs core_clk at 7.692 ns, and the mode func signs it off at 7.692 ns

==========================  =============  =============  =============  =============  =============
figure                      partition 2.0  partition 3.0  partition 3.0  top 3.0        top 3.0
                            130 MHz        130 MHz        140 MHz        130 MHz        140 MHz
==========================  =============  =============  =============  =============  =============
period_core_clk_ns          7.692          7.692          7.142          7.692          7.142
setup slack (func, slow)    +0.219 ns      +0.626 ns      +0.092 ns      +0.711 ns      +0.177 ns
hold slack                  +0.099 ns      +0.100 ns      +0.100 ns      +0.085 ns      +0.085 ns
clock skew, port skew (ns)  0.252, 0.170   0.277, 0.189   0.277, 0.189   0.188, 0.113   0.188, 0.113
power (typical, workload)   16.60 mW       16.84 mW       18.03 mW       85.46 mW       91.07 mW
IR drop, VDD and VSS        0.078, 0.090%  0.089, 0.091%  0.096, 0.098%  0.418, 0.355%  0.436, 0.374%
synthesized cells           20,788         21,315         21,315         8,192          8,192
mutants caught              93.3%          93.3%          93.3%          93.3%          93.3%
==========================  =============  =============  =============  =============  =============

The top's own cells draw 18.09 mW at 130 MHz and 18.96 mW at 140 MHz
(the block less four partitions), against 17.61 mW in release 2.0. Sizing
for 140 MHz cost the partition 0.24 mW at 130 MHz. Coverage was 100% of
lines and branches at the partition and 99.9% at the top; the mutants'
survivors are those of release 2.0 (review table, row H7).

The merge buffer's read at 140 MHz, from the top's sign-off timing report
(slow corner, 5% OCV)::

                      0.0440    0.0003    2.1883 ^ u_merge.u_buffer.u_macro/B_CLK
       1    5.3172    0.0692    6.9096    9.0979 ^ u_merge.u_buffer.u_macro/B_DOUT[28]
                      0.0460    0.0002    9.7359 ^ u_merge.u_buffer.read_data[28]$_DFF_P_/CLK (capture edge)
                               -0.2150    9.5209   clock uncertainty
                                0.1658    9.6866   clock reconvergence pessimism
                               -0.3239    9.3628   library setup time
                                          0.2646   slack (MET)

The memories' leads over their capture registers at slow, from the flow's
last stage (``reports/memory_clocks_eco.rpt``): merge buffer read 0.687 ns
(3.338 ns setup slack at its inputs), register table -0.050 ns, the
partition's five memories 0.375 to 0.488 ns.

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
targets                     partition all met (63.7% routed without spares, 64.7%
                            with, 61.4% placed); top utilization listed (24.3%
                            placed), channels 38.4 um, 20 chains, spares 30 and 52
                            groups, none used
rules                       zero violations at both levels
skew                        core_clk 0.534 ns at slow and 0.169 ns at fast over
                            15,927 registers of both levels (limit 0.7 ns); the 23
                            SRAM clock pins 2.100 to 2.961 ns at slow, not counted
flat timing, 130 MHz        func slow setup +0.603 ns, fast hold +0.084 ns between
                            registers
flat timing, 140 MHz        func slow setup +0.069 ns, fast hold +0.084 ns between
                            registers
scan shift                  4 chains of 3,409 flops in the partition, 20 chains of
                            16,281 flops at the top
equivalence                 both final netlists proved equal to the RTL; the
                            self-test's broken gate failed as it must
four-state, bound rules,    passed
bound mutants
strict antenna deck         0 markers at both levels
model check (views)         12 of 12 at each grade: every partition pin within
                            0.016 ns of flat (u_partition3/spec_data[2], setup at
                            slow, 0.016 ns optimistic)
Magic's full rules          own check on planted copies: partition only the planted
                            M2.b marker (passes); top the planted marker and 28,692
                            V1.c1 inside the kit's two-port SRAM (not passed,
                            listed; checks, section "Magic at the top"); later,
                            on this build folder, the sign-off command's Magic
                            passed at both levels and the own check's unplanted
                            runs gave the same (runs record "Magic on release
                            3.0")
==========================  ==========================================================

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` and ``signoff run
signoff/LEVEL_140.toml --release`` on the release's build folder::

  SIGNOFF PASS ifp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ifp_partition_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ifp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ifp_top_140: 31 passed; not applicable: frozen, rebuilt, faults

CI passed at commit 0c5de0c in 9 min 52 s and at 01da08a, which adds the
own Magic check's new representation, in 14 min 39 s (on CPUs 8-11 with 4
threads beside the release runs). Both check the 140 MHz grade's lock,
design and bench beside the 130 MHz grade's.
