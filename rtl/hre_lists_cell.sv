// One list entry with its own comparator, after the memory cell of the FPGA
// associative coprocessor article (section on the functional description).
module hre_lists_cell #(
  parameter int KEY_W = 34,
  parameter int VALUE_W = 16
) (
  input  logic               clk,
  input  logic               rst,

  // Search argument and the cell's answer
  input  logic [KEY_W-1:0]   search_key,
  input  logic [VALUE_W-1:0] search_value,
  output logic               equal,
  output logic               more,
  output logic               less,
  output logic               key_match,
  output logic               stripe_match,

  // Stored entry
  output logic               valid,
  output logic               blocked,
  output logic [KEY_W-1:0]   key,
  output logic [VALUE_W-1:0] value,
  output logic               blocked_next,

  // Next state
  input  logic               take_new,
  input  logic               take_previous,
  input  logic               take_next,
  input  logic               mark,
  input  logic               halve,
  input  logic               clear,
  input  logic               unblock,
  input  logic               new_blocked,
  input  logic [KEY_W-1:0]   new_key,
  input  logic [VALUE_W-1:0] new_value,
  input  logic               previous_valid,
  input  logic               previous_blocked,
  input  logic [KEY_W-1:0]   previous_key,
  input  logic [VALUE_W-1:0] previous_value,
  input  logic               next_valid,
  input  logic               next_blocked,
  input  logic [KEY_W-1:0]   next_key,
  input  logic [VALUE_W-1:0] next_value
);

  localparam int STRIPE_W = hre_pkg::STRIPE_W;

  // Compare
  assign equal = value == search_value;
  assign more = value > search_value;
  assign less = ~equal & ~more;
  assign stripe_match = key[STRIPE_W-1:0] == search_key[STRIPE_W-1:0];

  if (KEY_W > STRIPE_W) begin : g_host
    assign key_match = stripe_match & (key[KEY_W-1:STRIPE_W] == search_key[KEY_W-1:STRIPE_W]);
  end else begin : g_stripe
    assign key_match = stripe_match;
  end

  // A clear keeps only the new entry. A block mark travels with the entry
  // that it hits
  assign blocked_next = blocked | mark;

  // Source select
  logic               take_self;
  logic               source_valid;
  logic               source_blocked;
  logic [KEY_W-1:0]   source_key;
  logic [VALUE_W-1:0] source_value;

  assign take_self = ~take_new & ~take_previous & ~take_next;

  assign source_valid = take_new
                      | (take_previous & previous_valid)
                      | (take_next & next_valid)
                      | (take_self & valid);

  assign source_blocked = (take_new & new_blocked)
                        | (take_previous & previous_blocked)
                        | (take_next & next_blocked)
                        | (take_self & blocked_next);

  assign source_key = ({KEY_W{take_new}} & new_key)
                    | ({KEY_W{take_previous}} & previous_key)
                    | ({KEY_W{take_next}} & next_key)
                    | ({KEY_W{take_self}} & key);

  assign source_value = ({VALUE_W{take_new}} & new_value)
                      | ({VALUE_W{take_previous}} & previous_value)
                      | ({VALUE_W{take_next}} & next_value)
                      | ({VALUE_W{take_self}} & value);

  // Entry register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      blocked <= 1'b0;
    end else begin
      valid <= source_valid & (take_new | ~clear);
      blocked <= source_blocked & ~unblock & (take_new | ~clear);
    end
  end

  always_ff @(posedge clk) begin
    key <= source_key;
    if (halve) begin
      value <= source_value >> 1;
    end else begin
      value <= source_value;
    end
  end

endmodule
