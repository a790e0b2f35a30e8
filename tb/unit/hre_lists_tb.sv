// Unit testbench of the candidate lists
module hre_lists_tb;

  parameter int HOT_DEPTH = 32;

  localparam int COLD_DEPTH = 32;

  // Two copies see the same inputs, one on the free clock and one behind a
  // gate fed by its own busy as in the trunk. They must agree in every cycle.
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic wake;
  logic enable_q;
  logic clk_gated;
  logic busy_free;
  logic busy_gated;
  bit   use_gate = 1'b1;

  always #1 clk = ~clk;

  always_ff @(posedge clk) begin
    enable_q <= rst | busy_gated | wake | ~use_gate;
  end

  hre_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (1'b0),
    .gclk        (clk_gated)
  );

  // Inputs
  logic        est_valid;
  logic        est_listable;
  logic [33:0] est_key;
  logic [15:0] est_value;
  logic        cold_valid;
  logic [31:0] cold_stripe;
  logic [17:0] cold_figure;
  logic        epoch_end;
  logic [1:0]  own_active;
  logic [63:0] own_stripe_a;
  logic [63:0] own_stripe_b;
  logic [15:0] cfg_hot_threshold;
  logic [17:0] cfg_cold_threshold;
  logic        take_hot_valid;
  logic [31:0] take_hot_stripe;
  logic        take_cold_valid;
  logic [31:0] take_cold_stripe;
  logic        block_hot_valid;
  logic [31:0] block_hot_stripe;
  logic        block_cold_valid;
  logic [31:0] block_cold_stripe;
  logic        unblock_all;
  logic        lst_rd_toggle;
  logic [1:0]  rd_space;
  logic [9:0]  rd_index;

  // Outputs of both copies
  logic        cand_hot_valid [2];
  logic [31:0] cand_hot_stripe [2];
  logic        cand_cold_valid [2];
  logic [31:0] cand_cold_stripe [2];
  logic        lst_rd_ack_toggle [2];
  logic [31:0] lst_rd_data0 [2];
  logic [31:0] lst_rd_data1 [2];
  logic        busy_out [2];

  hre_lists #(
    .HOT_DEPTH (HOT_DEPTH)
  ) u_free (
    .clk                (clk),
    .rst                (rst),
    .est_valid          (est_valid),
    .est_listable       (est_listable),
    .est_key            (est_key),
    .est_value          (est_value),
    .cold_valid         (cold_valid),
    .cold_stripe        (cold_stripe),
    .cold_figure        (cold_figure),
    .epoch_end          (epoch_end),
    .own_active         (own_active),
    .own_stripe_a       (own_stripe_a),
    .own_stripe_b       (own_stripe_b),
    .cfg_hot_threshold  (cfg_hot_threshold),
    .cfg_cold_threshold (cfg_cold_threshold),
    .cand_hot_valid     (cand_hot_valid[0]),
    .cand_hot_stripe    (cand_hot_stripe[0]),
    .cand_cold_valid    (cand_cold_valid[0]),
    .cand_cold_stripe   (cand_cold_stripe[0]),
    .take_hot_valid     (take_hot_valid),
    .take_hot_stripe    (take_hot_stripe),
    .take_cold_valid    (take_cold_valid),
    .take_cold_stripe   (take_cold_stripe),
    .block_hot_valid    (block_hot_valid),
    .block_hot_stripe   (block_hot_stripe),
    .block_cold_valid   (block_cold_valid),
    .block_cold_stripe  (block_cold_stripe),
    .unblock_all        (unblock_all),
    .lst_rd_toggle      (lst_rd_toggle),
    .rd_space           (rd_space),
    .rd_index           (rd_index),
    .lst_rd_ack_toggle  (lst_rd_ack_toggle[0]),
    .lst_rd_data0       (lst_rd_data0[0]),
    .lst_rd_data1       (lst_rd_data1[0]),
    .busy               (busy_out[0])
  );

  hre_lists #(
    .HOT_DEPTH (HOT_DEPTH)
  ) u_gated (
    .clk                (clk_gated),
    .rst                (rst),
    .est_valid          (est_valid),
    .est_listable       (est_listable),
    .est_key            (est_key),
    .est_value          (est_value),
    .cold_valid         (cold_valid),
    .cold_stripe        (cold_stripe),
    .cold_figure        (cold_figure),
    .epoch_end          (epoch_end),
    .own_active         (own_active),
    .own_stripe_a       (own_stripe_a),
    .own_stripe_b       (own_stripe_b),
    .cfg_hot_threshold  (cfg_hot_threshold),
    .cfg_cold_threshold (cfg_cold_threshold),
    .cand_hot_valid     (cand_hot_valid[1]),
    .cand_hot_stripe    (cand_hot_stripe[1]),
    .cand_cold_valid    (cand_cold_valid[1]),
    .cand_cold_stripe   (cand_cold_stripe[1]),
    .take_hot_valid     (take_hot_valid),
    .take_hot_stripe    (take_hot_stripe),
    .take_cold_valid    (take_cold_valid),
    .take_cold_stripe   (take_cold_stripe),
    .block_hot_valid    (block_hot_valid),
    .block_hot_stripe   (block_hot_stripe),
    .block_cold_valid   (block_cold_valid),
    .block_cold_stripe  (block_cold_stripe),
    .unblock_all        (unblock_all),
    .lst_rd_toggle      (lst_rd_toggle),
    .rd_space           (rd_space),
    .rd_index           (rd_index),
    .lst_rd_ack_toggle  (lst_rd_ack_toggle[1]),
    .lst_rd_data0       (lst_rd_data0[1]),
    .lst_rd_data1       (lst_rd_data1[1]),
    .busy               (busy_out[1])
  );

  assign busy_free = busy_out[0];
  assign busy_gated = busy_out[1];

  int errors = 0;
  int cycle_count = 0;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle_count, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // Stimulus for the next cycle. Pulses are staged one cycle ahead so that
  // the sender's wake term opens the gate in time, as in the top level.
  typedef struct {
    bit          est;
    bit          listable;
    logic [33:0] key;
    logic [15:0] value;
    bit          cold;
    logic [31:0] stripe;
    logic [17:0] figure;
    bit          epoch;
    bit          take_hot;
    logic [31:0] take_hot_stripe;
    bit          take_cold;
    logic [31:0] take_cold_stripe;
    bit          block_hot;
    logic [31:0] block_hot_stripe;
    bit          block_cold;
    logic [31:0] block_cold_stripe;
    bit          unblock;
  } stage_t;

  stage_t stage;

  assign wake = stage.est | stage.cold | stage.epoch | stage.take_hot | stage.take_cold
              | stage.block_hot | stage.block_cold | stage.unblock;

  task automatic clear_stage();
    stage = '{default: '0};
  endtask

  task automatic step();
    @(negedge clk);
    est_valid = stage.est;
    est_listable = stage.listable;
    est_key = stage.key;
    est_value = stage.value;
    cold_valid = stage.cold;
    cold_stripe = stage.stripe;
    cold_figure = stage.figure;
    epoch_end = stage.epoch;
    take_hot_valid = stage.take_hot;
    take_hot_stripe = stage.take_hot_stripe;
    take_cold_valid = stage.take_cold;
    take_cold_stripe = stage.take_cold_stripe;
    block_hot_valid = stage.block_hot;
    block_hot_stripe = stage.block_hot_stripe;
    block_cold_valid = stage.block_cold;
    block_cold_stripe = stage.block_cold_stripe;
    unblock_all = stage.unblock;
    clear_stage();
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step();
    end
  endtask

  // Transaction model. It takes each request as it enters stage 1 and is
  // compared with the free copy whenever both pipelines are empty.
  typedef struct {
    logic [33:0] key;
    int unsigned value;
    bit          blocked;
  } entry_t;

  entry_t hot_model [$];
  entry_t cold_model [$];

  function automatic bit own_hit(input logic [31:0] stripe);
    own_hit = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (own_active[s] && (own_stripe_a[s*32 +: 32] == stripe || own_stripe_b[s*32 +: 32] == stripe)) begin
        own_hit = 1'b1;
      end
    end
  endfunction

  // A new cold figure goes ahead of equal ones; a hot estimate stays
  // behind them
  function automatic bit ahead(input bit ascending, input int unsigned listed, input int unsigned value);
    ahead = ascending ? (listed < value) : (listed >= value);
  endfunction

  // Partner bits. The unit scans one channel after a list write, so a bit
  // is checked against the model only once its channel has been scanned
  // since the last change of the cold list or COLD_THRESHOLD.
  bit          scan_fresh [8];
  logic [17:0] threshold_before;

  always @(posedge clk) begin
    if (rst || u_free.cold_writing || cfg_cold_threshold != threshold_before) begin
      foreach (scan_fresh[c]) scan_fresh[c] = 1'b0;
    end else if (u_free.scan_taken) begin
      scan_fresh[u_free.scan_channel] = 1'b1;
    end
    threshold_before = cfg_cold_threshold;
  end

  // A hot stripe of this channel has an eligible cold partner elsewhere
  function automatic bit has_partner(input logic [2:0] channel);
    has_partner = 1'b0;
    foreach (cold_model[i]) begin
      if (!cold_model[i].blocked && cold_model[i].value <= cfg_cold_threshold && cold_model[i].key[2:0] != channel) begin
        has_partner = 1'b1;
      end
    end
  endfunction

  function automatic void model_update(
    ref entry_t list [$],
    input int depth,
    input bit ascending,
    input logic [33:0] key,
    input int unsigned value
  );
    bit     inherit;
    int     old;
    int     slot;
    entry_t fresh;
    if (own_hit(key[31:0])) begin
      return;
    end
    inherit = 1'b0;
    old = -1;
    foreach (list[i]) begin
      if (list[i].key[31:0] == key[31:0] && list[i].blocked) begin
        inherit = 1'b1;
      end
      if (list[i].key == key && old < 0) begin
        old = i;
      end
    end
    slot = 0;
    foreach (list[i]) begin
      if (i != old && ahead(ascending, list[i].value, value)) begin
        slot++;
      end
    end
    if (slot >= depth) begin
      return;
    end
    if (old >= 0) begin
      list.delete(old);
    end
    fresh.key = key;
    fresh.value = value;
    fresh.blocked = inherit;
    list.insert(slot, fresh);
    if (list.size() > depth) begin
      void'(list.pop_back());
    end
  endfunction

  // The cold list holds the stripes of one channel. A figure of another
  // channel empties it, block marks included, unless a swap slot drops it.
  function automatic bit model_channel(ref entry_t list [$], input logic [31:0] stripe);
    model_channel = list.size() > 0 && list[0].key[2:0] != stripe[2:0] && !own_hit(stripe);
    if (model_channel) begin
      list.delete();
    end
  endfunction

  function automatic void model_remove(ref entry_t list [$], input logic [31:0] stripe);
    int first;
    first = -1;
    foreach (list[i]) begin
      if (list[i].key[31:0] == stripe) begin
        if (first < 0) begin
          first = i;
        end else begin
          list[i].blocked = 1'b1;
        end
      end
    end
    if (first >= 0) begin
      list.delete(first);
    end
  endfunction

  function automatic void model_block(ref entry_t list [$], input logic [31:0] stripe);
    foreach (list[i]) begin
      if (list[i].key[31:0] == stripe) begin
        list[i].blocked = 1'b1;
      end
    end
  endfunction

  function automatic void model_halve(ref entry_t list [$]);
    foreach (list[i]) begin
      list[i].value = list[i].value >> 1;
    end
  endfunction

  function automatic void model_unblock(ref entry_t list [$]);
    foreach (list[i]) begin
      list[i].blocked = 1'b0;
    end
  endfunction

  // Views of the free copy
  function automatic logic [33:0] hot_key_at(input int i);
    hot_key_at = u_free.hot_key[i*34 +: 34];
  endfunction

  function automatic int unsigned hot_value_at(input int i);
    hot_value_at = int'(u_free.hot_value[i*16 +: 16]);
  endfunction

  function automatic logic [31:0] cold_key_at(input int i);
    cold_key_at = u_free.cold_key[i*32 +: 32];
  endfunction

  function automatic int unsigned cold_value_at(input int i);
    cold_value_at = int'(u_free.cold_value[i*18 +: 18]);
  endfunction

  function automatic bit pipelines_empty();
    pipelines_empty = !u_free.u_hot.search_valid && !u_free.u_hot.count_valid && !u_free.u_hot.insert_valid
                   && !u_free.u_cold.search_valid && !u_free.u_cold.count_valid && !u_free.u_cold.insert_valid;
  endfunction

  function automatic void check_order();
    for (int i = 0; i < HOT_DEPTH; i++) begin
      if (u_free.hot_valid[i]) begin
        if (i > 0 && !u_free.hot_valid[i-1]) begin
          fail($sformatf("hot entry %0d valid after an empty one", i));
        end
        if (i > 0 && hot_value_at(i - 1) < hot_value_at(i)) begin
          fail($sformatf("hot list out of order at %0d: %0d before %0d", i, hot_value_at(i - 1), hot_value_at(i)));
        end
        for (int k = 0; k < i; k++) begin
          if (hot_key_at(k) == hot_key_at(i)) begin
            fail($sformatf("hot key %h at %0d and %0d", hot_key_at(i), k, i));
          end
        end
      end
    end
    for (int i = 0; i < COLD_DEPTH; i++) begin
      if (u_free.cold_valid_entries[i]) begin
        if (i > 0 && !u_free.cold_valid_entries[i-1]) begin
          fail($sformatf("cold entry %0d valid after an empty one", i));
        end
        if (i > 0 && cold_value_at(i - 1) > cold_value_at(i)) begin
          fail($sformatf("cold list out of order at %0d", i));
        end
        if (i > 0 && cold_key_at(i)[2:0] != cold_key_at(0)[2:0]) begin
          fail($sformatf("cold entry %0d on channel %0d behind channel %0d", i, cold_key_at(i)[2:0], cold_key_at(0)[2:0]));
        end
        for (int k = 0; k < i; k++) begin
          if (cold_key_at(k) == cold_key_at(i)) begin
            fail($sformatf("cold stripe %h at %0d and %0d", cold_key_at(i), k, i));
          end
        end
      end
    end
  endfunction

  function automatic void compare_model();
    for (int i = 0; i < HOT_DEPTH; i++) begin
      if (u_free.hot_valid[i] != (i < hot_model.size())) begin
        fail($sformatf("hot entry %0d valid %0b, model holds %0d entries", i, u_free.hot_valid[i], hot_model.size()));
      end else if (i < hot_model.size()) begin
        if (hot_key_at(i) != hot_model[i].key || hot_value_at(i) != hot_model[i].value
            || u_free.hot_blocked[i] != hot_model[i].blocked) begin
          fail($sformatf("hot entry %0d is %h/%0d/%0b, model %h/%0d/%0b", i, hot_key_at(i), hot_value_at(i),
                         u_free.hot_blocked[i], hot_model[i].key, hot_model[i].value, hot_model[i].blocked));
        end
      end
    end
    for (int i = 0; i < COLD_DEPTH; i++) begin
      if (u_free.cold_valid_entries[i] != (i < cold_model.size())) begin
        fail($sformatf("cold entry %0d valid %0b, model holds %0d entries", i, u_free.cold_valid_entries[i], cold_model.size()));
      end else if (i < cold_model.size()) begin
        if (cold_key_at(i) != cold_model[i].key[31:0] || cold_value_at(i) != cold_model[i].value
            || u_free.cold_blocked[i] != cold_model[i].blocked) begin
          fail($sformatf("cold entry %0d is %h/%0d/%0b, model %h/%0d/%0b", i, cold_key_at(i), cold_value_at(i),
                         u_free.cold_blocked[i], cold_model[i].key[31:0], cold_model[i].value, cold_model[i].blocked));
        end
      end
    end
  endfunction

  // Requests expected at the entry of each pipeline, in order per source
  typedef struct {
    logic [33:0] key;
    int unsigned value;
  } request_t;

  request_t expect_hot_update [$];
  request_t expect_hot_take [$];
  request_t expect_hot_block [$];
  request_t expect_cold_update [$];
  request_t expect_cold_remove [$];
  request_t expect_cold_take [$];
  request_t expect_cold_block [$];

  function automatic void push_request(ref request_t fifo [$], input logic [33:0] key, input int unsigned value);
    request_t item;
    item.key = key;
    item.value = value;
    fifo.push_back(item);
  endfunction

  function automatic void halve_requests(ref request_t fifo [$]);
    foreach (fifo[i]) begin
      fifo[i].value = fifo[i].value >> 1;
    end
  endfunction

  function automatic void pop_request(
    ref request_t fifo [$],
    input string name,
    input logic [33:0] key,
    input int unsigned value,
    input bit with_value
  );
    request_t item;
    if (fifo.size() == 0) begin
      fail($sformatf("%s request %h without a sender", name, key));
      return;
    end
    item = fifo.pop_front();
    if (item.key != key || (with_value && item.value != value)) begin
      fail($sformatf("%s request %h/%0d, expected %h/%0d", name, key, value, item.key, item.value));
    end
  endfunction

  function automatic void check_queue(input string name, input logic push, input logic full, input logic pop);
    if (push && full && !pop) begin
      fail($sformatf("%s queue overflow", name));
    end
  endfunction

  int          hot_search_expected;
  int          cold_search_expected;
  bit          take_landed;
  logic [2:0]  unblock_history;
  logic [31:0] take_stripe_landed;

  int hot_updates_seen = 0;
  int hot_drops_own = 0;
  int retries_seen = 0;
  int cold_clears_seen = 0;
  int cold_clears_in_flight = 0;

  // Model and checks at every edge of the free copy
  always @(posedge clk) begin
    if (rst) begin
      hot_model.delete();
      unblock_history = 3'b000;
      take_landed = 1'b0;
      cold_model.delete();
      expect_hot_update.delete();
      expect_hot_take.delete();
      expect_hot_block.delete();
      expect_cold_update.delete();
      expect_cold_remove.delete();
      expect_cold_take.delete();
      expect_cold_block.delete();
    end else begin
      cycle_count++;
      check_order();
      if (pipelines_empty()) begin
        compare_model();
      end

      // After a take pass lands, what is left of the stripe is marked, unless
      // an unblock came after the pass compared
      if (take_landed) begin
        for (int i = 0; i < HOT_DEPTH; i++) begin
          if (u_free.hot_valid[i] && hot_key_at(i)[31:0] == take_stripe_landed && !u_free.hot_blocked[i]) begin
            fail($sformatf("hot entry %0d of a taken stripe is not marked", i));
          end
        end
      end
      unblock_history = {unblock_history[1:0], u_free.u_hot.unblock_pipe};
      take_landed = u_free.u_hot.insert_valid && |u_free.u_hot.insert_remove && !u_free.u_hot.insert_enable_column[0]
                 && unblock_history == 3'b000;
      take_stripe_landed = u_free.u_hot.insert_key_column[0][31:0];

      // No queue may overflow at the rates the senders keep
      check_queue("hot update", u_free.u_hot_requests.u_update_queue.push,
                  u_free.u_hot_requests.u_update_queue.filled[u_free.u_hot_requests.u_update_queue.DEPTH - 1], u_free.u_hot_requests.u_update_queue.pop);
      check_queue("hot take", u_free.u_hot_requests.u_take_queue.push,
                  u_free.u_hot_requests.u_take_queue.filled[u_free.u_hot_requests.u_take_queue.DEPTH - 1], u_free.u_hot_requests.u_take_queue.pop);
      check_queue("hot block", u_free.u_hot_requests.u_block_queue.push,
                  u_free.u_hot_requests.u_block_queue.filled[u_free.u_hot_requests.u_block_queue.DEPTH - 1], u_free.u_hot_requests.u_block_queue.pop);
      check_queue("cold update", u_free.u_cold_requests.u_update_queue.push,
                  u_free.u_cold_requests.u_update_queue.filled[u_free.u_cold_requests.u_update_queue.DEPTH - 1], u_free.u_cold_requests.u_update_queue.pop);
      check_queue("cold remove", u_free.u_cold_requests.u_remove_queue.push,
                  u_free.u_cold_requests.u_remove_queue.filled[u_free.u_cold_requests.u_remove_queue.DEPTH - 1], u_free.u_cold_requests.u_remove_queue.pop);
      check_queue("cold take", u_free.u_cold_requests.u_take_queue.push,
                  u_free.u_cold_requests.u_take_queue.filled[u_free.u_cold_requests.u_take_queue.DEPTH - 1], u_free.u_cold_requests.u_take_queue.pop);
      check_queue("cold block", u_free.u_cold_requests.u_block_queue.push,
                  u_free.u_cold_requests.u_block_queue.filled[u_free.u_cold_requests.u_block_queue.DEPTH - 1], u_free.u_cold_requests.u_block_queue.pop);

      // Requests leaving the queues at this edge, and their values in stage 1
      if (u_free.u_hot_requests.halve) begin
        halve_requests(expect_hot_update);
      end
      if (u_free.u_cold_requests.halve) begin
        halve_requests(expect_cold_update);
      end
      if (u_free.u_hot.search_valid && !u_free.u_hot.search_remove && !u_free.u_hot.search_block
          && int'(u_free.u_hot.search_value) != hot_search_expected) begin
        fail($sformatf("hot stage 1 holds %0d, expected %0d", u_free.u_hot.search_value, hot_search_expected));
      end
      if (u_free.u_cold.search_valid && !u_free.u_cold.search_remove && !u_free.u_cold.search_block
          && int'(u_free.u_cold.search_value) != cold_search_expected) begin
        fail($sformatf("cold stage 1 holds %0d, expected %0d", u_free.u_cold.search_value, cold_search_expected));
      end
      if (u_free.u_hot_requests.pick_update) begin
        hot_search_expected = expect_hot_update.size() > 0 ? expect_hot_update[0].value : 0;
        pop_request(expect_hot_update, "hot update", u_free.hot_request_key, hot_search_expected, 1'b0);
      end
      if (u_free.u_hot_requests.pick_take) begin
        pop_request(expect_hot_take, "hot take", u_free.hot_request_key, 0, 1'b0);
      end
      if (u_free.u_hot_requests.pick_block) begin
        pop_request(expect_hot_block, "hot block", u_free.hot_request_key, 0, 1'b0);
      end
      if (u_free.u_cold_requests.pick_update) begin
        cold_search_expected = expect_cold_update.size() > 0 ? expect_cold_update[0].value : 0;
        pop_request(expect_cold_update, "cold update", 34'(u_free.cold_request_key), cold_search_expected, 1'b0);
      end
      if (u_free.u_cold_requests.pick_remove) begin
        pop_request(expect_cold_remove, "cold remove", 34'(u_free.cold_request_key), 0, 1'b0);
      end
      if (u_free.u_cold_requests.pick_take) begin
        pop_request(expect_cold_take, "cold take", 34'(u_free.cold_request_key), 0, 1'b0);
      end
      if (u_free.u_cold_requests.pick_block) begin
        pop_request(expect_cold_block, "cold block", 34'(u_free.cold_request_key), 0, 1'b0);
      end

      // Requests entering the queues at this edge
      if (est_valid && est_listable) begin
        push_request(expect_hot_update, est_key, int'(est_value));
      end
      if (est_valid) begin
        push_request(expect_cold_remove, 34'(est_key[31:0]), 0);
      end
      if (cold_valid) begin
        push_request(expect_cold_update, 34'(cold_stripe), int'(cold_figure));
      end
      if (take_hot_valid) begin
        push_request(expect_hot_take, 34'(take_hot_stripe), 0);
      end
      if (block_hot_valid) begin
        push_request(expect_hot_block, 34'(block_hot_stripe), 0);
      end
      if (take_cold_valid) begin
        push_request(expect_cold_take, 34'(take_cold_stripe), 0);
      end
      if (block_cold_valid) begin
        push_request(expect_cold_block, 34'(block_cold_stripe), 0);
      end

      // Requests in stage 1 take effect in this cycle, before the halving
      if (u_free.u_hot.search_valid) begin
        if (u_free.u_hot.search_remove) begin
          model_remove(hot_model, u_free.u_hot.search_key[31:0]);
        end else if (u_free.u_hot.search_block) begin
          model_block(hot_model, u_free.u_hot.search_key[31:0]);
        end else begin
          hot_updates_seen++;
          if (own_hit(u_free.u_hot.search_key[31:0])) begin
            hot_drops_own++;
          end
          model_update(hot_model, HOT_DEPTH, 1'b0, u_free.u_hot.search_key, int'(u_free.u_hot.search_value));
        end
      end
      if (u_free.u_cold.search_valid) begin
        if (u_free.u_cold.search_remove) begin
          model_remove(cold_model, u_free.u_cold.search_key);
        end else if (u_free.u_cold.search_block) begin
          model_block(cold_model, u_free.u_cold.search_key);
        end else begin
          if (model_channel(cold_model, u_free.u_cold.search_key)) begin
            cold_clears_seen++;
            if (u_free.u_cold.insert_valid) begin
              cold_clears_in_flight++;
            end
          end
          model_update(cold_model, COLD_DEPTH, 1'b1, 34'(u_free.u_cold.search_key), int'(u_free.u_cold.search_value));
        end
      end
      if (u_free.u_hot.load_retry) begin
        retries_seen++;
      end
      if (u_free.u_hot.halve_pipe) begin
        model_halve(hot_model);
      end
      if (u_free.u_cold.halve_pipe) begin
        model_halve(cold_model);
      end
      if (u_free.u_hot.unblock_pipe) begin
        model_unblock(hot_model);
      end
      if (u_free.u_cold.unblock_pipe) begin
        model_unblock(cold_model);
      end
    end
  end

  // Entry fields have no reset, so only valid entries are compared
  function automatic bit copies_agree();
    copies_agree = u_free.hot_valid == u_gated.hot_valid && u_free.hot_blocked == u_gated.hot_blocked
                && u_free.cold_valid_entries == u_gated.cold_valid_entries && u_free.cold_blocked == u_gated.cold_blocked;
    for (int i = 0; i < HOT_DEPTH; i++) begin
      if (u_free.hot_valid[i] && (u_free.hot_key[i*34 +: 34] != u_gated.hot_key[i*34 +: 34]
                                  || u_free.hot_value[i*16 +: 16] != u_gated.hot_value[i*16 +: 16])) begin
        copies_agree = 1'b0;
      end
    end
    for (int i = 0; i < COLD_DEPTH; i++) begin
      if (u_free.cold_valid_entries[i] && (u_free.cold_key[i*32 +: 32] != u_gated.cold_key[i*32 +: 32]
                                           || u_free.cold_value[i*18 +: 18] != u_gated.cold_value[i*18 +: 18])) begin
        copies_agree = 1'b0;
      end
    end
  endfunction

  // The gated copy must match the free one in every cycle. Register-block
  // inputs (thresholds, the read toggle) come unannounced, so the gated copy
  // may follow them one edge later.
  int          unannounced = 0;
  logic [15:0] last_hot_threshold;
  logic [17:0] last_cold_threshold;
  logic        last_toggle;

  always @(negedge clk) begin
    if (cfg_hot_threshold != last_hot_threshold || cfg_cold_threshold != last_cold_threshold
        || lst_rd_toggle != last_toggle) begin
      unannounced = 3;
    end
    // A new cold threshold starts the partner scan, which the gated copy
    // may run one edge later throughout
    if (cfg_cold_threshold != last_cold_threshold) begin
      unannounced = 32;
    end
    last_hot_threshold = cfg_hot_threshold;
    last_cold_threshold = cfg_cold_threshold;
    last_toggle = lst_rd_toggle;
    if (unannounced > 0) begin
      unannounced--;
    end else if (!rst) begin
      if (cand_hot_valid[0] != cand_hot_valid[1] || cand_hot_stripe[0] != cand_hot_stripe[1]
          || cand_cold_valid[0] != cand_cold_valid[1] || cand_cold_stripe[0] != cand_cold_stripe[1]
          || lst_rd_ack_toggle[0] != lst_rd_ack_toggle[1] || lst_rd_data0[0] != lst_rd_data0[1]
          || lst_rd_data1[0] != lst_rd_data1[1]) begin
        fail($sformatf("gated copy differs at the outputs: hot %0b/%h cold %0b/%h read %0b/%h/%h, gated hot %0b/%h cold %0b/%h read %0b/%h/%h",
                       cand_hot_valid[0], cand_hot_stripe[0], cand_cold_valid[0], cand_cold_stripe[0],
                       lst_rd_ack_toggle[0], lst_rd_data0[0], lst_rd_data1[0],
                       cand_hot_valid[1], cand_hot_stripe[1], cand_cold_valid[1], cand_cold_stripe[1],
                       lst_rd_ack_toggle[1], lst_rd_data0[1], lst_rd_data1[1]));
      end
      if (!copies_agree()) begin
        fail("gated copy differs in the lists");
      end
    end
  end

  // A valid candidate names a stripe that was listed within the last few
  // cycles, even while the lists move and reads borrow the selection mux.
  logic [HOT_DEPTH*34-1:0]  hot_key_history [4];
  logic [HOT_DEPTH-1:0]     hot_valid_history [4];
  logic [COLD_DEPTH*32-1:0] cold_key_history [4];
  logic [COLD_DEPTH-1:0]    cold_valid_history [4];

  function automatic bit hot_listed_recently(input logic [31:0] stripe);
    hot_listed_recently = 1'b0;
    for (int h = 0; h < 4; h++) begin
      for (int i = 0; i < HOT_DEPTH; i++) begin
        if (hot_valid_history[h][i] && hot_key_history[h][i*34 +: 32] == stripe) begin
          hot_listed_recently = 1'b1;
        end
      end
    end
  endfunction

  function automatic bit cold_listed_recently(input logic [31:0] stripe);
    cold_listed_recently = 1'b0;
    for (int h = 0; h < 4; h++) begin
      for (int i = 0; i < COLD_DEPTH; i++) begin
        if (cold_valid_history[h][i] && cold_key_history[h][i*32 +: 32] == stripe) begin
          cold_listed_recently = 1'b1;
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      hot_valid_history = '{default: '0};
      cold_valid_history = '{default: '0};
    end else begin
      for (int h = 3; h > 0; h--) begin
        hot_key_history[h] = hot_key_history[h-1];
        hot_valid_history[h] = hot_valid_history[h-1];
        cold_key_history[h] = cold_key_history[h-1];
        cold_valid_history[h] = cold_valid_history[h-1];
      end
      hot_key_history[0] = u_free.hot_key;
      hot_valid_history[0] = u_free.hot_valid;
      cold_key_history[0] = u_free.cold_key;
      cold_valid_history[0] = u_free.cold_valid_entries;
      if (cand_hot_valid[0] && !hot_listed_recently(cand_hot_stripe[0])) begin
        fail($sformatf("hot candidate %h is not a recent entry", cand_hot_stripe[0]));
      end
      if (cand_cold_valid[0] && !cold_listed_recently(cand_cold_stripe[0])) begin
        fail($sformatf("cold candidate %h is not a recent entry", cand_cold_stripe[0]));
      end
    end
  end

  // Candidates expected from the model, once the unit has been quiet
  function automatic void check_candidates();
    bit          hot_seen;
    logic [31:0] hot_stripe;
    bit          hot_ok;
    bit          cold_ok;
    logic [31:0] cold_stripe_expected;
    hot_seen = 1'b0;
    hot_ok = 1'b0;
    hot_stripe = '0;
    for (int c = 0; c < 8; c++) begin
      if (scan_fresh[c] && u_free.partner[c] != has_partner(3'(c))) begin
        fail($sformatf("partner bit of channel %0d is %0b after a scan of the current list, model %0b",
                       c, u_free.partner[c], has_partner(3'(c))));
      end
    end
    foreach (hot_model[i]) begin
      if (!hot_seen && !hot_model[i].blocked && u_free.partner[hot_model[i].key[2:0]]) begin
        hot_seen = 1'b1;
        hot_stripe = hot_model[i].key[31:0];
        hot_ok = hot_model[i].value >= cfg_hot_threshold;
      end
    end
    for (int copy = 0; copy < 2; copy++) begin
      if (cand_hot_valid[copy] != hot_ok || (hot_ok && cand_hot_stripe[copy] != hot_stripe)) begin
        fail($sformatf("hot candidate %0b/%h, expected %0b/%h", cand_hot_valid[copy], cand_hot_stripe[copy], hot_ok, hot_stripe));
      end
    end
    cold_ok = 1'b0;
    cold_stripe_expected = '0;
    foreach (cold_model[i]) begin
      if (!cold_ok && !cold_model[i].blocked && cold_model[i].key[2:0] != hot_stripe[2:0]) begin
        cold_ok = cold_model[i].value <= cfg_cold_threshold;
        cold_stripe_expected = cold_model[i].key[31:0];
        if (!cold_ok) begin
          break;
        end
      end
    end
    for (int copy = 0; copy < 2; copy++) begin
      if (cand_cold_valid[copy] != cold_ok || (cold_ok && cand_cold_stripe[copy] != cold_stripe_expected)) begin
        fail($sformatf("cold candidate %0b/%h, expected %0b/%h", cand_cold_valid[copy], cand_cold_stripe[copy],
                       cold_ok, cold_stripe_expected));
      end
    end
  endfunction

  // Wait until both copies are idle and the gate has closed
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      step();
      quiet = (busy_free || busy_gated || wake) ? 0 : quiet + 1;
    end
  endtask

  // Stimulus helpers, one call per cycle
  task automatic send_estimate(input logic [33:0] key, input int unsigned value, input bit listable = 1'b1);
    stage.est = 1'b1;
    stage.listable = listable;
    stage.key = key;
    stage.value = 16'(value);
    step();
  endtask

  task automatic send_cold(input logic [31:0] stripe, input int unsigned figure);
    stage.cold = 1'b1;
    stage.stripe = stripe;
    stage.figure = 18'(figure);
    step();
  endtask

  task automatic send_epoch();
    stage.epoch = 1'b1;
    step();
  endtask

  function automatic logic [33:0] make_key(input int host, input int stripe);
    make_key = {2'(host), 32'(stripe)};
  endfunction

  // Both copies must answer with the same data, and the candidates must not
  // move while a read borrows the selection mux.
  task automatic read_entry(input int space, input int index, output logic [31:0] data0, output logic [31:0] data1);
    logic ack;
    ack = lst_rd_ack_toggle[0];
    if (lst_rd_ack_toggle[1] != ack) begin
      fail("the copies disagree on the read acknowledge");
    end
    @(negedge clk);
    rd_space = 2'(space);
    rd_index = 10'(index);
    lst_rd_toggle = ~lst_rd_toggle;
    for (int i = 0; i < 20 && (lst_rd_ack_toggle[0] == ack || lst_rd_ack_toggle[1] == ack); i++) begin
      step();
      check_candidates();
    end
    if (lst_rd_ack_toggle[0] == ack || lst_rd_ack_toggle[1] == ack) begin
      fail("list read not answered");
    end
    if (lst_rd_data0[0] != lst_rd_data0[1] || lst_rd_data1[0] != lst_rd_data1[1]) begin
      fail("the copies read different data");
    end
    data0 = lst_rd_data0[0];
    data1 = lst_rd_data1[0];
    step();
    check_candidates();
    step();
    check_candidates();
  endtask

  task automatic reset_unit();
    @(negedge clk);
    rst = 1'b1;
    clear_stage();
    idle(8);
    rst = 1'b0;
    idle(2);
    for (int copy = 0; copy < 2; copy++) begin
      if ($isunknown({cand_hot_valid[copy], cand_cold_valid[copy], lst_rd_ack_toggle[copy], busy_out[copy]})) begin
        fail("a control output is unknown after reset");
      end
    end
  endtask

  function automatic void expect_hot(input string name, input int unsigned values [$]);
    for (int i = 0; i < HOT_DEPTH; i++) begin
      if (i < values.size()) begin
        if (!u_free.hot_valid[i] || hot_value_at(i) != values[i]) begin
          fail($sformatf("%s: hot entry %0d is %0d (valid %0b), expected %0d", name, i, hot_value_at(i),
                         u_free.hot_valid[i], values[i]));
        end
      end else if (u_free.hot_valid[i]) begin
        fail($sformatf("%s: hot entry %0d should be empty", name, i));
      end
    end
  endfunction

  // Tests
  task automatic test_dr7();
    reset_unit();
    send_estimate(make_key(0, 'h100), 300);
    step();
    send_estimate(make_key(1, 'h200), 201);
    step();
    send_estimate(make_key(0, 'h300), 150);
    step();
    send_estimate(make_key(0, 'h400), 120);
    step();
    send_estimate(make_key(0, 'h500), 90);
    settle();
    expect_hot("DR-7 before", '{300, 201, 150, 120, 90});
    send_estimate(make_key(1, 'h200), 105);
    settle();
    expect_hot("DR-7 after", '{300, 150, 120, 105, 90});
    if (hot_key_at(3) != make_key(1, 'h200)) begin
      fail("DR-7: key K is not at entry 3");
    end
    // The same key moving up past others
    send_estimate(make_key(1, 'h200), 200);
    settle();
    expect_hot("key moves up", '{300, 200, 150, 120, 90});
    send_estimate(make_key(1, 'h200), 150);
    settle();
    expect_hot("key ties older entry", '{300, 150, 150, 120, 90});
    if (hot_key_at(1) != make_key(0, 'h300)) begin
      fail("tie: the older entry must stay first");
    end
  endtask

  task automatic fill_hot(input int count, input int top, input int spacing);
    for (int i = 0; i < count; i++) begin
      send_estimate(make_key(i % 4, 'h1000 + i), top - spacing * i);
      step();
    end
    settle();
  endtask

  task automatic test_every_slot();
    // The list holds one entry less than its depth, so the last slot is free
    for (int slot = 0; slot < HOT_DEPTH; slot++) begin
      reset_unit();
      fill_hot(HOT_DEPTH - 1, 2000, 20);
      send_estimate(make_key(3, 'h9000), 2010 - 20 * slot);
      settle();
      if (hot_key_at(slot) != make_key(3, 'h9000)) begin
        fail($sformatf("insert for slot %0d landed elsewhere", slot));
      end
    end
    // A full list drops a lower estimate and an equal one
    reset_unit();
    fill_hot(HOT_DEPTH, 2000, 20);
    send_estimate(make_key(3, 'h9001), 2000 - 20 * (HOT_DEPTH - 1) - 5);
    step();
    send_estimate(make_key(3, 'h9002), 2000 - 20 * (HOT_DEPTH - 1));
    settle();
    for (int i = 0; i < HOT_DEPTH; i++) begin
      if (hot_key_at(i)[31:0] >= 'h9000) begin
        fail("full list took an estimate at or below its tail");
      end
    end
    // A higher one pushes the tail out
    send_estimate(make_key(3, 'h9003), 2000 - 20 * (HOT_DEPTH - 1) + 1);
    settle();
    if (hot_key_at(HOT_DEPTH - 1) != make_key(3, 'h9003)) begin
      fail("full list did not replace its tail");
    end
  endtask

  task automatic test_duplicates();
    reset_unit();
    fill_hot(12, 600, 40);
    // Back-to-back estimates of one key, and of neighbours, at full rate
    for (int round = 0; round < 60; round++) begin
      send_estimate(make_key(round % 4 == 0 ? 1 : 2, 'h1000 + (round % 5)), (round * 37) % 700);
      step();
    end
    settle();
    // Same key at every rate the sketch can produce
    for (int round = 0; round < 40; round++) begin
      send_estimate(make_key(1, 'h1003), 100 + round * 7);
      if (round % 3 == 0) begin
        step();
      end
      step();
    end
    settle();
  endtask

  task automatic test_epoch();
    // Epoch end at every offset around an insert in flight
    for (int offset = -2; offset <= 6; offset++) begin
      reset_unit();
      fill_hot(10, 500, 31);
      for (int i = 0; i < 8; i++) begin
        send_cold(32'h2000 + i, 40 + 13 * i);
        step();
      end
      settle();
      if (offset < 0) begin
        send_epoch();
        if (offset == -2) begin
          step();
        end
      end
      send_estimate(make_key(2, 'h1004), 333);
      for (int i = 0; i < 8; i++) begin
        if (i == offset) begin
          stage.epoch = 1'b1;
        end
        if (i == 1) begin
          stage.est = 1'b1;
          stage.listable = 1'b1;
          stage.key = make_key(1, 'h1007);
          stage.value = 16'd301;
          stage.cold = 1'b1;
          stage.stripe = 32'h2003;
          stage.figure = 18'd5;
        end
        step();
      end
      settle();
    end
    // Several epochs in a row, with a stream of estimates
    reset_unit();
    for (int i = 0; i < 200; i++) begin
      stage.epoch = (i % 9 == 4);
      send_estimate(make_key(i % 4, 'h1000 + (i * 7) % 23), 1000 - ((i * 91) % 997));
      step();
    end
    settle();
  endtask

  task automatic test_take_block();
    logic [31:0] data0;
    logic [31:0] data1;
    reset_unit();
    cfg_hot_threshold = 16'd10;
    cfg_cold_threshold = 18'd100;
    // Four hosts of one stripe among others
    for (int host = 0; host < 4; host++) begin
      send_estimate(make_key(host, 'h777), 400 - host * 50);
      step();
    end
    fill_hot(8, 380, 40);
    for (int i = 0; i < 6; i++) begin
      send_cold(32'h3000 + i, 10 * i);
      step();
    end
    settle();
    check_candidates();
    if (cand_hot_stripe[0] != 32'h777) begin
      fail("hot candidate should be stripe 777");
    end

    // Block the head stripe: every host entry is marked
    stage.block_hot = 1'b1;
    stage.block_hot_stripe = 32'h777;
    stage.block_cold = 1'b1;
    stage.block_cold_stripe = 32'h3000;
    step();
    settle();
    check_candidates();
    for (int i = 0; i < HOT_DEPTH; i++) begin
      if (u_free.hot_valid[i] && hot_key_at(i)[31:0] == 32'h777 && !u_free.hot_blocked[i]) begin
        fail("block missed a host entry");
      end
    end
    // A new host entry of a blocked stripe keeps the mark
    send_estimate(make_key(0, 'h777), 390);
    settle();
    check_candidates();

    stage.unblock = 1'b1;
    step();
    settle();
    check_candidates();

    // Take the stripe: all host entries leave
    stage.take_hot = 1'b1;
    stage.take_hot_stripe = 32'h777;
    stage.take_cold = 1'b1;
    stage.take_cold_stripe = 32'h3001;
    step();
    settle();
    check_candidates();
    for (int i = 0; i < HOT_DEPTH; i++) begin
      if (u_free.hot_valid[i] && hot_key_at(i)[31:0] == 32'h777) begin
        fail("take left a host entry");
      end
    end
    if (retries_seen < 3) begin
      fail("a take of four hosts needs three more passes");
    end

    // Two takes of four hosts each, one cycle apart
    for (int host = 0; host < 4; host++) begin
      send_estimate(make_key(host, 'h77a), 200 + host);
      step();
      send_estimate(make_key(host, 'h77b), 210 + host);
      step();
    end
    settle();
    stage.take_hot = 1'b1;
    stage.take_hot_stripe = 32'h77a;
    step();
    stage.take_hot = 1'b1;
    stage.take_hot_stripe = 32'h77b;
    step();
    for (int i = 0; i < 48; i++) begin
      if (i % 8 != 7) begin
        send_estimate(make_key(i % 4, 'h1000 + i % 3), 100 + i);
      end else begin
        step();
      end
      step();
    end
    settle();
    for (int i = 0; i < HOT_DEPTH; i++) begin
      if (u_free.hot_valid[i] && (hot_key_at(i)[31:0] == 32'h77a || hot_key_at(i)[31:0] == 32'h77b)) begin
        fail("one of two takes left a host entry");
      end
    end

    // Unblock at every offset from an update that inherits a mark
    for (int offset = 0; offset < 6; offset++) begin
      stage.block_hot = 1'b1;
      stage.block_hot_stripe = 32'h1002;
      step();
      settle();
      send_estimate(make_key(3, 'h1002), 150 + offset);
      for (int i = 0; i < 6; i++) begin
        stage.unblock = (i == offset);
        step();
      end
      settle();
    end

    // Unblock at every offset from a mark request
    for (int offset = 0; offset < 6; offset++) begin
      stage.block_hot = 1'b1;
      stage.block_hot_stripe = 32'h1003;
      stage.block_cold = 1'b1;
      stage.block_cold_stripe = 32'h3004;
      step();
      for (int i = 0; i < 6; i++) begin
        stage.unblock = (i == offset);
        step();
      end
      settle();
    end

    // Cold updates with equal figures, some in consecutive cycles
    for (int i = 0; i < 6; i++) begin
      send_cold(32'h3100 + i, 25);
      if (i % 2 == 1) begin
        step();
      end
    end
    settle();

    // A take racing estimates of the same stripe at full rate
    for (int host = 0; host < 4; host++) begin
      send_estimate(make_key(host, 'h778), 300 + host);
      step();
    end
    send_estimate(make_key(1, 'h779), 250);
    stage.take_hot = 1'b1;
    stage.take_hot_stripe = 32'h778;
    step();
    for (int i = 0; i < 10; i++) begin
      send_estimate(make_key(i % 4, 'h778 + i % 2), 290 + i);
      step();
    end
    settle();

    // Swap slot stripes never enter
    own_active = 2'b10;
    own_stripe_a = {32'h555, 32'h0};
    own_stripe_b = {32'h556, 32'h0};
    idle(2);
    send_estimate(make_key(2, 'h555), 999);
    step();
    send_estimate(make_key(2, 'h556), 998);
    step();
    send_cold(32'h556, 1);
    settle();
    for (int i = 0; i < HOT_DEPTH; i++) begin
      if (u_free.hot_valid[i] && (hot_key_at(i)[31:0] == 32'h555 || hot_key_at(i)[31:0] == 32'h556)) begin
        fail("swap slot stripe entered the hot list");
      end
    end
    own_active = 2'b00;
    idle(2);

    // A sampled stripe leaves the cold list
    send_estimate(make_key(3, 'h3002), 7, 1'b0);
    settle();
    for (int i = 0; i < COLD_DEPTH; i++) begin
      if (u_free.cold_valid_entries[i] && cold_key_at(i) == 32'h3002) begin
        fail("sampled stripe stayed in the cold list");
      end
    end

    // Thresholds move the candidates without any list traffic
    send_cold(32'h3000, 90);
    settle();
    cfg_hot_threshold = 16'hffff;
    settle();
    check_candidates();
    cfg_hot_threshold = 16'd10;
    settle();
    check_candidates();
    cfg_cold_threshold = 18'd0;
    settle();
    check_candidates();
    cfg_cold_threshold = 18'd100;
    settle();
    check_candidates();

    // Thresholds equal to the best unblocked entries
    foreach (hot_model[i]) begin
      if (!hot_model[i].blocked) begin
        cfg_hot_threshold = 16'(hot_model[i].value);
        break;
      end
    end
    foreach (cold_model[i]) begin
      if (!cold_model[i].blocked && cold_model[i].key[2:0] != cand_hot_stripe[0][2:0]) begin
        cfg_cold_threshold = 18'(cold_model[i].value);
        break;
      end
    end
    settle();
    check_candidates();
    if (!cand_hot_valid[0] || !cand_cold_valid[0]) begin
      fail("a threshold equal to the best entry must pass it");
    end

    // Read back every entry, and beyond
    for (int i = 0; i <= HOT_DEPTH + 1; i++) begin
      read_entry(1, i, data0, data1);
      if (i < hot_model.size()) begin
        if (data0 != hot_model[i].key[31:0] || data1 != {1'b1, 13'd0, hot_model[i].key[33:32], 16'(hot_model[i].value)}) begin
          fail($sformatf("hot read %0d gave %h %h", i, data0, data1));
        end
      end else if (data0 != 0 || data1 != 0) begin
        fail($sformatf("hot read %0d beyond the list gave %h %h", i, data0, data1));
      end
    end
    for (int i = 0; i <= COLD_DEPTH + 1; i++) begin
      read_entry(2, i, data0, data1);
      if (i < cold_model.size()) begin
        if (data0 != cold_model[i].key[31:0] || data1 != {1'b1, 13'd0, 18'(cold_model[i].value)}) begin
          fail($sformatf("cold read %0d gave %h %h", i, data0, data1));
        end
      end else if (data0 != 0 || data1 != 0) begin
        fail($sformatf("cold read %0d beyond the list gave %h %h", i, data0, data1));
      end
    end
    read_entry(0, 0, data0, data1);
    if (data0 != 0 || data1 != 0) begin
      fail("a read of the table space must give 0 here");
    end
    read_entry(1, 1023, data0, data1);
    settle();
    check_candidates();
  endtask

  // Cold probes of one channel, stripes 6000 + 8 * i + channel
  task automatic fill_cold(input int channel, input int count, input int low, input int spacing);
    for (int i = 0; i < count; i++) begin
      send_cold(32'h6000 + 8 * i + channel, low + spacing * i);
      step();
    end
    settle();
  endtask

  task automatic mark_cold(input logic [31:0] stripe);
    stage.block_cold = 1'b1;
    stage.block_cold_stripe = stripe;
    step();
    settle();
  endtask

  function automatic void expect_cold_alone(input string name, input logic [31:0] stripe);
    if (u_free.cold_valid_entries != 1 || cold_key_at(0) != stripe || u_free.cold_blocked[0]) begin
      fail($sformatf("%s: cold list %b, marks %b, head %h, expected %h alone", name, u_free.cold_valid_entries,
                     u_free.cold_blocked, cold_key_at(0), stripe));
    end
  endfunction

  task automatic test_cold_channel();
    int old_channel;
    int new_channel;
    int in_flight;
    reset_unit();
    cfg_hot_threshold = 16'd10;
    cfg_cold_threshold = 18'd100;

    // Another channel into a full list with marks
    fill_cold(1, COLD_DEPTH, 10, 2);
    for (int i = 0; i < COLD_DEPTH; i += 5) begin
      mark_cold(32'h6001 + 8 * i);
    end
    if (!u_free.cold_valid_entries[COLD_DEPTH - 1] || u_free.cold_blocked == '0) begin
      fail("the cold list should be full and marked");
    end
    send_cold(32'h6102, 30);
    settle();
    expect_cold_alone("another channel into a marked list", 32'h6102);

    // Another channel above every entry of a full list
    fill_cold(2, COLD_DEPTH, 10, 2);
    if (!u_free.cold_valid_entries[COLD_DEPTH - 1]) begin
      fail("the cold list should be full");
    end
    send_cold(32'h6103, 1000);
    settle();
    expect_cold_alone("another channel above a full list", 32'h6103);

    // A swap slot stripe of another channel is dropped and empties nothing
    own_active = 2'b01;
    own_stripe_a = {32'h0, 32'h6104};
    own_stripe_b = {32'h0, 32'h6105};
    idle(2);
    send_cold(32'h6104, 5);
    settle();
    expect_cold_alone("a swap slot stripe of another channel", 32'h6103);
    own_active = 2'b00;
    idle(2);

    // Another channel at the earliest entry behind an update, take, mark or
    // sample of the old one, and followed at once by an update of either
    // channel, a mark of its stripe or a take of an old stripe
    for (int leading = 0; leading < 4; leading++) begin
      for (int trailing = 0; trailing < 4; trailing++) begin
        for (int gap = 0; gap < 3; gap++) begin
          old_channel = (leading + trailing + gap) % 8;
          new_channel = (old_channel + 1 + trailing) % 8;
          fill_cold(old_channel, 6, 20, 10);
          mark_cold(32'h6010 + old_channel);
          in_flight = cold_clears_in_flight;
          case (leading)
            0: send_cold(32'h6038 + old_channel, 15);
            1: begin
              stage.take_cold = 1'b1;
              stage.take_cold_stripe = 32'h6008 + old_channel;
              step();
            end
            2: begin
              stage.block_cold = 1'b1;
              stage.block_cold_stripe = 32'h6018 + old_channel;
              step();
            end
            default: send_estimate(make_key(0, 'h6020 + old_channel), 7, 1'b0);
          endcase
          idle(gap);
          send_cold(32'h6100 + new_channel, 25);
          case (trailing)
            0: send_cold(32'h6108 + new_channel, 25);
            1: begin
              stage.block_cold = 1'b1;
              stage.block_cold_stripe = 32'h6100 + new_channel;
              step();
            end
            2: send_cold(32'h6028 + old_channel, 40);
            default: begin
              stage.take_cold = 1'b1;
              stage.take_cold_stripe = 32'h6000 + old_channel;
              step();
            end
          endcase
          settle();
          check_candidates();
          if (gap < 2 && cold_clears_in_flight == in_flight) begin
            fail($sformatf("case %0d/%0d/%0d: the update of another channel met no request in flight", leading, trailing, gap));
          end
        end
      end
    end
  endtask

  // Probes walk the stripes of one channel, which an epoch end can change
  function automatic logic [31:0] probe_stripe(input int channel);
    probe_stripe = 32'h5000 + 32'(8 * $urandom_range(0, 40) + channel);
  endfunction

  // Random traffic at the sketch's pace: one slot of two cycles, one slot in
  // eight left for maintenance, with epochs, probes, takes and marks. Like
  // the swap engine, the stimulus sends a take or a mark only after the
  // previous one of its kind has entered the list.
  task automatic test_random(input int slots, input int seed_offset);
    int          stripe_pool;
    int          probe_channel;
    int unsigned value;
    logic [31:0] stripe;
    reset_unit();
    stripe_pool = 14;
    probe_channel = 0;
    cfg_hot_threshold = 16'(30 + seed_offset);
    cfg_cold_threshold = 18'(60);
    for (int slot = 0; slot < slots; slot++) begin
      stripe = 32'h4000 + 32'($urandom_range(0, stripe_pool - 1));
      if (slot % 8 != 7) begin
        if ($urandom_range(0, 9) != 0) begin
          value = $urandom_range(1, 400);
          stage.est = 1'b1;
          stage.listable = $urandom_range(0, 7) != 0;
          stage.key = {2'($urandom_range(0, 3)), stripe};
          stage.value = 16'(value);
        end
      end else if ($urandom_range(0, 1) == 0) begin
        stage.cold = 1'b1;
        stage.stripe = probe_stripe(probe_channel);
        stage.figure = 18'($urandom_range(0, 200));
      end
      if ($urandom_range(0, 150) == 0) begin
        stage.epoch = 1'b1;
        if ($urandom_range(0, 3) == 0) begin
          probe_channel = $urandom_range(0, 7);
        end
      end
      if ($urandom_range(0, 300) == 0 && !u_free.u_hot_requests.u_take_queue.filled_any) begin
        stage.take_hot = 1'b1;
        stage.take_hot_stripe = 32'h4000 + 32'($urandom_range(0, stripe_pool - 1));
      end
      if ($urandom_range(0, 300) == 0 && !u_free.u_cold_requests.u_take_queue.filled_any) begin
        stage.take_cold = 1'b1;
        stage.take_cold_stripe = probe_stripe(probe_channel);
      end
      if ($urandom_range(0, 200) == 0 && !u_free.u_hot_requests.u_block_queue.filled_any) begin
        stage.block_hot = 1'b1;
        stage.block_hot_stripe = 32'h4000 + 32'($urandom_range(0, stripe_pool - 1));
      end
      if ($urandom_range(0, 200) == 0 && !u_free.u_cold_requests.u_block_queue.filled_any) begin
        stage.block_cold = 1'b1;
        stage.block_cold_stripe = probe_stripe(probe_channel);
      end
      if ($urandom_range(0, 500) == 0) begin
        stage.unblock = 1'b1;
      end
      if ($urandom_range(0, 10) == 0) begin
        rd_space = 2'($urandom_range(1, 2));
        rd_index = 10'($urandom_range(0, 44));
        lst_rd_toggle = ~lst_rd_toggle;
      end
      step();
      step();
      if ($urandom_range(0, 60) == 0) begin
        settle();
        check_candidates();
        if ($urandom_range(0, 3) == 0) begin
          own_active = 2'($urandom_range(0, 3));
          own_stripe_a = {32'h4000 + 32'($urandom_range(0, stripe_pool - 1)), probe_stripe(probe_channel)};
          own_stripe_b = {32'h4000 + 32'($urandom_range(0, stripe_pool - 1)), probe_stripe(probe_channel)};
          idle(1);
        end
      end
    end
    settle();
    check_candidates();
    own_active = 2'b00;
  endtask

  initial begin
    int seed;
    if ($test$plusargs("nogate")) begin
      use_gate = 1'b0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    clear_stage();
    est_valid = 1'b0;
    est_listable = 1'b0;
    est_key = '0;
    est_value = '0;
    cold_valid = 1'b0;
    cold_stripe = '0;
    cold_figure = '0;
    epoch_end = 1'b0;
    own_active = '0;
    own_stripe_a = '0;
    own_stripe_b = '0;
    cfg_hot_threshold = 16'h40;
    cfg_cold_threshold = 18'h8;
    take_hot_valid = 1'b0;
    take_hot_stripe = '0;
    take_cold_valid = 1'b0;
    take_cold_stripe = '0;
    block_hot_valid = 1'b0;
    block_hot_stripe = '0;
    block_cold_valid = 1'b0;
    block_cold_stripe = '0;
    unblock_all = 1'b0;
    lst_rd_toggle = 1'b0;
    rd_space = '0;
    rd_index = '0;

    $display("cycle %0d: test_dr7", cycle_count);
    test_dr7();
    $display("cycle %0d: test_every_slot", cycle_count);
    test_every_slot();
    $display("cycle %0d: test_duplicates", cycle_count);
    test_duplicates();
    $display("cycle %0d: test_epoch", cycle_count);
    test_epoch();
    $display("cycle %0d: test_take_block", cycle_count);
    test_take_block();
    $display("cycle %0d: test_cold_channel", cycle_count);
    test_cold_channel();
    test_random(3000, 0);
    test_random(3000, 20);

    $display("hre_lists_tb: HOT_DEPTH %0d, %0d cycles, %0d hot updates (%0d dropped for a swap slot), %0d take passes, %0d cold lists emptied (%0d behind a request in flight), %0d errors",
             HOT_DEPTH, cycle_count, hot_updates_seen, hot_drops_own, retries_seen, cold_clears_seen, cold_clears_in_flight, errors);
    if (errors != 0) begin
      $fatal(1, "hre_lists_tb failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
