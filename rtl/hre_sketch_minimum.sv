// Rows that hold the least of a key's four counters, and the estimate
// one above it.
module hre_sketch_minimum (
  input  logic [3:0][15:0] count,
  output logic [3:0]       is_minimum,
  output logic [15:0]      estimate
);

  // Pairwise compares
  logic [3:0][3:0] not_above;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int s = 0; s < 4; s++) begin
        not_above[r][s] = count[r] <= count[s];
      end
    end
  end

  // Rows holding the minimum
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      is_minimum[r] = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (s != r) begin
          is_minimum[r] = is_minimum[r] & not_above[r][s];
        end
      end
    end
  end

  // Each lane is incremented before the select, which keeps the adder
  // beside the compares instead of behind them.
  logic [3:0][15:0] above;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      above[r] = (count[r] == 16'hFFFF) ? 16'hFFFF : count[r] + 16'd1;
    end
  end

  always_comb begin
    estimate = above[3];
    for (int r = 2; r >= 0; r--) begin
      if (is_minimum[r]) begin
        estimate = above[r];
      end
    end
  end

endmodule
