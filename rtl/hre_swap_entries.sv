// Staging entries and the move decision. Each of the 16 entries holds line i
// of one slot: both copies are read into staging, every host write to a copy
// from its read command on marks it dirty, and a dirty copy is read again
// once its response is back. When both copies are staged and clean and the
// request at the ownership stage is not to line i, the line moves by two
// swap writes two and three cycles later, and its line bit flips at the next
// edge. After RECOPY_LIMIT re-reads, a full-line host write may move the line
// by itself (own_force), with one swap write of the partner's copy.
module hre_swap_entries (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  cfg_recopy_limit,
  input  logic [1:0]  slot_line_wanted,
  input  logic [15:0] slot_next_line,
  output logic [1:0]  slot_line_taken,
  output logic [1:0]  slot_staging_empty,
  input  logic        obs_valid,
  input  logic        obs_write,
  input  logic        obs_full,
  input  logic [7:0]  obs_line,
  input  logic [1:0]  obs_on_a,
  input  logic [1:0]  obs_on_b,
  output logic [1:0]  own_force,
  output logic        read_want,
  output logic [3:0]  read_entry,
  output logic        read_side,
  output logic        read_slot,
  output logic [7:0]  read_line,
  input  logic        read_go,
  input  logic        fill_done,
  input  logic [4:0]  fill_index,
  input  logic [3:0]  credits,
  input  logic        schedule_busy,
  input  logic [2:0]  queue_free,
  output logic        move_go,
  output logic [3:0]  move_entry,
  output logic        move_slot,
  output logic [7:0]  move_line,
  output logic [7:0]  force_entry,
  output logic [15:0] force_line,
  input  logic        drain_done,
  input  logic [4:0]  drain_index,
  output logic        recopy,
  output logic        busy
);

  localparam int ENTRIES = 16;

  // Entry state; the side index is 0 for A and 1 for B
  logic [ENTRIES-1:0]      used;
  logic [ENTRIES-1:0]      slot;
  logic [ENTRIES-1:0][7:0] line;
  logic [ENTRIES-1:0]      moving;
  logic [ENTRIES-1:0][1:0] need;
  logic [ENTRIES-1:0][1:0] pending;
  logic [ENTRIES-1:0][1:0] staged;
  logic [ENTRIES-1:0][1:0] dirty;
  logic [ENTRIES-1:0][1:0] copied;
  logic [ENTRIES-1:0][1:0] out;
  logic [ENTRIES-1:0][7:0] recopies;

  // Request one cycle past the ownership stage, now in S3. Writes further on
  // are already in the dirty bits, and a read command decided now reaches
  // the port a cycle later, so this one flop stage covers S3 and E4.
  logic       seen_write;
  logic [1:0] seen_on_a;
  logic [1:0] seen_on_b;
  logic [7:0] seen_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_write <= 1'b0;
      seen_on_a <= 2'b00;
      seen_on_b <= 2'b00;
      seen_line <= 8'd0;
    end else begin
      seen_write <= obs_valid & obs_write;
      seen_on_a <= obs_on_a;
      seen_on_b <= obs_on_b;
      seen_line <= obs_line;
    end
  end

  // Host writes against every entry
  logic [ENTRIES-1:0][1:0] hit;
  logic [ENTRIES-1:0][1:0] dirty_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e][0] = seen_write & seen_on_a[slot[e]] & (seen_line == line[e]);
      hit[e][1] = seen_write & seen_on_b[slot[e]] & (seen_line == line[e]);
      dirty_next[e] = dirty[e] | hit[e];
    end
  end

  // Allocation of a free entry to the next line of a slot
  logic       prefer;
  logic       alloc_go;
  logic       alloc_slot;
  logic [3:0] alloc_entry;
  logic       alloc_found;

  always_comb begin
    alloc_found = 1'b0;
    alloc_entry = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!used[e]) begin
        alloc_found = 1'b1;
        alloc_entry = 4'(e);
      end
    end
    alloc_slot = slot_line_wanted[prefer] ? prefer : ~prefer;
    alloc_go = alloc_found & (|slot_line_wanted);
  end

  assign slot_line_taken[0] = alloc_go & ~alloc_slot;
  assign slot_line_taken[1] = alloc_go & alloc_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer <= 1'b0;
    end else if (alloc_go) begin
      prefer <= ~alloc_slot;
    end
  end

  always_comb begin
    slot_staging_empty = 2'b11;
    for (int e = 0; e < ENTRIES; e++) begin
      if (used[e]) begin
        slot_staging_empty[slot[e]] = 1'b0;
      end
    end
  end

  // Read pick, one cycle ahead. The copy issued in this cycle is left out,
  // and a forced move in the last cycle may have cancelled the pick.
  logic [4:0] read_index;
  logic       read_valid;
  logic       read_again;
  logic       force_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_index <= 5'd0;
      read_slot <= 1'b0;
      read_line <= 8'd0;
      read_again <= 1'b0;
    end else begin
      read_valid <= 1'b0;
      for (int k = 2 * ENTRIES - 1; k >= 0; k--) begin
        if (need[k / 2][k % 2] & ~(read_go & (read_index == 5'(k)))) begin
          read_valid <= 1'b1;
          read_index <= 5'(k);
          read_slot <= slot[k / 2];
          read_line <= line[k / 2];
          read_again <= copied[k / 2][k % 2];
        end
      end
    end
  end

  assign read_want = read_valid & ~force_last;
  assign read_entry = read_index[4:1];
  assign read_side = read_index[0];
  assign recopy = read_go & read_again;

  // Move pick, one cycle ahead, from copies that are staged and clean with
  // this cycle's host write counted
  logic move_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      move_valid <= 1'b0;
      move_entry <= 4'd0;
      move_slot <= 1'b0;
      move_line <= 8'd0;
    end else begin
      move_valid <= 1'b0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (used[e] & ~moving[e] & (&staged[e]) & ~(|dirty_next[e])) begin
          move_valid <= 1'b1;
          move_entry <= 4'(e);
          move_slot <= slot[e];
          move_line <= line[e];
        end
      end
    end
  end

  // Forced move candidates: every line read again often enough whose partner
  // copy is staged and clean, flagged a cycle ahead
  logic [ENTRIES-1:0] force_able;
  logic [ENTRIES-1:0] force_able_a;
  logic [ENTRIES-1:0] force_able_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      force_able <= '0;
      force_able_a <= '0;
      force_able_b <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        force_able_a[e] <= used[e] & ~moving[e] & (recopies[e] >= cfg_recopy_limit) & staged[e][1] & ~dirty_next[e][1];
        force_able_b[e] <= used[e] & ~moving[e] & (recopies[e] >= cfg_recopy_limit) & staged[e][0] & ~dirty_next[e][0];
        force_able[e] <= used[e] & ~moving[e] & (recopies[e] >= cfg_recopy_limit)
                         & ((staged[e][1] & ~dirty_next[e][1]) | (staged[e][0] & ~dirty_next[e][0]));
      end
    end
  end

  // Forced move, decided with the full-line write at the ownership stage.
  // A slot holds each line in one entry at most, so the write's line picks
  // one candidate. A write to the partner copy now in S3 cancels it.
  // Everything but the stripe compare comes from flops, so that own_force is
  // early enough for the remap.
  logic                    room_force;
  logic                    room_move;
  logic [ENTRIES-1:0]      force_match;
  logic [1:0]              force_ready;
  logic [1:0]              force_by_a;
  logic [1:0]              force_by_b;
  logic [1:0]              force_by_a_now;
  logic [1:0]              force_by_b_now;
  logic                    force_go;

  assign room_force = ~schedule_busy & ~force_last & (credits >= 4'd2) & (queue_free != 3'd0);
  assign room_move = ~schedule_busy & ~force_last & (credits >= 4'd3) & (queue_free >= 3'd2);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      force_match[e] = force_able[e] & (line[e] == obs_line);
    end
    for (int s = 0; s < 2; s++) begin
      force_ready[s] = 1'b0;
      force_by_a[s] = 1'b0;
      force_by_b[s] = 1'b0;
      force_entry[s*4 +: 4] = 4'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (force_match[e] & (slot[e] == s[0])) begin
          force_ready[s] = 1'b1;
          force_by_a[s] = force_by_a[s] | force_able_a[e];
          force_by_b[s] = force_by_b[s] | force_able_b[e];
          force_entry[s*4 +: 4] = force_entry[s*4 +: 4] | 4'(e);
        end
      end
      force_ready[s] = force_ready[s] & obs_full & room_force;
      force_line[s*8 +: 8] = obs_line;
      force_by_a_now[s] = force_by_a[s] & ~(seen_write & seen_on_b[s] & (seen_line == obs_line));
      force_by_b_now[s] = force_by_b[s] & ~(seen_write & seen_on_a[s] & (seen_line == obs_line));
      own_force[s] = force_ready[s] & ((obs_on_a[s] & force_by_a_now[s]) | (obs_on_b[s] & force_by_b_now[s]));
    end
  end

  assign force_go = |own_force;

  // Normal move: not while line i is at the ownership stage or a write to
  // it is in S3. A full-line write that might force another line also holds
  // it back for the cycle, so that move_go does not wait for own_force.
  logic move_ready;
  logic line_at_stage;

  assign move_ready = move_valid & room_move & ~(|force_ready)
                      & ~(seen_write & (seen_on_a[move_slot] | seen_on_b[move_slot]) & (seen_line == move_line));
  assign line_at_stage = (obs_on_a[move_slot] | obs_on_b[move_slot]) & (obs_line == move_line);
  assign move_go = move_ready & ~line_at_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      force_last <= 1'b0;
    end else begin
      force_last <= force_go;
    end
  end

  // Entry updates. The decisions arrive late in the cycle, so the bits they
  // set are written as flat sums of decoded terms.
  logic [ENTRIES-1:0]      move_hit;
  logic [ENTRIES-1:0]      force_hit;
  logic [ENTRIES-1:0][1:0] force_out;
  logic [ENTRIES-1:0]      alloc_hit;
  logic [ENTRIES-1:0]      release_hit;
  logic [ENTRIES-1:0][1:0] read_hit;
  logic [ENTRIES-1:0][1:0] fill_hit;
  logic [ENTRIES-1:0][1:0] drain_hit;
  logic [ENTRIES-1:0][1:0] again;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      move_hit[e] = move_go & (move_entry == 4'(e));
      force_hit[e] = 1'b0;
      force_out[e] = 2'b00;
      for (int s = 0; s < 2; s++) begin
        if (force_entry[s*4 +: 4] == 4'(e)) begin
          force_hit[e] = force_hit[e] | own_force[s];
          force_out[e][1] = force_out[e][1] | (own_force[s] & obs_on_a[s]);
          force_out[e][0] = force_out[e][0] | (own_force[s] & obs_on_b[s]);
        end
      end
      alloc_hit[e] = alloc_go & (alloc_entry == 4'(e));
      release_hit[e] = used[e] & moving[e] & ~(|out[e]) & ~(|pending[e]);
      for (int side = 0; side < 2; side++) begin
        read_hit[e][side] = read_go & (read_index == 5'(e * 2 + side));
        fill_hit[e][side] = fill_done & (fill_index == 5'(e * 2 + side));
        drain_hit[e][side] = drain_done & (drain_index == 5'(e * 2 + side));
        again[e][side] = used[e] & ~moving[e] & staged[e][side] & dirty[e][side];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      moving <= '0;
      need <= '0;
      pending <= '0;
      staged <= '0;
      out <= '0;
    end else begin
      used <= (used & ~release_hit) | alloc_hit;
      moving <= (moving & ~release_hit) | move_hit | force_hit;
      for (int e = 0; e < ENTRIES; e++) begin
        for (int side = 0; side < 2; side++) begin
          need[e][side] <= ~force_hit[e] & (alloc_hit[e] | again[e][side] | (need[e][side] & ~read_hit[e][side]));
          pending[e][side] <= read_hit[e][side] | (pending[e][side] & ~fill_hit[e][side]);
          staged[e][side] <= fill_hit[e][side] | (staged[e][side] & ~again[e][side] & ~alloc_hit[e]);
          out[e][side] <= move_hit[e] | force_out[e][side] | (out[e][side] & ~drain_hit[e][side]);
        end
      end
    end
  end

  // Dirty copies, re-read counts and the line of each entry
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      line <= '0;
      dirty <= '0;
      copied <= '0;
      recopies <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_hit[e]) begin
          slot[e] <= alloc_slot;
          line[e] <= slot_next_line[alloc_slot*8 +: 8];
          dirty[e] <= 2'b00;
          copied[e] <= 2'b00;
          recopies[e] <= 8'd0;
        end else begin
          for (int side = 0; side < 2; side++) begin
            if (read_hit[e][side]) begin
              dirty[e][side] <= hit[e][side];
              copied[e][side] <= 1'b1;
            end else begin
              dirty[e][side] <= dirty_next[e][side];
            end
          end
          if (((read_hit[e][0] & copied[e][0]) | (read_hit[e][1] & copied[e][1])) & (recopies[e] != 8'hff)) begin
            recopies[e] <= recopies[e] + 8'd1;
          end
        end
      end
    end
  end

  assign busy = |used;

endmodule
