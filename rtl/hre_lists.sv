// Hot and cold candidate lists for the swap engine. Each list is a sorted
// associative array that takes one update every second cycle through a
// three-stage pipeline (compare, count, shift and insert). The unit also
// picks the first eligible entry of each list for the swap engine and
// answers the indirect list reads from the register block.
module hre_lists #(
  parameter int HOT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        est_valid,
  input  logic        est_listable,
  input  logic [33:0] est_key,
  input  logic [15:0] est_value,
  input  logic        cold_valid,
  input  logic [31:0] cold_stripe,
  input  logic [17:0] cold_figure,
  input  logic        epoch_end,
  input  logic [1:0]  own_active,
  input  logic [63:0] own_stripe_a,
  input  logic [63:0] own_stripe_b,
  input  logic [15:0] cfg_hot_threshold,
  input  logic [17:0] cfg_cold_threshold,
  output logic        cand_hot_valid,
  output logic [31:0] cand_hot_stripe,
  output logic        cand_cold_valid,
  output logic [31:0] cand_cold_stripe,
  input  logic        take_hot_valid,
  input  logic [31:0] take_hot_stripe,
  input  logic        take_cold_valid,
  input  logic [31:0] take_cold_stripe,
  input  logic        block_hot_valid,
  input  logic [31:0] block_hot_stripe,
  input  logic        block_cold_valid,
  input  logic [31:0] block_cold_stripe,
  input  logic        unblock_all,
  // Tied low where it is left open, as in a bench of this unit alone
  input  logic        cold_renew = 1'b0,
  input  logic        lst_rd_toggle,
  input  logic [1:0]  rd_space,
  input  logic [9:0]  rd_index,
  output logic        lst_rd_ack_toggle,
  output logic [31:0] lst_rd_data0,
  output logic [31:0] lst_rd_data1,
  output logic        busy
);

  localparam int COLD_DEPTH = hre_pkg::COLD_DEPTH;
  localparam int HOT_KEY_W = hre_pkg::KEY_W;
  localparam int HOT_VALUE_W = hre_pkg::COUNT_W;
  localparam int COLD_KEY_W = hre_pkg::STRIPE_W;
  localparam int COLD_VALUE_W = hre_pkg::FIGURE_W;

  // Hot list
  logic                                hot_request_ready;
  logic                                hot_remove_ready;
  logic                                hot_request_valid;
  logic                                hot_request_remove;
  logic                                hot_request_block;
  logic [HOT_KEY_W-1:0]                hot_request_key;
  logic [HOT_VALUE_W-1:0]              hot_request_value;
  logic                                hot_requests_busy;
  logic                                hot_marks_pending;
  logic [HOT_DEPTH-1:0]                hot_valid;
  logic [HOT_DEPTH-1:0]                hot_blocked;
  logic [HOT_DEPTH*HOT_KEY_W-1:0]      hot_key;
  logic [HOT_DEPTH*HOT_VALUE_W-1:0]    hot_value;
  logic                                hot_writing;
  logic                                hot_array_busy;

  hre_lists_requests #(
    .KEY_W   (HOT_KEY_W),
    .VALUE_W (HOT_VALUE_W)
  ) u_hot_requests (
    .clk            (clk),
    .rst            (rst),
    .update_valid   (est_valid & est_listable),
    .update_key     (est_key),
    .update_value   (est_value),
    .remove_valid   (1'b0),
    .remove_stripe  (32'd0),
    .take_valid     (take_hot_valid),
    .take_stripe    (take_hot_stripe),
    .block_valid    (block_hot_valid),
    .block_stripe   (block_hot_stripe),
    .epoch_end      (epoch_end),
    .request_ready  (hot_request_ready),
    .remove_ready   (hot_remove_ready),
    .request_valid  (hot_request_valid),
    .request_remove (hot_request_remove),
    .request_block  (hot_request_block),
    .request_key    (hot_request_key),
    .request_value  (hot_request_value),
    .marks_pending  (hot_marks_pending),
    .busy           (hot_requests_busy)
  );

  hre_lists_array #(
    .DEPTH       (HOT_DEPTH),
    .KEY_W       (HOT_KEY_W),
    .VALUE_W     (HOT_VALUE_W),
    .ASCENDING   (1'b0),
    .MULTI_MATCH (1'b1)
  ) u_hot (
    .clk            (clk),
    .rst            (rst),
    .request_ready  (hot_request_ready),
    .remove_ready   (hot_remove_ready),
    .request_valid  (hot_request_valid),
    .request_remove (hot_request_remove),
    .request_block  (hot_request_block),
    .request_key    (hot_request_key),
    .request_value  (hot_request_value),
    .epoch_end      (epoch_end),
    .unblock_all    (unblock_all),
    .renew          (1'b0),
    .own_active     (own_active),
    .own_stripe_a   (own_stripe_a),
    .own_stripe_b   (own_stripe_b),
    .entry_valid    (hot_valid),
    .entry_blocked  (hot_blocked),
    .entry_key      (hot_key),
    .entry_value    (hot_value),
    .writing        (hot_writing),
    .busy           (hot_array_busy)
  );

  // Cold list. Every sample, listable or not, takes its stripe off the list.
  // The list holds the stripes of the channel that the probes walk: the first
  // probe result of another channel empties it, so that the list follows
  // the least-loaded channel that each epoch names, and so does the first
  // probe result after a write that changes the installed range. A new
  // figure goes ahead of equal ones.
  logic                                cold_request_ready;
  logic                                cold_remove_ready;
  logic                                cold_request_valid;
  logic                                cold_request_remove;
  logic                                cold_request_block;
  logic [COLD_KEY_W-1:0]               cold_request_key;
  logic [COLD_VALUE_W-1:0]             cold_request_value;
  logic                                cold_requests_busy;
  logic                                cold_marks_pending;
  logic [COLD_DEPTH-1:0]               cold_valid_entries;
  logic [COLD_DEPTH-1:0]               cold_blocked;
  logic [COLD_DEPTH*COLD_KEY_W-1:0]    cold_key;
  logic [COLD_DEPTH*COLD_VALUE_W-1:0]  cold_value;
  logic                                cold_writing;
  logic                                cold_array_busy;

  hre_lists_requests #(
    .KEY_W   (COLD_KEY_W),
    .VALUE_W (COLD_VALUE_W)
  ) u_cold_requests (
    .clk            (clk),
    .rst            (rst),
    .update_valid   (cold_valid),
    .update_key     (cold_stripe),
    .update_value   (cold_figure),
    .remove_valid   (est_valid),
    .remove_stripe  (est_key[31:0]),
    .take_valid     (take_cold_valid),
    .take_stripe    (take_cold_stripe),
    .block_valid    (block_cold_valid),
    .block_stripe   (block_cold_stripe),
    .epoch_end      (epoch_end),
    .request_ready  (cold_request_ready),
    .remove_ready   (cold_remove_ready),
    .request_valid  (cold_request_valid),
    .request_remove (cold_request_remove),
    .request_block  (cold_request_block),
    .request_key    (cold_request_key),
    .request_value  (cold_request_value),
    .marks_pending  (cold_marks_pending),
    .busy           (cold_requests_busy)
  );

  hre_lists_array #(
    .DEPTH       (COLD_DEPTH),
    .KEY_W       (COLD_KEY_W),
    .VALUE_W     (COLD_VALUE_W),
    .ASCENDING    (1'b1),
    .MULTI_MATCH  (1'b0),
    .NEWEST_FIRST (1'b1),
    .ONE_CHANNEL  (1'b1)
  ) u_cold (
    .clk            (clk),
    .rst            (rst),
    .request_ready  (cold_request_ready),
    .remove_ready   (cold_remove_ready),
    .request_valid  (cold_request_valid),
    .request_remove (cold_request_remove),
    .request_block  (cold_request_block),
    .request_key    (cold_request_key),
    .request_value  (cold_request_value),
    .epoch_end      (epoch_end),
    .unblock_all    (unblock_all),
    .renew          (cold_renew),
    .own_active     (own_active),
    .own_stripe_a   (own_stripe_a),
    .own_stripe_b   (own_stripe_b),
    .entry_valid    (cold_valid_entries),
    .entry_blocked  (cold_blocked),
    .entry_key      (cold_key),
    .entry_value    (cold_value),
    .writing        (cold_writing),
    .busy           (cold_array_busy)
  );

  // Each list has one selection mux, shared by the candidate pick and the
  // indirect read. A read takes the mux for one cycle and the candidate
  // registers hold meanwhile.
  logic read_seen;
  logic read_pending;
  logic read_hot;
  logic read_cold;

  assign read_pending = lst_rd_toggle ^ read_seen;
  assign read_hot = read_pending & (rd_space == 2'd1);
  assign read_cold = read_pending & (rd_space == 2'd2);

  // Partner scan. In the cycle after every second list write or new
  // COLD_THRESHOLD the cold pick runs for one channel in turn in place of
  // the hot candidate's, and records whether a hot stripe of that channel
  // would find an eligible cold entry elsewhere. Under traffic this passes
  // every channel in about 32 cycles. The scan state moves only then, so
  // that the gated unit and a free-running one go through the same cycles.
  logic       scanning;
  logic       scan_phase;
  logic       scan_now;
  logic [2:0] scan_channel;
  logic       scan_taken;
  logic       scan_found;
  logic [2:0] scan_found_channel;
  logic [COLD_VALUE_W-1:0] scan_found_value;
  logic [7:0] partner;

  assign scan_now = scanning & scan_phase;
  assign scan_taken = scan_now & ~read_cold;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_phase <= 1'b0;
      scan_channel <= 3'd0;
    end else if (scanning) begin
      scan_phase <= ~scan_phase;
      if (scan_taken) begin
        scan_channel <= scan_channel + 3'd1;
      end
    end
  end

  // Hot pick. An entry whose channel has no eligible cold partner is
  // passed over, so that it cannot hold the start for the others. The list
  // is sorted, so the first entry left is the best one, and a single compare
  // with the threshold decides.
  logic [HOT_DEPTH-1:0]    hot_partner;
  logic [HOT_DEPTH-1:0]    hot_eligible;
  logic [HOT_DEPTH-1:0]    hot_eligible_prefix;
  logic [HOT_DEPTH-1:0]    hot_first;
  logic [HOT_DEPTH-1:0]    hot_select;
  logic                    hot_pick_valid;
  logic [HOT_KEY_W-1:0]    hot_pick_key;
  logic [HOT_VALUE_W-1:0]  hot_pick_value;
  logic                    hot_found;
  logic [31:0]             hot_found_stripe;
  logic [HOT_VALUE_W-1:0]  hot_found_value;
  logic                    cand_hot_valid_next;

  for (genvar j = 0; j < HOT_DEPTH; j++) begin : g_hot_partner
    always_ff @(posedge clk) begin
      hot_partner[j] <= partner[hot_key[j*HOT_KEY_W +: 3]];
    end
  end

  assign hot_eligible = hot_valid & ~hot_blocked & hot_partner;

  hre_lists_first #(
    .WIDTH (HOT_DEPTH)
  ) u_hot_first (
    .request (hot_eligible),
    .prefix  (hot_eligible_prefix),
    .first   (hot_first)
  );

  for (genvar j = 0; j < HOT_DEPTH; j++) begin : g_hot_select
    assign hot_select[j] = read_hot ? (hot_valid[j] & (rd_index == 10'(j))) : hot_first[j];
  end

  always_comb begin
    hot_pick_valid = 1'b0;
    hot_pick_key = '0;
    hot_pick_value = '0;
    for (int j = 0; j < HOT_DEPTH; j++) begin
      hot_pick_valid |= hot_select[j];
      hot_pick_key |= {HOT_KEY_W{hot_select[j]}} & hot_key[j*HOT_KEY_W +: HOT_KEY_W];
      hot_pick_value |= {HOT_VALUE_W{hot_select[j]}} & hot_value[j*HOT_VALUE_W +: HOT_VALUE_W];
    end
  end

  // Cold pick, on another channel than the hot candidate or the scanned one
  logic [2:0]              cold_other;
  logic [COLD_DEPTH-1:0]   cold_eligible;
  logic [COLD_DEPTH-1:0]   cold_eligible_prefix;
  logic [COLD_DEPTH-1:0]   cold_first;
  logic [COLD_DEPTH-1:0]   cold_select;
  logic                    cold_pick_valid;
  logic [COLD_KEY_W-1:0]   cold_pick_key;
  logic [COLD_VALUE_W-1:0] cold_pick_value;
  logic                    cold_found;
  logic [31:0]             cold_found_stripe;
  logic [COLD_VALUE_W-1:0] cold_found_value;
  logic                    cand_cold_valid_next;

  assign cold_other = scan_now ? scan_channel : cand_hot_stripe[2:0];

  for (genvar j = 0; j < COLD_DEPTH; j++) begin : g_cold_eligible
    assign cold_eligible[j] = cold_valid_entries[j]
                            & ~cold_blocked[j]
                            & (cold_key[j*COLD_KEY_W +: 3] != cold_other);
  end

  hre_lists_first #(
    .WIDTH (COLD_DEPTH)
  ) u_cold_first (
    .request (cold_eligible),
    .prefix  (cold_eligible_prefix),
    .first   (cold_first)
  );

  for (genvar j = 0; j < COLD_DEPTH; j++) begin : g_cold_select
    assign cold_select[j] = read_cold ? (cold_valid_entries[j] & (rd_index == 10'(j))) : cold_first[j];
  end

  always_comb begin
    cold_pick_valid = 1'b0;
    cold_pick_key = '0;
    cold_pick_value = '0;
    for (int j = 0; j < COLD_DEPTH; j++) begin
      cold_pick_valid |= cold_select[j];
      cold_pick_key |= {COLD_KEY_W{cold_select[j]}} & cold_key[j*COLD_KEY_W +: COLD_KEY_W];
      cold_pick_value |= {COLD_VALUE_W{cold_select[j]}} & cold_value[j*COLD_VALUE_W +: COLD_VALUE_W];
    end
  end

  // Candidate registers
  always_ff @(posedge clk) begin
    if (rst) begin
      hot_found <= 1'b0;
    end else if (!read_hot) begin
      hot_found <= hot_eligible_prefix[HOT_DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cold_found <= 1'b0;
    end else if (!read_cold && !scan_now) begin
      cold_found <= cold_eligible_prefix[COLD_DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!read_hot) begin
      hot_found_stripe <= hot_pick_key[31:0];
      hot_found_value <= hot_pick_value;
    end
    if (!read_cold && !scan_now) begin
      cold_found_stripe <= cold_pick_key;
      cold_found_value <= cold_pick_value;
    end
  end

  // Scan results
  logic scan_done;
  logic scan_partner;
  logic partner_change;

  assign scan_partner = scan_found & (scan_found_value <= cfg_cold_threshold);
  assign partner_change = scan_done & (partner[scan_found_channel] != scan_partner);

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_done <= 1'b0;
      scan_found <= 1'b0;
      partner <= '0;
    end else begin
      scan_done <= scan_taken;
      if (scan_taken) begin
        scan_found <= cold_eligible_prefix[COLD_DEPTH-1];
      end
      if (scan_done) begin
        partner[scan_found_channel] <= scan_partner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_taken) begin
      scan_found_channel <= scan_channel;
      scan_found_value <= cold_pick_value;
    end
  end

  // While a take or a block mark waits for a free pipeline slot the
  // candidates may still name its stripe, so no start may see them. Under
  // traffic a mark waits for a slot without a sample, and a start tried again
  // on the old pair would push the same marks again and overflow the queue.
  logic marks_pending;

  assign marks_pending = hot_marks_pending | cold_marks_pending;
  assign cand_hot_valid_next = hot_found & (hot_found_value >= cfg_hot_threshold) & ~marks_pending;
  assign cand_cold_valid_next = cold_found & (cold_found_value <= cfg_cold_threshold) & ~marks_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_hot_valid <= 1'b0;
      cand_cold_valid <= 1'b0;
    end else begin
      cand_hot_valid <= cand_hot_valid_next;
      cand_cold_valid <= cand_cold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    cand_hot_stripe <= hot_found_stripe;
    cand_cold_stripe <= cold_found_stripe;
  end

  // Indirect read. An entry beyond the list, an empty entry or another
  // space reads 0. Every change of the toggle is answered, so that the
  // acknowledge always ends up equal to the request toggle.
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  always_comb begin
    read_data0 = '0;
    read_data1 = '0;
    if (read_hot) begin
      read_data0 = hot_pick_key[31:0];
      read_data1 = {hot_pick_valid, 13'd0, hot_pick_key[33:32], hot_pick_value};
    end else if (read_cold) begin
      read_data0 = cold_pick_key;
      read_data1 = {cold_pick_valid, 13'd0, cold_pick_value};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_seen <= 1'b0;
      lst_rd_ack_toggle <= 1'b0;
      lst_rd_data0 <= '0;
      lst_rd_data1 <= '0;
    end else if (read_pending) begin
      read_seen <= lst_rd_toggle;
      lst_rd_ack_toggle <= ~lst_rd_ack_toggle;
      lst_rd_data0 <= read_data0;
      lst_rd_data1 <= read_data1;
    end
  end

  // Gate enable. A list write, a new COLD_THRESHOLD or a changed partner
  // bit moves the candidates over the next five edges (hot partner bits,
  // pick, hot output, cold pick against the new hot channel, cold output),
  // so busy stays up for four cycles after it. A read holds the picks for a
  // cycle, and they follow within three.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;
  localparam logic [2:0] READ_CYCLES = 3'd3;

  logic [COLD_VALUE_W-1:0] threshold_seen;
  logic                    threshold_change;
  logic [2:0]              settle;

  assign threshold_change = cfg_cold_threshold != threshold_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_seen <= '0;
      scanning <= 1'b0;
      settle <= '0;
    end else begin
      threshold_seen <= cfg_cold_threshold;
      scanning <= hot_writing | cold_writing | threshold_change;
      if (hot_writing | cold_writing | threshold_change | partner_change) begin
        settle <= SETTLE_CYCLES;
      end else if (read_pending & (settle < READ_CYCLES)) begin
        settle <= READ_CYCLES;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
    end
  end

  assign busy = est_valid
              | cold_valid
              | epoch_end
              | unblock_all
              | take_hot_valid
              | take_cold_valid
              | block_hot_valid
              | block_cold_valid
              | hot_requests_busy
              | cold_requests_busy
              | hot_array_busy
              | cold_array_busy
              | (settle != 3'd0)
              | read_pending
              | threshold_change
              | partner_change
              | (cand_hot_valid_next ^ cand_hot_valid)
              | (cand_cold_valid_next ^ cand_cold_valid);

endmodule
