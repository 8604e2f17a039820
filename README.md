# Veronica-IFP

Veronica-IFP is the Fourier-transform interferogram processor of a
hyperspectral satellite payload. It gathers the 256 optical-path-difference
samples of every ground pixel from an external frame store over AXI4, removes
each pixel's mean, apodizes, transforms with Mertz phase correction and sends
one 128-bin real spectrum per pixel on a 64-bit AXI4-Stream. It is built in
IHP SG13G2 at 130 MHz and 140 MHz as a top level (`ifp_top`) and four
identical hardened partitions (`ifp_partition`) with one lane each, 22 SRAMs
in all, and as a derivative top (`ifp_top_2x2`) that places the same
partitions in two rows of two.

![ifp_top of release 3.4: four partitions along the north edge, the strip with the merge buffer below](runs/ifp_top.png)

## Status: release 3.4

**Release 3.4 is commit 6691d4b.** It raises the register port's
acknowledge from one register, so that a core reset can no longer raise it
at a read's load edge and answer the read with the previous read's data
(interface specification, section "Resets"; specification, section "Clocks,
resets and modes"; design review, row V3), and lays out both tops anew. It
holds two outlines of one design, each signed off at two speed grades, 130
MHz and 140 MHz (specification, section "Speed grades"):

* the block, `ifp_top` (3950.4 x 1580.04 um, 5:2), the design of record for
  its outline;
* the derivative, `ifp_top_2x2` (1948.8 x 2850.12 um, 5.55 mm2), the same
  partitions in two rows of two with the top between them, for a
  near-square slot (specification, section "Derivative outline"; the
  layout picture is `runs/ifp_top_2x2.png`). Its strip is now placed at a
  density of 0.66, since at 0.70 the new netlist did not route.

The partition is release 3.0's layout, byte for byte (GDS sha256
aa9637a8...), since its RTL did not change. One `make signoff` from a clean
checkout with an empty build folder built the partition once and both tops
and signed off all six configurations, followed by `make views` (runs
record "Release 3.4"):

    SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ifp_partition_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ifp_top_140: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ifp_top_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ifp_top_2x2_140: 30 passed; not applicable: frozen, rebuilt, faults, record

All six configurations are **signed off** by the sign-off command, with
the kit's main, extra and density rules and every goal met. The block's top
meets setup by +0.603 ns at 130 MHz and +0.069 ns at 140 MHz and draws
85.41 and 91.00 mW; the derivative meets setup by +0.694 and +0.160 ns and
draws 84.27 and 89.86 mW, with its strip at 64.0% utilization routed
without spares. The hand-off model check passed 12 of 12 items at each
grade for both tops. The sign-off command's Magic, with the partition and
the kit's SRAMs as black boxes, passed the block's top (10,213 s) and
the derivative's (8,405 s); the partition's passed on release 3.0, whose layout it is.
The sign-off command was not run with its release bars on this release.

