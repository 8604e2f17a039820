Veronica-IFP specification
==========================

Veronica-IFP turns the interferograms of a static Fourier-transform
interferometer into spectra. The sensor images 1,024 cross-track pixels over
256 optical-path-difference (OPD) steps, and a neighbouring block keeps every
frame in an external frame store. For each ground row the block reads the 256
samples of every pixel through an AXI4 read manager, removes each pixel's mean,
apodizes, transforms it with Mertz phase correction and sends one 128-bin real
spectrum per pixel on a 64-bit AXI4-Stream.

The block is built in IHP SG13G2 as one top level (``ifp_top``) and four
identical hardened partitions (``ifp_partition``, instances ``u_partition0``
to ``u_partition3`` from west to east). Ports and registers are specified in
the interface specification (Veronica-IFP interface). This document gives the
function, the arithmetic that the reference model repeats bit for bit, the
schedule and the physical plan.

Scene and frame store
---------------------

A scene is ``ROW_COUNT`` ground rows, numbered from 0. Every row has 1,024
pixels in 128 groups of eight adjacent pixels. The frame store holds frame
*f*, step *s* and pixel *p* as a 16-bit unsigned word at byte address

.. code-block:: text

   FRAME_BASE + f * 2^19 + s * 2^11 + p * 2   (modulo 2^32)

The registration table holds one 16-bit frame offset per step. Ground row *r*
was seen at step *s* in frame ``f = r + table[s]`` (modulo 2^13). A read of 128
bits (one beat) covers the eight pixels of one group at one step, so the beat
of group *g* at step *s* of row *r* is read from

.. code-block:: text

   FRAME_BASE + ((r + table[s]) mod 2^13) * 2^19 + s * 2^11 + g * 16

Pixel *k* of the group is bits ``16k+15:16k`` of the beat.

Gather
------

Rows are gathered in order, and within a row, groups 0 to 127 in order.
Group *g* goes to partition ``g mod 4``. Within a group the gather issues the
256 steps in order, one single-beat read (ARLEN 0, ARSIZE 16 bytes, INCR) per
step, each under a free ID of the 64-entry ID table. The entry holds the
partition and the step. Responses may return in any order.

The gather starts a group on a partition only when both hold:

* the partition's ``fill_ready`` is high, and
* every beat of the previous group sent to that partition has been written
  into its corner-turn bank, and at least ``FILL_READY_WAIT`` core cycles
  have passed since the last of those writes, so that ``fill_ready`` as seen at
  the top already reflects that group. With the last bank write in cycle *t*,
  the next group can start in cycle ``t + 1 + FILL_READY_WAIT`` at the
  earliest, and ``FILL_READY_WAIT`` is 1. The partition registers
  ``fill_ready`` from its next state, and the top registers it again
  (Veronica-IFP read ID and corner-turn handover gives the models that fix
  the value).

At most one group therefore fills a partition at a time, and a beat needs no
buffer select. A started group is pushed with its row into a three-entry queue
kept for each partition, because a partition can hold three groups at once
(one in its lanes, one full, one filling). The queue is popped when the
partition sends the last word of the group's last spectrum burst.

Return path
^^^^^^^^^^^

A returned beat is written into its bank exactly four core cycles after the R
handshake, within the five cycles that the 64 IDs allow:

=====  ======================================================================
cycle  action
=====  ======================================================================
1      R input register at the east edge of the top
2      ID table read, stray check, steering register for the target partition
3      partition input register
4      corner-turn bank write, ID freed
=====  ======================================================================

The ID is freed in cycle 4 and can be issued again from cycle 5. A partition
never stalls a beat, so ``m_axi_rready`` is high whenever the core is out of
reset.

The frame store latency *F* is counted in core cycles from the AR handshake to
the R handshake. An ID is taken one cycle before its AR handshake, with
ARREADY high, and can be taken again in the cycle after it is freed, so it
comes round every ``F + 5`` cycles. At one read per cycle the 64 IDs therefore
cover a latency of 59 cycles, and 58 cycles with the bank write and the release
at the limit of cycle 5. A longer latency only slows the fill, because the gather then waits for free IDs. The
gather presents at most four reads in five cycles (its four request credits
come back five cycles after use), so the IDs run out only from a latency of
75 cycles.

Stray responses
^^^^^^^^^^^^^^^

A beat is checked in cycle 2. Its ID is outstanding when the ID table holds
it busy and no beat in cycle 3 or 4 (the land and free registers of the
return path) carries it. A beat whose ID is not outstanding is stray. It
raises no beat valid, and therefore reaches no partition, writes no bank,
frees no ID and is not counted in the partition's pending beats. It sets
STATUS bit 11. The two comparisons make copies one, two and three cycles
after the original stray, because the ID is busy until cycle 4 and can be
issued again from cycle 5 only. The error path is not gated, and a stray
beat with an error response still counts as one (interface specification,
section "AXI4 read manager"). Revision 0x01, in releases up to 1.4, had no
such check.

Error responses
^^^^^^^^^^^^^^^

A beat whose ``m_axi_rresp`` is not OKAY is written into the bank as
received, its ID is freed, and the scene goes on. It sets the sticky AXI error
bit, increments the saturating error count, and, if it is the first since the
count was cleared, records its ID, step and row (interface specification,
register ``ERR_FIRST``).

Corner turn
-----------

Each partition holds two 512x64 banks. Bank A holds pixels 0 to 3 of a step
and bank B pixels 4 to 7, so a beat writes one word into each bank in the same
cycle. Addresses 0 to 255 are half 0 and 256 to 511 half 1, and step *s* of a
group lies at address ``256 * half + s``. One half fills while the lanes read
the other.

