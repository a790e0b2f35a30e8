// Hot-stripe reinterleave engine. Requests cross a fixed four-cycle remap
// pipeline west to east; samples of them feed a count-min sketch, whose
// estimates keep sorted hot and cold candidate lists; the swap engine
// exchanges hot and cold stripes through the staging buffer and records
// the result in the override table. Each region runs on its own gated
// branch of the clock trunk.
module hre #(
  parameter int HOT_DEPTH = 32
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         req_valid,
  input  logic [71:0]  req_data,

  output logic         rmp_valid,
  output logic [75:0]  rmp_data,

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

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  // Scan chains are stitched after placement
  assign scan_out = 8'b0;

  // Clock trunk, resets and bring-up sweep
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
  logic       busy_remap;
  logic       busy_sketch;
  logic       busy_lists;
  logic       busy_swap;
  logic       busy_config;

  // Override table access
  logic         tbl_swap_req;
  logic         tbl_swap_write;
  logic [7:0]   tbl_swap_set;
  logic [3:0]   tbl_swap_way_we;
  logic [63:0]  tbl_swap_wdata;
  logic         tbl_swap_grant;
  logic         tbl_swap_rvalid;
  logic [255:0] tbl_rdata;

  // Ownership and observation
  logic [1:0]   own_active;
  logic [63:0]  own_stripe_a;
  logic [63:0]  own_stripe_b;
  logic [511:0] own_lines;
  logic [1:0]   own_force;
  logic         obs_valid;
  logic         obs_write;
  logic         obs_full;
  logic [31:0]  obs_stripe;
  logic [7:0]   obs_line;

  // Samples
  logic         smp_valid;
  logic [1:0]   smp_host;
  logic [31:0]  smp_stripe;
  logic [2:0]   smp_channel;
  logic         smp_hit;
  logic         smp_match;

  // Estimates, probes and epochs
  logic         est_valid;
  logic         est_listable;
  logic [33:0]  est_key;
  logic [15:0]  est_value;
  logic         cold_valid;
  logic [31:0]  cold_stripe;
  logic [17:0]  cold_figure;
  logic         epoch_end;
  logic [31:0]  epoch_count;
  logic         live;

  // Swap candidates and list edits
  logic         cand_hot_valid;
  logic [31:0]  cand_hot_stripe;
  logic         cand_cold_valid;
  logic [31:0]  cand_cold_stripe;
  logic         take_hot_valid;
  logic [31:0]  take_hot_stripe;
  logic         take_cold_valid;
  logic [31:0]  take_cold_stripe;
  logic         block_hot_valid;
  logic [31:0]  block_hot_stripe;
  logic         block_cold_valid;
  logic [31:0]  block_cold_stripe;
  logic         unblock_all;

  // Configuration, held in the clk_cfg domain
  logic         cfg_track_en;
  logic         cfg_auto_swap_en;
  logic [19:0]  cfg_epoch_length;
  logic [15:0]  cfg_hot_threshold;
  logic [17:0]  cfg_cold_threshold;
  logic [9:0]   cfg_probe_budget;
  logic [7:0]   cfg_recopy_limit;
  logic [31:0]  cfg_stripe_base;
  logic [31:0]  cfg_stripe_limit;
  logic         cfg_range_valid;

  // Software commands and indirect reads, toggle handshakes
  logic         sw_req_toggle;
  logic [1:0]   sw_op;
  logic [31:0]  sw_stripe_a;
  logic [31:0]  sw_stripe_b;
  logic         sw_ack_toggle;
  logic [1:0]   sw_result;
  logic [3:0]   sw_reason;
  logic         tbl_rd_toggle;
  logic [9:0]   rd_index;
  logic         tbl_rd_ack_toggle;
  logic [63:0]  tbl_rd_data;
  logic         lst_rd_toggle;
  logic [1:0]   rd_space;
  logic         lst_rd_ack_toggle;
  logic [31:0]  lst_rd_data0;
  logic [31:0]  lst_rd_data1;

  // Status
  logic [1:0]   slot_restore;
  logic [17:0]  slot_moved;
  logic [31:0]  swap_count;
  logic [31:0]  recopy_count;
  logic [10:0]  entry_count;

  // A region that takes pulses or samples from another stays open while
  // the sender is busy, because a pulse into a stopped region is lost.
  logic wake_sketch;
  logic wake_lists;

  // A write that changes STRIPE_BASE or STRIPE_LIMIT marks the cold list
  // stale, and the next probe result empties it, as one of another channel
  // does, whatever entries and block marks the list held. The settings are
  // compared with their copies of the cycle before on the ungated core
  // clock, and the lists' gate opens for the pulse one cycle ahead, since
  // the trunk registers its enables.
  logic [31:0] range_base_seen_q;
  logic [31:0] range_limit_seen_q;
  logic        range_moved;
  logic        cold_renew_q;

  always_ff @(posedge core_clk_free) begin
    range_base_seen_q <= cfg_stripe_base;
    range_limit_seen_q <= cfg_stripe_limit;
  end

  assign range_moved = (cfg_stripe_base != range_base_seen_q) | (cfg_stripe_limit != range_limit_seen_q);

  always_ff @(posedge core_clk_free) begin
    if (rst_core) begin
      cold_renew_q <= 1'b0;
    end else begin
      cold_renew_q <= range_moved;
    end
  end

  assign wake_sketch = busy_sketch | (busy_remap & cfg_track_en);
  assign wake_lists = busy_lists | busy_sketch | busy_swap | range_moved;

  // Swap gate open while a slot is active
  always_ff @(posedge core_clk_free) begin
    if (!rst_core && (|own_active)) begin
      assert (busy_swap);
    end
  end

  hre_trunk u_trunk (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .busy_remap    (busy_remap),
    .busy_sketch   (wake_sketch),
    .busy_lists    (wake_lists),
    .busy_swap     (busy_swap),
    .busy_config   (busy_config),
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

  hre_remap u_remap (
    .clk               (clk_remap),
    .clk_free          (core_clk_free),
    .rst               (rst_core),
    .ready             (ready),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .req_valid         (req_valid),
    .req_data          (req_data),
    .rmp_valid         (rmp_valid),
    .rmp_data          (rmp_data),
    .tbl_swap_req      (tbl_swap_req),
    .tbl_swap_write    (tbl_swap_write),
    .tbl_swap_set      (tbl_swap_set),
    .tbl_swap_way_we   (tbl_swap_way_we),
    .tbl_swap_wdata    (tbl_swap_wdata),
    .tbl_swap_grant    (tbl_swap_grant),
    .tbl_swap_rvalid   (tbl_swap_rvalid),
    .tbl_rdata         (tbl_rdata),
    .tbl_rd_toggle     (tbl_rd_toggle),
    .rd_index          (rd_index),
    .tbl_rd_ack_toggle (tbl_rd_ack_toggle),
    .tbl_rd_data       (tbl_rd_data),
    .own_active        (own_active),
    .own_stripe_a      (own_stripe_a),
    .own_stripe_b      (own_stripe_b),
    .own_lines         (own_lines),
    .own_force         (own_force),
    .obs_valid         (obs_valid),
    .obs_write         (obs_write),
    .obs_full          (obs_full),
    .obs_stripe        (obs_stripe),
    .obs_line          (obs_line),
    .smp_valid         (smp_valid),
    .smp_host          (smp_host),
    .smp_stripe        (smp_stripe),
    .smp_channel       (smp_channel),
    .smp_hit           (smp_hit),
    .smp_match         (smp_match),
    .busy              (busy_remap)
  );

  hre_sketch u_sketch (
    .clk              (clk_sketch),
    .rst              (rst_core),
    .ready            (ready),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .smp_valid        (smp_valid),
    .smp_host         (smp_host),
    .smp_stripe       (smp_stripe),
    .smp_channel      (smp_channel),
    .smp_hit          (smp_hit),
    .smp_match        (smp_match),
    .cfg_track_en     (cfg_track_en),
    .cfg_epoch_length (cfg_epoch_length),
    .cfg_probe_budget (cfg_probe_budget),
    .cfg_stripe_base  (cfg_stripe_base),
    .cfg_stripe_limit (cfg_stripe_limit),
    .cfg_range_valid  (cfg_range_valid),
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
    .busy             (busy_sketch)
  );

  hre_lists #(
    .HOT_DEPTH (HOT_DEPTH)
  ) u_lists (
    .clk                (clk_lists),
    .rst                (rst_core),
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
    .cand_hot_valid     (cand_hot_valid),
    .cand_hot_stripe    (cand_hot_stripe),
    .cand_cold_valid    (cand_cold_valid),
    .cand_cold_stripe   (cand_cold_stripe),
    .take_hot_valid     (take_hot_valid),
    .take_hot_stripe    (take_hot_stripe),
    .take_cold_valid    (take_cold_valid),
    .take_cold_stripe   (take_cold_stripe),
    .block_hot_valid    (block_hot_valid),
    .block_hot_stripe   (block_hot_stripe),
    .block_cold_valid   (block_cold_valid),
    .block_cold_stripe  (block_cold_stripe),
    .unblock_all        (unblock_all),
    .cold_renew         (cold_renew_q),
    .lst_rd_toggle      (lst_rd_toggle),
    .rd_space           (rd_space),
    .rd_index           (rd_index),
    .lst_rd_ack_toggle  (lst_rd_ack_toggle),
    .lst_rd_data0       (lst_rd_data0),
    .lst_rd_data1       (lst_rd_data1),
    .busy               (busy_lists)
  );

  hre_swap u_swap (
    .clk                (clk_swap),
    .clk_free           (core_clk_free),
    .rst                (rst_core),
    .ready              (ready),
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
    .tbl_swap_req       (tbl_swap_req),
    .tbl_swap_write     (tbl_swap_write),
    .tbl_swap_set       (tbl_swap_set),
    .tbl_swap_way_we    (tbl_swap_way_we),
    .tbl_swap_wdata     (tbl_swap_wdata),
    .tbl_swap_grant     (tbl_swap_grant),
    .tbl_swap_rvalid    (tbl_swap_rvalid),
    .tbl_rdata          (tbl_rdata),
    .own_active         (own_active),
    .own_stripe_a       (own_stripe_a),
    .own_stripe_b       (own_stripe_b),
    .own_lines          (own_lines),
    .own_force          (own_force),
    .obs_valid          (obs_valid),
    .obs_write          (obs_write),
    .obs_full           (obs_full),
    .obs_stripe         (obs_stripe),
    .obs_line           (obs_line),
    .cand_hot_valid     (cand_hot_valid),
    .cand_hot_stripe    (cand_hot_stripe),
    .cand_cold_valid    (cand_cold_valid),
    .cand_cold_stripe   (cand_cold_stripe),
    .take_hot_valid     (take_hot_valid),
    .take_hot_stripe    (take_hot_stripe),
    .take_cold_valid    (take_cold_valid),
    .take_cold_stripe   (take_cold_stripe),
    .block_hot_valid    (block_hot_valid),
    .block_hot_stripe   (block_hot_stripe),
    .block_cold_valid   (block_cold_valid),
    .block_cold_stripe  (block_cold_stripe),
    .unblock_all        (unblock_all),
    .cfg_auto_swap_en   (cfg_auto_swap_en),
    .cfg_recopy_limit   (cfg_recopy_limit),
    .cfg_stripe_base    (cfg_stripe_base),
    .cfg_stripe_limit   (cfg_stripe_limit),
    .cfg_range_valid    (cfg_range_valid),
    .sw_req_toggle      (sw_req_toggle),
    .sw_op              (sw_op),
    .sw_stripe_a        (sw_stripe_a),
    .sw_stripe_b        (sw_stripe_b),
    .sw_ack_toggle      (sw_ack_toggle),
    .sw_result          (sw_result),
    .sw_reason          (sw_reason),
    .slot_restore       (slot_restore),
    .slot_moved         (slot_moved),
    .swap_count         (swap_count),
    .recopy_count       (recopy_count),
    .entry_count        (entry_count),
    .busy               (busy_swap)
  );

  hre_config u_config (
    .clk                (clk_config),
    .rst                (rst_cfg),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .cfg_track_en       (cfg_track_en),
    .cfg_auto_swap_en   (cfg_auto_swap_en),
    .cfg_epoch_length   (cfg_epoch_length),
    .cfg_hot_threshold  (cfg_hot_threshold),
    .cfg_cold_threshold (cfg_cold_threshold),
    .cfg_probe_budget   (cfg_probe_budget),
    .cfg_recopy_limit   (cfg_recopy_limit),
    .cfg_stripe_base    (cfg_stripe_base),
    .cfg_stripe_limit   (cfg_stripe_limit),
    .cfg_range_valid    (cfg_range_valid),
    .sw_req_toggle      (sw_req_toggle),
    .sw_op              (sw_op),
    .sw_stripe_a        (sw_stripe_a),
    .sw_stripe_b        (sw_stripe_b),
    .sw_ack_toggle      (sw_ack_toggle),
    .sw_result          (sw_result),
    .sw_reason          (sw_reason),
    .tbl_rd_toggle      (tbl_rd_toggle),
    .lst_rd_toggle      (lst_rd_toggle),
    .rd_space           (rd_space),
    .rd_index           (rd_index),
    .tbl_rd_ack_toggle  (tbl_rd_ack_toggle),
    .tbl_rd_data        (tbl_rd_data),
    .lst_rd_ack_toggle  (lst_rd_ack_toggle),
    .lst_rd_data0       (lst_rd_data0),
    .lst_rd_data1       (lst_rd_data1),
    .ready              (ready),
    .live               (live),
    .own_active         (own_active),
    .own_stripe_a       (own_stripe_a),
    .own_stripe_b       (own_stripe_b),
    .slot_restore       (slot_restore),
    .slot_moved         (slot_moved),
    .swap_count         (swap_count),
    .recopy_count       (recopy_count),
    .epoch_count        (epoch_count),
    .entry_count        (entry_count),
    .busy               (busy_config)
  );

endmodule
