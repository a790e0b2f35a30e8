// Cold probe walk: the stripes of one channel inside the installed range,
// four hosts each, wrapping from the limit back to the base.
module hre_sketch_probe (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  channel,
  input  logic [31:0] stripe_base,
  input  logic [31:0] stripe_limit,
  input  logic        range_valid,
  input  logic        advance,
  output logic [31:0] stripe,
  output logic [1:0]  host,
  output logic        in_range
);

  // First stripe of the channel at or above the base. The carry bit keeps
  // a base near the top of the stripe space from wrapping to zero.
  logic [32:0] first;
  logic [32:0] first_q;

  assign first = {1'b0, stripe_base[31:3], channel} + ((channel < stripe_base[2:0]) ? 33'd8 : 33'd0);

  always_ff @(posedge clk) begin
    first_q <= first;
  end

  // Range check, one cycle behind the walk
  logic [32:0] stripe_q;
  logic [1:0]  host_q;
  logic        inside_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      inside_q <= 1'b0;
    end else begin
      inside_q <= range_valid & (stripe_q >= {1'b0, stripe_base}) & (stripe_q <= {1'b0, stripe_limit}) & (stripe_q[2:0] == channel);
    end
  end

  // Walk. A stripe that leaves the range or the channel restarts the walk
  // at the first stripe, and its partial figure is dropped. The reload
  // repeats while the check is a cycle behind, which is harmless.
  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_q <= '0;
      host_q <= 2'd0;
    end else if (advance) begin
      host_q <= host_q + 2'd1;
      if (host_q == 2'd3) begin
        stripe_q <= stripe_q + 33'd8;
      end
    end else if (!inside_q) begin
      stripe_q <= first_q;
      host_q <= 2'd0;
    end
  end

  assign stripe = stripe_q[31:0];
  assign host = host_q;
  assign in_range = inside_q;

endmodule
