// Short queue of list requests waiting for a free slot in the update pipeline.
module hre_lists_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2,
  parameter int VALUE_W = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             halve,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             filled_any
);

  logic [DEPTH-1:0] filled;
  logic [WIDTH-1:0] slot [DEPTH];

  // A push into a full queue drops the oldest request. Only estimates can
  // meet a full queue, and a lost estimate is made good by the next sample.
  logic             shift;
  logic [DEPTH-1:0] kept_filled;
  logic [WIDTH-1:0] kept_slot [DEPTH];

  assign shift = pop | (push & filled[DEPTH-1]);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!shift) begin
        kept_filled[i] = filled[i];
        kept_slot[i] = slot[i];
      end else if (i + 1 < DEPTH) begin
        kept_filled[i] = filled[i+1];
        kept_slot[i] = slot[i+1];
      end else begin
        kept_filled[i] = 1'b0;
        kept_slot[i] = slot[i];
      end
      if (halve) begin
        kept_slot[i][VALUE_W-1:0] = kept_slot[i][VALUE_W-1:0] >> 1;
      end
    end
  end

  // Fill the first free slot
  logic [DEPTH-1:0] ladder;
  logic [DEPTH-1:0] landing;

  assign ladder = DEPTH'({kept_filled, 1'b1});
  assign landing = {DEPTH{push}} & ~kept_filled & ladder;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (landing[i]) begin
        slot[i] <= push_data;
      end else begin
        slot[i] <= kept_slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      filled <= kept_filled | landing;
    end
  end

  assign head_valid = filled[0];
  assign head_data = slot[0];
  assign filled_any = |filled;

endmodule
