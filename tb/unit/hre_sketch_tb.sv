// Unit testbench of the count-min sketch, run behind the real clock trunk.
`timescale 1ps / 1ps

module hre_sketch_tb;

  // Clocks: clk_cfg is clk_core divided by 2 with rising edges aligned
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;

  always #500 clk_core = ~clk_core;

  initial begin
    #500;
    forever begin
      clk_cfg = 1'b1;
      #1000;
      clk_cfg = 1'b0;
      #1000;
    end
  end

  // Trunk
  logic       rst_n;
  logic       core_clk_free;
  logic       cfg_clk_free;
  logic       clk_remap;
  logic       clk_sketch;
  logic       clk_lists;
  logic       clk_swap;
  logic       clk_config;
  logic       rst_core;
  logic       rst_cfg;
  logic       sweep_active;
  logic [7:0] sweep_index;
  logic       ready;
  logic       busy;
  logic       wake;

  hre_trunk u_trunk (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .busy_remap    (1'b0),
    .busy_sketch   (busy | wake),
    .busy_lists    (1'b0),
    .busy_swap     (1'b0),
    .busy_config   (1'b0),
    .core_clk_free (core_clk_free),
    .cfg_clk_free  (cfg_clk_free),
    .clk_remap     (clk_remap),
    .clk_sketch    (clk_sketch),
    .clk_lists     (clk_lists),
    .clk_swap      (clk_swap),
    .clk_config    (clk_config),
    .rst_core      (rst_core),
    .rst_cfg       (rst_cfg),
    .sweep_active  (sweep_active),
    .sweep_index   (sweep_index),
    .ready         (ready)
  );

  // Settings
  logic        track_en = 1'b0;
  logic [19:0] epoch_length = 20'h01000;
  logic [9:0]  probe_budget = 10'h100;
  logic [31:0] stripe_base = 32'd0;
  logic [31:0] stripe_limit = 32'd0;
  logic        range_valid = 1'b0;

  // Remap stand-in: the request at the west port leaves the east port four
  // edges after its port flop, and keeps the sketch gate open meanwhile.
  logic        req_valid = 1'b0;
  logic [1:0]  req_host = 2'd0;
  logic [31:0] req_stripe = 32'd0;
  logic [2:0]  req_channel = 3'd0;
  logic [4:0]       stage_valid = '0;
  logic [4:0][1:0]  stage_host;
  logic [4:0][31:0] stage_stripe;
  logic [4:0][2:0]  stage_channel;

  always @(posedge clk_core) begin
    stage_valid <= {stage_valid[3:0], req_valid & ready};
    stage_host <= {stage_host[3:0], req_host};
    stage_stripe <= {stage_stripe[3:0], req_stripe};
    stage_channel <= {stage_channel[3:0], req_channel};
  end

  function automatic logic table_hit(logic [31:0] stripe);
    return (stripe % 7) == 3;
  endfunction

  function automatic logic slot_match(logic [31:0] stripe);
    return (stripe % 11) == 5;
  endfunction

  logic        smp_valid;
  logic [1:0]  smp_host;
  logic [31:0] smp_stripe;
  logic [2:0]  smp_channel;

  assign smp_valid = stage_valid[4];
  assign smp_host = stage_host[4];
  assign smp_stripe = stage_stripe[4];
  assign smp_channel = stage_channel[4];
  assign wake = track_en & (req_valid | (|stage_valid));

  // Unit under test
  logic        est_valid;
  logic        est_listable;
  logic [33:0] est_key;
  logic [15:0] est_value;
  logic        cold_valid;
  logic [31:0] cold_stripe;
  logic [17:0] cold_figure;
  logic        epoch_end;
  logic [31:0] epoch_count;
  logic        live;

  hre_sketch dut (
    .clk              (clk_sketch),
    .rst              (rst_core),
    .ready            (ready),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .smp_valid        (smp_valid),
    .smp_host         (smp_host),
    .smp_stripe       (smp_stripe),
    .smp_channel      (smp_channel),
    .smp_hit          (table_hit(smp_stripe)),
    .smp_match        (slot_match(smp_stripe)),
    .cfg_track_en     (track_en),
    .cfg_epoch_length (epoch_length),
    .cfg_probe_budget (probe_budget),
    .cfg_stripe_base  (stripe_base),
    .cfg_stripe_limit (stripe_limit),
    .cfg_range_valid  (range_valid),
    .est_valid        (est_valid),
    .est_listable     (est_listable),
    .est_key          (est_key),
    .est_value        (est_value),
    .cold_valid       (cold_valid),
    .cold_stripe      (cold_stripe),
    .cold_figure      (cold_figure),
    .epoch_end        (epoch_end),
    .epoch_count      (epoch_count),
    .live             (live),
    .busy             (busy)
  );

  // Reference count-min sketch
  int errors = 0;
  logic checking = 1'b0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [9:0] row_hash(int row, logic [33:0] key);
    int multiplier [4] = '{31, 15, 5, 25};
    int offset [4] = '{16, 17, 11, 25};
    logic [9:0] seed [4] = '{10'h2B5, 10'h0D3, 10'h36A, 10'h19C};
    logic [9:0] index;
    index = seed[row];
    for (int i = 0; i < 34; i++) begin
      index[((multiplier[row] * i + offset[row]) % 34) % 10] ^= key[i];
    end
    return index;
  endfunction

  int unsigned model [4][1024];
  logic [33:0] expected_key [$];
  int unsigned expected_value [$];
  logic [31:0] expected_cold_stripe [$];
  int unsigned expected_cold_figure [$];
  int unsigned model_figure;
  int halvings = 0;
  int idle_probes = 0;
  int all_probes = 0;

  function automatic int unsigned model_minimum(logic [33:0] key);
    int unsigned m;
    m = 32'hFFFF_FFFF;
    for (int r = 0; r < 4; r++) begin
      if (model[r][row_hash(r, key)] < m) begin
        m = model[r][row_hash(r, key)];
      end
    end
    return m;
  endfunction

  // The model follows the slots in the order the unit completes them, and
  // works from its own counters, not from the unit's memories.
  always @(posedge clk_sketch) begin
    if (checking && dut.update_now) begin
      case (dut.update_kind_q)
        2'd0: begin
          int unsigned m;
          int unsigned estimate;
          m = model_minimum(dut.update_key_q);
          estimate = (m == 65535) ? 65535 : m + 1;
          for (int r = 0; r < 4; r++) begin
            if (model[r][row_hash(r, dut.update_key_q)] == m) begin
              model[r][row_hash(r, dut.update_key_q)] = estimate;
            end
          end
          expected_key.push_back(dut.update_key_q);
          expected_value.push_back(estimate);
        end
        2'd1: begin
          int unsigned m;
          m = model_minimum(dut.update_key_q);
          if (dut.update_key_q[33:32] == 2'd0) begin
            model_figure = 0;
          end
          model_figure += m;
          if (dut.update_key_q[33:32] == 2'd3) begin
            expected_cold_stripe.push_back(dut.update_key_q[31:0]);
            expected_cold_figure.push_back(model_figure);
          end
        end
        default: begin
          halvings++;
          for (int r = 0; r < 4; r++) begin
            for (int l = 0; l < 4; l++) begin
              model[r][dut.update_address_q[0] * 4 + l] = model[r][dut.update_address_q[0] * 4 + l] >> 1;
            end
          end
        end
      endcase
    end
    if (checking && dut.choose_probe) begin
      all_probes++;
      if (!dut.maintenance) begin
        idle_probes++;
      end
    end
  end

  // Recent samples, to check that an estimate belongs to a real request
  logic [33:0] recent_key [16];
  int          recent_next = 0;

  always @(posedge clk_core) begin
    if (smp_valid & track_en) begin
      recent_key[recent_next] <= {smp_host, smp_stripe};
      recent_next <= (recent_next + 1) % 16;
    end
  end

  // Output checks
  int estimates = 0;
  int host_estimates [4] = '{0, 0, 0, 0};
  int colds = 0;
  int epoch_ends = 0;
  int samples_in_epoch = 0;
  logic epoch_seen = 1'b0;
  logic [19:0] length_at_end;
  int last_value = 0;
  logic [2:0] cold_channel_expected = 3'd0;
  logic       cold_channel_check = 1'b0;

  always @(posedge clk_core) begin
    if (checking && est_valid) begin
      logic known;
      logic listable;
      estimates++;
      samples_in_epoch++;
      host_estimates[est_key[33:32]]++;
      last_value = est_value;
      known = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (recent_key[i] == est_key) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        fail($sformatf("estimate for key %h, which was not sampled recently", est_key));
      end
      if (expected_key.size() == 0) begin
        fail("estimate without a completed sample slot");
      end else begin
        logic [33:0] key;
        int unsigned value;
        key = expected_key.pop_front();
        value = expected_value.pop_front();
        if (key !== est_key || value != est_value) begin
          fail($sformatf("estimate %h = %0d, model %h = %0d", est_key, est_value, key, value));
        end
      end
      listable = !table_hit(est_key[31:0]) && !slot_match(est_key[31:0]) && track_en && range_valid && est_key[31:0] >= stripe_base && est_key[31:0] <= stripe_limit;
      if (est_listable !== listable) begin
        fail($sformatf("est_listable %b for %h, expected %b", est_listable, est_key, listable));
      end
    end
    if (checking && cold_valid) begin
      colds++;
      if (expected_cold_stripe.size() == 0) begin
        fail("cold figure without four probes");
      end else begin
        logic [31:0] stripe;
        int unsigned figure;
        stripe = expected_cold_stripe.pop_front();
        figure = expected_cold_figure.pop_front();
        if (stripe !== cold_stripe || figure != cold_figure) begin
          fail($sformatf("cold %h = %0d, model %h = %0d", cold_stripe, cold_figure, stripe, figure));
        end
      end
      if (!range_valid || cold_stripe < stripe_base || cold_stripe > stripe_limit) begin
        fail($sformatf("probe of stripe %h outside the installed range", cold_stripe));
      end
      if (cold_channel_check && cold_stripe[2:0] != cold_channel_expected) begin
        fail($sformatf("probe of stripe %h, least-loaded channel is %0d", cold_stripe, cold_channel_expected));
      end
    end
    if (checking && epoch_end) begin
      epoch_ends++;
      if (epoch_seen && epoch_length == length_at_end && samples_in_epoch != (epoch_length == 0 ? 1 << 20 : int'(epoch_length))) begin
        fail($sformatf("epoch of %0d samples, EPOCH_LENGTH %0d", samples_in_epoch, epoch_length));
      end
      epoch_seen = 1'b1;
      length_at_end = epoch_length;
      samples_in_epoch = 0;
    end
    if (checking && $isunknown({est_valid, est_listable, est_key, est_value, cold_valid, cold_stripe, cold_figure, epoch_end, epoch_count, live, busy})) begin
      fail("unknown value at an output");
    end
    if (checking && est_valid && cold_valid) begin
      fail("estimate and cold figure in one cycle");
    end
  end

  // Gate check: an edge that the gate holds back must find nothing to do
  always @(posedge clk_core) begin
    if (checking && !u_trunk.en_sketch_q) begin
      if ((smp_valid && track_en) || dut.held_valid_q || dut.read_valid_q || dut.update_valid_q || (|dut.write_row_q) || est_valid || cold_valid || epoch_end || dut.recent_q || dut.halving_remaining_q != 0 || dut.u_channels.busy) begin
        fail("sketch gate closed while work was pending");
      end
    end
  end

  // Stimulus
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      req_valid = 1'b0;
    end
  endtask

  task automatic request(logic [1:0] host, logic [31:0] stripe, logic [2:0] channel);
    @(negedge clk_core);
    req_valid = 1'b1;
    req_host = host;
    req_stripe = stripe;
    req_channel = channel;
  endtask

  task automatic drain();
    idle(40);
    if (expected_key.size() != 0 || expected_cold_stripe.size() != 0) begin
      fail("model holds results that never left the unit");
    end
  endtask

  task automatic compare_memories(string when);
    int mismatches;
    mismatches = 0;
    for (int w = 0; w < 256; w++) begin
      logic [3:0][63:0] word;
      word[0] = dut.u_row0.u_mem.mem[w];
      word[1] = dut.u_row1.u_mem.mem[w];
      word[2] = dut.u_row2.u_mem.mem[w];
      word[3] = dut.u_row3.u_mem.mem[w];
      for (int r = 0; r < 4; r++) begin
        for (int l = 0; l < 4; l++) begin
          if (word[r][l * 16 +: 16] !== 16'(model[r][w * 4 + l])) begin
            mismatches++;
          end
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d counters differ from the model", when, mismatches));
    end
  endtask

  // Keys that share one counter with a given key, or the word of one row
  // but not the lane
  function automatic logic [33:0] counter_partner(logic [33:0] key, int row);
    for (int i = 0; i < (1 << 22); i++) begin
      logic [33:0] other;
      logic        differ;
      other = {key[33:32], key[31:0] ^ $urandom()};
      differ = 1'b1;
      for (int r = 0; r < 4; r++) begin
        if (r != row && row_hash(r, other) == row_hash(r, key)) begin
          differ = 1'b0;
        end
      end
      if (other != key && row_hash(row, other) == row_hash(row, key) && differ) begin
        return other;
      end
    end
    return key;
  endfunction

  function automatic logic [33:0] word_partner(logic [33:0] key, int row);
    for (int i = 0; i < (1 << 22); i++) begin
      logic [33:0] other;
      other = {key[33:32], key[31:0] ^ $urandom()};
      if (row_hash(row, other) >> 2 == row_hash(row, key) >> 2 && row_hash(row, other) != row_hash(row, key)) begin
        return other;
      end
    end
    return key;
  endfunction

  int samples_before;
  int halvings_before;
  int epochs_before;

  initial begin
    rst_n = 1'b0;
    repeat (10) @(negedge clk_core);
    rst_n = 1'b1;
    wait (ready);
    checking = 1'b1;
    repeat (4) @(negedge clk_core);

    // Sweep leaves every counter at zero, whatever the start state
    compare_memories("after the sweep");

    // Nothing happens while tracking is off
    for (int i = 0; i < 50; i++) begin
      request(2'd0, 32'h100 + i, 3'd1);
    end
    idle(30);
    if (estimates != 0 || live) begin
      fail("samples taken with tracking off");
    end

    // First estimate of a new key is 1
    track_en = 1'b1;
    request(2'd1, 32'h0000_1234, 3'd4);
    idle(20);
    if (estimates != 1 || last_value != 1) begin
      fail($sformatf("first estimate of a new key is %0d, expected 1", last_value));
    end

    // One key back to back: every slot samples it and counts up by one
    samples_before = estimates;
    for (int i = 0; i < 400; i++) begin
      request(2'd2, 32'h0000_5678, 3'd0);
    end
    drain();
    if (estimates - samples_before < 170) begin
      fail($sformatf("only %0d samples from 400 back-to-back requests", estimates - samples_before));
    end
    if (last_value != estimates - samples_before) begin
      fail($sformatf("last estimate %0d after %0d samples of one key", last_value, estimates - samples_before));
    end

    // Colliding keys back to back, so that each slot forwards from the
    // write of the slot ahead: one shared counter, and shared words whose
    // other lane the slot ahead has just written
    begin
      logic [33:0] keys [4];
      keys[0] = {2'd3, 32'h00AB_CDE0};
      keys[1] = counter_partner(keys[0], 0);
      keys[2] = word_partner(keys[0], 2);
      keys[3] = word_partner(keys[1], 1);
      if (keys[1] == keys[0] || keys[2] == keys[0] || keys[3] == keys[1]) begin
        fail("no colliding keys found");
      end
      for (int i = 0; i < 600; i++) begin
        request(2'd3, keys[i % 2][31:0], 3'd2);
      end
      for (int i = 0; i < 2000; i++) begin
        request(2'd3, keys[$urandom_range(0, 3)][31:0], 3'd2);
        if ($urandom_range(0, 7) == 0) begin
          idle($urandom_range(1, 3));
        end
      end
      drain();
      compare_memories("after colliding keys");
    end

    // Saturation at 65535, in one long epoch
    epoch_length = 20'd0;
    for (int i = 0; i < 155000; i++) begin
      request(2'd1, 32'h0000_7777, 3'd7);
    end
    drain();
    if (last_value != 65535) begin
      fail($sformatf("estimate %0d after 65,535 samples of one key", last_value));
    end
    if (epoch_ends != 0) begin
      fail("epoch ended with EPOCH_LENGTH 0 before 2^20 samples");
    end
    epoch_length = 20'h01000;

    // Parity: host 0 in even cycles, host 1 in odd cycles
    for (int h = 0; h < 4; h++) begin
      host_estimates[h] = 0;
    end
    for (int i = 0; i < 4000; i++) begin
      request(2'(i % 2), 32'h4000 + 32'($urandom_range(0, 63)), 3'd3);
    end
    drain();
    begin
      int total;
      total = host_estimates[0] + host_estimates[1];
      if (host_estimates[0] * 10 < total * 4 || host_estimates[1] * 10 < total * 4) begin
        fail($sformatf("parity bias: %0d samples from even cycles, %0d from odd", host_estimates[0], host_estimates[1]));
      end
      $display("parity: %0d even, %0d odd", host_estimates[0], host_estimates[1]);
    end

    // Short epochs: the walk falls behind, and the model follows it
    epoch_length = 20'd300;
    samples_before = estimates;
    epochs_before = epoch_ends;
    for (int i = 0; i < 6000; i++) begin
      if ($urandom_range(0, 4) == 0) begin
        idle(1);
      end
      request(2'($urandom_range(0, 3)), 32'h8000 + 32'($urandom_range(0, 40)), 3'($urandom_range(0, 7)));
    end
    drain();
    begin
      int expected_epochs;
      expected_epochs = (estimates - samples_before) / 300;
      if (epoch_ends - epochs_before < expected_epochs || epoch_ends - epochs_before > expected_epochs + 1) begin
        fail($sformatf("%0d epochs from %0d samples of epoch length 300", epoch_ends - epochs_before, estimates - samples_before));
      end
    end
    if (epoch_count != 32'(epoch_ends)) begin
      fail($sformatf("epoch_count %0d, %0d epoch_end pulses", epoch_count, epoch_ends));
    end
    wait (dut.halving_remaining_q == 0);
    idle(20);
    compare_memories("after short epochs");

    // Long epochs: every word is halved once per epoch, also after the
    // traffic has stopped
    epoch_length = 20'd2000;
    epochs_before = epoch_ends;
    halvings_before = halvings;
    while (epoch_ends - epochs_before < 3) begin
      if ($urandom_range(0, 4) == 0) begin
        idle(1);
      end
      request(2'($urandom_range(0, 3)), 32'h8000 + 32'($urandom_range(0, 40)), 3'($urandom_range(0, 7)));
    end
    idle(1);
    wait (dut.halving_remaining_q == 0);
    idle(20);
    if (halvings - halvings_before != 256 * (epoch_ends - epochs_before)) begin
      fail($sformatf("%0d halved words in %0d epochs", halvings - halvings_before, epoch_ends - epochs_before));
    end
    compare_memories("after halving");
    $display("epochs: %0d, halved words: %0d", epoch_ends, halvings);

    // No probe before STRIPE_LIMIT is written
    if (colds != 0 || all_probes != 0) begin
      fail("probes made without an installed range");
    end

    // Probes from the least-loaded channel inside the installed range
    epoch_length = 20'd2000;
    stripe_base = 32'h0000_9003;
    stripe_limit = 32'h0000_90F0;
    range_valid = 1'b1;
    probe_budget = 10'd24;
    epochs_before = epoch_ends;
    while (epoch_ends == epochs_before) begin
      logic [2:0] channel;
      channel = 3'($urandom_range(0, 7));
      if (channel == 3'd5 && $urandom_range(0, 9) != 0) begin
        channel = 3'd6;
      end
      request(2'($urandom_range(0, 3)), {29'($urandom_range(32'h1200, 32'h121F)), channel}, channel);
    end
    idle(20);
    cold_channel_expected = 3'd5;
    cold_channel_check = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      request(2'($urandom_range(0, 3)), 32'h9000 + 32'($urandom_range(0, 255)), 3'($urandom_range(0, 7)));
    end
    drain();
    if (colds < 10) begin
      fail($sformatf("only %0d cold figures", colds));
    end

    // Sparse traffic: idle slots probe, up to the budget in each epoch
    epochs_before = epoch_ends;
    idle_probes = 0;
    for (int i = 0; i < 400; i++) begin
      request(2'd0, 32'h9010 + 32'(i % 16), 3'd0);
      idle(30);
    end
    if (idle_probes > 24 * (epoch_ends - epochs_before + 1) || dut.probes_used_q != 10'd24) begin
      fail($sformatf("%0d idle-slot probes, %0d used in this epoch, budget 24", idle_probes, dut.probes_used_q));
    end
    $display("cold figures: %0d, idle-slot probes: %0d", colds, idle_probes);
    drain();

    // Live drops 256 cycles after the last request, and the gate closes
    request(2'd1, 32'h9020, 3'd0);
    @(negedge clk_core);
    req_valid = 1'b0;
    wait (smp_valid);
    @(negedge clk_core);
    @(negedge clk_core);
    begin
      int live_cycles;
      live_cycles = 0;
      while (live) begin
        live_cycles++;
        @(negedge clk_core);
      end
      if (live_cycles != 256) begin
        fail($sformatf("live for %0d cycles after the last request", live_cycles));
      end
    end
    begin
      int probes_then;
      probes_then = all_probes;
      idle(40);
      if (u_trunk.en_sketch_q || busy) begin
        fail("sketch gate still open after the live window");
      end
      if (all_probes != probes_then) begin
        fail("probes after the live window");
      end
    end
    compare_memories("at the end");

    if (errors == 0) begin
      $display("PASS hre_sketch_tb: %0d estimates, %0d cold figures, %0d epochs", estimates, colds, epoch_ends);
    end else begin
      $error("FAIL hre_sketch_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1_000_000_000;
    $error("FAIL hre_sketch_tb: timeout");
    $finish;
  end

endmodule
