Sign-off, first run
===================

The first ``make signoff`` rebuilt both levels from a clean build folder to
GDS and ran the sign-off command on the partition and then on the top, each
with its own output folder. Both levels failed. The run took about 11
minutes for the partition and 15 for the top (DRC most of each). No project
check ran, because no list of them exists yet, and the target fails for that
at its end.

Partition
---------

Placement, routing, antennas, the power grid, DRC, LVS, setup and hold in
both modes at all three corners, clocks and the constraints passed. The
worst setup slack was +0.450 ns and the worst hold slack +0.074 ns. The
failures and their causes:

=====================  ============================================  ===================================
check                  sign-off's line                               cause and action
=====================  ============================================  ===================================
bench, coverage,       the bench does not build: Cannot find file    the top's bench, which tests the
mutants, gatesim,      containing module                             partition in place, holds the
power, ir              'RM_IHPSG13_2P_512x32_c2_bm_bist'             merge buffer; its [[macro]] entry
                                                                     was added to the partition's
                                                                     configuration
electrical             3 ports meet logic with no buffer or pad      the RTL leaves the scan inputs
                       between: scan_in[1], scan_in[2], scan_in[3]   open, so the port buffers skipped
                                                                     them; the stitching now buffers
                                                                     each scan input
structure              1 constant outputs not listed under           open, for the RTL or the
                       [[allow]]: spec_tag[3]                        configuration
rtl                    72 of 3400 registers' next states differ      open: the lane's CORDIC valid
                       from the RTL: g_lane[0].u_lane.u_cordic.      pipeline is an unpacked array;
                       valid[0] ...                                  not yet proved by the equivalence
                                                                     checker
record                 runs/signoff.csv has no row for               the target now runs with
                       ifp_partition                                 ``--record``
=====================  ============================================  ===================================

Top
---

Placement, the grid, routing, clocks, constraints, the bench and mutants
passed. The failures that the flow caused:

* A trunk buffer and its net had the same name (``clock_trunk_east``), so the
  final netlist could not be read. Every check that reads it failed (rtl,
  structure, equiv, crossings, power, ir, gate simulation), and the seven
  trunk nets had no parasitics. The buffers now carry the suffix
  ``_buffer``.
* Without parasitics on the trunk, and with 12% more capacitance than the
  flow's extraction, the table bus to partition 3 missed setup by 0.413 ns
  (10 endpoints, 1.349 ns in all), through inverters of size 1 and 2 with
  slews up to 1.58 ns. Four pins were over the slew limit and two over the
  capacitance limit. Repair on global routes now keeps 20% of each slew and
  capacitance limit and 0.3 ns of setup in hand at the top.
* Seven top nets into partition inputs broke the antenna rule (ratios up to
  583 against 200), which the router's check had passed. Each partition
  input now gets a diode beside its pin (728 cells).
* DRC found 41 Metal2 spacing faults (M2.b) 0.6 um inside the partitions'
  south edge, and LVS 13 top wires touching the partitions' inner Metal2
  and 60 shorts through them. The windows that the abstract opens around the
  pins were wider than the pins and merged into one opening along the pin
  field. They are now exactly as wide as each pin and end at its top.

Open at the top, for other owners: recovery in the shift mode from
``core_rst_n`` to ``u_regport.u_core_reset_on_reg_clk`` (-5.921 ns at the
slow corner, 4 endpoints), the goal bench_frames_per_s (505 against 790, one
lane), and the levels check, which waits for a passing partition run.
