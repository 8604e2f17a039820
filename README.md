# Veronica-IFP

Veronica-IFP is the Fourier-transform interferogram processor of a
hyperspectral satellite payload. It gathers the 256 optical-path-difference
samples of every ground pixel from an external frame store over AXI4, removes
each pixel's mean, apodizes, transforms with Mertz phase correction and sends
one 128-bin real spectrum per pixel on a 64-bit AXI4-Stream. It is built in
IHP SG13G2 at 130 MHz as a top level (`ifp_top`) and four identical hardened
partitions (`ifp_partition`), with 22 SRAMs.

![ifp_top after routing: four partitions along the north edge, the strip with the merge buffer below](runs/ifp_top.png)

## Status

The design is **not signed off**. Both levels are synthesized, placed, routed
and streamed to GDS at full size. In the last sign-off runs (runs record
"Sign-off, later runs", layouts built from commit 8466df1) the partition gave
SIGNOFF PASS and the top SIGNOFF OPEN: every check of the top passed, and only
the two-lane rate goal is open. Of the project's own checks, the clock-layer
rule and the top's utilization fail, and the flat skew and timing scripts do
not yet link the two levels. Every miss stands in `signoff/pending` with its
figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 130 MHz (7.692 ns) | setup +0.276 ns partition, +0.337 ns top; hold +0.057 and +0.029 ns | sign-off, commit 8466df1 |
| block area | 7 mm2 at most | 6.34 mm2 (3936 x 1610.28 um) | sign-off, commit 8466df1 |
| outline | 5:2 | 2.44:1 (strip of 84 rows, design review P9) | routing, commit 8466df1 |
| utilization, partition | 62% | 57.1% placed, 59.8% routed | flow, commit 8466df1 |
| utilization, top strip | 62% | 23.6% placed (listed, design review P7) | flow, commit 8466df1 |
| cells, partition | about 26,000 | 21,980 (one lane) | synthesis, commit 8466df1 |
| cells, top | about 20,000 | 8,210 | synthesis, commit 8466df1 |
| rate | 790 rows/s with two lanes | 505 rows/s with one lane (listed) | bench workload, commit 05a5fb7 |
| skew per domain | 0.7 ns | 0.215 ns at each level alone; not measured across levels (listed) | sign-off, commit 8466df1 |
| static IR drop | 1.5% per level | 0.095% partition, 0.157% top, fed along whole supply pins, so an estimate | sign-off, commit 8466df1 |
| manufacturability rules | zero violations | padding and free Metal4 tracks met; clock layers 336 and 1,332 shapes off Metal4 and Metal5 (listed) | make check-rules, commit 8466df1 |
| router DRC, DRC, LVS, antennas | none | none at both levels | sign-off, commit 8466df1 |

Figures that rest on the kit's SRAM Liberty and on one extraction model for
all corners are estimates of what silicon does.

## RTL freeze

The RTL is frozen at commit d680367. At that commit the partition synthesizes
to 21,980 cells (3,404 flops) and the top to 8,210 (2,643 flops), with one
lane per partition. The partition placed at 57.1% in an outline of 955.2 x
1292.76 um, set for 62% from the first one-lane placement of 25,079 cells,
and the top's strip at 23.6%. The routed block is 3936 x 1610.28 um. Later
RTL changes need a reason from a report, a review or a failing test.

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
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The tools are named in `tools/README.rst`. The sign-off command `signoff`
must be installed, and only its SIGNOFF PASS is a sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): model self-check, lock, design, bench, mutants and coverage at both levels, the flow through detailed routing, the routed-layout gate, early sign-off, the floorplan and scan target check, and equivalence |
| `make place-all`, `make route-all`, `make gds-all` | the flow at both levels to that stage |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off runs and the own checks of `doc/checks.rst` |
| `make model` | the handover models (outside CI) |
