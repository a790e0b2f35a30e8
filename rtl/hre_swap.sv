// Swap engine. Each of two slots exchanges a hot and a cold stripe, or puts a
// swapped pair back, line by line: line i of both stripes is read into the
// staging buffer, and when no host write has touched it since the reads, both
// copies are written back crosswise on the swap port and the line bit flips
// so that the remap steers later requests to the new places. A slot ends by
// writing both table entries in idle west cycles.
module hre_swap (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
  input  logic         ready,
  output logic         swp_out_cmd_valid,
  output logic [47:0]  swp_out_cmd,
  output logic         swp_out_data_valid,
  output logic [255:0] swp_out_data,
  input  logic         swp_out_credit,
  input  logic         swp_in_cmd_valid,
  input  logic [47:0]  swp_in_cmd,
  input  logic         swp_in_data_valid,
  input  logic [255:0] swp_in_data,
  output logic         swp_in_credit,
  output logic         tbl_swap_req,
  output logic         tbl_swap_write,
  output logic [7:0]   tbl_swap_set,
  output logic [3:0]   tbl_swap_way_we,
  output logic [63:0]  tbl_swap_wdata,
  input  logic         tbl_swap_grant,
  input  logic         tbl_swap_rvalid,
  input  logic [255:0] tbl_rdata,
  output logic [1:0]   own_active,
  output logic [63:0]  own_stripe_a,
  output logic [63:0]  own_stripe_b,
  output logic [511:0] own_lines,
  output logic [1:0]   own_force,
  input  logic         obs_valid,
  input  logic         obs_write,
  input  logic         obs_full,
  input  logic [31:0]  obs_stripe,
  input  logic [7:0]   obs_line,
  input  logic         cand_hot_valid,
  input  logic [31:0]  cand_hot_stripe,
  input  logic         cand_cold_valid,
  input  logic [31:0]  cand_cold_stripe,
  output logic         take_hot_valid,
  output logic [31:0]  take_hot_stripe,
  output logic         take_cold_valid,
  output logic [31:0]  take_cold_stripe,
  output logic         block_hot_valid,
  output logic [31:0]  block_hot_stripe,
  output logic         block_cold_valid,
  output logic [31:0]  block_cold_stripe,
  output logic         unblock_all,
  input  logic         cfg_auto_swap_en,
  input  logic [7:0]   cfg_recopy_limit,
  input  logic [31:0]  cfg_stripe_base,
  input  logic [31:0]  cfg_stripe_limit,
  input  logic         cfg_range_valid,
  input  logic         sw_req_toggle,
  input  logic [1:0]   sw_op,
  input  logic [31:0]  sw_stripe_a,
  input  logic [31:0]  sw_stripe_b,
  output logic         sw_ack_toggle,
  output logic [1:0]   sw_result,
  output logic [3:0]   sw_reason,
  output logic [1:0]   slot_restore,
  output logic [17:0]  slot_moved,
  output logic [31:0]  swap_count,
  output logic [31:0]  recopy_count,
  output logic [10:0]  entry_count,
  output logic         busy
);

  import hre_pkg::*;

  // Slots
  logic [1:0]   slot_active;
  logic [1:0]   slot_is_restore;
  logic [1:0]   slot_reserved;
  logic [63:0]  slot_stripe_a;
  logic [63:0]  slot_stripe_b;
  logic [511:0] slot_lines;
  logic [3:0]   slot_way_a;
  logic [3:0]   slot_way_b;
  logic [1:0]   slot_line_wanted;
  logic [15:0]  slot_next_line;
  logic [1:0]   slot_line_taken;
  logic [1:0]   slot_move_flip;
  logic [1:0]   slot_staging_empty;
  logic [17:0]  slot_moved_lines;
  logic [1:0]   slot_table_want;
  logic [15:0]  slot_table_set;
  logic [7:0]   slot_table_way_we;
  logic [127:0] slot_table_wdata;
  logic [1:0]   slot_table_grant;
  logic [1:0]   slot_done;

  // Start
  logic        start;
  logic        start_slot;
  logic        start_restore;
  logic [31:0] start_stripe_a;
  logic [31:0] start_stripe_b;
  logic [1:0]  start_way_a;
  logic [1:0]  start_way_b;
  logic        start_table_want;
  logic [7:0]  start_table_set;
  logic        start_table_grant;
  logic        start_busy;

  // Staging entries and decisions
  logic        read_want;
  logic [3:0]  read_entry;
  logic        read_side;
  logic        read_slot;
  logic [7:0]  read_line;
  logic        read_go;
  logic        move_go;
  logic [3:0]  move_entry;
  logic        move_slot;
  logic [7:0]  move_line;
  logic        force_go;
  logic [7:0]  force_entry;
  logic [15:0] force_line;
  logic        recopy;
  logic        entries_busy;
  logic [1:0]  obs_on_a;
  logic [1:0]  obs_on_b;

  // Port and staging buffer
  logic [47:0]  read_cmd;
  logic [47:0]  first_cmd;
  logic [47:0]  second_cmd;
  logic [3:0]   credits;
  logic         schedule_busy;
  logic         beat_ready;
  logic         fill_valid;
  logic [4:0]   fill_index;
  logic         fill_beat;
  logic [255:0] fill_data;
  logic         fill_done;
  logic         port_busy;
  logic [2:0]   queue_free;
  logic         drain_done;
  logic [4:0]   drain_index;
  logic         mem_ce;
  logic         mem_we;
  logic [5:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata;
  logic         staging_busy;

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    hre_swap_slot u_slot (
      .clk            (clk),
      .rst            (rst),
      .start          (start & (start_slot == 1'(s))),
      .start_restore  (start_restore),
      .start_stripe_a (start_stripe_a),
      .start_stripe_b (start_stripe_b),
      .start_way_a    (start_way_a),
      .start_way_b    (start_way_b),
      .line_taken     (slot_line_taken[s]),
      .move_flip      (slot_move_flip[s]),
      .move_line      (move_line),
      .force_flip     (own_force[s]),
      .force_line     (force_line[s*8 +: 8]),
      .staging_empty  (slot_staging_empty[s]),
      .table_grant    (slot_table_grant[s]),
      .active         (slot_active[s]),
      .restore        (slot_is_restore[s]),
      .stripe_a       (slot_stripe_a[s*32 +: 32]),
      .stripe_b       (slot_stripe_b[s*32 +: 32]),
      .lines          (slot_lines[s*256 +: 256]),
      .reserved       (slot_reserved[s]),
      .way_a          (slot_way_a[s*2 +: 2]),
      .way_b          (slot_way_b[s*2 +: 2]),
      .line_wanted    (slot_line_wanted[s]),
      .next_line      (slot_next_line[s*8 +: 8]),
      .moved          (slot_moved_lines[s*9 +: 9]),
      .table_want     (slot_table_want[s]),
      .table_set      (slot_table_set[s*8 +: 8]),
      .table_way_we   (slot_table_way_we[s*4 +: 4]),
      .table_wdata    (slot_table_wdata[s*64 +: 64]),
      .done           (slot_done[s])
    );

    assign slot_move_flip[s] = move_go & (move_slot == 1'(s));
  end

  assign own_active = slot_active;
  assign own_stripe_a = slot_stripe_a;
  assign own_stripe_b = slot_stripe_b;
  assign own_lines = slot_lines;
  assign slot_restore = slot_is_restore;
  assign slot_moved = slot_moved_lines;

  hre_swap_start u_start (
    .clk               (clk),
    .rst               (rst),
    .ready             (ready),
    .cfg_auto_swap_en  (cfg_auto_swap_en),
    .cfg_range_valid   (cfg_range_valid),
    .cfg_stripe_base   (cfg_stripe_base),
    .cfg_stripe_limit  (cfg_stripe_limit),
    .cand_hot_valid    (cand_hot_valid),
    .cand_hot_stripe   (cand_hot_stripe),
    .cand_cold_valid   (cand_cold_valid),
    .cand_cold_stripe  (cand_cold_stripe),
    .sw_req_toggle     (sw_req_toggle),
    .sw_op             (sw_op),
    .sw_stripe_a       (sw_stripe_a),
    .sw_stripe_b       (sw_stripe_b),
    .slot_active       (slot_active),
    .slot_reserved     (slot_reserved),
    .slot_stripe_a     (slot_stripe_a),
    .slot_stripe_b     (slot_stripe_b),
    .slot_way_a        (slot_way_a),
    .slot_way_b        (slot_way_b),
    .table_grant       (start_table_grant),
    .table_rvalid      (tbl_swap_rvalid),
    .table_rdata       (tbl_rdata),
    .table_want        (start_table_want),
    .table_set         (start_table_set),
    .start             (start),
    .start_slot        (start_slot),
    .start_restore     (start_restore),
    .start_stripe_a    (start_stripe_a),
    .start_stripe_b    (start_stripe_b),
    .start_way_a       (start_way_a),
    .start_way_b       (start_way_b),
    .take_hot_valid    (take_hot_valid),
    .take_hot_stripe   (take_hot_stripe),
    .take_cold_valid   (take_cold_valid),
    .take_cold_stripe  (take_cold_stripe),
    .block_hot_valid   (block_hot_valid),
    .block_hot_stripe  (block_hot_stripe),
    .block_cold_valid  (block_cold_valid),
    .block_cold_stripe (block_cold_stripe),
    .sw_ack_toggle     (sw_ack_toggle),
    .sw_result         (sw_result),
    .sw_reason         (sw_reason),
    .busy              (start_busy)
  );

  // Table port, one request held until its grant
  localparam logic [1:0] OWNER_START = 2'd0;
  localparam logic [1:0] OWNER_SLOT0 = 2'd1;
  localparam logic [1:0] OWNER_SLOT1 = 2'd2;

  logic [1:0] table_owner;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_swap_req <= 1'b0;
      tbl_swap_write <= 1'b0;
      tbl_swap_set <= 8'd0;
      tbl_swap_way_we <= 4'd0;
      tbl_swap_wdata <= 64'd0;
      table_owner <= OWNER_START;
    end else if (tbl_swap_req) begin
      if (tbl_swap_grant) begin
        tbl_swap_req <= 1'b0;
      end
    end else if (start_table_want) begin
      tbl_swap_req <= 1'b1;
      tbl_swap_write <= 1'b0;
      tbl_swap_set <= start_table_set;
      tbl_swap_way_we <= 4'd0;
      table_owner <= OWNER_START;
    end else if (slot_table_want[0]) begin
      tbl_swap_req <= 1'b1;
      tbl_swap_write <= 1'b1;
      tbl_swap_set <= slot_table_set[7:0];
      tbl_swap_way_we <= slot_table_way_we[3:0];
      tbl_swap_wdata <= slot_table_wdata[63:0];
      table_owner <= OWNER_SLOT0;
    end else if (slot_table_want[1]) begin
      tbl_swap_req <= 1'b1;
      tbl_swap_write <= 1'b1;
      tbl_swap_set <= slot_table_set[15:8];
      tbl_swap_way_we <= slot_table_way_we[7:4];
      tbl_swap_wdata <= slot_table_wdata[127:64];
      table_owner <= OWNER_SLOT1;
    end
  end

  assign start_table_grant = tbl_swap_req & tbl_swap_grant & (table_owner == OWNER_START);
  assign slot_table_grant[0] = tbl_swap_req & tbl_swap_grant & (table_owner == OWNER_SLOT0);
  assign slot_table_grant[1] = tbl_swap_req & tbl_swap_grant & (table_owner == OWNER_SLOT1);

  // Ownership stage against both slots
  for (genvar s = 0; s < 2; s++) begin : gen_observe
    assign obs_on_a[s] = obs_valid & slot_active[s] & (obs_stripe == slot_stripe_a[s*32 +: 32]);
    assign obs_on_b[s] = obs_valid & slot_active[s] & (obs_stripe == slot_stripe_b[s*32 +: 32]);
  end

  hre_swap_entries u_entries (
    .clk                (clk),
    .rst                (rst),
    .cfg_recopy_limit   (cfg_recopy_limit),
    .slot_line_wanted   (slot_line_wanted),
    .slot_next_line     (slot_next_line),
    .slot_line_taken    (slot_line_taken),
    .slot_staging_empty (slot_staging_empty),
    .obs_valid          (obs_valid),
    .obs_write          (obs_write),
    .obs_full           (obs_full),
    .obs_line           (obs_line),
    .obs_on_a           (obs_on_a),
    .obs_on_b           (obs_on_b),
    .own_force          (own_force),
    .read_want          (read_want),
    .read_entry         (read_entry),
    .read_side          (read_side),
    .read_slot          (read_slot),
    .read_line          (read_line),
    .read_go            (read_go),
    .fill_done          (fill_done),
    .fill_index         (fill_index),
    .credits            (credits),
    .schedule_busy      (schedule_busy),
    .queue_free         (queue_free),
    .move_go            (move_go),
    .move_entry         (move_entry),
    .move_slot          (move_slot),
    .move_line          (move_line),
    .force_entry        (force_entry),
    .force_line         (force_line),
    .drain_done         (drain_done),
    .drain_index        (drain_index),
    .recopy             (recopy),
    .busy               (entries_busy)
  );

  // Decided moves, registered before their commands are built. Their
  // writes go out two and three cycles after the decision, so this stage
  // keeps the late decision away from the command and credit logic.
  logic       issue_move;
  logic [3:0] issue_move_entry;
  logic       issue_move_slot;
  logic [7:0] issue_move_line;
  logic       issue_force;
  logic       issue_force_slot;
  logic       issue_force_by_a;
  logic [3:0] issue_force_entry;
  logic [7:0] issue_force_line;

  assign force_go = |own_force;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_move <= 1'b0;
      issue_force <= 1'b0;
    end else begin
      issue_move <= move_go;
      issue_force <= force_go;
    end
  end

  always_ff @(posedge clk) begin
    issue_move_entry <= move_entry;
    issue_move_slot <= move_slot;
    issue_move_line <= move_line;
    issue_force_slot <= own_force[1];
    issue_force_by_a <= |(own_force & obs_on_a);
    issue_force_entry <= own_force[1] ? force_entry[7:4] : force_entry[3:0];
    issue_force_line <= own_force[1] ? force_line[15:8] : force_line[7:0];
  end

  // Swap port commands. A side's line sits at its own stripe during a swap
  // and at the partner's during a restore. A move writes each side's data
  // where the other side's line sits, and a forced move writes the copy
  // that the host did not write.
  logic [63:0] place_a;
  logic [63:0] place_b;
  logic [31:0] read_place;
  logic [31:0] force_place;

  for (genvar s = 0; s < 2; s++) begin : gen_place
    assign place_a[s*32 +: 32] = slot_is_restore[s] ? slot_stripe_b[s*32 +: 32] : slot_stripe_a[s*32 +: 32];
    assign place_b[s*32 +: 32] = slot_is_restore[s] ? slot_stripe_a[s*32 +: 32] : slot_stripe_b[s*32 +: 32];
  end

  assign read_place = read_side ? place_b[read_slot*32 +: 32] : place_a[read_slot*32 +: 32];
  assign force_place = issue_force_by_a ? place_a[issue_force_slot*32 +: 32] : place_b[issue_force_slot*32 +: 32];
  assign read_cmd = {OP_READ, read_slot, read_entry, read_side, read_place, read_line};
  assign second_cmd = {OP_WRITE, issue_move_slot, issue_move_entry, 1'b1, place_a[issue_move_slot*32 +: 32],
                       issue_move_line};

  always_comb begin
    if (issue_force) begin
      first_cmd = {OP_WRITE, issue_force_slot, issue_force_entry, issue_force_by_a, force_place, issue_force_line};
    end else begin
      first_cmd = {OP_WRITE, issue_move_slot, issue_move_entry, 1'b0, place_b[issue_move_slot*32 +: 32],
                   issue_move_line};
    end
  end

  hre_swap_port u_port (
    .clk                (clk),
    .clk_free           (clk_free),
    .rst                (rst),
    .swp_out_cmd_valid  (swp_out_cmd_valid),
    .swp_out_cmd        (swp_out_cmd),
    .swp_out_data_valid (swp_out_data_valid),
    .swp_out_data       (swp_out_data),
    .swp_out_credit     (swp_out_credit),
    .swp_in_cmd_valid   (swp_in_cmd_valid),
    .swp_in_cmd         (swp_in_cmd),
    .swp_in_data_valid  (swp_in_data_valid),
    .swp_in_data        (swp_in_data),
    .swp_in_credit      (swp_in_credit),
    .read_want          (read_want),
    .read_cmd           (read_cmd),
    .read_go            (read_go),
    .issue_move         (issue_move),
    .issue_force        (issue_force),
    .first_cmd          (first_cmd),
    .second_cmd         (second_cmd),
    .credits            (credits),
    .schedule_busy      (schedule_busy),
    .beat_ready         (beat_ready),
    .beat_data          (mem_rdata),
    .fill_valid         (fill_valid),
    .fill_index         (fill_index),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .fill_done          (fill_done),
    .busy               (port_busy)
  );

  hre_swap_staging u_staging_port (
    .clk               (clk),
    .rst               (rst),
    .fill_valid        (fill_valid),
    .fill_index        (fill_index),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .push_first        (issue_move | issue_force),
    .push_first_index  (issue_force ? {issue_force_entry, issue_force_by_a} : {issue_move_entry, 1'b0}),
    .push_second       (issue_move),
    .push_second_index ({issue_move_entry, 1'b1}),
    .queue_free        (queue_free),
    .drain_done        (drain_done),
    .drain_index       (drain_index),
    .mem_ce            (mem_ce),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .beat_ready        (beat_ready),
    .busy              (staging_busy)
  );

  hre_sram_64x256 u_staging (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // Counters
  logic [1:0] swaps_done;
  logic [1:0] restores_done;

  assign swaps_done = slot_done & ~slot_is_restore;
  assign restores_done = slot_done & slot_is_restore;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_count <= 32'd0;
      recopy_count <= 32'd0;
      entry_count <= 11'd0;
      unblock_all <= 1'b0;
    end else begin
      swap_count <= swap_count + {31'd0, slot_done[0]} + {31'd0, slot_done[1]};
      recopy_count <= recopy_count + {31'd0, recopy};
      entry_count <= entry_count + {8'd0, swaps_done[0], 1'b0} + {8'd0, swaps_done[1], 1'b0}
                     - {8'd0, restores_done[0], 1'b0} - {8'd0, restores_done[1], 1'b0};
      unblock_all <= |restores_done;
    end
  end

  assign busy = (|slot_active) | start_busy | entries_busy | port_busy | staging_busy | tbl_swap_req
                | unblock_all;

endmodule
