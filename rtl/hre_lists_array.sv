// Sorted associative list with a three-stage update. Stage 1 compares the
// request with every entry at once and registers its responder and match
// vectors. Stage 2 counts the responders, leaving out the entry of the same
// key, and finds the first match. Stage 3 removes the old entry and shifts the
// new one in at the counted slot, or removes or marks the matched entries.
// A request enters at most every second cycle, so exactly one earlier update
// can land between a request's compare and its count.
//
// With ONE_CHANNEL set the list holds the stripes of one channel, the low
// three bits of the key: an update of another channel than the last one
// entered empties the list and becomes its only entry, and so does the
// first update after a renew pulse.
module hre_lists_array #(
  parameter int DEPTH = 40,
  parameter int KEY_W = 34,
  parameter int VALUE_W = 16,
  parameter bit ASCENDING = 1'b0,
  parameter bit MULTI_MATCH = 1'b1,
  parameter bit NEWEST_FIRST = 1'b0,
  parameter bit ONE_CHANNEL = 1'b0,
  parameter int GROUP = 8
) (
  input  logic                     clk,
  input  logic                     rst,

  // Requests
  output logic                     request_ready,
  output logic                     remove_ready,
  input  logic                     request_valid,
  input  logic                     request_remove,
  input  logic                     request_block,
  input  logic [KEY_W-1:0]         request_key,
  input  logic [VALUE_W-1:0]       request_value,

  // Epoch, blocking and swap slots
  input  logic                     epoch_end,
  input  logic                     unblock_all,
  input  logic                     renew,
  input  logic [1:0]               own_active,
  input  logic [63:0]              own_stripe_a,
  input  logic [63:0]              own_stripe_b,

  // Entries, head first
  output logic [DEPTH-1:0]         entry_valid,
  output logic [DEPTH-1:0]         entry_blocked,
  output logic [DEPTH*KEY_W-1:0]   entry_key,
  output logic [DEPTH*VALUE_W-1:0] entry_value,

  output logic                     writing,
  output logic                     busy
);

  localparam int STRIPE_W = hre_pkg::STRIPE_W;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int GROUPS = (DEPTH + GROUP - 1) / GROUP;

  // Epoch and unblock pulses, one register per column and one for the pipeline
  logic [GROUPS-1:0] halve_column;
  logic [GROUPS-1:0] unblock_column;
  logic              halve_pipe;
  logic              unblock_pipe;
  logic [GROUPS-1:0] clear_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      halve_column <= '0;
      unblock_column <= '0;
      halve_pipe <= 1'b0;
      unblock_pipe <= 1'b0;
    end else begin
      halve_column <= {GROUPS{epoch_end}};
      unblock_column <= {GROUPS{unblock_all}};
      halve_pipe <= epoch_end;
      unblock_pipe <= unblock_all;
    end
  end

  // Pipeline registers
  logic               search_valid;
  logic               search_remove;
  logic               search_block;
  logic [KEY_W-1:0]   search_key;
  logic [VALUE_W-1:0] search_value;

  logic               count_valid;
  logic               count_unblocked;
  logic               count_remove;
  logic               count_block;
  logic [KEY_W-1:0]   count_key;
  logic [VALUE_W-1:0] count_value;
  logic [DEPTH-1:0]   count_responders;
  logic [DEPTH-1:0]   count_matches;
  logic [DEPTH-1:0]   count_stripes;

  logic               insert_valid;
  logic               insert_clear;
  logic [DEPTH-1:0]   insert_remove;
  logic [DEPTH-1:0]   insert_mark;

  // The new entry and its slot go to every flop of the array, so stage 3
  // keeps one copy of them per column of GROUP entries. Synthesis must keep
  // these copies apart.
  logic [GROUPS-1:0]  insert_enable_column;
  logic [COUNT_W-1:0] insert_count_column [GROUPS];
  logic [KEY_W-1:0]   insert_key_column [GROUPS];
  logic [VALUE_W-1:0] insert_value_column [GROUPS];
  logic [GROUPS-1:0]  insert_blocked_column;

  logic               retry_valid;
  logic [KEY_W-1:0]   retry_key;

  // Admission
  logic load_request;
  logic load_retry;

  assign request_ready = ~search_valid;
  assign load_request = request_valid & ~search_valid;
  assign load_retry = retry_valid & ~search_valid & ~request_valid;

  if (MULTI_MATCH) begin : g_remove_ready
    assign remove_ready = ~retry_valid & ~(count_valid & count_remove);
  end else begin : g_remove_free
    assign remove_ready = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= load_request | load_retry;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      search_remove <= request_remove;
      search_block <= request_block;
      search_key <= request_key;
      if (halve_pipe) begin
        search_value <= request_value >> 1;
      end else begin
        search_value <= request_value;
      end
    end else if (load_retry) begin
      search_remove <= 1'b1;
      search_block <= 1'b0;
      search_key <= retry_key;
    end
  end

  logic search_update;

  assign search_update = ~search_remove & ~search_block;

  // Cells
  logic                 cell_equal [DEPTH];
  logic                 cell_more [DEPTH];
  logic                 cell_less [DEPTH];
  logic [DEPTH-1:0]     cell_key_match;
  logic [DEPTH-1:0]     cell_stripe_match;
  logic [DEPTH-1:0]     cell_blocked_next;
  logic [KEY_W-1:0]     key_array [DEPTH];
  logic [VALUE_W-1:0]   value_array [DEPTH];

  logic [DEPTH-1:0]     take_new;
  logic [DEPTH-1:0]     take_previous;
  logic [DEPTH-1:0]     take_next;

  for (genvar j = 0; j < DEPTH; j++) begin : g_cell
    localparam int G = j / GROUP;

    logic               previous_valid;
    logic               previous_blocked;
    logic [KEY_W-1:0]   previous_key;
    logic [VALUE_W-1:0] previous_value;
    logic               next_valid;
    logic               next_blocked;
    logic [KEY_W-1:0]   next_key;
    logic [VALUE_W-1:0] next_value;

    if (j == 0) begin : g_head
      assign previous_valid = 1'b0;
      assign previous_blocked = 1'b0;
      assign previous_key = '0;
      assign previous_value = '0;
    end else begin : g_body
      assign previous_valid = entry_valid[j-1];
      assign previous_blocked = cell_blocked_next[j-1];
      assign previous_key = key_array[j-1];
      assign previous_value = value_array[j-1];
    end

    // The tail takes an empty entry when the list moves up
    if (j == DEPTH - 1) begin : g_tail
      assign next_valid = 1'b0;
      assign next_blocked = 1'b0;
      assign next_key = '0;
      assign next_value = '0;
    end else begin : g_inner
      assign next_valid = entry_valid[j+1];
      assign next_blocked = cell_blocked_next[j+1];
      assign next_key = key_array[j+1];
      assign next_value = value_array[j+1];
    end

    hre_lists_cell #(
      .KEY_W   (KEY_W),
      .VALUE_W (VALUE_W)
    ) u_cell (
      .clk              (clk),
      .rst              (rst),
      .search_key       (search_key),
      .search_value     (search_value),
      .equal            (cell_equal[j]),
      .more             (cell_more[j]),
      .less             (cell_less[j]),
      .key_match        (cell_key_match[j]),
      .stripe_match     (cell_stripe_match[j]),
      .valid            (entry_valid[j]),
      .blocked          (entry_blocked[j]),
      .key              (key_array[j]),
      .value            (value_array[j]),
      .blocked_next     (cell_blocked_next[j]),
      .take_new         (take_new[j]),
      .take_previous    (take_previous[j]),
      .take_next        (take_next[j]),
      .mark             (insert_mark[j]),
      .halve            (halve_column[G]),
      .clear            (clear_column[G]),
      .unblock          (unblock_column[G]),
      .new_blocked      (insert_blocked_column[G]),
      .new_key          (insert_key_column[G]),
      .new_value        (insert_value_column[G]),
      .previous_valid   (previous_valid),
      .previous_blocked (previous_blocked),
      .previous_key     (previous_key),
      .previous_value   (previous_value),
      .next_valid       (next_valid),
      .next_blocked     (next_blocked),
      .next_key         (next_key),
      .next_value       (next_value)
    );

    assign entry_key[j*KEY_W +: KEY_W] = key_array[j];
    assign entry_value[j*VALUE_W +: VALUE_W] = value_array[j];
  end

  // Stage 1: responder and match vectors
  logic [DEPTH-1:0] responder_raw;
  logic [DEPTH-1:0] match_raw;

  for (genvar j = 0; j < DEPTH; j++) begin : g_raw
    assign responder_raw[j] = entry_valid[j] & ((cell_equal[j] & ~NEWEST_FIRST) | (ASCENDING ? cell_less[j] : cell_more[j]));
    assign match_raw[j] = entry_valid[j] & (search_update ? cell_key_match[j] : cell_stripe_match[j]);
  end

  // The entry that stage 3 writes now is older than the request, so it
  // answers a tie as a responder unless newer entries go first.
  logic [KEY_W-1:0]   flight_key;
  logic [VALUE_W-1:0] flight_value;
  logic               flight_responder;
  logic               flight_stripe;
  logic               flight_match;

  assign flight_key = insert_key_column[0];
  assign flight_value = insert_value_column[0];
  assign flight_stripe = flight_key[STRIPE_W-1:0] == search_key[STRIPE_W-1:0];
  assign flight_match = search_update ? (flight_key == search_key) : flight_stripe;

  if (ASCENDING) begin : g_flight_below
    assign flight_responder = (flight_value < search_value) | (~NEWEST_FIRST & (flight_value == search_value));
  end else begin : g_flight_above
    assign flight_responder = (flight_value > search_value) | (~NEWEST_FIRST & (flight_value == search_value));
  end

  // Shift the vectors exactly as stage 3 shifts the entries at this edge
  logic [DEPTH-1:0] responder_fixed;
  logic [DEPTH-1:0] match_fixed;

  function automatic logic [DEPTH-1:0] shifted(
    input logic [DEPTH-1:0] raw,
    input logic             flight,
    input logic [DEPTH-1:0] into_new,
    input logic [DEPTH-1:0] into_previous,
    input logic [DEPTH-1:0] into_next
  );
    logic [DEPTH:0] above;
    logic [DEPTH:0] below;
    above = {1'b0, raw};
    below = {raw, 1'b0};
    for (int i = 0; i < DEPTH; i++) begin
      if (into_new[i]) begin
        shifted[i] = flight;
      end else if (into_previous[i]) begin
        shifted[i] = below[i];
      end else if (into_next[i]) begin
        shifted[i] = above[i+1];
      end else begin
        shifted[i] = raw[i];
      end
    end
  endfunction

  // An update that empties the list leaves only its own entry
  logic [DEPTH-1:0] kept;

  assign kept = {DEPTH{~insert_clear}};

  assign responder_fixed = shifted(responder_raw & kept, flight_responder, take_new, take_previous, take_next);
  assign match_fixed = shifted(match_raw & kept, flight_match, take_new, take_previous, take_next);

  // An unblock that comes after the compare also cancels the marks that
  // this request has still to write.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
      count_unblocked <= 1'b0;
    end else begin
      count_valid <= search_valid;
      count_unblocked <= unblock_pipe;
    end
  end

  always_ff @(posedge clk) begin
    count_remove <= search_remove;
    count_block <= search_block;
    count_key <= search_key;
    if (halve_pipe) begin
      count_value <= search_value >> 1;
    end else begin
      count_value <= search_value;
    end
    count_responders <= responder_fixed;
    count_matches <= match_fixed;
  end

  // Stripe matches of an update, for its block mark. The cold key is the
  // stripe, so there the match vector serves.
  if (KEY_W > STRIPE_W) begin : g_stripes
    logic [DEPTH-1:0] stripe_raw;

    assign stripe_raw = entry_valid & cell_stripe_match;

    always_ff @(posedge clk) begin
      count_stripes <= shifted(stripe_raw & kept, flight_stripe, take_new, take_previous, take_next);
    end
  end else begin : g_stripes_shared
    assign count_stripes = count_matches;
  end

  // Stage 2: count, first match and the swap slot check
  logic [COUNT_W-1:0] slot_count;
  logic [DEPTH-1:0]   match_prefix;
  logic [DEPTH-1:0]   match_first;
  logic               inherit_blocked;
  logic               own_hit;
  logic               count_update;
  logic               count_take;

  hre_lists_count #(
    .WIDTH   (DEPTH),
    .COUNT_W (COUNT_W)
  ) u_count (
    .responders (count_responders & ~count_matches),
    .count      (slot_count)
  );

  hre_lists_first #(
    .WIDTH (DEPTH)
  ) u_first (
    .request (count_matches),
    .prefix  (match_prefix),
    .first   (match_first)
  );

  // A new entry keeps the block mark of any entry of its stripe
  assign inherit_blocked = |(count_stripes & entry_blocked);

  always_comb begin
    own_hit = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (own_active[s] && count_key[STRIPE_W-1:0] == own_stripe_a[s*32 +: 32]) begin
        own_hit = 1'b1;
      end
      if (own_active[s] && count_key[STRIPE_W-1:0] == own_stripe_b[s*32 +: 32]) begin
        own_hit = 1'b1;
      end
    end
  end

  assign count_update = count_valid & ~count_remove & ~count_block & ~own_hit;
  assign count_take = count_valid & count_remove;

  // The channel of the entries, and an update of another one
  logic count_clear;

  if (ONE_CHANNEL) begin : g_one_channel
    logic [2:0] list_channel;
    logic       list_stale;

    always_ff @(posedge clk) begin
      if (rst) begin
        list_channel <= 3'd0;
      end else if (count_update) begin
        list_channel <= count_key[2:0];
      end
    end

    // A renew that meets an update sets the mark again for the next one
    always_ff @(posedge clk) begin
      if (rst) begin
        list_stale <= 1'b0;
      end else begin
        list_stale <= renew | (list_stale & ~count_update);
      end
    end

    assign count_clear = count_update & ((count_key[2:0] != list_channel) | list_stale);
  end else begin : g_any_channel
    assign count_clear = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      insert_clear <= 1'b0;
      clear_column <= '0;
      insert_enable_column <= '0;
      insert_remove <= '0;
      insert_mark <= '0;
    end else begin
      insert_valid <= count_valid;
      insert_clear <= count_clear;
      clear_column <= {GROUPS{count_clear}};
      insert_enable_column <= {GROUPS{count_update}};
      if (count_clear) begin
        insert_remove <= '0;
      end else if (count_update || count_take) begin
        insert_remove <= match_prefix;
      end else begin
        insert_remove <= '0;
      end
      if (unblock_pipe || count_unblocked || count_clear) begin
        insert_mark <= '0;
      end else if (count_valid && count_block) begin
        insert_mark <= count_matches;
      end else if (count_take) begin
        insert_mark <= count_matches & ~match_first;
      end else begin
        insert_mark <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      insert_count_column[g] <= count_clear ? '0 : slot_count;
      insert_key_column[g] <= count_key;
      if (halve_pipe) begin
        insert_value_column[g] <= count_value >> 1;
      end else begin
        insert_value_column[g] <= count_value;
      end
      insert_blocked_column[g] <= inherit_blocked & ~unblock_pipe & ~count_clear;
    end
  end

  // A take removes one entry per pass and marks the others blocked at once.
  // Further passes are queued behind new requests.
  if (MULTI_MATCH) begin : g_retry
    logic more_matches;

    assign more_matches = |(count_matches & ~match_first);

    always_ff @(posedge clk) begin
      if (rst) begin
        retry_valid <= 1'b0;
      end else if (count_take && more_matches) begin
        retry_valid <= 1'b1;
      end else if (load_retry) begin
        retry_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (count_take && more_matches) begin
        retry_key <= count_key;
      end
    end
  end else begin : g_no_retry
    assign retry_valid = 1'b0;
    assign retry_key = '0;
  end

  // Stage 3: slot decode per entry
  logic [DEPTH-1:0] from_slot;

  for (genvar j = 0; j < DEPTH; j++) begin : g_decode
    localparam int G = j / GROUP;

    assign from_slot[j] = insert_enable_column[G] & (insert_count_column[G] <= COUNT_W'(j));

    if (j == 0) begin : g_head
      assign take_new[j] = from_slot[j];
      assign take_previous[j] = 1'b0;
    end else begin : g_body
      assign take_new[j] = from_slot[j] & ~from_slot[j-1];
      assign take_previous[j] = from_slot[j-1] & ~insert_remove[j-1];
    end

    assign take_next[j] = insert_remove[j] & ~from_slot[j];
  end

  assign writing = insert_valid | halve_pipe | unblock_pipe;
  assign busy = search_valid | count_valid | insert_valid | retry_valid | halve_pipe | unblock_pipe;

  // Valid entries form the head of the list, in order
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int j = 1; j < DEPTH; j++) begin
        if (entry_valid[j]) begin
          assert (entry_valid[j-1]);
          if (ASCENDING) begin
            assert (value_array[j-1] <= value_array[j]);
          end else begin
            assert (value_array[j-1] >= value_array[j]);
          end
        end
      end
    end
  end

endmodule
