module ifp_top_tb;
  import ifp_tb_pkg::*;

  // clocks, which stop low while clocks_run is 0
  real core_period = 7.692;
  logic core_clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic reg_clk = 1'b0;
  bit clocks_run = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.692;
    forever begin
      #(core_period / 2.0);
      if (clocks_run || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #5.0;
      if (clocks_run || sensor_clk) sensor_clk = ~sensor_clk;
    end
  end

  initial begin
    #2.9;
    forever begin
      #20.0;
      if (clocks_run || reg_clk) reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ports
  logic core_rst_n = 1'b1;
  logic sensor_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic [31:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [5:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic [63:0]  m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [131:0] sensor_in;
  logic [131:0] sensor_out;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_out;

  ifp_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sensor_clk    (sensor_clk),
    .sensor_rst_n  (sensor_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .sensor_in     (sensor_in),
    .sensor_out    (sensor_out),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  ifp_frame_store u_store (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .araddr  (m_axi_araddr),
    .arid    (m_axi_arid),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rid     (m_axi_rid),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  ifp_stream_checker u_stream (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (m_axis_tdata),
    .tuser  (m_axis_tuser),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  ifp_reg_driver u_reg (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  ifp_sensor_checker u_sensor (
    .sensor_clk   (sensor_clk),
    .sensor_rst_n (sensor_rst_n),
    .sensor_in    (sensor_in),
    .sensor_out   (sensor_out)
  );

  // test data for the table loads
  logic [15:0] registration [STEPS];
  logic [15:0] window_z128 [STEPS];
  logic [15:0] window_z100 [STEPS];

  initial begin
    $readmemh("tests/cases/registration.hex", registration);
    $readmemh("tests/cases/window.hex", window_z128);
    $readmemh("tests/cases/window_z100.hex", window_z100);
  end

  logic [15:0] unlisted_address [6] = '{16'h0028, 16'h0100, 16'h03FC, 16'h0C00, 16'h1000, 16'hFFFC};

  // register access
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    u_reg.access(1'b1, address, data, ignored, completed);
    if (!completed) fail($sformatf("write to 0x%04x abandoned", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    u_reg.access(1'b0, address, '0, data, completed);
    if (!completed) fail($sformatf("read of 0x%04x abandoned", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s (0x%04x) reads 0x%08x, expected 0x%08x", name, address, data, expected));
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string when);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS 0x%08x %s, expected 0x%08x under mask 0x%08x", data, when, expected, mask));
    end
  endtask

  task automatic expect_reset_values(input string when);
    expect_register(ADDR_ID, ID_VALUE, {"ID ", when});
    expect_register(ADDR_CTRL, 32'd0, {"CTRL ", when});
    expect_register(ADDR_STATUS, 32'd0, {"STATUS ", when});
    expect_register(ADDR_FRAME_BASE, 32'd0, {"FRAME_BASE ", when});
    expect_register(ADDR_ROW_COUNT, 32'd0, {"ROW_COUNT ", when});
    expect_register(ADDR_ZPD_STEP, 32'd128, {"ZPD_STEP ", when});
    expect_register(ADDR_BIN_SHIFT, 32'd4, {"BIN_SHIFT ", when});
    expect_register(ADDR_ROW, 32'd0, {"ROW ", when});
    expect_register(ADDR_ERR_COUNT, 32'd0, {"ERR_COUNT ", when});
    expect_register(ADDR_ERR_FIRST, 32'd0, {"ERR_FIRST ", when});
  endtask

  task automatic load_tables(input int set);
    for (int step = 0; step < STEPS; step++) begin
      write_register(ADDR_REG_TABLE + 16'(4 * step), {16'd0, registration[step]});
    end
    for (int step = 0; step < STEPS; step++) begin
      write_register(ADDR_WINDOW + 16'(4 * step), {16'd0, (set == SET_Z100_S2) ? window_z100[step] : window_z128[step]});
    end
  endtask

  task automatic configure(input logic [31:0] base, input int rows, input int zpd_step, input int bin_shift);
    write_register(ADDR_FRAME_BASE, base);
    write_register(ADDR_ROW_COUNT, 32'(rows));
    write_register(ADDR_ZPD_STEP, 32'(zpd_step));
    write_register(ADDR_BIN_SHIFT, 32'(bin_shift));
  endtask

  task automatic start_scene(input int set, input logic [31:0] base, input int rows);
    logic [31:0] status;
    u_store.new_scene(base, rows);
    u_stream.new_scene(set, rows);
    write_register(ADDR_CTRL, 32'd1);
    read_register(ADDR_STATUS, status);
    if (!status[STATUS_RUNNING] || status[STATUS_START_REFUSED]) begin
      fail($sformatf("STATUS 0x%08x after START, expected RUNNING", status));
    end
  endtask

  task automatic wait_idle(input longint limit);
    logic [31:0] status;
    longint deadline;
    deadline = core_cycle + limit;
    forever begin
      #5000;
      read_register(ADDR_STATUS, status);
      if (!status[STATUS_RUNNING] && !status[STATUS_BUSY]) break;
      if (core_cycle > deadline) begin
        fail($sformatf("scene still running after %0d cycles (STATUS 0x%08x)", limit, status));
        break;
      end
    end
  endtask

  task automatic wait_groups(input int row, input int groups, input longint limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (u_stream.missing(row, groups) != 0) begin
      repeat (64) @(posedge core_clk);
      if (core_cycle > deadline) begin
        fail($sformatf("%0d packets of groups 0 to %0d of row %0d missing after %0d cycles",
                       u_stream.missing(row, groups), groups - 1, row, limit));
        break;
      end
    end
  endtask

  // resets
  task automatic pulse_core_reset(input real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_sensor_reset(input real length);
    sensor_rst_n = 1'b0;
    #(length);
    sensor_rst_n = 1'b1;
  endtask

  // all three together at their minimum lengths, from whatever state the simulator
  // starts in, asserted before the first clock edge
  task automatic power_up();
    fork
      pulse_core_reset(160.0);
      pulse_reg_reset(80.0);
      pulse_sensor_reset(20.0);
    join
    expect_register(ADDR_ID, ID_VALUE, "ID in the first access after power-up");
  endtask

  // scenes
  task automatic run_workload();
    logic [31:0] data;
    longint start_cycle, row_cycles, slowest;
    real rows_per_s, occupancy;

    power_up();
    u_store.latency_min = 4;
    u_store.latency_max = 160;
    u_store.arready_percent = 90;
    load_tables(SET_Z128_S4);
    configure(32'h3F10_0040, 2, 128, 4);
    start_cycle = core_cycle;
    start_scene(SET_Z128_S4, 32'h3F10_0040, 2);

    // all of row 0, and the first two groups of every partition in row 1
    wait_groups(0, GROUPS, 400000);
    wait_groups(1, 8, 60000);
    if (u_stream.bad_packets != 0) fail($sformatf("%0d packets differ", u_stream.bad_packets));
    expect_status(32'd1 << STATUS_RUNNING | 32'd1 << STATUS_BUSY | 32'd1 << STATUS_REG_TABLE_LOADED |
                  32'd1 << STATUS_WINDOW_LOADED, 32'hFFFF_FFFF, "in the second row");
    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT in the second row");
    read_register(ADDR_ROW, data);
    if (data !== 32'd1) fail($sformatf("ROW reads %0d while row 1 is gathered", data));

    // a group and the same group one row later are 32 group periods of its partition
    // apart; groups 4 to 7 are the first that meet a full pipeline
    slowest = 0;
    for (int group = 4; group < 8; group++) begin
      row_cycles = u_stream.group_last_cycle[GROUPS + group] - u_stream.group_last_cycle[group];
      $display("group %0d: row 1 %0d cycles after row 0", group, row_cycles);
      if (row_cycles > slowest) slowest = row_cycles;
    end
    rows_per_s = 130.0e6 / real'(slowest);
    occupancy = 100.0 * 2.0 * real'(u_stream.beats) / real'(u_stream.last_cycle - u_stream.first_cycle + 1);
    $display("first packet at cycle %0d, last of row 0 at %0d", u_stream.first_cycle, u_stream.row_last_cycle[0]);
    $display("FIGURE frames_per_s %0d", int'(rows_per_s));
    $display("FIGURE merge_port_occupancy_pct %0.1f", occupancy);
    $display("FIGURE cycles %0d", u_stream.last_cycle - start_cycle);
    $display("FIGURE scene_start_ns %0d", longint'(real'(start_cycle) * core_period));
    $display("FIGURE scene_end_ns %0d", longint'(real'(u_stream.last_cycle) * core_period));
    $display("frame store: at most %0d reads outstanding", u_store.max_outstanding);
    if (rows_per_s < 480.0) fail($sformatf("%0.1f rows per second, below 480", rows_per_s));
    pulse_core_reset(160.0);
    expect_reset_values("after the workload");
  endtask

  task automatic run_registers();
    logic [31:0] data;

    power_up();

    // reset values and plain access
    expect_reset_values("after power-up");
    for (int step = 0; step < STEPS; step += 85) begin
      expect_register(ADDR_REG_TABLE + 16'(4 * step), 32'd0, "REG_TABLE entry");
      expect_register(ADDR_WINDOW + 16'(4 * step), 32'd0, "WINDOW entry");
    end
    foreach (unlisted_address[index]) begin
      write_register(unlisted_address[index], 32'hFFFF_FFFF);
      expect_register(unlisted_address[index], 32'd0, "unlisted address");
    end
    expect_register(ADDR_STATUS, 32'd0, "STATUS after writes to unlisted addresses");

    write_register(ADDR_FRAME_BASE, 32'hFFFF_FFFF);
    expect_register(ADDR_FRAME_BASE, 32'hFFFF_FFFF, "FRAME_BASE");
    write_register(ADDR_FRAME_BASE, 32'hA5C3_5A3C);
    expect_register(ADDR_FRAME_BASE, 32'hA5C3_5A3C, "FRAME_BASE");
    write_register(ADDR_ROW_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_ROW_COUNT, 32'h0000_FFFF, "ROW_COUNT");
    write_register(ADDR_ZPD_STEP, 32'hFFFF_FF5A);
    expect_register(ADDR_ZPD_STEP, 32'h0000_005A, "ZPD_STEP");
    write_register(ADDR_BIN_SHIFT, 32'hFFFF_FFF9);
    expect_register(ADDR_BIN_SHIFT, 32'h0000_0009, "BIN_SHIFT");

    // bits 1:0 of the address are ignored
    write_register(ADDR_FRAME_BASE + 16'd3, 32'h0123_4567);
    expect_register(ADDR_FRAME_BASE + 16'd1, 32'h0123_4567, "FRAME_BASE at byte offset 1");
    expect_register(ADDR_ID + 16'd2, ID_VALUE, "ID at byte offset 2");

    // read-only registers ignore writes and set no status bit
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_ROW, 32'hFFFF_FFFF);
    write_register(ADDR_ERR_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_ERR_FIRST, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_ROW, 32'd0, "ROW after a write");
    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after a write");
    expect_register(ADDR_ERR_FIRST, 32'd0, "ERR_FIRST after a write");
    expect_register(ADDR_STATUS, 32'd0, "STATUS after writes to read-only registers");

    // refusals before the tables are loaded, and the sticky bit
    write_register(ADDR_ROW_COUNT, 32'd1);
    write_register(ADDR_CTRL, 32'd1);
    expect_status(32'd1 << STATUS_START_REFUSED, 32'hFFFF_FFFF, "after START with no table loaded");
    write_register(ADDR_STATUS, 32'h0000_00FF);
    expect_status(32'd1 << STATUS_START_REFUSED, 32'hFFFF_FFFF, "after writing 1 to bits 7:0");
    write_register(ADDR_STATUS, 32'd1 << STATUS_START_REFUSED);
    expect_status(32'd0, 32'hFFFF_FFFF, "after clearing START_REFUSED");

    for (int step = 0; step < STEPS; step++) begin
      write_register(ADDR_REG_TABLE + 16'(4 * step), {16'd0, registration[step]});
      if (step == 254) expect_status(32'd0, 32'hFFFF_FFFF, "with REG_TABLE loaded to entry 254");
    end
    expect_status(32'd1 << STATUS_REG_TABLE_LOADED, 32'hFFFF_FFFF, "with REG_TABLE loaded");
    write_register(ADDR_CTRL, 32'd1);
    expect_status(32'd1 << STATUS_REG_TABLE_LOADED | 32'd1 << STATUS_START_REFUSED, 32'hFFFF_FFFF,
                  "after START with the window not loaded");
    for (int step = 0; step < STEPS; step++) begin
      write_register(ADDR_WINDOW + 16'(4 * step), {16'd0, window_z128[step]});
      if (step == 254) expect_status(32'd0, 32'd1 << STATUS_WINDOW_LOADED, "with WINDOW loaded to entry 254");
    end
    write_register(ADDR_STATUS, 32'd1 << STATUS_START_REFUSED);
    expect_status(32'd1 << STATUS_REG_TABLE_LOADED | 32'd1 << STATUS_WINDOW_LOADED, 32'hFFFF_FFFF,
                  "with both tables loaded");
    expect_register(ADDR_REG_TABLE + 16'd4, 32'd0, "REG_TABLE entry 1 after the load");
    expect_register(ADDR_WINDOW + 16'd512, 32'd0, "WINDOW entry 128 after the load");
    write_register(ADDR_ROW_COUNT, 32'd0);
    write_register(ADDR_CTRL, 32'd1);
    expect_status(32'd1 << STATUS_START_REFUSED, 32'd1 << STATUS_START_REFUSED | 32'd1 << STATUS_RUNNING,
                  "after START with ROW_COUNT 0");
    write_register(ADDR_STATUS, 32'd1 << STATUS_START_REFUSED);

    // idle-only writes during a scene, which also runs the BIN_SHIFT 0 spectra
    configure(32'h0000_2000, 1, 128, 0);
    start_scene(SET_Z128_S0, 32'h0000_2000, 1);
    write_register(ADDR_CTRL, 32'd1);
    expect_status(32'd1 << STATUS_RUNNING | 32'd1 << STATUS_START_REFUSED,
                  32'd1 << STATUS_RUNNING | 32'd1 << STATUS_START_REFUSED | 32'd1 << STATUS_WRITE_IGNORED,
                  "after START while running");
    write_register(ADDR_STATUS, 32'd1 << STATUS_START_REFUSED);
    ignored_write(ADDR_WINDOW + 16'(4 * 17), 32'h0000_FFFF, "WINDOW entry 17");
    ignored_write(ADDR_REG_TABLE + 16'(4 * 17), 32'h0000_0777, "REG_TABLE entry 17");
    ignored_write(ADDR_FRAME_BASE, 32'h7000_0000, "FRAME_BASE");
    ignored_write(ADDR_ROW_COUNT, 32'd3, "ROW_COUNT");
    ignored_write(ADDR_ZPD_STEP, 32'd100, "ZPD_STEP");
    ignored_write(ADDR_BIN_SHIFT, 32'd4, "BIN_SHIFT");
    expect_register(ADDR_FRAME_BASE, 32'h0000_2000, "FRAME_BASE after an ignored write");
    expect_register(ADDR_ROW_COUNT, 32'd1, "ROW_COUNT after an ignored write");
    expect_register(ADDR_ZPD_STEP, 32'd128, "ZPD_STEP after an ignored write");
    expect_register(ADDR_BIN_SHIFT, 32'd0, "BIN_SHIFT after an ignored write");
    expect_register(ADDR_CTRL, 32'd0, "CTRL during a scene");
    expect_status(32'd1 << STATUS_RUNNING | 32'd1 << STATUS_REG_TABLE_LOADED | 32'd1 << STATUS_WINDOW_LOADED,
                  32'hFFFF_FFFF & ~(32'd1 << STATUS_BUSY), "during the scene after the ignored writes");
    expect_status(32'd1 << STATUS_BUSY, 32'd1 << STATUS_BUSY, "while groups are in the partitions");
    read_register(ADDR_ROW, data);
    if (data != 0) fail($sformatf("ROW reads %0d in a one-row scene", data));

    // groups gathered after the ignored writes show the original tables and settings
    wait_groups(0, 8, 60000);
    if (u_stream.bad_packets != 0) fail($sformatf("%0d packets differ after the ignored writes", u_stream.bad_packets));

    // a core reset ends the scene and unloads the tables
    pulse_core_reset(200.0);
    expect_reset_values("after a core reset in a scene");
    write_register(ADDR_ROW_COUNT, 32'd1);
    write_register(ADDR_CTRL, 32'd1);
    expect_status(32'd1 << STATUS_START_REFUSED, 32'hFFFF_FFFF, "after START following a core reset");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_status(32'd0, 32'hFFFF_FFFF, "after writing all ones");
  endtask

  task automatic ignored_write(input logic [15:0] address, input logic [31:0] data, input string name);
    write_register(address, data);
    expect_status(32'd1 << STATUS_WRITE_IGNORED, 32'd1 << STATUS_WRITE_IGNORED,
                  {"after a write to ", name, " during a scene"});
    write_register(ADDR_STATUS, 32'd1 << STATUS_WRITE_IGNORED);
    expect_status(32'd0, 32'd1 << STATUS_WRITE_IGNORED, {"after clearing WRITE_IGNORED (", name, ")"});
  endtask

  task automatic wait_returns(input int count);
    while (u_store.return_number < count) @(posedge core_clk);
    repeat (16) @(posedge core_clk);
  endtask

  task automatic expect_errors(input int count, input string when);
    logic [31:0] expected_first;
    expected_first = {16'(u_store.first_error_row), 8'(u_store.first_error_step), 2'b00, u_store.first_error_id};
    expect_status(32'd1 << STATUS_AXI_ERROR, 32'd1 << STATUS_AXI_ERROR, when);
    expect_register(ADDR_ERR_COUNT, 32'(count), {"ERR_COUNT ", when});
    expect_register(ADDR_ERR_FIRST, expected_first, {"ERR_FIRST ", when});
  endtask

  task automatic error_meets_clear(input int offset);
    logic [31:0] status, count, first;
    bit completed;

    u_store.inject_from_cycle = core_cycle;
    while (u_store.inject_from_cycle >= 0) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    fork
      u_reg.access(1'b1, ADDR_STATUS, 32'd1 << STATUS_AXI_ERROR, status, completed);
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge core_clk);
        u_store.inject_from_cycle = core_cycle;
      end
    join
    while (u_store.inject_from_cycle >= 0) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    read_register(ADDR_STATUS, status);
    read_register(ADDR_ERR_COUNT, count);
    read_register(ADDR_ERR_FIRST, first);

    // either the error came before the clear and is gone, or it is recorded afresh
    if (status[STATUS_AXI_ERROR]) begin
      if (count !== 32'd1 || first !== {16'(u_store.last_error_row), 8'(u_store.last_error_step), 2'b00,
                                        u_store.last_error_id}) begin
        fail($sformatf("error %0d cycles into a clear of AXI_ERROR: ERR_COUNT %0d ERR_FIRST 0x%08x", offset,
                       count, first));
      end
    end else if (count !== 32'd0) begin
      fail($sformatf("AXI_ERROR clear but ERR_COUNT %0d, error %0d cycles into the clear", count, offset));
    end
  endtask


  task automatic run_traffic();
    longint burst_end;

    power_up();
    load_tables(SET_Z128_S4);
    configure(32'hF000_0000, 1, 128, 4);

    // the oldest read comes back last, first for group 0 while group 4 waits on it;
    // a latency above 64 cycles keeps every free ID in use, so all of them cycle
    u_store.mode = MODE_HOLD_OLDEST;
    u_store.latency_min = 70;
    u_store.latency_max = 120;
    u_store.hold_interval = 1000;
    u_store.add_error(40, 2'b10);
    u_store.add_error(41, 2'b11);
    u_store.add_error(300, 2'b10);
    u_store.add_error(700, 2'b11);
    u_store.add_error(701, 2'b10);
    start_scene(SET_Z128_S4, 32'hF000_0000, 1);

    // error responses are counted, and the first is kept
    wait_returns(45);
    expect_errors(2, "after two error responses");
    wait_returns(1000);
    expect_errors(5, "after five error responses");
    write_register(ADDR_STATUS, 32'd1 << STATUS_AXI_ERROR);
    expect_status(32'd0, 32'd1 << STATUS_AXI_ERROR, "after clearing AXI_ERROR");
    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after clearing AXI_ERROR");
    u_store.clear_errors();
    u_store.add_error(1800, 2'b11);
    u_store.add_error(2500, 2'b10);
    wait_returns(2600);
    expect_errors(2, "after two more error responses");

    while (u_store.issued < 13 * STEPS) @(posedge core_clk);
    if (u_store.holds_done < 2 || u_store.hold_fewest_ids < IDS - 1) begin
      fail($sformatf("%0d held reads returned, fewest IDs reused while one was held %0d",
                     u_store.holds_done, u_store.hold_fewest_ids));
    end

    // an error response near the write that clears AXI_ERROR, over the cycles of the access
    u_store.mode = MODE_RANDOM;
    u_store.latency_min = 1;
    u_store.latency_max = 40;
    for (int offset = 0; offset < 64; offset += 3) begin
      error_meets_clear(offset);
    end

    // back-to-back returns, one partition at a time, while its lanes load
    u_store.mode = MODE_BURST;
    burst_end = u_store.issued + 6 * STEPS;
    while (u_store.issued < burst_end) @(posedge core_clk);
    if (u_store.bursts_done == 0) fail("no burst of back-to-back returns");
    $display("frame store: %0d bursts of back-to-back returns", u_store.bursts_done);

    // random back-pressure on the stream
    u_store.mode = MODE_RANDOM;
    u_stream.ready_mode = READY_RANDOM;
    u_stream.ready_percent = 40;
    wait_groups(0, 24, 120000);
    if (u_stream.bad_packets != 0) fail($sformatf("%0d packets differ", u_stream.bad_packets));
    expect_status(32'd1 << STATUS_RUNNING, 32'd1 << STATUS_RUNNING, "after the error responses");
    pulse_core_reset(160.0);
    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after a core reset");
    expect_register(ADDR_ERR_FIRST, 32'd0, "ERR_FIRST after a core reset");
  endtask

  // a write or read meeting a core reset at a given offset from reg_req rising
  task automatic core_reset_during_access(input real offset);
    logic [31:0] data;
    bit completed;

    fork
      u_reg.access(1'b1, ADDR_FRAME_BASE, 32'hA5C3_5A3C, data, completed);
      begin
        @(posedge reg_req);
        #(offset);
        pulse_core_reset(160.0);
      end
    join
    if (!completed) fail($sformatf("write met by a core reset at %0.1f ns not completed", offset));
    read_register(ADDR_FRAME_BASE, data);
    if (data !== 32'd0 && data !== 32'hA5C3_5A3C) begin
      fail($sformatf("FRAME_BASE 0x%08x after a write met by a core reset at %0.1f ns", data, offset));
    end
    expect_register(ADDR_ROW_COUNT, 32'd0, "ROW_COUNT after a write met by a core reset");
    expect_register(ADDR_ZPD_STEP, 32'd128, "ZPD_STEP after a write met by a core reset");

    write_register(ADDR_FRAME_BASE, 32'h5A3C_A5C3);
    fork
      u_reg.access(1'b0, ADDR_FRAME_BASE, '0, data, completed);
      begin
        @(posedge reg_req);
        #(offset);
        pulse_core_reset(160.0);
      end
    join
    if (!completed) fail($sformatf("read met by a core reset at %0.1f ns not completed", offset));
    if (data !== 32'd0 && data !== 32'h5A3C_A5C3) begin
      fail($sformatf("read of FRAME_BASE met by a core reset at %0.1f ns gives 0x%08x", offset, data));
    end
  endtask

  // the same with a register port reset, which may abandon the access
  task automatic reg_reset_during_access(input real offset);
    logic [31:0] data;
    bit completed;

    fork
      u_reg.access(1'b1, ADDR_FRAME_BASE, 32'hEDCB_A987, data, completed);
      begin
        @(posedge reg_req);
        #(offset);
        pulse_reg_reset(80.0);
      end
    join
    read_register(ADDR_FRAME_BASE, data);
    if (data !== 32'h1234_5678 && data !== 32'hEDCB_A987) begin
      fail($sformatf("FRAME_BASE 0x%08x after a write met by a port reset at %0.1f ns", data, offset));
    end else if (completed && data !== 32'hEDCB_A987) begin
      fail($sformatf("acknowledged write met by a port reset at %0.1f ns not applied", offset));
    end
    expect_register(ADDR_ROW_COUNT, 32'h0000_1234, "ROW_COUNT after a write met by a port reset");
    expect_register(ADDR_ZPD_STEP, 32'h0000_005A, "ZPD_STEP after a write met by a port reset");
    expect_register(ADDR_BIN_SHIFT, 32'h0000_0009, "BIN_SHIFT after a write met by a port reset");

    write_register(ADDR_FRAME_BASE, 32'h1234_5678);
    fork
      u_reg.access(1'b0, ADDR_FRAME_BASE, '0, data, completed);
      begin
        @(posedge reg_req);
        #(offset);
        pulse_reg_reset(80.0);
      end
    join
    if (completed && data !== 32'h1234_5678) begin
      fail($sformatf("read met by a port reset at %0.1f ns gives 0x%08x", offset, data));
    end
    expect_register(ADDR_FRAME_BASE, 32'h1234_5678, "FRAME_BASE read after a port reset");
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit completed;

    power_up();
    load_tables(SET_Z128_S4);
    configure(32'h0001_0000, 1, 128, 4);
    start_scene(SET_Z128_S4, 32'h0001_0000, 1);
    wait_groups(0, 1, 40000);

    // sensor and register port resets alone, with the scene running
    #7.3;
    pulse_sensor_reset(20.0);
    fork
      u_reg.access(1'b0, ADDR_STATUS, '0, data, completed);
      begin
        @(posedge reg_req);
        #47.0;
        pulse_reg_reset(80.0);
      end
    join
    expect_register(ADDR_ID, ID_VALUE, "ID in the first access after a port reset");
    expect_register(ADDR_ZPD_STEP, 32'd128, "ZPD_STEP after a port reset");
    wait_groups(0, 4, 40000);
    if (u_stream.bad_packets != 0) fail("packets differ after the sensor and port resets");

    // core reset alone with beats in flight, in the middle of a packet
    while (u_stream.beat != 16) @(posedge core_clk);
    #1.9;
    pulse_core_reset(160.0);
    if (u_stream.aborted != 1) fail($sformatf("%0d packets cut by the core reset, expected 1", u_stream.aborted));
    expect_reset_values("in the first access after a core reset in a scene");
    write_register(ADDR_ROW_COUNT, 32'd1);
    write_register(ADDR_CTRL, 32'd1);
    expect_status(32'd1 << STATUS_START_REFUSED, 32'hFFFF_FFFF, "after START before the tables are reloaded");
    write_register(ADDR_STATUS, 32'd1 << STATUS_START_REFUSED);

    // the tables are reloaded and a new scene runs clean, in the second configuration
    load_tables(SET_Z100_S2);
    configure(32'h0002_0000, 1, 100, 2);
    start_scene(SET_Z100_S2, 32'h0002_0000, 1);
    wait_groups(0, 8, 40000);
    if (u_stream.bad_packets != 0) fail("packets differ in the scene after a core reset");
    pulse_core_reset(160.0);

    // each reset at every reg_clk cycle offset of a register access
    for (int cycle = 0; cycle < 13; cycle++) begin
      core_reset_during_access(40.0 * cycle + 27.0);
    end
    write_register(ADDR_ROW_COUNT, 32'h1234);
    write_register(ADDR_ZPD_STEP, 32'h5A);
    write_register(ADDR_BIN_SHIFT, 32'h9);
    write_register(ADDR_FRAME_BASE, 32'h1234_5678);
    for (int cycle = 0; cycle < 13; cycle++) begin
      reg_reset_during_access(40.0 * cycle + 7.0);
    end

    // a request held high across the release of the port reset is served
    u_reg.hold_request_in_reset = 1;
    fork
      pulse_reg_reset(80.0);
      begin
        #30.0;
        u_reg.access(1'b1, ADDR_ROW_COUNT, 32'd7, data, completed);
      end
    join
    u_reg.hold_request_in_reset = 0;
    if (!completed) fail("request held across the port reset release not served");
    expect_register(ADDR_ROW_COUNT, 32'd7, "ROW_COUNT written by a request held across the port reset");

    // all three at their minimum lengths together
    #11.7;
    fork
      pulse_core_reset(160.0);
      pulse_reg_reset(80.0);
      pulse_sensor_reset(20.0);
    join
    expect_reset_values("after all three resets together");
    repeat (20) @(posedge sensor_clk);
  endtask



  // from the simulator's random start, every output must follow the specification
  task automatic run_random_start();
    power_up();
    load_tables(SET_Z128_S4);
    configure(32'h0400_0000, 1, 128, 4);
    start_scene(SET_Z128_S4, 32'h0400_0000, 1);
    wait_groups(0, 4, 40000);
    if (u_stream.bad_packets != 0) fail($sformatf("%0d packets differ", u_stream.bad_packets));
  endtask

  // the packet of a tag has left for each of the first groups of row 0
  function automatic bit tag_sent(input int groups, input int tag);
    for (int group = 0; group < groups; group++) begin
      if (!u_stream.seen[8 * group + tag]) return 0;
    end
    return 1;
  endfunction

  // every partition holds landed groups whose spectra have not left
  function automatic int fewest_held();
    int fewest, held;
    fewest = 1000;
    for (int part = 0; part < 4; part++) begin
      held = u_store.landed_groups[part] - u_stream.complete_groups[part];
      if (held < fewest) fewest = held;
    end
    return fewest;
  endfunction

  // bursts granted after the release, while every partition has one waiting, follow
  // the partition of the last burst granted before it in rotation
  task automatic expect_rotation(input longint release_cycle);
    int first, part, previous;
    string order;
    first = -1;
    foreach (u_stream.burst_log_cycle[index]) begin
      if (first < 0 && u_stream.burst_log_cycle[index] >= release_cycle) first = index;
    end
    if (first < 0 || u_stream.burst_log.size() < first + 6) begin
      fail("fewer than six bursts after the stall");
      return;
    end
    order = "";
    for (int index = first; index < first + 6; index++) begin
      order = {order, $sformatf(" %0d", (u_stream.burst_log[index] / 4) % 4)};
    end
    $display("partitions of the first six bursts after the stall:%s", order);
    for (int index = first + 2; index < first + 6; index++) begin
      previous = (u_stream.burst_log[index - 1] / 4) % 4;
      part = (u_stream.burst_log[index] / 4) % 4;
      if (part != (previous + 1) % 4) begin
        fail($sformatf("burst %0d after the stall from partition %0d, expected partition %0d", index - first,
                       part, (previous + 1) % 4));
      end
    end
  endtask

  task automatic run_handover();
    longint stall_issued, busy_read_end, latest;
    int held, slow_groups;

    power_up();
    load_tables(SET_Z128_S4);
    configure(32'h0800_0000, 1, 128, 4);

    // the address channel stops after groups 0 to 3, so each partition must send
    // its one group without a next one behind it, and then report idle
    u_store.issue_limit = 4 * STEPS;
    start_scene(SET_Z128_S4, 32'h0800_0000, 1);

    // in the last pair period no half is held, so BUSY rests on the open bursts alone
    while (!tag_sent(4, 5)) @(posedge core_clk);
    repeat (400) @(posedge core_clk);
    expect_status(32'd1 << STATUS_RUNNING | 32'd1 << STATUS_BUSY, 32'd1 << STATUS_RUNNING | 32'd1 << STATUS_BUSY,
                  "in the last pair period of groups 0 to 3");
    busy_read_end = core_cycle;
    wait_groups(0, 4, 40000);
    latest = 0;
    for (int group = 0; group < 4; group++) begin
      if (u_stream.group_last_cycle[group] > latest) latest = u_stream.group_last_cycle[group];
    end
    $display("STATUS read ended at cycle %0d, the last packet of groups 0 to 3 left at %0d", busy_read_end, latest);
    if (latest < busy_read_end + 100) begin
      fail($sformatf("groups 0 to 3 ended at cycle %0d, too soon after the STATUS read at %0d", latest, busy_read_end));
    end
    if (u_stream.bad_packets != 0) fail($sformatf("%0d packets of groups 0 to 3 differ", u_stream.bad_packets));
    expect_status(32'd1 << STATUS_RUNNING, 32'd1 << STATUS_RUNNING | 32'd1 << STATUS_BUSY,
                  "after groups 0 to 3 with the read address channel held");
    if (m_axi_arvalid !== 1'b1 || u_store.issued != 4 * STEPS) begin
      fail($sformatf("ARVALID %b with %0d reads issued while the channel is held", m_axi_arvalid, u_store.issued));
    end
    u_store.issue_limit = -1;

    // the stream stops at the first beat of a group's last burst, which stays in the
    // merge buffer after its partition has popped the group and gone on
    u_stream.stall_length = 12000;
    u_stream.stall_on_tag = 6;
    while (u_stream.stall_on_tag >= 0) @(posedge core_clk);
    $display("stream stalled at cycle %0d for the last burst of group %0d", u_stream.stall_from,
             (u_stream.packet_user[9:0]) / 8);
    repeat (6000) @(posedge core_clk);
    stall_issued = u_store.issued;
    while (core_cycle < u_stream.stall_to - 2) @(posedge core_clk);
    if (u_store.issued != stall_issued) begin
      fail($sformatf("%0d reads issued in the second half of a 12,000-cycle stall of the stream",
                     u_store.issued - stall_issued));
    end
    held = fewest_held();
    $display("stream stalled for 12000 cycles, reads stopped at %0d, at least %0d landed groups held in each partition",
             u_store.issued, held);
    if (held < 2) fail($sformatf("a partition held only %0d landed groups at the end of the stall", held));

    // every group started so far must still come out right
    wait_groups(0, int'(u_store.issued / STEPS), 120000);
    if (u_stream.bad_packets != 0) fail($sformatf("%0d packets differ after the stall", u_stream.bad_packets));
    expect_rotation(u_stream.stall_to);

    // a slow stream makes most bursts wait for the merge, for stalls of many lengths
    u_stream.ready_mode = READY_RANDOM;
    u_stream.ready_percent = 10;
    slow_groups = int'(u_store.issued / STEPS) + 8;
    wait_groups(0, slow_groups, 150000);
    if (u_stream.bad_packets != 0) fail($sformatf("%0d packets differ on the slow stream", u_stream.bad_packets));
  endtask

  // At the longest frame store latency that the read IDs cover, the block
  // never holds all 64 of them, and beyond it they run out.
  task automatic run_latency();
    int latency;

    power_up();
    load_tables(SET_Z128_S4);
    configure(32'h0C00_0000, 1, 128, 4);
    if (!$value$plusargs("latency=%d", latency)) latency = COVERED_LATENCY;

    // the frame store raises RVALID at the edge its latency names, so the R
    // handshake comes one cycle later
    u_store.latency_min = latency - 1;
    u_store.latency_max = latency - 1;
    u_store.issue_limit = 8 * STEPS;
    start_scene(SET_Z128_S4, 32'h0C00_0000, 1);
    while (u_store.issued < 8 * STEPS) @(posedge core_clk);
    repeat (latency + 8) @(posedge core_clk);
    $display("frame store latency %0d cycles: at most %0d IDs held in groups 0 to 7", latency, u_store.most_ids_held);
    if (u_store.most_ids_held >= IDS) fail($sformatf("all %0d IDs held at a frame store latency of %0d cycles", IDS, latency));

    // twice the latency plus one, for groups 8 to 11
    u_store.most_ids_held = 0;
    u_store.latency_min = 2 * latency;
    u_store.latency_max = 2 * latency;
    u_store.issue_limit = 12 * STEPS;
    while (u_store.issued < 12 * STEPS) @(posedge core_clk);
    $display("frame store latency %0d cycles: at most %0d IDs held in groups 8 to 11", 2 * latency + 1,
             u_store.most_ids_held);
    if (u_store.most_ids_held != IDS) fail($sformatf("the IDs never ran out at a frame store latency of %0d cycles",
                                                      2 * latency + 1));
    wait_groups(0, 12, 60000);
    if (u_stream.bad_packets != 0) fail($sformatf("%0d packets differ", u_stream.bad_packets));
  endtask

  // Test mode with scan_en at 0 (interface specification, section "Test
  // mode"). The resets act with every clock stopped, and every read ID table
  // entry follows the newest read, which ERR_FIRST shows for each ID in turn.
  task automatic run_test_mode();
    logic [31:0] data, expected;
    int row, group, step, differing;

    // test_mode rises before the resets fall, so that every reset net falls
    // with them and the simulator clears the flops with no clock edge
    test_mode = 1'b1;
    direct_resets = 1;
    clocks_run = 0;
    #1.0;
    fork
      pulse_core_reset(160.0);
      pulse_reg_reset(80.0);
      pulse_sensor_reset(20.0);
    join
    #10.0;
    clocks_run = 1;
    expect_register(ADDR_ID, ID_VALUE, "ID in the first access after the resets in test mode");
    expect_reset_values("after the resets in test mode");

    // all 64 IDs outstanding, then one response at a time, the oldest first
    load_tables(SET_Z128_S4);
    configure(32'h1000_0000, 1, 128, 4);
    u_store.release_budget = 0;
    u_store.oldest_first = 1;
    u_store.new_scene(32'h1000_0000, 1);
    write_register(ADDR_CTRL, 32'd1);
    while (u_store.outstanding() < IDS) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    differing = 0;
    for (int probe = 0; probe < IDS; probe++) begin
      u_store.inject_from_cycle = core_cycle;
      u_store.release_budget = 1;
      while (u_store.release_budget != 0) @(posedge core_clk);
      repeat (8) @(posedge core_clk);
      u_store.decode(u_store.error_araddr, row, group, step);
      if (step != u_store.last_error_step) differing++;
      expected = {16'(row), 8'(step), 2'b00, u_store.last_error_id};
      read_register(ADDR_ERR_FIRST, data);
      if (data !== expected) begin
        fail($sformatf("ERR_FIRST 0x%08x in test mode for ID %0d (own step %0d), expected 0x%08x from the newest read",
                       data, u_store.last_error_id, u_store.last_error_step, expected));
      end
      write_register(ADDR_STATUS, 32'd1 << STATUS_AXI_ERROR);
    end
    $display("test mode: %0d error responses, ERR_FIRST named the newest read's step, which differed from the own step in %0d",
             IDS, differing);
    if (differing != IDS) fail($sformatf("the newest read's step differed from the own step in only %0d probes", differing));
    pulse_core_reset(160.0);
    expect_reset_values("after a core reset in test mode");
  endtask

  // BUSY stays high while a partition's last group is inside it. One group at
  // a time goes to each partition alone, and the stream stops at its first
  // packet, so that its next bursts wait in the partition while the lane loads
  // the last pair and frees the half.
  task automatic run_busy();
    logic [31:0] status;
    int reads;

    power_up();
    load_tables(SET_Z128_S4);
    configure(32'h1400_0000, 1, 128, 4);
    for (int part = 0; part < 4; part++) begin
      u_store.issue_limit = (part + 1) * STEPS;
      u_stream.stall_length = 6000;
      u_stream.stall_on_tag = 0;
      if (part == 0) start_scene(SET_Z128_S4, 32'h1400_0000, 1);
      while (u_stream.stall_on_tag >= 0) @(posedge core_clk);
      reads = 0;
      while (core_cycle < u_stream.stall_to - 100) begin
        read_register(ADDR_STATUS, status);
        reads++;
        if (!status[STATUS_BUSY]) begin
          fail($sformatf("BUSY 0 with group %0d of partition %0d inside, %0d cycles into the stream stop",
                         part, part, core_cycle - u_stream.stall_from));
          break;
        end
      end
      wait_groups(0, part + 1, 40000);
      repeat (100) @(posedge core_clk);
      expect_status(32'd1 << STATUS_RUNNING, 32'd1 << STATUS_RUNNING | 32'd1 << STATUS_BUSY,
                    $sformatf("after group %0d left partition %0d", part, part));
      $display("partition %0d: BUSY read %0d times during a stream stop of 6000 cycles", part, reads);
    end
    if (u_stream.bad_packets != 0) fail($sformatf("%0d packets differ", u_stream.bad_packets));
  endtask

  // one stray beat, then the few cycles it takes to reach STATUS
  task automatic send_stray(input int kind, input int delay, input logic [1:0] response, input bit new_data);
    longint deadline;
    u_store.stray_delay = delay;
    u_store.stray_resp = response;
    u_store.stray_new_data = new_data;
    u_store.stray_kind = kind;
    deadline = core_cycle + 20000;
    while (u_store.stray_kind != STRAY_NONE && core_cycle < deadline) @(posedge core_clk);
    if (u_store.stray_kind != STRAY_NONE) begin
      fail($sformatf("stray beat of kind %0d not sent within 20000 cycles", kind));
      u_store.stray_kind = STRAY_NONE;
    end
    repeat (8) @(posedge core_clk);
  endtask

  task automatic expect_stray(input bit expected, input string when);
    expect_status(32'(expected) << STATUS_STRAY_RESPONSE, 32'd1 << STATUS_STRAY_RESPONSE, when);
  endtask

  // A stray beat at a given offset from reg_req rising for a write that
  // clears STRAY_RESPONSE. One whose R handshake follows the rise of reg_ack
  // met the clear after it took effect, so the bit must be set.
  task automatic stray_meets_clear(input int offset, inout int kept);
    logic [31:0] status;
    longint ack_cycle;
    bit completed;

    ack_cycle = -1;
    fork
      u_reg.access(1'b1, ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE, status, completed);
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge core_clk);
        u_store.stray_resp = 2'b00;
        u_store.stray_kind = STRAY_UNISSUED;
      end
      begin
        @(posedge reg_ack);
        ack_cycle = core_cycle;
      end
    join
    while (u_store.stray_kind != STRAY_NONE) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    read_register(ADDR_STATUS, status);
    if (status[STATUS_STRAY_RESPONSE]) kept++;
    if (!status[STATUS_STRAY_RESPONSE] && u_store.stray_cycle > ack_cycle) begin
      fail($sformatf("STRAY_RESPONSE clear after a stray beat at cycle %0d, later than reg_ack at %0d", u_store.stray_cycle,
                     ack_cycle));
    end
    write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);
  endtask

  // Stray beats in a scene: a read ID never issued, copies of a true beat at
  // one, two, three and twelve cycles, with its data and with other data, and
  // an error response. Then a core reset with most IDs out, and responses to
  // reads issued before it, while idle and in the next scene.
  task automatic run_stray();
    logic [31:0] first;
    int delays [4] = '{1, 2, 3, 12};
    int kept;
    string data_note;

    power_up();
    load_tables(SET_Z128_S4);
    configure(32'h1800_0000, 1, 128, 4);
    u_store.latency_min = 0;
    u_store.latency_max = 40;
    u_store.arready_percent = 90;
    u_store.burst_size = 16;
    start_scene(SET_Z128_S4, 32'h1800_0000, 1);

    // true beats alone, out of order and back to back, set no stray bit; the
    // latency and bursts keep the upper read IDs unused
    while (u_store.issued < 2 * STEPS) expect_stray(0, "before the first stray beat");
    u_store.mode = MODE_BURST;
    while (u_store.issued < 4 * STEPS) expect_stray(0, "before the first stray beat, with bursts of returns");
    u_store.mode = MODE_RANDOM;

    // short latencies bring a freed ID back as the lowest free one, so the
    // earliest reuse shows where the block frees it
    $display("read IDs presented again %0d cycles after their R handshake at the earliest", u_store.fewest_reuse_edges);
    if (u_store.fewest_reuse_edges != HELD_EDGES + 2) begin
      fail($sformatf("no read ID presented again sooner than %0d cycles after its R handshake, expected %0d",
                     u_store.fewest_reuse_edges, HELD_EDGES + 2));
    end

    // a read ID never issued, and writes that must not clear the bit
    send_stray(STRAY_UNISSUED, 0, 2'b00, 1);
    expect_status(32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_RUNNING,
                  32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR | 32'd1 << STATUS_RUNNING,
                  "after a beat under a read ID never issued");
    write_register(ADDR_STATUS, 32'd0);
    expect_stray(1, "after writing 0 to STATUS");
    write_register(ADDR_STATUS, ~(32'd1 << STATUS_STRAY_RESPONSE));
    expect_stray(1, "after writing 1 to every STATUS bit but 11");
    write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);
    expect_stray(0, "after writing 1 to bit 11");

    // copies of a true beat, as sent and with every data bit inverted
    for (int altered = 0; altered < 2; altered++) begin
      data_note = "";
      if (altered == 1) data_note = " with other data";
      foreach (delays[index]) begin
        send_stray(STRAY_COPY, delays[index], 2'b00, altered[0]);
        expect_status(32'd1 << STATUS_STRAY_RESPONSE, 32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR,
                      $sformatf("after a copy %0d cycles after its beat%s", delays[index], data_note));
        write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);
        expect_stray(0, "after clearing STRAY_RESPONSE");
      end
    end
    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after stray beats with OKAY");
    expect_register(ADDR_ERR_FIRST, 32'd0, "ERR_FIRST after stray beats with OKAY");

    // a stray error response is counted and recorded like any other, and each
    // sticky bit clears alone
    send_stray(STRAY_COPY, 30, 2'b10, 1);
    first = {16'(u_store.stray_row), 8'(u_store.stray_step), 2'b00, u_store.stray_id};
    expect_status(32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR,
                  32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR, "after a stray beat with SLVERR");
    expect_register(ADDR_ERR_COUNT, 32'd1, "ERR_COUNT after a stray beat with SLVERR");
    expect_register(ADDR_ERR_FIRST, first, "ERR_FIRST after a stray beat with SLVERR");
    write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);
    expect_status(32'd1 << STATUS_AXI_ERROR, 32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR,
                  "after clearing STRAY_RESPONSE alone");
    send_stray(STRAY_UNISSUED, 0, 2'b00, 1);
    expect_status(32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR,
                  32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR, "after a stray beat with OKAY");
    expect_register(ADDR_ERR_COUNT, 32'd1, "ERR_COUNT after a stray beat with OKAY");
    expect_register(ADDR_ERR_FIRST, first, "ERR_FIRST after a stray beat with OKAY");
    write_register(ADDR_STATUS, 32'd1 << STATUS_AXI_ERROR);
    expect_status(32'd1 << STATUS_STRAY_RESPONSE, 32'd1 << STATUS_STRAY_RESPONSE | 32'd1 << STATUS_AXI_ERROR,
                  "after clearing AXI_ERROR alone");
    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after clearing AXI_ERROR");
    write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);

    // stray beats over the cycles of a write that clears the bit
    kept = 0;
    for (int offset = 0; offset < 32; offset++) stray_meets_clear(offset, kept);
    $display("stray beats 0 to 31 cycles into a clear of STRAY_RESPONSE: the bit was kept for %0d", kept);
    $display("frame store: %0d stray beats", u_store.strays_sent);

    // the scene ends, with every spectrum right
    u_store.mode = MODE_BURST;
    wait_groups(0, GROUPS, 400000);
    wait_idle(20000);
    if (u_stream.packets != PIXELS || u_stream.bad_packets != 0 || u_store.outstanding() != 0) begin
      fail($sformatf("scene with stray beats ended with %0d packets, %0d of them wrong, %0d reads outstanding",
                     u_stream.packets, u_stream.bad_packets, u_store.outstanding()));
    end
    expect_status(32'd1 << STATUS_REG_TABLE_LOADED | 32'd1 << STATUS_WINDOW_LOADED, 32'hFFFF_FFFF,
                  "after the scene with stray beats");
    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after the scene with stray beats");

    // a core reset in the middle of a packet with most read IDs outstanding
    send_stray(STRAY_UNISSUED, 0, 2'b00, 1);
    u_store.mode = MODE_RANDOM;
    u_store.latency_min = 100;
    u_store.latency_max = 160;
    configure(32'h1C00_0000, 1, 128, 4);
    start_scene(SET_Z128_S4, 32'h1C00_0000, 1);
    expect_stray(1, "after START");
    while (u_stream.beat != 16) @(posedge core_clk);
    #1.9;
    pulse_core_reset(160.0);
    $display("core reset with %0d reads outstanding", u_store.outstanding_at_reset);
    if (u_stream.aborted != 1) fail($sformatf("%0d packets cut by the core reset, expected 1", u_stream.aborted));
    expect_reset_values("after a core reset with stray beats");

    // a response to a read issued before the reset, while idle
    send_stray(STRAY_STALE, 0, 2'b00, 1);
    expect_status(32'd1 << STATUS_STRAY_RESPONSE, 32'hFFFF_FFFF, "after a response to a read issued before the core reset");
    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after a response to a read issued before the core reset");
    write_register(ADDR_STATUS, 32'd1 << STATUS_STRAY_RESPONSE);

    // and another in the next scene, before its ID is issued again
    load_tables(SET_Z100_S2);
    configure(32'h2000_0000, 1, 100, 2);
    u_store.latency_min = 0;
    u_store.latency_max = 40;
    start_scene(SET_Z100_S2, 32'h2000_0000, 1);
    expect_stray(0, "at the start of the scene after the core reset");
    while (u_store.issued < STEPS) @(posedge core_clk);
    send_stray(STRAY_STALE, 0, 2'b00, 1);
    expect_stray(1, "after a response to a read issued before the core reset, in the next scene");
    wait_groups(0, 8, 60000);
    if (u_stream.bad_packets != 0) fail($sformatf("%0d packets differ in the scene after the core reset",
                                                  u_stream.bad_packets));
    expect_register(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT in the scene after the core reset");
    $display("frame store: %0d stray beats", u_store.strays_sent);
    pulse_core_reset(160.0);
    expect_reset_values("after the stray run");
  endtask

  // run selection, watchdog and verdict
  string test_name;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      u_store.seed = seed ^ 32'hA5A5_0001;
      u_stream.seed = seed ^ 32'h5A5A_0002;
      u_sensor.seed = seed ^ 32'h0F0F_0003;
    end
  end

  initial begin
    longint limit_ns;
    limit_ns = (test_name == "stray") ? 4000000 : (test_name == "workload") ? 3000000 : 2000000;
    #(limit_ns);
    $display("watchdog: test %s still running after %0d ns", test_name, limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge core_clk) begin
    if (error_count > 40) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  end

  initial begin
    #0.5;
    $display("test %s", test_name);
    case (test_name)
      "workload":  run_workload();
      "registers": run_registers();
      "traffic":   run_traffic();
      "resets":    run_resets();
      "random_start": run_random_start();
      "handover":  run_handover();
      "latency":   run_latency();
      "test_mode": run_test_mode();
      "busy":      run_busy();
      "stray":     run_stray();
      default:     fail({"unknown test ", test_name});
    endcase
    $display("%0d packets checked in the last scene, %0d register accesses (acknowledge within %0d reg_clk cycles), %0d sensor words checked",
             u_stream.packets, u_reg.accesses, u_reg.longest_access + 1, u_sensor.checked);
    $display("core cycles %0d, closest group start %0d cycles after the last beat of the previous group",
             core_cycle, u_store.closest_start);
    $display("read IDs presented again %0d cycles after their R handshake at the earliest", u_store.fewest_reuse_edges);
    $display("return path: %0d beats reached their bank write in cycle 4 with no core reset between, each checked by the RTL's return-path assertions where the design is RTL",
             u_store.return_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  end

endmodule
