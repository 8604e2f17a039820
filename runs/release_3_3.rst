Release 3.3
===========

Release 3.3 is commit 87388ea. It mends the load enables of the register
port's registers that another domain reads across a reset, and lays out both
tops anew with that RTL. The partition's RTL did not change, and its layout
is release 3.0's, byte for byte.

The register port
-----------------

In release 3.2 the core's read data, which has no reset, loaded when
``request && !served`` was high, where ``request`` is the request
synchronizer's output and ``served`` a flop of the core. The core reset
clears both, but its assertion does not reach them at the same moment. With
a served read waiting for its answer both are 1 and the enable is 0. If
``served`` clears first, the enable is 1 until the synchronizer's output
clears, and a core_clk edge in that interval reloads the read data from the
read multiplexer, whose registers the same reset is clearing. Release 3.2
answers such a read at the first reg_clk edges of the reset, so the
requester got the reloaded value (0x00000000 for FRAME_BASE, or a mixture if
the load met the flops' setup window). Static timing does not bound the
path, since an asynchronous reset launches it into registers without reset.

The read data now loads under ``read_load``, one register that the core
reset can only lower. The core takes a read at one edge, loads the read data
at the next and raises the acknowledge at the one after, a core cycle later
than before, and writes keep their timing. Once the acknowledge may rise,
``read_load`` is low and stays low through a core reset, so the answer
carries the data read before the reset (interface specification, section
"Resets").

The register side's address, data and direction registers have no reset
either, and the core reads them across a port reset, when it may still serve
an abandoned access. They loaded under ``port_ready``, ``request``,
``reg_ack`` and the acknowledge synchronizer, all cleared by the port reset.
They now load under ``open``, one register that is high while the port is
ready and idle, with ``reg_req`` and the acknowledge synchronizer. That
synchronizer can be high while the port is open only after a reset that
abandoned an access, when no access waits in the core. ``port_ready`` is
folded into ``open``, and requests are still taken from the second cycle out
of reset. No test skews the port reset's assertion.

The read data's SDC comment, both waivers of the top's sign-off rules, the
specification's paragraph on the crossing and the interface's core reset row
now say so. The sign-off command's crossing check passes (7 of 7).

The four-state test ``make regport-reset`` (project checks, section
"Register port under a core reset") now models the core_clk side as well:
the core reset's assertion reaches the request synchronizer and the core
together, or either 0.2 ns after the other, and a core_clk edge within
0.2 ns after the assertion makes every bit of the read data that it changes
unknown. The reset is swept 0.05 and 0.15 ns before each of the first 16
core_clk edges after the acknowledge rises, and a read answered during the
reset must return the value read before it. Run on the three ports::

  release 3.1 port   regport reset: FAIL, 17 of 262 cases (unknown 6028, unrequested 0, answers 26, data 22, late 0, stalled 60)
  release 3.2 port   regport reset: FAIL, 39 of 262 cases (unknown 58, unrequested 0, answers 0, data 39, late 0, stalled 0)
                     FAIL read, core reset 0.05 ns before core_clk edge 2 after the acknowledge rose, the synchronizer 0.20 ns after the core, first stage 0: reg_rdata is XXXX00XX while reg_ack is high
  release 3.3 port   regport reset: 262 cases pass

All 39 failures of release 3.2 have the synchronizer clearing after the
core, with the reset before core_clk edges 2 to 11.

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at 87388ea, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=0-7 THREADS=8``, then ``make views``,
                        then ``signoff run ... --release`` for each of the six
                        configurations
time                    14:09:24 to 16:11:39 UTC on 2026-12-26 (2 h 2 min) for
                        ``make signoff``, beside other runs on CPUs 8-14
make signoff            exit 2: every step passed but ``make check-targets``
                        (the block's top's utilization) and ``make check-rules``
                        (the reserved tracks at all three levels), whose failed
                        items are listed in signoff/pending
make views              exit 0, 16:14:57 UTC; the model check passed 12 of 12
                        items at each grade for both tops
======================  ==========================================================

The layouts of this run (sha256 of each GDS):

=====================  ================================================================  ==================
GDS                    sha256                                                            against 3.2
=====================  ================================================================  ==================
ifp_partition          aa9637a83494651c2fe23697504cfc784bf01b8fd3f59adb9e6c50f7d54dc9f6  the same
ifp_top                e3c90957117268e9f76ba99411d0de27bb459fabd8669354464b442a03e0880f  new
ifp_top_2x2            5661c237cead96d6862b2ad2fdb9c5a0080ce533277fb67703bed88712f9d0bb  new
=====================  ================================================================  ==================

The trial layouts in the working build folder, made from the RTL of commit
982c433 (later commits changed a comment of the top's SDC, documents and
tests), gave the same three GDS files.

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_partition_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_140: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top_2x2_140: 30 passed; not applicable: frozen, rebuilt, faults, record

The tops against release 3.2:

==========================  ===============  ===============  ===============  ===============
figure                      block top 3.2    block top 3.3    derivative 3.2   derivative 3.3
==========================  ===============  ===============  ===============  ===============
setup slack, 130 MHz        +0.616 ns        +0.566 ns        +0.795 ns        +0.619 ns
setup slack, 140 MHz        +0.082 ns        +0.032 ns        +0.261 ns        +0.085 ns
hold slack                  +0.068 ns        +0.059 ns        +0.055 ns        +0.062 ns
merge buffer read lead      0.528 ns         0.444 ns         0.657 ns         0.470 ns
power, 130 and 140 MHz      85.24, 90.83 mW  85.19, 90.77 mW  83.60, 89.14 mW  84.00, 89.57 mW
IR drop at 140 MHz, VDD     0.418%           0.445%           0.333%           0.327%
clock skew, port skew       0.167, 0.082 ns  0.258, 0.144 ns  0.256, 0.160 ns  0.234, 0.143 ns
flat skew, core_clk, slow   0.630 ns         0.553 ns         0.441 ns         0.486 ns
routed utilization          26.4%            26.4%            63.2%            63.3%
(without spares)
synthesized cells, flops    8,198, 2,644     8,198, 2,645     8,198, 2,644     8,198, 2,645
==========================  ===============  ===============  ===============  ===============

The partition's figures are those of releases 3.1 and 3.2: setup +0.626 and +0.092 ns, hold
+0.100 ns, 16.84 and 18.03 mW. Mutants caught: 93.3% at every
configuration.

At 140 MHz the worst setup path of both tops is still the merge buffer's
read, and its slack follows the clock lead that the flow gives the buffer.
The new netlist changed the clock tree, and the lead came out 0.084 ns
smaller at the block and 0.187 ns smaller at the derivative; the slacks fell
with it. The block's path in the sign-off timing report (slow corner, 5%
OCV)::

                    0.0376    0.0004    2.4089 ^ u_merge.u_buffer.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
     1    5.4335    0.0694    6.9078    9.3167 ^ u_merge.u_buffer.u_macro/B_DOUT[28] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                    0.0700    0.0008    9.7124 ^ u_merge.u_buffer.read_data[28]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                             -0.2150    9.4974   clock uncertainty
                              0.1714    9.6688   clock reconvergence pessimism
                             -0.3194    9.3495   library setup time
                                        0.0325   slack (MET)

