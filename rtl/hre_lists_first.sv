// First-responder resolver as a prefix-OR tree, after the multiple-match
// resolver of the FPGA associative coprocessor article and the "find first
// responder" command of the STARAN chapter (section 5.5.1). A ripple chain
// over 40 entries takes more than a cycle, so each level ORs in the bits
// 2^l places below and the tree is log2(WIDTH) levels deep.
module hre_lists_first #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] prefix,
  output logic [WIDTH-1:0] first
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] level [LEVELS+1];

  assign level[0] = request;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    assign level[l+1] = level[l] | (level[l] << (1 << l));
  end

  // Bit j of prefix is set when some request sits at or below j
  assign prefix = level[LEVELS];
  assign first = request & ~(prefix << 1);

endmodule