While beats land, the partition adds each pixel into a 24-bit sum for the
half being filled. The mean of pixel *k* is

.. code-block:: text

   mean_k = (sum_k + 128) >> 8

The 256th write into the fill half marks it full and hands it to the lanes,
and the fill pointer moves to the other half. ``fill_ready`` is high when the
fill half is free and holds no beat. A beat write has priority over a lane
read in the same bank, so the read waits as long as beats keep arriving.

Lanes and pair periods
^^^^^^^^^^^^^^^^^^^^^^

A lane processes one pair of interferograms (pixels 2j and 2j+1 of the group,
pair *j*) in one pair period. A read for the lanes gives the four pixels of one
step from one bank, so one read serves two pairs. The partition has one lane
(``LANES`` = 1), so the four pair periods of a group take pairs 0 to 3 in
order, from bank A for pairs 0 and 1 and from bank B for pairs 2 and 3. With
two lanes, the first pair period would read bank A (lane 0 taking pair 0 and
lane 1 pair 1) and the second bank B, and the lanes would start every pair
period together. The lane count is set in Lane count below.

A pair period streams the 256 steps of the half in order (main pass), then the
64 steps ``z - 32`` to ``z + 31`` (modulo 256) again (copy pass), where *z* is
the zero-path step ``ZPD_STEP``. The window table is read at the same step in
the same cycle, so each step reaches the lanes with its window weight. A half
is freed once the last pair period of its group has read it.

Lane arithmetic
---------------

All quantities are two's-complement integers. ``a >>> n`` is an arithmetic
shift right (floor). Rounding is

.. code-block:: text

   rs(x, 0) = x
   rs(x, n) = (x + 2^(n-1)) >>> n        for n >= 1

A complex word holds the real part in bits 15:0 and the imaginary part in bits
31:16.

Load
^^^^

For each step *s* of the main pass and each pixel *k* of the pair (x is the
16-bit pixel, w the 16-bit unsigned window weight, read as w/65536):

.. code-block:: text

   d = x - mean_k                    17-bit signed
   h = d >>> 1                       16-bit signed, -32768 .. 32767
   v = rs(h * w, 16)                 16-bit signed

The even pixel of the pair gives the real part and the odd pixel the imaginary
part. The main pass writes ``(v_even, v_odd)`` at address ``(s - z) mod 256``
of the main region, so the zero-path sample lies at address 0. The copy pass
writes the unweighted ``(h_even, h_odd)`` of step *s* at address
``(s - z) mod 64`` of the free region. The low-resolution phase is computed
from unweighted samples because the ramp's odd part would distort it beside
strong lines.

The window table holds the ramp indexed by step, so the user loads it centred
on *z*. A mean-free pixel gives a zero spectrum whatever its brightness, apart
from the rounding of the transform that it shares with the other pixel of its
pair.

Transform banks
^^^^^^^^^^^^^^^

Each lane has two single-port 256x32 banks. Logical address *a* (8 bits) of
region *q* (0 main, 1 free) lies in bank ``parity(a)`` (the exclusive OR of
all bits of *a*) at physical address ``{q, a[7:1]}``. The two operands of a
radix-2 butterfly differ in one address bit and so always lie in different
banks, and the four words of a two-stage group split two and two.

The free region holds the 64-point data at addresses 0 to 63 and the
low-resolution phases at addresses 64 to 95.

Transforms
^^^^^^^^^^

Both transforms are radix-2 decimation in frequency, in place, natural order
in and bit-reversed order out. An N-point transform has ``log2 N`` stages
``t = 0, 1, ...`` with span ``h = N / 2^(t+1)``. Stage *t* pairs addresses *i*
and *i + h* for every *i* with bit *h* clear, with twiddle index
``n = (i mod h) * (256 / (2h))``. Twiddles come from one table of 128 entries:

.. code-block:: text

   W[n] = ( round(16384 * cos(2 pi n / 256)), round(-16384 * sin(2 pi n / 256)) )

A butterfly with stage shift *sh* computes, per component,

.. code-block:: text

   S  = A + B
   D  = A - B
   Pr = Dr * Wr - Di * Wi
   Pi = Dr * Wi + Di * Wr
   A' = rs(S, sh)
   B' = rs(P, 14 + sh)

A memory pass covers two stages (t = 2q and 2q + 1). The 256-point transform
has four passes on the main region, the 64-point transform three passes on the
free region.

Block floating point
^^^^^^^^^^^^^^^^^^^^

Each pass chooses its scaling from the range of the words that the previous
pass wrote (for the first pass, the words that the load wrote into that
region). A component *c* fits in *b* bits when ``-2^(b-1) <= c < 2^(b-1)``.

=====================================  ===========  ======================
range of every component written        pass shift  stage shifts (t, t+1)
=====================================  ===========  ======================
fits in 13 bits                         0           0, 0
fits in 14 bits                         1           1, 0
fits in 15 bits                         2           1, 1
otherwise                               3           2, 1
=====================================  ===========  ======================

Every word then stays within a magnitude of 23,170 plus rounding, so no
component overflows 16 bits. The exponent *E* of a transform is the sum of its
pass shifts (0 to 12 for 256 points). The stored result is the unnormalized
DFT of the loaded words times ``2^-E``.

Phase extraction
^^^^^^^^^^^^^^^^

For each low-resolution bin m = 0 to 31, with ``Zm`` read from address
``bitrev6(m)`` and ``Zn`` from address ``bitrev6((64 - m) mod 64)`` of the free
region:

.. code-block:: text

   even pixel:  x = Zm.re + Zn.re    y = Zm.im - Zn.im
   odd pixel:   x = Zm.im + Zn.im    y = Zn.re - Zm.re