The margin was not tuned: the sign-off runs pass, and the flat timing check
reads +0.015 ns on the same path.

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
targets                     partition all met; block's top utilization listed
                            (26.6% placed), channels 38.4 um, 20 chains, 52 spare
                            groups; derivative all met: 58.7% placed (63.3% routed
                            without spares, 65.5% with), 670 pins on the west and
                            east edges, 26 spare groups (farthest logic cell 125.8
                            um), none used
rules                       clock layers and padding 0 at all three levels; the
                            reserved tracks fail at all three levels as in release
                            3.2 (327 of 398, 1,395 of 1,646, 741 of 812), listed
skew                        core_clk over 15,929 registers: block 0.553 ns slow,
                            0.169 ns fast; derivative 0.486 ns slow, 0.220 ns fast
                            (limit 0.7 ns)
flat timing                 both tops at both grades, func and shift, slow and
                            fast: PASS; func slow setup +0.549 and +0.015 ns (block,
                            130 and 140 MHz), +0.603 and +0.069 ns (derivative),
                            fast hold +0.084 ns between registers at both
scan shift                  4 chains of 3,409 flops in the partition, 20 chains of
                            16,281 flops at each top
equivalence                 the three final netlists proved equal to the RTL; the
                            self-test's broken gate failed as it must
register port reset         262 cases pass; release 3.2's port fails 39, release
                            3.1's 17
four-state, bound rules,    passed
bound mutants
strict antenna deck         0 markers at all three levels
model check (views)         12 of 12 at each grade for both tops: every partition
                            pin within 0.0106 ns of flat at the block
                            (u_partition3/spec_data[30], setup at fast) and within
                            0.0132 ns at the derivative
==========================  ==========================================================

Magic's full rules
------------------

The project's own Magic check at the block's top (``make magic-top``, two
strips on CPUs 13 and 14, 4,705 s and 5,340 s), run on the trial GDS whose
sha256 equals this run's, found 14,338 and 14,707 V1.c1 markers, 29,045 in
all, every one inside the kit's SRAM marker layer and none outside it.
Release 3.2's top gave 28,690. ``make magic-kit-sram`` on these markers: the
kit's KLayout deck gives no V1.c1 marker on the two-port SRAM as drawn and
62,976 on a copy without its SRAM marker layer, and all 29,045 Magic markers
lie within 0.05 um of one of them. The item stays open (``tool:``) in
``signoff/pending``.

The sign-off command's Magic, with the partition (named by its passing run)
and the kit's SRAMs as black boxes, on this run's build folder
(``signoff run signoff/LEVEL_magic.toml --only drc``, CPUs 8-12 beside the
run)::

  ifp_top       PASS  drc          3 of 3 items passed, 9536 s
  ifp_top_2x2   PASS  drc          3 of 3 items passed, 6423 s

The partition's layout is release 3.0's, whose Magic runs passed.

Release bars
------------

``signoff run signoff/CONFIGURATION.toml --release`` for each of the six
configurations on the release's build folder, 16:14 to 17:35 UTC::

  SIGNOFF PASS ifp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ifp_partition_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ifp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ifp_top_140: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ifp_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ifp_top_2x2_140: 31 passed; not applicable: frozen, rebuilt, faults

What was not done
-----------------

No test skews the port reset's assertion, so the hold registers' new enable
rests on the reasoning above. The register port test is a sweep of fixed
placements with a setup window only, not a proof. The block's 140 MHz margin
was not tuned. The own Magic check was not run on the derivative's top, and
the typical corner was not run in the skew check. CI ran at the release
commit 87388ea (14:09 to 14:29 UTC, 20 min, passed) beside this run.