The register port's mend is in both tops' layouts. The project's test of it
(`make regport-reset`) passes 286 cases on this RTL. Its new group holds a
read through one core reset and meets its load edge with a second one that
reaches `read_load` before the acknowledge, with a reg_clk edge 0.012 ns
after that edge. Release 3.3's port fails that case
(`make regport-reset-two-resets-selftest`: the read of ID answered with the
previous read's data), and the ports of releases 3.2 and 3.1 fail 39 and 17
of the older cases, as they must. The sign-off command's crossing check
passes. The register side's request and hold registers were not changed:
their enable takes the acknowledge's synchronizer inverted, which the port
reset clears, and rests on reasoning (the synchronizer is low whenever the
port is idle, because the port reset's minimum length covers the
acknowledge falling; design review, row V3). No test skews the port reset's
assertion.

What is **open** stands in `signoff/pending`, each with its figure and
cause:

* the reserved Metal4 tracks: the specification keeps every fifth Metal4
  track free block-wide, and the kit SRAMs' own Metal4, with the hand-off
  abstract's obstruction over their outlines, blocks 327 of the partition's
  398 tracks, 1,395 of the block's 1,646 and 741 of the derivative's 812,
  each over part of the die's height. The flow's own metal takes no track
  outside the SRAMs' Metal4. The SRAMs are far wider than five tracks, so no
  placement meets the rule (integration notes, section "Reserved Metal4
  tracks").
* the block's strip utilization, 26.7% placed (28.3% routed with the spares,
  26.6% without) against 62%, on the measure that subtracts the channels'
  placement blockages: the merge buffer and the tracks across its west edge
  bound the strip to 67 rows, and 5:2 with the partitions at 62% sets 87
  rows. The derivative meets the target.
* Magic's full DRC rules, the project's own check at both tops (`tool:`,
  run again on this release and for the first time on the derivative): it
  reads the real partition and SRAM shapes next to the top's own and
  reports 29,132 V1.c1 markers on the block's top and 29,176 on the
  derivative's, and nothing else, all inside the kit's SRAM marker layer,
  where the kit's KLayout rules do not judge V1.c1, and each within 0.05 um
  of a marker that the kit's KLayout deck gives on the SRAM once that
  marker layer is taken out (`make magic-kit-sram`; runs records "Magic on
  release 3.0" and "Release 3.4"). The sign-off command's own Magic, which
  takes the kit's SRAMs as black boxes, passed both tops.

The block's 140 MHz margin is thin: +0.069 ns at sign-off and +0.054 ns in
the flat timing check, on the merge buffer's read, whose clock lead the flow
gave as 0.475 ns. It was not tuned.

The derivative's first layout of this release, with a band kept free of
cells below the merge buffer (commit 5661ae3), passed all six sign-off runs
but missed the specification's skew limit in the project's flat check
(0.712 ns against 0.7 ns). That layout was replaced; its run is recorded
(runs record "Release 3.4").

CI passed at commit 6691d4b, the release commit, in 20 minutes, beside the
release run. Every figure below is from the release 3.4 run at commit
6691d4b unless the row names another run.

### The block, `ifp_top`

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, setup 3% uncertainty | 130 MHz (7.692 ns) and 140 MHz (7.142 ns) | setup +0.626/+0.603 ns at 130 MHz, +0.092/+0.069 ns at 140 MHz (partition/top) | sign-off |
| hold, 50 ps uncertainty | 0 | +0.100 ns partition, +0.060 ns top | sign-off |
| SRAM clock lead | 0.5 ns (plan), 0.7 ns for the merge buffer's read (specification) | merge buffer 0.475 ns, others at most 0.488 ns | flow |
| sensor bus, register port | 100 MHz, 25 MHz | met in both modes | sign-off |
| scan shift mode | 25 MHz | met at both grades, 20 chains, the gated flops included | sign-off, make scan-shift |
| I/O budgets | AXI 3.1 ns, stream 3.5 ns, register port 20 ns, bus 4.0/4.5 ns | met at both grades | sign-off |
| skew per domain | 0.7 ns | core_clk 0.492 ns flat over both levels (slow), 0.199 ns (fast) | make check-skew |
| timing across the levels | no negative slack | func slow setup +0.588 ns at 130 MHz and +0.054 ns at 140 MHz, fast hold +0.084 ns between registers | make check-flat-timing |
| hand-off timing models | none given; the model check allows 0.020 ns from flat, pin by pin | 12 of 12 items at each grade, every partition pin within 0.012 ns | make views (model check) |
| power, typical, workload | 17.6/90.0 mW at 130 MHz, 18.9/96.9 mW at 140 MHz | 16.84/85.41 mW at 130 MHz, 18.03/91.00 mW at 140 MHz | sign-off |
| rate | 395 rows/s at 130 MHz, 535 rows/s at 140 MHz | 505 and 543.9 rows/s | bench workload, sign-off |
| frame-store latency that the 64 read IDs cover | 58 cycles | 446 ns at 130 MHz, 414 ns at 140 MHz | specification |
| outline | 5:2 | 3950.4 x 1580.04 um (2.5002:1) | flow |
| block area, SRAMs included | 7 mm2; die goals 6.25 mm2 top, 1.21 mm2 partition | 6.242 mm2; partition 1.195 mm2 | sign-off |
| utilization, partition | 62% | 64.7% routed with spares, 63.7% without (61.4% placed) | flow |
| utilization, top | 62% | 26.7% placed, 28.3% routed with spares, 26.6% without, over the core less the macros, halos and the channels' placement blockages (**open**) | make check-targets |
| spare cells | a group within reach of every logic cell | 540 a partition, 1,248 at the top, none used; farthest logic cell 162 um and 140 um from a group | make check-targets, make views |
| channels | at most 40 um | 38.4 um | make check-targets |
| static IR drop | 3% per rail, 1.5% per level | at 140 MHz partition 0.096/0.098%, top 0.458/0.398% (VDD/VSS) | sign-off |
| manufacturability rules | zero violations | clock layers 0, padding 0; reserved Metal4 tracks blocked by the SRAMs: 327 of 398 in the partition, 1,395 of 1,646 block-wide (**open**) | make check-rules, make views |
| cells | about 26,000 partition, 20,000 top with two lanes | 21,315 partition, 8,220 top synthesized (one lane) | synthesis |
| router DRC, DRC, LVS, antennas | none | none at both levels; strict antenna deck 0 markers | sign-off, make check-antenna |
| mutants | caught | 93.3% at both levels | sign-off |
| density rules | kit's | pass at both levels with fill | sign-off |
| Magic's full DRC rules | none | sign-off command: pass at the top on release 3.4 (10,213 s) and at the partition on release 3.0, the same layout (kit's SRAMs and, at the top, the partition as black boxes); own check: partition 0, top 29,132 V1.c1 inside the kit's SRAM marker, where the kit's KLayout rules do not apply V1.c1 (**open**, `tool:`) | sign-off (signoff/ifp_partition_magic.toml, signoff/ifp_top_magic.toml), make magic-partition, make magic-top, make magic-kit-sram |
| equivalence | proved | the final netlists of the partition and both tops equivalent to their RTL | make equiv |
| register port under a core reset | each access answered once, during the reset with the data read before it (interface, "Resets") | 286 cases pass; release 3.3's port fails 1, release 3.2's 39, release 3.1's 17 | make regport-reset, make regport-reset-two-resets-selftest, make regport-reset-core-selftest, make regport-reset-selftest |

### The derivative, `ifp_top_2x2`

| target (specification) | limit | measured | run |
|---|---|---|---|
| outline and die | 5,600,000 um2 | 1948.8 x 2850.12 um, 5,554,314 um2; partitions in two rows of two, the south row mirrored | sign-off |
| partition | the block's partition, byte for byte | GDS sha256 aa9637a8... in all four places; abstract with `SYMMETRY X` | release 3.4 run |
| core clock, slow corner, 5% OCV | 130 MHz and 140 MHz | setup +0.694 ns and +0.160 ns, hold +0.066 ns | sign-off |
| I/O budgets, sensor bus, register port, scan | as the block | met at both grades | sign-off |
| skew per domain | 0.7 ns | core_clk 0.495 ns flat over both levels (slow), 0.282 ns (fast); merge buffer read lead 0.603 ns | make check-skew, flow |
| timing across the levels | no negative slack | func slow setup +0.603 ns at 130 MHz and +0.069 ns at 140 MHz, fast hold +0.064 ns between registers | make check-flat-timing |
| hand-off timing models | 0.020 ns from flat, pin by pin | 12 of 12 items at each grade, mirrored partitions included, every pin within 0.017 ns | make views (model check) |
| power, typical, workload | 90.0 mW at 130 MHz, 96.9 mW at 140 MHz | 84.27 mW and 89.86 mW | sign-off |
| rate | 395 and 535 rows/s | 505 and 543.9 rows/s | bench workload, sign-off |
| utilization, strip | 62% to 65% without spares, routed | 64.0% (66.1% with spares; 58.9% placed), 92 rows, placement density 0.66 | make check-targets, flow |
| ports | west and east edges only | 670 pins in the derivative table's groups; none north or south | make check-targets |
| channels | at most 40 um | 38.4 um in both rows | make check-targets |
| spare cells | a group within reach of every logic cell | 26 groups of 24 cells, none used; farthest logic cell 125.8 um | make check-targets |
| static IR drop | 1.5% per level | 0.341% VDD, 0.309% VSS at 140 MHz; partitions fed at the block's points | sign-off, make ir-sources |
| manufacturability rules | zero violations | clock layers 0, padding 0; reserved Metal4 tracks blocked by the SRAMs: 741 of 812 (**open**) | make check-rules |
| router DRC, DRC, LVS, antennas, density | none | none; strict antenna deck 0 markers | sign-off, make check-antenna |
| Magic's full DRC rules | none | sign-off command: pass (8,405 s, partition and kit's SRAMs as black boxes); own check: 29,176 V1.c1 inside the kit's SRAM marker (**open**, `tool:`) | signoff/ifp_top_2x2_magic.toml, make magic-top, make magic-kit-sram |
| scan shift, equivalence | pass | 20 chains of 16,282 flops; final netlist equivalent to the RTL | make scan-shift, make equiv |

