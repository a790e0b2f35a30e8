// Configuration and status registers on clk_cfg, behind an AXI4-Lite
// slave. Settings leave as plain register outputs, and status from the
// core is read straight across, since both clocks come from one PLL and
// every crossing is a timed single-cycle path. Software commands and
// indirect reads go to the core as toggles, and a command or read stays
// busy until the core flips the matching acknowledge toggle.
module hre_config (
  input  logic         clk,
  input  logic         rst,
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
  output logic [1:0]   axil_rresp,
  output logic         cfg_track_en,
  output logic         cfg_auto_swap_en,
  output logic [19:0]  cfg_epoch_length,
  output logic [15:0]  cfg_hot_threshold,
  output logic [17:0]  cfg_cold_threshold,
  output logic [9:0]   cfg_probe_budget,
  output logic [7:0]   cfg_recopy_limit,
  output logic [31:0]  cfg_stripe_base,
  output logic [31:0]  cfg_stripe_limit,
  output logic         cfg_range_valid,
  output logic         sw_req_toggle,
  output logic [1:0]   sw_op,
  output logic [31:0]  sw_stripe_a,
  output logic [31:0]  sw_stripe_b,
  input  logic         sw_ack_toggle,
  input  logic [1:0]   sw_result,
  input  logic [3:0]   sw_reason,
  output logic         tbl_rd_toggle,
  output logic         lst_rd_toggle,
  output logic [1:0]   rd_space,
  output logic [9:0]   rd_index,
  input  logic         tbl_rd_ack_toggle,
  input  logic [63:0]  tbl_rd_data,
  input  logic         lst_rd_ack_toggle,
  input  logic [31:0]  lst_rd_data0,
  input  logic [31:0]  lst_rd_data1,
  input  logic         ready,
  input  logic         live,
  input  logic [1:0]   own_active,
  input  logic [63:0]  own_stripe_a,
  input  logic [63:0]  own_stripe_b,
  input  logic [1:0]   slot_restore,
  input  logic [17:0]  slot_moved,
  input  logic [31:0]  swap_count,
  input  logic [31:0]  recopy_count,
  input  logic [31:0]  epoch_count,
  input  logic [10:0]  entry_count,
  output logic         busy
);

  import hre_pkg::*;

  localparam logic [1:0] COMMAND_SWAP = 2'b01;
  localparam logic [1:0] COMMAND_RESTORE = 2'b10;

  // AXI4-Lite slave
  logic        write_valid;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic        read_error;
  logic        axi_busy;

  hre_config_axi u_axi (
    .clk           (clk),
    .rst           (rst),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error),
    .busy          (axi_busy)
  );

  // Byte strobes
  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  function automatic logic [31:0] merge(logic [31:0] current);
    return (current & ~strobe_mask) | (write_data & strobe_mask);
  endfunction

  // Write decode
  logic write_control;
  logic write_epoch_length;
  logic write_hot_threshold;
  logic write_cold_threshold;
  logic write_probe_budget;
  logic write_recopy_limit;
  logic write_stripe_base;
  logic write_stripe_limit;
  logic write_swap_a;
  logic write_swap_b;
  logic write_swap_command;
  logic write_read_index;
  logic write_mapped;

  always_comb begin
    write_control = 1'b0;
    write_epoch_length = 1'b0;
    write_hot_threshold = 1'b0;
    write_cold_threshold = 1'b0;
    write_probe_budget = 1'b0;
    write_recopy_limit = 1'b0;
    write_stripe_base = 1'b0;
    write_stripe_limit = 1'b0;
    write_swap_a = 1'b0;
    write_swap_b = 1'b0;
    write_swap_command = 1'b0;
    write_read_index = 1'b0;
    write_mapped = 1'b1;
    case (write_address)
      REG_CONTROL: write_control = 1'b1;
      REG_EPOCH_LENGTH: write_epoch_length = 1'b1;
      REG_HOT_THRESHOLD: write_hot_threshold = 1'b1;
      REG_COLD_THRESHOLD: write_cold_threshold = 1'b1;
      REG_PROBE_BUDGET: write_probe_budget = 1'b1;
      REG_RECOPY_LIMIT: write_recopy_limit = 1'b1;
      REG_STRIPE_BASE: write_stripe_base = 1'b1;
      REG_STRIPE_LIMIT: write_stripe_limit = 1'b1;
      REG_SWAP_A: write_swap_a = 1'b1;
      REG_SWAP_B: write_swap_b = 1'b1;
      REG_SWAP_COMMAND: write_swap_command = 1'b1;
      REG_READ_INDEX: write_read_index = 1'b1;
      // Read-only registers ignore the write and answer OKAY
      REG_ID,
      REG_STATUS,
      REG_SWAP_RESULT,
      REG_SWAP_COUNT,
      REG_RECOPY_COUNT,
      REG_EPOCH_COUNT,
      REG_ENTRY_COUNT,
      REG_READ_DATA0,
      REG_READ_DATA1,
      REG_READ_DATA2,
      REG_SLOT0_A,
      REG_SLOT0_B,
      REG_SLOT0_STATE,
      REG_SLOT1_A,
      REG_SLOT1_B,
      REG_SLOT1_STATE: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  // Settings
  logic [1:0]  control_q;
  logic [19:0] epoch_length_q;
  logic [15:0] hot_threshold_q;
  logic [17:0] cold_threshold_q;
  logic [9:0]  probe_budget_q;
  logic [7:0]  recopy_limit_q;
  logic [31:0] stripe_base_q;
  logic [31:0] stripe_limit_q;
  logic        range_valid_q;
  logic [31:0] swap_a_q;
  logic [31:0] swap_b_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_q <= 2'd0;
      epoch_length_q <= 20'h01000;
      hot_threshold_q <= 16'h0040;
      cold_threshold_q <= 18'h00008;
      probe_budget_q <= 10'h100;
      recopy_limit_q <= 8'h04;
      stripe_base_q <= 32'd0;
      stripe_limit_q <= 32'd0;
      range_valid_q <= 1'b0;
      swap_a_q <= 32'd0;
      swap_b_q <= 32'd0;
    end else if (write_valid) begin
      if (write_control) begin
        control_q <= 2'(merge({30'd0, control_q}));
      end
      if (write_epoch_length) begin
        epoch_length_q <= 20'(merge({12'd0, epoch_length_q}));
      end
      if (write_hot_threshold) begin
        hot_threshold_q <= 16'(merge({16'd0, hot_threshold_q}));
      end
      if (write_cold_threshold) begin
        cold_threshold_q <= 18'(merge({14'd0, cold_threshold_q}));
      end
      if (write_probe_budget) begin
        probe_budget_q <= 10'(merge({22'd0, probe_budget_q}));
      end
      if (write_recopy_limit) begin
        recopy_limit_q <= 8'(merge({24'd0, recopy_limit_q}));
      end
      if (write_stripe_base) begin
        stripe_base_q <= merge(stripe_base_q);
      end
      if (write_stripe_limit) begin
        stripe_limit_q <= merge(stripe_limit_q);
        range_valid_q <= 1'b1;
      end
      if (write_swap_a) begin
        swap_a_q <= merge(swap_a_q);
      end
      if (write_swap_b) begin
        swap_b_q <= merge(swap_b_q);
      end
    end
  end

  // Software commands
  // The operands are copied when the command starts, so that software may
  // load SWAP_A and SWAP_B for the next command while this one runs.
  logic        sw_req_q;
  logic        sw_seen_q;
  logic [1:0]  sw_op_q;
  logic [31:0] sw_stripe_a_q;
  logic [31:0] sw_stripe_b_q;
  logic [7:0]  swap_result_q;
  logic        command_busy;
  logic        command_known;
  logic        command_refused;

  assign command_busy = sw_req_q != sw_seen_q;
  assign command_known = write_strobe[0] & ((write_data[1:0] == COMMAND_SWAP) | (write_data[1:0] == COMMAND_RESTORE));
  assign command_refused = write_swap_command & (command_busy | ~command_known);

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_req_q <= 1'b0;
      sw_seen_q <= 1'b0;
      sw_op_q <= 2'd0;
      sw_stripe_a_q <= 32'd0;
      sw_stripe_b_q <= 32'd0;
      swap_result_q <= 8'd0;
    end else begin
      if (write_valid & write_swap_command & ~command_refused) begin
        sw_req_q <= ~sw_req_q;
        sw_op_q <= write_data[1:0];
        sw_stripe_a_q <= swap_a_q;
        sw_stripe_b_q <= swap_b_q;
      end
      if (sw_ack_toggle != sw_seen_q) begin
        sw_seen_q <= sw_ack_toggle;
        swap_result_q <= {sw_reason, 2'd0, sw_result};
      end
    end
  end

  // Indirect reads
  logic        tbl_req_q;
  logic        tbl_seen_q;
  logic        lst_req_q;
  logic        lst_seen_q;
  logic [1:0]  rd_space_q;
  logic [9:0]  rd_index_q;
  logic [31:0] read_data0_q;
  logic [31:0] read_data1_q;
  logic [11:0] read_data2_q;
  logic [1:0]  written_space;
  logic [9:0]  written_index;
  logic        read_busy;
  logic        read_refused;

  assign written_space = write_strobe[1] ? write_data[13:12] : rd_space_q;
  assign written_index[9:8] = write_strobe[1] ? write_data[9:8] : rd_index_q[9:8];
  assign written_index[7:0] = write_strobe[0] ? write_data[7:0] : rd_index_q[7:0];
  assign read_busy = (tbl_req_q != tbl_seen_q) | (lst_req_q != lst_seen_q);
  assign read_refused = write_read_index & (read_busy | (written_space == 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_req_q <= 1'b0;
      tbl_seen_q <= 1'b0;
      lst_req_q <= 1'b0;
      lst_seen_q <= 1'b0;
      rd_space_q <= 2'd0;
      rd_index_q <= 10'd0;
      read_data0_q <= 32'd0;
      read_data1_q <= 32'd0;
      read_data2_q <= 12'd0;
    end else begin
      if (write_valid & write_read_index & ~read_refused) begin
        rd_space_q <= written_space;
        rd_index_q <= written_index;
        if (written_space == 2'd0) begin
          tbl_req_q <= ~tbl_req_q;
        end else begin
          lst_req_q <= ~lst_req_q;
        end
      end
      if (tbl_rd_ack_toggle != tbl_seen_q) begin
        tbl_seen_q <= tbl_rd_ack_toggle;
        read_data0_q <= tbl_rd_data[31:0];
        read_data1_q <= tbl_rd_data[63:32];
        read_data2_q <= {rd_space_q, rd_index_q};
      end
      if (lst_rd_ack_toggle != lst_seen_q) begin
        lst_seen_q <= lst_rd_ack_toggle;
        read_data0_q <= lst_rd_data0;
        read_data1_q <= lst_rd_data1;
        read_data2_q <= {rd_space_q, rd_index_q};
      end
    end
  end

  assign write_error = ~write_mapped | command_refused | read_refused;

  // Read mux
  logic [31:0] status;

  assign status = {25'd0, read_busy, command_busy, range_valid_q, live, own_active, ready};

  always_comb begin
    read_data = 32'd0;
    read_error = 1'b0;
    case (read_address)
      REG_ID: read_data = ID_VALUE;
      REG_CONTROL: read_data = {30'd0, control_q};
      REG_STATUS: read_data = status;
      REG_EPOCH_LENGTH: read_data = {12'd0, epoch_length_q};
      REG_HOT_THRESHOLD: read_data = {16'd0, hot_threshold_q};
      REG_COLD_THRESHOLD: read_data = {14'd0, cold_threshold_q};
      REG_PROBE_BUDGET: read_data = {22'd0, probe_budget_q};
      REG_RECOPY_LIMIT: read_data = {24'd0, recopy_limit_q};
      REG_STRIPE_BASE: read_data = stripe_base_q;
      REG_STRIPE_LIMIT: read_data = stripe_limit_q;
      REG_SWAP_A: read_data = swap_a_q;
      REG_SWAP_B: read_data = swap_b_q;
      REG_SWAP_COMMAND: read_data = 32'd0;
      REG_SWAP_RESULT: read_data = {24'd0, swap_result_q};
      REG_SWAP_COUNT: read_data = swap_count;
      REG_RECOPY_COUNT: read_data = recopy_count;
      REG_EPOCH_COUNT: read_data = epoch_count;
      REG_ENTRY_COUNT: read_data = {21'd0, entry_count};
      REG_READ_INDEX: read_data = {18'd0, rd_space_q, 2'd0, rd_index_q};
      REG_READ_DATA0: read_data = read_data0_q;
      REG_READ_DATA1: read_data = read_data1_q;
      REG_READ_DATA2: read_data = {18'd0, read_data2_q[11:10], 2'd0, read_data2_q[9:0]};
      REG_SLOT0_A: read_data = own_stripe_a[31:0];
      REG_SLOT0_B: read_data = own_stripe_b[31:0];
      REG_SLOT0_STATE: read_data = {7'd0, slot_moved[8:0], 14'd0, slot_restore[0], own_active[0]};
      REG_SLOT1_A: read_data = own_stripe_a[63:32];
      REG_SLOT1_B: read_data = own_stripe_b[63:32];
      REG_SLOT1_STATE: read_data = {7'd0, slot_moved[17:9], 14'd0, slot_restore[1], own_active[1]};
      default: read_error = 1'b1;
    endcase
  end

  // Outputs
  assign cfg_track_en = control_q[0];
  assign cfg_auto_swap_en = control_q[1];
  assign cfg_epoch_length = epoch_length_q;
  assign cfg_hot_threshold = hot_threshold_q;
  assign cfg_cold_threshold = cold_threshold_q;
  assign cfg_probe_budget = probe_budget_q;
  assign cfg_recopy_limit = recopy_limit_q;
  assign cfg_stripe_base = stripe_base_q;
  assign cfg_stripe_limit = stripe_limit_q;
  assign cfg_range_valid = range_valid_q;
  assign sw_req_toggle = sw_req_q;
  assign sw_op = sw_op_q;
  assign sw_stripe_a = sw_stripe_a_q;
  assign sw_stripe_b = sw_stripe_b_q;
  assign tbl_rd_toggle = tbl_req_q;
  assign lst_rd_toggle = lst_req_q;
  assign rd_space = rd_space_q;
  assign rd_index = rd_index_q;

  // The acknowledge toggles arrive from the core without warning, so the
  // clock stays on for as long as a command or read is outstanding.
  assign busy = axi_busy | command_busy | (sw_ack_toggle != sw_seen_q) | read_busy | (tbl_rd_ack_toggle != tbl_seen_q) | (lst_rd_ack_toggle != lst_seen_q);

endmodule
