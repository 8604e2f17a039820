# Veronica-IFP

Veronica-IFP is the Fourier-transform interferogram processor of a
hyperspectral satellite payload. It gathers the 256 optical-path-difference
samples of every ground pixel from an external frame store over AXI4, removes
each pixel's mean, apodizes, transforms with Mertz phase correction and sends
one 128-bin real spectrum per pixel on a 64-bit AXI4-Stream. It is built in
IHP SG13G2 at 130 MHz as a top level (`ifp_top`) and four identical hardened
partitions (`ifp_partition`) with one lane each, 22 SRAMs in all.

![ifp_top of release 1.5: four partitions along the north edge, the strip with the merge buffer below](runs/ifp_top.png)

## Status: releases 1.4 and 1.5

**Release 1.5 is commit 34779ff**: revision 0x02 of the top, a metal-only
change on the routed top of release 1.4 that drops stray read responses
(a beat whose ID is not outstanding writes no bank, frees no ID and sets
STATUS bit 11; the ID register reads 0x49465002). **Release 1.4 is commit
0232d93**: the base, revision 0x01, with spare cells at both levels (30
groups of 18 cells in each partition, 52 groups of 24 along the top's strip)
and the ID register's revision byte on kept tie cells. Each release was
built by one `make signoff` from a clean checkout with an empty build
folder, followed by `make views` and `signoff run --release` at each level
(runs records "Release 1.4" and "Release 1.5", in `runs/`). Release 1.5's
run rebuilt release 1.4's DEF and GDS files byte for byte. Its views of the
changed top were made again at commit 7a374eb, which mends `make views-eco`:
at 34779ff that step wrote the base's top over the change's files, which
`make eco` then rebuilt with the checksums that sign-off had judged.

    release 1.5:
    SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ifp_top-eco: 31 passed; not applicable: rebuilt, faults, record
    release 1.4, with the release bars:
    SIGNOFF PASS ifp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ifp_top: 31 passed; not applicable: frozen, rebuilt, faults

With the release bars, release 1.5's partition gave SIGNOFF PASS (30
passed) and the change's configuration SIGNOFF PASS (32 passed).

Both levels of both releases are **signed off** by the sign-off command,
with the kit's main, extra and density rules; `ifp_top-eco` is the
configuration of revision 0x02 (`signoff/ifp_top_eco.toml`), whose frozen
check found no change of the base's cells, places, fill cells, pins, pin
order or outline, with 466 nets routed again (bound 500). The change uses 76
spares and moves 13 pins; the layers below Metal1 and the partitions'
cells of its GDS equal the base's (`make eco-checks`). What is **open**
stands in `signoff/pending`, each with its figure and cause:

* the top's strip utilization, 25.1% placed with the spares, which take 1.7
  points of it (27.1% routed, 25.4% without spares), against 62%: the merge
  buffer and the tracks across its west edge bound the strip to 67 rows
  (32.6% at best), and 5:2 with the partitions at 62% sets 84 rows.
* the model check of the hand-off views, hold at the slow corner: through
  the partition's models 0.598 ns against 0.566 ns flat (0.606 against
  0.574 ns for the changed top), 0.032 ns over the
  check's 0.020 ns, because the models give the long net behind an input pin
  as one capacitance (`scan_in[1]`, whose buffer in the partition stands
  970 um from its pin). The fast corner, which sets hold, matches within
  0.002 ns. Input port buffers at their pins cured it in a rebuild; that
  changes the base's placement and is left for the next base.
* Magic's full DRC rules at the top, not completed. They passed on the
  partition's release 1.2 layout with Magic on one core for 93 minutes, on
  a flat input of 290 MB. At the top the sign-off command gives Magic the
  whole die flattened, partitions included, as 4.7 GB: a run on the base of
  releases 1.4 and 1.5 was still reading it after 42 minutes and was
  stopped. At the partition's rate that input takes about 25 hours. The
  KLayout main, extra and density rules passed at both levels.

