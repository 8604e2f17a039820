Veronica-IFP interface
======================

This is what is seen at the ports and registers of ``ifp_top`` and of its
partition ``ifp_partition``. The function behind them is given in the
Veronica-IFP specification.

Top ports
---------

The order column counts the groups of pins along an edge, west to east on
the south edge and south to north on the west and east edges. The pins of
one group may come in any order.

All budgets count from the mean clock arrival at the registers. Every input
is driven by sg13g2_buf_4 and every output is loaded with 10 fF.

=====================  =====  ==========  ======  =====  ======================================
port                   dir    clock       edge    order  use
=====================  =====  ==========  ======  =====  ======================================
core_clk               in                 south   3      core clock, 130 MHz
core_rst_n             in                 south   1      core reset, active low, asynchronous
sensor_clk             in                 west    1      sensor bus clock, 100 MHz
sensor_rst_n           in                 west    1      sensor bus reset, active low
reg_clk                in                 south   2      register port clock, 25 MHz
reg_rst_n              in                 south   2      register port reset, active low
m_axi_araddr[31:0]     out    core_clk    east    1      read address
m_axi_arid[5:0]        out    core_clk    east    1      read ID
m_axi_arlen[7:0]       out    core_clk    east    1      always 0 (one beat)
m_axi_arsize[2:0]      out    core_clk    east    1      always 4 (16 bytes)
m_axi_arburst[1:0]     out    core_clk    east    1      always 1 (INCR)
m_axi_arvalid          out    core_clk    east    1      read address valid
m_axi_arready          in     core_clk    east    1      read address ready
m_axi_rdata[127:0]     in     core_clk    east    1      read data, eight pixels
m_axi_rid[5:0]         in     core_clk    east    1      read data ID
m_axi_rresp[1:0]       in     core_clk    east    1      read response
m_axi_rlast            in     core_clk    east    1      last beat (always 1 here, not used)
m_axi_rvalid           in     core_clk    east    1      read data valid
m_axi_rready           out    core_clk    east    1      high whenever the core is out of reset
m_axis_tdata[63:0]     out    core_clk    south   3      four bins, lowest bin in bits 15:0
m_axis_tuser[15:0]     out    core_clk    south   3      pixel (9:0), row bits 5:0 (15:10)
m_axis_tlast           out    core_clk    south   3      last of the 32 beats of a spectrum
m_axis_tvalid          out    core_clk    south   3      stream valid
m_axis_tready          in     core_clk    south   3      stream ready
reg_req                in     reg_clk     south   2      access request
reg_write              in     reg_clk     south   2      1 write, 0 read
reg_addr[15:0]         in     reg_clk     south   2      byte address
reg_wdata[31:0]        in     reg_clk     south   2      write data
reg_ack                out    reg_clk     south   2      access acknowledge
reg_rdata[31:0]        out    reg_clk     south   2      read data, valid while reg_ack is high
sensor_in[131:0]       in     sensor_clk  west    1      pass-through bus in
sensor_out[131:0]      out    sensor_clk  east    1      pass-through bus out, two cycles later
scan_en                in                 south   1      scan shift enable
test_mode              in                 south   1      test mode
scan_in[19:0]          in     per chain   south   1      scan chain inputs
scan_out[19:0]         out    per chain   south   1      scan chain outputs
=====================  =====  ==========  ======  =====  ======================================

=================  ==========  ==============  ==============
interface          clock       input budget    output budget
=================  ==========  ==============  ==============
AXI4 read          core_clk    3.1 ns          3.1 ns
AXI4-Stream        core_clk    3.5 ns          3.5 ns
register port      reg_clk     20 ns           20 ns
sensor_in          sensor_clk  4.0 ns
sensor_out         sensor_clk                  4.5 ns
scan               per chain   25% of period   25% of period
=================  ==========  ==============  ==============

Scan chains 0 to 15 run through the partitions (chain 4i + k is chain k of
partition i). Chains 16 and 17 hold the top's core_clk flops, chain 18 its
sensor_clk flops and chain 19 its reg_clk flops.

Derivative top ports
--------------------

