// Scan shift through every chain of the netlist: length, polarity and data.
`timescale 1ns/1ps

module hre_scan_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTS of the netlist under test
  `include "hre_scan_chains.svh"

  localparam int CHECKED_BITS = 64;

  // Shift mode: both root muxes pass scan_clk and every gate is open
  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #5.0 scan_clk = !scan_clk;

  hre dut (
    .clk_core           (1'b0),
    .clk_cfg            (1'b0),
    .scan_clk           (scan_clk),
    .rst_n              (1'b1),
    .scan_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .req_valid          (1'b0),
    .req_data           ('0),
    .rmp_valid          (),
    .rmp_data           (),
    .swp_out_cmd_valid  (),
    .swp_out_cmd        (),
    .swp_out_data_valid (),
    .swp_out_data       (),
    .swp_out_credit     (1'b0),
    .swp_in_cmd_valid   (1'b0),
    .swp_in_cmd         ('0),
    .swp_in_data_valid  (1'b0),
    .swp_in_data        ('0),
    .swp_in_credit      (),
    .axil_awvalid       (1'b0),
    .axil_awready       (),
    .axil_awaddr        ('0),
    .axil_wvalid        (1'b0),
    .axil_wready        (),
    .axil_wdata         ('0),
    .axil_wstrb         ('0),
    .axil_bvalid        (),
    .axil_bready        (1'b0),
    .axil_bresp         (),
    .axil_arvalid       (1'b0),
    .axil_arready       (),
    .axil_araddr        ('0),
    .axil_rvalid        (),
    .axil_rready        (1'b0),
    .axil_rdata         (),
    .axil_rresp         ()
  );

  // A random bit stream goes into every chain. After each rising edge the
  // output is recorded, so sent[k][n] can first appear in seen[k][n + L - 1].
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[k]) if (CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
    return longest;
  endfunction

  // Delay and polarity at which the output repeats the input exactly, or 0
  function automatic int measured_length(int chain, output bit inverts);
    for (int length = 1; length + CHECKED_BITS <= seen[chain].size(); length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int cycle = length - 1; cycle < seen[chain].size() && match; cycle++) begin
          if (seen[chain][cycle] !== logic'(sent[chain][cycle - length + 1] ^ polarity[0])) match = 1'b0;
        end
        if (match) begin
          inverts = polarity[0];
          return length;
        end
      end
    end
    inverts = 1'b0;
    return 0;
  endfunction

  initial begin
    int cycles;
    int errors;
    cycles = 3 * longest_chain() + 2 * CHECKED_BITS;
    errors = 0;
    @(negedge scan_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        bit value;
        value = 1'($urandom);
        sent[k].push_back(value);
        scan_in[k] = value;
      end
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) seen[k].push_back(scan_out[k]);
    end

    for (int k = 0; k < CHAINS; k++) begin
      bit inverts;
      int length;
      length = measured_length(k, inverts);
      $display("FIGURE scan_chain%0d_length %0d", k, length);
      if (length == 0) begin
        $error("chain %0d: scan_out[%0d] never repeats scan_in[%0d] at any length", k, k, k);
        errors++;
      end else if (length != CHAIN_LENGTH[k] || inverts != CHAIN_INVERTS[k]) begin
        $error("chain %0d: %0d flops and %s, the netlist has %0d flops and %s", k, length,
               inverts ? "inverted" : "kept", CHAIN_LENGTH[k], CHAIN_INVERTS[k] ? "inverts" : "keeps");
        errors++;
      end
    end
    if (errors == 0) $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    else $display("SCAN FAIL %0d chains wrong", errors);
    $finish;
  end

endmodule
