package ifp_tb_pkg;

  localparam int STEPS = 256;
  localparam int GROUPS = 128;
  localparam int PIXELS = 1024;
  localparam int BINS = 128;
  localparam int MODEL_PAIRS = 32;
  localparam int MAX_ROWS = 64;
  localparam int IDS = 64;

  // longest frame store latency, from the AR to the R handshake, that the
  // read IDs cover at one read per cycle
  localparam int COVERED_LATENCY = 58;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_FRAME_BASE = 16'h000C;
  localparam logic [15:0] ADDR_ROW_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_ZPD_STEP = 16'h0014;
  localparam logic [15:0] ADDR_BIN_SHIFT = 16'h0018;
  localparam logic [15:0] ADDR_ROW = 16'h001C;
  localparam logic [15:0] ADDR_ERR_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_ERR_FIRST = 16'h0024;
  localparam logic [15:0] ADDR_REG_TABLE = 16'h0400;
  localparam logic [15:0] ADDR_WINDOW = 16'h0800;

  // revision byte of the design under test, which a bench file listed ahead
  // of this package may define
`ifndef IFP_REVISION
`define IFP_REVISION 8'h01
`endif
  localparam logic [7:0] REVISION = `IFP_REVISION;
  localparam logic [31:0] ID_VALUE = {24'h49_4650, REVISION};

  // edges after its R handshake that a read ID stays with the block, which
  // frees it at the bank write in every revision
  localparam int HELD_EDGES = 3;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_REG_TABLE_LOADED = 2;
  localparam int STATUS_WINDOW_LOADED = 3;
  localparam int STATUS_AXI_ERROR = 8;
  localparam int STATUS_WRITE_IGNORED = 9;
  localparam int STATUS_START_REFUSED = 10;
  localparam int STATUS_STRAY_RESPONSE = 11;

  // expected spectra sets, one per scene configuration
  localparam int SET_Z128_S4 = 0;
  localparam int SET_Z100_S2 = 1;
  localparam int SET_Z128_S0 = 2;

  // frame store response orders
  localparam int MODE_RANDOM = 0;
  localparam int MODE_HOLD_OLDEST = 1;
  localparam int MODE_BURST = 2;

  // stray beats of the frame store
  localparam int STRAY_NONE = 0;
  localparam int STRAY_UNISSUED = 1;
  localparam int STRAY_STALE = 2;
  localparam int STRAY_COPY = 3;

  // stream ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  int error_count = 0;
  longint core_cycle = 0;

  // test mode: each reset pin acts on its domain directly, with no
  // synchronizer edges, and the clocks may stand still through a reset
  bit direct_resets = 0;

  // edges from a reset release to the first edge out of reset
  function automatic int synchronizer_edges();
    return direct_resets ? 0 : 2;
  endfunction

  // pair j of group g in row r is model pair (4g + j + 5(g / 8) + 13r) mod 32, so
  // groups 0 to 7 of any row hold every model pair and each partition sees all of them
  function automatic int model_pair(int row, int group, int pair);
    return (4 * group + pair + 5 * (group / 8) + 13 * row) % MODEL_PAIRS;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR %0d at core cycle %0d: %s", error_count, core_cycle, message);
    end
  endfunction

  function automatic int unsigned next_random(int unsigned state);
    int unsigned x;
    x = (state == 0) ? 32'h9E37_79B9 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