CI passed at c5d184b (15 min 57 s) and at 7a374eb (16 min 2 s); the
commits after 7a374eb change records and documents only. Every figure below
is from the release 1.5 run at commit 34779ff
(revision 0x02 at the top), unless the row names another run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, setup 3% uncertainty | 130 MHz (7.692 ns) | setup +0.367 ns partition, +0.526 ns top (+0.662 ns revision 0x01) | sign-off |
| hold, 50 ps uncertainty | 0 | +0.093 ns partition, +0.061 ns top | sign-off |
| sensor bus, register port | 100 MHz, 25 MHz | met in both modes | sign-off |
| scan shift mode | 25 MHz | met, 20 chains, 16,260 flops shifted (16,259 in revision 0x01) | sign-off, make scan-shift |
| I/O budgets | AXI 3.1 ns, stream 3.5 ns, register port 20 ns, bus 4.0/4.5 ns | met | sign-off |
| skew per domain | 0.7 ns | core_clk 0.383 ns flat over both levels (slow), 0.255 ns (fast), revision 0x01 | make check-skew |
| timing across the levels | no negative slack | revision 0x01: func slow +0.119 ns setup, fast +0.064 ns hold between registers; revision 0x02 on its hand-off files (make views): +0.074 ns, +0.063 ns; top ports not judged | make check-flat-timing |
| hand-off timing models | none given; the model check allows 0.020 ns from flat | 10 of 12 items; slow-corner hold 0.032 ns optimistic (**open**), fast within 0.002 ns | make views (model check) |
| outline | 5:2 | 3950.4 x 1580.04 um (2.5002:1) | flow |
| block area, SRAMs included | 7 mm2; die goals 6.25 mm2 top, 1.21 mm2 partition | 6.242 mm2; partition 1.206 mm2 | sign-off |
| utilization, partition | 62% | 63.5% routed with spares, 62.5% without (60.5% placed) | flow |
| utilization, top | 62% | 25.1% placed, 27.1% routed with spares, 25.4% without (**open**) | make check-targets |
| spare cells | a group within reach of every logic cell; the top's to carry revision 0x02 | 540 a partition (2.0%), 1,248 at the top (8.0%); farthest logic cell 147 um and 109 um from a group; 76 used by revision 0x02, 808 left | make check-targets, make views |
| metal-only change | no cell added, removed, resized or moved; base layers kept | 0, 0, 0, 0; 466 nets rerouted (bound 500); layers below Metal1 and partitions identical | sign-off frozen, make eco-checks |
| channels | at most 40 um | 38.4 um | make check-targets |
| static IR drop | 3% per rail, 1.5% per level | partition 0.097/0.159%, top 0.346/0.332% (VDD/VSS), sum 0.443/0.491% | sign-off |
| manufacturability rules | zero violations | clock layers 0, padding 0, reserved Metal4 tracks 0 at both levels and after the change | make check-rules, make views |
| rate | 395 rows/s with one lane | 505 rows/s | bench workload, sign-off |
| cells | about 26,000 partition, 20,000 top with two lanes | 21,947 partition, 8,101 top synthesized (revision 0x01; one lane) | synthesis |
| router DRC, DRC, LVS, antennas | none | none at both levels and after the change; strict antenna deck 0 markers | sign-off, make check-antenna, make eco-checks |
| mutants | caught | partition 93.3%, top 96.7% of the draw (revision 0x02); the nine earlier survivors caught by bound rules | sign-off, make bound-mutants |
| density rules | kit's | pass at both levels with fill | sign-off |
| Magic's full DRC rules | none | 0 violations at the partition (release 1.2 layout); at the top stopped while reading its 4.7 GB input, about 25 hours expected (**open**) | sign-off Magic variant |
| equivalence | proved | both final netlists of revision 0x01 and the changed top equivalent to their RTL | make equiv, make eco-checks |
| power, typical, workload | none given | 104.0 mW block (103.95 revision 0x01), 20.69 mW a partition | sign-off |

Figures that rest on the kit's SRAM Liberty and on one extraction model,
scaled by 1.12 and 0.88 for the slow and fast corners, are estimates of what
silicon does. The fill is in the GDS only, so no timing figure counts it
(runs record "Fill" bounds its effect from above on the release 1.3
layouts).

## RTL freeze

The RTL was frozen at commit d680367. Four changes followed, each for a
failing check or a release: the spectrum port's lane pointer exists only
with two lanes and the transform engine holds its pass range inverted so
that reset clears it (both for the equivalence proof with unknowns matched
exactly), assertions on the return path were added without logic, and for
release 1.4 the ID register's revision byte comes from kept tie cells
(`rtl/top/ifp_revision.sv`). Revision 0x02 is not in `rtl/`: it is the
patch `eco/stray_response.patch`, applied to a copy. The partition
synthesizes to 21,947 cells (3,404 flops) and the top to 8,101 (2,643
flops), spare cells aside.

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
| `eco/` | revision 0x02: the RTL and testbench patch, the change list and its generator |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The tools are named in `tools/README.rst`. The sign-off command `signoff`
must be installed; it is the project's sign-off, and only its SIGNOFF PASS
is signed off. Runs are pinned to `CPUS` (default 0-7) with `THREADS`
threads (default 8), so that they repeat.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | model self-check, lock, design, bench, mutants and coverage at both levels and for revision 0x02, the bound rules, the flow through detailed routing and the routed ECO, the metal-only change, the gate on the final layouts, early sign-off, the floorplan and scan target check, and equivalence |
| `make place-all`, `make route-all`, `make gds-all` | the flow at both levels to that stage |
| `make signoff` | every level from a clean build to GDS and revision 0x02's change, then the sign-off runs of the three configurations and the own checks of `doc/checks.rst`; it fails on any failed check, listed ones too |
| `make views` | hand-off views of both levels into `build/views/` (database, DEF, GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, pin-order view, conformance report, spare report, manifest), then the model check, then the same for revision 0x02's top into `build/eco/views/` |
| `make eco` | revision 0x02: the patched RTL synthesized, the change list applied to the base's routed top, its GDS; `make eco-checks` runs its own checks |
| `make eco-changes` | writes the change list again from the base's DEF (`eco/map_stray_response.py`) |
| `make run-pictures` | the layout pictures in `runs/` |
| `make fill-probe` | after `make signoff`: timing with each level's metal fill added as a grounded net, an upper bound of the fill's effect; prints figures, judges nothing |
| `make -f model/murphi/model.mk model` | the handover models (outside CI; needs the Debian package rumur) |

The integration notes (`doc/integration.rst`) tell chip integration how to
place and connect the block.
