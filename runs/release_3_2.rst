Release 3.2
===========

Release 3.2 is commit 7aca4dc. It mends the register port's answer to a core
reset, lays out both tops anew with that RTL, and counts the kit SRAMs'
Metal4 on the reserved tracks. The partition's RTL did not change, and its
layout is release 3.0's, byte for byte.

The register port
-----------------

Up to release 3.1 the synchronized core reset also cleared the register
side's acknowledge synchronizer, through a reset synchronizer of its own on
reg_clk whose assertion is asynchronous. The synchronizer's output is the
input of ``request`` and ``reg_ack`` and the load enable of ``reg_rdata``,
which the core reset does not clear. A core reset inside the setup window of
the reg_clk edge that completes an access could therefore leave each of
these 34 registers with its own value: ``reg_ack`` high with the request
still pending, so that the access is answered again after the reset or the
next access is answered with the old one's data, or a ``reg_rdata`` that
mixes two values. Static timing did not bound the path, and the crossing's
waiver described only the reset's release.

Only the port's own reset now clears the acknowledge synchronizer, the same
reset as every register that reads its output, and the reset synchronizer on
reg_clk is gone. The core's read data has no reset, and the core takes an
access one cycle before it raises the acknowledge, so an acknowledge never
rises on data that a core reset met. An access whose acknowledge was on its
way when the reset came is answered at one of the reset's first three reg_clk
edges with the data read before it, and any other is served after the reset
(interface specification, section "Resets"). The constraint and the waiver
of the removed crossing went, and the read data's waiver says that it holds
through a core reset. The sign-off command's crossing check passes with the
waivers as they now stand.

The four-state test ``make regport-reset`` (project checks, section "Register
port under a core reset") models the setup window of the reg_clk registers
at the crossing and sweeps a core reset across every edge of a read and a
write. It was written from the interface specification and run on both
ports::

  release 3.1 port   regport reset: FAIL, 16 of 70 cases (unknown 5528, unrequested 0, answers 24, data 20, late 0, stalled 56)
                     FAIL read, core reset 0.05 ns before the edge after the acknowledge synchronizer rose, first stage 0: reg_rdata is XXXXX002 while reg_ack is high
  release 3.2 port   regport reset: 70 cases pass

The reserved Metal4 tracks
--------------------------

The rule check's track item counted only the flow's Metal4 and left out
every shape that lay wholly on SRAM Metal4, so it reported no blocked track.
It now counts the kit SRAMs' own Metal4, the SRAM outlines that the hand-off
abstract obstructs on Metal4 and the partitions' abstracts as well (project
checks, section "Reserved Metal4 tracks"). On this run's layouts:

=============  ===============  ======================  ==========================
level          tracks blocked   before the change       flow's shapes on tracks
=============  ===============  ======================  ==========================
ifp_partition  327 of 398       0 (1,577 SRAM spans     3,688, all Via4 on SRAM
                                listed)                 supply pins
ifp_top        1,395 of 1,646   0 (536 listed)          720, the same
ifp_top_2x2    741 of 812       0 (536 listed)          720, the same
=============  ===============  ======================  ==========================

Every blocked track is blocked by an SRAM. The miss stands in
``signoff/pending`` at each level.

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at 7aca4dc, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=0-7 THREADS=8``, then ``make views``,
                        then ``signoff run ... --release`` for each of the six
                        configurations
time                    09:31:37 to 11:19:41 UTC on 2026-12-26 (1 h 48 min) for
                        ``make signoff``, beside other runs on CPUs 8-14
make signoff            exit 2: every step passed but ``make check-targets``
                        (the block's top's utilization) and ``make check-rules``
                        (the reserved tracks at all three levels), whose failed
                        items are listed in signoff/pending
make views              exit 0, 11:22:38 UTC; the model check passed 12 of 12
                        items at each grade for both tops
======================  ==========================================================

The layouts of this run (sha256 of each GDS):

=====================  ================================================================  ==================
GDS                    sha256                                                            against 3.1
=====================  ================================================================  ==================
ifp_partition          aa9637a83494651c2fe23697504cfc784bf01b8fd3f59adb9e6c50f7d54dc9f6  the same
ifp_top                6562e05dc5e159ba50cccefeaf2a733aa2ca7815e6d4d4bfa5c0dadf25b75820  new
ifp_top_2x2            0cbe2d7cc4f12932ba595677b501c21e91315ff1a915373e0ef89b00d7a02769  new
=====================  ================================================================  ==================

The trial layouts of commit ce05739, whose design and flow inputs are this
commit's, gave the same three GDS files in the working build folder.

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_partition_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_140: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_2x2_140: 30 passed; not applicable: frozen, rebuilt, faults, record

The tops against release 3.1:

==========================  ===============  ===============  ===============  ===============
figure                      block top 3.1    block top 3.2    derivative 3.1   derivative 3.2
==========================  ===============  ===============  ===============  ===============
setup slack, 130 MHz        +0.710 ns        +0.616 ns        +0.663 ns        +0.795 ns
setup slack, 140 MHz        +0.176 ns        +0.082 ns        +0.129 ns        +0.261 ns
hold slack                  +0.085 ns        +0.068 ns        +0.080 ns        +0.055 ns
merge buffer read lead      0.687 ns         0.528 ns         0.507 ns         0.657 ns
power, 130 and 140 MHz      85.46, 91.07 mW  85.24, 90.83 mW  84.27, 89.86 mW  83.60, 89.14 mW
IR drop at 140 MHz, VDD     0.436%           0.418%           0.363%           0.333%
clock skew, port skew       0.188, 0.113 ns  0.167, 0.082 ns  0.207, 0.125 ns  0.256, 0.160 ns
flat skew, core_clk, slow   0.534 ns         0.630 ns         0.603 ns         0.441 ns
routed utilization          26.6%            26.4%            63.8%            63.2%
(without spares)
synthesized cells, flops    8,192, 2,645     8,198, 2,644     8,192, 2,645     8,198, 2,644
==========================  ===============  ===============  ===============  ===============

The partition's figures are release 3.1's: setup +0.626 and +0.092 ns, hold
+0.100 ns, 16.84 and 18.03 mW. Mutants caught: 93.3% at every
configuration.

At 140 MHz the worst setup path of both tops is the merge buffer's read,
whose slack follows the clock lead that the flow gives the buffer. The
block's lead came out 0.159 ns smaller than in release 3.1 and the
derivative's 0.150 ns larger, and the slacks moved with them. The block's
path in the sign-off timing report (slow corner, 5% OCV)::

                    0.0475    0.0004    2.5077 ^ u_merge.u_buffer.u_macro/B_CLK
     1    8.8515    0.0716    6.9213    9.4290 ^ u_merge.u_buffer.u_macro/B_DOUT[15]
                    0.0597    0.0007    9.8769 ^ u_merge.u_buffer.read_data[15]$_DFF_P_/CLK
                             -0.2150    9.6619   clock uncertainty
                              0.1713    9.8332   clock reconvergence pessimism
                             -0.3219    9.5113   library setup time
                                        0.0819   slack (MET)

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
targets                     partition all met; block's top utilization listed
                            (26.7% placed), channels 38.4 um, 20 chains, 52 spare
                            groups; derivative all met: 58.8% placed (63.2% routed
                            without spares, 65.3% with), 670 pins on the west and
                            east edges, 26 spare groups (farthest logic cell 125.8
                            um), none used
rules                       clock layers and padding 0 at all three levels; the
                            reserved tracks fail as in the table above, listed
skew                        core_clk over 15,928 registers: block 0.630 ns slow,
                            0.153 ns fast; derivative 0.441 ns slow, 0.240 ns fast
                            (limit 0.7 ns)
flat timing                 both tops at both grades, func and shift, slow and
                            fast: PASS; func slow setup +0.594 and +0.060 ns (block,
                            130 and 140 MHz), +0.603 and +0.069 ns (derivative),
                            fast hold +0.084 and +0.076 ns between registers
scan shift                  4 chains of 3,409 flops in the partition, 20 chains of
                            16,280 flops at each top
equivalence                 the three final netlists proved equal to the RTL; the
                            self-test's broken gate failed as it must
register port reset         70 cases pass; release 3.1's port fails 16
four-state, bound rules,    passed
bound mutants
strict antenna deck         0 markers at all three levels
model check (views)         12 of 12 at each grade for both tops: every partition
                            pin within 0.0134 ns of flat at the block
                            (u_partition3/spec_data[31], setup at slow) and within
                            0.0079 ns at the derivative
==========================  ==========================================================

Magic's full rules
------------------

The project's own Magic check at the block's top (``make magic-top``, two
strips on two cores, 4,297 s and 5,113 s) found 13,983 and 14,707 V1.c1
markers, 28,690 in all, every one inside the kit's SRAM marker layer and none
outside it, where release 3.0's top gave 28,692.

``make magic-kit-sram`` on these markers: the kit's KLayout deck gives no
V1.c1 marker on the two-port SRAM as drawn and 62,976 on a copy without its
SRAM marker layer, and all 28,690 Magic markers lie within 0.05 um of one of
them. The item stays open (``tool:``) in ``signoff/pending``. The target
first failed here because the kit's deck wrote its report relative to the
SRAM's own folder; it ran once its paths were made absolute (commit
3c4dfe0).

The sign-off command's Magic, with the partition (named by its passing run)
and the kit's SRAMs as black boxes, on this run's build folder
(``signoff run signoff/LEVEL_magic.toml --only drc``, CPUs 8-12 beside the
run)::

  ifp_top       PASS  drc          3 of 3 items passed, 9594 s
  ifp_top_2x2   PASS  drc          3 of 3 items passed, 5349 s

The partition's layout is release 3.0's, whose Magic runs passed.

Release bars
------------

``signoff run signoff/CONFIGURATION.toml --release`` for each of the six
configurations on the release's build folder, 11:22 to 12:44 UTC::

  SIGNOFF PASS ifp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ifp_partition_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ifp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ifp_top_140: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ifp_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ifp_top_2x2_140: 31 passed; not applicable: frozen, rebuilt, faults

What was not done
-----------------

The own Magic check was not run on the derivative's top. The typical corner
was not run in the skew check. CI ran at the release commit 7aca4dc (09:32
to 09:48 UTC, 16 min, passed) beside this run.