and the phase is ``phi = vector(x, y)`` (CORDIC below). The word at free
address 64 + m holds the even pixel's phase in bits 15:0 and the odd pixel's in
bits 31:16. Angles are 16-bit, with 65,536 for a full turn.

Interpolation
^^^^^^^^^^^^^

High-resolution bin k = 0 to 127 takes ``m = k >> 2`` and ``r = k & 3``, and

.. code-block:: text

   delta   = phi[m+1] - phi[m]   as a signed 16-bit value (m < 31)
   delta   = phi[31] - phi[30]   as a signed 16-bit value (m = 31)
   phi(k)  = (phi[m] + ((r * delta) >>> 2)) mod 65536

Separation, rotation and output
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For bin k = 0 to 127, with ``Zk`` from address ``bitrev8(k)`` and ``Zn`` from
``bitrev8((256 - k) mod 256)`` of the main region, the separated values are
formed as in phase extraction (even pixel ``x = Zk.re + Zn.re``,
``y = Zk.im - Zn.im``; odd pixel ``x = Zk.im + Zn.im``, ``y = Zn.re - Zk.re``).
Each is rotated by its own pixel's ``-phi(k)`` and only the real part is kept:

.. code-block:: text

   X   = rotate(x, y, -phi(k))
   u   = X * 19898
   bin = sat16( rs(u, 18 + S - E) )

where S is ``BIN_SHIFT`` and sat16 clamps to -32,768 .. 32,767. The constant
19,898 is ``round(2^16 / (2K))`` for the CORDIC gain K below. The bin therefore
equals the real part of the phase-corrected DFT of the loaded words divided by
``2^S``.

CORDIC
^^^^^^

Both modes run 15 micro-rotations i = 0 to 14 with the angle table

.. code-block:: text

   T = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1

(``round(atan(2^-i) * 65536 / (2 pi))``), on internal values wide enough never
to overflow (22 bits signed). The gain is K = 1.6467602. All updates in one
micro-rotation use the values from before it.

``vector(x, y)``: X = 4x, Y = 4y. If X < 0, negate both and start the angle at
32,768, else at 0. For each i, if Y >= 0 then X += Y >>> i, Y -= X >>> i and
the angle adds T[i], else X -= Y >>> i, Y += X >>> i and the angle subtracts
T[i]. The result is the angle modulo 65,536.

``rotate(x, y, theta)``: X = 4x, Y = 4y, and theta is read as a signed 16-bit
value. If theta >= 16,384, negate X and Y and subtract 32,768 from theta. If
theta < -16,384, negate X and Y and add 32,768. Then Z = theta and, for each
i, if Z >= 0 then X -= Y >>> i, Y += X >>> i and Z -= T[i], else X += Y >>> i,
Y -= X >>> i and Z += T[i]. The result is X.

Spectrum output
^^^^^^^^^^^^^^^

A spectrum word holds two adjacent bins, bin 2w in bits 15:0 and bin 2w + 1
in bits 31:16, for w = 0 to 63. The partition sends one burst per pair
period. Within a burst the words go out by word index w and, for each w, by
pixel (tag) in ascending order, so a burst of two lanes is 256 words: w = 0 of
tags 0, 1, 2, 3, then w = 1 of the same tags and so on. ``spec_tag`` names the
pixel within the group and ``spec_last`` marks the last word of a burst. The
group's last burst is the one whose last word carries tag 7.

Merge and stream
----------------

The two-port merge buffer holds two halves of four 64-word spectrum slots. The
merge grants one partition's whole burst into a free half (port A, one word a
cycle), while the stream reads the other half (port B). Slot *t mod 4* of the
half takes the spectrum of tag *t*. When a burst is complete, its spectra leave
as packets of 32 beats, each beat ``{word 2i+1, word 2i}``, with ``tlast`` on
the 32nd beat and ``tuser`` giving the pixel index ``8g + t`` in bits 9:0 and
the low six bits of the row in bits 15:10. Packets of one group come out in
tag order, but the order between groups of different partitions is free.
Grants rotate among the partitions that wait.

Schedule
--------

A lane's pair period, as measured in the lane's own simulation without fill
stalls:

=======================================  ======  ====================================
phase                                    cycles  bank accesses
=======================================  ======  ====================================
load, main and copy passes (320 steps)   324     one write a cycle
64-point transform, three passes         231     one butterfly a cycle
phase extraction, 32 bins, two pixels    118     two reads and one write a bin
256-point transform, four passes         1,074   one butterfly a cycle
separation, rotation and output reads    261     four reads every two cycles
=======================================  ======  ====================================

The pair period at the partition is about 2,020 cycles, and up to about 2,280
with the worst fill stalls (256 cycles). Two stages per memory pass give one
butterfly per cycle, since each bank then takes two reads and two writes per
four-word group. A group stays in the datapath longer than four cycles, so the
engine holds two to three groups in flight.

Lane count
----------

One row is 32 groups of each partition, and a group takes four pair periods
with one lane, so a row takes about 128 x 2,020 = 258,600 core cycles, or
about 500 rows/s at 130 MHz. The sustained rate must be at least 480 rows/s,
which allows a pair period of up to 2,110 cycles. Two lanes would halve the pair
periods of a group and give about 1,000 rows/s.

The first synthesis at two lanes gave 47,748 cells for a partition (about
26,000 planned), and the outline for 62% utilization came to 9.0 mm2, over the
7 mm2 limit. After the butterfly was reduced, two lanes still need about
42,000 cells and about 8.3 mm2. One lane gives 22,000 cells and a block of
about 5.9 mm2, so ``LANES`` is 1. The rate goal for one lane is 395 rows/s,
half the two-lane figure of 790 rows/s (runs record "Lane count").

