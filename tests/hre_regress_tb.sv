// Regression testbench of the reinterleave engine, one run per +test=NAME.
`timescale 1ns/1ps

module hre_regress_tb;

  import hre_tb_pkg::*;
  import hre_regress_pkg::*;

  hre_tb_pins pins ();

  // Clocks: clk_cfg at twice the clk_core period with rising edges aligned
  bit cfg_phase = 1'b0;

  initial begin
    pins.period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", pins.period_ns));
    pins.clk_core = 1'b0;
    pins.clk_cfg = 1'b0;
    #(pins.period_ns / 2.0);
    forever begin
      pins.clk_core = 1'b1;
      pins.clk_cfg = !cfg_phase;
      #(pins.period_ns / 2.0);
      pins.clk_core = 1'b0;
      #(pins.period_ns / 2.0);
      cfg_phase = !cfg_phase;
    end
  end

  initial begin
    pins.scan_clk = 1'b0;
    forever begin
      #5.0;
      pins.scan_clk = !pins.scan_clk;
    end
  end

  // Design under test
  logic [7:0] scan_out;

  hre dut (
    .clk_core           (pins.clk_core),
    .clk_cfg            (pins.clk_cfg),
    .scan_clk           (pins.scan_clk),
    .rst_n              (pins.rst_n),
    .scan_mode          (pins.scan_mode),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out),
    .req_valid          (pins.req_valid),
    .req_data           (pins.req_data),
    .rmp_valid          (pins.rmp_valid),
    .rmp_data           (pins.rmp_data),
    .swp_out_cmd_valid  (pins.swp_out_cmd_valid),
    .swp_out_cmd        (pins.swp_out_cmd),
    .swp_out_data_valid (pins.swp_out_data_valid),
    .swp_out_data       (pins.swp_out_data),
    .swp_out_credit     (pins.swp_out_credit),
    .swp_in_cmd_valid   (pins.swp_in_cmd_valid),
    .swp_in_cmd         (pins.swp_in_cmd),
    .swp_in_data_valid  (pins.swp_in_data_valid),
    .swp_in_data        (pins.swp_in_data),
    .swp_in_credit      (pins.swp_in_credit),
    .axil_awvalid       (pins.axil_awvalid),
    .axil_awready       (pins.axil_awready),
    .axil_awaddr        (pins.axil_awaddr),
    .axil_wvalid        (pins.axil_wvalid),
    .axil_wready        (pins.axil_wready),
    .axil_wdata         (pins.axil_wdata),
    .axil_wstrb         (pins.axil_wstrb),
    .axil_bvalid        (pins.axil_bvalid),
    .axil_bready        (pins.axil_bready),
    .axil_bresp         (pins.axil_bresp),
    .axil_arvalid       (pins.axil_arvalid),
    .axil_arready       (pins.axil_arready),
    .axil_araddr        (pins.axil_araddr),
    .axil_rvalid        (pins.axil_rvalid),
    .axil_rready        (pins.axil_rready),
    .axil_rdata         (pins.axil_rdata),
    .axil_rresp         (pins.axil_rresp)
  );

  // Inputs start quiet, with reset asserted
  initial begin
    hre_regress bench;
    pins.rst_n = 1'b0;
    pins.scan_mode = 1'b0;
    pins.req_valid = 1'b0;
    pins.req_data = '0;
    pins.swp_out_credit = 1'b0;
    pins.swp_in_cmd_valid = 1'b0;
    pins.swp_in_cmd = '0;
    pins.swp_in_data_valid = 1'b0;
    pins.swp_in_data = '0;
    pins.axil_awvalid = 1'b0;
    pins.axil_awaddr = '0;
    pins.axil_wvalid = 1'b0;
    pins.axil_wdata = '0;
    pins.axil_wstrb = '0;
    pins.axil_bready = 1'b0;
    pins.axil_arvalid = 1'b0;
    pins.axil_araddr = '0;
    pins.axil_rready = 1'b0;
    bench = new(pins);
    bench.run_regress();
    $finish;
  end

endmodule
