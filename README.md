# Veronica-IFP

Veronica-IFP is the Fourier-transform interferogram processor of a
hyperspectral satellite payload. It gathers the 256 optical-path-difference
samples of every ground pixel from an external frame store over AXI4, removes
each pixel's mean, apodizes, transforms with Mertz phase correction and sends
one 128-bin real spectrum per pixel on a 64-bit AXI4-Stream. It is built in
IHP SG13G2 at 130 MHz as a top level (`ifp_top`) and four identical hardened
partitions (`ifp_partition`), with 22 SRAMs.

![ifp_top after placement](runs/ifp_top.png)

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size. The misses known so far are listed in `signoff/pending` and
`tb/pending`, and the runs behind the figures are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 130 MHz at slow, 1.08 V, 125 C | see runs/runs.rst | |
| block area | 7 mm2 at most | 5.89 mm2 (3820.8 x 1542.24 um) | placement, commit a61737d |
| utilization, partition | 62% | 61.8% | placement, commit a61737d |
| utilization, top strip | 62% | 23.6% (listed) | placement |
| cells, partition | about 26,000 | 22,022 (one lane) | synthesis, commit 7baedb9 |
| cells, top | about 20,000 | 8,214 | synthesis, commit a61737d |
| rate | 790 rows/s with two lanes | 505 rows/s with one lane (listed) | bench workload, commit c133f4b |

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
| `make ci` | the test command: model self-check, lock, design, bench and mutants at both levels, the flow, early sign-off, target checks and equivalence |
| `make place-all`, `make route-all`, `make gds-all` | the flow at both levels to that stage |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off runs and the own checks |
| `make model` | the handover models (outside CI) |