The top's size does not depend on the lane count, since a partition has one
spectrum port whatever its lanes. The plan gave the top about 20,000 cells
as one figure, not divided among its units. The top's planned size is now
about 8,200 logic cells: the synthesized netlist of release 1.3 (commit
4ce4801) holds 8,210, of which 2,643 are flops and 65 clock gates. The table
sets every function that the plan gives the top against the unit that holds
it. Flops and clock gates are counted by their names. A combinational cell
is counted in the unit of the nearest flop or clock gate, so the split
between two units that meet is approximate. The figures count logic cells
only. Spare cells are not in them, nor are the cells that the layout adds
(scan flops replace the flops one for one, and buffers, tie and antenna
cells are added).

===========================  ==========================================  =====  ======  =====
unit                         holds                                       flops  clock   cells
                                                                                gates
===========================  ==========================================  =====  ======  =====
ifp_gather                   scene sequence, frame address stages,       752    1       2,254
                             request queue and read address channel,
                             return steering, error capture, the
                             registration table's port and read
                             register
ifp_id_table                 64 read IDs, each with its partition and    721    64      1,849
                             step, busy bits and the lowest free ID
ifp_group_queue (four)       group and row of up to three groups of a    164    0       747
                             partition
ifp_merge                    burst grant, the merge buffer's ports and   476    0       1,936
                             read register, packets, stream output with
                             a two-beat buffer
ifp_regport                  handshake on reg_clk, hold and read-data    88     0       356
                             registers, request and acknowledge
                             synchronizers (release 1.3 also had a
                             synchronizer of the core reset on reg_clk,
                             two flops)
ifp_regport_core             control and status registers, table         172    0       793
                             loads, error count and first error
ifp_sensor_pipe              both stages of the 132-bit bus              264    0       264
reset synchronizers (three)  two flops and a test-mode multiplexer each  6      0       9
tie cells                    constant AXI fields, SRAM controls and      0      0       2
                             scan outputs
total                                                                    2,643  65      8,210
===========================  ==========================================  =====  ======  =====

A third of the top is flops, and most of its logic selects and counts. It
holds no arithmetic beyond the frame address adders and the counters,
because the corner turn, the window and the transforms are in the
partitions. Its two stores are SRAM macros, so the registration table and
the merge buffer add only their ports and the registers at their read pins.
The ID table keeps its 640 bits in flops, but each entry is loaded through a
clock gate of its own, so no bit needs a load multiplexer. Its logic is the
lookup of ten bits out of 64 entries, the search for the lowest free ID and
the decoders that set and clear the busy bits. One 128-bit steering
register drives the beat ports of all four partitions, with a valid bit for
each, and each partition registers the beat at its own input (cycle 3 of the
return path). The sensor pipeline is 264 flops without logic.

Floorplan
---------

The block is 3950.4 x 1580.04 um (5:2, 6.24 mm2). The four partitions stand
in a row along the north edge, 38.4 um apart, and a strip of 87 rows along
the south holds the top's logic, the merge buffer and the registration
table. Utilization is the standard-cell area, without fill, decap and tap
cells, over the core (the outline of its rows) less the macros with their
8 um halos and the hard placement blockages, an area covered twice counting
once.

Partition
^^^^^^^^^

The partition is 955.2 um wide, 398 periods of the reserved Metal4 grid
(2.4 um), which leaves bands of about 85 um beside its 784 um corner-turn
banks. Its height follows from the routed cell area without spares, which
must fill at least 62% of the core less the memories. The clock gates of
release 2.0 took that area from 440,280 um2 to 432,017 um2 (layout at 334
rows), so the partition came down by three rows:

=====================================  ============
figure                                 value
=====================================  ============
core width (4.8 um margins)            945.6 um
memories with halos                    482,638 um2
cell area without spares               432,017 um2
free area for 62%, at most             696,802 um2
core height, at most                   1247.3 um
die height (3.78 um margins), rows     1251.18 um, 331
free area at 331 rows                  693,329 um2
die area                               1,195,127 um2
=====================================  ============

The layout at 331 rows has 434,147 um2 of cells without spares, 62.6%, and
63.6% with them (release 2.0 trial). Before release 2.0 the partition had
334 rows (1262.52 um), set for 438,326 um2.

The corner-turn banks sit at the south with the beat pins, since the beats
arrive there, and the lane's two banks at the north with the lane's logic
between them. The window table stands between the two groups.

Top
^^^

Four partitions and three channels of 38.4 um give 3936 um. At 5:2 the
block is then 1574.4 um high, which leaves 323.2 um for the strip. The strip
has 87 rows (328.86 um), and a margin of 14.4 um at the east edge brings the
outline to 5:2 (2.5002). The margin stays at the east because the TopMetal1
straps are set from the die's origin, and moving the partitions would put
their via stacks on reserved tracks in the channels. Up to release 1.5 the
strip had 84 rows below partitions of 334 rows.

Strip utilization
^^^^^^^^^^^^^^^^^

The strip holds the merge buffer (RM_IHPSG13_2P_512x32, 685.49 x 219.77 um),
which blocks Metal1 to Metal3 and part of Metal4 over its footprint. Its 376
pins face south: 88 reach logic, 256 are tied and 32 are unused. The strip
cannot be lower than the larger of two bounds.

* The buffer with its cells. Above it, its halo and the partitions' may
  overlap (8 um). Below it stand its tie cells and read data registers,
  about 1,070 um of row, and the placer keeps no row in a gap of less than
  14 um beside a halo, so the buffer stands at 22.68 um or higher. This
  gives 250.45 um, 67 rows.
