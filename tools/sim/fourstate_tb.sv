`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 7.692;
  localparam real SENSOR_PERIOD = 10.0;
  localparam real REG_PERIOD = 40.0;

  // minimum low times of the resets
  localparam real CORE_RESET = 160.0;
  localparam real REG_RESET = 80.0;
  localparam real SENSOR_RESET = 20.0;

  // each reset leaves the synchronizer on the second edge of its clock; the
  // check starts one edge later
  localparam int SETTLE_EDGES = 3;
  localparam int CHECK_CYCLES = 200;

  logic core_clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic sensor_rst_n = 1'bx;
  logic reg_rst_n = 1'bx;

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

  int faults = 0;
  bit core_checked = 0;
  bit reg_checked = 0;

  initial begin
    #(CORE_PERIOD * 0.3);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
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
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .sensor_in     ({33{4'b1010}}),
    .sensor_out    (sensor_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // The resets start together from an unknown level, each low for its
  // minimum. +skip_reset=core leaves one out, to see the check fail.
  string skipped = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    #1.0;
    core_rst_n = skipped == "core" ? 1'bx : 1'b0;
    sensor_rst_n = skipped == "sensor" ? 1'bx : 1'b0;
    reg_rst_n = skipped == "reg" ? 1'bx : 1'b0;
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
  end

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      if (faults < 20) begin
        $display("FAIL at %0.3f ns: %s is %b after reset", $realtime, name, value);
      end
      faults++;
    end
  endtask

  // core outputs, the partitions' included
  initial begin
    wait (core_rst_n === 1'b1);
    repeat (SETTLE_EDGES) @(posedge core_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      expect_known("m_axi_arvalid", m_axi_arvalid);
      expect_known("m_axi_rready", m_axi_rready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("u_partition0.fill_ready", dut.u_partition0.fill_ready);
      expect_known("u_partition0.spec_valid", dut.u_partition0.spec_valid);
      expect_known("u_partition0.busy", dut.u_partition0.busy);
      expect_known("u_partition1.fill_ready", dut.u_partition1.fill_ready);
      expect_known("u_partition1.spec_valid", dut.u_partition1.spec_valid);
      expect_known("u_partition1.busy", dut.u_partition1.busy);
      expect_known("u_partition2.fill_ready", dut.u_partition2.fill_ready);
      expect_known("u_partition2.spec_valid", dut.u_partition2.spec_valid);
      expect_known("u_partition2.busy", dut.u_partition2.busy);
      expect_known("u_partition3.fill_ready", dut.u_partition3.fill_ready);
      expect_known("u_partition3.spec_valid", dut.u_partition3.spec_valid);
      expect_known("u_partition3.busy", dut.u_partition3.busy);
    end
    core_checked = 1;
  end

  initial begin
    wait (reg_rst_n === 1'b1);
    repeat (SETTLE_EDGES) @(posedge reg_clk);
    repeat (CHECK_CYCLES / 4) begin
      @(negedge reg_clk);
      expect_known("reg_ack", reg_ack);
    end
    reg_checked = 1;
  end

  initial begin
    wait (core_checked && reg_checked);
    if (faults) begin
      $error("four-state: %0d unknown control outputs after reset", faults);
    end else begin
      $display("four-state: every control output known for %0d core and %0d register cycles after reset",
               CHECK_CYCLES, CHECK_CYCLES / 4);
    end
    $finish;
  end

  initial begin
    #(CORE_RESET + (SETTLE_EDGES + CHECK_CYCLES) * REG_PERIOD);
    $error("four-state: the checks did not finish");
    $finish;
  end

endmodule
