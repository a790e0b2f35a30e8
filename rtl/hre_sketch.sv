// Count-min sketch of the requests that leave the east port. A slot reads
// one word from each of the four rows and writes the changed words back
// three cycles later. Reads and writes take turns on the macro ports, so a
// new slot can start every other cycle. One slot in eight is kept for
// halving the counters after an epoch or for probing a cold stripe. When a
// slot reads a word that the slot ahead of it is still writing, we take
// that write's data in place of the stale read.
module hre_sketch (
  input  logic        clk,
  input  logic        rst,
  input  logic        ready,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_index,
  input  logic        smp_valid,
  input  logic [1:0]  smp_host,
  input  logic [31:0] smp_stripe,
  input  logic [2:0]  smp_channel,
  input  logic        smp_hit,
  input  logic        smp_match,
  input  logic        cfg_track_en,
  input  logic [19:0] cfg_epoch_length,
  input  logic [9:0]  cfg_probe_budget,
  input  logic [31:0] cfg_stripe_base,
  input  logic [31:0] cfg_stripe_limit,
  input  logic        cfg_range_valid,
  output logic        est_valid,
  output logic        est_listable,
  output logic [33:0] est_key,
  output logic [15:0] est_value,
  output logic        cold_valid,
  output logic [31:0] cold_stripe,
  output logic [17:0] cold_figure,
  output logic        epoch_end,
  output logic [31:0] epoch_count,
  output logic        live,
  output logic        busy
);

  localparam logic [1:0] SLOT_SAMPLE = 2'd0;
  localparam logic [1:0] SLOT_PROBE = 2'd1;
  localparam logic [1:0] SLOT_HALVE = 2'd2;

  // Slot phase
  // A slot is prepared in a cycle with phase_q = 1, reads its rows in the
  // next cycle, takes the read data in the third and computes its update
  // in the fourth. Its write-back shares the fifth, again a phase_q = 1
  // cycle, with the preparation of the slot two behind it.
  logic       phase_q;
  logic [2:0] slot_count_q;
  logic       prepare;
  logic       maintenance;

  assign prepare = phase_q & ready;
  assign maintenance = slot_count_q == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
      slot_count_q <= 3'd0;
    end else begin
      phase_q <= ~phase_q;
      if (prepare) begin
        slot_count_q <= slot_count_q + 3'd1;
      end
    end
  end

  // Live window
  logic       recent_q;
  logic [7:0] quiet_q;

  always_ff @(posedge clk) begin
    if (rst | ~cfg_track_en) begin
      recent_q <= 1'b0;
      quiet_q <= 8'd0;
    end else if (smp_valid) begin
      recent_q <= 1'b1;
      quiet_q <= 8'd0;
    end else if (recent_q) begin
      quiet_q <= quiet_q + 8'd1;
      if (quiet_q == 8'd255) begin
        recent_q <= 1'b0;
      end
    end
  end

  assign live = recent_q & cfg_track_en;

  // Coin flips for the sample register
  logic [15:0] lfsr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr_q <= 16'h0001;
    end else begin
      lfsr_q <= {1'b0, lfsr_q[15:1]} ^ (lfsr_q[0] ? 16'hB400 : 16'h0000);
    end
  end

  // Sample register
  // The k-th request since the last sample replaces the held one with a
  // chance of 1/k, so every request of the window is equally likely to be
  // sampled. A window spans two cycles, or four around a maintenance slot,
  // and a plain coin flip there would favour the later cycle parity.
  logic        held_valid_q;
  logic [1:0]  held_passed_q;
  logic        replace;
  logic [1:0]  held_host_q;
  logic [31:0] held_stripe_q;
  logic        held_hit_q;
  logic        held_match_q;
  logic        sample_arrives;
  logic        capture;
  logic        choose_sample;

  // One in two, one in three (85/256), one in four
  always_comb begin
    case (held_passed_q)
      2'd0: replace = lfsr_q[0];
      2'd1: replace = lfsr_q[7:0] < 8'd85;
      default: replace = lfsr_q[9:8] == 2'd0;
    endcase
  end

  assign sample_arrives = smp_valid & cfg_track_en & ready;
  assign capture = sample_arrives & (~held_valid_q | choose_sample | replace);

  always_ff @(posedge clk) begin
    if (rst | ~cfg_track_en) begin
      held_valid_q <= 1'b0;
      held_passed_q <= 2'd0;
    end else begin
      held_valid_q <= capture | (held_valid_q & ~choose_sample);
      if (choose_sample | ~held_valid_q) begin
        held_passed_q <= 2'd0;
      end else if (sample_arrives & (held_passed_q != 2'd2)) begin
        held_passed_q <= held_passed_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_host_q <= smp_host;
      held_stripe_q <= smp_stripe;
      held_hit_q <= smp_hit;
      held_match_q <= smp_match;
    end
  end

  // Least-loaded channel
  logic       epoch_start;
  logic [2:0] probe_channel;
  logic       channels_busy;

  hre_sketch_channels u_channels (
    .clk             (clk),
    .rst             (rst),
    .request_valid   (sample_arrives),
    .request_channel (smp_channel),
    .epoch_start     (epoch_start),
    .least_channel   (probe_channel),
    .busy            (channels_busy)
  );

  // Cold probe walk
  logic        choose_probe;
  logic [31:0] probe_stripe;
  logic [1:0]  probe_host;
  logic        probe_in_range;

  hre_sketch_probe u_probe (
    .clk          (clk),
    .rst          (rst),
    .channel      (probe_channel),
    .stripe_base  (cfg_stripe_base),
    .stripe_limit (cfg_stripe_limit),
    .range_valid  (cfg_range_valid),
    .advance      (choose_probe),
    .stripe       (probe_stripe),
    .host         (probe_host),
    .in_range     (probe_in_range)
  );

  // Slot choice
  logic [8:0] halving_remaining_q;
  logic [7:0] halving_index_q;
  logic [9:0] probes_used_q;
  logic       choose_halve;
  logic       choose_any;
  logic       probe_possible;
  logic       budget_left;
  logic [1:0] slot_kind;

  assign probe_possible = live & probe_in_range;
  assign budget_left = probes_used_q < cfg_probe_budget;
  assign choose_halve = prepare & maintenance & (halving_remaining_q != 9'd0);
  assign choose_probe = prepare & ~choose_halve & probe_possible & (maintenance | (~held_valid_q & budget_left));
  assign choose_sample = prepare & ~choose_halve & ~choose_probe & held_valid_q;
  assign choose_any = choose_halve | choose_probe | choose_sample;

  always_comb begin
    slot_kind = SLOT_SAMPLE;
    if (choose_halve) begin
      slot_kind = SLOT_HALVE;
    end else if (choose_probe) begin
      slot_kind = SLOT_PROBE;
    end
  end

  // Row hashes
  logic [33:0]     slot_key;
  logic [3:0][9:0] slot_index;

  assign slot_key = choose_sample ? {held_host_q, held_stripe_q} : {probe_host, probe_stripe};

  hre_sketch_hash #(
    .MULTIPLIER (31),
    .OFFSET     (16),
    .SEED       (10'h2B5)
  ) u_hash0 (
    .key   (slot_key),
    .index (slot_index[0])
  );

  hre_sketch_hash #(
    .MULTIPLIER (15),
    .OFFSET     (17),
    .SEED       (10'h0D3)
  ) u_hash1 (
    .key   (slot_key),
    .index (slot_index[1])
  );

  hre_sketch_hash #(
    .MULTIPLIER (5),
    .OFFSET     (11),
    .SEED       (10'h36A)
  ) u_hash2 (
    .key   (slot_key),
    .index (slot_index[2])
  );

  hre_sketch_hash #(
    .MULTIPLIER (25),
    .OFFSET     (25),
    .SEED       (10'h19C)
  ) u_hash3 (
    .key   (slot_key),
    .index (slot_index[3])
  );

  // Read stage
  logic            read_valid_q;
  logic [1:0]      read_kind_q;
  logic [33:0]     read_key_q;
  logic [3:0][7:0] read_address_q;
  logic [3:0][1:0] read_lane_q;
  logic [3:0]      read_forward_q;
  logic            read_hit_q;
  logic            read_match_q;
  logic            read_last_q;
  logic [3:0][7:0] slot_address;
  logic [3:0]      slot_forward;
  logic            epoch_due_q;

  // The slot now in the read stage writes its words back in the cycle in
  // which the new slot's read data arrives. We compare their word
  // addresses here, a cycle ahead, to keep the compare off that path.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      slot_address[r] = choose_halve ? halving_index_q : slot_index[r][9:2];
      slot_forward[r] = read_valid_q & (read_kind_q != SLOT_PROBE) & (slot_address[r] == read_address_q[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else if (phase_q) begin
      read_valid_q <= choose_any;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_any) begin
      read_kind_q <= slot_kind;
      read_key_q <= slot_key;
      read_address_q <= slot_address;
      for (int r = 0; r < 4; r++) begin
        read_lane_q[r] <= slot_index[r][1:0];
      end
      read_forward_q <= slot_forward;
      read_hit_q <= held_hit_q;
      read_match_q <= held_match_q;
      read_last_q <= choose_sample & epoch_due_q;
    end
  end

  // Update stage
  logic            update_valid_q;
  logic [1:0]      update_kind_q;
  logic [33:0]     update_key_q;
  logic [3:0][7:0] update_address_q;
  logic [3:0][1:0] update_lane_q;
  logic            update_listable_q;
  logic            update_last_q;
  logic            listable;

  assign listable = ~read_hit_q & ~read_match_q & cfg_track_en & cfg_range_valid & (read_key_q[31:0] >= cfg_stripe_base) & (read_key_q[31:0] <= cfg_stripe_limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid_q <= 1'b0;
      update_key_q <= '0;
      update_listable_q <= 1'b0;
    end else if (phase_q) begin
      update_valid_q <= read_valid_q;
      if (read_valid_q) begin
        update_key_q <= read_key_q;
        update_listable_q <= listable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q & read_valid_q) begin
      update_kind_q <= read_kind_q;
      update_address_q <= read_address_q;
      update_lane_q <= read_lane_q;
      update_last_q <= read_last_q;
    end
  end

  // Row words, with forwarding
  // The counter of each row is picked out of its word here, a cycle ahead
  // of the compares, to keep the lane select off the update path.
  logic [3:0][63:0] row_rdata;
  logic [3:0][63:0] write_word;
  logic [3:0][63:0] arriving_word;
  logic [3:0][63:0] word_q;
  logic [3:0][15:0] count_q;
  logic [3:0]       write_row_q;

  logic [3:0][15:0] lane_count;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      arriving_word[r] = (read_forward_q[r] & write_row_q[r]) ? write_word[r] : row_rdata[r];
      case (read_lane_q[r])
        2'd0: lane_count[r] = arriving_word[r][15:0];
        2'd1: lane_count[r] = arriving_word[r][31:16];
        2'd2: lane_count[r] = arriving_word[r][47:32];
        default: lane_count[r] = arriving_word[r][63:48];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q & read_valid_q) begin
      for (int r = 0; r < 4; r++) begin
        word_q[r] <= arriving_word[r];
        count_q[r] <= lane_count[r];
      end
    end
  end

  // Minimum of four
  logic [3:0]  is_minimum;
  logic [15:0] estimate;

  hre_sketch_minimum u_minimum (
    .count      (count_q),
    .is_minimum (is_minimum),
    .estimate   (estimate)
  );

  // Update results
  logic        update_now;
  logic        est_valid_q;
  logic [15:0] est_value_q;
  logic        cold_valid_q;
  logic [17:0] figure_q;

  assign update_now = ~phase_q & update_valid_q;

  // Probe sums. Each row's counter is added to the running figure beside
  // the compares, and the minimum row picks its sum afterwards.
  logic [17:0]      figure_base;
  logic [3:0][17:0] figure_sum;
  logic [17:0]      figure_next;

  assign figure_base = (update_key_q[33:32] == 2'd0) ? 18'd0 : figure_q;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      figure_sum[r] = figure_base + 18'(count_q[r]);
    end
    figure_next = figure_sum[3];
    for (int r = 2; r >= 0; r--) begin
      if (is_minimum[r]) begin
        figure_next = figure_sum[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row_q <= 4'd0;
      est_valid_q <= 1'b0;
      est_value_q <= 16'd0;
      cold_valid_q <= 1'b0;
      figure_q <= 18'd0;
    end else begin
      write_row_q <= 4'd0;
      est_valid_q <= 1'b0;
      cold_valid_q <= 1'b0;
      if (update_now) begin
        case (update_kind_q)
          SLOT_SAMPLE: begin
            write_row_q <= is_minimum;
            est_valid_q <= 1'b1;
            est_value_q <= estimate;
          end
          SLOT_HALVE: begin
            write_row_q <= 4'hF;
          end
          default: begin
            figure_q <= figure_next;
            cold_valid_q <= update_key_q[33:32] == 2'd3;
          end
        endcase
      end
    end
  end

  // Write-back words. A sample writes its estimate into the lane of every
  // row that held the minimum, which is the conservative update.
  // Lanes are chosen by compare rather than by a variable part-select,
  // which one of the RTL readers maps to the wrong lane.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int l = 0; l < 4; l++) begin
        if (update_kind_q == SLOT_HALVE) begin
          write_word[r][l * 16 +: 16] = {1'b0, word_q[r][l * 16 + 1 +: 15]};
        end else if (update_lane_q[r] == 2'(l)) begin
          write_word[r][l * 16 +: 16] = est_value_q;
        end else begin
          write_word[r][l * 16 +: 16] = word_q[r][l * 16 +: 16];
        end
      end
    end
  end

  // Sketch rows
  // The bring-up sweep owns the ports while it runs and zeroes word
  // sweep_index of every row.
  logic [3:0]       row_ce;
  logic [3:0]       row_we;
  logic [3:0][7:0]  row_addr;
  logic [3:0][63:0] row_wdata;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_we[r] = sweep_active | write_row_q[r];
      row_ce[r] = row_we[r] | (~phase_q & read_valid_q);
      row_addr[r] = sweep_active ? sweep_index : (write_row_q[r] ? update_address_q[r] : read_address_q[r]);
      row_wdata[r] = sweep_active ? 64'd0 : write_word[r];
    end
  end

  hre_sram_256x64 u_row0 (
    .clk   (clk),
    .ce    (row_ce[0]),
    .we    (row_we[0]),
    .addr  (row_addr[0]),
    .wdata (row_wdata[0]),
    .rdata (row_rdata[0])
  );

  hre_sram_256x64 u_row1 (
    .clk   (clk),
    .ce    (row_ce[1]),
    .we    (row_we[1]),
    .addr  (row_addr[1]),
    .wdata (row_wdata[1]),
    .rdata (row_rdata[1])
  );

  hre_sram_256x64 u_row2 (
    .clk   (clk),
    .ce    (row_ce[2]),
    .we    (row_we[2]),
    .addr  (row_addr[2]),
    .wdata (row_wdata[2]),
    .rdata (row_rdata[2])
  );

  hre_sram_256x64 u_row3 (
    .clk   (clk),
    .ce    (row_ce[3]),
    .we    (row_we[3]),
    .addr  (row_addr[3]),
    .wdata (row_wdata[3]),
    .rdata (row_rdata[3])
  );

  // Epochs
  // The epoch ends after the estimate of its last sample has gone out, so
  // the lists see that estimate before they halve.
  logic [19:0] sample_count_q;
  logic [20:0] epoch_samples;
  logic        epoch_end_q;
  logic [31:0] epoch_count_q;

  assign epoch_samples = (cfg_epoch_length == 20'd0) ? 21'h100000 : {1'b0, cfg_epoch_length};
  assign epoch_start = est_valid_q & update_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count_q <= 20'd0;
      epoch_due_q <= 1'b0;
      epoch_end_q <= 1'b0;
      epoch_count_q <= 32'd0;
    end else begin
      epoch_due_q <= ({1'b0, sample_count_q} + 21'd1) >= epoch_samples;
      epoch_end_q <= epoch_start;
      if (choose_sample) begin
        sample_count_q <= epoch_due_q ? 20'd0 : sample_count_q + 20'd1;
      end
      if (epoch_start) begin
        epoch_count_q <= epoch_count_q + 32'd1;
      end
    end
  end

  // Halving walk
  // An epoch that ends during the walk adds another 256 words, so every
  // word is still halved once per epoch. A backlog of more than two walks
  // is dropped, which only epochs shorter than a walk can cause.
  logic [9:0] halving_total;

  assign halving_total = {1'b0, halving_remaining_q} + (epoch_start ? 10'd256 : 10'd0) - {9'd0, choose_halve};

  always_ff @(posedge clk) begin
    if (rst) begin
      halving_remaining_q <= 9'd0;
      halving_index_q <= 8'd0;
    end else begin
      halving_remaining_q <= halving_total[9] ? 9'd511 : halving_total[8:0];
      if (choose_halve) begin
        halving_index_q <= halving_index_q + 8'd1;
      end
    end
  end

  // Probe budget
  always_ff @(posedge clk) begin
    if (rst | epoch_start) begin
      probes_used_q <= 10'd0;
    end else if (choose_probe & ~maintenance) begin
      probes_used_q <= probes_used_q + 10'd1;
    end
  end

  // Outputs
  assign est_valid = est_valid_q;
  assign est_listable = update_listable_q;
  assign est_key = update_key_q;
  assign est_value = est_value_q;
  assign cold_valid = cold_valid_q;
  assign cold_stripe = update_key_q[31:0];
  assign cold_figure = figure_q;
  assign epoch_end = epoch_end_q;
  assign epoch_count = epoch_count_q;

  // Gate enable. The live window counts on a running clock, so it keeps
  // the gate open until it has timed out.
  assign busy = recent_q | sample_arrives | held_valid_q | read_valid_q | update_valid_q | (|write_row_q) | est_valid_q | cold_valid_q | epoch_end_q | (halving_remaining_q != 9'd0) | channels_busy;

endmodule
