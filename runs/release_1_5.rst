Release 1.5
===========

Release 1.5 is commit 34779ff. It is revision 0x02 of the top, a
metal-only change on the routed top of release 1.4 that drops stray read
responses (interface specification, section "AXI4 read manager"): a beat
whose ID is not busy, or is the ID of a beat still at the land or free
register, writes no bank, frees no ID, changes no count and sets STATUS bit
11. The base's RTL and scripts are those of release 1.4, and ``make``
rebuilt its databases and GDS byte for byte. The RTL and testbench changes
are ``eco/stray_response.patch``, which make applies to a copy, and the
layout change is the committed change list ``eco/stray_response.changes``,
which ``eco/map_stray_response.py`` wrote from the base's DEF and
``flow/lib/eco_metal.tcl`` applies to the base's final top. The change has
a sign-off configuration of its own, ``signoff/ifp_top_eco.toml``, with the
base's locked limits, a ``[frozen]`` table and goals of no added, removed,
resized or moved cell.

The change
----------

The trial mapping of the specification (section "Spare cells") came to
about 73 cells. The change list uses 76 spares and moves 13 pins of placed
cells:

==========================================  ==========================================
function                                    spares
==========================================  ==========================================
busy bit of the response's ID, 64 to 1      21 MUX4
select bits to the multiplexers and         10 BUF_2
comparisons
response ID against land_id and free_id     12 XOR2, 6 NOR2, 4 AND2, 2 NAND2
outstanding, gating of land_valid and the   8 AND2, 3 BUF_4
four beat valids
stray pulse to the register core            NOR2, 2 BUF_4
STATUS bit 11 with set and write-1 clear    SDFRBPQ_1, NAND2, A21OI, INV
STATUS read term                            NAND2, 2 NOR2, INV
==========================================  ==========================================

The pins moved are the D inputs of land_valid and the four beat valids, the
read multiplexer's input of bit 11, the scan data input after
start_refused (now fed by the new flop), two scan data inputs moved behind
new select buffers where the response ID's registers had no room for a load
under the fanout limit of 8, and the four outputs of the tie cells of
revision bits 0 and 1, which trade nets. The first mapping built the
STATUS read term from the low address bits alone, so that an address of
another page with the same low bits would have read the new bit; the
equivalence proof against the patched RTL failed at reg_rdata[11], and the
committed mapping also reads the register page (``_00894_``).

The first routing of the change stopped with no access point on two spare
outputs: in the base an open output has no access reserved, and wires of
other nets crossed the cells. The change now routes again, with its own
nets, every net whose Metal1 or Metal2 wire lies within 0.5 um of a used
spare (64 nets). Holding every other net as a special net while routing
left 24 false spacing markers at the partitions' pins, on wires that had not
moved, so the router keeps every existing wire instead and routes the nets
without one. The flow's timing after the change gave setup +0.262 ns and
hold +0.046 ns in both modes, with 0 router markers.

The fill script keeps Activ fill away from every instance of the top cell,
vias included, so the GDS drawn anew moved 174 Activ fill boxes. The changed
GDS takes every shape below Metal1 of the top cell from the base's GDS
(``flow/lib/eco_fill.py``).

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at 34779ff, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=8-14 THREADS=8``, then ``make views``,
                        then ``signoff run ... --release`` for the partition and
                        the change's configuration
time                    01:28:18 to 03:00:46 UTC on 2026-12-25 (1 h 32 min 28 s)
                        for ``make signoff``, on seven cores beside the release
                        1.4 run and CI
make signoff            exit 2: every step passed but ``make check-targets``,
                        whose one failed item is the top's utilization, listed
                        in signoff/pending
make views              exit 0, with the model check's slow-corner hold item
                        failing as listed in signoff/pending; the change's
                        views were made again at commit 7a374eb (below)
======================  ==========================================================

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ifp_top-eco: 31 passed; not applicable: rebuilt, faults, record

The first two lines judge the base, rebuilt in this run, and give the
figures of release 1.4. The third judges revision 0x02. Its frozen check
compared the changed DEF with the base's and found no change in the base
layers (the same cells in the same places, fill cells too), placement, pins,
pin order and outline. Its goals:

