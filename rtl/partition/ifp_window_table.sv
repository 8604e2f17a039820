module ifp_window_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [15:0] tbl_data,
  input  logic        window_read,
  input  logic [7:0]  window_address,
  output logic [15:0] window_read_data
);

  logic        write_pending;
  logic [7:0]  write_address;
  logic [15:0] write_data;

  // table writes arrive from the top, so register them at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= tbl_write;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_write) begin
      write_address <= tbl_addr;
      write_data <= tbl_data;
    end
  end

  ifp_sram_256x16 u_table (
    .clk        (clk),
    .enable     (write_pending | window_read),
    .write      (write_pending),
    .address    (write_pending ? write_address : window_address),
    .write_data (write_data),
    .read_data  (window_read_data)
  );

endmodule
