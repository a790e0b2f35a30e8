// Root of the clock trunk: scan muxes, the five regional gates and their
// enable flops, the reset flops and the bring-up sweep. Every flop here is
// ungated and sits at a tap. An enable is registered one cycle ahead of
// the edge it opens, and reset and the sweep force every gate on so that
// gated flops see their synchronous reset and the macros see the sweep.
module hre_trunk (
  input  logic       clk_core,
  input  logic       clk_cfg,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       busy_remap,
  input  logic       busy_sketch,
  input  logic       busy_lists,
  input  logic       busy_swap,
  input  logic       busy_config,
  output logic       core_clk_free,
  output logic       cfg_clk_free,
  output logic       clk_remap,
  output logic       clk_sketch,
  output logic       clk_lists,
  output logic       clk_swap,
  output logic       clk_config,
  output logic       rst_core,
  output logic       rst_cfg,
  output logic       sweep_active,
  output logic [7:0] sweep_index,
  output logic       ready
);

  // Scan clock selection
  hre_clock_mux u_mux_core (
    .clk_func    (clk_core),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (core_clk_free)
  );

  hre_clock_mux u_mux_cfg (
    .clk_func    (clk_cfg),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (cfg_clk_free)
  );

  // Reset flops
  logic rst_core_q;
  logic rst_cfg_q;

  always_ff @(posedge core_clk_free) begin
    rst_core_q <= ~rst_n;
  end

  // The clk_cfg domain takes the core reset flop over the timed 2:1
  // crossing; the clock edges are aligned, so no synchronizer is needed.
  always_ff @(posedge cfg_clk_free) begin
    rst_cfg_q <= rst_core_q;
  end

  assign rst_core = rst_core_q;
  assign rst_cfg = rst_cfg_q;

  // Bring-up sweep
  logic       sweep_active_q;
  logic [7:0] sweep_index_q;
  logic       ready_q;

  always_ff @(posedge core_clk_free) begin
    if (rst_core_q) begin
      sweep_active_q <= 1'b1;
      sweep_index_q <= 8'd0;
      ready_q <= 1'b0;
    end else if (sweep_active_q) begin
      sweep_index_q <= sweep_index_q + 8'd1;
      if (sweep_index_q == 8'd255) begin
        sweep_active_q <= 1'b0;
        ready_q <= 1'b1;
      end
    end
  end

  assign sweep_active = sweep_active_q;
  assign sweep_index = sweep_index_q;
  assign ready = ready_q;

  // Gate enable flops
  logic force_on;
  logic en_remap_q;
  logic en_sketch_q;
  logic en_lists_q;
  logic en_swap_q;
  logic en_config_q;

  assign force_on = rst_core_q | sweep_active_q;

  always_ff @(posedge core_clk_free) begin
    en_remap_q <= force_on | busy_remap;
    en_sketch_q <= force_on | busy_sketch;
    en_lists_q <= force_on | busy_lists;
    en_swap_q <= force_on | busy_swap;
  end

  always_ff @(posedge cfg_clk_free) begin
    en_config_q <= rst_core_q | rst_cfg_q | busy_config;
  end

  // Regional gates
  hre_clock_gate u_gate_remap (
    .clk         (core_clk_free),
    .enable      (en_remap_q),
    .test_enable (scan_en),
    .gclk        (clk_remap)
  );

  hre_clock_gate u_gate_sketch (
    .clk         (core_clk_free),
    .enable      (en_sketch_q),
    .test_enable (scan_en),
    .gclk        (clk_sketch)
  );

  hre_clock_gate u_gate_lists (
    .clk         (core_clk_free),
    .enable      (en_lists_q),
    .test_enable (scan_en),
    .gclk        (clk_lists)
  );

  hre_clock_gate u_gate_swap (
    .clk         (core_clk_free),
    .enable      (en_swap_q),
    .test_enable (scan_en),
    .gclk        (clk_swap)
  );

  hre_clock_gate u_gate_config (
    .clk         (cfg_clk_free),
    .enable      (en_config_q),
    .test_enable (scan_en),
    .gclk        (clk_config)
  );

endmodule