====================  ========  ==========
goal                  bound     measured
====================  ========  ==========
cells_added           0         0
cells_removed         0         0
cells_resized         0         0
cells_moved           0         0
nets_rerouted         500       466
die area              6.25 mm2  6.242 mm2
bench rate            395       505 rows/s
====================  ========  ==========

===========================  ==================  ==================
figure                       revision 0x01       revision 0x02
===========================  ==================  ==================
setup slack (func, slow)     +0.662 ns           +0.526 ns
hold slack                   +0.061 ns           +0.061 ns
port skew                    0.098 ns            0.087 ns
clock slew                   63 ps               63 ps
power (typical, workload)    103.95 mW           104.01 mW
IR drop, VDD and VSS         0.346%, 0.331%      0.346%, 0.332%
wire length                  2.464 m             2.496 m
drc time                     1,215 s             1,170 s
mutants caught               93.3%               96.7%
===========================  ==================  ==================

The worst setup path of revision 0x02 is the ID table's allocation from
id_busy[62] to id_busy[5], whose nets now also drive the new multiplexers.
The testbench's ten runs passed on the patched RTL and, in gatesim, on the
synthesized and the changed netlists from random and all-one starts (20 of
20). Coverage was 99.9% of the lines and branches. The rtl check and the
equivalence proof compared the changed netlist with the patched RTL and with
its synthesis.

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
eco-checks                  flow gate on the change: 0 router markers, no unrouted
                            net, setup +0.26 ns, hold +0.05 ns in both modes; targets
                            on the changed DEF: spares 76 used, every other spare on
                            its ties, chains hold 2,644 top flops, the used spare
                            flop among them; base layers: the same below Metal1 and
                            the partition's cell the same; scan shift: 20 chains,
                            16,260 flops; the changed netlist proved equal to the
                            patched RTL; bound rules on the patched RTL and bench;
                            strict antenna deck 0 markers on the changed GDS
the base's checks           as in release 1.4, on the rebuilt base: targets (top
                            utilization listed), rules, skew, flat timing, four-state,
                            scan shift, equivalence, strict antenna deck, bound rules
                            and mutants all passed
==========================  ==========================================================

Release bars
------------

``signoff run signoff/ifp_partition.toml --release`` (the partition is the
base's) and ``signoff run signoff/ifp_top_eco.toml --release`` on the
release's build folder::

  SIGNOFF PASS ifp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ifp_top-eco: 32 passed; not applicable: rebuilt, faults

Views
-----

The first ``make views`` at 34779ff built the base's views correctly, but
its step for the changed top (``make views-eco``) ran the hand-off rule in a
sub-make whose build folder is the change's, reached through links: make
found the base's stages out of date there, ran them again and wrote the
base's top over the change's synthesis, database and GDS (the checksums of
``metal.def`` and ``metal.gds`` then equalled the base's). The ECO's release
bar run, started beside it, was stopped. The fix (commit 7a374eb) gives make
every file that the rule reads as old. ``make eco`` then rebuilt the change
in the same build folder with the checksums that sign-off had recorded for
its inputs (``metal.def`` 04c8a7fb107ce2db, ``metal.gds`` 431abe760f5491ab,
synthesis a8fc68e967eb5bfd), the partition's files were unchanged, and
``make views-eco`` at 7a374eb wrote the change's views without running any
stage. The earlier test of ``views-eco`` in the development build had done
the same, unnoticed, so its views were the base's.

The change's release bar run read the rebuilt files above, and its record
check held the change's figures to the rows of ``runs/signoff.csv`` that
the release run recorded (20 of 20).

The change's views passed the manufacturability rules with zero violations
and list 76 spares as used. Their model check gave the same picture as the
base's: 10 of 12 items, the slow-corner hold 0.606 ns through the models
against 0.574 ns flat (listed), the fast corner within 0.001 ns. The flat
view of both levels on the change's hand-off files read +0.074 ns setup at
slow and +0.063 ns hold at fast between registers.

CI passed at commit 7a374eb, code-identical to this record's commit, in 16
min 2 s, with the change's testbench, mutants and coverage, its layout, flow
gate, targets and proof.
