# Veronica-IFP

Veronica-IFP is the Fourier-transform interferogram processor of a
hyperspectral satellite payload. It gathers the 256 optical-path-difference
samples of every ground pixel from an external frame store over AXI4, removes
each pixel's mean, apodizes, transforms with Mertz phase correction and sends
one 128-bin real spectrum per pixel on a 64-bit AXI4-Stream. It is built in
IHP SG13G2 at 130 MHz as a top level (`ifp_top`) and four identical hardened
partitions (`ifp_partition`) with one lane each, 22 SRAMs in all.

![ifp_top of release 1.3: four partitions along the north edge, the strip with the merge buffer below](runs/ifp_top.png)

## Status: release 1.3

**Release 1.3 is commit 4ce4801.** One `make signoff` from a clean checkout
of that commit with an empty build folder, followed by `make views`, gave
(runs record "Release 1.3", in `runs/release_1_3.rst`):

    SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are **signed off** by the sign-off command, with the kit's main,
extra and density rules. Of the project's own checks, every one passed but
one item: the top's strip utilization. The views were all built, and all 12
items of their model check passed. Release 1.3 adds a shift-mode pass to the
routed ECO, which repairs the hold that the functional constraints leave
unchecked (the reset pins, plain inputs in shift mode): the top's worst hold
rose from +0.010 ns to +0.068 ns at sign-off, and the flat view's top ports
from -0.009 ns to +0.059 ns. The partition's layout is unchanged from
release 1.2 (identical DEF), which added fill to the GDS of both levels
(runs record "Fill"); release 1.1 (commit 7fa8756, `runs/release_1_1.rst`)
had corrected the flow's via resistance and the model check, and added the
testbench's bound rules, which catch every mutant that survived the sign-off
command's draws. What is **open** stands in `signoff/pending`, each with its
figure and cause:

* the top's strip utilization, 23.3% placed (25.8% routed) against 62%:
  the merge buffer and the tracks across its west edge bound the strip to
  67 rows (32.6% at best), and 5:2 with the partitions at 62% sets 84 rows.
* Magic's full DRC rules at the top, not run. They passed on the
  partition's release 1.2 layout, which this release keeps, with Magic on
  one core for 93 minutes. At the top, where the partitions are black
  boxes, Magic would check about as many shapes (4.05 million against 4.27
  million) over 5.2 times the area, so about 1.5 hours are expected, and 8
  hours if the time followed the area. That needs a run of its own at
  patience 2 to 9 on the command's 60-minute time-out, against 57 minutes
  for the whole sign-off run, and it was not made. The KLayout main, extra
  and density rules passed at both levels.

