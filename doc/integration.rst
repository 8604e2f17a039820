Veronica-IFP integration notes
==============================

These notes are for the chip team that places ``ifp_top``. The ports,
registers and resets are specified in the Veronica-IFP interface, and the
function in the Veronica-IFP specification.

Hand-off views
--------------

``make views`` builds the views of both levels into ``build/views/`` from a
clean checkout. The timing views rest on the kit's SRAM Liberty and on one
extraction model, so the SPEF is the same at every corner.

===================  ==================================================
view                 contents
===================  ==================================================
GDS                  the routed top with the four partitions merged
LEF                  the top's abstract, pins on Metal1 to Metal5, power
                     on TopMetal2
Liberty              one view per corner (slow, typical, fast), each
                     written in a session of its own
netlist              the final Verilog netlist of each level
SPEF                 extracted parasitics per corner
SDC                  ``constraints/ifp_top_func.sdc`` and
                     ``constraints/ifp_top_shift.sdc``
===================  ==================================================

Clocks and resets
-----------------

The three clocks are asynchronous to each other and need no phase relation.
Each reset is asserted asynchronously and released inside the block through
a two-flop synchronizer, so the chip may release it at any time. The minimum
low times of the interface specification (core 160 ns, register port 80 ns,
sensor bus 20 ns) must be met.

The frame store interconnect must be reset together with ``core_rst_n``. A
response to a read issued before a core reset cannot be told from a later one
and would be written into a corner-turn bank.

After a core reset the registration and window tables are undefined and must
be loaded again before the next START.

Pass-through sensor bus
-----------------------

``sensor_in`` enters on the west edge and ``sensor_out`` leaves on the east
edge two sensor_clk cycles later. The bus owner's latency is exactly those
two cycles. From the second pipeline stage the bus runs unregistered along the
south strip, so the chip must leave the output budget of 4.5 ns to the
receiver.

Reserved Metal4 tracks
----------------------

Every fifth Metal4 track across the die is left free for the chip's own
sensor-head routes. The flow draws no wire, via or supply shape on them. The
kit's SRAMs carry their own Metal4 over part of their footprint, and those
shapes cover some reserved tracks inside the macro outlines. The chip's routes
must avoid the macro outlines. ``make check-rules`` lists those spans for each
level in ``build/LEVEL/reports/reserved_tracks_sram.rpt``.

Outline and pins
----------------

The routed top measures 3936 x 1610.28 um (6.34 mm2). The four partitions
(955.2 x 1292.76 um each) stand in a row along the north edge, and the strip
of 84 rows below them holds the top's logic and its two SRAMs. The merge
buffer's pins face south, against the plan's north, because the band between
the buffer and the partitions' pin fields could not be routed with them facing
north. Pins are on the edges that the interface specification gives.