Figures that rest on the kit's SRAM Liberty and on one extraction model,
scaled by 1.12 and 0.88 for the slow and fast corners, are estimates of what
silicon does. The fill is in the GDS only, so no timing figure counts it
(runs record "Fill" bounds its effect from above on the release 1.3
layouts).

## Earlier releases

Each earlier release builds from its own commit with `make signoff`, and was
judged by the signoff limits and locked testbench of its day, not by those
of release 3.4:

| release | commit | content |
|---|---|---|
| 1.4 | 0232d93 | revision 0x01, the base with spare cells |
| 1.5 | 34779ff | revision 0x02 as a metal-only change on 1.4's top (`make signoff` builds 1.4's base and the change; views of the change from 7a374eb) |
| 2.0 | 949da0b | revision 0x02 in the RTL, every layer anew, 130 MHz only |
| 3.0 | fdb21dc | one layout of each level signed off at 130 MHz and 140 MHz |
| 3.1 | 84edc2d | release 3.0's block and the derivative in two rows of two; its register port is the one that release 3.2 mends, and its rule check counted no SRAM Metal4 on the reserved tracks |
| 3.2 | 7aca4dc | the register port's answer to a core reset; its core's read data loaded under two registers that the core reset clears, which release 3.3 mends |
| 3.3 | 87388ea | the register port's read data and hold registers under one register's enable; its core raised the acknowledge from two registers that the core reset clears, which release 3.4 mends |

