// One sketch row's hash: an XOR fold of the 34-bit key to a 10-bit index.
module hre_sketch_hash #(
  parameter int MULTIPLIER = 1,
  parameter int OFFSET = 0,
  parameter logic [9:0] SEED = 10'h000
) (
  input  logic [33:0] key,
  output logic [9:0]  index
);

  // Key bit i lands on index bit ((MULTIPLIER * i + OFFSET) mod 34) mod 10.
  // MULTIPLIER must be odd and not 17, so that the map permutes the key.
  function automatic logic [33:0] fold_mask(int index_bit);
    logic [33:0] mask;
    mask = '0;
    for (int i = 0; i < 34; i++) begin
      if (((MULTIPLIER * i + OFFSET) % 34) % 10 == index_bit) begin
        mask[i] = 1'b1;
      end
    end
    return mask;
  endfunction

  for (genvar b = 0; b < 10; b++) begin : g_bit
    localparam logic [33:0] MASK = fold_mask(b);
    assign index[b] = SEED[b] ^ (^(key & MASK));
  end

endmodule