* The tracks of the most crowded cut, the buffer's west edge. In a 72-row
  placement 559 nets crossed it: the sensor bus with the scan enable tree
  (147), the return path (137), the table and configuration bus (37),
  partition control (22), the clock (19), the spectrum ports (4), merge,
  gather and register logic (153) and the buffer's own nets (39). Metal3
  and Metal5 give tracks at 0.42 um. Over the buffer only Metal5 is free,
  less 53 tracks under its six supply straps, and the router found 91% of
  the nominal tracks usable. A strip of height H offers
  0.91 ((H - 219.77) / 0.42 + H / 0.42 - 53) tracks, so 559 nets need
  250.0 um, again 67 rows.

======  ============  ===============  ==============
rows    strip (um)    free area (um2)  utilization
======  ============  ===============  ==============
67      253.26        851,260          32.6%
74      279.72        955,406          29.0%
84      317.52        1,104,187        25.1%
87      328.86        1,148,821        24.1%
======  ============  ===============  ==============

The table counts the free area as it was counted up to release 3.0, with
the channels' placement blockages as free. On the measure of section
"Floorplan" release 3.4's top reads 26.7% placed with the spares, and 28.3%
and 26.6% routed with and without them (release 3.4 run). The utilization
in the table is that of the routed cell area, 277,121 um2. The 62%
target would need 446,969 um2 of free area, a strip of about 40 rows, which
is lower than the buffer itself, so the top cannot reach 62% while the
merge buffer stands in the strip. At 5:2 the strip is set by the partitions'
width in any case. No strip below 84 rows has routed clean (runs record
"Top strip height").

Spare cells
^^^^^^^^^^^

Spare cells let a later functional change be made in the metal layers alone.
They stand in groups on a grid, and each group holds the kinds below, placed
at the floorplan in two rows with two free sites between cells, and fixed
from then on. Every input is tied through a tie cell of the group's own
(tie-high for a flop's reset, tie-low for every other input, at most eight
inputs to a tie), so that any input can be moved to another net in metal.
Every output is open. Names start with ``spare_gNN_``, where NN is the group.
No stage moves, resizes, removes or buffers them, and the padding and
reserved Metal4 track rules hold for them as for other cells. A spare flop
has its clock and reset tied inactive, so it is left out of scan
replacement, stitching and the chain check. An ECO that uses one stitches it
into a chain of its clock in metal.

=================  =========  =====  ============================================
kind               partition  top    use
=================  =========  =====  ============================================
INV                2          2      inversion, polarity of a reused signal
NAND2, NOR2        2, 2       1, 2   gating, small decode, equality of bit pairs
AND2               1          2      gating a valid by a condition
A21OI              1          1      set and clear of a sticky bit, AND-OR terms
XOR2               1          2      comparison of IDs, addresses and parity
MUX2               1          1      selection, hold of a register
MUX4               1          3      wide selection (21 make a 64-to-1)
BUF_2              1          1      load splitting, wires up to 300 um
BUF_4              0          1      wires along the strip
SDFRBPQ_1          1          1      a new register bit, scan and reset ready
tie-low, tie-high  4, 1       6, 1   the group's inputs
cells a group      18         24
=================  =========  =====  ============================================

The partition's mix follows its netlist, in which inverters, NAND2 and NOR2
gates are about a quarter of the cells and XOR gates an eighth (the
transform and CORDIC arithmetic). The top's logic is mostly selection over
tables and registers and the bookkeeping of IDs, so its groups carry three
MUX4 cells, two XOR2 cells and two buffers, since its units lie up to 3.9 mm
apart along the strip.

===========================  ======================  ======================
figure                       partition               top
===========================  ======================  ======================
grid                         5 x 6 over the die      26 x 2 over the strip
pitch                        191.04 x 210.42 um      150 x 158.76 um
groups, cells                30, 540                 52, 1,248
share of the level's cells   2.0%                    8.0%
spare area                   7,131 um2               18,681 um2
reach (every logic cell)     200 um                  200 um
===========================  ======================  ======================

A group whose grid point falls on a memory, a halo or a blockage goes to the
nearest free place. The reach is the distance from a logic cell's centre to
the nearest group's centre, which the floorplan and scan target script
measures on the placed design (147.2 um in the partition and 108.5 um at
the top, release 1.4 layouts).

The partition's outline stays as it is, so its spares raise its routed
utilization from 62.5% to 63.5% (60.5% placed, release 1.4 layout). The
top's routed utilization in release 1.4 is 27.1% with its spares and 25.4%
without. The top's share is larger because a change there is the likely one
(its logic faces the interconnect and the register port). Its plan was sized
for the stray-response check (section "Stray responses"), the change then
expected, which must reach both the ID table and the register core, about
1.7 mm apart. A trial mapping of that check on the release 1.4 netlist gave
the cells below. That netlist already held the enables of the STATUS clears
and the read multiplexer's terms, so the register side needed few cells.

===================================================  ==============================
function                                             spare cells
===================================================  ==============================
busy bit of the response's ID, 64 to 1               21 MUX4
the response's ID against the two beats in flight    12 XOR2, 6 NOR2, 4 AND2, 2 NAND2
outstanding (busy and not in flight)                 2 AND2
bank write and land valid only for outstanding IDs   5 AND2
stray pulse                                          NOR2
sticky STATUS bit with set and write-1 clear         SDFRBPQ_1, NAND2, A21OI, INV
STATUS read term                                     A21OI, INV
select and pulse fan-out, wires of up to 1.7 mm      about 14 BUF
total                                                about 73 cells
===================================================  ==============================

