Release 2.0
===========

Release 2.0 is commit 949da0b, an all-layer revision of both levels. It
carries revision 0x02's function in the RTL (the stray-response check that
release 1.5 made in metal), clock gates for power at both levels, every port
buffer at its pin for the hand-off models, the spare plan of release 1.4
with every spare free, and a partition three rows lower (331 rows) with the
top's strip three rows taller (87), so that the partition keeps 62%
utilization without spares after the gates took 8,263 um2 of cells. The
outline stays at 3950.4 x 1580.04 um. The power work is in the runs record
"Power recovery".

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at 949da0b, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=0-7 THREADS=8``, then ``make views``,
                        then ``signoff run ... --release`` at both levels
time                    07:34:31 to 08:26:10 UTC on 2026-12-25 (51 min 39 s) for
                        ``make signoff``; ``make views`` 1 min 9 s
make signoff            exit 2: every step passed but ``make check-targets``,
                        whose one failed item is the top's utilization, listed
                        in signoff/pending
make views              exit 0; the model check passed all 12 items
======================  ==========================================================

A first start of this run, at commit 6a0fa18 with the partition at 334
rows, gave SIGNOFF PASS for the partition (29 passed, 16.50 mW, setup +0.257
ns), but its routed utilization without spares was 61.4%, under the
specification's 62%. That run was stopped before the top's sign-off, the
floorplan was changed (commit 949da0b), and the run was started again from
an empty build folder.

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  ifp_top  power  5 of 5 items passed
           note: each ifp_partition counts with the 16.6 mW of its own run
  ifp_top  goals  power_mw: 83.996 (at most 90); die_area_um2: 6.2418e+06 (at most 6.25e+06)
  ifp_partition  goals  power_mw: 16.5975 (at most 17.6)

  ifp_partition  setup/func/slow_1p08V_125C  0.21859 ns (at least 0), spec_ready to open_bursts[1]$_DFF_PP0_/D
  ifp_top        setup/func/slow_1p08V_125C  0.41495 ns (at least 0), u_merge.u_buffer.u_macro/B_DOUT[22] to u_merge.u_buffer.read_data[22]$_DFF_P_/D
  ifp_partition  power total  16.6 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C (annotated 100 % of 90729 pins)
  ifp_top        power total  84 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C (annotated 100 % of 51068 pins)

=============================  ==============  ==============  ==============  ==============
figure                         partition 1.5   partition 2.0   top 1.5 (base)  top 2.0
=============================  ==============  ==============  ==============  ==============
setup slack (func, slow)       +0.367 ns       +0.219 ns       +0.662 ns       +0.415 ns
hold slack                     +0.093 ns       +0.099 ns       +0.061 ns       +0.072 ns
clock skew, port skew (ns)     0.241, 0.178    0.252, 0.170    0.229, 0.098    0.316, 0.192
power (typical, workload)      20.69 mW        16.60 mW        103.95 mW       84.00 mW
workload energy                47,766 nJ       38,317 nJ       239,979 nJ      193,915 nJ
IR drop, VDD and VSS           0.097, 0.159%   0.078, 0.090%   0.346, 0.332%   0.368, 0.339%
synthesized cells              21,947          20,788          8,101           8,215
die area                       1.206 mm2       1.195 mm2       6.242 mm2       6.242 mm2
mutants caught                 93.3%           93.3%           93.3%           93.3%
=============================  ==============  ==============  ==============  ==============

The partition's worst setup path starts at the input spec_ready, under its
budget from the top; its cause was not looked into. The top's own cells drew 17.61 mW (84.00 mW less four partitions at 16.60
mW), against 19.6 mW left to them and 21.19 mW in release 1.5. Coverage was
100% of lines and branches at the partition and 99.9% at the top. The
mutants' survivors include one new one at both levels, ``'~write' stuck at
1`` in the SRAM wrapper's ``read_pending``, which the testbench cannot see
since the read register then loads the value the macro holds (review table,
row H7).

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
targets                     partition all met (62.6% routed without spares, 60.6%
                            placed); top utilization listed, channels 38.4 um, 20
                            chains with at most 7 repeaters in a row, spares 30 and
                            52 groups, none used
rules                       zero violations at both levels
skew                        core_clk 0.544 ns at slow and 0.145 ns at fast over
                            15,927 registers of both levels (limit 0.7 ns)
flat timing                 func slow setup +0.108 ns, fast hold +0.066 ns between
                            registers, both levels flat
scan shift                  4 chains of 3,409 flops in the partition, 20 chains of
                            16,281 flops at the top, the gated flops included
equivalence                 both final netlists proved equal to the RTL; the
                            self-test's broken gate failed as it must
four-state, bound rules,    passed
bound mutants
strict antenna deck         0 markers at both levels
model check (views)         12 of 12: every partition pin within 0.020 ns of flat in
                            both modes at both corners (the largest optimism 0.010
                            ns, u_partition3/spec_data[9], setup at slow)
==========================  ==========================================================

Release bars
------------

``signoff run signoff/ifp_partition.toml --release`` and ``signoff run
signoff/ifp_top.toml --release`` on the release's build folder, whose record
check held every figure to the rows of ``runs/signoff.csv`` that the release
run recorded::

  SIGNOFF PASS ifp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ifp_top: 31 passed; not applicable: frozen, rebuilt, faults

CI passed at commit 949da0b in 12 min 7 s, at 6a0fa18 (the stopped first
start) in 10 min 51 s, and at 1e2d3c1, which adds the own Magic check's
scripts, in 11 min 8 s.
