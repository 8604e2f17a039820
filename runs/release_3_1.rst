Release 3.1
===========

Release 3.1 is commit 84edc2d. It adds the derivative in two rows of two
(flow level ``ifp_top_2x2``, specification, section "Derivative outline")
to release 3.0's block and signs off both outlines at 130 MHz and 140 MHz.
The RTL is release 2.0's (revision 0x02), and the partition and the block's
top are release 3.0's layouts, byte for byte.

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at 84edc2d, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=0-7 THREADS=8``, then ``make views``,
                        then ``signoff run ... --release`` for each of the six
                        configurations
time                    00:57:50 to 02:57:04 UTC on 2026-12-26 (1 h 59 min) for
                        ``make signoff``, beside other runs on CPUs 8-14
make signoff            exit 2: every step passed but ``make check-targets``,
                        whose one failed item is the block's top's
                        utilization, listed in signoff/pending
make views              exit 0, 03:03:40 UTC; the model check passed 12 of 12
                        items at each grade for both tops
======================  ==========================================================

The layouts of this run against release 3.0 (sha256 of each GDS):

=====================  ================================================================  ==================
GDS                    sha256                                                            against 3.0
=====================  ================================================================  ==================
ifp_partition          aa9637a83494651c2fe23697504cfc784bf01b8fd3f59adb9e6c50f7d54dc9f6  the same
ifp_top                b3bd110c1adf9eddb8384931c3794383b493b41dda7bc418939a8c0e83267da7  the same
ifp_top_2x2            3f0862fd5e5356474638422ef8868ed10011191ec7c162bbead7592a69deae37  new
=====================  ================================================================  ==================

Release 3.0's GDS hashes are those of its own run's build folder. The
partition's abstract now states ``SYMMETRY X``; it changes no layout.

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_partition_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_140: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_2x2_140: 30 passed; not applicable: frozen, rebuilt, faults, record

  ifp_top_2x2      goals  die_area_um2: 5.5543e+06 (at most 5.6e+06); bench_frames_per_s: 505 (at least 395); power_mw: 84.267 (at most 90)
  ifp_top_2x2_140  goals  die_area_um2: 5.5543e+06 (at most 5.6e+06); rows_per_s: 543.91 (at least 535); power_mw: 89.857 (at most 96.9)
  ifp_top_2x2_140  power  89.86 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
                          the workload test=workload,seed=1 runs core_clk at 7.142 ns, and the mode func signs it off at 7.142 ns
  ifp_top_2x2      power  84.27 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
                          the workload test=workload,seed=1 runs core_clk at 7.692 ns, and the mode func signs it off at 7.692 ns

Each grade's run gives ``period_core_clk_ns`` at its own period: 7.692 ns
in ifp_partition, ifp_top and ifp_top_2x2, and 7.142 ns in the three
``_140`` runs.

==========================  =============  =============  =============  =============  =============  =============
figure                      partition      partition      block top      block top      derivative     derivative
                            130 MHz        140 MHz        130 MHz        140 MHz        130 MHz        140 MHz
==========================  =============  =============  =============  =============  =============  =============
setup slack (func, slow)    +0.626 ns      +0.092 ns      +0.710 ns      +0.176 ns      +0.663 ns      +0.129 ns
hold slack                  +0.100 ns      +0.100 ns      +0.085 ns      +0.085 ns      +0.080 ns      +0.080 ns
clock skew, port skew (ns)  0.277, 0.189   0.277, 0.189   0.188, 0.113   0.188, 0.113   0.207, 0.125   0.207, 0.125
power (typical, workload)   16.84 mW       18.03 mW       85.46 mW       91.07 mW       84.27 mW       89.86 mW
IR drop, VDD and VSS        0.089, 0.091%  0.096, 0.098%  0.418, 0.355%  0.436, 0.374%  0.357, 0.303%  0.363, 0.310%
die area (um2)              1,195,127      1,195,127      6,241,790      6,241,790      5,554,314      5,554,314
mutants caught              93.3%          93.3%          93.3%          93.3%          93.3%          93.3%
==========================  =============  =============  =============  =============  =============  =============

The derivative's own cells draw 16.91 mW at 130 MHz and 17.74 mW at 140
MHz (the whole less four partitions), against 18.09 mW and 18.96 mW in the
block's top, since its wires are shorter. The block's figures are release
3.0's to the last digit.

The derivative's worst setup path at 140 MHz is the merge buffer's read,
whose clock leads its capture registers by 0.507 ns (flow's last stage),
from the sign-off timing report (slow corner, 5% OCV)::

                      0.0359    0.0004    2.7127 ^ u_merge.u_buffer.u_macro/B_CLK
       1    5.9562    0.0705    6.9088    9.6215 ^ u_merge.u_buffer.u_macro/B_DOUT[27]
                      0.0693    0.0004   10.0411 ^ u_merge.u_buffer.read_data[27]$_DFF_P_/CLK
                               -0.2150    9.8261   clock uncertainty
                                0.2441   10.0702   clock reconvergence pessimism
                               -0.3198    9.7505   library setup time
                                          0.1286   slack (MET)

At 130 MHz the same path has +0.663 ns.

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
targets                     partition all met (61.4% placed); block's top
                            utilization listed (26.5% placed on the new measure),
                            channels 38.4 um, 20 chains, 52 spare groups;
                            derivative all met: 59.0% placed (63.8% routed without
                            spares, 66.0% with), 670 pins on the west and east
                            edges in the table's groups, channels 38.4 um in 2
                            rows, 20 chains, 26 spare groups (farthest logic cell
                            125.8 um), none used
rules                       zero violations at all three levels; the derivative's
                            812 reserved Metal4 tracks free
skew                        core_clk over 15,927 registers: block 0.534 ns slow,
                            0.169 ns fast; derivative 0.603 ns slow, 0.211 ns fast
                            (limit 0.7 ns); SRAM clock pins listed apart
flat timing                 both tops at both grades, func and shift, slow and
                            fast: PASS; func slow setup +0.603 ns at 130 MHz and
                            +0.069 ns at 140 MHz (inside a partition), fast hold
                            +0.084 ns between registers, at both tops
scan shift                  4 chains of 3,409 flops in the partition, 20 chains of
                            16,281 flops at each top
equivalence                 the partition's, the block's top's and the
                            derivative's final netlists proved equal to the RTL;
                            the self-test's broken gate failed as it must
four-state, bound rules,    passed
bound mutants
strict antenna deck         0 markers at all three levels
model check (views)         12 of 12 at each grade for both tops (48 items):
                            every partition pin within 0.0173 ns of flat, the
                            largest u_partition0/spec_data[22], setup at fast,
                            0.0173 ns optimistic
Magic's full rules          the sign-off command's Magic at the derivative's top
                            on this build folder (signoff/ifp_top_2x2_magic.toml,
                            --only drc): PASS, 3 of 3 items in 5,301 s, with the
                            partition (named by its passing run) and the kit's
                            SRAMs as black boxes; the own Magic check was not
                            run on the derivative
==========================  ==========================================================

Release bars
------------

``signoff run signoff/CONFIGURATION.toml --release`` for each of the six
configurations on the release's build folder::

  SIGNOFF PASS ifp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ifp_partition_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ifp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ifp_top_140: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ifp_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ifp_top_2x2_140: 31 passed; not applicable: frozen, rebuilt, faults

What was not done
-----------------

The own Magic check (``make magic-top``) was not run on the derivative's
top, and the block's own check keeps its listed V1.c1 markers of release
3.0. The typical corner was not run in the skew check.
