// Request queues of one list and the choice of the next request for its
// update pipeline.
module hre_lists_requests #(
  parameter int KEY_W = 34,
  parameter int VALUE_W = 16
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               update_valid,
  input  logic [KEY_W-1:0]   update_key,
  input  logic [VALUE_W-1:0] update_value,
  input  logic               remove_valid,
  input  logic [31:0]        remove_stripe,
  input  logic               take_valid,
  input  logic [31:0]        take_stripe,
  input  logic               block_valid,
  input  logic [31:0]        block_stripe,
  input  logic               epoch_end,

  input  logic               request_ready,
  input  logic               remove_ready,
  output logic               request_valid,
  output logic               request_remove,
  output logic               request_block,
  output logic [KEY_W-1:0]   request_key,
  output logic [VALUE_W-1:0] request_value,

  output logic               marks_pending,
  output logic               busy
);

  localparam int STRIPE_W = hre_pkg::STRIPE_W;

  // Stored values are halved with the lists
  logic halve;

  always_ff @(posedge clk) begin
    if (rst) begin
      halve <= 1'b0;
    end else begin
      halve <= epoch_end;
    end
  end

  // Queues
  logic                       block_head_valid;
  logic [STRIPE_W-1:0]        block_head;
  logic                       block_filled;
  logic                       block_pop;
  logic                       take_head_valid;
  logic [STRIPE_W-1:0]        take_head;
  logic                       take_filled;
  logic                       take_pop;
  logic                       remove_head_valid;
  logic [STRIPE_W-1:0]        remove_head;
  logic                       remove_filled;
  logic                       remove_pop;
  logic                       update_head_valid;
  logic [KEY_W+VALUE_W-1:0]   update_head;
  logic                       update_filled;
  logic                       update_pop;

  hre_lists_queue #(
    .WIDTH (STRIPE_W)
  ) u_block_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (block_valid),
    .push_data  (block_stripe),
    .pop        (block_pop),
    .halve      (1'b0),
    .head_valid (block_head_valid),
    .head_data  (block_head),
    .filled_any (block_filled)
  );

  hre_lists_queue #(
    .WIDTH (STRIPE_W)
  ) u_take_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (take_valid),
    .push_data  (take_stripe),
    .pop        (take_pop),
    .halve      (1'b0),
    .head_valid (take_head_valid),
    .head_data  (take_head),
    .filled_any (take_filled)
  );

  hre_lists_queue #(
    .WIDTH (STRIPE_W)
  ) u_remove_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (remove_valid),
    .push_data  (remove_stripe),
    .pop        (remove_pop),
    .halve      (1'b0),
    .head_valid (remove_head_valid),
    .head_data  (remove_head),
    .filled_any (remove_filled)
  );

  hre_lists_queue #(
    .WIDTH   (KEY_W + VALUE_W),
    .VALUE_W (VALUE_W)
  ) u_update_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (update_valid),
    .push_data  ({update_key, update_value}),
    .pop        (update_pop),
    .halve      (halve),
    .head_valid (update_head_valid),
    .head_data  (update_head),
    .filled_any (update_filled)
  );

  // Choice. A sample arrives at most every second cycle and a request
  // enters at most every second cycle, so samples go first and never wait
  // long. Takes and marks wait for a slot without a sample, which the
  // sketch's maintenance slots guarantee.
  logic pick_block;
  logic pick_take;
  logic pick_remove;
  logic pick_update;

  assign pick_remove = request_ready & remove_head_valid & remove_ready;
  assign pick_update = request_ready & ~pick_remove & update_head_valid;
  assign pick_take = request_ready & ~pick_remove & ~update_head_valid & take_head_valid & remove_ready;
  assign pick_block = request_ready & ~pick_remove & ~update_head_valid & ~pick_take & block_head_valid;

  assign block_pop = pick_block;
  assign take_pop = pick_take;
  assign remove_pop = pick_remove;
  assign update_pop = pick_update;

  assign request_valid = pick_block | pick_take | pick_remove | pick_update;
  assign request_remove = pick_take | pick_remove;
  assign request_block = pick_block;

  always_comb begin
    request_key = update_head[VALUE_W +: KEY_W];
    request_value = update_head[VALUE_W-1:0];
    if (pick_block) begin
      request_key = KEY_W'(block_head);
    end else if (pick_take) begin
      request_key = KEY_W'(take_head);
    end else if (pick_remove) begin
      request_key = KEY_W'(remove_head);
    end
  end

  assign marks_pending = block_filled | take_filled;
  assign busy = halve | block_filled | take_filled | remove_filled | update_filled;

endmodule