In the release 1.4 layout the 64 busy registers lie within 70 by 160 um, and
eight groups (24 MUX4, 16 XOR2, 16 NOR2 and 16 AND2 cells) stand within
300 um of their centre. The register core has two groups within 110 um and
six within 250 um. A mapping that frees IDs at the read data register, so
that no comparison is needed, takes about 30 cells, but a freed ID can then
be issued again in the next cycle, and a copy of a beat two cycles after the
original is taken as the new read's beat.

Release 1.5 made the check as a metal-only change on the release 1.4 top
with 76 spares (runs record "Release 1.5"). In release 2.0 the check is part
of the RTL, both levels are placed and routed anew with the same spare plan,
and every spare at both levels is free.

Derivative outline
------------------

The derivative is the same function for a chip that offers a near-square
slot. It keeps the block's RTL (revision 0x02) and places the
partition of release 3.0, unchanged, in two rows of two, with the top's strip
between the rows. Only the top is laid out anew, as the flow level
``ifp_top_2x2``. The block of 3950.4 x 1580.04 um stays the design of record
for its own outline.

==============================  ==========================================
figure                          value
==============================  ==========================================
outline                         1948.8 x 2850.12 um, 5,554,314 um2
partitions                      955.2 x 1251.18 um, two a row, 38.4 um apart
north row                       R0 at y = 1598.94 um, partitions 0 and 1
south row                       MX at y = 0, partitions 2 and 3
strip                           92 rows, 347.76 um, y = 1251.18 to 1598.94 um
merge buffer                    R0, centred, against the north row's halo
registration table              MX, 120 um from the east edge
==============================  ==========================================

Partitions
^^^^^^^^^^

Each partition is release 3.0's GDS, byte for byte (sha256
aa9637a83494651c2fe23697504cfc784bf01b8fd3f59adb9e6c50f7d54dc9f6). Its
abstract now states ``SYMMETRY X``, which allows the south row's mirrored
placement, and is otherwise unchanged. Even partitions stand in the west
column and odd ones in the east. Mirroring the south row about the x axis
turns its pin fields and clock pins north, so all four pin fields face the
strip. A partition's x position is a multiple of 2.4 um, so its reserved
Metal4 tracks meet the top's, and mirroring in y leaves them in place.

Strip
^^^^^

The strip holds the top's logic, the merge buffer and the registration
table. Its utilization is counted as at every level (section "Floorplan").
The rows beside and between the partitions are removed, so the core is the
outline of the strip's rows, and the blocked area is the two macros with
their halos and the rows shut in between the merge buffer and the north
row. Each row adds 7,367 um2 of free area. The height
follows from the routed cell area without spares, about 277,600 um2, and the
band of 62% to 65%: 62% allows at most 447,700 um2 of free area and 65%
needs at least 427,100 um2, so the strip has 91 to 93 rows. Trial layouts
of the flow at four heights gave these figures in the final stage:

======  ============  ===============  ===============  ================  ===========================
rows    strip (um)    free area (um2)  without spares   with spares       routing
======  ============  ===============  ===============  ================  ===========================
90      340.20        420,111          66.1%            68.3%             clean, setup +0.276 ns
91      343.98                                                            20 violations left
92      347.76        434,844          63.8%            66.0%             clean, setup +0.116 ns
93      351.54        442,211          62.2%            64.3%             clean, setup +0.084 ns
======  ============  ===============  ===============  ================  ===========================

The setup slack is the flow's at 140 MHz. The strip has 92 rows, the middle
of the band, and the outline is then 5.55 mm2. Release 3.4's layout is at
64.0% without spares and 66.1% with them. The placement density is 0.66,
below the 0.70 of the trials above: at 0.70 the strip beside the merge
buffer's ends, where every west-east net passes, filled to the target, and
detailed routing did not close on release 3.4's netlist. Global routing
leaves about 110 gcell edges with a wire or two more than their free tracks,
most along the buffer's south edge, and detailed routing ends with no
violation.

The merge buffer stands at the middle of the strip, between the west and
east pin fields (x 348 to 607 um and 1342 to 1601 um), against the north
row's halo with its pins facing south, as in the block. The spectrum ports
lie 25 to 60 um beyond the buffer's west end in the west column and 250 to
285 um beyond its east end in the east column. The rows between the buffer
and the north row are closed, as in the block.

The steering register (``u_gather.beat_data``), which drives each beat to
all four pin fields, stands against the merge buffer's east end, within
250 um of the east column's fields and 720 um of the west column's, instead
of beside the read port, 1,400 um from the west fields. A trial with the
register below the buffer, midway between all four fields, took global
routing to 208% under the buffer's pins (912 nets for 964 tracks), so that
place was not taken. The core reset's synchronizer stands in the middle of
the strip below the buffer. Beside its port at the west edge, the recovery
check at the read port's registers, 1,900 um away, missed by 0.010 ns at
140 MHz.

Spare groups stand on the block's grid of 150 um by 42 rows over the strip,
two rows of 13 groups of the block's 24 cells (624 cells), each within 200
um of every logic cell (section "Spare cells").

The channels between the two partitions of a row carry no cell or signal
wire of the top's. Their rows are removed, and a hard placement blockage and
routing obstructions on Metal1 to Metal5 cover each. The supply straps are
the only top wires in them (section "Power grid" below).

Ports
^^^^^

Every port is on the strip's west or east edge, in the groups of the
interface's derivative table. The sensor bus enters on the west and leaves
on the east beside the AXI read port, as in the block. The stream, the
register port, the clocks and resets, the scan controls and the chains of
partitions 0 and 2 and of the top are on the west edge. The chains of
partitions 1 and 3 are on the east edge beside their fields. No port is on
the north or south edge.

Clock
^^^^^

