`timescale 1ns/1ps

module regport_reset_tb;

  localparam real CORE_PERIOD = 7.692;
  localparam real SENSOR_PERIOD = 10.0;
  localparam real REG_PERIOD = 40.0;

  // minimum low times of the resets
  localparam real CORE_RESET = 160.0;
  localparam real REG_RESET = 80.0;
  localparam real SENSOR_RESET = 20.0;

  // a change this close before a reg_clk edge, other than by the edge itself,
  // breaks the setup of the flops that sample it, and the unknowns go in 1 ps
  // after the edge, once its own update is done
  localparam real SETUP_WINDOW = 0.2;
  localparam real RESET_LEAD = 0.05;
  localparam real CORE_LEAD = 0.15;
  localparam real DEPOSIT_DELAY = 0.001;

  localparam int SETTLE_EDGES = 3;
  localparam int ACCESS_LIMIT = 40;
  localparam int IDLE_CYCLES = 16;
  localparam int LATEST_ANSWER_EDGE = 3;
  localparam int CORE_EDGES = int'($ceil(3 * REG_PERIOD / CORE_PERIOD));
  localparam int PRINTED_PER_CASE = 3;
  localparam int PRINTED_LIMIT = 40;
  localparam real TIME_LIMIT = 2.0e6;

  // two core resets, the second meeting the read's load edge
  localparam real FIRST_RESET_DELAY = 0.5;
  localparam real SECOND_RESET_LEAD = 0.1;
  localparam real RELEASE_LEAD = CORE_PERIOD / 4;
  localparam real NEAR_GAP = 0.012;
  localparam real FAR_GAP = 3.0;
  localparam real TIME_TOLERANCE = 0.0005;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_FRAME_BASE = 16'h000C;
  localparam logic [31:0] IDENTIFICATION = 32'h4946_5002;
  localparam logic [31:0] FRAME_BASE_RESET = 32'd0;

  typedef enum {NO_RESET, AFTER_ACKNOWLEDGE, BEFORE_EDGE, AFTER_CORE_ACKNOWLEDGE} placement_t;
  typedef enum {TOGETHER, SYNCHRONIZER_LATE, CORE_LATE} skew_t;
  typedef enum {EVERY_FLOP, READ_LOAD_FIRST, SERVED_FIRST} reach_t;

  logic core_clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic sensor_rst_n = 1'bx;
  logic reg_rst_n = 1'bx;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire [31:0]  m_axi_araddr;
  wire [5:0]   m_axi_arid;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire [63:0]  m_axis_tdata;
  wire [15:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [131:0] sensor_out;
  wire [19:0]  scan_out;

  // the two clocks' phase drifts by only 8 ps in 200 ns, so a case that needs
  // a core_clk edge at a given distance from a reg_clk edge stretches one low
  // phase of core_clk while the core is in reset
  realtime core_low_stretch = 0.0;

  initial begin
    #(CORE_PERIOD * 0.3);
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1'b1;
      #(CORE_PERIOD / 2) core_clk = 1'b0;
      if (core_low_stretch > 0.0) begin
        #(core_low_stretch);
        core_low_stretch = 0.0;
      end
    end
  end

  initial begin
    #(SENSOR_PERIOD * 0.1);
    forever #(SENSOR_PERIOD / 2) sensor_clk = ~sensor_clk;
  end

  initial begin
    #(REG_PERIOD * 0.7);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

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
    .m_axi_arready (1'b1),
    .m_axi_rdata   ('0),
    .m_axi_rid     ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .sensor_in     ({33{4'b1010}}),
    .sensor_out    (sensor_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  string case_name = "";
  bit checking = 0;
  bit resolution = 0;
  int cases = 0;
  int failed_cases = 0;
  int case_faults = 0;
  int printed = 0;
  int answers = 0;
  int access_edges = 0;
  bit in_access = 0;
  bit reading = 0;
  bit access_answered_in_reset = 0;
  int core_reset_edges = 0;
  bit reset_placed = 0;
  bit case_resolved = 0;
  bit case_deposited = 0;
  bit case_answered_in_reset = 0;
  bit case_read_data_deposited = 0;

  // fault counts by check
  int unknown_faults = 0;
  int unrequested_faults = 0;
  int answer_faults = 0;
  int data_faults = 0;
  int late_faults = 0;
  int stall_faults = 0;

  // tallies for the log
  int resolved_cases = 0;
  int deposited_cases = 0;
  int answered_in_reset_cases = 0;
  int read_data_deposited_cases = 0;

  task automatic fault(inout int count, input string message);
    count++;
    case_faults++;
    if (case_faults <= PRINTED_PER_CASE && printed < PRINTED_LIMIT) begin
      $error("FAIL %s: %s at %0.3f ns", case_name, message, $realtime);
      printed++;
    end
  endtask

  // last change of each signal that reg_clk registers sample
  realtime acknowledge_changed = -1.0;
  realtime acknowledge_sync_changed = -1.0;
  realtime read_data_changed = -1.0;
  logic [31:0] read_data_seen = 'x;
  logic [31:0] read_data_before = 'x;

  always @(dut.u_regport.acknowledge) acknowledge_changed = $realtime;

  always @(dut.u_regport.acknowledge_sync) acknowledge_sync_changed = $realtime;

  always @(dut.u_regport.core_read_data) begin
    read_data_changed = $realtime;
    read_data_before = read_data_seen;
    read_data_seen = dut.u_regport.core_read_data;
  end

  // setup window
  always @(posedge reg_clk) begin
    bit sync_late;
    bit data_late;
    bit first_late;
    logic [31:0] held;
    logic [31:0] loaded;
    logic [31:0] unsettled;
    logic [31:0] mixed;

    held = dut.u_regport.reg_rdata;
    loaded = dut.u_regport.core_read_data;
    sync_late = $realtime - acknowledge_sync_changed < SETUP_WINDOW;
    data_late = dut.u_regport.request !== 1'b0 && dut.u_regport.acknowledge_sync !== 1'b0
                && $realtime - read_data_changed < SETUP_WINDOW;
    first_late = dut.u_regport.u_acknowledge_sync.rst_n === 1'b1
                 && $realtime - acknowledge_changed < SETUP_WINDOW;

    // each data flop takes either of the two values it may see
    unsettled = '0;
    for (int i = 0; i < 32; i++) begin
      if (sync_late && dut.u_regport.request !== 1'b0 && held[i] !== loaded[i]) unsettled[i] = 1'b1;
      if (data_late && read_data_before[i] !== loaded[i]) unsettled[i] = 1'b1;
    end

    if (sync_late || data_late || first_late) begin
      #(DEPOSIT_DELAY);

      if (sync_late && dut.u_regport.reg_rst_n === 1'b1) begin
        force dut.u_regport.request = 1'bx;
        force dut.u_regport.reg_ack = 1'bx;
        release dut.u_regport.request;
        release dut.u_regport.reg_ack;
        case_deposited = 1;
      end

      if (unsettled != '0) begin
        for (int i = 0; i < 32; i++) begin
          mixed[i] = unsettled[i] ? 1'bx : dut.u_regport.reg_rdata[i];
        end
        force dut.u_regport.reg_rdata = mixed;
        release dut.u_regport.reg_rdata;
        case_deposited = 1;
      end

      // a synchronizer's first stage settles, to the value this pass gives it
      if (first_late) begin
        force dut.u_regport.u_acknowledge_sync.first_stage = resolution;
        release dut.u_regport.u_acknowledge_sync.first_stage;
        case_resolved = 1;
      end
    end
  end

  // read data load racing the core reset
  // a core_clk edge this close after the reset's assertion may take the read
  // data's enable either way, so each bit that the edge changed goes unknown
  realtime core_reset_dropped = -1.0;

  always @(posedge core_clk) begin
    logic [31:0] previous;
    logic [31:0] mixed;

    if (core_reset_dropped >= 0.0 && $realtime - core_reset_dropped < SETUP_WINDOW) begin
      previous = dut.u_regport.u_core.read_data;
      #(DEPOSIT_DELAY);
      for (int i = 0; i < 32; i++) begin
        mixed[i] = dut.u_regport.u_core.read_data[i] !== previous[i] ? 1'bx : dut.u_regport.u_core.read_data[i];
      end
      if (mixed !== dut.u_regport.u_core.read_data) begin
        force dut.u_regport.u_core.read_data = mixed;
        release dut.u_regport.u_core.read_data;
        case_read_data_deposited = 1;
      end
    end
  end

  // latest rising edges
  realtime core_rise_time = -1.0;
  realtime reg_rise_time = -1.0;

  always @(posedge core_clk) core_rise_time = $realtime;

  always @(posedge reg_clk) reg_rise_time = $realtime;

  // edges of the access and of the core reset
  always @(posedge reg_clk) begin
    if (in_access) access_edges++;
    if (core_rst_n === 1'b0) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
  end

  // answers
  logic reg_ack_before = 1'b0;

  always @(reg_ack) begin
    if (checking && reg_ack === 1'b1 && reg_ack_before !== 1'b1) begin
      answers++;
      if (reg_req !== 1'b1) fault(unrequested_faults, "reg_ack rose with reg_req low");
      if (core_rst_n === 1'b0) begin
        case_answered_in_reset = 1;
        access_answered_in_reset = 1;
        if (core_reset_edges > LATEST_ANSWER_EDGE) begin
          fault(late_faults, $sformatf("reg_ack rose at reg_clk edge %0d of the core reset", core_reset_edges));
        end
      end
    end
    reg_ack_before = reg_ack;
  end

  // known state
  always @(negedge reg_clk) begin
    if (checking) begin
      if ($isunknown(dut.u_regport.request)) fault(unknown_faults, "request is unknown");
      if ($isunknown(reg_ack)) fault(unknown_faults, "reg_ack is unknown");
      if (reading && reg_ack !== 1'b0 && $isunknown(reg_rdata)) begin
        fault(unknown_faults, $sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
      end
    end
  end

  // resets low before the first clock edge
  initial begin
    #1.0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    sensor_rst_n = 1'b0;
  end

  task automatic reset_all();
    @(negedge reg_clk);
    reg_req = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    sensor_rst_n = 1'b0;
    fork
      begin
        #(SENSOR_RESET) sensor_rst_n = 1'b1;
      end
      begin
        #(REG_RESET) reg_rst_n = 1'b1;
      end
      begin
        #(CORE_RESET) core_rst_n = 1'b1;
      end
    join
    repeat (SETTLE_EDGES) @(posedge reg_clk);
    @(negedge reg_clk);
  endtask

  // one four-phase access, from a falling reg_clk edge to the falling edge
  // at which reg_ack is seen low again
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    string kind;
    kind = $sformatf("%s of 0x%04h", write ? "write" : "read", address);
    read_data = 'x;
    answers = 0;
    access_answered_in_reset = 0;
    access_edges = 0;
    in_access = 1;
    reading = !write;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fault(stall_faults, $sformatf("no reg_ack %0d reg_clk cycles into the %s", cycles, kind));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;

    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      fault(stall_faults, $sformatf("reg_ack still high %0d reg_clk cycles after the %s", cycles, kind));
    end
    in_access = 0;
    reading = 0;

    if (answers != 1) fault(answer_faults, $sformatf("the %s was answered %0d times", kind, answers));
  endtask

  // skew of the core reset's assertion
  // poppy applies a force on an instance's reset port to the whole net, so a
  // late synchronizer keeps its two flops through the window instead, and a
  // late core gets core_rst_n late with the synchronizer cleared first
  task automatic drop_core_reset(input skew_t skew, output realtime pin_dropped);
    logic first_stage;
    logic last_stage;

    first_stage = dut.u_regport.u_request_sync.first_stage;
    last_stage = dut.u_regport.u_request_sync.q;
    core_reset_dropped = $realtime;
    case (skew)
      SYNCHRONIZER_LATE: begin
        force dut.u_regport.u_request_sync.first_stage = first_stage;
        force dut.u_regport.u_request_sync.q = last_stage;
        core_rst_n = 1'b0;
      end
      CORE_LATE: begin
        force dut.u_regport.u_request_sync.first_stage = 1'b0;
        force dut.u_regport.u_request_sync.q = 1'b0;
      end
      default: core_rst_n = 1'b0;
    endcase
    pin_dropped = $realtime;
    if (skew == TOGETHER) return;

    #(SETUP_WINDOW / 2);
    if (dut.u_regport.u_core.request !== (skew == SYNCHRONIZER_LATE ? last_stage : 1'b0)
        || dut.u_regport.u_core.rst_n !== (skew == CORE_LATE)) begin
      $fatal(1, "regport reset: FAIL, the core reset could not be skewed between the synchronizer and the core");
    end

    #(SETUP_WINDOW / 2);
    if (skew == CORE_LATE) begin
      core_rst_n = 1'b0;
      pin_dropped = $realtime;
    end
    force dut.u_regport.u_request_sync.first_stage = 1'b0;
    force dut.u_regport.u_request_sync.q = 1'b0;
    release dut.u_regport.u_request_sync.first_stage;
    release dut.u_regport.u_request_sync.q;
  endtask

  task automatic place_reset(input placement_t placement, input int edge_number, input real lead,
                             input skew_t skew);
    int cycles;
    realtime deadline;
    realtime pin_dropped;
    case (placement)
      AFTER_ACKNOWLEDGE: begin
        cycles = 0;
        while (dut.u_regport.acknowledge_sync !== 1'b1 && cycles < ACCESS_LIMIT) begin
          @(negedge reg_clk);
          cycles++;
        end
        if (dut.u_regport.acknowledge_sync !== 1'b1) begin
          fault(stall_faults, "the acknowledge synchronizer never rose, so no reset was placed");
          reset_placed = 1;
          return;
        end
        #(REG_PERIOD / 2 - lead);
      end
      BEFORE_EDGE: begin
        #(REG_PERIOD / 2 + (edge_number - 1) * REG_PERIOD - lead);
      end
      AFTER_CORE_ACKNOWLEDGE: begin
        deadline = $realtime + ACCESS_LIMIT * REG_PERIOD;
        while (dut.u_regport.acknowledge !== 1'b1 && $realtime < deadline) begin
          @(dut.u_regport.acknowledge or posedge core_clk);
        end
        if (dut.u_regport.acknowledge !== 1'b1) begin
          fault(stall_faults, "the core's acknowledge never rose, so no reset was placed");
          reset_placed = 1;
          return;
        end
        #(edge_number * CORE_PERIOD - lead);
      end
      default: begin
        reset_placed = 1;
        return;
      end
    endcase
    drop_core_reset(skew, pin_dropped);
    #(CORE_RESET - ($realtime - pin_dropped));
    core_rst_n = 1'b1;
    reset_placed = 1;
  endtask

  function automatic string hex(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  function automatic string skew_name(input skew_t skew);
    case (skew)
      SYNCHRONIZER_LATE: return $sformatf("the synchronizer %0.2f ns after the core", SETUP_WINDOW);
      CORE_LATE: return $sformatf("the core %0.2f ns after the synchronizer", SETUP_WINDOW);
      default: return "both at once";
    endcase
  endfunction

  task automatic begin_case(input string name);
    case_name = name;
    checking = 0;
    case_faults = 0;
    case_resolved = 0;
    case_deposited = 0;
    case_answered_in_reset = 0;
    case_read_data_deposited = 0;
    core_reset_dropped = -1.0;

    reset_all();
    checking = 1;
  endtask

  task automatic end_case();
    int cycles;

    // a late or second answer shows as one without a request
    cycles = 0;
    while (!reset_placed && cycles < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (!reset_placed) fault(stall_faults, "the core reset did not end");
    repeat (IDLE_CYCLES) @(negedge reg_clk);

    cases++;
    if (case_faults) failed_cases++;
    if (case_resolved) resolved_cases++;
    if (case_deposited) deposited_cases++;
    if (case_answered_in_reset) answered_in_reset_cases++;
    if (case_read_data_deposited) read_data_deposited_cases++;
  endtask

  function automatic bit near(input realtime first, input realtime second);
    return first - second < TIME_TOLERANCE && second - first < TIME_TOLERANCE;
  endfunction

  task automatic misplaced(input string what);
    $fatal(1, "regport reset: FAIL %s: %s at %0.3f ns, so the case was not placed", case_name, what, $realtime);
  endtask

  function automatic string reach_name(input reach_t reach);
    case (reach)
      READ_LOAD_FIRST: return $sformatf("reaching read_load %0.2f ns before the rest", SETUP_WINDOW);
      SERVED_FIRST: return $sformatf("reaching served %0.2f ns before the rest", SETUP_WINDOW);
      default: return "reaching every flop at once";
    endcase
  endfunction

  // edge 1 is the first rising reg_clk edge after reg_req rises, or for
  // AFTER_CORE_ACKNOWLEDGE the first core_clk edge after the acknowledge rises
  task automatic run_case(input bit write, input placement_t placement, input int edge_number,
                          input real lead, input bit first_stage, input skew_t skew,
                          output int swept_edges);
    logic [31:0] written;
    logic [31:0] rewritten;
    logic [31:0] data;
    bit swept_in_reset;

    written = 32'hC3A5_0000 + cases;
    rewritten = 32'h3C5A_8000 + cases;
    resolution = first_stage;
    case (placement)
      NO_RESET: begin_case($sformatf("%s, no core reset", write ? "write" : "read"));
      AFTER_ACKNOWLEDGE: begin_case($sformatf("%s, core reset %0.2f ns before the edge after the acknowledge synchronizer rose, first stage %0d",
                                              write ? "write" : "read", lead, first_stage));
      AFTER_CORE_ACKNOWLEDGE: begin_case($sformatf("%s, core reset %0.2f ns before core_clk edge %0d after the acknowledge rose, %s, first stage %0d",
                                                   write ? "write" : "read", lead, edge_number, skew_name(skew), first_stage));
      default: begin_case($sformatf("%s, core reset %0.2f ns before edge %0d, first stage %0d",
                                    write ? "write" : "read", lead, edge_number, first_stage));
    endcase
    access(1'b1, ADDRESS_FRAME_BASE, written, data);
    access(1'b0, ADDRESS_FRAME_BASE, '0, data);
    if (data !== written) fault(data_faults, $sformatf("FRAME_BASE read back %s, written %s", hex(data), hex(written)));

    // reg_rdata then holds a value other than the one that the swept read loads
    access(1'b0, ADDRESS_ID, '0, data);
    if (data !== IDENTIFICATION) fault(data_faults, $sformatf("ID read %s, not %s", hex(data), hex(IDENTIFICATION)));

    // the swept access and the core reset start together
    reset_placed = 0;
    fork
      place_reset(placement, edge_number, lead, skew);
    join_none
    access(write, ADDRESS_FRAME_BASE, rewritten, data);
    swept_edges = access_edges;
    swept_in_reset = access_answered_in_reset;

    // an answer during the core reset carries the data read before it
    if (!write && swept_in_reset && data !== written) begin
      fault(data_faults, $sformatf("FRAME_BASE read %s during the core reset, not %s", hex(data), hex(written)));
    end else if (!write && data !== written && data !== FRAME_BASE_RESET) begin
      fault(data_faults, $sformatf("FRAME_BASE read %s, neither %s nor its reset value", hex(data), hex(written)));
    end

    if (write) begin
      access(1'b0, ADDRESS_FRAME_BASE, '0, data);
      if (data !== rewritten && data !== FRAME_BASE_RESET) begin
        fault(data_faults, $sformatf("FRAME_BASE read %s after the write, neither %s nor its reset value",
                                     hex(data), hex(rewritten)));
      end
    end else begin
      access(1'b0, ADDRESS_ID, '0, data);
      if (data !== IDENTIFICATION) fault(data_faults, $sformatf("ID read %s, not %s", hex(data), hex(IDENTIFICATION)));
    end

    end_case();
  endtask

  // release 3.2 and older have no read_load, so their self-tests define
  // REGPORT_WITHOUT_READ_LOAD to build the bench without these cases
`ifndef REGPORT_WITHOUT_READ_LOAD
  // core_clk edge 1 is the first after the first reset ends, the read is
  // taken at edge 5 and its data loaded at edge 6
  task automatic place_two_resets(input int met_edge, input reach_t reach, input real gap);
    realtime first_dropped;
    realtime first_edge;
    realtime reg_edge;
    realtime taken;
    realtime met;
    realtime pin_dropped;
    int periods;

    // first reset, before the request reaches the core
    @(posedge reg_clk);
    #(FIRST_RESET_DELAY);
    if (dut.u_regport.request !== 1'b1 || dut.u_regport.u_core.request !== 1'b0
        || dut.u_regport.u_core.served !== 1'b0) begin
      misplaced("the request had not risen, or had already reached the core");
    end
    first_dropped = $realtime;
    core_reset_dropped = first_dropped;
    core_rst_n = 1'b0;

    // release placed for the met edge to fall gap before a reg_clk edge
    @(posedge core_clk);
    reg_edge = reg_rise_time + REG_PERIOD;
    first_edge = reg_edge - gap - (met_edge - 1) * CORE_PERIOD;
    while (first_edge - RELEASE_LEAD < first_dropped + CORE_RESET || first_edge < $realtime + CORE_PERIOD) begin
      reg_edge += REG_PERIOD;
      first_edge += REG_PERIOD;
    end
    periods = int'($floor((first_edge - $realtime - CORE_PERIOD) / CORE_PERIOD));
    core_low_stretch = first_edge - $realtime - CORE_PERIOD - periods * CORE_PERIOD;
    #(first_edge - RELEASE_LEAD - $realtime);
    core_rst_n = 1'b1;

    @(posedge core_clk);
    if (!near($realtime, first_edge)) misplaced("core_clk edge 1 is off its time");
    repeat (3) @(posedge core_clk);
    #(DEPOSIT_DELAY);
    if (dut.u_regport.u_core.request !== 1'b1 || dut.u_regport.u_core.served !== 1'b0) begin
      misplaced("the request did not reach the core at core_clk edge 4");
    end
    @(posedge core_clk);
    taken = $realtime;
    #(DEPOSIT_DELAY);
    if (dut.u_regport.u_core.served !== 1'b1 || dut.u_regport.u_core.read_load !== 1'b1) begin
      misplaced("the core did not take the read at core_clk edge 5");
    end

    // second reset, reaching one flop early by a force
    met = taken + (met_edge - 5) * CORE_PERIOD;
    #(met - SECOND_RESET_LEAD - $realtime);
    if (!near(core_rise_time, met - CORE_PERIOD)) misplaced($sformatf("core_clk edge %0d is off its time", met_edge - 1));
    core_reset_dropped = $realtime;
    case (reach)
      READ_LOAD_FIRST: force dut.u_regport.u_core.read_load = 1'b0;
      SERVED_FIRST: force dut.u_regport.u_core.served = 1'b0;
      default: core_rst_n = 1'b0;
    endcase
    pin_dropped = $realtime;
    if (reach != EVERY_FLOP) begin
      #(SETUP_WINDOW);
      core_rst_n = 1'b0;
      pin_dropped = $realtime;
      if (reach == READ_LOAD_FIRST) begin
        release dut.u_regport.u_core.read_load;
      end else begin
        release dut.u_regport.u_core.served;
      end
    end

    if ($realtime < reg_edge + DEPOSIT_DELAY) #(reg_edge + DEPOSIT_DELAY - $realtime);
    if (!near(core_rise_time, met) || !near(reg_rise_time, reg_edge) || !near(reg_edge - met, gap)) begin
      misplaced($sformatf("core_clk edge %0d is not %0.3f ns before the reg_clk edge at %0.3f ns (latest edges at %0.3f and %0.3f ns)",
                          met_edge, gap, reg_edge, core_rise_time, reg_rise_time));
    end
    #(CORE_RESET - ($realtime - pin_dropped));
    core_rst_n = 1'b1;
    reset_placed = 1;
  endtask

  // a read of ID waits through one core reset, and a second one meets its
  // load edge or the edge after
  task automatic run_two_reset_case(input int met_edge, input reach_t reach, input real gap, input bit first_stage);
    logic [31:0] written;
    logic [31:0] data;

    written = 32'hC3A5_0000 + cases;
    resolution = first_stage;
    begin_case($sformatf("read, two core resets, the second %0.2f ns before core_clk edge %0d after the first, %s, reg_clk edge %0.3f ns after that edge, first stage %0d",
                         SECOND_RESET_LEAD, met_edge, reach_name(reach), gap, first_stage));

    // the core's read data then holds the written value
    access(1'b1, ADDRESS_FRAME_BASE, written, data);
    access(1'b0, ADDRESS_FRAME_BASE, '0, data);
    if (data !== written) fault(data_faults, $sformatf("FRAME_BASE read back %s, written %s", hex(data), hex(written)));

    reset_placed = 0;
    fork
      place_two_resets(met_edge, reach, gap);
    join_none
    access(1'b0, ADDRESS_ID, '0, data);
    if (data !== IDENTIFICATION) fault(data_faults, $sformatf("ID read %s, not %s", hex(data), hex(IDENTIFICATION)));

    access(1'b0, ADDRESS_FRAME_BASE, '0, data);
    if (data !== FRAME_BASE_RESET) fault(data_faults, $sformatf("FRAME_BASE read %s after the resets, not its reset value", hex(data)));

    end_case();
  endtask
`endif

  initial begin
    int read_edges;
    int write_edges;
    int swept_edges;

    // the accesses without a reset give the edges to sweep
    run_case(1'b0, NO_RESET, 0, 0.0, 1'b0, TOGETHER, read_edges);
    run_case(1'b1, NO_RESET, 0, 0.0, 1'b0, TOGETHER, write_edges);
    $display("regport reset: a read spans %0d reg_clk edges and a write %0d", read_edges, write_edges);
    if (read_edges < 4 || write_edges < 4) begin
      $fatal(1, "regport reset: FAIL, the accesses without a reset did not complete");
    end

    for (int first_stage = 0; first_stage < 2; first_stage++) begin
      run_case(1'b0, AFTER_ACKNOWLEDGE, 0, RESET_LEAD, first_stage, TOGETHER, swept_edges);
      run_case(1'b1, AFTER_ACKNOWLEDGE, 0, RESET_LEAD, first_stage, TOGETHER, swept_edges);
    end

    // one edge past the access, since the phase of core_clk differs between cases
    for (int write = 0; write < 2; write++) begin
      for (int edge_number = 1; edge_number <= (write ? write_edges : read_edges) + 1; edge_number++) begin
        for (int first_stage = 0; first_stage < 2; first_stage++) begin
          run_case(write, BEFORE_EDGE, edge_number, RESET_LEAD, first_stage, TOGETHER, swept_edges);
          run_case(write, BEFORE_EDGE, edge_number, REG_PERIOD / 2, first_stage, TOGETHER, swept_edges);
        end
      end
    end

    // a read waiting for its answer, up to three reg_clk periods after the
    // acknowledge, the latest that reg_ack rises
    for (int edge_number = 1; edge_number <= CORE_EDGES; edge_number++) begin
      for (int skew = TOGETHER; skew <= CORE_LATE; skew++) begin
        for (int first_stage = 0; first_stage < 2; first_stage++) begin
          run_case(1'b0, AFTER_CORE_ACKNOWLEDGE, edge_number, RESET_LEAD, first_stage, skew_t'(skew), swept_edges);
          run_case(1'b0, AFTER_CORE_ACKNOWLEDGE, edge_number, CORE_LEAD, first_stage, skew_t'(skew), swept_edges);
        end
      end
    end

`ifndef REGPORT_WITHOUT_READ_LOAD
    for (int met_edge = 6; met_edge <= 7; met_edge++) begin
      for (int reach = EVERY_FLOP; reach <= SERVED_FIRST; reach++) begin
        for (int first_stage = 0; first_stage < 2; first_stage++) begin
          run_two_reset_case(met_edge, reach_t'(reach), NEAR_GAP, first_stage);
          run_two_reset_case(met_edge, reach_t'(reach), FAR_GAP, first_stage);
        end
      end
    end
`else
    $display("regport reset: the cases with two core resets are left out");
`endif

    $display("regport reset: the first stage settled in %0d cases, unknowns were deposited in %0d, reg_ack rose during the core reset in %0d",
             resolved_cases, deposited_cases, answered_in_reset_cases);
    $display("regport reset: unknowns were deposited in the core's read data in %0d cases", read_data_deposited_cases);
    if (failed_cases) begin
      $error("regport reset: FAIL, %0d of %0d cases (unknown %0d, unrequested %0d, answers %0d, data %0d, late %0d, stalled %0d)",
             failed_cases, cases, unknown_faults, unrequested_faults, answer_faults, data_faults, late_faults, stall_faults);
    end else begin
      $display("regport reset: %0d cases pass", cases);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "regport reset: FAIL, the cases did not finish");
  end

endmodule