CI passed at 4ce4801 itself, at 7355b61 and at 0d8dc46. The commits after 4ce4801 add
the run's records and documents, one make rule (7355b61: the ECO's DEF
became a target of its own, so that a later make call no longer runs the
ECO stage again with unchanged inputs) and the fill probe (b241c41, a make
target outside CI and sign-off); no RTL, constraint, flow script or check
changed. Every figure below is from the release 1.3 run at commit
4ce4801, unless the row names another run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, setup 3% uncertainty | 130 MHz (7.692 ns) | setup +0.332 ns partition, +0.482 ns top | sign-off |
| hold, 50 ps uncertainty | 0 | +0.101 ns partition, +0.068 ns top (register port reset removal, shift mode) | sign-off |
| sensor bus, register port | 100 MHz, 25 MHz | met in both modes | sign-off |
| scan shift mode | 25 MHz | met, 20 chains, 16,259 flops shifted | sign-off, make scan-shift |
| I/O budgets | AXI 3.1 ns, stream 3.5 ns, register port 20 ns, bus 4.0/4.5 ns | met | sign-off |
| skew per domain | 0.7 ns | core_clk 0.343 ns flat over both levels (slow), 0.153 ns (fast) | make check-skew |
| timing across the levels | no negative slack | func slow +0.100 ns, fast hold +0.085 ns between registers, flat; top ports +0.059 ns hold (not judged) | make check-flat-timing |
| hand-off timing models | none given; the model check allows 0.020 ns from flat | within 0.010 ns, setup and hold, both modes and corners | make views (model check) |
| outline | 5:2 | 3950.4 x 1580.04 um (2.5002:1) | flow |
| block area, SRAMs included | 7 mm2; die goals 6.25 mm2 top, 1.21 mm2 partition | 6.242 mm2; partition 1.206 mm2 | sign-off |
| utilization, partition | 62% | 61.9% routed (59.4% placed) | flow |
| utilization, top | 62% | 23.3% placed, 25.8% routed (**open**) | make check-targets |
| channels | at most 40 um | 38.4 um | make check-targets |
| static IR drop | 3% per rail, 1.5% per level | partition 0.081/0.156%, top 0.378/0.336% (VDD/VSS), sum 0.459/0.492% | sign-off |
| manufacturability rules | zero violations | clock layers 0, padding 0, reserved Metal4 tracks 0 at both levels | make check-rules |
| rate | 395 rows/s with one lane | 505 rows/s | bench workload, sign-off |
| cells | about 26,000 partition, 20,000 top with two lanes | 21,947 partition, 8,210 top (one lane) | synthesis |
| router DRC, DRC, LVS, antennas | none | none at both levels; strict antenna deck 0 markers | sign-off, make check-antenna |
| mutants | caught | 93.3% of each level's draw killed by the bench; its nine survivors (seven in the partition, two at the top), each drawn again as a patch, caught by bound rules | sign-off, make bound-mutants |
| density rules | kit's | pass at both levels with fill (Metal4 38.3% partition, TopMetal2 59.8% top) | sign-off |
| Magic's full DRC rules | none | 0 violations at the partition; not run on the top (**open**) | sign-off Magic variant, release 1.2 partition layout (unchanged in 1.3) |
| equivalence | proved | both final netlists equivalent to the RTL | make equiv |
| power, typical, workload | none given | 103.7 mW block, 20.63 mW a partition | sign-off |

Figures that rest on the kit's SRAM Liberty and on one extraction model,
scaled by 1.12 and 0.88 for the slow and fast corners, are estimates of what
silicon does. The fill is in the GDS only, so no timing figure counts it;
with the fill taken as grounded, an upper bound, sign-off's setup slack
was +0.241 ns in the partition and +0.461 ns at the top (`make
fill-probe` on the release 1.3 layouts, runs record "Release 1.3").

## RTL freeze

The RTL was frozen at commit d680367. Three changes followed, each for a
failing check: the spectrum port's lane pointer exists only with two lanes
and the transform engine holds its pass range inverted so that reset clears
it (both for the equivalence proof with unknowns matched exactly), and
assertions on the return path were added without logic. The partition
synthesizes to 21,947 cells (3,404 flops) and the top to 8,210 (2,643
flops).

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
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The tools are named in `tools/README.rst`. The sign-off command `signoff`
must be installed; it is the project's sign-off, and only its SIGNOFF PASS
is signed off. Runs are pinned to `CPUS` (default 0-7) with `THREADS`
threads (default 8), so that they repeat.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | model self-check, lock, design, bench, mutants and coverage at both levels, the bound rules, the flow through detailed routing and the routed ECO, the gate on the ECO's layouts, early sign-off, the floorplan and scan target check, and equivalence |
| `make place-all`, `make route-all`, `make gds-all` | the flow at both levels to that stage |
| `make signoff` | every level from a clean build to GDS, then the sign-off runs and the own checks of `doc/checks.rst`; it fails on any failed check, listed ones too |
| `make views` | hand-off views of both levels into `build/views/` (database, DEF, GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, pin-order view, conformance report, manifest), then the model check |
| `make run-pictures` | the layout pictures in `runs/` |
| `make fill-probe` | after `make signoff`: timing with each level's metal fill added as a grounded net, an upper bound of the fill's effect; prints figures, judges nothing |
| `make -f model/murphi/model.mk model` | the handover models (outside CI; needs the Debian package rumur) |

The integration notes (`doc/integration.rst`) tell chip integration how to
place and connect the block.