The core_clk trunk is an H of eight buffers from the port in the middle of
the west edge: one at the port, one at the middle of the strip below the
merge buffer, one between the two clock pins of each column, and one beside
each partition's clock pin, so that all four branches have the same length.
The top's own registers are balanced against the trunk as in the block.

Power grid
^^^^^^^^^^

The grid has the block's layers and widths: Metal1 rails, TopMetal1 straps
of 3.2 um every 48 um, TopMetal2 straps of 10 um every 50 um (VDD and VSS
alternating) from the west edge to the east, and Metal5 straps on the
memories. Over the partitions' columns the TopMetal1 straps stay in the
strip and stop 3.2 um short of both rows, so none runs over a partition. In
the two channels one strap of each net runs the die's height, as in the
block's channels, and joins the rows' TopMetal2 straps to the strip's;
without them the supply was in three pieces.

The block's TopMetal2 straps cross the partition with VDD 46.14 um above
its origin and every 100 um, and VSS halfway between, and the partition's
fill keeps clear of them. Over the mirrored south row these places lie at
y = 5.04 um + 100 k (VDD) and 55.04 um + 100 k (VSS) in the die, and over
the north row at 1645.08 um + 100 k and 1695.08 um + 100 k. The grid's
straps are drawn at the south row's places, and the 25 straps over the north
row are moved 40.04 um up with their vias and pins. Every partition is then
fed at the same points as in the block, and its sign-off's list of feed
points holds for all four. One set of places for both rows would need a
strip of 357.72 um (94.6 rows), which gives about 60%.

Data formats
------------

========================  ==========================================
quantity                  format
========================  ==========================================
pixel                     16-bit unsigned
pixel sum                 24-bit unsigned
mean-free sample h        16-bit signed (d >>> 1)
window weight             16-bit unsigned fraction (w / 65536)
transform word            16-bit signed real and imaginary parts
angle                     16-bit, 65,536 for a full turn
bin                       16-bit signed, DFT / 2^BIN_SHIFT, saturated
========================  ==========================================

Clocks, resets and modes
------------------------

=========== ========== ================= ======================================
clock       period     source edge       domain contents
=========== ========== ================= ======================================
core_clk    7.692 ns   south             gather, merge, core side of the
            (7.142                       register port, all partitions
            ns at 140
            MHz)
sensor_clk  10 ns      west              pass-through bus only
reg_clk     40 ns      south             register port handshake side
=========== ========== ================= ======================================

The three clocks are asynchronous. Each has an active-low reset, asserted
asynchronously and released through a two-flop synchronizer in its own
domain. In ``test_mode`` the synchronizers are bypassed. No data crosses
between sensor_clk and core_clk. The register port crosses into core_clk by a
four-phase request/acknowledge handshake with two-flop synchronizers on the
request and the acknowledge. Its address, data and direction registers, and
the core's read-data register, have no reset and hold from the request's rise
until the acknowledge is seen low, so a reset of the other side cannot change
an access in flight. Each synchronizer is cleared only by the reset of the
side that reads it, so a core reset reaches the reg_clk registers only as the
acknowledge falling into its synchronizer. A reset's assertion reaches the
registers of its domain at slightly different moments, so a next value made
of several of them can rise for a moment when one of them clears first.
Every register that another domain reads through a reset is therefore made
so that its enable or next value cannot rise when one of them clears. The
core's read data loads under one register, and the acknowledge rises from
one register that the load or the write sets for a cycle and holds while the
request is high. The core takes a read at one edge, loads the read data at
the next and raises the acknowledge at the one after, and the read data does
not change from then until the request is seen low, through a core reset
too. A core reset that meets the load holds the acknowledge low, and the
read is served after the reset. The address, data and direction registers
load, and the request rises, only while the port's idle register, which a
port reset can only lower, is high with ``reg_req`` high and the
acknowledge's synchronizer low. That synchronizer is low whenever the port
is idle, because the minimum length of the port reset covers the core's
acknowledge falling, so a port reset that clears it first cannot open
either.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode``
are 1 and every clock runs at 25 MHz. In ``func`` both are 0. ``test_mode``
bypasses the reset synchronizers and forces the clock gates' test enable.
Scan is full scan with muxed scan flops, four chains in each partition and
twenty at the top, and no chain mixes clocks.

The effect of each reset alone, and the minimum lengths, are given in the
interface specification (section "Resets").

Power
-----

The budgets hold at the typical corner (typ_1p20V_25C) in the functional
mode, on the testbench's sustained workload (test=workload, seed 1, 2.31 ms
at 505 rows/s), with the activity of every pin taken from that run on the
final netlist and the parasitics of the final layout. At the top each
partition counts with the power of its own sign-off run. Since the workload
is fixed, its energy and the mean power measure the same thing.

=============  ========  ===================================================
level          budget    basis
=============  ========  ===================================================
ifp_partition  17.6 mW   15% below the 20.69 mW of release 1.5
ifp_top        90.0 mW   the whole block: four partitions at 17.6 mW and the
                         top's own cells at 19.6 mW, 8% below their 21.2 mW
                         of release 1.5
=============  ========  ===================================================

Release 2.0 draws 16.60 mW in each partition and 84.00 mW in the block, of
which the top's own cells take 17.61 mW (release 2.0 sign-off run):

======================  ==========  ==========  ==========  ==========
figure (mW)             partition   partition   top's own   top's own
                        1.5         2.0         1.5         2.0
======================  ==========  ==========  ==========  ==========
total                   20.69       16.60       21.19       17.61
internal                16.13       12.87       13.55       10.81
switching               4.56        3.72        7.64        6.80
clock                   4.31        3.36        4.99        3.94
sequential              9.43        6.56        10.50       8.30
combinational           2.90        2.64        5.07        4.73
SRAMs                   4.05        4.05        0.64        0.64
workload energy (nJ)    47,766      38,317      48,915      40,646
======================  ==========  ==========  ==========  ==========

