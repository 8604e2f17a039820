# Veronica-IFP

Veronica-IFP is the Fourier-transform interferogram processor of a
hyperspectral satellite payload. It gathers the 256 optical-path-difference
samples of every ground pixel from an external frame store over AXI4, removes
each pixel's mean, apodizes, transforms with Mertz phase correction and sends
one 128-bin real spectrum per pixel on a 64-bit AXI4-Stream. It is built in
IHP SG13G2 at 130 MHz and 140 MHz as a top level (`ifp_top`) and four identical hardened
partitions (`ifp_partition`) with one lane each, 22 SRAMs in all.

![ifp_top of release 3.0: four partitions along the north edge, the strip with the merge buffer below](runs/ifp_top.png)

## Status: release 3.0

**Release 3.0 is commit fdb21dc**: one layout of each level, closed at 140
MHz and signed off at two speed grades, 130 MHz and 140 MHz
(specification, section "Speed grades"). The RTL is that of release 2.0
(revision 0x02); the flow closes at 7.142 ns on the kit's Liberty, the
merge buffer's clock leads its capture registers by 0.687 ns (derived in
the specification), and the top's TopMetal1 straps stop short of the
partitions, whose fill they crossed (a fault that Magic's rules found on
release 2.0). It was built by one `make signoff` from a clean checkout with
an empty build folder, followed by `make views` and `signoff run --release`
for each level and grade (runs record "Release 3.0").

    SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ifp_partition_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ifp_top_140: 30 passed; not applicable: frozen, rebuilt, faults, record
    with the release bars:
    SIGNOFF PASS ifp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ifp_partition_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ifp_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ifp_top_140: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are **signed off** at **both grades** by the sign-off command,
with the kit's main, extra and density rules and every goal met. At 140 MHz
a partition draws 18.03 mW against 18.9 mW and the block 91.07 mW against
96.9 mW, at 543.9 rows/s against 535; at 130 MHz 16.84 mW against 17.6 mW
and 85.46 mW against 90.0 mW. The hand-off model check passed all 12 items
at each grade, comparing every partition pin. What is **open** stands in
`signoff/pending`, each with its figure and cause:

* the top's strip utilization, 24.3% placed (26.2% routed with the spares,
  24.6% without) against 62%: the merge buffer and the tracks across its
  west edge bound the strip to 67 rows (32.6% at best), and 5:2 with the
  partitions at 62% sets 87 rows.
