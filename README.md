# Veronica-IFP

Veronica-IFP is the Fourier-transform interferogram processor of a
hyperspectral satellite payload. It gathers the 256 optical-path-difference
samples of every ground pixel from an external frame store over AXI4, removes
each pixel's mean, apodizes, transforms with Mertz phase correction and sends
one 128-bin real spectrum per pixel on a 64-bit AXI4-Stream. It is built in
IHP SG13G2 at 130 MHz as a top level (`ifp_top`) and four identical hardened
partitions (`ifp_partition`) with one lane each, 22 SRAMs in all.

![ifp_top of release 2.0: four partitions along the north edge, the strip with the merge buffer below](runs/ifp_top.png)

## Status: release 2.0

**Release 2.0 is commit 949da0b**, an all-layer revision of both levels: the
stray-response check of revision 0x02 (ID register 0x49465002) is in the
RTL, clock gates recover power at both levels, every port buffer stands at
its pin so that the partition's hand-off models match the flat view, the
spare cells of release 1.4 are all free, and the partition is three rows
lower (331) with the top's strip three rows taller (87), which keeps the
partition at 62% utilization. It was built by one `make signoff` from a
clean checkout with an empty build folder, followed by `make views` and
`signoff run --release` at each level (runs record "Release 2.0").

    SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    with the release bars:
    SIGNOFF PASS ifp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ifp_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are **signed off** by the sign-off command, with the kit's main,
extra and density rules, every goal met: the partition draws 16.60 mW
against 17.6 mW and the block 84.00 mW against 90.0 mW at the typical
corner on the testbench's workload (the top's own cells 17.61 mW, against
the 19.6 mW left to them). The hand-off model check passed all 12 items,
comparing every partition pin. What is **open** stands in `signoff/pending`,
each with its figure and cause:

* the top's strip utilization, 24.4% placed (26.0% routed with the spares,
  24.4% without) against 62%: the merge buffer and the tracks across its
  west edge bound the strip to 67 rows (32.6% at best), and 5:2 with the
  partitions at 62% sets 87 rows.