The derivative in two rows of two (specification, section "Derivative
outline") has the same ports, clocks, budgets and chains as the block. Its
partitions lie north and south of the top's strip, so every port is on the
strip's west or east edge, and none on the north or south edge. The order
column counts the groups of pins south to north along each edge. The scan
ports of the partitions in the west column (partitions 0 and 2) and the top's
own chains are on the west edge; those of the east column (partitions 1 and
3) are on the east edge, beside their pin fields.

=====================  =====  ==========  ======  =====  ======================================
port                   dir    clock       edge    order  use
=====================  =====  ==========  ======  =====  ======================================
sensor_clk             in                 west    1      sensor bus clock, 100 MHz
sensor_rst_n           in                 west    1      sensor bus reset, active low
sensor_in[131:0]       in     sensor_clk  west    1      pass-through bus in
core_clk               in                 west    2      core clock, 130 MHz
core_rst_n             in                 west    2      core reset, active low, asynchronous
scan_en                in                 west    2      scan shift enable
test_mode              in                 west    2      test mode
scan_in[3:0]           in     per chain   west    2      chains of partition 0
scan_out[3:0]          out    per chain   west    2      chains of partition 0
scan_in[11:8]          in     per chain   west    2      chains of partition 2
scan_out[11:8]         out    per chain   west    2      chains of partition 2
scan_in[19:16]         in     per chain   west    2      the top's own chains
scan_out[19:16]        out    per chain   west    2      the top's own chains
reg_clk                in                 west    3      register port clock, 25 MHz
reg_rst_n              in                 west    3      register port reset, active low
reg_req                in     reg_clk     west    3      access request
reg_write              in     reg_clk     west    3      1 write, 0 read
reg_addr[15:0]         in     reg_clk     west    3      byte address
reg_wdata[31:0]        in     reg_clk     west    3      write data
reg_ack                out    reg_clk     west    3      access acknowledge
reg_rdata[31:0]        out    reg_clk     west    3      read data, valid while reg_ack is high
m_axis_tdata[63:0]     out    core_clk    west    4      four bins, lowest bin in bits 15:0
m_axis_tuser[15:0]     out    core_clk    west    4      pixel (9:0), row bits 5:0 (15:10)
m_axis_tlast           out    core_clk    west    4      last of the 32 beats of a spectrum
m_axis_tvalid          out    core_clk    west    4      stream valid
m_axis_tready          in     core_clk    west    4      stream ready
m_axi_araddr[31:0]     out    core_clk    east    1      read address
m_axi_arid[5:0]        out    core_clk    east    1      read ID
m_axi_arlen[7:0]       out    core_clk    east    1      always 0 (one beat)
m_axi_arsize[2:0]      out    core_clk    east    1      always 4 (16 bytes)
m_axi_arburst[1:0]     out    core_clk    east    1      always 1 (INCR)
m_axi_arvalid          out    core_clk    east    1      read address valid
m_axi_arready          in     core_clk    east    1      read address ready
m_axi_rdata[127:0]     in     core_clk    east    1      read data, eight pixels
m_axi_rid[5:0]         in     core_clk    east    1      read data ID
m_axi_rresp[1:0]       in     core_clk    east    1      read response
m_axi_rlast            in     core_clk    east    1      last beat (always 1 here, not used)
m_axi_rvalid           in     core_clk    east    1      read data valid
m_axi_rready           out    core_clk    east    1      high whenever the core is out of reset
sensor_out[131:0]      out    sensor_clk  east    2      pass-through bus out, two cycles later
scan_in[7:4]           in     per chain   east    3      chains of partition 1
scan_out[7:4]          out    per chain   east    3      chains of partition 1
scan_in[15:12]         in     per chain   east    3      chains of partition 3
scan_out[15:12]        out    per chain   east    3      chains of partition 3
=====================  =====  ==========  ======  =====  ======================================

The budgets, drives and loads are those of the block's table above.

AXI4 read manager
-----------------

The block issues only single-beat reads of 16 bytes (ARLEN 0, ARSIZE 4,
ARBURST INCR), at most one per cycle, with up to 64 outstanding under
different IDs. ARVALID, once high, stays high with ARADDR and ARID stable
until ARREADY. Responses may arrive in any order and with any latency.
``m_axi_rready`` is high in every cycle out of reset, so the frame store may
return one beat every cycle. RRESP values SLVERR and DECERR are taken as data
and counted (register ``ERR_COUNT``).

A beat is taken at the read data register in the cycle after its R handshake,
and written to its corner-turn bank three cycles later, which frees its ID.
An ID is outstanding from the first cycle in which it is on ``m_axi_arid`` with
``m_axi_arvalid`` high, up to and including the cycle in which a beat with that
ID is taken at the read data register. A beat whose ID is not outstanding when
it is taken is a stray beat. A freed ID can be on ``m_axi_arid`` again four
cycles after its beat was taken at the earliest, so a copy of a beat whose R
handshake comes one, two or three cycles after the original's is always
stray, as is a later copy while its ID has not been issued again. So is a
response with an ID that was never issued, or one issued before a core reset
and not issued again since.

A stray beat is written to no corner-turn bank, frees no ID and is not counted
among the beats of any group. It sets STRAY_RESPONSE in ``STATUS``. An error
response is counted in ``ERR_COUNT`` and recorded in ``ERR_FIRST`` whether it
is stray or not, but for a stray beat only the ID field of ``ERR_FIRST`` is
defined.

A beat with an outstanding ID is always taken as the response to the read that
holds the ID. A copy or a response with a wrong ID that arrives after its ID
has been issued again is therefore taken in place of the new read's response,
and the outcome of the scene is undefined. Revision 0x01 (releases up to 1.4)
had no stray handling, and there a response whose ID is not outstanding has
an undefined effect.

The frame store interconnect must be reset with ``core_rst_n``, because a
response to a read issued before a core reset is taken as the response to a
later read once its ID has been issued again.

AXI4-Stream
-----------

Each spectrum is one packet of 32 beats, bins in ascending order (beat i holds
bins 4i to 4i + 3, bin 4i in bits 15:0). TUSER is the same on every beat of a
packet. TVALID, once high, stays high with TDATA, TUSER and TLAST stable until
TREADY. TREADY may stay low for any time, and the block then stops reading
the frame store once its buffers are full. Packets of one group come out in
tag order, but the order between groups of different partitions is free.
The merge buffer's 32-bit read port gives one beat every second core cycle,
so a packet takes 63 cycles while TREADY stays high. Beats held while TREADY
was low leave in consecutive cycles, so a packet that follows a stall takes 62
to 64.

Register port
-------------

An access is a four-phase handshake on reg_clk. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until it sees ``reg_ack`` high. For a read, ``reg_rdata`` is valid
while ``reg_ack`` is high. The requester then lowers ``reg_req``, and the
block lowers ``reg_ack``. A new access may start once ``reg_ack`` is low.
``reg_ack`` rises at most 12 reg_clk cycles after ``reg_req`` and falls at most
12 reg_clk cycles after ``reg_req`` falls, with both clocks running at their
nominal periods. The first access after a register-port reset that abandoned
an access may take up to 24 reg_clk cycles, since the core's acknowledge of
the abandoned access must fall first. While the core is in reset, ``reg_ack``
rises only at the first three reg_clk edges of the reset, for an access that
the core served before it (section "Resets"). ``reg_clk`` may stop while no
access is in flight, a scene included.

Registers
^^^^^^^^^

Addresses are byte addresses of 32-bit registers. Bits 1:0 of ``reg_addr`` are
ignored. Fields not listed read 0 and ignore writes, and the write-only
registers (CTRL and the tables) read 0. An address not listed
reads 0 and ignores writes without setting any status bit.

===========  ============  ======  ===========  ===============================================
address      name          access  reset        fields
===========  ============  ======  ===========  ===============================================
0x0000       ID            R       0x49465002   31:8 identification 0x494650, 7:0 revision 0x02
0x0004       CTRL          W                    0: START (write 1 to start a scene)
0x0008       STATUS        R/W1C   0            see below
0x000C       FRAME_BASE    R/W     0            31:0 byte address of frame 0
0x0010       ROW_COUNT     R/W     0            15:0 rows in the scene
0x0014       ZPD_STEP      R/W     128          7:0 zero-path step z
0x0018       BIN_SHIFT     R/W     4            3:0 output scale S (bin = DFT / 2^S)
0x001C       ROW           R       0            15:0 row being gathered, the last row after a scene;
                                                it steps to the next row once the previous row's
                                                last read has been issued, which can be before
                                                that read is on the read address channel
0x0020       ERR_COUNT     R       0            15:0 error responses, saturating
0x0024       ERR_FIRST     R       0            5:0 ID, 15:8 step, 31:16 row of the first error
0x0400+4s    REG_TABLE[s]  W                    15:0 frame offset of step s (s = 0..255)
0x0800+4s    WINDOW[s]     W                    15:0 window weight of step s (s = 0..255)
===========  ============  ======  ===========  ===============================================

Each bit of the revision byte is taken from one of a kept pair of tie-high
and tie-low cells, so that a metal-only change can set another value.
Releases up to 1.4 (revision 0x01) read 0x49465001.

STATUS:

===  ================  ===============================================================
bit  name              meaning
===  ================  ===============================================================
0    RUNNING           a scene is running, from START until its last packet has left;
                       it clears within two core cycles after the last beat of the
                       last packet is taken
1    BUSY              at least one partition holds or processes a group, from the
                       first beat of a group written into a partition until the
                       partition has handed the group's last spectrum word to the
                       merge buffer
2    REG_TABLE_LOADED  REG_TABLE[255] has been written since the last core reset
3    WINDOW_LOADED     WINDOW[255] has been written since the last core reset
8    AXI_ERROR         sticky: an error response was received
9    WRITE_IGNORED     sticky: a table or configuration write arrived while not idle
10   START_REFUSED     sticky: a START was refused
11   STRAY_RESPONSE    sticky: a stray beat was received (section "AXI4 read manager")
===  ================  ===============================================================

Writing 1 to a sticky bit clears it, and a write to STATUS takes effect at any
time. Clearing AXI_ERROR also clears ERR_COUNT and lets ERR_FIRST record the
next error. ERR_FIRST keeps its record until then. A stray beat taken in the cycle in which a write clears
STRAY_RESPONSE leaves the bit set.

The tables are write-only and read as 0. Each write sets the entry that it
addresses, and a write of entry 255 sets the loaded bit, so entry 255 is
written last.

Idle writes, conflicts and refusals
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The block is idle when RUNNING and BUSY are both 0, as they stand in the core
cycle that serves the access. The following cases can meet on one register or
resource, and their outcome is fixed:

==============================================  ===================================================
case                                            outcome
==============================================  ===================================================
write to FRAME_BASE, ROW_COUNT, ZPD_STEP,       applied when idle, otherwise acknowledged, not
BIN_SHIFT, REG_TABLE or WINDOW                  applied, and WRITE_IGNORED set
START while idle, both tables loaded and        the scene starts, RUNNING rises
ROW_COUNT not 0
START in any other case                         acknowledged, no scene starts, START_REFUSED set
write to ID, ROW, ERR_COUNT or ERR_FIRST        acknowledged and ignored
error response while AXI_ERROR is already set   ERR_COUNT counts it, ERR_FIRST keeps the first
error response in the cycle that a write        the error is recorded, and the write clears only
clears AXI_ERROR                                the bits that were set before it
read of a register in the cycle that it         the read returns either the old or the new value
changes
write or START that meets the end of a scene    either outcome, and WRITE_IGNORED or START_REFUSED
                                                shows which
==============================================  ===================================================

Resets
------

=============  ==============  =================================================================
reset          minimum low     effect of this reset alone
=============  ==============  =================================================================
core_rst_n     160 ns          Every core register returns to its reset value: the scene stops,
                               outstanding reads are dropped, partitions and the merge are
                               emptied, and configuration and status take their reset values.
                               The contents of both tables become undefined, and the loaded bits
                               clear, so a START is refused until both tables are loaded again.
                               m_axi_arvalid, m_axi_rready and m_axis_tvalid are low from the
                               assertion until two core_clk edges after the release, and
                               m_axi_rready rises at the third or fourth core_clk edge after
                               the release. The register port's own side is not reset. An access
                               whose acknowledge the core raised before the assertion may be
                               answered at the first three reg_clk edges of the reset, with the
                               data read before it, which the reset leaves unchanged. Any other
                               access in flight waits and is served after the core leaves reset.
                               Either way it is answered once. A write that meets a core reset
                               may or may not take effect. The sensor bus runs on.
reg_rst_n      80 ns           The register port's reg_clk side returns to idle and holds
                               reg_ack low. An access in flight is abandoned at the port, but a
                               write may still take effect in the core. After the release the
                               port starts a new access only once the core's acknowledge of the
                               abandoned one has fallen. A request held high across the release
                               is served as a new access.
sensor_rst_n   20 ns           Both sensor pipeline stages clear, so sensor_out is 0 from the
                               assertion until the fourth sensor_clk edge after the release,
                               or the fifth when the release comes too close to the first.
=============  ==============  =================================================================

The minimum of core_rst_n covers four reg_clk periods, so that a register
access interrupted by a core reset has dropped its request before the core
can answer it again. The minimum of reg_rst_n covers the core's acknowledge
falling and reaching the port. Each reset is released through its two-flop
synchronizer, so the logic leaves reset on the second edge of its own clock
after the pin rises. An access in the first cycle after a release is served.
No port accepts a transfer while the logic behind it is in reset.

Test mode
---------

``test_mode`` at 1 sets the block up for scan test, and ``scan_en`` then
shifts the chains. With ``test_mode`` at 1 and ``scan_en`` at 0 the register
port and the read address channel work as in functional mode, with two
differences:

* Each reset pin acts on the registers of its domain directly, with no
  synchronizer. The domain is in reset while the pin is low and leaves it at
  the release, so ``m_axi_rready`` rises at the first or second core_clk edge
  after the release, and ``sensor_out`` is 0 up to the second sensor_clk edge and
  follows ``sensor_in`` from the third. A reset needs no clock edge. The
  minimum lengths of section "Resets" still apply.
* Every clock gate is open, so every register behind a gate loads in every
  cycle. Each entry of the read ID table then holds the partition and step of
  the newest read, the one in the AR address register. A response is steered
  by them, and an error response records its own ID in ERR_FIRST with the
  step and row of the read that was in the AR address register at its
  handshake. The pixel sums and the lane pipelines also load in every cycle,
  so spectra are not defined in test mode.

Partition ports
---------------

All partition ports are on core_clk and sit on the south edge. The reset is
already synchronized at the top.

=====================  =====  ======  =====  =========================================================
port                   dir    edge    order  use
=====================  =====  ======  =====  =========================================================
core_clk               in     south   1      core clock
core_rst_n             in     south   1      synchronized core reset, active low
beat_valid             in     south   1      a returned beat this cycle
beat_data[127:0]       in     south   1      eight pixels of one step, pixel k in bits 16k+15:16k
beat_step[7:0]         in     south   1      the beat's step within the group being filled
fill_ready             out    south   1      the fill half is free and holds no beat
spec_valid             out    south   1      spectrum word valid
spec_ready             in     south   1      spectrum word taken
spec_data[31:0]        out    south   1      two adjacent bins, the even bin in bits 15:0
spec_last              out    south   1      last word of a burst
spec_tag[3:0]          out    south   1      pixel within the group (2:0); bit 3 is 0
tbl_write              in     south   1      window table write
tbl_addr[7:0]          in     south   1      window table entry
tbl_data[15:0]         in     south   1      window weight
cfg_zpd_step[7:0]      in     south   1      zero-path step, static while busy
cfg_bin_shift[3:0]     in     south   1      output scale, static while busy
busy                   out    south   1      the partition holds or processes a group
scan_en                in     south   1      scan shift enable
test_mode              in     south   1      test mode
scan_in[3:0]           in     south   1      scan chain inputs
scan_out[3:0]          out    south   1      scan chain outputs
=====================  =====  ======  =====  =========================================================

A beat is taken in every cycle that beat_valid is high. spec_valid, once
high, stays high with spec_data, spec_last and spec_tag stable until
spec_ready. Window writes are applied in any cycle, and the top sends them
only while the block is idle.
