// Responder count as a tree of adders, after the match counter built from
// cascaded adders in the FPGA associative coprocessor article: bits are
// added in pairs, the pair sums in pairs again, and so on to the root.
module hre_lists_count #(
  parameter int WIDTH = 40,
  parameter int COUNT_W = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]   responders,
  output logic [COUNT_W-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LEAVES = 1 << LEVELS;

  // Level 0 holds the bits, padded to a power of two with zeros
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int NODES = LEAVES >> l;

    logic [COUNT_W-1:0] sum [NODES];

    for (genvar i = 0; i < NODES; i++) begin : g_node
      if (l == 0 && i < WIDTH) begin : g_bit
        assign sum[i] = COUNT_W'(responders[i]);
      end else if (l == 0) begin : g_pad
        assign sum[i] = '0;
      end else begin : g_add
        assign sum[i] = g_level[l-1].sum[2*i] + g_level[l-1].sum[2*i+1];
      end
    end
  end

  assign count = g_level[LEVELS].sum[0];

endmodule
