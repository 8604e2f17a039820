Sign-off, later runs
====================

Three more runs followed the first (Sign-off, first run), each after the
fixes of the one before. The second was stopped once its partition results
were read. The third was a whole ``make signoff`` from a clean build folder.
The last ran the sign-off command on both levels after ``make gds-all``,
since the two fixes to scan stitching below changed both layouts.

Second and third runs
---------------------

The partition still failed electrical, with ``scan_in[1]`` to
``scan_in[3]`` and ``cfg_zpd_step[2]`` meeting logic without a buffer. Timing
repair had removed the port buffers, where case analysis turns the scan path
off or the path had slack. Every port buffer, the scan input and output
buffers included, is now placed under dont_touch. The third run then passed
the partition (SIGNOFF PASS, setup +0.374 ns, hold +0.083 ns).

The top then failed slack, structure and crossings. The structure and
crossing entries belong to the configuration, and the recovery misses in the
shift mode to the constraints (below). The setup miss was the flow's:

=================================  =========================  =========================
figure                             third run                  after the fix
=================================  =========================  =========================
setup, func, slow (ns)             -0.038 (u_gather.beat_     met (``--only slack``)
                                   data[99] to u_partition0)
slowest data slew on that path     1.42 ns, buf_1 stages      not read (aim 0.75 ns)
=================================  =========================  =========================

The beat bus to partition 0 ran through five size-1 buffers at slews over
1 ns, which the flow's timing passed by 0.46 ns. Repair on global routes at
the top now keeps 70% of the slew limit in hand.

Two faults in the top's scan chains were found by the project's target check
at the same time. The top's RTL ties its scan outputs, so the partitions'
chains (0 to 15) ended at the partition pins, and the top's scan outputs 0
to 15 are now driven from the partitions' scan outputs by the flow. Chain 18
ended on a first stage of the sensor pipeline, whose data comes from a port
through its port buffer, so the search for a first stage now follows buffers
and inverters. That moved a chain end in the partition as well, so both
levels were judged again.

Last run
--------

The last run judged the layouts of ``make gds-all`` with the commands of
``make signoff`` (``signoff run signoff/NAME.toml -j 8 --record --out
build/signoff_runs/NAME``), the partition first. The partition passed, and
the top passed every check but the goal on frames per second, which stands
on the pending list with its reason::

  SIGNOFF PASS ifp_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN ifp_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The top's recovery misses in the shift mode, its structure and its crossing
entries were mended by their owners between the third run and this one.

==========================  ===============  ===============
figure                      ifp_partition    ifp_top
==========================  ===============  ===============
setup slack (ns)            +0.276           +0.337
hold slack (ns)             +0.057           +0.029
clock skew (ns)             0.215            0.215
clock latency, slow (ns)    1.505            2.254
clock slew at typical (ps)  55               53
port skew (ns)              0.155            0.103
power (mW)                  20.6             104.5
static IR drop (%)          0.095            0.157
router violations           0                0
DRC, LVS, antennas          pass             pass
die area (mm2)              1.235            6.338
==========================  ===============  ===============

Not checked by these runs: the IR drop is fed over the whole length of each
level's top supply pins, the default, and not at the points where the top's
TopMetal2 straps meet the partitions' TopMetal1 pins, so both figures are
low estimates.

The project's own checks were run by hand on the same layouts after the last
run, each by its make target (``make signoff`` runs them now that the checks
document names them):

=====================  ======  ================================================
target                 result  what failed
=====================  ======  ================================================
check-targets          fail    top utilization 23.6% against 62%; the wires
                               item is not checked on the placed layouts
check-rules            fail    clock rule: 336 shapes of 141 upper clock nets
                               in the partition and 1,332 of 184 at the top on
                               Metal2 and Metal3, beyond the 1 um pin stubs
check-skew             fail    the script finds no instance u_partition0 in
                               the top's netlist as it links it
check-flat-timing      fail    the same
scan-shift             pass    4 chains in the partition, 20 at the top
fourstate              pass
equiv                  pass    both levels
=====================  ======  ================================================