The flops were the largest term, because most registers that hold were
clocked in every cycle. The fixes, in the order of what they gave (runs
record "Power recovery"):

* Synthesis turns register enables into clock gates (175 gates for 970 bits
  in the partition, 1.16 mW there before the RTL changes below).
* The SRAM wrappers' read registers load only in the cycle after a read,
  since the macro's output changes only then, and are gated on that enable
  (with the next item, 2.82 mW in the partition).
* The transform engine's datapath, the butterfly included, runs on a clock
  gate that is open only while the engine is busy (59% of the cycles).
* At the top, where synthesis gates almost nothing, the R register, the
  request FIFO and the merge's two-beat buffer have clock gates in the RTL
  (2.58 mW).
* The clock trees may use buf_2 at the leaves, with a sink slew bound of
  150 ps (0.20 mW in the partition).

The SRAMs are enabled only to read or to write, and their power is the
transforms' work. At the fast corner (fast_1p32V_m40C) the partition draws
20.62 mW on the same workload and the top's own cells 20.95 mW, about 103.4
mW for the block (release 2.0 layouts, ``signoff/*_power_fast.toml``; the
top's run counted the partitions by their models, so its figure is the top's
own). Moving every port buffer
to its pin, which the hand-off models need, cost 0.04 mW in the partition.
The partition's clock gates also took 8,263 um2 of cells, so its outline
came down by three rows to keep 62% utilization (section "Floorplan").

Speed grades
------------

One layout of each level serves two speed grades. The 140 MHz grade is the
same silicon for payloads that need the rate, and it must still meet every
limit of the 130 MHz grade, so the flow closes timing at 7.142 ns and both
grades are signed off on the result. Only core_clk changes between them.

===============================  ======================  ======================
figure                           130 MHz grade           140 MHz grade
===============================  ======================  ======================
core_clk period                  7.692 ns                7.142 ns
setup uncertainty (3%)           0.231 ns                0.215 ns
hold uncertainty                 0.05 ns                 0.05 ns
partition power budget           17.6 mW                 18.9 mW
block power budget               90.0 mW                 96.9 mW
rate goal                        395 rows/s              535 rows/s
rate at the bench's cycles       505 rows/s              543.8 rows/s
frame-store latency the 64       446 ns                  414 ns
read IDs cover (58 cycles)
===============================  ======================  ======================

The power budgets of the 140 MHz grade are those of 130 MHz at the same
energy per workload, scaled by 140/130. The sensor, register and shift
clocks, every port budget, the outline, IR drop and the die goals are the
same in both grades; the port budgets are absolute times, so at 140 MHz
they leave the top's logic less of the period. Scan shift runs at 25 MHz in
both. The testbench counts the slowest row in core cycles, so the rate
scales with the clock. The latency of the frame store is counted in core
cycles (section "Return path"), and the nanoseconds that the 64 read IDs
cover shrink with the period.

Each grade has its own constraints (``constraints/LEVEL_MODE.sdc`` and
``constraints/LEVEL_MODE_140.sdc``), design file and sign-off configuration.
The partition's timing views of a grade come from that grade's
constraints, since the view's minimum period counts the setup uncertainty.

An SRAM is clocked ahead of the registers that capture its read data. The
plan allows a lead of up to 0.5 ns at slow. The merge buffer needs more at
140 MHz: its read takes 6.56 ns from clock to data at slow, 6.89 ns with
the 5% late derate, and the scan flop that captures it needs 0.32 ns of
setup, so with 0.215 ns of uncertainty and about 0.06 ns for the derates on
the two clock branches below their common buffer, the lead must be at least

  6.89 + 0.32 + 0.215 + 0.06 - 7.142 = 0.34 ns

against 0.19 ns to spare at 130 MHz with no lead. A lead takes the same time
from the setup of the memory's own inputs on that port (the read address and
enable, launched by registers on the common tree) and gives it to their
hold. Those inputs have more than 2.8 ns of setup slack, so the merge
buffer's read port may lead by up to 0.7 ns. The flow aims at the largest
lead within 0.6 ns at global routing, which moves by up to about 0.1 ns
either way in the routed database. The other memories stay within the plan's 0.5 ns, and the register
table (4.99 ns from clock to data) is not advanced. The block's layouts of
release 3.4 give these leads at slow (flow's last stage,
``reports/memory_clocks_eco.rpt``):

=======================  =========  ============  =========  ============  ============
memory port              level      clock to      lead (ns)  setup at      hold at
                                    data (ns)                inputs (ns)   inputs (ns)
=======================  =========  ============  =========  ============  ============
merge buffer, read (B)   top        6.56          0.475      3.562         0.161
merge buffer, write (A)  top        none          none       3.811         0.114
register table           top        4.99          -0.030     2.138         0.146
lane bank 0              partition  5.13          0.420      0.713         0.114
lane bank 1              partition  5.13          0.375      0.811         0.087
corner-turn bank A       partition  6.42          0.488      2.725         0.140
corner-turn bank B       partition  6.42          0.401      2.848         0.116
window table             partition  4.99          0.445      2.383         0.130
=======================  =========  ============  =========  ============  ============

The slacks are at 140 MHz, setup at slow and hold the worse of slow and
fast.

Release 3.4 draws 18.03 mW in each partition and 91.00 mW in the block at
140 MHz, and 16.84 mW and 85.41 mW at 130 MHz (release 3.4 sign-off runs).
The flow's sizing for 140 MHz costs the 130 MHz grade 0.24 mW a partition
against release 2.0.
