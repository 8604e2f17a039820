Release 3.4
===========

Release 3.4 is commit 6691d4b. It raises the register port's acknowledge
from one register, so that a core reset can no longer raise it at a read's
load edge, and lays out both tops anew with that RTL. The derivative's
strip is placed at a density of 0.66. The partition's RTL did not change,
and its layout is release 3.0's, byte for byte.

The register port
-----------------

In release 3.3 the core raised its acknowledge as ``served && !read_load``,
from two flops that the core reset clears. At a read's load edge both are 1,
so the acknowledge's next value is 0. The core reset's assertion does not
reach every flop at the same moment: if it reaches ``read_load`` just before
the load edge and ``served`` and the acknowledge just after it, the next
value is 1 at that edge, and the acknowledge rises until its own clear
arrives, while the read data, whose enable has already fallen, keeps the
previous read's value. The acknowledge's synchronizer on reg_clk is cleared
only by the port reset, so a reg_clk edge inside that pulse takes it, and two
edges later reg_ack rises and reg_rdata loads the previous read's data.

A read taken from its request reaches its load edge 9 ns or more before the
next reg_clk edge, so the pulse can meet a reg_clk edge only for a read that
the core serves after a core reset, whose release sets the load edge's phase
against reg_clk. The case takes two core resets of at least the minimum
length, which the interface allows.

The acknowledge now rises from ``ready``, one register that the load or the
write sets for a cycle, and holds while the request is high
(``acknowledge <= ready || (acknowledge && request)``). Its next value can
only fall when a register that the core reset clears falls. Reads and writes
are acknowledged at the same core edges as before, and the acknowledge falls
one core cycle sooner after the request.

On reg_clk the request's rise and the hold registers' enable take the
acknowledge's synchronizer inverted, which the port reset clears. That
synchronizer is low whenever the port is open: the port reset's 80 ns
minimum covers the core's acknowledge falling, which takes at most about four
core cycles after the request falls. Nothing changed there, and no test skews
the port reset's assertion.

The project's register-port test (project checks, section "Register port
under a core reset") gained a group of 24 cases with two core resets: a read
of ID is held through the first, core_clk's phase is set during it so that
the read's load edge (or the edge after) falls 0.012 ns or 3 ns before a
reg_clk edge, and the second reset falls 0.1 ns before that edge and reaches
every core flop at once, or ``read_load`` or ``served`` 0.2 ns before the
rest. Run on the four ports::

  release 3.1 port   regport reset: FAIL, 17 of 262 cases (unknown 6028, unrequested 0, answers 26, data 22, late 0, stalled 60)
  release 3.2 port   regport reset: FAIL, 39 of 262 cases (unknown 58, unrequested 0, answers 0, data 39, late 0, stalled 0)
  release 3.3 port   regport reset: FAIL, 1 of 286 cases (unknown 0, unrequested 0, answers 0, data 1, late 0, stalled 0)
                     FAIL read, two core resets, the second 0.10 ns before core_clk edge 6 after the first, reaching read_load 0.20 ns before the rest, reg_clk edge 0.012 ns after that edge, first stage 1: ID read 0xc3a5010c, not 0x49465002
  release 3.4 port   regport reset: 286 cases pass

The ports of releases 3.1 and 3.2 have no ``read_load`` and run without the
new group. Release 3.3's port fails in the one case of the fault: with the
first stage settling to 0, with the 3 ns gap or with the second reset at the
edge after the load, it answered the read with ID.

The derivative's strip
----------------------

The new netlist (one register more at the top, 8,220 cells and 2,646 flops
synthesized) did not route in the derivative at release 3.3's settings. At
the placement density of 0.70, global routing left 129 gcell edges over
capacity (69 in release 3.3), most of them vertical along the merge
buffer's south edge, where its pins face the strip, and horizontal at the
buffer's two ends. Detailed routing started with 20,574 violations (6,975
in release 3.3), grew to 297,239 and ended the router's three rounds with
74,377, most beside the buffer's ends and the steering register. The
strip's cell area was within 1% of release 3.3's, but the cells beside the
buffer's ends, where every west-east net passes, had filled to the
placement target.

Two changes were tried on that cause, each from the floorplan:

==============================  ===============  ===============  ===========  ================
derivative, release 3.4 RTL     global route     detailed route   flat skew,   setup slack,
                                edges over       violations left  core_clk     130/140 MHz
                                capacity                          slow         (sign-off)
==============================  ===============  ===============  ===========  ================
density 0.70 (release 3.3's)    129              74,377           not routed   not routed
density 0.70, no cells in the   63               0                0.712 ns     +0.682/+0.148 ns
20 um below the buffer
density 0.66                    114              0                0.495 ns     +0.694/+0.160 ns
==============================  ===============  ===============  ===========  ================

The band below the buffer routed best and went to a first release run at
commit 5661ae3, where all six sign-off runs passed, but the project's skew
check failed on the derivative: core_clk reached the top's registers at
3.00 to 3.34 ns and the partitions' at 2.62 to 2.90 ns, 0.712 ns apart
against the specification's 0.7 ns. The latest were the merge's input
registers beside the buffer. Bounding the tree's skew at 0.30 and 0.25 ns
gave 0.814 and 0.719 ns, and no useful skew gave the same tree, so the band
was taken out. At a density of 0.66 the cells spread further from the
buffer's ends, detailed routing converged (0 violations), and the flat skew
is 0.495 ns. The strip is then at 64.0% without spares and 66.1% with
them, within the band of 62% to 65% (specification, section "Derivative
outline").

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at 6691d4b, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=0-7 THREADS=8``, then ``make views``
time                    21:35:17 to 23:47:37 UTC on 2026-12-26 (2 h 12 min) for
                        ``make signoff``,
                        beside other runs on CPUs 8-14
make signoff            exit 2: every step passed but ``make check-targets``
                        (the block's top's utilization) and ``make check-rules``
                        (the reserved tracks at all three levels), whose failed
                        items are listed in signoff/pending
make views              exit 0, 23:50:53 UTC; the model check passed 12 of 12
                        items at each grade for both tops
======================  ==========================================================

The layouts of this run (sha256 of each GDS):

=====================  ================================================================  ==================
GDS                    sha256                                                            against 3.3
=====================  ================================================================  ==================
ifp_partition          aa9637a83494651c2fe23697504cfc784bf01b8fd3f59adb9e6c50f7d54dc9f6  the same
ifp_top                177e98cb1fe513b72c0fc32a6f62f68da7c95b541423073a071c714664a05c9b  new
ifp_top_2x2            3490fd0c07a2dda84b62eedd3e988f8dea183554f3c9c99e37fc6211b8fc7f9f  new
=====================  ================================================================  ==================

The first release run at commit 5661ae3 (19:09 to 21:06 UTC, the band
below the buffer) gave the same partition and block top GDS, and its
sign-off runs of the partition and the block's top gave the same figures
as this run's. The trial layouts in the working build folder gave the same
three GDS files as this run.

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_partition_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_140: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_2x2_140: 30 passed; not applicable: frozen, rebuilt, faults, record

The tops against release 3.3:

==========================  ===============  ===============  ===============  ===============
figure                      block top 3.3    block top 3.4    derivative 3.3   derivative 3.4
==========================  ===============  ===============  ===============  ===============
setup slack, 130 MHz        +0.566 ns        +0.603 ns        +0.619 ns        +0.694 ns
setup slack, 140 MHz        +0.032 ns        +0.069 ns        +0.085 ns        +0.160 ns
hold slack                  +0.059 ns        +0.060 ns        +0.062 ns        +0.066 ns
merge buffer read lead      0.444 ns         0.475 ns         0.470 ns         0.603 ns
power, 130 and 140 MHz      85.19, 90.77 mW  85.41, 91.00 mW  84.00, 89.57 mW  84.27, 89.86 mW
IR drop at 140 MHz, VDD     0.445%           0.458%           0.327%           0.341%
clock skew, port skew       0.258, 0.144 ns  0.273, 0.147 ns  0.234, 0.143 ns  0.202, 0.121 ns
flat skew, core_clk, slow   0.553 ns         0.492 ns         0.486 ns         0.495 ns
routed utilization          26.4%            26.6%            63.3%            64.0%
(without spares)
synthesized cells, flops    8,198, 2,645     8,220, 2,646     8,198, 2,645     8,220, 2,646
==========================  ===============  ===============  ===============  ===============

The partition's figures are those of releases 3.1 to 3.3: setup +0.626 and
+0.092 ns, hold +0.100 ns, 16.84 and 18.03 mW. Mutants caught: 93.3% at
every configuration, with the same two survivors as in release 3.3, both in
the partition, each with its bound rule (tests/cases/mutants).

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
targets                     partition all met; block's top utilization listed
                            (26.7% placed), channels 38.4 um, 20 chains, 52 spare
                            groups; derivative all met: 58.9% placed (64.0% routed
                            without spares, 66.1% with), 670 pins on the west and
                            east edges, 26 spare groups (farthest logic cell 125.8
                            um), none used
rules                       clock layers and padding 0 at all three levels; the
                            reserved tracks fail at all three levels as in release
                            3.3 (327 of 398, 1,395 of 1,646, 741 of 812), listed
skew                        core_clk over 15,930 registers: block 0.492 ns slow,
                            0.199 ns fast; derivative 0.495 ns slow, 0.282 ns fast
                            (limit 0.7 ns); at 5661ae3 the derivative read 0.712 ns
                            slow and failed
flat timing                 both tops at both grades, func and shift, slow and
                            fast: PASS; func slow setup +0.588 and +0.054 ns (block,
                            130 and 140 MHz), +0.603 and +0.069 ns (derivative),
                            fast hold +0.084 and +0.064 ns between registers
scan shift                  4 chains of 3,409 flops in the partition, 20 chains of
                            16,282 flops at each top
equivalence                 the three final netlists proved equal to the RTL; the
                            self-test's broken gate failed as it must
register port reset         286 cases pass; release 3.3's port fails 1 of 286,
                            release 3.2's 39 of 262, release 3.1's 17 of 262
four-state, bound rules,    passed
bound mutants
strict antenna deck         0 markers at all three levels
model check (views)         12 of 12 at each grade for both tops: every partition
                            pin within 0.0116 ns of flat at the block
                            (u_partition3/spec_data[2], setup at fast) and within
                            0.0167 ns at the derivative
==========================  ==========================================================

Magic's full rules
------------------

The project's own Magic check (``make magic-top``, two strips on CPUs 13
and 14) ran on the block's top GDS, whose sha256 equals this run's, and for
the first time on the derivative's top:

=============  ===================  =============================================
top            V1.c1 markers        inside the kit's SRAM marker / outside
=============  ===================  =============================================
ifp_top        14,425 + 14,707      29,132 / 0 (release 3.3: 29,045)
ifp_top_2x2    14,470 + 14,706      29,176 / 0
=============  ===================  =============================================

No other rule gave a marker. ``make magic-kit-sram`` held each set to the
kit's KLayout deck on the two-port SRAM: no V1.c1 marker as drawn, 62,976 on
a copy without its SRAM marker layer, and every Magic marker within 0.05 um
of one of them at both tops. The first comparison for the derivative read
the block's GDS for the SRAM's place (``MAGIC_BUILD`` was not given), found
no marker inside the SRAM and failed; run again on the derivative's GDS it
passed. Both tops' items stand in ``signoff/pending`` with a ``tool:``
reason.

The sign-off command's Magic, with the partition (named by its passing run)
and the kit's SRAMs as black boxes (``signoff run signoff/LEVEL_magic.toml
--only drc``, beside the runs)::

  ifp_top       PASS  drc          3 of 3 items passed, 10213 s   (on the 5661ae3 run's build folder, the same GDS)
  ifp_top_2x2   PASS  drc          3 of 3 items passed, 8405 s

What was not done
-----------------

The sign-off command was not run with its release bars (``--release``) on
this release. No test skews the port reset's assertion, so the register
side's unchanged enables rest on the reasoning above. The register port test
is a sweep of fixed placements with a setup window only, not a proof. The
block's 140 MHz margin was not tuned. The derivative's density of 0.66 was
judged on routing and flat skew only; no other density was tried, and the
tree builder's late top registers at the density of 0.70 with the band were
not explained. The typical corner was not run in the skew check. CI ran at
the release commit 6691d4b (21:35 to 21:55 UTC, 20 min, passed) beside this
run, and at 5661ae3 (19:09 to 19:25 UTC, passed).