* Magic's full DRC rules, the project's own check at the top (`tool:`):
  it reads the real partition and SRAM shapes next to the top's own and
  reports 28,692 V1.c1 markers on release 3.0's top and nothing else, all
  inside the kit's SRAM marker layer of the two-port SRAM, on its bitcell
  tap cells. The kit's Magic rules judge V1.c1 there and the kit's KLayout
  rules do not: the kit's deck gives no marker on that SRAM as drawn, and
  62,976 V1.c1 markers once its SRAM marker is taken out, among which lies
  each of the 28,692 (`make magic-kit-sram`; runs record "Magic on release
  3.0"). The sign-off command's own Magic, which takes the kit's SRAMs as
  black boxes, **passed** release 3.0 at both levels (top 7,378 s,
  partition 4,808 s), and the own check passed the partition (0 markers).
  The earlier `tool:` reason, that the command could not finish the top,
  was the project's fault: the top's configuration named no partition run
  before release 3.0, so the command flattened the partitions (checks,
  section "Magic at the top").

CI passed at commit 0c5de0c in 9 min 52 s, at 01da08a (with the own Magic
check's new scripts) in 14 min 39 s, the latter on four cores beside the
release runs, and at bc788c2 (with the Magic runs on release 3.0 and the
evidence for the kit's SRAM) in 10 min 21 s; the commits after it change
documents only. Every figure below is from the release 3.0 run at commit
fdb21dc unless the row names another run; the Magic figures are from the
runs on that run's build folder (runs record "Magic on release 3.0").

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, setup 3% uncertainty | 130 MHz (7.692 ns) and 140 MHz (7.142 ns) | setup +0.626/+0.711 ns at 130 MHz, +0.092/+0.177 ns at 140 MHz (partition/top) | sign-off |
| hold, 50 ps uncertainty | 0 | +0.100 ns partition, +0.085 ns top | sign-off |
| SRAM clock lead | 0.5 ns (plan), 0.7 ns for the merge buffer's read (specification) | merge buffer 0.687 ns, others at most 0.488 ns | flow |
| sensor bus, register port | 100 MHz, 25 MHz | met in both modes | sign-off |
| scan shift mode | 25 MHz | met at both grades, 20 chains, the gated flops included | sign-off, make scan-shift |
| I/O budgets | AXI 3.1 ns, stream 3.5 ns, register port 20 ns, bus 4.0/4.5 ns | met at both grades | sign-off |
| skew per domain | 0.7 ns | core_clk 0.534 ns flat over both levels (slow), 0.169 ns (fast) | make check-skew |
| timing across the levels | no negative slack | func slow setup +0.603 ns at 130 MHz and +0.069 ns at 140 MHz, fast hold +0.084 ns between registers | make check-flat-timing |
| hand-off timing models | none given; the model check allows 0.020 ns from flat, pin by pin | 12 of 12 items at each grade, every partition pin within 0.016 ns | make views (model check) |
| power, typical, workload | 17.6/90.0 mW at 130 MHz, 18.9/96.9 mW at 140 MHz | 16.84/85.46 mW at 130 MHz, 18.03/91.07 mW at 140 MHz | sign-off |
| rate | 395 rows/s at 130 MHz, 535 rows/s at 140 MHz | 505 and 543.9 rows/s | bench workload, sign-off |
| frame-store latency that the 64 read IDs cover | 58 cycles | 446 ns at 130 MHz, 414 ns at 140 MHz | specification |
| outline | 5:2 | 3950.4 x 1580.04 um (2.5002:1) | flow |
| block area, SRAMs included | 7 mm2; die goals 6.25 mm2 top, 1.21 mm2 partition | 6.242 mm2; partition 1.195 mm2 | sign-off |
| utilization, partition | 62% | 64.7% routed with spares, 63.7% without (61.4% placed) | flow |
| utilization, top | 62% | 24.3% placed, 26.2% routed with spares, 24.6% without (**open**) | make check-targets |
| spare cells | a group within reach of every logic cell | 540 a partition, 1,248 at the top, none used; farthest logic cell 162 um and 140 um from a group | make check-targets, make views |
| channels | at most 40 um | 38.4 um | make check-targets |
| static IR drop | 3% per rail, 1.5% per level | at 140 MHz partition 0.096/0.098%, top 0.436/0.374% (VDD/VSS) | sign-off |
| manufacturability rules | zero violations | clock layers 0, padding 0, reserved Metal4 tracks 0 at both levels | make check-rules, make views |
| cells | about 26,000 partition, 20,000 top with two lanes | 21,315 partition, 8,192 top synthesized (one lane) | synthesis |
| router DRC, DRC, LVS, antennas | none | none at both levels; strict antenna deck 0 markers | sign-off, make check-antenna |
| mutants | caught | 93.3% at both levels (the survivors of release 2.0) | sign-off |
| density rules | kit's | pass at both levels with fill | sign-off |
| Magic's full DRC rules | none | sign-off command: pass at both levels on release 3.0 (kit's SRAMs and, at the top, the partition as black boxes); own check: partition 0, top 28,692 V1.c1 inside the kit's SRAM marker, where the kit's KLayout rules do not apply V1.c1 (**open**, `tool:`) | sign-off (signoff/ifp_partition_magic.toml, signoff/ifp_top_magic.toml; runs record "Magic on release 3.0"), make magic-partition, make magic-top, make magic-kit-sram |
| equivalence | proved | both final netlists equivalent to their RTL | make equiv |

Figures that rest on the kit's SRAM Liberty and on one extraction model,
scaled by 1.12 and 0.88 for the slow and fast corners, are estimates of what
silicon does. The fill is in the GDS only, so no timing figure counts it
(runs record "Fill" bounds its effect from above on the release 1.3
layouts).

## Earlier releases

Each earlier release builds from its own commit with `make signoff`, and was
judged by the signoff limits and locked testbench of its day, not by those
of release 3.0:

| release | commit | content |
|---|---|---|
| 1.4 | 0232d93 | revision 0x01, the base with spare cells |
| 1.5 | 34779ff | revision 0x02 as a metal-only change on 1.4's top (`make signoff` builds 1.4's base and the change; views of the change from 7a374eb) |
| 2.0 | 949da0b | revision 0x02 in the RTL, every layer anew, 130 MHz only |

The integration notes list every release with its revision.

## RTL freeze

The RTL was frozen at commit d680367. Later changes, each for a failing
check or a release: the spectrum port's lane pointer and the transform
engine's pass range (for the equivalence proof), assertions on the return
path, the revision byte on kept tie cells (release 1.4), the stray-response
check of revision 0x02 (release 2.0, from release 1.5's patch), and the
clock gates of release 2.0 (the SRAM read registers' enable, the transform
engine's datapath gate, and three gates at the top; runs record "Power
recovery"). No RTL changed for release 3.0. Synthesized at 140 MHz, the
partition holds 21,315 cells (3,409 flops) and the top 8,192 (2,645 flops),
spare cells aside.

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
| `make ci` | model self-check, lock, design, bench, mutants and coverage at both levels (lock, design and bench at 140 MHz too), the bound rules, the flow through detailed routing and the routed ECO, the gate on the final layouts, early sign-off, the floorplan and scan target check, and equivalence |
| `make place-all`, `make route-all`, `make gds-all` | the flow at both levels to that stage |
| `make signoff` | every level from a clean build to GDS, closed at 140 MHz, then the sign-off runs of both levels at both speed grades (`signoff/LEVEL.toml`, `signoff/LEVEL_140.toml`) and the own checks of `doc/checks.rst`; it fails on any failed check, listed ones too |
| `make views` | hand-off views of both levels into `build/views/` for 130 MHz and `build/views_140/` for 140 MHz (database, DEF, GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, pin-order view, conformance report, spare report, manifest), each with its model check |
| `make ECO_NAME=NAME eco` | a metal-only change, when one is open (`eco/README.rst`); `make base-layers-case` shows the base-layer check failing on a moved cell |
| `signoff run signoff/LEVEL_power_fast.toml --only power` | the power check at the fast corner, beside the typical figure that the goals judge |
| `make run-pictures` | the layout pictures in `runs/` |
| `make path-classes GRADE=_140` | after the flow: each level's worst setup paths by class at 140 MHz on the kit's Liberty; a report |
| `make fill-probe` | after `make signoff`: timing with each level's metal fill added as a grounded net, an upper bound of the fill's effect; prints figures, judges nothing |
| `make -f model/murphi/model.mk model` | the handover models (outside CI; needs the Debian package rumur) |

The integration notes (`doc/integration.rst`) tell chip integration how to
place and connect the block.
