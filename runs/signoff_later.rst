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

Open for other owners
---------------------

=====================================  ======================================  ================================
key                                    figure                                  owner's cause
=====================================  ======================================  ================================
ifp_top:slack:recovery/shift/*         -5.56 ns slow, 4 endpoints              in shift, the 7.692 ns bound from
                                                                               core_clk to reg_clk also covers
                                                                               core_rst_n (10 ns input delay)
ifp_top:structure:constant_output      29 outputs (m_axi_arburst, arlen ...)   needs [[allow]] entries
ifp_top:structure:unread_input         m_axi_rlast, reg_addr[1:0]              needs [[allow]] entries
ifp_top:crossings:unlisted/func        2,713 crossings                         needs [[crossing]] entries
ifp_top:goals:bench_frames_per_s       505 against 790                         one lane (Lane count)
=====================================  ======================================  ================================
