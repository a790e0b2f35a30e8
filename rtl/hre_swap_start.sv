// Start of a swap or restore, automatic or by software. We check the pair,
// read both table sets in idle west cycles, find a free way in each set
// after the ways that active slots hold, and then start a free slot. A
// candidate that fails is taken off or blocked in its list, and a software
// command is answered with its result and reason.
module hre_swap_start (
  input  logic         clk,
  input  logic         rst,
  input  logic         ready,
  input  logic         cfg_auto_swap_en,
  input  logic         cfg_range_valid,
  input  logic [31:0]  cfg_stripe_base,
  input  logic [31:0]  cfg_stripe_limit,
  input  logic         cand_hot_valid,
  input  logic [31:0]  cand_hot_stripe,
  input  logic         cand_cold_valid,
  input  logic [31:0]  cand_cold_stripe,
  input  logic         sw_req_toggle,
  input  logic [1:0]   sw_op,
  input  logic [31:0]  sw_stripe_a,
  input  logic [31:0]  sw_stripe_b,
  input  logic [1:0]   slot_active,
  input  logic [1:0]   slot_reserved,
  input  logic [63:0]  slot_stripe_a,
  input  logic [63:0]  slot_stripe_b,
  input  logic [3:0]   slot_way_a,
  input  logic [3:0]   slot_way_b,
  input  logic         table_grant,
  input  logic         table_rvalid,
  input  logic [255:0] table_rdata,
  output logic         table_want,
  output logic [7:0]   table_set,
  output logic         start,
  output logic         start_slot,
  output logic         start_restore,
  output logic [31:0]  start_stripe_a,
  output logic [31:0]  start_stripe_b,
  output logic [1:0]   start_way_a,
  output logic [1:0]   start_way_b,
  output logic         take_hot_valid,
  output logic [31:0]  take_hot_stripe,
  output logic         take_cold_valid,
  output logic [31:0]  take_cold_stripe,
  output logic         block_hot_valid,
  output logic [31:0]  block_hot_stripe,
  output logic         block_cold_valid,
  output logic [31:0]  block_cold_stripe,
  output logic         sw_ack_toggle,
  output logic [1:0]   sw_result,
  output logic [3:0]   sw_reason,
  output logic         busy
);

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_CHECK = 4'd1;
  localparam logic [3:0] STATE_READ_A = 4'd2;
  localparam logic [3:0] STATE_WAIT_A = 4'd3;
  localparam logic [3:0] STATE_EVAL_A = 4'd4;
  localparam logic [3:0] STATE_READ_B = 4'd5;
  localparam logic [3:0] STATE_WAIT_B = 4'd6;
  localparam logic [3:0] STATE_EVAL_B = 4'd7;
  localparam logic [3:0] STATE_START = 4'd8;
  localparam logic [3:0] STATE_TAKE = 4'd9;
  localparam logic [3:0] STATE_REPLY = 4'd10;
  localparam logic [3:0] STATE_COOLDOWN = 4'd11;

  localparam logic [1:0] RESULT_STARTED = 2'd1;
  localparam logic [1:0] RESULT_REFUSED = 2'd2;

  localparam logic [3:0] REASON_RANGE = 4'd1;
  localparam logic [3:0] REASON_NOT_HOME = 4'd2;
  localparam logic [3:0] REASON_NO_SLOT = 4'd3;
  localparam logic [3:0] REASON_NO_WAY = 4'd4;
  localparam logic [3:0] REASON_NO_ENTRY = 4'd5;

  // The lists answer a take or block a few cycles later, so we wait
  // before looking at the candidates again.
  localparam logic [2:0] COOLDOWN_CYCLES = 3'd7;

  logic [3:0]  state;
  logic        software;
  logic        restore;
  logic [31:0] stripe_a;
  logic [31:0] stripe_b;
  logic [1:0]  way_a;
  logic [1:0]  way_b;
  logic [2:0]  cooldown;
  logic        sw_seen;
  logic        sw_pending;
  logic        auto_ready;
  logic [1:0]  pending_result;
  logic [3:0]  pending_reason;

  assign sw_pending = sw_req_toggle != sw_seen;
  assign auto_ready = ready & cfg_auto_swap_en & cfg_range_valid & cand_hot_valid & cand_cold_valid
                      & ~(slot_active[0] & slot_active[1]);

  // Pair checks
  logic a_in_range;
  logic b_in_range;
  logic a_in_slot;
  logic b_in_slot;
  logic slot_free;

  assign a_in_range = cfg_range_valid & (stripe_a >= cfg_stripe_base) & (stripe_a <= cfg_stripe_limit);
  assign b_in_range = cfg_range_valid & (stripe_b >= cfg_stripe_base) & (stripe_b <= cfg_stripe_limit);
  assign slot_free = ~(slot_active[0] & slot_active[1]);

  always_comb begin
    a_in_slot = 1'b0;
    b_in_slot = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (slot_active[s]) begin
        if ((slot_stripe_a[s*32 +: 32] == stripe_a) | (slot_stripe_b[s*32 +: 32] == stripe_a)) begin
          a_in_slot = 1'b1;
        end
        if ((slot_stripe_a[s*32 +: 32] == stripe_b) | (slot_stripe_b[s*32 +: 32] == stripe_b)) begin
          b_in_slot = 1'b1;
        end
      end
    end
  end

  // Captured table set
  logic [3:0]   set_valid;
  logic [95:0]  set_tag;
  logic [127:0] set_phys;

  always_ff @(posedge clk) begin
    if (table_rvalid & ((state == STATE_WAIT_A) | (state == STATE_WAIT_B))) begin
      for (int w = 0; w < 4; w++) begin
        set_valid[w] <= table_rdata[w*64 + 63];
        set_tag[w*24 +: 24] <= table_rdata[w*64 + 39 +: 24];
        set_phys[w*32 +: 32] <= table_rdata[w*64 + 7 +: 32];
      end
    end
  end

  // Set evaluation
  logic [7:0]  eval_set;
  logic [3:0]  reserved_ways;
  logic [3:0]  free_ways;
  logic [3:0]  hit_a;
  logic [3:0]  hit_b;
  logic [1:0]  hit_way_a;
  logic [31:0] hit_phys_a;
  logic [1:0]  hit_way_b;
  logic [31:0] hit_phys_b;
  logic        one_free;
  logic        two_free;
  logic [1:0]  first_free;
  logic [1:0]  second_free;
  logic        same_set;

  assign same_set = stripe_a[7:0] == stripe_b[7:0];
  assign eval_set = (state == STATE_EVAL_B) ? stripe_b[7:0] : stripe_a[7:0];

  always_comb begin
    reserved_ways = 4'd0;
    for (int s = 0; s < 2; s++) begin
      if (slot_reserved[s] & (slot_stripe_a[s*32 +: 8] == eval_set)) begin
        reserved_ways[slot_way_a[s*2 +: 2]] = 1'b1;
      end
      if (slot_reserved[s] & (slot_stripe_b[s*32 +: 8] == eval_set)) begin
        reserved_ways[slot_way_b[s*2 +: 2]] = 1'b1;
      end
    end
  end

  assign free_ways = ~set_valid & ~reserved_ways;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_a[w] = set_valid[w] & (set_tag[w*24 +: 24] == stripe_a[31:8]);
      hit_b[w] = set_valid[w] & (set_tag[w*24 +: 24] == stripe_b[31:8]);
    end
    hit_way_a = 2'd0;
    hit_phys_a = set_phys[31:0];
    hit_way_b = 2'd0;
    hit_phys_b = set_phys[31:0];
    for (int w = 3; w >= 0; w--) begin
      if (hit_a[w]) begin
        hit_way_a = w[1:0];
        hit_phys_a = set_phys[w*32 +: 32];
      end
      if (hit_b[w]) begin
        hit_way_b = w[1:0];
        hit_phys_b = set_phys[w*32 +: 32];
      end
    end
  end

  always_comb begin
    first_free = 2'd0;
    second_free = 2'd0;
    one_free = |free_ways;
    two_free = 1'b0;
    for (int w = 3; w >= 0; w--) begin
      if (free_ways[w]) begin
        first_free = w[1:0];
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (free_ways[w] & (w[1:0] != first_free)) begin
        second_free = w[1:0];
        two_free = 1'b1;
      end
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      software <= 1'b0;
      restore <= 1'b0;
      stripe_a <= 32'd0;
      stripe_b <= 32'd0;
      way_a <= 2'd0;
      way_b <= 2'd0;
      cooldown <= 3'd0;
      pending_result <= 2'd0;
      pending_reason <= 4'd0;
      take_hot_valid <= 1'b0;
      take_hot_stripe <= 32'd0;
      take_cold_valid <= 1'b0;
      take_cold_stripe <= 32'd0;
      block_hot_valid <= 1'b0;
      block_hot_stripe <= 32'd0;
      block_cold_valid <= 1'b0;
      block_cold_stripe <= 32'd0;
      sw_seen <= 1'b0;
      sw_ack_toggle <= 1'b0;
      sw_result <= 2'd0;
      sw_reason <= 4'd0;
    end else begin
      take_hot_valid <= 1'b0;
      take_cold_valid <= 1'b0;
      block_hot_valid <= 1'b0;
      block_cold_valid <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (ready & sw_pending) begin
            software <= 1'b1;
            restore <= sw_op == 2'b10;
            stripe_a <= sw_stripe_a;
            stripe_b <= sw_stripe_b;
            state <= STATE_CHECK;
          end else if (auto_ready) begin
            software <= 1'b0;
            restore <= 1'b0;
            stripe_a <= cand_hot_stripe;
            stripe_b <= cand_cold_stripe;
            state <= STATE_CHECK;
          end
        end

        // Range, home and slot checks, in the order of the refusal reasons
        STATE_CHECK: begin
          if (software) begin
            if ((sw_op != 2'b01) & (sw_op != 2'b10)) begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= 4'd0;
              state <= STATE_REPLY;
            end else if (~a_in_range | (~restore & ~b_in_range)) begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= REASON_RANGE;
              state <= STATE_REPLY;
            end else if (a_in_slot | (~restore & (b_in_slot | (stripe_a == stripe_b)))) begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= REASON_NOT_HOME;
              state <= STATE_REPLY;
            end else if (~slot_free) begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= REASON_NO_SLOT;
              state <= STATE_REPLY;
            end else begin
              state <= STATE_READ_A;
            end
          end else begin
            // A cold entry outside the range leaves its list, since the
            // walk no longer visits it and no later figure would replace
            // it; a hot entry outside it is marked blocked.
            if (~a_in_range | ~b_in_range) begin
              block_hot_valid <= ~a_in_range;
              block_hot_stripe <= stripe_a;
              take_cold_valid <= ~b_in_range;
              take_cold_stripe <= stripe_b;
              cooldown <= COOLDOWN_CYCLES;
              state <= STATE_COOLDOWN;
            end else if (a_in_slot | b_in_slot | (stripe_a == stripe_b)) begin
              take_hot_valid <= a_in_slot;
              take_hot_stripe <= stripe_a;
              take_cold_valid <= b_in_slot | (stripe_a == stripe_b);
              take_cold_stripe <= stripe_b;
              cooldown <= COOLDOWN_CYCLES;
              state <= STATE_COOLDOWN;
            end else if (stripe_a[2:0] == stripe_b[2:0]) begin
              cooldown <= COOLDOWN_CYCLES;
              state <= STATE_COOLDOWN;
            end else if (~slot_free) begin
              state <= STATE_IDLE;
            end else begin
              state <= STATE_READ_A;
            end
          end
        end

        STATE_READ_A: begin
          if (table_grant) begin
            state <= STATE_WAIT_A;
          end
        end

        STATE_WAIT_A: begin
          if (table_rvalid) begin
            state <= STATE_EVAL_A;
          end
        end

        // Set of A: A's own entry, and for a swap the free ways
        STATE_EVAL_A: begin
          if (restore) begin
            if (|hit_a) begin
              way_a <= hit_way_a;
              stripe_b <= hit_phys_a;
              state <= STATE_READ_B;
            end else begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= REASON_NO_ENTRY;
              state <= STATE_REPLY;
            end
          end else if ((|hit_a) | (same_set & (|hit_b))) begin
            if (software) begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= REASON_NOT_HOME;
              state <= STATE_REPLY;
            end else begin
              take_hot_valid <= |hit_a;
              take_hot_stripe <= stripe_a;
              take_cold_valid <= same_set & (|hit_b);
              take_cold_stripe <= stripe_b;
              cooldown <= COOLDOWN_CYCLES;
              state <= STATE_COOLDOWN;
            end
          end else if (~one_free | (same_set & ~two_free)) begin
            if (software) begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= REASON_NO_WAY;
              state <= STATE_REPLY;
            end else begin
              block_hot_valid <= ~one_free;
              block_hot_stripe <= stripe_a;
              block_cold_valid <= one_free;
              block_cold_stripe <= stripe_b;
              cooldown <= COOLDOWN_CYCLES;
              state <= STATE_COOLDOWN;
            end
          end else begin
            way_a <= first_free;
            way_b <= second_free;
            state <= same_set ? STATE_START : STATE_READ_B;
          end
        end

        STATE_READ_B: begin
          if (table_grant) begin
            state <= STATE_WAIT_B;
          end
        end

        STATE_WAIT_B: begin
          if (table_rvalid) begin
            state <= STATE_EVAL_B;
          end
        end

        // Set of B: for a restore B's entry back to A, for a swap a free way
        STATE_EVAL_B: begin
          if (restore) begin
            if (~b_in_range) begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= REASON_RANGE;
              state <= STATE_REPLY;
            end else if (b_in_slot) begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= REASON_NOT_HOME;
              state <= STATE_REPLY;
            end else if ((|hit_b) & (hit_phys_b == stripe_a)) begin
              way_b <= hit_way_b;
              state <= STATE_START;
            end else begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= REASON_NO_ENTRY;
              state <= STATE_REPLY;
            end
          end else if (|hit_b) begin
            if (software) begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= REASON_NOT_HOME;
              state <= STATE_REPLY;
            end else begin
              take_cold_valid <= 1'b1;
              take_cold_stripe <= stripe_b;
              cooldown <= COOLDOWN_CYCLES;
              state <= STATE_COOLDOWN;
            end
          end else if (~one_free) begin
            if (software) begin
              pending_result <= RESULT_REFUSED;
              pending_reason <= REASON_NO_WAY;
              state <= STATE_REPLY;
            end else begin
              block_cold_valid <= 1'b1;
              block_cold_stripe <= stripe_b;
              cooldown <= COOLDOWN_CYCLES;
              state <= STATE_COOLDOWN;
            end
          end else begin
            way_b <= first_free;
            state <= STATE_START;
          end
        end

        // Both stripes leave both lists, whichever list holds them
        STATE_START: begin
          take_hot_valid <= 1'b1;
          take_hot_stripe <= stripe_a;
          take_cold_valid <= 1'b1;
          take_cold_stripe <= stripe_b;
          pending_result <= RESULT_STARTED;
          pending_reason <= 4'd0;
          state <= STATE_TAKE;
        end

        STATE_TAKE: begin
          take_hot_valid <= 1'b1;
          take_hot_stripe <= stripe_b;
          take_cold_valid <= 1'b1;
          take_cold_stripe <= stripe_a;
          cooldown <= COOLDOWN_CYCLES;
          state <= software ? STATE_REPLY : STATE_COOLDOWN;
        end

        STATE_REPLY: begin
          sw_result <= pending_result;
          sw_reason <= pending_reason;
          sw_ack_toggle <= ~sw_ack_toggle;
          sw_seen <= sw_req_toggle;
          cooldown <= COOLDOWN_CYCLES;
          state <= STATE_COOLDOWN;
        end

        STATE_COOLDOWN: begin
          cooldown <= cooldown - 3'd1;
          if (cooldown == 3'd0) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Slot start
  assign start = state == STATE_START;
  assign start_slot = slot_active[0];
  assign start_restore = restore;
  assign start_stripe_a = stripe_a;
  assign start_stripe_b = stripe_b;
  assign start_way_a = way_a;
  assign start_way_b = way_b;

  // Table reads
  assign table_want = (state == STATE_READ_A) | (state == STATE_READ_B);
  assign table_set = (state == STATE_READ_B) ? stripe_b[7:0] : stripe_a[7:0];

  assign busy = (state != STATE_IDLE) | sw_pending | auto_ready | take_hot_valid | take_cold_valid
                | block_hot_valid | block_cold_valid;

endmodule
