module ifp_regport_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        hold_write,
  input  logic [13:0] hold_address,
  input  logic [31:0] hold_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic        running,
  input  logic        busy,
  input  logic [15:0] row,
  input  logic        error_valid,
  input  logic [5:0]  error_id,
  input  logic [7:0]  error_step,
  input  logic [15:0] error_row,
  input  logic        stray_response,
  output logic        start,
  output logic [31:0] frame_base,
  output logic [15:0] row_count,
  output logic [7:0]  zpd_step,
  output logic [3:0]  bin_shift,
  output logic        table_write,
  output logic        window_write,
  output logic [7:0]  table_address,
  output logic [15:0] table_data
);

  localparam logic [23:0] IDENTIFICATION = 24'h49_4650;

  localparam logic [3:0] ADDRESS_ID         = 4'd0;
  localparam logic [3:0] ADDRESS_CTRL       = 4'd1;
  localparam logic [3:0] ADDRESS_STATUS     = 4'd2;
  localparam logic [3:0] ADDRESS_FRAME_BASE = 4'd3;
  localparam logic [3:0] ADDRESS_ROW_COUNT  = 4'd4;
  localparam logic [3:0] ADDRESS_ZPD_STEP   = 4'd5;
  localparam logic [3:0] ADDRESS_BIN_SHIFT  = 4'd6;
  localparam logic [3:0] ADDRESS_ROW        = 4'd7;
  localparam logic [3:0] ADDRESS_ERR_COUNT  = 4'd8;
  localparam logic [3:0] ADDRESS_ERR_FIRST  = 4'd9;

  logic        busy_any;
  logic        idle;
  logic        access;
  logic        write_access;
  logic        register_page;
  logic        table_page;
  logic        window_page;
  logic        last_entry;
  logic        select_ctrl;
  logic        select_status;
  logic        select_frame_base;
  logic        select_row_count;
  logic        select_zpd_step;
  logic        select_bin_shift;
  logic        config_write;
  logic        start_request;
  logic        start_allowed;
  logic        clear_error;
  logic        record_error;
  logic [15:0] error_count_base;

  logic        reg_table_loaded;
  logic        window_loaded;
  logic        axi_error;
  logic        write_ignored;
  logic        start_refused;
  logic        stray_seen;
  logic [15:0] error_count;
  logic [5:0]  first_id;
  logic [7:0]  first_step;
  logic [15:0] first_row;
  logic [31:0] status;
  logic [7:0]  revision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_any <= 1'b0;
    end else begin
      busy_any <= busy;
    end
  end

  assign idle = !running && !busy_any;

  // access handshake
  // A read is taken at one edge, its read data loaded at the next under the
  // enable read_load, and the acknowledge raised at the one after; a write
  // is applied when taken and acknowledged at the next edge. The read data
  // has no reset and the acknowledge crosses to reg_clk, whose side samples
  // it through a core reset, so each takes its next value only from
  // registers that a core reset can only lower, and falls or holds when any
  // of them falls: the reset's assertion reaches the core's registers and
  // the request synchronizer at different moments, and a next value that
  // rose when one of them cleared could reload the read data, or raise the
  // acknowledge at a load edge that the reset had already taken, from
  // registers the same reset is clearing. The read data loads under
  // read_load. The acknowledge rises from ready, which the load or the write
  // sets for one cycle, and holds while the request is high. A reset that
  // meets the load or the write holds the acknowledge low, and the access is
  // served again after the reset. Once the acknowledge may rise, read_load
  // is low and stays low through a core reset, so the data that an
  // acknowledge is answered with does not change.
  logic served;
  logic read_load;
  logic ready;

  assign access = request && !served;
  assign write_access = access && hold_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 1'b0;
      read_load <= 1'b0;
      ready <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (access) begin
        served <= 1'b1;
      end else if (!request) begin
        served <= 1'b0;
      end
      read_load <= access && !hold_write;
      ready <= write_access || read_load;
      acknowledge <= ready || (acknowledge && request);
    end
  end

  // address decode
  assign register_page = hold_address[13:4] == 10'd0;
  assign table_page = hold_address[13:8] == 6'd1;
  assign window_page = hold_address[13:8] == 6'd2;
  assign last_entry = hold_address[7:0] == 8'd255;

  assign select_ctrl = register_page && hold_address[3:0] == ADDRESS_CTRL;
  assign select_status = register_page && hold_address[3:0] == ADDRESS_STATUS;
  assign select_frame_base = register_page && hold_address[3:0] == ADDRESS_FRAME_BASE;
  assign select_row_count = register_page && hold_address[3:0] == ADDRESS_ROW_COUNT;
  assign select_zpd_step = register_page && hold_address[3:0] == ADDRESS_ZPD_STEP;
  assign select_bin_shift = register_page && hold_address[3:0] == ADDRESS_BIN_SHIFT;

  assign config_write = write_access
                        && (select_frame_base || select_row_count || select_zpd_step
                            || select_bin_shift || table_page || window_page);

  assign start_request = write_access && select_ctrl && hold_data[0];
  assign start_allowed = idle && reg_table_loaded && window_loaded && row_count != 16'd0;

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_base <= 32'd0;
      row_count <= 16'd0;
      zpd_step <= 8'd128;
      bin_shift <= 4'd4;
    end else if (config_write && idle) begin
      if (select_frame_base) begin
        frame_base <= hold_data;
      end
      if (select_row_count) begin
        row_count <= hold_data[15:0];
      end
      if (select_zpd_step) begin
        zpd_step <= hold_data[7:0];
      end
      if (select_bin_shift) begin
        bin_shift <= hold_data[3:0];
      end
    end
  end

  // table writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      table_write <= 1'b0;
      window_write <= 1'b0;
      reg_table_loaded <= 1'b0;
      window_loaded <= 1'b0;
    end else begin
      start <= start_request && start_allowed;
      table_write <= config_write && idle && table_page;
      window_write <= config_write && idle && window_page;
      if (config_write && idle && table_page && last_entry) begin
        reg_table_loaded <= 1'b1;
      end
      if (config_write && idle && window_page && last_entry) begin
        window_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_write) begin
      table_address <= hold_address[7:0];
      table_data <= hold_data[15:0];
    end
  end

  // sticky status
  assign clear_error = write_access && select_status && hold_data[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ignored <= 1'b0;
      start_refused <= 1'b0;
      stray_seen <= 1'b0;
    end else begin
      if (config_write && !idle) begin
        write_ignored <= 1'b1;
      end else if (write_access && select_status && hold_data[9]) begin
        write_ignored <= 1'b0;
      end
      if (start_request && !start_allowed) begin
        start_refused <= 1'b1;
      end else if (write_access && select_status && hold_data[10]) begin
        start_refused <= 1'b0;
      end
      if (stray_response) begin
        stray_seen <= 1'b1;
      end else if (write_access && select_status && hold_data[11]) begin
        stray_seen <= 1'b0;
      end
    end
  end

  // an error in the cycle that clears AXI_ERROR is recorded after the clear
  assign error_count_base = clear_error ? 16'd0 : error_count;
  assign record_error = error_valid && (clear_error || !axi_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
      error_count <= 16'd0;
      first_id <= 6'd0;
      first_step <= 8'd0;
      first_row <= 16'd0;
    end else begin
      if (error_valid) begin
        axi_error <= 1'b1;
      end else if (clear_error) begin
        axi_error <= 1'b0;
      end
      if (error_valid && error_count_base != 16'hFFFF) begin
        error_count <= error_count_base + 16'd1;
      end else begin
        error_count <= error_count_base;
      end
      if (record_error) begin
        first_id <= error_id;
        first_step <= error_step;
        first_row <= error_row;
      end
    end
  end

  // revision byte, chosen in metal
  ifp_revision #(
    .VALUE (8'h02)
  ) u_revision (
    .revision (revision)
  );

  // read data
  assign status = {20'd0, stray_seen, start_refused, write_ignored, axi_error, 4'd0,
                   window_loaded, reg_table_loaded, busy_any, running};

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_data <= 32'd0;
      if (register_page) begin
        case (hold_address[3:0])
          ADDRESS_ID:         read_data <= {IDENTIFICATION, revision};
          ADDRESS_STATUS:     read_data <= status;
          ADDRESS_FRAME_BASE: read_data <= frame_base;
          ADDRESS_ROW_COUNT:  read_data <= {16'd0, row_count};
          ADDRESS_ZPD_STEP:   read_data <= {24'd0, zpd_step};
          ADDRESS_BIN_SHIFT:  read_data <= {28'd0, bin_shift};
          ADDRESS_ROW:        read_data <= {16'd0, row};
          ADDRESS_ERR_COUNT:  read_data <= {16'd0, error_count};
          ADDRESS_ERR_FIRST:  read_data <= {first_row, first_step, 2'd0, first_id};
          default:            read_data <= 32'd0;
        endcase
      end
    end
  end

endmodule