* Magic's full DRC rules at the top (`tool:`): the sign-off command gives
  Magic the whole die flattened, partitions included, as one 4.7 GB input,
  which a run cannot finish (about 25 hours at the partition's rate). The
  project's own Magic run of each level's own shapes with the partition and
  the SRAMs as abstracts stands in for it, and has **not passed**: on
  release 1.5's layouts it failed with 39 markers in the partition's own
  cell and 7,087 in the top's, mostly wide-metal spacing or not named, perhaps
  effects of the abstracts (not settled), and its runs on release 2.0 had
  not ended at this landing (checks, section "Magic at the top"). The
  KLayout main, extra and density rules pass at both levels.

CI passed at commit 949da0b in 12 min 7 s and at 1e2d3c1 (with the own
Magic check's scripts) in 11 min 8 s; the commits after 1e2d3c1 change
documents only. Every figure below is from the release 2.0 run at commit
949da0b unless the row names another run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, setup 3% uncertainty | 130 MHz (7.692 ns) | setup +0.219 ns partition, +0.415 ns top | sign-off |
| hold, 50 ps uncertainty | 0 | +0.099 ns partition, +0.072 ns top | sign-off |
| sensor bus, register port | 100 MHz, 25 MHz | met in both modes | sign-off |
| scan shift mode | 25 MHz | met, 20 chains, 16,281 flops shifted, the gated ones included | sign-off, make scan-shift |
| I/O budgets | AXI 3.1 ns, stream 3.5 ns, register port 20 ns, bus 4.0/4.5 ns | met | sign-off |
| skew per domain | 0.7 ns | core_clk 0.544 ns flat over both levels (slow), 0.145 ns (fast) | make check-skew |
| timing across the levels | no negative slack | func slow +0.108 ns setup, fast +0.066 ns hold between registers | make check-flat-timing |
| hand-off timing models | none given; the model check allows 0.020 ns from flat, pin by pin | 12 of 12 items, every partition pin within 0.011 ns | make views (model check) |
| power, typical, workload | 17.6 mW partition, 90.0 mW block | 16.60 mW, 84.00 mW (20.69, 103.95 in release 1.5); fast corner 20.62 mW partition, 20.95 mW top's own | sign-off |
| outline | 5:2 | 3950.4 x 1580.04 um (2.5002:1) | flow |
| block area, SRAMs included | 7 mm2; die goals 6.25 mm2 top, 1.21 mm2 partition | 6.242 mm2; partition 1.195 mm2 | sign-off |
| utilization, partition | 62% | 63.6% routed with spares, 62.6% without (60.6% placed) | flow |
| utilization, top | 62% | 24.4% placed, 26.0% routed with spares, 24.4% without (**open**) | make check-targets |
| spare cells | a group within reach of every logic cell | 540 a partition, 1,248 at the top, none used; farthest logic cell 162 um and 140 um from a group | make check-targets, make views |
| channels | at most 40 um | 38.4 um | make check-targets |
| static IR drop | 3% per rail, 1.5% per level | partition 0.078/0.090%, top 0.368/0.339% (VDD/VSS) | sign-off |
| manufacturability rules | zero violations | clock layers 0, padding 0, reserved Metal4 tracks 0 at both levels | make check-rules, make views |
| rate | 395 rows/s with one lane | 505 rows/s | bench workload, sign-off |
| cells | about 26,000 partition, 20,000 top with two lanes | 20,788 partition, 8,215 top synthesized (one lane) | synthesis |
| router DRC, DRC, LVS, antennas | none | none at both levels; strict antenna deck 0 markers | sign-off, make check-antenna |
| mutants | caught | 93.3% at both levels; one new survivor on the read registers' enable (listed) | sign-off |
| density rules | kit's | pass at both levels with fill | sign-off |
| Magic's full DRC rules | none | not passed: error tiles found, rules not yet named (**open**, see above) | make magic-partition, make magic-top |
| equivalence | proved | both final netlists equivalent to their RTL | make equiv |

Figures that rest on the kit's SRAM Liberty and on one extraction model,
scaled by 1.12 and 0.88 for the slow and fast corners, are estimates of what
silicon does. The fill is in the GDS only, so no timing figure counts it
(runs record "Fill" bounds its effect from above on the release 1.3
layouts).

## Earlier releases

Each earlier release builds from its own commit with `make signoff`, and was
judged by the signoff limits and locked testbench of its day, not by those
of release 2.0:

| release | commit | content |
|---|---|---|
| 1.4 | 0232d93 | revision 0x01, the base with spare cells |
| 1.5 | 34779ff | revision 0x02 as a metal-only change on 1.4's top (`make signoff` builds 1.4's base and the change; views of the change from 7a374eb) |

The integration notes list every release with its revision.

## RTL freeze

The RTL was frozen at commit d680367. Later changes, each for a failing
check or a release: the spectrum port's lane pointer and the transform
engine's pass range (for the equivalence proof), assertions on the return
path, the revision byte on kept tie cells (release 1.4), the stray-response
check of revision 0x02 (release 2.0, from release 1.5's patch), and the
clock gates of release 2.0 (the SRAM read registers' enable, the transform
engine's datapath gate, and three gates at the top; runs record "Power
recovery"). The partition synthesizes to 20,788 cells (3,409 flops) and the
top to 8,215 (2,645 flops), spare cells aside.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, model, checks |
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `partition/`, `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the handover models |
| `tests/cases/` | generated test data and small bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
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
| `make ci` | model self-check, lock, design, bench, mutants and coverage at both levels, the bound rules, the flow through detailed routing and the routed ECO, the gate on the final layouts, early sign-off, the floorplan and scan target check, and equivalence |
| `make place-all`, `make route-all`, `make gds-all` | the flow at both levels to that stage |
| `make signoff` | every level from a clean build to GDS, then the sign-off runs of both levels and the own checks of `doc/checks.rst`; it fails on any failed check, listed ones too |
| `make views` | hand-off views of both levels into `build/views/` (database, DEF, GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, pin-order view, conformance report, spare report, manifest), then the model check |
| `make ECO_NAME=NAME eco` | a metal-only change, when one is open (`eco/README.rst`); `make base-layers-case` shows the base-layer check failing on a moved cell |
| `signoff run signoff/LEVEL_power_fast.toml --only power` | the power check at the fast corner, beside the typical figure that the goals judge |
| `make run-pictures` | the layout pictures in `runs/` |
| `make fill-probe` | after `make signoff`: timing with each level's metal fill added as a grounded net, an upper bound of the fill's effect; prints figures, judges nothing |
| `make -f model/murphi/model.mk model` | the handover models (outside CI; needs the Debian package rumur) |

The integration notes (`doc/integration.rst`) tell chip integration how to
place and connect the block.