## RTL freeze

The RTL was frozen at commit d680367. Later changes, each for a failing
check or a release: the spectrum port's lane pointer and the transform
engine's pass range (for the equivalence proof), assertions on the return
path, the revision byte on kept tie cells (release 1.4), the stray-response
check of revision 0x02 (release 2.0, from release 1.5's patch), and the
clock gates of release 2.0 (the SRAM read registers' enable, the transform
engine's datapath gate, and three gates at the top; runs record "Power
recovery"), release 3.2's register port, whose acknowledge synchronizer
a core reset no longer clears (design review, row V1), release 3.3's,
whose read data and hold registers load under one register's enable (row
V2), and release 3.4's, whose acknowledge rises from one register (row
V3). Synthesized at 140 MHz, the partition holds 21,315 cells (3,409 flops)
and the top 8,220 (2,646 flops), spare cells aside. The revision byte stays 0x02, as the testbench's
locked revision file gives it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, model, checks |
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `partition/`, `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the handover models |
| `tests/cases/` | generated test data and small bad inputs of the own checks |
| `constraints/` | SDC by level, mode and speed grade |
| `flow/`, `mk/`, `Makefile` | the Tcl layout flow and its make rules |
| `scripts/` | the project's own checks, the pin-order view, the model check and small helpers |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `eco/` | how a metal-only change is made on a release (none is open) |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The tools are named in `tools/README.rst`. The sign-off command `signoff`
must be installed; it is the project's sign-off, and only its SIGNOFF PASS
is signed off. Runs are pinned to `CPUS` (default 0-7) with `THREADS`
threads (default 8), so that they repeat.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | model self-check, lock, design, bench, mutants and coverage of the partition and the block's top (lock, design and bench at 140 MHz and for the derivative's two configurations too), the bound rules, the register port's core reset test and its runs on the ports of releases 3.3, 3.2 and 3.1, the flow of every level through detailed routing and the routed ECO, the gate on the final layouts, early sign-off, the floorplan and scan target check, and equivalence |
| `make place-all`, `make route-all`, `make gds-all` | the flow of the partition, the block's top and the derivative's top to that stage |
| `make signoff` | every level from a clean build to GDS, closed at 140 MHz, then the six sign-off runs, the partition and both tops at both speed grades (`signoff/LEVEL.toml`, `signoff/LEVEL_140.toml`), and the own checks of `doc/checks.rst`; it fails on any failed check, listed ones too |
| `make views` | hand-off views of the partition and both tops into `build/views/LEVEL/` for 130 MHz and `build/views_140/LEVEL/` for 140 MHz (database, DEF, GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, pin-order view, conformance report, spare report, manifest), each top with its model check |
| `make ECO_NAME=NAME eco` | a metal-only change, when one is open (`eco/README.rst`); `make base-layers-case` shows the base-layer check failing on a moved cell |
| `signoff run signoff/LEVEL_power_fast.toml --only power` | the power check at the fast corner, beside the typical figure that the goals judge |
| `signoff run signoff/LEVEL_magic.toml --only drc` | Magic's full rules with the partition and the kit's SRAMs as black boxes (about two hours at a top), outside `make signoff` |
| `make run-pictures` | the layout pictures in `runs/` |
| `make path-classes GRADE=_140` | after the flow: each level's worst setup paths by class at 140 MHz on the kit's Liberty; a report |
| `make fill-probe` | after `make signoff`: timing with each level's metal fill added as a grounded net, an upper bound of the fill's effect; prints figures, judges nothing |
| `make -f model/murphi/model.mk model` | the handover models (outside CI; needs the Debian package rumur) |

The integration notes (`doc/integration.rst`) tell chip integration how to
place and connect the block.
