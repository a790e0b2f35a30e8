// Regression runs on top of the testbench's own bench, one per +test=NAME.
`timescale 1ns/1ps

package hre_regress_pkg;

  import hre_model_pkg::*;
  import hre_tb_pkg::*;

  class hre_regress extends hre_bench;

    function new(virtual hre_tb_pins bench_pins);
      super.new(bench_pins);
    endfunction

    // Swap started: its first read has left the swap port
    function bit swap_started(logic [31:0] stripe);
      return model.first_read.exists(stripe) || model.partner.exists(stripe);
    endfunction

    function int list_figure(list_entry_t entries [$], logic [1:0] host, logic [31:0] stripe);
      foreach (entries[index]) begin
        if (entries[index].valid && entries[index].stripe == stripe && entries[index].host == host) begin
          return entries[index].figure;
        end
      end
      return -1;
    endfunction

    function string cold_summary(list_entry_t entries [$]);
      int per_channel [8];
      int valid_count;
      int highest;
      string text;
      valid_count = 0;
      highest = 0;
      foreach (entries[index]) begin
        if (entries[index].valid) begin
          per_channel[entries[index].stripe[2:0]]++;
          valid_count++;
          if (entries[index].figure > highest) highest = entries[index].figure;
        end
      end
      text = $sformatf("%0d entries, highest figure %0d, by channel", valid_count, highest);
      foreach (per_channel[channel]) text = {text, $sformatf(" %0d", per_channel[channel])};
      return text;
    endfunction

    // Random traffic on mix_percent of the cycles, each request to one of
    // the keys by weight, queued a few cycles ahead. It stops when
    // mix_percent is set to 0.
    sketch_key_t mix_keys [$];
    int          mix_weights [$];
    int          mix_percent = 0;

    task feed_mix();
      int next;
      next = cycle + 4;
      while (mix_percent > 0) begin
        while (next < cycle + 16) begin
          if ($urandom_range(99, 0) < mix_percent) begin
            directed_t   entry;
            sketch_key_t key;
            int          total;
            int          draw;
            total = 0;
            foreach (mix_weights[index]) total += mix_weights[index];
            draw = $urandom_range(total - 1, 0);
            key = mix_keys[0];
            foreach (mix_keys[index]) begin
              if (draw >= 0 && draw < mix_weights[index]) key = mix_keys[index];
              draw -= mix_weights[index];
            end
            entry.cycle = next;
            entry.data = make_request(key[31:0], 8'($urandom), random_opcode(), key[33:32]);
            directed.push_back(entry);
          end
          next++;
        end
        @(posedge pins.clk_core);
      end
    endtask

    task start_mix(int percent);
      mix_percent = percent;
      fork
        feed_mix();
      join_none
    endtask

    task stop_mix();
      mix_percent = 0;
      wait_directed();
    endtask

    task add_mix_key(logic [31:0] stripe, int weight);
      mix_keys.push_back(sketch_key(2'd0, stripe));
      mix_weights.push_back(weight);
    endtask

    // Automatic swaps when the hottest stripe lies on the cold list's
    // channel

    localparam logic [31:0] COLD_BASE = 32'h0004_0000;
    localparam logic [31:0] COLD_OUTSIDE = 32'h0006_0000;
    localparam int COLD_FILL_CYCLES = 6000;
    localparam int COLD_PAIR_LIMIT = 100000;

    task test_cold_channel();
      list_entry_t hot [$];
      list_entry_t cold [$];
      bit          listed [logic [31:0]];
      logic [31:0] hot_home;
      logic [31:0] hot_other;
      logic [31:0] epochs;
      int          control_cycle;
      int          other_cycle;
      int          home_cycle;
      watchdog_cycles = 150000;
      model.other_channel = 1'b1;
      start_run();
      write_range(COLD_BASE, COLD_BASE + 32'h1FF);
      write_register(REG_CONTROL, 32'h1);

      // Traffic outside the range, 16 keys over every channel
      for (int index = 0; index < 16; index++) add_mix_key(COLD_OUTSIDE + 32'(index), 25);
      start_mix(90);
      wait_cycles(COLD_FILL_CYCLES);

      // Before the first epoch ends the probes walk channel 0. The traffic
      // pauses while the list is read, which takes about 2,000 cycles, so
      // that H2 still has most of the first epoch.
      stop_mix();
      read_list(2, cold);
      foreach (cold[index]) begin
        if (!cold[index].valid || cold[index].stripe[2:0] != 3'd0 || !model.in_range(cold[index].stripe) ||
            cold[index].figure != 0) begin
          fail($sformatf("setup: cold entry %0d (valid %0d) holds %h with figure %0d, expected an untouched channel 0 stripe of the range",
                         index, cold[index].valid, cold[index].stripe, cold[index].figure));
        end
        if (cold[index].valid) listed[cold[index].stripe] = 1'b1;
      end
      $display("cold list after %0d cycles: %s", COLD_FILL_CYCLES, cold_summary(cold));

      // H on channel 0, not listed, and H2 on channel 3
      hot_home = COLD_BASE;
      while (listed.exists(hot_home)) hot_home += 8;
      hot_other = COLD_BASE + 32'h2B;
      add_mix_key(hot_home, 960);
      add_mix_key(hot_other, 240);
      start_mix(90);
      write_register(REG_CONTROL, 32'h3);
      control_cycle = cycle;
      $display("H %h (channel 0) and H2 %h (channel 3) added, automatic swaps on at cycle %0d",
               hot_home, hot_other, control_cycle);

      // H2 has a partner in the cold list and must not wait for H
      other_cycle = -1;
      epochs = 0;
      while (epochs == 0 && cycle - control_cycle < COLD_PAIR_LIMIT) begin
        wait_cycles(100);
        if (swap_started(hot_other)) begin
          other_cycle = cycle;
          break;
        end
        read_register(REG_EPOCH_COUNT, epochs);
      end
      if (other_cycle < 0) begin
        fail($sformatf("no swap of H2 %h before the first epoch ended, %0d cycles after AUTO_SWAP_EN",
                       hot_other, cycle - control_cycle));
      end else begin
        $display("swap of H2 %h started %0d cycles after AUTO_SWAP_EN, in the first epoch", hot_other,
                 other_cycle - control_cycle);
      end

      // H once an epoch has named another channel
      home_cycle = -1;
      while (cycle - control_cycle < COLD_PAIR_LIMIT) begin
        wait_cycles(200);
        if (swap_started(hot_home)) begin
          home_cycle = cycle;
          break;
        end
      end
      read_register(REG_EPOCH_COUNT, epochs);
      read_list(1, hot);
      read_list(2, cold);
      $display("at cycle %0d, %0d epochs ended: H estimate %0d, H2 estimate %0d", cycle, epochs,
               list_figure(hot, 2'd0, hot_home), list_figure(hot, 2'd0, hot_other));
      $display("cold list: %s", cold_summary(cold));
      if (home_cycle < 0) begin
        fail($sformatf("no swap of H %h in %0d cycles after AUTO_SWAP_EN (%0d epochs)", hot_home,
                       COLD_PAIR_LIMIT, epochs));
      end else begin
        $display("swap of H %h started %0d cycles after AUTO_SWAP_EN", hot_home, home_cycle - control_cycle);
      end

      // Swaps in flight finish, then the table and the data
      write_register(REG_CONTROL, 32'h1);
      stop_mix();
      stop_traffic();
      wait_swaps_idle(30000);
      report_swaps("cold_channel swap");
      check_table();
      foreach (model.partner[stripe]) read_stripe(stripe);
    endtask

    // Cold list after the least-loaded channel changes. In the first epoch
    // the probes walk channel 0 and fill the cold list with its untouched
    // stripes, while channel q carries the fewest requests. H, the channel 0
    // stripe left out, then turns hot. Once the first epoch names q, the
    // cold list must take the stripes of q and H must be swapped with one.

    localparam logic [31:0] FOLLOW_BASE = 32'h000A_0000;
    localparam logic [31:0] FOLLOW_LIMIT = 32'h000A_0107;
    localparam logic [31:0] FOLLOW_OUTSIDE = 32'h000A_8000;
    localparam logic [2:0] FOLLOW_CHANNEL = 3'd5;
    localparam int FOLLOW_FILL_CYCLES = 6000;

    // After the epoch ends, maintenance slots halve the sketch for 4,096
    // cycles and probe only after that, one stripe every 64 cycles. A list
    // read takes about 2,000 cycles, and one during which the list changes
    // over can show both channels, so the next read is the one that counts.
    // 12,000 cycles cover the walk and two reads with margin.
    localparam int FOLLOW_LIST_CYCLES = 12000;

    // The first epoch takes 16,384 samples at about 0.43 a cycle under 90%
    // traffic (at most 7 in 16 cycles), so it ends about 32,000 cycles after
    // AUTO_SWAP_EN, and H waits for the halving walk and the first probes of
    // q on top. At 0.3 samples a cycle the epoch would end after 49,000
    // cycles, and 60,000 still leave room for the walk.
    localparam int FOLLOW_SWAP_CYCLES = 60000;

    // Cycle of the first swap-port read of a swap of the stripe, or -1
    function int swap_start(logic [31:0] stripe);
      if (model.episode_of.exists(stripe)) return model.episode_of[stripe].start_cycle;
      foreach (model.finished_episodes[index]) begin
        if (model.finished_episodes[index].stripe_x == stripe || model.finished_episodes[index].stripe_y == stripe) begin
          return model.finished_episodes[index].start_cycle;
        end
      end
      if (model.first_read.exists(stripe)) return model.first_read[stripe];
      return -1;
    endfunction

    task test_cold_follow();
      list_entry_t cold [$];
      bit          listed [logic [31:0]];
      int          requests [8];
      logic [31:0] hot_stripe;
      logic [31:0] epochs;
      int          unlisted;
      int          track_cycle;
      int          pause_cycles;
      int          control_cycle;
      int          epoch_cycle;
      int          list_cycle;
      int          swap_cycle;
      string       text;
      watchdog_cycles = 100000;
      model.other_channel = 1'b1;
      start_run();
      write_range(FOLLOW_BASE, FOLLOW_LIMIT);
      write_register(REG_COLD_THRESHOLD, 32'h40);
      write_register(REG_EPOCH_LENGTH, 32'h4000);
      write_register(REG_CONTROL, 32'h1);
      track_cycle = cycle;

      // Weights in 1/33 of a percent: two stripes outside the range on
      // every channel but q at 4% each, and the 33 stripes of q in the
      // range at 4% together
      for (int channel = 0; channel < 8; channel++) begin
        if (3'(channel) == FOLLOW_CHANNEL) continue;
        add_mix_key(FOLLOW_OUTSIDE + 32'(channel), 132);
        add_mix_key(FOLLOW_OUTSIDE + 32'h8 + 32'(channel), 132);
      end
      for (logic [31:0] stripe = FOLLOW_BASE + 32'(FOLLOW_CHANNEL); stripe <= FOLLOW_LIMIT; stripe += 8) begin
        add_mix_key(stripe, 4);
      end
      start_mix(90);
      wait_cycles(FOLLOW_FILL_CYCLES);

      // Traffic pauses while the list is read, so that it stands still:
      // 256 cycles after the last request sampling is no longer live and
      // the probes stop.
      stop_mix();
      pause_cycles = cycle;
      wait_cycles(300);
      read_list(2, cold);
      foreach (cold[index]) begin
        if (!cold[index].valid || cold[index].stripe[2:0] != 3'd0 || !model.in_range(cold[index].stripe) ||
            cold[index].figure != 0) begin
          fail($sformatf("setup: cold entry %0d (valid %0d) holds %h with figure %0d, expected an untouched channel 0 stripe of the range",
                         index, cold[index].valid, cold[index].stripe, cold[index].figure));
        end else if (listed.exists(cold[index].stripe)) begin
          fail($sformatf("setup: cold entry %0d holds %h a second time", index, cold[index].stripe));
        end
        if (cold[index].valid) listed[cold[index].stripe] = 1'b1;
      end
      $display("cold list after %0d cycles: %s", FOLLOW_FILL_CYCLES, cold_summary(cold));

      // H is the channel 0 stripe of the range that the list left out
      unlisted = 0;
      hot_stripe = FOLLOW_BASE;
      for (logic [31:0] stripe = FOLLOW_BASE; stripe <= FOLLOW_LIMIT; stripe += 8) begin
        if (!listed.exists(stripe)) begin
          hot_stripe = stripe;
          unlisted++;
        end
      end
      if (unlisted != 1) begin
        fail($sformatf("setup: %0d of the 33 channel 0 stripes of the range are not listed, expected 1", unlisted));
      end
      add_mix_key(hot_stripe, 1254);
      start_mix(90);
      pause_cycles = cycle - pause_cycles;
      write_register(REG_CONTROL, 32'h3);
      control_cycle = cycle;
      $display("H %h (channel 0) takes 38%% of the requests, automatic swaps on at cycle %0d", hot_stripe,
               control_cycle);

      // End of the first epoch
      epochs = 0;
      while (epochs == 0 && cycle - control_cycle < FOLLOW_SWAP_CYCLES) begin
        wait_cycles(100);
        read_register(REG_EPOCH_COUNT, epochs);
      end
      epoch_cycle = cycle;
      if (epochs == 0) begin
        fail($sformatf("the first epoch did not end within %0d cycles after AUTO_SWAP_EN", FOLLOW_SWAP_CYCLES));
      end else begin
        $display("first epoch ended by cycle %0d, %0d cycles after AUTO_SWAP_EN, about %0.2f samples a cycle",
                 epoch_cycle, epoch_cycle - control_cycle,
                 16384.0 / real'(epoch_cycle - track_cycle - pause_cycles));
      end

      // Channel q must have carried the fewest requests. No stripe is swapped
      // yet, so a request goes to its own stripe's channel.
      foreach (sent_key[key]) requests[key[2:0]] += sent_key[key];
      text = "";
      foreach (requests[channel]) text = {text, $sformatf(" %0d", requests[channel])};
      $display("requests by channel since reset:%s", text);
      foreach (requests[channel]) begin
        if (3'(channel) != FOLLOW_CHANNEL && requests[channel] <= requests[FOLLOW_CHANNEL]) begin
          fail($sformatf("bench: channel %0d carried %0d requests, channel %0d %0d", channel, requests[channel],
                         FOLLOW_CHANNEL, requests[FOLLOW_CHANNEL]));
        end
      end

      // The cold list holds stripes of q alone
      list_cycle = -1;
      while (epochs != 0 && cycle - epoch_cycle < FOLLOW_LIST_CYCLES) begin
        int on_channel;
        int elsewhere;
        read_list(2, cold);
        on_channel = 0;
        elsewhere = 0;
        foreach (cold[index]) begin
          if (!cold[index].valid) continue;
          if (cold[index].stripe[2:0] == FOLLOW_CHANNEL && model.in_range(cold[index].stripe)) on_channel++;
          else elsewhere++;
        end
        $display("cold list read by %0d cycles after the first epoch ended: %s", cycle - epoch_cycle,
                 cold_summary(cold));
        if (on_channel > 0 && elsewhere == 0) begin
          list_cycle = cycle;
          break;
        end
        wait_cycles(200);
      end
      if (list_cycle < 0) begin
        fail($sformatf("%0d cycles after the first epoch ended the cold list held %s, expected stripes of channel %0d alone",
                       cycle - epoch_cycle, cold_summary(cold), FOLLOW_CHANNEL));
      end

      // Swap of H with a stripe of q
      swap_cycle = swap_start(hot_stripe);
      while (swap_cycle < 0 && cycle - control_cycle < FOLLOW_SWAP_CYCLES) begin
        wait_cycles(100);
        swap_cycle = swap_start(hot_stripe);
      end
      if (swap_cycle < 0) begin
        read_list(2, cold);
        read_register(REG_EPOCH_COUNT, epochs);
        fail($sformatf("no swap of H %h in %0d cycles after AUTO_SWAP_EN (%0d epochs ended), cold list %s", hot_stripe,
                       cycle - control_cycle, epochs, cold_summary(cold)));
      end else begin
        $display("swap of H %h started %0d cycles after AUTO_SWAP_EN, %0d after the first epoch ended was seen",
                 hot_stripe, swap_cycle - control_cycle, swap_cycle - epoch_cycle);
      end

      // Swaps in flight finish, then the partner, the table and the data
      write_register(REG_CONTROL, 32'h1);
      stop_mix();
      stop_traffic();
      wait_swaps_idle(30000);
      report_swaps("cold_follow swap");
      if (swap_cycle >= 0) begin
        if (!model.partner.exists(hot_stripe)) begin
          fail($sformatf("the swap of H %h did not finish", hot_stripe));
        end else if (model.partner[hot_stripe][2:0] != FOLLOW_CHANNEL || !model.in_range(model.partner[hot_stripe])) begin
          fail($sformatf("H %h was swapped with %h, expected a stripe of channel %0d in the range", hot_stripe,
                         model.partner[hot_stripe], FOLLOW_CHANNEL));
        end else begin
          $display("H %h swapped with %h (channel %0d)", hot_stripe, model.partner[hot_stripe], FOLLOW_CHANNEL);
        end
      end
      check_table();
      foreach (model.partner[stripe]) read_stripe(stripe);
    endtask

    // Automatic swaps after the installed range moves. In the first epoch
    // the probes fill the cold list with the untouched channel 0 stripes of
    // R1. The range then moves to R2, whose channel 0 stripes all carry
    // requests, and H of R2 on channel 3 turns hot. No probe or sample
    // reaches R1 again, yet H must be swapped with a channel 0 stripe of R2.

    localparam logic [31:0] RANGE_FIRST_BASE = 32'h000B_0000;
    localparam logic [31:0] RANGE_FIRST_LIMIT = 32'h000B_0107;
    localparam logic [31:0] RANGE_SECOND_BASE = 32'h000B_0200;
    localparam logic [31:0] RANGE_SECOND_LIMIT = 32'h000B_0307;
    localparam logic [31:0] RANGE_OUTSIDE = 32'h000B_8000;
    localparam logic [31:0] RANGE_HOT = 32'h000B_0203;
    localparam int RANGE_FILL_CYCLES = 20000;

    // The first probe result after the write of R2 empties the list, so H
    // waits mostly for its estimate to reach HOT_THRESHOLD. range_follow
    // swapped H 422 cycles after AUTO_SWAP_EN on 1.0 and 1.1 and 477 on 2.3,
    // and 20,000 cycles leave a wide margin. On a design that keeps the R1
    // entries the first epoch ends within them, but it names channel 0
    // again and does not empty the list.
    localparam int RANGE_SWAP_CYCLES = 20000;

    function bit in_first_range(logic [31:0] stripe);
      return stripe >= RANGE_FIRST_BASE && stripe <= RANGE_FIRST_LIMIT;
    endfunction

    function string range_summary(list_entry_t entries [$], logic [31:0] first_base = RANGE_FIRST_BASE,
                                  logic [31:0] first_limit = RANGE_FIRST_LIMIT,
                                  logic [31:0] second_base = RANGE_SECOND_BASE,
                                  logic [31:0] second_limit = RANGE_SECOND_LIMIT);
      int first;
      int second;
      int elsewhere;
      first = 0;
      second = 0;
      elsewhere = 0;
      foreach (entries[index]) begin
        if (!entries[index].valid) continue;
        if (entries[index].stripe >= first_base && entries[index].stripe <= first_limit) first++;
        else if (entries[index].stripe >= second_base && entries[index].stripe <= second_limit) second++;
        else elsewhere++;
      end
      return $sformatf("%s, %0d in R1, %0d in R2, %0d elsewhere", cold_summary(entries), first, second, elsewhere);
    endfunction

    task test_range_follow();
      list_entry_t cold [$];
      logic [31:0] epochs;
      int          control_cycle;
      int          swap_cycle;
      int          waited;
      watchdog_cycles = 80000;
      model.other_channel = 1'b1;
      start_run();
      write_range(RANGE_FIRST_BASE, RANGE_FIRST_LIMIT);
      write_register(REG_COLD_THRESHOLD, 32'h40);
      write_register(REG_EPOCH_LENGTH, 32'h4000);
      write_register(REG_CONTROL, 32'h1);

      // Weights in 1/77 of a percent: two stripes outside both ranges on
      // each of channels 1 to 7 at 6.7% each, and the 33 channel 0 stripes
      // of R2 at 6% together. R1 gets no request.
      for (int channel = 1; channel < 8; channel++) begin
        add_mix_key(RANGE_OUTSIDE + 32'(channel), 517);
        add_mix_key(RANGE_OUTSIDE + 32'h8 + 32'(channel), 517);
      end
      for (logic [31:0] stripe = RANGE_SECOND_BASE; stripe <= RANGE_SECOND_LIMIT; stripe += 8) begin
        add_mix_key(stripe, 14);
      end
      start_mix(90);
      wait_cycles(RANGE_FILL_CYCLES);

      // Setup: still in the first epoch, the cold list full of untouched
      // channel 0 stripes of R1. Entries move while the list is read, but
      // each read shows one that stood in the list.
      read_register(REG_EPOCH_COUNT, epochs);
      if (epochs != 0) fail($sformatf("setup: %0d epochs ended in the first %0d cycles", epochs, RANGE_FILL_CYCLES));
      read_list(2, cold);
      foreach (cold[index]) begin
        if (!cold[index].valid || cold[index].stripe[2:0] != 3'd0 || !in_first_range(cold[index].stripe) ||
            cold[index].figure != 0) begin
          fail($sformatf("setup: cold entry %0d (valid %0d) holds %h with figure %0d, expected an untouched channel 0 stripe of R1",
                         index, cold[index].valid, cold[index].stripe, cold[index].figure));
        end
      end
      $display("cold list after %0d cycles: %s", RANGE_FILL_CYCLES, range_summary(cold));

      // R2 installed. The first probe result after the write empties the
      // list, and the walk then lists the channel 0 stripes of R2.
      write_range(RANGE_SECOND_BASE, RANGE_SECOND_LIMIT);
      add_mix_key(RANGE_HOT, 4719);
      write_register(REG_CONTROL, 32'h3);
      control_cycle = cycle;
      $display("R2 %h to %h installed, H %h (channel 3) takes 38%% of the requests, automatic swaps on at cycle %0d",
               RANGE_SECOND_BASE, RANGE_SECOND_LIMIT, RANGE_HOT, control_cycle);

      // Swap of H
      swap_cycle = swap_start(RANGE_HOT);
      while (swap_cycle < 0 && cycle - control_cycle < RANGE_SWAP_CYCLES) begin
        wait_cycles(100);
        swap_cycle = swap_start(RANGE_HOT);
      end
      waited = cycle - control_cycle;
      read_register(REG_EPOCH_COUNT, epochs);
      read_list(2, cold);
      if (swap_cycle < 0) begin
        fail($sformatf("no swap of H %h in %0d cycles after AUTO_SWAP_EN (%0d epochs ended), cold list %s", RANGE_HOT,
                       waited, epochs, range_summary(cold)));
      end else begin
        $display("swap of H %h started %0d cycles after AUTO_SWAP_EN", RANGE_HOT, swap_cycle - control_cycle);
        $display("cold list read by %0d cycles after AUTO_SWAP_EN (%0d epochs ended): %s", cycle - control_cycle,
                 epochs, range_summary(cold));

        // The list is sorted by figure and R1 stripes hold 0, so the start
        // can reach an R2 entry only once every R1 entry has left
        foreach (cold[index]) begin
          if (!cold[index].valid) continue;
          if (in_first_range(cold[index].stripe)) begin
            fail($sformatf("cold entry %0d holds %h of R1 after the swap of H started", index, cold[index].stripe));
          end else if (cold[index].stripe[2:0] != 3'd0 || !model.in_range(cold[index].stripe)) begin
            fail($sformatf("cold entry %0d holds %h, expected a channel 0 stripe of R2", index, cold[index].stripe));
          end
        end
      end

      // Swaps in flight finish, then the partner, the table and the data
      write_register(REG_CONTROL, 32'h1);
      stop_mix();
      stop_traffic();
      wait_swaps_idle(30000);
      report_swaps("range_follow swap");
      if (swap_cycle >= 0) begin
        if (!model.partner.exists(RANGE_HOT)) begin
          fail($sformatf("the swap of H %h did not finish", RANGE_HOT));
        end else if (model.partner[RANGE_HOT][2:0] != 3'd0 || !model.in_range(model.partner[RANGE_HOT])) begin
          fail($sformatf("H %h was swapped with %h, expected a channel 0 stripe of R2", RANGE_HOT,
                         model.partner[RANGE_HOT]));
        end else begin
          $display("H %h swapped with %h (channel 0 of R2)", RANGE_HOT, model.partner[RANGE_HOT]);
        end
      end
      check_table();
      foreach (model.partner[stripe]) read_stripe(stripe);
    endtask

    // Cold list after a range write, with every listed entry blocked.
    // Software swaps within channel 0 fill the sets 00 to F0, and the
    // probes fill the cold list with the untouched channel 0 stripes of R1,
    // which all lie in those sets. With COLD_THRESHOLD at 0 no other cold
    // entry is eligible, so the first starts mark every entry blocked. The
    // range then moves to R2 and H of R2 on channel 3 turns hot. Blocked
    // entries are never taken off by a start, so only the first probe result
    // after the write can make room for the stripes of R2.

    localparam logic [31:0] RENEW_BASE = 32'h000D_0000;
    localparam logic [31:0] RENEW_FIRST_LIMIT = 32'h000D_01FF;
    localparam logic [31:0] RENEW_SECOND_BASE = 32'h000D_0200;
    localparam logic [31:0] RENEW_SECOND_LIMIT = 32'h000D_0307;
    localparam logic [31:0] RENEW_OUTSIDE = 32'h000D_8000;
    localparam logic [31:0] RENEW_FIRST_HOT = 32'h000D_00C7;
    localparam logic [31:0] RENEW_HOT = 32'h000D_02D3;
    localparam int RENEW_FILL_CYCLES = 30000;
    localparam int RENEW_LIST_CYCLES = 15000;
    localparam int RENEW_BLOCKED_CYCLES = 10000;

    // At 38% H reaches HOT_THRESHOLD in about 400 cycles, and a halving walk
    // can hold the probes back for up to 4,096. The swap of H started 724
    // cycles after R2 was installed on 1.0 and 1.1, 480 on 2.3 and 459 to
    // 479 on 1.0 with seeds 2 to 4, and 20,000 cycles leave a wide margin.
    localparam int RENEW_SWAP_CYCLES = 20000;

    task test_range_renew();
      list_entry_t cold [$];
      int          entries_in_set [logic [7:0]];
      int          requests [8];
      logic [31:0] count;
      logic [31:0] epochs;
      logic [31:0] partner;
      int          result;
      int          reason;
      int          hot_index;
      int          reads_before;
      int          control_cycle;
      int          range_cycle;
      int          swap_cycle;
      int          waited;
      string       text;
      watchdog_cycles = 200000;
      start_run();
      write_range(RENEW_BASE, RENEW_BASE + 32'hFFF);

      // Two pairs within each of the channel 0 sets 00 to F0, one at a time
      for (logic [31:0] set = 0; set < 32'h100; set += 32'h10) begin
        for (int pair = 0; pair < 2; pair++) begin
          logic [31:0] stripe;
          stripe = RENEW_BASE + 32'h800 + 32'h200 * pair + set;
          software_command(COMMAND_SWAP, stripe, stripe + 32'h100, result, reason);
          if (result != RESULT_STARTED) begin
            fail($sformatf("setup: software swap of %h and %h gave result %0d reason %0d", stripe,
                           stripe + 32'h100, result, reason));
          end
          wait_swaps_idle(20000);
        end
      end
      foreach (model.partner[stripe]) entries_in_set[stripe[7:0]]++;
      read_register(REG_ENTRY_COUNT, count);
      if (count != 64) fail($sformatf("setup: ENTRY_COUNT is %0d after 32 software swaps, expected 64", count));
      $display("%0d software swaps done by cycle %0d, ENTRY_COUNT %0d", model.finished_episodes.size(), cycle, count);
      model.other_channel = 1'b1;

      // A range that no request reaches
      write_range(RENEW_BASE + 32'h1000, RENEW_BASE + 32'h10FF);
      write_register(REG_COLD_THRESHOLD, 32'h0);
      write_register(REG_EPOCH_LENGTH, 32'h4000);
      write_register(REG_CONTROL, 32'h1);

      // Weights in 1/16 of a percent: two stripes outside B to B+1FFF on
      // each of channels 1 to 7 at 4% each, the 32 channel 0 stripes of R1
      // ending in 8 at 2% together, the 33 channel 0 stripes of R2 at 2%
      // together, and the hot stripe of R1 on channel 7 at 38%
      for (int channel = 1; channel < 8; channel++) begin
        add_mix_key(RENEW_OUTSIDE + 32'(channel), 64);
        add_mix_key(RENEW_OUTSIDE + 32'h8 + 32'(channel), 64);
      end
      for (logic [31:0] stripe = RENEW_BASE + 32'h8; stripe <= RENEW_FIRST_LIMIT; stripe += 32'h10) begin
        add_mix_key(stripe, 1);
      end
      for (logic [31:0] stripe = RENEW_SECOND_BASE; stripe <= RENEW_SECOND_LIMIT; stripe += 8) begin
        add_mix_key(stripe, 1);
      end
      hot_index = mix_keys.size();
      add_mix_key(RENEW_FIRST_HOT, 608);
      start_mix(90);
      wait_cycles(RENEW_FILL_CYCLES);

      // R1 installed
      write_range(RENEW_BASE, RENEW_FIRST_LIMIT);
      wait_cycles(RENEW_LIST_CYCLES);

      // Setup: channel 0 carried the fewest requests, and the cold list
      // holds the untouched channel 0 stripes of R1 at 0, each in a full set
      foreach (sent_key[key]) requests[key[2:0]] += sent_key[key];
      text = "";
      foreach (requests[channel]) text = {text, $sformatf(" %0d", requests[channel])};
      $display("requests by channel since reset:%s", text);
      foreach (requests[channel]) begin
        if (channel != 0 && requests[channel] <= requests[0]) begin
          fail($sformatf("setup: channel %0d carried %0d requests, channel 0 %0d", channel, requests[channel],
                         requests[0]));
        end
      end
      read_register(REG_EPOCH_COUNT, epochs);
      read_list(2, cold);
      foreach (cold[index]) begin
        if (!cold[index].valid || cold[index].stripe < RENEW_BASE || cold[index].stripe > RENEW_FIRST_LIMIT ||
            cold[index].stripe[3:0] != 4'h0 || cold[index].figure != 0) begin
          fail($sformatf("setup: cold entry %0d (valid %0d) holds %h with figure %0d, expected an untouched channel 0 stripe of R1 at 0",
                         index, cold[index].valid, cold[index].stripe, cold[index].figure));
        end else if (!entries_in_set.exists(cold[index].stripe[7:0]) || entries_in_set[cold[index].stripe[7:0]] < 4) begin
          fail($sformatf("setup: cold entry %0d holds %h, whose set has a free way", index, cold[index].stripe));
        end
      end
      $display("cold list %0d cycles after R1 was installed (%0d epochs ended): %s", RENEW_LIST_CYCLES, epochs,
               range_summary(cold, RENEW_BASE, RENEW_FIRST_LIMIT, RENEW_SECOND_BASE, RENEW_SECOND_LIMIT));

      // Every start meets a full set
      write_register(REG_CONTROL, 32'h3);
      control_cycle = cycle;
      reads_before = model.swap_reads;
      wait_cycles(RENEW_BLOCKED_CYCLES);
      if (model.swap_reads != reads_before) begin
        fail($sformatf("setup: %0d swap reads within %0d cycles after AUTO_SWAP_EN, expected no automatic swap",
                       model.swap_reads - reads_before, RENEW_BLOCKED_CYCLES));
      end else begin
        $display("no automatic swap in %0d cycles after AUTO_SWAP_EN at cycle %0d", RENEW_BLOCKED_CYCLES,
                 control_cycle);
      end

      // R2 installed, and H of R2 takes the place of the hot stripe of R1
      write_range(RENEW_SECOND_BASE, RENEW_SECOND_LIMIT);
      range_cycle = cycle;
      write_register(REG_COLD_THRESHOLD, 32'h40);
      mix_keys[hot_index] = sketch_key(2'd0, RENEW_HOT);
      $display("R2 %h to %h installed at cycle %0d, H %h (channel 3) takes 38%% of the requests", RENEW_SECOND_BASE,
               RENEW_SECOND_LIMIT, range_cycle, RENEW_HOT);

      // Swap of H
      swap_cycle = swap_start(RENEW_HOT);
      while (swap_cycle < 0 && cycle - range_cycle < RENEW_SWAP_CYCLES) begin
        wait_cycles(100);
        swap_cycle = swap_start(RENEW_HOT);
      end
      waited = cycle - range_cycle;
      read_register(REG_EPOCH_COUNT, epochs);
      read_list(2, cold);
      if (swap_cycle < 0) begin
        fail($sformatf("no swap of H %h in %0d cycles after R2 was installed (%0d epochs ended), cold list %s",
                       RENEW_HOT, waited, epochs,
                       range_summary(cold, RENEW_BASE, RENEW_FIRST_LIMIT, RENEW_SECOND_BASE, RENEW_SECOND_LIMIT)));
      end else begin
        $display("swap of H %h started %0d cycles after R2 was installed, %0d after AUTO_SWAP_EN", RENEW_HOT,
                 swap_cycle - range_cycle, swap_cycle - control_cycle);
        $display("cold list read by %0d cycles after R2 was installed (%0d epochs ended): %s", cycle - range_cycle,
                 epochs, range_summary(cold, RENEW_BASE, RENEW_FIRST_LIMIT, RENEW_SECOND_BASE, RENEW_SECOND_LIMIT));
        foreach (cold[index]) begin
          if (cold[index].valid && !model.in_range(cold[index].stripe)) begin
            fail($sformatf("cold entry %0d holds %h outside R2 after the swap of H started", index,
                           cold[index].stripe));
          end
        end
      end

      // Swaps in flight finish, then the partner, the table and the data
      write_register(REG_CONTROL, 32'h1);
      stop_mix();
      stop_traffic();
      wait_swaps_idle(30000);
      report_swaps("range_renew swap");
      if (swap_cycle >= 0) begin
        if (!model.partner.exists(RENEW_HOT)) begin
          fail($sformatf("the swap of H %h did not finish", RENEW_HOT));
        end else begin
          partner = model.partner[RENEW_HOT];
          if (partner[2:0] != 3'd0 || !model.in_range(partner)) begin
            fail($sformatf("H %h was swapped with %h, expected a channel 0 stripe of R2", RENEW_HOT, partner));
          end else if (entries_in_set.exists(partner[7:0]) && entries_in_set[partner[7:0]] >= 4) begin
            fail($sformatf("H %h was swapped with %h, whose set %h was full", RENEW_HOT, partner, partner[7:0]));
          end else begin
            $display("H %h swapped with %h (channel 0 of R2, set %h with a free way)", RENEW_HOT, partner,
                     partner[7:0]);
          end
        end
      end
      check_table();
      foreach (model.partner[stripe]) read_stripe(stripe);
    endtask

    // Sampling against cycle position

    // Back to back requests, the key chosen by the cycle number modulo the
    // number of keys, from a cycle whose number gives the key first. The
    // idle cycle that the arbiter must leave comes every 255 cycles, so
    // that it falls in turn on every position.
    task send_pattern(sketch_key_t keys [$], int cycles, int first = 0);
      int start;
      int late_before;
      start = cycle + 8;
      while (start % keys.size() != first) start++;
      late_before = late_directed;
      for (int offset = 0; offset < cycles; offset++) begin
        if (offset % 255 != 254) begin
          directed_t   entry;
          sketch_key_t key;
          entry.cycle = start + offset;
          key = keys[entry.cycle % keys.size()];
          entry.data = make_request(key[31:0], 8'($urandom), HOST_READ, key[33:32]);
          directed.push_back(entry);
        end
      end
      wait_directed();
      if (late_directed != late_before) begin
        fail($sformatf("bench: %0d requests left later than planned, so the pattern broke", late_directed - late_before));
      end
    endtask

    // Keys of host 0 from start on, no two sharing a counter in any row
    function void keys_apart(logic [31:0] start, int count, output sketch_key_t keys [$]);
      keys.delete();
      for (logic [31:0] stripe = start; stripe < start + 32'h1000 && keys.size() < count; stripe++) begin
        sketch_key_t key;
        bit          apart;
        key = sketch_key(2'd0, stripe);
        apart = 1'b1;
        foreach (keys[index]) begin
          if (sketch.share_cell(key, keys[index])) apart = 1'b0;
        end
        if (apart) keys.push_back(key);
      end
      if (keys.size() < count) fail($sformatf("bench: %0d keys apart from %h, %0d needed", keys.size(), start, count));
    endfunction

    // Samples of each key, from its hot entry
    task sample_counts(sketch_key_t keys [$], output int counts [$]);
      list_entry_t hot [$];
      read_list(1, hot);
      counts.delete();
      foreach (keys[index]) counts.push_back(list_figure(hot, keys[index][33:32], keys[index][31:0]));
    endtask

    task sampling_setup(logic [31:0] base);
      write_range(base, base + 32'hFF);
      write_register(REG_EPOCH_LENGTH, 32'h0);
      write_register(REG_CONTROL, 32'h1);
    endtask

    // Key X in even cycles and key Y in odd ones. The first pass starts
    // with X, and the second, after a reset that ends on the other cycle
    // parity, with Y. A fair choice spreads X - Y by sqrt(N) for N samples,
    // 0.44% of N in 120,000 cycles. The bound of 1.5% therefore lies 3.4
    // deviations out, and a 51.5% share (a difference of 3%) 3.4 beyond it.
    localparam logic [31:0] PARITY_BASE = 32'h0000_C000;
    localparam int PARITY_CYCLES = 120000;
    localparam real PARITY_BOUND = 0.015;

    task test_sample_parity();
      sketch_key_t keys [$];
      int          first_release;
      watchdog_cycles = 2 * PARITY_CYCLES + 20000;
      start_run();
      keys_apart(PARITY_BASE, 2, keys);
      first_release = reset_release;
      parity_pass(keys, 0);

      // Again with the reset released on the other parity
      reset_at(((cycle + 9) % 2 == first_release % 2) ? 9 : 8, 1'b1);
      wait_ready();
      wait_cycles(4);
      if (reset_release % 2 == first_release % 2) fail("bench: both resets ended on one cycle parity");
      parity_pass(keys, 1);
    endtask

    function string parity_name(int number);
      if (number % 2 == 0) return "even";
      return "odd";
    endfunction

    task parity_pass(sketch_key_t keys [$], int first);
      int  counts [$];
      int  total;
      real difference;
      sampling_setup(PARITY_BASE);
      send_pattern(keys, PARITY_CYCLES, first);
      wait_cycles(300);
      sample_counts(keys, counts);
      if (counts[0] < 0 || counts[1] < 0) begin
        fail($sformatf("keys X %h and Y %h not both in the hot list (%0d, %0d)", keys[0], keys[1], counts[0], counts[1]));
        return;
      end
      total = counts[0] + counts[1];
      difference = real'(counts[0] - counts[1]) / real'(total);
      $display("reset released in an %s cycle (%0d), %s first: X %0d samples (even cycles), Y %0d (odd), X share %0.2f%%",
               parity_name(reset_release), reset_release, first == 0 ? "X" : "Y", counts[0], counts[1],
               100.0 * real'(counts[0]) / real'(total));
      if (difference < 0.0) difference = -difference;
      if (difference > PARITY_BOUND) begin
        fail($sformatf("sampling favours %s cycles: X %0d, Y %0d, difference %0.2f%% of %0d samples, bound %0.1f%%",
                       parity_name(counts[0] > counts[1] ? 0 : 1), counts[0], counts[1], 100.0 * difference, total,
                       100.0 * PARITY_BOUND));
      end
      write_register(REG_CONTROL, 32'h0);
    endtask

    // One key for each position of a 16-cycle period, back to back. Every
    // position must be sampled, none at less than a third of the best.
    localparam logic [31:0] POSITION_BASE = 32'h0000_C400;
    localparam int POSITION_CYCLES = 32000;

    task test_sample_positions();
      sketch_key_t keys [$];
      int          counts [$];
      int          highest;
      int          total;
      string       shares;
      watchdog_cycles = POSITION_CYCLES + 20000;
      start_run();
      keys_apart(POSITION_BASE, 16, keys);
      sampling_setup(POSITION_BASE);
      send_pattern(keys, POSITION_CYCLES);
      wait_cycles(300);
      sample_counts(keys, counts);
      highest = 0;
      total = 0;
      foreach (counts[index]) begin
        if (counts[index] > highest) highest = counts[index];
        total += counts[index];
      end
      shares = "";
      foreach (counts[index]) begin
        shares = {shares, $sformatf(" %0d (%0.1f%%)", counts[index], 100.0 * real'(counts[index]) / real'(total))};
      end
      $display("samples by cycle position modulo 16, %0d in all (reset released in cycle %0d):%s", total,
               reset_release, shares);
      foreach (counts[index]) begin
        if (counts[index] <= 0) begin
          fail($sformatf("position %0d (key %h) was never sampled", index, keys[index]));
        end else if (3 * counts[index] < highest) begin
          fail($sformatf("position %0d (key %h) got %0d samples, under a third of the %0d of the best position",
                         index, keys[index], counts[index], highest));
        end
      end
    endtask

    // Head of a list, count entries from entry 0
    task read_head(input int space, input int count, output list_entry_t entries [$]);
      entries.delete();
      for (int index = 0; index < count; index++) begin
        logic [31:0] data0;
        logic [31:0] data1;
        list_entry_t entry;
        read_indirect(space, index, data0, data1);
        entry.valid = data1[31];
        entry.stripe = data0;
        entry.host = (space == 1) ? data1[17:16] : 2'b00;
        entry.figure = (space == 1) ? int'(data1[15:0]) : int'(data1[17:0]);
        entries.push_back(entry);
      end
    endtask

    // Cold list order among equal figures. Probes of an untouched range
    // give every stripe the figure 0, and each one enters ahead of the
    // equal ones, so the frozen list is the probe walk in reverse: every
    // entry is the walk's next stripe after the entry behind it.
    localparam logic [31:0] ORDER_BASE = 32'h0007_0000;
    localparam logic [31:0] ORDER_LIMIT = 32'h0007_01FF;
    localparam logic [31:0] ORDER_OUTSIDE = 32'h0007_8000;
    localparam int ORDER_CYCLES = 3000;

    function logic [31:0] walk_next(logic [31:0] stripe);
      if (stripe + 8 > ORDER_LIMIT) return ORDER_BASE;
      return stripe + 8;
    endfunction

    task test_cold_order();
      list_entry_t cold [$];
      int          chained;
      watchdog_cycles = 20000;
      start_run();
      write_range(ORDER_BASE, ORDER_LIMIT);
      write_register(REG_EPOCH_LENGTH, 32'h0);
      write_register(REG_PROBE_BUDGET, 32'h3FF);
      write_register(REG_CONTROL, 32'h1);

      // Sparse traffic outside the range leaves most sample slots to probes
      for (int index = 0; index < 8; index++) add_mix_key(ORDER_OUTSIDE + 32'(index), 1);
      start_mix(25);
      wait_cycles(ORDER_CYCLES);
      stop_mix();
      wait_cycles(300);

      read_list(2, cold);
      foreach (cold[index]) begin
        if (!cold[index].valid || cold[index].stripe[2:0] != 3'd0 || !model.in_range(cold[index].stripe) ||
            cold[index].figure != 0) begin
          fail($sformatf("cold entry %0d (valid %0d) holds %h with figure %0d, expected an untouched channel 0 stripe of the range",
                         index, cold[index].valid, cold[index].stripe, cold[index].figure));
        end
      end
      chained = 1;
      for (int index = 1; index < COLD_DEPTH; index++) begin
        if (cold[index - 1].stripe != walk_next(cold[index].stripe)) begin
          fail($sformatf("cold entry %0d holds %h and entry %0d holds %h, but the walk probes %h after %h",
                         index - 1, cold[index - 1].stripe, index, cold[index].stripe,
                         walk_next(cold[index].stripe), cold[index].stripe));
        end else begin
          chained++;
        end
      end
      $display("cold list after %0d cycles, head %h, tail %h: %0d of %0d entries in reverse walk order",
               ORDER_CYCLES, cold[0].stripe, cold[COLD_DEPTH - 1].stripe, chained, COLD_DEPTH);
    endtask

    // Block marks of new hot entries. Set 21 is full, so the start tries
    // each X stripe and marks every entry of it blocked. The sixteen X keys
    // (four stripes, hosts 0 to 3) fill entries 0 to 15 and Y enters behind
    // them, so every entry ahead of Y is a blocked entry of another stripe.
    // Each request of Y follows one of an X key by two cycles, so its
    // compare also meets the insert of X. Y must still be swapped.
    localparam logic [31:0] MARK_BASE = 32'h0008_0000;
    localparam logic [31:0] MARK_Y = 32'h0008_0047;
    localparam logic [31:0] MARK_OUTSIDE = 32'h0008_8000;
    localparam int MARK_STRIPES = 4;
    localparam int MARK_HOSTS = 4;
    localparam int MARK_THRESHOLD = 8;
    localparam int MARK_PAIRS = 12;
    localparam int MARK_PAIR_SPACING = 18;

    function logic [31:0] mark_x(int index);
      return MARK_BASE + 32'h421 + 32'(index) * 32'h100;
    endfunction

    function bit is_mark_x(logic [31:0] stripe);
      for (int index = 0; index < MARK_STRIPES; index++) begin
        if (stripe == mark_x(index)) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void check_mark_x_unswapped();
      for (int index = 0; index < MARK_STRIPES; index++) begin
        if (swap_started(mark_x(index)) || model.in_transit(mark_x(index))) begin
          fail($sformatf("X %h was swapped into its full set", mark_x(index)));
        end
      end
    endfunction

    task test_block_mark();
      list_entry_t hot [$];
      list_entry_t cold [$];
      sketch_key_t x_keys [$];
      sketch_key_t keys [$];
      int          lowest;
      int          start;
      int          started;
      watchdog_cycles = 30000;
      start_run();
      write_range(MARK_BASE, MARK_BASE + 32'h7FF);

      // Four ways of set 21 taken by two swaps within the set
      expect_command(COMMAND_SWAP, MARK_BASE + 32'h021, MARK_BASE + 32'h121, RESULT_STARTED, 0, "set 21, ways for two");
      expect_command(COMMAND_SWAP, MARK_BASE + 32'h221, MARK_BASE + 32'h321, RESULT_STARTED, 0, "set 21, ways for two more");
      wait_swaps_idle(10000);
      check_table();

      // Cold entries on channel 0, then every X key hot enough to be tried
      model.other_channel = 1'b1;
      write_register(REG_EPOCH_LENGTH, 32'h0);
      write_register(REG_PROBE_BUDGET, 32'h3FF);
      write_register(REG_HOT_THRESHOLD, 32'(MARK_THRESHOLD));
      write_register(REG_CONTROL, 32'h3);
      add_mix_key(MARK_OUTSIDE, 1);
      start_mix(25);
      wait_cycles(600);
      stop_mix();
      for (int index = 0; index < MARK_STRIPES; index++) begin
        for (int host = 0; host < MARK_HOSTS; host++) x_keys.push_back(sketch_key(2'(host), mark_x(index)));
      end
      for (int round = 0; round < 2 * MARK_THRESHOLD; round++) begin
        foreach (x_keys[index]) keys.push_back(x_keys[index]);
      end
      send_keys(keys, 8);
      wait_cycles(200);

      // Entries 0 to 15 hold the X keys, none swapped, and nothing follows
      read_head(1, x_keys.size() + 1, hot);
      read_head(2, 1, cold);
      lowest = 1 << 30;
      foreach (x_keys[index]) begin
        if (!hot[index].valid || !is_mark_x(hot[index].stripe) || hot[index].figure < 2 * MARK_THRESHOLD) begin
          fail($sformatf("setup: hot entry %0d (valid %0d) is %h for host %0d with estimate %0d, expected an X stripe at %0d or more",
                         index, hot[index].valid, hot[index].stripe, hot[index].host, hot[index].figure,
                         2 * MARK_THRESHOLD));
        end
        if (list_figure(hot, x_keys[index][33:32], x_keys[index][31:0]) < 0) begin
          fail($sformatf("setup: X %h of host %0d is not in the hot list", x_keys[index][31:0], x_keys[index][33:32]));
        end
        if (hot[index].figure < lowest) lowest = hot[index].figure;
      end
      if (lowest <= MARK_PAIRS) begin
        fail($sformatf("setup: the lowest X estimate is %0d, so Y could pass it with %0d requests", lowest, MARK_PAIRS));
      end
      if (hot[x_keys.size()].valid) begin
        fail($sformatf("setup: hot entry %0d holds %h behind the X keys", x_keys.size(), hot[x_keys.size()].stripe));
      end
      if (!cold[0].valid || cold[0].stripe[2:0] != 3'd0 || cold[0].figure != 0) begin
        fail($sformatf("setup: cold entry 0 is %h (valid %0d) with figure %0d, expected a channel 0 stripe at 0",
                       cold[0].stripe, cold[0].valid, cold[0].figure));
      end
      check_mark_x_unswapped();
      $display("%0d X keys in hot entries 0 to %0d at estimates of %0d or more, left unswapped in their full set, cold head %h",
               x_keys.size(), x_keys.size() - 1, lowest, cold[0].stripe);

      // An X key then Y two cycles later, the pairs spread over the slot
      // pattern. Y gets fewer requests than the lowest X estimate and stays
      // in entry 16 until it is swapped. Past an X entry it would meet its
      // own entry further up, where a wrong stripe bit clears its mark
      // instead of setting it.
      started = -1;
      start = cycle + 8;
      for (int pair = 0; pair < MARK_PAIRS; pair++) begin
        directed_t   entry;
        sketch_key_t key;
        key = x_keys[pair % x_keys.size()];
        entry.cycle = start + pair * MARK_PAIR_SPACING;
        entry.data = make_request(key[31:0], 8'($urandom), HOST_READ, key[33:32]);
        directed.push_back(entry);
        entry.cycle += 2;
        entry.data = make_request(MARK_Y, 8'($urandom), HOST_READ, 2'd0);
        directed.push_back(entry);
      end
      while (directed.size() > 0 || cycle < start + MARK_PAIRS * MARK_PAIR_SPACING + 400) begin
        if (started < 0 && swap_started(MARK_Y)) started = cycle;
        @(posedge pins.clk_core);
      end
      if (started < 0) begin
        fail($sformatf("no automatic swap of Y %h after %0d requests, each two cycles behind an X key, behind %0d blocked X entries",
                       MARK_Y, MARK_PAIRS, x_keys.size()));
      end else begin
        $display("swap of Y %h started %0d cycles after its first request", MARK_Y, started - start - 2);
      end
      check_mark_x_unswapped();

      write_register(REG_CONTROL, 32'h0);
      wait_swaps_idle(10000);
      check_table();
    endtask

    // One request every 64 cycles keeps sampling live while we read a list.
    // After an idle stretch the slot pattern was seen at another phase.
    bit live_running = 1'b0;

    task feed_live(sketch_key_t key);
      while (live_running) begin
        directed_t entry;
        entry.cycle = cycle + 4;
        entry.data = make_request(key[31:0], 8'($urandom), HOST_READ, key[33:32]);
        directed.push_back(entry);
        wait_cycles(64);
      end
    endtask

    task start_live(sketch_key_t key);
      live_running = 1'b1;
      fork
        feed_live(key);
      join_none
    endtask

    task stop_live();
      live_running = 1'b0;
      wait_cycles(64);
      while (directed.size() > 0) @(posedge pins.clk_core);
    endtask

    // Equal shares within a maintenance window. Back to back traffic shows
    // the four positions of the window, w to w+3, as the four that are
    // sampled least. The pattern then leaves w+1 idle and sends A, B and C
    // in w, w+2 and w+3, and F elsewhere. One sample is drawn from the
    // three of each window, so each key must get a third of them. With
    // about 750 windows a fair share spreads by 1.7%, so the bound of 8%
    // lies 4.6 deviations out. Counting the idle cycle as a request gives
    // A a half, about 9% beyond the bound.
    localparam logic [31:0] WINDOW_BASE = 32'h0000_C800;
    localparam logic [31:0] WINDOW_LIMIT = 32'h0000_D7FF;
    localparam int WINDOW_FIND_CYCLES = 6000;
    localparam int WINDOW_CYCLES = 12000;
    localparam real WINDOW_BOUND = 0.08;

    task test_sample_window();
      sketch_key_t keys [$];
      sketch_key_t positions [$];
      list_entry_t hot [$];
      int          counts [16];
      int          shares [3];
      int          window;
      int          lowest;
      int          windows;
      int          total;
      int          start;
      string       text;
      watchdog_cycles = 30000;
      start_run();
      keys_apart(WINDOW_BASE, 20, keys);
      write_range(WINDOW_BASE, WINDOW_LIMIT);
      write_register(REG_EPOCH_LENGTH, 32'h0);
      write_register(REG_CONTROL, 32'h1);

      // The window from back to back traffic
      for (int index = 0; index < 16; index++) positions.push_back(keys[index]);
      send_pattern(positions, WINDOW_FIND_CYCLES);
      start_live(sketch_key(2'd0, stripe_apart(WINDOW_LIMIT + 1, 0, keys)));
      wait_cycles(20);
      read_head(1, 16, hot);
      foreach (counts[index]) counts[index] = list_figure(hot, keys[index][33:32], keys[index][31:0]);
      window = 0;
      lowest = 1 << 30;
      for (int first = 0; first < 16; first++) begin
        int sum;
        sum = 0;
        for (int offset = 0; offset < 4; offset++) sum += counts[(first + offset) % 16];
        if (sum < lowest) begin
          lowest = sum;
          window = first;
        end
      end
      text = "";
      foreach (counts[index]) text = {text, $sformatf(" %0d", counts[index])};
      $display("samples by position modulo 16:%s, window at %0d to %0d", text, window, (window + 3) % 16);
      foreach (counts[index]) begin
        int offset;
        offset = (index - window + 16) % 16;
        if (counts[index] < 0 || (offset < 4 && 3 * counts[index] > 2 * counts[(window + 8) % 16])) begin
          fail($sformatf("setup: position %0d has %0d samples, not a clear window against %0d",
                         index, counts[index], counts[(window + 8) % 16]));
        end
      end

      // A, B and C around the idle cycle, F elsewhere
      stop_live();
      start = cycle + 8;
      windows = 0;
      for (int offset = 0; offset < WINDOW_CYCLES; offset++) begin
        directed_t entry;
        int        position;
        entry.cycle = start + offset;
        position = (entry.cycle - window + 16) % 16;
        if (position == 1) continue;
        if (position == 0) windows++;
        case (position)
          0:       entry.data = make_request(keys[16][31:0], 8'($urandom), HOST_READ, keys[16][33:32]);
          2:       entry.data = make_request(keys[17][31:0], 8'($urandom), HOST_READ, keys[17][33:32]);
          3:       entry.data = make_request(keys[18][31:0], 8'($urandom), HOST_READ, keys[18][33:32]);
          default: entry.data = make_request(keys[19][31:0], 8'($urandom), HOST_READ, keys[19][33:32]);
        endcase
        directed.push_back(entry);
      end
      wait_directed();
      wait_cycles(300);
      read_head(1, 20, hot);
      total = 0;
      for (int index = 0; index < 3; index++) begin
        shares[index] = list_figure(hot, keys[16 + index][33:32], keys[16 + index][31:0]);
        total += shares[index];
      end
      $display("%0d windows with w+1 idle: A %0d, B %0d, C %0d samples (%0.1f%%, %0.1f%%, %0.1f%%)", windows,
               shares[0], shares[1], shares[2], 100.0 * shares[0] / total, 100.0 * shares[1] / total,
               100.0 * shares[2] / total);
      if (total < 0.95 * windows || total > 1.05 * windows) begin
        fail($sformatf("%0d samples of A, B and C in %0d windows, expected one a window", total, windows));
      end
      for (int index = 0; index < 3; index++) begin
        real share;
        share = real'(shares[index]) / real'(total);
        if (share < 1.0 / 3.0 - WINDOW_BOUND || share > 1.0 / 3.0 + WINDOW_BOUND) begin
          fail($sformatf("key %s of the window got %0.1f%% of its samples, a third +/- %0.0f%% expected",
                         index == 0 ? "A (w)" : index == 1 ? "B (w+2)" : "C (w+3)", 100.0 * share,
                         100.0 * WINDOW_BOUND));
        end
      end
      write_register(REG_CONTROL, 32'h0);
    endtask

    // Software commands against the stripes of active slots where bit 31
    // sets them apart. A command whose A or B is a stripe of an active slot
    // is refused with reason 2, ahead of reason 3 when both slots are
    // busy, and one whose stripes differ from a slot's only in bit 31 is at
    // home and starts (interface specification, Registers, the reasons of a
    // refusal and the order of the checks). Each refusal is read while its
    // slot is still active, since a finished swap gives reason 2 from the
    // table.

    localparam logic [31:0] HIGH_BASE = 32'h8000_0100;
    localparam logic [31:0] HIGH_LIMIT = 32'h8000_07FF;
    localparam logic [31:0] HIGH_LOW_BASE = 32'h0000_0100;

    task high_slot_active(int slot, string what);
      logic [31:0] status;
      read_status(status);
      if (!status[slot == 0 ? STATUS_SLOT0_ACTIVE : STATUS_SLOT1_ACTIVE]) begin
        fail($sformatf("setup: slot %0d was no longer active after %s (STATUS %h)", slot, what, status));
      end
    endtask

    task test_slot_high();
      watchdog_cycles = 40000;
      start_run();
      write_range(HIGH_BASE, HIGH_LIMIT);

      // Slot 0, then slot 1, each with stripes of bit 31 set
      expect_command(COMMAND_SWAP, 32'h8000_0105, 32'h8000_0205, RESULT_STARTED, 0, "swap into slot 0");
      expect_command(COMMAND_SWAP, 32'h8000_0105, 32'h8000_0107, RESULT_REFUSED, REASON_HOME, "A is A of slot 0");
      expect_command(COMMAND_SWAP, 32'h8000_0106, 32'h8000_0105, RESULT_REFUSED, REASON_HOME, "B is A of slot 0");
      expect_command(COMMAND_SWAP, 32'h8000_0205, 32'h8000_0107, RESULT_REFUSED, REASON_HOME, "A is B of slot 0");
      expect_command(COMMAND_SWAP, 32'h8000_0106, 32'h8000_0205, RESULT_REFUSED, REASON_HOME, "B is B of slot 0");
      high_slot_active(0, "the commands on the stripes of slot 0");
      expect_command(COMMAND_SWAP, 32'h8000_0311, 32'h8000_0422, RESULT_STARTED, 0, "swap into slot 1");
      expect_command(COMMAND_SWAP, 32'h8000_0311, 32'h8000_0133, RESULT_REFUSED, REASON_HOME, "A is A of slot 1");
      expect_command(COMMAND_SWAP, 32'h8000_0105, 32'h8000_0133, RESULT_REFUSED, REASON_HOME, "A is A of slot 0, both busy");
      check_slots(32'h8000_0105, 32'h8000_0205, 32'h8000_0311, 32'h8000_0422);
      wait_swaps_idle(20000);
      check_table();

      // Stripes that differ from those of the active slot in bit 31 alone
      write_range(HIGH_LOW_BASE, HIGH_LIMIT);
      expect_command(COMMAND_SWAP, 32'h8000_0144, 32'h8000_0255, RESULT_STARTED, 0, "swap into slot 0, bit 31 set");
      expect_command(COMMAND_SWAP, 32'h0000_0144, 32'h0000_0255, RESULT_STARTED, 0,
                     "swap of the same stripes with bit 31 clear");
      check_slots(32'h8000_0144, 32'h8000_0255, 32'h0000_0144, 32'h0000_0255);
      wait_swaps_idle(20000);
      check_table();
    endtask

`ifdef READ_RESPONSE_CHECK
    // Responses whose id is that of a read about to leave. One swap runs
    // with every response held and the eight outbound credits spent, so
    // the next read waits. A credit returned in one cycle lets it leave a
    // fixed number of cycles later, which the first pass learns along with
    // its id and line. Later passes repeat the same stimulus after a reset
    // and send a response in the cycle before the read leaves, or two
    // cycles before.

    localparam logic [31:0] EARLY_A = 32'h0000_D011;
    localparam logic [31:0] EARLY_B = 32'h0000_D0A6;

    int            early_latency = -1;
    logic [5:0]    early_id;
    line_address_t early_line;

    task early_setup();
      write_range(32'h0000_D000, 32'h0000_D0FF);
      credit_stall = 1'b1;
      hold_stripe(EARLY_A, 1'b1);
      hold_stripe(EARLY_B, 1'b1);
      expect_command(COMMAND_SWAP, EARLY_A, EARLY_B, RESULT_STARTED, 0, "swap with every response held");
      learn_slot(EARLY_A);
      wait_cycles(300);
      if (block_credits != 0 || outstanding.size() != 8) begin
        fail($sformatf("bench: %0d outbound credits held and %0d reads outstanding, expected 0 and 8",
                       block_credits, outstanding.size()));
      end
    endtask

    // One credit in cycle credit_at, and the read that it lets out
    task early_credit(int credit_at, output int leave, output logic [5:0] id, output line_address_t line);
      int reads_before;
      int start;
      wait_until(credit_at - 1);
      credit_stall = 1'b0;
      @(posedge pins.clk_core);
      credit_stall = 1'b1;
      reads_before = model.swap_reads;
      start = cycle;
      while (model.swap_reads == reads_before && cycle - start < 200) @(posedge pins.clk_core);
      leave = -1;
      id = '0;
      line = '0;
      foreach (outstanding[read_id]) begin
        if (outstanding[read_id].sent == last_read_cycle) begin
          leave = last_read_cycle;
          id = read_id;
          line = outstanding[read_id].line;
        end
      end
      if (leave < 0) fail($sformatf("bench: no read left within 200 cycles of the credit in cycle %0d", credit_at));
    endtask

    task early_learn();
      int leave;
      int credit_at;
      start_run();
      early_setup();
      credit_at = cycle + 20;
      early_credit(credit_at, leave, early_id, early_line);
      early_latency = leave - credit_at;
      $display("with one credit in cycle c the waiting read left in c+%0d, id %h, %s", early_latency, early_id,
               line_text(early_line));
      early_recover();
    endtask

    // A response in cycle n, the read of its id leaving in n+lead
    task early_pass(int lead, bit matching);
      int            leave;
      int            credit_at;
      logic [5:0]    id;
      line_address_t line;
      line_address_t forged_line;
      string         what;
      reset_at(8, 1'b1);
      wait_ready();
      wait_cycles(4);
      early_setup();
      credit_at = cycle + 20;
      forged_line = matching ? early_line : {early_line[39:8], early_line[7:0] ^ 8'h80};
      forge(OP_RESPONSE, early_id, forged_line, foreign_token(early_line), credit_at + early_latency - lead, 1'b1);
      early_credit(credit_at, leave, id, line);
      if (leave != credit_at + early_latency || id != early_id || line != early_line) begin
        fail($sformatf("bench: the read left in c+%0d with id %h for %s, learned c+%0d with id %h for %s",
                       leave - credit_at, id, line_text(line), early_latency, early_id, line_text(early_line)));
      end
      what = $sformatf("response in cycle n with id %h and a wrong line address, its read leaving in n+%0d",
                       early_id, lead);
      if (matching) begin
        what = $sformatf("response in cycle n with id %h and the read's line address, its read leaving in n+%0d",
                         early_id, lead);
      end
      expect_echo(what);
      early_recover();
    endtask

    // Every response let through, the swap completes
    task early_recover();
      credit_stall = 1'b0;
      if (echo_error) begin
        clear_echo();
        check_resends(300);
      end
      held.delete();
      wait_swaps_idle(20000);
      check_recopy_count();
      check_table();
      read_stripe(EARLY_A);
      read_stripe(EARLY_B);
      wait_directed();
    endtask

    task test_early_response();
      watchdog_cycles = 80000;
      early_learn();
      early_pass(1, 1'b0);
      early_pass(2, 1'b0);
    endtask

    task test_early_match();
      watchdog_cycles = 60000;
      early_learn();
      early_pass(1, 1'b1);
    endtask
`endif

    // Run selection
    task run_regress();
      int seed;
      void'($value$plusargs("test=%s", test_name));
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      shadow_reset();
      $display("run %s, clk_core period %0.4f ns", test_name, pins.period_ns);
      fork
        cycle_loop();
      join_none
      case (test_name)
        "cold_channel":     test_cold_channel();
        "cold_follow":      test_cold_follow();
        "range_follow":     test_range_follow();
        "range_renew":      test_range_renew();
        "sample_parity":    test_sample_parity();
        "sample_positions": test_sample_positions();
        "cold_order":       test_cold_order();
        "block_mark":       test_block_mark();
        "sample_window":    test_sample_window();
        "slot_high":        test_slot_high();
`ifdef READ_RESPONSE_CHECK
        "early_response":   test_early_response();
        "early_match":      test_early_match();
`endif
        default:            fail($sformatf("no run named %s", test_name));
      endcase
      finish_run();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d failures", error_count);
      end
    endtask

  endclass

endpackage
