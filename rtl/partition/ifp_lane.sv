module ifp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load_start,
  input  logic [2:0]  load_tag,
  input  logic        load_valid,
  input  logic        load_copy,
  input  logic [7:0]  load_step,
  input  logic [15:0] load_pixel_even,
  input  logic [15:0] load_pixel_odd,
  input  logic [15:0] load_mean_even,
  input  logic [15:0] load_mean_odd,
  input  logic [15:0] load_window,
  input  logic        load_last,
  input  logic [7:0]  cfg_zpd_step,
  input  logic [3:0]  cfg_bin_shift,
  input  logic        out_ready,
  output logic        ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [2:0]  out_tag,
  output logic        out_last
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    TRANSFORM_64,
    PHASE,
    TRANSFORM_256,
    OUTPUT
  } state_t;

  state_t state;
  state_t state_next;

  // clock gates
  logic load_clk;
  logic pipe_clk;
  logic pipe_active;
  logic pipe_busy;
  logic tick;

  // both gates stay open in reset, because a simulation from a random start
  // can hold rst_n low with no falling edge, and a flop behind a stopped gate
  // would then keep its random state
  ifp_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_start | (state == LOAD) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  // the output pipeline also stalls on this gate while a word waits for out_ready
  assign tick = pipe_active & (~out_valid | out_ready);

  ifp_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (tick | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (pipe_clk)
  );

  // load pipeline
  logic        load_write;
  logic        load_write_bank;
  logic [7:0]  load_write_address;
  logic [31:0] load_write_data;
  logic        load_write_last;
  logic [1:0]  main_shift;
  logic [1:0]  free_shift;

  ifp_lane_load u_load (
    .clk             (load_clk),
    .rst_n           (rst_n),
    .load_start      (load_start),
    .load_valid      (load_valid),
    .load_copy       (load_copy),
    .load_step       (load_step),
    .load_pixel_even (load_pixel_even),
    .load_pixel_odd  (load_pixel_odd),
    .load_mean_even  (load_mean_even),
    .load_mean_odd   (load_mean_odd),
    .load_window     (load_window),
    .load_last       (load_last),
    .zpd_step        (cfg_zpd_step),
    .write_valid     (load_write),
    .write_bank      (load_write_bank),
    .write_address   (load_write_address),
    .write_data      (load_write_data),
    .write_last      (load_write_last),
    .main_shift      (main_shift),
    .free_shift      (free_shift)
  );

  // transform engine
  logic        fft_start;
  logic        fft_done;
  logic [3:0]  fft_exponent;
  logic        points_256;
  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;
  logic        fft_bank0_enable;
  logic        fft_bank0_write;
  logic [7:0]  fft_bank0_address;
  logic [31:0] fft_bank0_write_data;
  logic        fft_bank1_enable;
  logic        fft_bank1_write;
  logic [7:0]  fft_bank1_address;
  logic [31:0] fft_bank1_write_data;

  assign points_256 = (state == TRANSFORM_256);

  ifp_fft_engine u_fft (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .start            (fft_start),
    .points_256       (points_256),
    .first_shift      (points_256 ? main_shift : free_shift),
    .bank0_read_data  (bank0_read_data),
    .bank1_read_data  (bank1_read_data),
    .busy             (),
    .done             (fft_done),
    .exponent         (fft_exponent),
    .bank0_enable     (fft_bank0_enable),
    .bank0_write      (fft_bank0_write),
    .bank0_address    (fft_bank0_address),
    .bank0_write_data (fft_bank0_write_data),
    .bank1_enable     (fft_bank1_enable),
    .bank1_write      (fft_bank1_write),
    .bank1_address    (fft_bank1_address),
    .bank1_write_data (fft_bank1_write_data)
  );

  // phase and output reads
  logic        phase_start;
  logic        output_start;
  logic        phase_done;
  logic        output_done;
  logic        reader_busy;
  logic        read_bank0_enable;
  logic        read_bank0_write;
  logic [7:0]  read_bank0_address;
  logic [31:0] read_bank0_write_data;
  logic        read_bank1_enable;
  logic        read_bank1_write;
  logic [7:0]  read_bank1_address;
  logic [31:0] read_bank1_write_data;
  logic        vector_mode;
  logic        item_valid;
  logic [16:0] item_x;
  logic [16:0] item_y;
  logic [15:0] item_theta;
  logic        cordic_valid;
  logic [21:0] cordic_x;
  logic [15:0] cordic_angle;
  logic        cordic_busy;

  ifp_lane_reader u_reader (
    .clk              (clk),
    .pipe_clk         (pipe_clk),
    .rst_n            (rst_n),
    .tick             (tick),
    .phase_start      (phase_start),
    .output_start     (output_start),
    .bank0_read_data  (bank0_read_data),
    .bank1_read_data  (bank1_read_data),
    .bank0_enable     (read_bank0_enable),
    .bank0_write      (read_bank0_write),
    .bank0_address    (read_bank0_address),
    .bank0_write_data (read_bank0_write_data),
    .bank1_enable     (read_bank1_enable),
    .bank1_write      (read_bank1_write),
    .bank1_address    (read_bank1_address),
    .bank1_write_data (read_bank1_write_data),
    .vector_mode      (vector_mode),
    .item_valid       (item_valid),
    .item_x           (item_x),
    .item_y           (item_y),
    .item_theta       (item_theta),
    .angle_valid      (cordic_valid & vector_mode),
    .angle            (cordic_angle),
    .phase_done       (phase_done),
    .output_done      (output_done),
    .busy             (reader_busy)
  );

  // shared CORDIC, vectoring for phases and rotation for bins
  ifp_cordic u_cordic (
    .clk         (pipe_clk),
    .rst_n       (rst_n),
    .vector_mode (vector_mode),
    .in_valid    (item_valid),
    .in_x        (item_x),
    .in_y        (item_y),
    .in_theta    (item_theta),
    .out_valid   (cordic_valid),
    .out_x       (cordic_x),
    .out_angle   (cordic_angle),
    .busy        (cordic_busy)
  );

  // output scaling and words
  logic [5:0]  output_shift;
  logic [1:0]  output_pair;
  logic        bin_valid;
  logic [15:0] bin;
  logic        scale_busy;

  ifp_lane_scale u_scale (
    .clk       (pipe_clk),
    .rst_n     (rst_n),
    .shift     (output_shift),
    .in_valid  (cordic_valid & ~vector_mode),
    .in_x      (cordic_x),
    .out_valid (bin_valid),
    .out_bin   (bin),
    .busy      (scale_busy)
  );

  ifp_lane_output u_output (
    .clk       (pipe_clk),
    .rst_n     (rst_n),
    .pair      (output_pair),
    .in_valid  (bin_valid),
    .in_bin    (bin),
    .out_ready (out_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_tag   (out_tag),
    .out_last  (out_last)
  );

  assign pipe_busy = reader_busy | cordic_busy | scale_busy | out_valid;

  // phase control
  logic [1:0] period_pair;
  logic       transform_done;

  assign phase_start = (state == TRANSFORM_64) & transform_done & ~pipe_busy;
  assign output_start = (state == TRANSFORM_256) & fft_done;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (load_start) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (load_write_last) begin
          state_next = TRANSFORM_64;
        end
      end
      TRANSFORM_64: begin
        // the previous output may still hold the CORDIC
        if (phase_start) begin
          state_next = PHASE;
        end
      end
      PHASE: begin
        if (phase_done) begin
          state_next = TRANSFORM_256;
        end
      end
      TRANSFORM_256: begin
        if (fft_done) begin
          state_next = OUTPUT;
        end
      end
      OUTPUT: begin
        if (output_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fft_start <= 1'b0;
      transform_done <= 1'b0;
      pipe_active <= 1'b0;
    end else begin
      state <= state_next;
      fft_start <= (state_next == TRANSFORM_64 || state_next == TRANSFORM_256) && state_next != state;
      if (state != TRANSFORM_64) begin
        transform_done <= 1'b0;
      end else if (fft_done) begin
        transform_done <= 1'b1;
      end
      pipe_active <= (state_next == PHASE) | (state_next == OUTPUT) | pipe_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && load_start) begin
      period_pair <= load_tag[2:1];
    end
    if (output_start) begin
      output_pair <= period_pair;
      output_shift <= 6'd17 + {2'b00, cfg_bin_shift} - {2'b00, fft_exponent};
    end
  end

  assign ready = (state == IDLE);

  // bank port owner follows the phase
  logic        bank0_enable;
  logic        bank0_write;
  logic [7:0]  bank0_address;
  logic [31:0] bank0_write_data;
  logic        bank1_enable;
  logic        bank1_write;
  logic [7:0]  bank1_address;
  logic [31:0] bank1_write_data;

  always_comb begin
    case (state)
      LOAD: begin
        bank0_enable = load_write & ~load_write_bank;
        bank0_write = 1'b1;
        bank0_address = load_write_address;
        bank0_write_data = load_write_data;
        bank1_enable = load_write & load_write_bank;
        bank1_write = 1'b1;
        bank1_address = load_write_address;
        bank1_write_data = load_write_data;
      end
      TRANSFORM_64, TRANSFORM_256: begin
        bank0_enable = fft_bank0_enable;
        bank0_write = fft_bank0_write;
        bank0_address = fft_bank0_address;
        bank0_write_data = fft_bank0_write_data;
        bank1_enable = fft_bank1_enable;
        bank1_write = fft_bank1_write;
        bank1_address = fft_bank1_address;
        bank1_write_data = fft_bank1_write_data;
      end
      default: begin
        bank0_enable = read_bank0_enable;
        bank0_write = read_bank0_write;
        bank0_address = read_bank0_address;
        bank0_write_data = read_bank0_write_data;
        bank1_enable = read_bank1_enable;
        bank1_write = read_bank1_write;
        bank1_address = read_bank1_address;
        bank1_write_data = read_bank1_write_data;
      end
    endcase
  end

  ifp_sram_256x32 u_bank0 (
    .clk        (clk),
    .enable     (bank0_enable),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (bank0_write_data),
    .read_data  (bank0_read_data)
  );

  ifp_sram_256x32 u_bank1 (
    .clk        (clk),
    .enable     (bank1_enable),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (bank1_write_data),
    .read_data  (bank1_read_data)
  );

endmodule
