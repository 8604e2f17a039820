Top strip height
================

The top's strip of 84 rows fills 25.1% of its free area against the 62% of
the specification. Eighteen layouts of the top were built to find what
decides its height and to route a shorter strip. None below 84 rows routed
clean, and the strip stays at 84 rows.

Cause
-----

Every failure lay at the merge buffer, and most at its lower west corner.
The buffer blocks Metal1 to Metal3 over 685 x 220 um and part of Metal4
along its lower edge, where its own supply pins stand. Its 376 pins face
south into the channel between the buffer and the die edge, so that channel
holds 256 tie cells, the 32 read data registers and the 88 nets that reach
the merge logic west of the buffer. Those nets leave the channel at its two
ends, since Metal4 along the buffer's lower edge gives them almost no way up
to Metal5. The 500 to 560 nets that cross the buffer's span (the sensor
bus, the return path, the table bus, the scan enable tree, the clock and the
merge, gather and register port logic) have Metal5 over it and Metal3 and
Metal5 only in the channel and in the band above it.

With the layout at the commit the trials started from, a shorter strip
failed in the channel:

.. code-block:: text

   66 rows: 294 nets must cross the edge of the area from (1634.4, 0.0) to
            (2304.0, 14.4) um, but the router counts 118 tracks across it
   74 rows: 447 nets must cross the edge of the area from (1634.4, 0.0) to
            (2304.0, 43.2) um, but the router counts 364 tracks across it

Counted from pin positions, the channel took the stream (83 pins under the
buffer, their registers west of it), the sensor bus (its port buffers stood
where global placement had left them, at x = 846 um for sensor_in and up to
x = 2780 um for sensor_out, so that the bus crossed the west 850 um three
times, 507 nets at x = 300 um) and the repeaters that repair strings along
the long buses and that legalization drops into the nearest free rows,
which are those under the buffer.

Fixes tried
-----------

The trials added, one cause at a time:

* the port buffers of sensor_in and sensor_out moved to their pins (132
  nets at x = 300 um instead of 507);
* the stream pins west of the buffer and the register port east of it;
* a gap of 8 um between the buffer and the partitions, so that their
  halos overlap, instead of 16 um;
* the channel under the buffer kept for the cells on the buffer's own nets
  and for clock buffers, by legalizing every other cell against a blockage
  there after each repair (placement, clock tree, global routing);
* the buffer moved into the gap between the pin fields of partitions 0 and
  1, out of the centre.

The placement tool keeps no row in a gap of less than 14 um between a
macro's halo and the core edge. In the 66-row trial with the 8 um gap the
buffer stood at 18.9 um and the channel had no row, so the 256 tie nets ran
sideways under the buffer. The buffer must stand at 22.68 um or higher.

With the channel cleared, global routing came within 5 edges at 70 rows and
1 edge at 72 (a net through a gcell at the buffer's lower edge whose
vertical capacity is 0), and completed at 74, 76 and 80 rows. Detailed
routing of those layouts did not close: 46 violations at 74 rows after 33
passes, all of them Metal5 shorts over the buffer between long nets that
cross it, and 79 to 101 at 76 and 80 rows, where the runs were stopped. The
same fixes at 84 rows gave the first clean global route (0 edges) but 24,121
violations in the first detailed pass, near x = 1530 um, y = 72 to 115 um,
where the stream logic, its pins and the repeaters moved out of the channel
now met beside the buffer. Moving the buffer between the pin fields of
partitions 0 and 1 did not lower the crossing count over it (566 nets at its
centre against 503), because the scan enable tree and the merge logic
followed it. The sensor port buffers alone left 1,941 violations after six
passes at 80 rows. At 84 rows they routed clean, but with more overflow
(15 edges against 9) and less setup slack (+0.352 ns against +0.559 ns), so
they are not proposed either.

Runs
----

All runs used the routed partition of the starting commit, 3 threads on
CPUs 12-14. Overflow is the router's count of gcell edges short of tracks
at the first global route (after repair in parentheses) or the failing
cut; DRT is the detailed router's last count; WNS and hold come from the
flow's timing after global routing, since no shorter run reached the timing
after detailed routing. Utilization is that of placement.

==================================  ====  ======  ==============  ==========  ============
attempt                             rows  util.   global route    DRT         WNS / hold
                                          (%)                                 (ns)
==================================  ====  ======  ==============  ==========  ============
starting layout                     84    23.3    9 (34) edges    0           +0.559 /
                                                                              +0.044 (routed)
starting layout                     66    32.0    fails, 294      not run     not timed
                                                  nets for 118
starting layout                     74    27.6    fails, 447      not run     not timed
                                                  nets for 364
sensor port buffers, stream west,   66    31.5    fails, 603      not run     not timed
register port east, gap 8                         nets for 555
same, buffer at 22.68 um            67    31.2    fails, 496      not run     not timed
                                                  nets for 230
channel cleared at placement        67    31.2    fails, 421/230  not run     not timed
same                                70    29.6    fails, 441/302  not run     not timed
same, blockage while legalizing     70    29.6    fails, 458/302  not run     not timed
same                                74    27.5    fails, 482/426  not run     not timed
channel also cleared after clock    70    29.6    fails, 5 edges  not run     not timed
tree and global routing
same                                72    28.3    fails, 1 edge   not run     not timed
same                                74    27.5    11 (8) edges    46          +0.390 /
                                                                              +0.065
same                                76    26.6    5 (8) edges     101         +0.359 /
                                                                  (stopped)   +0.100
same                                80    25.1    1 (0) edges     79          +0.433 /
                                                                  (stopped)   -0.014
buffer between partitions 0 and 1   72    28.5    fails, 5 edges  not run     not timed
same, stream port buffers pinned    72    28.3    fails, 12       not run     not timed
                                                  edges
centre fixes                        84    23.8    0 (4) edges     24,121      +0.477 /
                                                                  (stopped)   +0.019
sensor port buffers alone           80    25.2    51 (265) edges  1,941       +0.485 /
                                                                  (stopped)   +0.101
sensor port buffers alone           84    24.0    15 (35) edges   0           +0.352 /
                                                                              +0.052 (routed)
==================================  ====  ======  ==============  ==========  ============

A trial that moved every port buffer to its pin moved 2,621 buffers and
broke global routing (21,258 edges short); it is left out of the table.

What was not done
-----------------

No layout below 84 rows was routed clean, so none was timed after
detailed routing, extracted or checked by sign-off. The buffer's Metal5
straps (53 tracks over it) were left as they are, since fewer straps would
need a new IR drop check. The merge logic was not held under the buffer,
which would keep its 88 nets out of the channel's west end, and the buffer
was not turned to face north again at a lower height.

The detailed router ends a call when its count falls too slowly, and the
runs at 74, 76 and 80 rows ended so. None of them was given more time, so
they may have closed. A later route of the 84-row top (runs record "Outline
at 5:2"), stopped in the same way at 1,408 violations, closed when the
router was allowed to go on. A strip below 84 rows would in any case leave
5:2 with partitions of 62%, since four partitions and their channels are
3936 um wide.
