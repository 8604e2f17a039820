module ifp_id_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       allocate,
  input  logic [1:0] allocate_part,
  input  logic [7:0] allocate_step,
  output logic       available,
  output logic [5:0] available_id,
  input  logic [5:0] lookup_id,
  output logic [1:0] lookup_part,
  output logic [7:0] lookup_step,
  output logic       lookup_busy,
  input  logic       release_valid,
  input  logic [5:0] release_id
);

  localparam int IDS = 64;

  logic [IDS-1:0] id_busy;
  logic           entry_write;
  logic [5:0]     entry_id;
  logic [9:0]     entry_data;
  logic [9:0]     entry [IDS];

  // lowest free ID
  always_comb begin
    available = 1'b0;
    available_id = 6'd0;
    for (int id = IDS - 1; id >= 0; id--) begin
      if (!id_busy[id]) begin
        available = 1'b1;
        available_id = 6'(id);
      end
    end
  end

  // taken at allocation, returned at the bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_busy <= '0;
    end else begin
      for (int id = 0; id < IDS; id++) begin
        if (allocate && available_id == 6'(id)) begin
          id_busy[id] <= 1'b1;
        end else if (release_valid && release_id == 6'(id)) begin
          id_busy[id] <= 1'b0;
        end
      end
    end
  end

  // entries are written a cycle after allocation so that every gate enable
  // comes from registers, which is early enough because no response can
  // return before the address handshake that follows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
    end else begin
      entry_write <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_id <= available_id;
      entry_data <= {allocate_part, allocate_step};
    end
  end

  for (genvar id = 0; id < IDS; id++) begin : g_entry
    logic entry_clk;

    ifp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write && entry_id == 6'(id)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [9:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= entry_data;
    end

    assign entry[id] = stored;
  end

  assign {lookup_part, lookup_step} = entry[lookup_id];
  assign lookup_busy = id_busy[lookup_id];

endmodule
