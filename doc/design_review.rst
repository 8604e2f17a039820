Veronica-IFP design review
==========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Every fault that could be shown with a
failing case is listed here with its fix and the test or run that covers it.
Rows P1 to P6 come from a second reading of the plan, made after the first
specification existed and before the lane RTL was written. Rows P7 to P9
were found at the first synthesis, placement and routing. Rows E1 to E6 come
from the review of the spare cells and of the stray-response check, which
release 1.5 (commit 34779ff) made as a metal-only change on the release 1.4
top and which is now part of the RTL. Rows H1 to H8 come from the review of
the hand-off views and of the power recovery of release 2.0, and rows J1 to
J11 from the review of the 140 MHz speed grade and of Magic's full rules for
release 3.0 (J10 and J11 from the Magic runs on release 3.0's layouts). Rows
T1 to T5 come from the review of the derivative in two rows of two (release
3.1) and T6 to T8 from its first layouts. Row V1 was found in release 3.1's register
port after its layouts, row V2 in release 3.2's and row V3 in release 3.3's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - R1
     - Transform banks selected by the low address bit put all four words of
       a two-stage group in one bank. A group then takes eight cycles and the
       pair period grows to 2,694 cycles (754 rows/s). A buffer of one group
       cannot start a group every four cycles either.
     - serious
     - The bank is the exclusive OR of all address bits, so each group splits
       two and two. The engine holds two to three groups in flight.
     - Assertion in the transform engine that no bank is asked for two
       accesses in one cycle. FIGURE frames_per_s of the workload run.
   * - R2
     - A pixel of 0xC000 under a flat window packs to 49,151 and wraps in a
       signed 16-bit word. The first butterfly overflows as well.
     - serious
     - Each pixel's mean is removed and the difference halved before the
       window. Block floating point scales each pass from the range of the
       data.
     - Bench pairs with full-scale frames (0x0000 and 0xFFFF) and alternating
       full-scale samples, checked against the model.
   * - R3
     - A partition can hold three groups. One record of the held group at the
       top labels pixels 4 to 7 of a group with the next group's TUSER.
     - serious
     - A three-entry group and row queue for each partition, popped at the
       group's last burst.
     - TUSER checked on every packet of the workload run.
   * - R4
     - Four 256x32 banks in a row need 1,667 um against a 1,030 um partition
       edge. The window table beside the corner-turn banks leaves 8.7 um of
       halo.
     - serious
     - Each lane's two banks are stacked in its half. The window table stands
       at the centre between the corner-turn banks and the lanes.
     - Floorplan target script in CI (macros inside the core, no overlap,
       orientation R0 or MX, channels). Layout picture.
   * - R5
     - Whole-spectrum grants with one word every two cycles per spectrum hold
       merge port A 2,304 of 2,560 cycles.
     - serious
     - Spectrum words are tagged, the lanes interleave, and the merge grants a
       whole burst of 256 words into a free half at one word a cycle.
     - Merge-port occupancy printed beside frames_per_s in the workload run.
   * - R6
     - After reset both corner-turn halves are free. The gather starts group
       4 on partition 0 while beats of group 0 are outstanding, and a late
       beat lands in the wrong half.
     - serious
     - A group starts only when fill_ready is high and every beat of the
       previous group has landed, and only after the wait that the handover
       model gives.
     - Bench run in which the frame store returns the oldest read last.
       Handover models.
   * - R7
     - A register reset 12 ns into a write clears address and data before the
       core takes the write, so the core writes 0 to address 0.
     - serious
     - Address, data, direction and the core's read data are held in
       registers without reset from the request's rise until the acknowledge
       is seen low.
     - Bench: each reset alone at every cycle of a register transfer.
   * - R8
     - A window write during a load has no defined outcome.
     - serious
     - Table and configuration writes apply only while idle. Others are
       acknowledged, not applied, and set WRITE_IGNORED.
     - Bench: table and configuration writes during a scene, sticky bit read
       back, output unchanged.
   * - R9
     - A DECERR response is processed like data and nothing records it.
     - serious
     - The beat is written as received and its ID freed. A sticky bit, a
       count and the first failing ID, step and row are recorded.
     - Bench: injected SLVERR and DECERR beats, status read back.
   * - R10
     - 64 back-to-back beats for one partition stall its corner-turn read
       for 64 cycles, not one.
     - minor
     - The load stalls as a unit for any length, at worst 256 cycles in a
       pair period, which the schedule allows.
     - Bench: bursts of returns for one partition during its load.
   * - R11
     - The slow-corner read of the 512x64 and two-port 512x32 macros leaves
       0.25 to 0.40 ns for wire and skew with 5% OCV.
     - serious
     - A register at the data pins of every SRAM with no logic between, the
       SRAM clock up to 0.5 ns early, and the registration table's output
       registered before the address arithmetic.
     - Placed timing at the slow corner with OCV, SRAM read paths listed in
       the run record.
   * - R12
     - With a fifth of the cells scan flops, a partition needs about
       1.49 mm2 at 62% against 1.47 mm2 in the outline.
     - serious
     - Utilization counts cell area over the core less macros and halos. The
       outline is set from the first placed utilization, and a miss is
       reported before the lane count changes.
     - Utilization and outline script on the first placed database. The
       die_area_um2 goal of the top.
   * - R13
     - The kit's SRAMs carry Metal4 over much of their footprint, so a count
       of all metal on reserved tracks can never reach zero.
     - serious
     - The free-track rule counts all Metal4 that a chip router sees, the
       SRAMs' own and the abstract's obstruction over their outlines
       included, and the tracks that the SRAMs block stand as an open miss
       with their figures in the integration notes. Up to release 3.1 the
       rule counted only the flow's metal and reported zero.
     - Conformance script on every routed database, seen to fail on a wire
       placed on a reserved track and on a small case with one SRAM.
   * - R14
     - The two-port merge buffer blocks Metal1 to Metal3 over 685 x 220 um,
       where about 300 bits must cross.
     - minor
     - The buses cross on Metal5, in a band kept free of straps over the
       macro.
     - Global-route congestion map of the top in the run record.
   * - P1
     - With a fixed half per stage, the strongest zero-phase interferogram
       gives phase-corrected bins of about 32 counts, and a tenth of that
       signal about 3 counts, close to the rounding error of eight stages.
     - serious
     - Block floating point in both transforms, and bins at a stated output
       scale (DFT / 2^BIN_SHIFT) with saturation.
     - Model accuracy report against a floating-point transform. Bench pairs
       with the strongest and a weak interferogram.
   * - P2
     - Subtracting a constant 32,768 leaves each pixel's own mean, which leaks
       into every bin. A dark pixel gives 84 counts at bin 32 where 0 is
       right.
     - serious
     - Each pixel's sum is accumulated as its beats land, and its mean is
       removed before the window.
     - Bench pair of constant pixels, expected all zero.
   * - P3
     - The zero-path step was not defined, and the 64-point and 256-point
       transforms had different phase origins, so alternate bins came out
       negated.
     - serious
     - Register ZPD_STEP. Step s is written at address (s - z) mod 256 and the
       central copy at (s - z) mod 64. The ramp is loaded centred on z.
     - Bench scene with ZPD_STEP 100 checked against the model.
   * - P4
     - The phase was taken from ramp-weighted samples, so a strong line turns
       the phase of a weak neighbour by about 55 degrees.
     - serious
     - The 64 central samples are copied before the window multiplier.
     - Bench pair with two lines of known amplitude. Model self-check.
   * - P5
     - A core reset during a table read can corrupt the table SRAMs, and a
       user would reuse the tables.
     - serious
     - A core reset leaves both tables undefined and clears their loaded
       bits, and a START is refused until both are loaded again.
     - Bench: START after a core reset refused, then accepted after a reload.
   * - P6
     - A core reset of one core cycle during a read lets the core repeat the
       read while the register side samples it, so the data is a mixture.
     - serious
     - Minimum low times: core_rst_n 160 ns, reg_rst_n 80 ns, sensor_rst_n
       20 ns.
     - Bench: resets at their minimum length at every cycle of a register
       transfer.
   * - P7
     - The top's strip is as high as the merge buffer (220 um) and as wide as
       four partitions, each at least as wide as its 784 um corner-turn
       banks. The top's 8,200 cells then fill about a quarter of the strip,
       against the 62% target.
     - minor
     - None in this floorplan. A narrower strip would need a rotated merge
       buffer, which the plan excludes, or logic moved into the partitions.
       The miss is listed.
     - Floorplan target script in CI (top utilization).
   * - P8
     - The first synthesis of a two-lane partition gave 47,748 cells, and the
       outline for 62% made the block 9.0 mm2, over the 7 mm2 limit. After
       the butterfly was cut, two lanes still needed about 42,000 cells and
       8.3 mm2.
     - serious
     - One lane per partition (22,000 cells, a 5.9 mm2 block), which the
       requirements accept at about half the rate. The two-lane rate of 790
       rows/s is listed as open.
     - Runs record "Lane count". FIGURE frames_per_s of the workload run
       (505) against the specification's 480.
   * - P9
     - With the merge buffer's pins facing north, the band between the
       buffer and the partitions' pin fields needed 921 nets across 437
       tracks at global routing, and the strip could not be routed.
     - serious
     - The buffer is turned to face south (R0) and placed against the
       partitions, and hard placement blockages close the channels between
       partitions. The strip is 84 rows, so the outline is 2.44:1 rather
       than 5:2 (74 rows failed global routing under the buffer).
     - Runs record "ifp_top routing". Detailed routing of the top with no
       router violation.
   * - E1
     - A copy of a beat whose ID is freed at the read data register, one of
       the first mappings, is taken as the response of a new read once the
       allocator issues the freed ID again, which it can do in the next
       cycle; a copy two cycles after the original then writes a bank with
       the old read's data.
     - serious
     - The ID is still freed at the bank write, and a beat is stray if its
       ID is not busy or equals the ID of a beat at the land or free
       register, so copies one, two and three cycles after the original are
       stray (interface specification, section "AXI4 read manager").
     - The stray run of the testbench at both levels (copies one, two and
       three cycles after a beat, and later). The return-path assertion,
       which also requires that a stray beat reaches no partition.
   * - E2
     - The first spare plan at the top (one XOR2 and one NOR2 a group) could
       not carry the two six-bit ID comparisons within reach of the ID table:
       the eight groups within 300 um held 8 XOR2 cells against the 12 that
       the trial mapping needs.
     - serious
     - Two XOR2, two NOR2, two AND2 and three MUX4 cells a group. The trial
       mapping of 73 cells is in the specification, section "Spare cells".
     - The change list of release 1.5 (commit 34779ff, 76 spares, all within
       the plan's reach) and that release's sign-off run of the change.
   * - E3
     - Spare flops with a tied clock would be swapped, stitched and counted
       as flops on no chain: the scan shift simulation counted 3,434 scan
       flops in the partition against 3,404 on its chains.
     - moderate
     - Spare flops are skipped by the stitching, the chain check and the
       scan shift count unless a change list names them. In release 1.5 the
       used one was stitched behind start_refused in metal.
     - make scan-shift and the target script's chain item on the base. On
       the changed layout of release 1.5 (commit 34779ff) both passed, with
       2,644 top flops on chains.
   * - E4
     - A metal-only change that the frozen check passes can still move
       fill below Metal1: drawn anew, the Activ fill shifted 174 boxes,
       because the fill script keeps Activ away from every instance of the
       top cell, vias included.
     - serious
     - The changed GDS takes the base's shapes below Metal1 in the top cell.
       A project script compares every layer below Metal1 of the top and
       the partition's cell whole.
     - scripts/check_base_layers.py, passed on the change of release 1.5
       (commit 34779ff). make base-layers-case shows it failing on one moved
       cell.
   * - E5
     - The output of a spare is open in the base, so the router leaves it no
       access, and the first routing of the change stopped with no access
       point on two spare outputs.
     - moderate
     - The wires of other nets on Metal1 and Metal2 that cross a used spare
       are routed again with the change (64 nets in release 1.5), within the
       frozen check's bound on rerouted nets.
     - The change's routing in release 1.5 (commit 34779ff) with no router
       violation, and the goal on nets_rerouted in that release's sign-off
       configuration of the change.
   * - E6
     - The routed ECO of the base repairs timing by sizing and buffering; run
       on the change, it would add cells that a frozen table keeping only the
       logic would still pass, and the change would no longer be metal-only.
     - serious
     - The change's configuration keeps base_layers, placement, pins, pin
       order and outline with no except list, and its goals bound
       cells_added, cells_removed, cells_resized and cells_moved at 0 and
       nets_rerouted at 500. Timing is met with spare buffers alone. A next
       change keeps this pattern (Metal-only changes, in ``eco/``).
     - The frozen check and goals of the change's sign-off run in release
       1.5 (commit 34779ff), which found no cell changed and 466 nets
       rerouted.
   * - H1
     - The model check compared only each view's worst slack. On release
       1.3's views it passed 12 of 12 while scan inputs read up to 0.060 ns
       and table writes 0.163 ns optimistic through the partition's model,
       on pins that were neither view's worst.
     - serious
     - The check compares the setup and hold of every partition pin and of
       every path group of the top, and fails on any pin more than 0.020 ns
       optimistic.
     - make model-check, seen to fail on the views of releases 1.3 and 1.5
       (checks, section "Model check of the hand-off views").
   * - H2
     - A partition's Liberty model takes the net behind an input pin as one
       capacitance and the net before an output pin as the port buffer's own
       load. With a port buffer 970 um from its pin, hold at scan_in[1]
       read 0.032 ns optimistic, and setup at the spectrum outputs up to
       0.142 ns (release 1.5).
     - serious
     - Every port buffer, inputs and outputs, is placed at its pin after
       global placement.
     - make model-check on the layouts of release 2.0.
   * - H3
     - The target script's chain item followed at most eight repeaters, so a
       layout with more in a row read as a stopped chain.
     - moderate
     - The trace follows any number of buffers and inverters, with a guard
       against loops.
     - make check-targets, with tests/cases/checks/break_chain.tcl cutting a
       chain behind a repeater (checks, section "Floorplan and scan
       targets").
   * - H4
     - Synthesis ties the test enable of the clock gates that it infers to
       a constant net, so in shift mode the gated flops would not shift.
       Tied to test_mode instead, the gates no longer matched the RTL's
       enables with test_mode free, and the sign-off command's register
       proofs failed on 970 partition bits.
     - serious
     - The floorplan stage connects the test enable of every inferred gate
       to scan_en. The RTL's own gates keep test_mode.
     - make scan-shift through every chain of both levels, and the sign-off
       command's equiv and rtl groups (6 of 6 and 7 of 7 on the partition's
       trial layout).
   * - H5
     - buf_2 at the clock tree's leaves left seven clock pins at 340 ps of
       slew, over the 150 ps limit, on a cluster strung along the pins.
     - moderate
     - The tree builder is given a sink slew bound of 150 ps.
     - The sign-off command's clocks group, 10 of 10 in the trial (runs
       record "Power recovery").
   * - H6
     - The clock-layer alignment held a cell where it did not fit, and twice
       that place lay on a fixed spare or off its row, which stopped
       legalization.
     - moderate
     - A cell is held only where it stays in its row and clear of fixed
       cells.
     - The flow's runs of release 2.0 at both levels.
   * - H7
     - An enable on the SRAM read registers cannot be seen by the testbench,
       since the register holds the value the macro holds: the mutant
       '~write' stuck at 1 in read_pending survives.
     - minor
     - None. The bench is locked, and the mutants check passed with the
       survivor (93.3% of 30 at both levels).
     - The mutants group of both levels (listed in the records as a
       surviving mutant).
   * - H8
     - The sign-off command flattens the whole top, partitions included,
       into a 4.7 GB input for Magic, which a run cannot finish.
     - moderate
     - Magic's full rules run on each level's own shapes with the
       partition and the SRAMs as their abstracts.
     - make magic-top and make magic-partition (checks, section "Magic at
       the top"); the representation was replaced for release 3.0 (row
       J9). The failing case itself came from the configuration (row J10):
       the sign-off command's Magic passed release 3.0's top.
   * - J1
     - Release 2.0's layouts miss 140 MHz: sign-off -0.315 ns in the
       partition (spec_ready to open_bursts) and -0.119 ns at the top
       (merge buffer read); on the kit's Liberty the pixel sums miss by
       0.485 ns.
     - major
     - The flow closes at 7.142 ns on the kit's Liberty; no RTL change,
       since every miss is under 7% of the period and comes from sizing,
       wiring or the merge buffer's lead.
     - Sign-off at both grades (runs record "Release 3.0"); make path-
       classes GRADE=_140 (runs record "The 140 MHz grade").
   * - J2
     - The merge buffer's read (6.56 ns from clock to data at slow) needs
       at least 0.34 ns of clock lead at 140 MHz, more than the flow kept
       after routing (0.05 ns).
     - major
     - The merge buffer's read port may lead by up to 0.7 ns, derived
       with its inputs' setup and hold (specification, section "Speed
       grades"); the flow aims within 0.6 ns at global routing.
     - Sign-off slack at 140 MHz; reports/memory_clocks_eco.rpt (0.687 ns
       lead, 3.338 ns setup at its inputs).
   * - J3
     - Timing repair in the clock stage moved the register table's
       capture registers 0.34 ns later, so every choice of its clock
       buffer put it 0.69 to 0.90 ns ahead, past the plan's 0.5 ns.
     - moderate
     - The register table, whose read needs no lead, is not advanced;
       buffers in series were tried and dropped, since sign-off found
       their nets without parasitics.
     - reports/memory_clocks_eco.rpt (0.050 ns behind its capture
       registers).
   * - J4
     - A clock cell that the clock-layer alignment holds could land
       inside a fixed spare's padding, which failed the top's placement
       check after global routing.
     - moderate
     - The held-cell test counts the padding of fixed cells.
     - The flow's placement check at global routing (check_placement
       fails the stage).
   * - J5
     - Hold repair in the routed ECO shifted a clock leaf buffer along
       its row to make room; its upper clock net, whose wires the router
       keeps, stayed open.
     - major
     - The cells on the upper clock nets are locked while the ECO
       repairs.
     - Extraction in the ECO stage fails on an open net (seen on the
       trial); sign-off's parasitics check.
   * - J6
     - The partition view's minimum period counts the setup uncertainty,
       so a view written from one grade's constraints misstates the
       other's (7.071 against 7.087 ns).
     - minor
     - The partition's views are written per grade (views and views_130
       in the build, views and views_140 in the hand-off).
     - Both grades' top sign-off runs (min_period items); make views
       (model check at each grade).
   * - J7
     - A grade's configuration that included the other grade's
       configuration would be held to both grades' limits, since includes
       add up.
     - moderate
     - Each grade's configuration includes its own locked limits and an
       unlocked shared file.
     - Each run's period_core_clk_ns figure (7.692 and 7.142 ns); signoff
       lock.
   * - J8
     - The 140 MHz design file could drift from the 130 MHz one.
     - minor
     - scripts/grade_design.py writes it; CI checks it.
     - CI (grade_design.py --check, seen to fail on a design file with
       target_ns at 7.692).
   * - J9
     - The top's core-grid TopMetal1 straps ran over partitions 1 and 3
       beside the partition's own straps and across its TopMetal1 fill
       (fill spacing on the flat layout); the KLayout decks do not flag
       it, and the own Magic check hid it among 7,000 markers of its LEF
       abstracts.
     - major
     - The straps stop 3.2 um short of each partition and the vias over a
       partition that land on no pin are removed; the own Magic check
       reads cuts of the real GDS shapes instead of LEF abstracts and
       names every marker.
     - make magic-partition and make magic-top on planted copies of
       release 3.0's layouts (checks, section "Magic at the top"); the
       sign-off command's Magic at the partition on release 2.0 (0
       markers).
   * - J10
     - Up to release 2.0 the top's sign-off configuration named no passing
       run of the partition on the same GDS, so the sign-off command did not
       take the partition as a black box and gave Magic the whole die
       flattened (4.7 GB), which no run could finish. The row in
       signoff/pending blamed the command (tool:).
     - moderate
     - Release 3.0's configurations name the partition's run of the same
       GDS (report in the partition's macro entry). The row was closed when
       the run was tried again.
     - The sign-off command's Magic at the top on release 3.0
       (signoff/ifp_top_magic.toml, PASS, 7,378 s; runs record "Magic on
       release 3.0").
   * - J11
     - The kit's Magic rules apply V1.c1 inside the kit's SRAM marker layer,
       where the kit's KLayout rules do not; the own Magic check at the top,
       which reads the two-port SRAM's real shapes near the top's own,
       reports 28,692 V1.c1 markers on the SRAM's bitcell tap cells.
     - minor
     - None in the design: the markers lie on the kit's shapes and touch
       none of the top's. They stand listed with a tool: reason and the
       evidence; the report counts each rule's markers inside the SRAM
       marker, as information only.
     - make magic-kit-sram (the kit's deck: no marker on the SRAM as drawn,
       62,976 V1.c1 without its SRAM marker, each of the 28,692 matched;
       seen to fail on markers moved 0.3 um); make magic-top.
   * - T1
     - The target script counted the channels' placement blockages as free
       area. In the derivative the two channel columns add about 56,000 um2,
       so 62% by that measure fills the rows that cells can use to about
       71%, above the flow's placement density. A die bound of 5.56 mm2 drawn
       from 277,121 um2 fitted neither measure.
     - serious
     - Utilization is taken over the rows' outline less the macros with
       their halos and the hard placement blockages, found by query, at
       every level, and the block's figures are restated (top 26.5% placed,
       28.3% and 26.6% routed with and without spares; partition
       unchanged). The die bound is 5,600,000 um2.
     - The target script's utilization item on the derivative and the
       block, seen to fail on a partition with a hard blockage added
       (tests/cases/checks/edit_def.py); the derivative's trial table
       (specification, section "Derivative outline").
   * - T2
     - The die bound was set before any layout showed that the strip
       routes; in the block no strip below 84 rows routed across the merge
       buffer's span.
     - serious
     - Trial layouts at 88, 90, 91, 92 and 93 rows came before the
       specification's section was final. 91 rows left 20 violations after
       detailed routing; 90, 92 and 93 rows routed clean, and 92 rows sit in
       the middle of the 62% to 65% band.
     - The trial table (specification, section "Derivative outline"); the
       derivative's sign-off routing check at both grades.
   * - T3
     - The block's grid script keeps each TopMetal1 strap only south of the
       last partition that it overlaps, which in two rows would run a strap
       over a south-row partition's fill or delete it from the strip. The
       feed-point script read the block's folders by fixed path.
     - serious
     - The derivative has its own power and route files; its straps over
       the partitions' columns stay in the strip and stop 3.2 um short of
       both rows, found by query. Every script that reads a level's files
       takes the level.
     - The derivative's grid and IR drop checks at sign-off; make
       ir-sources, which finds the derivative's feed points in its own DEF.
   * - T4
     - The interface put the stream, register port, clock, reset and scan
       on the south edge, and the target script chose the port table and
       chain count by the level's name.
     - serious
     - The interface gains the derivative's port table; the target script
       takes the table, the chain count and the east-edge rule from the
       level's setup.
     - The target script on the derivative: 670 pins in the table's edges
       and groups, 20 chains; seen to fail on a pin moved to the north edge.
   * - T5
     - With the two derivative limits locked and not yet in the repository,
       every CI run failed the lock.
     - minor
     - Copying the limits in was the job's first commit.
     - CI on the first landing of the derivative.
   * - T6
     - In the first layout of the derivative the supply was in three pieces
       for each net: the rows' TopMetal2 straps met the strip's grid nowhere,
       since the TopMetal1 straps were cut out of the channels as well (the
       sign-off grid, IR drop and LVS checks failed).
     - serious
     - One TopMetal1 strap of each net runs along each channel, as in the
       block, and the rows left in the channels are removed.
     - The derivative's grid, IR drop and LVS checks at sign-off.
   * - T7
     - Over the mirrored south row the grid put VDD where the block puts VSS
       on the partition, so the partition's committed feed points did not
       hold for two of the four partitions.
     - moderate
     - The straps start with VDD at the south row's places, and those over
       the north row move onto the block's places for their own net.
     - make ir-sources, which finds all four partitions fed at the
       partition's committed points.
   * - T8
     - Two clock cells that the Metal4 alignment held in place in the same
       round were set onto each other, and global routing stopped at the
       placement check.
     - minor
     - A held cell is kept off every cell held before it in the round, and
       off its padding.
     - The derivative's flow through global routing; the block's layouts
       rebuilt byte for byte.
   * - V1
     - A core reset cleared the register side's acknowledge synchronizer
       through a reset synchronizer on reg_clk with asynchronous assertion,
       while request, reg_ack and reg_rdata, which sample its output, have
       no core reset. A core reset at the reg_clk edge that completes an
       access could leave reg_ack high with the request pending, answer the
       next access with the old one's data, or load a mixture into
       reg_rdata.
     - serious
     - Only the port's reset clears the acknowledge synchronizer. The core's
       read data has no reset, and the core raises the acknowledge one cycle
       after it loads that data. An access already acknowledged is answered
       in the reset's first three reg_clk cycles.
     - make regport-reset (passes), make regport-reset-selftest (the port
       of release 3.1 fails), the sign-off command's crossing check.
   * - V2
     - The core's read data, which has no reset, loaded under request &&
       !served, the request synchronizer's output and a flop of the core,
       both cleared by the core reset at slightly different moments. With a
       served read waiting for its answer, a core_clk edge between the two
       clears reloaded the read data from registers that the reset was
       clearing, and the read was answered during the reset with that value.
       The hold registers on reg_clk loaded under four flops that the port
       reset clears.
     - serious
     - The read data loads under read_load, one register that a core reset
       can only lower, and the acknowledge rises a cycle after the load. The
       hold registers load under the port's idle register with reg_req and
       the acknowledge's synchronizer.
     - make regport-reset (passes), make regport-reset-core-selftest (the
       port of release 3.2 fails), make regport-reset-selftest (the port of
       release 3.1 fails). No test skews the port reset's assertion.
   * - V3
     - The core raised the acknowledge as served && !read_load, two flops
       that the core reset clears. A read held through one core reset and
       served after it sets the phase of its load edge against reg_clk. A
       second core reset that reached read_load just before that edge, and
       served and the acknowledge just after it, raised the acknowledge for
       the moment between. A reg_clk edge inside that pulse answered the
       read at the reset's third reg_clk edge with the previous read's data.
     - serious
     - The acknowledge rises from ready, one register that the load or the
       write sets for a cycle, and holds while the request is high, so no
       register that a core reset clears can raise it. The port side's
       request and hold registers take the acknowledge's synchronizer
       inverted, which is low whenever the port is idle, because the port
       reset's minimum length covers the acknowledge falling.
     - make regport-reset (passes), make regport-reset-two-resets-selftest
       (the port of release 3.3 fails). The port side rests on reasoning.
