// Unit testbench of the swap engine behind the real clock trunk, with
// behavioral models of the remap pipeline, the override table, the channel
// controllers with their memory, and the candidate lists.
`timescale 1ns / 1ps

module hre_swap_tb;

  import hre_pkg::*;

  // Clocks, edges aligned
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.5;
    forever begin
      clk_cfg = ~clk_cfg;
      #1.0;
    end
  end

  // Trunk
  logic       rst_n = 1'b0;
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

  hre_trunk u_trunk (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .busy_remap    (1'b0),
    .busy_sketch   (1'b0),
    .busy_lists    (1'b0),
    .busy_swap     (busy),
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

  // Unit ports
  logic         swp_out_cmd_valid;
  logic [47:0]  swp_out_cmd;
  logic         swp_out_data_valid;
  logic [255:0] swp_out_data;
  logic         swp_out_credit = 1'b0;
  logic         swp_in_cmd_valid = 1'b0;
  logic [47:0]  swp_in_cmd = '0;
  logic         swp_in_data_valid = 1'b0;
  logic [255:0] swp_in_data = '0;
  logic         swp_in_credit;
  logic         tbl_swap_req;
  logic         tbl_swap_write;
  logic [7:0]   tbl_swap_set;
  logic [3:0]   tbl_swap_way_we;
  logic [63:0]  tbl_swap_wdata;
  logic         tbl_swap_grant;
  logic         tbl_swap_rvalid = 1'b0;
  logic [255:0] tbl_rdata = '0;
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
  logic         cand_hot_valid = 1'b0;
  logic [31:0]  cand_hot_stripe = '0;
  logic         cand_cold_valid = 1'b0;
  logic [31:0]  cand_cold_stripe = '0;
  logic         take_hot_valid;
  logic [31:0]  take_hot_stripe;
  logic         take_cold_valid;
  logic [31:0]  take_cold_stripe;
  logic         block_hot_valid;
  logic [31:0]  block_hot_stripe;
  logic         block_cold_valid;
  logic [31:0]  block_cold_stripe;
  logic         unblock_all;
  logic         cfg_auto_swap_en = 1'b0;
  logic [7:0]   cfg_recopy_limit = 8'd4;
  logic [31:0]  cfg_stripe_base = '0;
  logic [31:0]  cfg_stripe_limit = '0;
  logic         cfg_range_valid = 1'b0;
  logic         sw_req_toggle = 1'b0;
  logic [1:0]   sw_op = '0;
  logic [31:0]  sw_stripe_a = '0;
  logic [31:0]  sw_stripe_b = '0;
  logic         sw_ack_toggle;
  logic [1:0]   sw_result;
  logic [3:0]   sw_reason;
  logic [1:0]   slot_restore;
  logic [17:0]  slot_moved;
  logic [31:0]  swap_count;
  logic [31:0]  recopy_count;
  logic [10:0]  entry_count;

  hre_swap u_dut (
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
    .busy               (busy)
  );

  // Errors
  int    errors = 0;
  string phase = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t [%s] %s", $time, phase, message);
    end
  endfunction

  // Cycle n lies between rising edges n and n+1
  int cycle = 0;

  // ---------------------------------------------------------------------
  // Memory: physical lines and the logical view that host requests expect
  // ---------------------------------------------------------------------
  logic [511:0] memory[logic [39:0]];
  logic [511:0] expected[logic [39:0]];

  function automatic logic [511:0] initial_line(logic [39:0] address);
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[k*32 +: 32] = (address[31:0] * 32'h9E37_79B1) ^ {address[39:32], 24'd0} ^ (k * 32'h85EB_CA6B);
    end
    return value;
  endfunction

  function automatic logic [511:0] memory_line(logic [39:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return initial_line(address);
  endfunction

  function automatic logic [511:0] expected_line(logic [39:0] address);
    if (expected.exists(address)) begin
      return expected[address];
    end
    return initial_line(address);
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[k*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // Override table model
  // ---------------------------------------------------------------------
  logic [63:0] table_entry[256][4];
  logic        grant_roll = 1'b0;
  int          grant_percent = 30;

  initial begin
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        table_entry[s][w] = 64'd0;
      end
    end
  end

  function automatic logic [32:0] table_lookup(logic [31:0] stripe);
    for (int w = 0; w < 4; w++) begin
      if (table_entry[stripe[7:0]][w][63] && table_entry[stripe[7:0]][w][62:39] == stripe[31:8]) begin
        return {1'b1, table_entry[stripe[7:0]][w][38:7]};
      end
    end
    return {1'b0, stripe};
  endfunction

  int dummy_entries = 0;

  function automatic logic [63:0] entry_of(logic [31:0] stripe, logic [31:0] physical);
    dummy_entries++;
    return {1'b1, stripe[31:8], physical, 7'd0};
  endfunction

  // ---------------------------------------------------------------------
  // Remap pipeline model: E0, S1, S2 (ownership stage), S3, E4
  // ---------------------------------------------------------------------
  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic [31:0]  stripe;
    logic [7:0]   line;
    logic [31:0]  physical;
    logic [511:0] data;
    logic [511:0] mask;
  } request_t;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_FULL = 2'd1;
  localparam logic [1:0] KIND_PARTIAL = 2'd2;

  request_t west = '0;
  request_t e0 = '0;
  request_t s1 = '0;
  request_t s2 = '0;
  request_t s3 = '0;
  request_t e4 = '0;

  assign obs_valid = s2.valid;
  assign obs_write = s2.valid & (s2.kind != KIND_READ);
  assign obs_full = s2.valid & (s2.kind == KIND_FULL);
  assign obs_stripe = s2.stripe;
  assign obs_line = s2.line;

  assign tbl_swap_grant = tbl_swap_req & ~e0.valid & grant_roll;

  int forced_requests = 0;
  int grants = 0;

  function automatic logic [31:0] route(request_t request, logic [1:0] force_bits);
    for (int s = 0; s < 2; s++) begin
      if (own_active[s]) begin
        logic [31:0] a;
        logic [31:0] b;
        logic        moved;
        a = own_stripe_a[s*32 +: 32];
        b = own_stripe_b[s*32 +: 32];
        moved = own_lines[s*256 + int'(request.line)] ^ force_bits[s];
        if (request.stripe == a) begin
          return moved ? b : a;
        end
        if (request.stripe == b) begin
          return moved ? a : b;
        end
      end
    end
    return request.physical;
  endfunction

  // ---------------------------------------------------------------------
  // Channel controllers: one issue order for swap commands and host
  // requests, executed in that order after a delay
  // ---------------------------------------------------------------------
  localparam int EXECUTE_DELAY = 20;

  typedef struct packed {
    logic [2:0]   kind;
    logic [39:0]  address;
    logic [39:0]  logical;
    logic [511:0] data;
    logic [511:0] mask;
    logic [5:0]   id;
    logic [31:0]  cycle;
    logic [31:0]  sequence_number;
  } operation_t;

  localparam logic [2:0] OPERATION_HOST_READ = 3'd0;
  localparam logic [2:0] OPERATION_HOST_FULL = 3'd1;
  localparam logic [2:0] OPERATION_HOST_PARTIAL = 3'd2;
  localparam logic [2:0] OPERATION_SWAP_READ = 3'd3;
  localparam logic [2:0] OPERATION_SWAP_WRITE = 3'd4;

  typedef struct packed {
    logic [5:0]   id;
    logic [39:0]  address;
    logic [511:0] data;
    logic [31:0]  ready_cycle;
  } response_t;

  operation_t   operations[$];
  response_t    responses[$];
  logic [255:0] write_beats[int];
  int           writes_seen = 0;
  int           beats_seen = 0;
  int           out_credits_held = OUT_CREDITS;
  int           in_credits_held = IN_CREDITS;
  int           credit_due[int];
  int           credits_owed = 0;
  int           latency_min = 60;
  int           latency_max = 100;
  logic         hold_responses = 1'b0;
  int           release_cycle[logic [39:0]];
  logic         sending_second = 1'b0;
  response_t    sending;
  int           responses_sent = 0;
  int           host_checks = 0;

  // Swap port history per line address
  int           read_commands[logic [39:0]];
  int           last_read_cycle[logic [39:0]];
  int           reads_in_flight[logic [4:0]];
  int           first_write_cycle[logic [39:0]];
  int           write_commands[logic [39:0]];

  function automatic logic [511:0] merge(logic [511:0] old_value, logic [511:0] new_value, logic [511:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  // ---------------------------------------------------------------------
  // Candidate lists model
  // ---------------------------------------------------------------------
  logic [31:0] hot_list[$];
  logic [31:0] cold_list[$];
  logic        hot_blocked[logic [31:0]];
  logic        cold_blocked[logic [31:0]];
  int          hot_blocks = 0;
  int          cold_blocks = 0;
  int          hot_takes = 0;
  int          cold_takes = 0;
  int          unblocks = 0;
  logic [31:0] last_hot_block = '0;
  logic [31:0] last_cold_block = '0;

  // ---------------------------------------------------------------------
  // West traffic
  // ---------------------------------------------------------------------
  request_t    scheduled[int];
  logic [31:0] traffic_stripe[$];
  int          traffic_percent = 0;
  int          write_percent = 40;
  int          full_percent = 50;
  logic        hammer_on = 1'b0;
  logic [31:0] hammer_stripe = '0;
  logic [7:0]  hammer_line = '0;
  int          hammer_period = 12;
  logic [1:0]  hammer_kind = KIND_FULL;
  int          idle_percent = 10;

  function automatic request_t make_request(logic [1:0] kind, logic [31:0] stripe, logic [7:0] line);
    request_t request;
    int       lane;
    request = '0;
    request.valid = 1'b1;
    request.kind = kind;
    request.stripe = stripe;
    request.line = line;
    request.data = random_line();
    if (kind == KIND_FULL) begin
      request.mask = '1;
    end else if (kind == KIND_PARTIAL) begin
      lane = $urandom_range(7);
      request.mask = 512'({64{1'b1}}) << (lane * 64);
    end
    return request;
  endfunction

  function automatic request_t next_west();
    request_t request;
    int       roll;
    request = '0;
    if (scheduled.exists(cycle + 1)) begin
      return scheduled[cycle + 1];
    end
    if ($urandom_range(99) < idle_percent) begin
      return request;
    end
    if (hammer_on && ((cycle + 1) % hammer_period == 0)) begin
      return make_request(hammer_kind, hammer_stripe, hammer_line);
    end
    if (traffic_stripe.size() > 0 && $urandom_range(99) < traffic_percent) begin
      logic [1:0] kind;
      roll = $urandom_range(99);
      if (roll >= write_percent) begin
        kind = KIND_READ;
      end else if ($urandom_range(99) < full_percent) begin
        kind = KIND_FULL;
      end else begin
        kind = KIND_PARTIAL;
      end
      return make_request(kind, traffic_stripe[$urandom_range(traffic_stripe.size() - 1)],
                          8'($urandom_range(255)));
    end
    return request;
  endfunction

  // ---------------------------------------------------------------------
  // Per-cycle models, on the values of the cycle that just ended
  // ---------------------------------------------------------------------
  int force_cycles = 0;
  int busy_gaps = 0;
  int slot_started[2];
  int swap_cycles[$];
  logic [1:0] active_before = 2'b00;

  always @(posedge core_clk_free) begin
    request_t routed;
    logic [32:0] lookup;
    logic [39:0] address;
    operation_t  operation;
    response_t   response;
    int          ready_index[$];
    int          pick;

    // Gate check: the swap gate stays enabled while a slot is active
    if (ready && own_active != 2'b00 && busy !== 1'b1) begin
      busy_gaps++;
      fail("busy low while a slot is active");
    end
    if (!rst_core && $isunknown({busy, swp_out_cmd_valid, swp_out_data_valid, swp_in_credit, tbl_swap_req,
                                 own_active, own_force, take_hot_valid, take_cold_valid, block_hot_valid,
                                 block_cold_valid, unblock_all, sw_ack_toggle})) begin
      fail("control output unknown");
    end
    if (own_force !== 2'b00 && ready) begin
      force_cycles++;
      if (!obs_full) begin
        fail("own_force without a full-line write at the ownership stage");
      end
    end
    if (ready && own_active == 2'b11) begin
      logic [31:0] stripes[4];
      stripes[0] = own_stripe_a[31:0];
      stripes[1] = own_stripe_b[31:0];
      stripes[2] = own_stripe_a[63:32];
      stripes[3] = own_stripe_b[63:32];
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (stripes[i] == stripes[j]) begin
            fail("one stripe in two slots");
          end
        end
      end
    end

    // Swap length, slot start to release
    for (int s = 0; s < 2; s++) begin
      if (own_active[s] && !active_before[s]) begin
        slot_started[s] = cycle;
      end
      if (!own_active[s] && active_before[s]) begin
        swap_cycles.push_back(cycle - slot_started[s]);
      end
    end
    active_before = own_active;

    // Swap port command, first in the issue order of this cycle
    if (swp_out_cmd_valid && ready) begin
      if (out_credits_held == 0) begin
        fail("swap command without a credit");
      end else begin
        out_credits_held--;
      end
      credit_due[cycle + 1 + $urandom_range(7)]++;
      address = swp_out_cmd[39:0];
      operation = '0;
      operation.address = address;
      operation.id = swp_out_cmd[45:40];
      operation.cycle = cycle;
      if (swp_out_cmd[47:46] == OP_READ) begin
        operation.kind = OPERATION_SWAP_READ;
        read_commands[address]++;
        last_read_cycle[address] = cycle;
        if (reads_in_flight.exists(swp_out_cmd[44:40]) && reads_in_flight[swp_out_cmd[44:40]] > 0) begin
          fail($sformatf("read of %h reuses staging entry %0d, side %0d, while its last read is out", address,
                         swp_out_cmd[44:41], swp_out_cmd[40]));
        end
        reads_in_flight[swp_out_cmd[44:40]]++;
      end else if (swp_out_cmd[47:46] == OP_WRITE) begin
        operation.kind = OPERATION_SWAP_WRITE;
        operation.sequence_number = writes_seen;
        writes_seen++;
        write_commands[address]++;
        if (!first_write_cycle.exists(address)) begin
          first_write_cycle[address] = cycle;
        end
      end else begin
        fail($sformatf("swap command with op %b", swp_out_cmd[47:46]));
      end
      operations.push_back(operation);
    end
    if (swp_out_data_valid && ready) begin
      if (beats_seen >= 2 * writes_seen) begin
        fail("data beat ahead of its write command");
      end
      write_beats[beats_seen] = swp_out_data;
      beats_seen++;
    end

    // East port, after the swap command
    if (e4.valid) begin
      operation = '0;
      operation.address = {e4.physical, e4.line};
      operation.logical = {e4.stripe, e4.line};
      operation.data = e4.data;
      operation.mask = e4.mask;
      operation.cycle = cycle;
      operation.kind = (e4.kind == KIND_READ) ? OPERATION_HOST_READ
                     : (e4.kind == KIND_FULL) ? OPERATION_HOST_FULL : OPERATION_HOST_PARTIAL;
      operations.push_back(operation);
    end

    // Execution in issue order
    while (operations.size() > 0 && int'(operations[0].cycle) + EXECUTE_DELAY <= cycle) begin
      operation = operations[0];
      if (operation.kind == OPERATION_SWAP_WRITE) begin
        if (beats_seen < 2 * (int'(operation.sequence_number) + 1)) begin
          break;
        end
        memory[operation.address] = {write_beats[2 * int'(operation.sequence_number) + 1],
                                     write_beats[2 * int'(operation.sequence_number)]};
      end else if (operation.kind == OPERATION_SWAP_READ) begin
        response.id = operation.id;
        response.address = operation.address;
        response.data = memory_line(operation.address);
        response.ready_cycle = cycle + $urandom_range(latency_max, latency_min) - EXECUTE_DELAY;
        responses.push_back(response);
      end else begin
        host_checks++;
        if (operation.kind != OPERATION_HOST_FULL
            && memory_line(operation.address) !== expected_line(operation.logical)) begin
          fail($sformatf("host access to %h at %h sees stale or foreign data", operation.logical,
                         operation.address));
        end
        if (operation.kind != OPERATION_HOST_READ) begin
          memory[operation.address] = merge(memory_line(operation.address), operation.data, operation.mask);
          expected[operation.logical] = merge(expected_line(operation.logical), operation.data,
                                              operation.mask);
        end
      end
      void'(operations.pop_front());
    end

    // Credits back to the unit
    if (credit_due.exists(cycle)) begin
      credits_owed += credit_due[cycle];
      credit_due.delete(cycle);
    end
    if (credits_owed > 0) begin
      swp_out_credit <= 1'b1;
      credits_owed--;
      out_credits_held++;
    end else begin
      swp_out_credit <= 1'b0;
    end

    // Read responses, in any order, within the inbound credits
    if (swp_in_credit && ready) begin
      in_credits_held++;
      if (in_credits_held > IN_CREDITS) begin
        fail("more inbound credits returned than taken");
      end
    end
    if (sending_second) begin
      swp_in_cmd_valid <= 1'b0;
      swp_in_data_valid <= 1'b1;
      swp_in_data <= sending.data[511:256];
      sending_second = 1'b0;
    end else begin
      ready_index.delete();
      for (int i = 0; i < responses.size(); i++) begin
        if (int'(responses[i].ready_cycle) <= cycle
            && (!hold_responses
                || (release_cycle.exists(responses[i].address)
                    && release_cycle[responses[i].address] <= cycle + 1))) begin
          ready_index.push_back(i);
        end
      end
      if (in_credits_held > 0 && ready_index.size() > 0) begin
        pick = ready_index[$urandom_range(ready_index.size() - 1)];
        sending = responses[pick];
        responses.delete(pick);
        reads_in_flight[sending.id[4:0]]--;
        swp_in_cmd_valid <= 1'b1;
        swp_in_cmd <= {OP_DATA, sending.id, sending.address};
        swp_in_data_valid <= 1'b1;
        swp_in_data <= sending.data[255:0];
        sending_second = 1'b1;
        in_credits_held--;
        responses_sent++;
      end else begin
        swp_in_cmd_valid <= 1'b0;
        swp_in_data_valid <= 1'b0;
      end
    end

    // Table model: an access in a free cycle, read data the cycle after
    if (tbl_swap_grant) begin
      grants++;
      if (tbl_swap_write) begin
        for (int w = 0; w < 4; w++) begin
          if (tbl_swap_way_we[w]) begin
            table_entry[tbl_swap_set][w] = tbl_swap_wdata;
          end
        end
        tbl_swap_rvalid <= 1'b0;
      end else begin
        tbl_swap_rvalid <= 1'b1;
        tbl_rdata <= {table_entry[tbl_swap_set][3], table_entry[tbl_swap_set][2],
                      table_entry[tbl_swap_set][1], table_entry[tbl_swap_set][0]};
      end
    end else begin
      tbl_swap_rvalid <= 1'b0;
    end
    grant_roll <= $urandom_range(99) < grant_percent;

    // Pipeline: ownership stage first, on the mapping of this cycle
    if ((own_force[0] | own_force[1]) && ready) begin
      forced_requests++;
    end
    routed = s2;
    routed.physical = route(s2, own_force);
    e4 <= s3;
    s3 <= routed;
    s2 <= s1;
    if (e0.valid) begin
      lookup = table_lookup(e0.stripe);
      s1 <= e0;
      s1.physical <= lookup[31:0];
    end else begin
      s1 <= '0;
    end
    e0 <= west;
    west <= ready ? next_west() : '0;

    // Lists: edits of this cycle, candidates for the next
    if (take_hot_valid && ready) begin
      hot_takes++;
      for (int i = hot_list.size() - 1; i >= 0; i--) begin
        if (hot_list[i] == take_hot_stripe) begin
          hot_list.delete(i);
        end
      end
    end
    if (take_cold_valid && ready) begin
      cold_takes++;
      for (int i = cold_list.size() - 1; i >= 0; i--) begin
        if (cold_list[i] == take_cold_stripe) begin
          cold_list.delete(i);
        end
      end
    end
    if (block_hot_valid && ready) begin
      hot_blocks++;
      last_hot_block = block_hot_stripe;
      hot_blocked[block_hot_stripe] = 1'b1;
    end
    if (block_cold_valid && ready) begin
      cold_blocks++;
      last_cold_block = block_cold_stripe;
      cold_blocked[block_cold_stripe] = 1'b1;
    end
    if (unblock_all && ready) begin
      unblocks++;
      hot_blocked.delete();
      cold_blocked.delete();
    end
    begin
      logic        hot_found;
      logic [31:0] hot;
      logic        cold_found;
      logic [31:0] cold;
      hot_found = 1'b0;
      hot = '0;
      cold_found = 1'b0;
      cold = '0;
      foreach (hot_list[i]) begin
        if (!hot_found && !hot_blocked.exists(hot_list[i])) begin
          hot_found = 1'b1;
          hot = hot_list[i];
        end
      end
      foreach (cold_list[i]) begin
        if (!cold_found && !cold_blocked.exists(cold_list[i]) && cold_list[i][2:0] != hot[2:0]) begin
          cold_found = 1'b1;
          cold = cold_list[i];
        end
      end
      cand_hot_valid <= hot_found;
      cand_hot_stripe <= hot;
      cand_cold_valid <= cold_found;
      cand_cold_stripe <= cold;
    end

    cycle++;
  end

  // ---------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk_free);
  endtask

  task automatic software(input logic [1:0] op, input logic [31:0] a, input logic [31:0] b,
                          output logic [1:0] result, output logic [3:0] reason);
    int waited;
    @(posedge core_clk_free);
    sw_op <= op;
    sw_stripe_a <= a;
    sw_stripe_b <= b;
    sw_req_toggle <= ~sw_req_toggle;
    @(posedge core_clk_free);
    waited = 0;
    while (sw_ack_toggle !== sw_req_toggle && waited < 5000) begin
      @(posedge core_clk_free);
      waited++;
    end
    if (waited >= 5000) begin
      fail("software command not answered");
    end
    result = sw_result;
    reason = sw_reason;
  endtask

  task automatic expect_command(input logic [1:0] op, input logic [31:0] a, input logic [31:0] b,
                                input logic [1:0] want_result, input logic [3:0] want_reason, input string what);
    logic [1:0] result;
    logic [3:0] reason;
    software(op, a, b, result, reason);
    if (result !== want_result || (want_result == 2'd2 && reason !== want_reason)) begin
      fail($sformatf("%s: result %0d reason %0d, expected %0d reason %0d", what, result, reason,
                     want_result, want_reason));
    end else begin
      $display("  %s: result %0d reason %0d", what, result, reason);
    end
  endtask

  task automatic wait_swaps(int target, int limit);
    int waited;
    waited = 0;
    while (swap_count < target && waited < limit) begin
      @(posedge core_clk_free);
      waited++;
    end
    if (swap_count < target) begin
      fail($sformatf("swap count %0d after %0d cycles, expected %0d", swap_count, limit, target));
    end
  endtask

  // Stop traffic, let the controllers drain, and compare every line of the
  // given stripes at the place the mapping gives with the expected data.
  task automatic check_memory(logic [31:0] stripes[$]);
    int waited;
    request_t probe;
    int mismatches;
    traffic_percent = 0;
    hammer_on = 1'b0;
    wait_cycles(10);
    waited = 0;
    while ((operations.size() > 0 || responses.size() > 0) && waited < 20000) begin
      @(posedge core_clk_free);
      waited++;
    end
    wait_cycles(40);
    mismatches = 0;
    foreach (stripes[k]) begin
      for (int line = 0; line < 256; line++) begin
        logic [32:0] lookup;
        lookup = table_lookup(stripes[k]);
        probe = '0;
        probe.stripe = stripes[k];
        probe.line = 8'(line);
        probe.physical = lookup[31:0];
        if (memory_line({route(probe, 2'b00), 8'(line)}) !== expected_line({stripes[k], 8'(line)})) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("stripe %h line %0d wrong at place %h", stripes[k], line, route(probe, 2'b00)));
          end
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d lines wrong", mismatches));
    end else begin
      $display("  memory check of %0d stripes passed", stripes.size());
    end
  endtask

  task automatic check_table();
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        for (int v = w + 1; v < 4; v++) begin
          if (table_entry[s][w][63] && table_entry[s][v][63]
              && table_entry[s][w][62:39] == table_entry[s][v][62:39]) begin
            fail($sformatf("set %0d holds two valid ways of one tag", s));
          end
        end
      end
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while ((own_active != 2'b00 || busy) && waited < 20000) begin
      @(posedge core_clk_free);
      waited++;
    end
  endtask

  // ---------------------------------------------------------------------
  // Directed offsets around a move (writes and reads to line i of A or B)
  // ---------------------------------------------------------------------
  int move_delay = -1;
  int read_delay = -1;

  function automatic string around(int offset);
    if (offset < 0) begin
      return $sformatf("f-%0d", -offset);
    end
    return $sformatf("f+%0d", offset);
  endfunction

  function automatic logic moved_line(logic [31:0] a, logic [31:0] b, int line);
    return first_write_cycle.exists({a, 8'(line)}) || first_write_cycle.exists({b, 8'(line)});
  endfunction

  function automatic int move_cycle(logic [31:0] a, logic [31:0] b, int line);
    int first;
    first = 1 << 30;
    if (first_write_cycle.exists({a, 8'(line)})) begin
      first = first_write_cycle[{a, 8'(line)}];
    end
    if (first_write_cycle.exists({b, 8'(line)}) && first_write_cycle[{b, 8'(line)}] < first) begin
      first = first_write_cycle[{b, 8'(line)}];
    end
    return first;
  endfunction

  // A line of the pair whose two read responses wait in the held pool
  task automatic find_line(input logic [31:0] a, input logic [31:0] b, output int line);
    int waited;
    line = -1;
    waited = 0;
    while (line < 0 && waited < 5000) begin
      for (int l = 0; l < 256 && line < 0; l++) begin
        int count;
        count = 0;
        if (!moved_line(a, b, l)) begin
          foreach (responses[i]) begin
            if ((responses[i].address == {a, 8'(l)} || responses[i].address == {b, 8'(l)})
                && int'(responses[i].ready_cycle) <= cycle) begin
              count++;
            end
          end
        end
        if (count == 2) begin
          line = l;
        end
      end
      if (line < 0) begin
        @(posedge core_clk_free);
        waited++;
      end
    end
    if (line < 0) begin
      fail("no staged line pair for a directed trial");
    end
  endtask

  task automatic wait_moved(input logic [31:0] a, input logic [31:0] b, input int line);
    int waited;
    waited = 0;
    while (!moved_line(a, b, line) && waited < 3000) begin
      @(posedge core_clk_free);
      waited++;
    end
    if (!moved_line(a, b, line)) begin
      fail($sformatf("line %0d never moved", line));
    end
  endtask

  // Both responses of a line go out back to back from release_at, so the
  // move decision would fall at a fixed cycle f - 2. Up to two host
  // requests are placed at offsets from f on the east port (kind -1: none).
  task automatic move_trial(input logic [31:0] a, input logic [31:0] b,
                            input int kind, input logic on_b, input int offset,
                            input int first_kind, input logic first_on_b, input int first_offset,
                            output logic recopied, output int shift, output logic forced);
    int line;
    int release_at;
    int predicted;
    int reads_before;
    int forces_before;
    find_line(a, b, line);
    recopied = 1'b0;
    shift = 0;
    forced = 1'b0;
    if (line < 0) begin
      return;
    end
    reads_before = read_commands[{a, 8'(line)}] + read_commands[{b, 8'(line)}];
    forces_before = forced_requests;
    release_at = cycle + 40;
    release_cycle[{a, 8'(line)}] = release_at;
    release_cycle[{b, 8'(line)}] = release_at;
    predicted = release_at + move_delay;
    if (first_kind >= 0) begin
      scheduled[predicted + first_offset - 5] = make_request(first_kind[1:0], first_on_b ? b : a, 8'(line));
    end
    if (kind >= 0) begin
      scheduled[predicted + offset - 5] = make_request(kind[1:0], on_b ? b : a, 8'(line));
    end
    wait_moved(a, b, line);
    recopied = (read_commands[{a, 8'(line)}] + read_commands[{b, 8'(line)}]) != reads_before;
    shift = move_cycle(a, b, line) - predicted;
    forced = forced_requests != forces_before;
    if (move_delay < 0) begin
      move_delay = move_cycle(a, b, line) - release_at;
    end
  endtask

  // Writes around a read command: side X of a line is made dirty while its
  // response waits, so its second read goes out at a fixed cycle r after
  // the release. A second write to X is placed at an offset from r.
  task automatic read_trial(input logic [31:0] a, input logic [31:0] b, input logic on_b, input int offset,
                            output int reads);
    int          line;
    int          release_at;
    int          predicted;
    int          reads_before;
    logic [39:0] address;
    logic [39:0] partner;
    int          waited;
    find_line(a, b, line);
    reads = 0;
    if (line < 0) begin
      return;
    end
    address = {on_b ? b : a, 8'(line)};
    partner = {on_b ? a : b, 8'(line)};
    reads_before = read_commands[address];
    scheduled[cycle + 2] = make_request(KIND_PARTIAL, address[39:8], 8'(line));
    release_at = cycle + 40;
    release_cycle[address] = release_at;
    release_cycle[partner] = release_at + 12;
    predicted = release_at + read_delay;
    if (read_delay >= 0) begin
      scheduled[predicted + offset - 5] = make_request(KIND_PARTIAL, address[39:8], 8'(line));
    end
    waited = 0;
    while (read_commands[address] == reads_before && waited < 3000) begin
      @(posedge core_clk_free);
      waited++;
    end
    if (read_delay < 0) begin
      read_delay = last_read_cycle[address] - release_at;
    end
    wait_moved(a, b, line);
    reads = read_commands[address] - reads_before;
  endtask
  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------
  logic [31:0] stripe_list[$];

  initial begin
    int   seed;
    logic recopied;
    int   shift;
    int   base_swaps;
    int   recopies_before;
    int   reads;
    logic forced;
    logic [1:0] result;
    logic [3:0] reason;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    rst_n = 1'b0;
    repeat (10) @(posedge clk_core);
    rst_n <= 1'b1;
    while (!ready) begin
      @(posedge core_clk_free);
    end
    wait_cycles(5);

    // Installed range
    phase = "range";
    expect_command(2'b01, 32'h0000_1000, 32'h0000_2001, 2'd2, 4'd1, "swap before the range is set");
    cfg_stripe_base <= 32'h0000_1000;
    cfg_stripe_limit <= 32'h0000_8fff;
    cfg_range_valid <= 1'b1;
    wait_cycles(2);
    expect_command(2'b01, 32'h0000_0fff, 32'h0000_2001, 2'd2, 4'd1, "swap of a stripe below the range");
    expect_command(2'b01, 32'h0000_1000, 32'h0000_9000, 2'd2, 4'd1, "swap of a stripe above the range");
    expect_command(2'b01, 32'h0000_1234, 32'h0000_1234, 2'd2, 4'd2, "swap of a stripe with itself");
    expect_command(2'b10, 32'h0000_1234, 32'h0, 2'd2, 4'd5, "restore of a stripe without entry");

    // Swap under random traffic, then a check of every line
    phase = "swap under traffic";
    traffic_stripe = '{32'h0000_1010, 32'h0000_2021, 32'h0000_3333};
    traffic_percent = 70;
    write_percent = 45;
    expect_command(2'b01, 32'h0000_1010, 32'h0000_2021, 2'd1, 4'd0, "swap 1010 with 2021");
    expect_command(2'b01, 32'h0000_1010, 32'h0000_3333, 2'd2, 4'd2, "swap of a stripe in a slot");
    wait_swaps(1, 12000);
    stripe_list = '{32'h0000_1010, 32'h0000_2021, 32'h0000_3333};
    check_memory(stripe_list);
    check_table();
    if (entry_count !== 11'd2) begin
      fail($sformatf("entry count %0d after one swap", entry_count));
    end
    $display("  swap took until cycle %0d, %0d recopies, %0d host accesses checked", cycle, recopy_count,
             host_checks);
    expect_command(2'b01, 32'h0000_1010, 32'h0000_3333, 2'd2, 4'd2, "swap of a stripe in the table");
    expect_command(2'b01, 32'h0000_3333, 32'h0000_2021, 2'd2, 4'd2, "swap with a partner in the table");

    // Restore under traffic
    phase = "restore under traffic";
    traffic_percent = 70;
    expect_command(2'b10, 32'h0000_2021, 32'h0, 2'd1, 4'd0, "restore 2021 (partner 1010)");
    wait_swaps(2, 12000);
    check_memory(stripe_list);
    check_table();
    if (entry_count !== 11'd0 || table_lookup(32'h0000_1010) >> 32 || table_lookup(32'h0000_2021) >> 32) begin
      fail("entries left after the restore");
    end
    if (unblocks != 1) begin
      fail($sformatf("%0d unblock pulses after one restore", unblocks));
    end

    // Host accesses at every offset around a move and around a read command
    phase = "offsets around a move";
    cfg_recopy_limit <= 8'd255;
    hold_responses = 1'b1;
    base_swaps = swap_count;
    expect_command(2'b01, 32'h0000_4040, 32'h0000_5151, 2'd1, 4'd0, "swap 4040 with 5151");
    move_trial(32'h0000_4040, 32'h0000_5151, -1, 1'b0, 0, -1, 1'b0, 0, recopied, shift, forced);
    $display("  calibration: first write %0d cycles after the responses start", move_delay);
    for (int side = 0; side < 2; side++) begin
      for (int offset = -8; offset <= 2; offset++) begin
        move_trial(32'h0000_4040, 32'h0000_5151, int'(KIND_PARTIAL), side[0], offset, -1, 1'b0, 0,
                   recopied, shift, forced);
        $display("  write to %s[i] at %s: %s, move at %s", side ? "B" : "A", around(offset),
                 recopied ? "recopied" : "moved", around(shift));
        if (recopied !== (offset <= 0) || (offset > 0 && shift != 0)) begin
          fail($sformatf("write to side %0d at %s: recopy %0b", side, around(offset), recopied));
        end
      end
      for (int offset = -1; offset <= 3; offset++) begin
        move_trial(32'h0000_4040, 32'h0000_5151, int'(KIND_READ), side[0], offset, -1, 1'b0, 0,
                   recopied, shift, forced);
        $display("  read of %s[i] at %s: %s, move at %s", side ? "B" : "A", around(offset),
                 recopied ? "recopied" : "moved", around(shift));
        if (recopied || shift != ((offset == 0) ? 1 : 0)) begin
          fail($sformatf("read of side %0d at %s: recopy %0b shift %0d", side, around(offset), recopied, shift));
        end
      end
    end

    phase = "offsets around a read command";
    read_trial(32'h0000_4040, 32'h0000_5151, 1'b0, 0, reads);
    $display("  calibration: second read %0d cycles after the response starts", read_delay);
    for (int side = 0; side < 2; side++) begin
      for (int offset = -8; offset <= 2; offset++) begin
        read_trial(32'h0000_4040, 32'h0000_5151, side[0], offset, reads);
        $display("  write to %s[i] at r%s%0d: %0d reads again", side ? "B" : "A", offset < 0 ? "-" : "+",
                 offset < 0 ? -offset : offset, reads);
        if (reads != ((offset >= 0) ? 2 : 1)) begin
          fail($sformatf("write to side %0d at read %0d: %0d reads again", side, offset, reads));
        end
      end
    end

    // Forced moves, with every line allowed to force
    phase = "forced move";
    cfg_recopy_limit <= 8'd0;
    wait_cycles(2);
    move_trial(32'h0000_4040, 32'h0000_5151, int'(KIND_FULL), 1'b0, 0, -1, 1'b0, 0, recopied, shift, forced);
    $display("  full write to A[i] at f+0: forced %0b, recopied %0b", forced, recopied);
    if (!forced || recopied || shift != 0) begin
      fail("full write to A[i] at the move did not force it");
    end
    move_trial(32'h0000_4040, 32'h0000_5151, int'(KIND_FULL), 1'b1, 0, -1, 1'b0, 0, recopied, shift, forced);
    $display("  full write to B[i] at f+0: forced %0b, recopied %0b", forced, recopied);
    if (!forced || recopied || shift != 0) begin
      fail("full write to B[i] at the move did not force it");
    end
    move_trial(32'h0000_4040, 32'h0000_5151, int'(KIND_PARTIAL), 1'b0, 0, -1, 1'b0, 0, recopied, shift, forced);
    $display("  partial write to A[i] at f+0: forced %0b, recopied %0b", forced, recopied);
    if (forced || !recopied) begin
      fail("partial write forced a move");
    end
    for (int gap = 1; gap <= 4; gap++) begin
      move_trial(32'h0000_4040, 32'h0000_5151, int'(KIND_FULL), 1'b0, 0, int'(KIND_PARTIAL), 1'b1, -gap,
                 recopied, shift, forced);
      $display("  write to B[i] at f-%0d, full write to A[i] at f+0: forced %0b, recopied %0b", gap,
               forced, recopied);
      if (forced || !recopied) begin
        fail($sformatf("forced move with a partner written %0d cycles earlier", gap));
      end
    end
    // The forcing side's own read is in flight and comes back after the move
    move_trial(32'h0000_4040, 32'h0000_5151, int'(KIND_FULL), 1'b0, 12, int'(KIND_PARTIAL), 1'b0, -30,
               recopied, shift, forced);
    $display("  full write to A[i] with A's second read in flight: forced %0b, recopied %0b", forced, recopied);
    if (!forced || !recopied) begin
      fail("no forced move with the forcing side's read in flight");
    end
    hold_responses = 1'b0;
    wait_swaps(base_swaps + 1, 12000);
    stripe_list = '{32'h0000_4040, 32'h0000_5151};
    check_memory(stripe_list);

    // A line written faster than the read round trip
    phase = "hammered line";
    cfg_recopy_limit <= 8'd4;
    base_swaps = swap_count;
    recopies_before = recopy_count;
    forced_requests = 0;
    hammer_stripe = 32'h0000_6060;
    hammer_line = 8'd5;
    hammer_period = 12;
    hammer_on = 1'b1;
    traffic_stripe = '{32'h0000_6060, 32'h0000_7171};
    traffic_percent = 30;
    expect_command(2'b01, 32'h0000_6060, 32'h0000_7171, 2'd1, 4'd0, "swap 6060 with 7171");
    wait_swaps(base_swaps + 1, 20000);
    stripe_list = '{32'h0000_6060, 32'h0000_7171};
    check_memory(stripe_list);
    $display("  %0d recopies, %0d forced moves", recopy_count - recopies_before, forced_requests);
    if (forced_requests == 0) begin
      fail("the hammered line never moved by a full-line write");
    end
    // The same in a restore, where the forced request goes home
    base_swaps = swap_count;
    forced_requests = 0;
    hammer_on = 1'b1;
    traffic_percent = 30;
    expect_command(2'b10, 32'h0000_6060, 32'h0, 2'd1, 4'd0, "restore 6060");
    wait_swaps(base_swaps + 1, 20000);
    check_memory(stripe_list);
    $display("  restore: %0d forced moves", forced_requests);
    if (forced_requests == 0) begin
      fail("the hammered line of the restore never moved by a full-line write");
    end

    // Full-line writes to one line in every cycle but the idle ones: only
    // the forced move can take that line, after exactly RECOPY_LIMIT re-reads
    phase = "write storm";
    wait_idle();
    base_swaps = swap_count;
    recopies_before = recopy_count;
    forced_requests = 0;
    traffic_percent = 0;
    hammer_stripe = 32'h0000_6161;
    hammer_line = 8'd9;
    hammer_period = 1;
    hammer_on = 1'b1;
    expect_command(2'b01, 32'h0000_6161, 32'h0000_7272, 2'd1, 4'd0, "swap 6161 with 7272");
    wait_swaps(base_swaps + 1, 20000);
    stripe_list = '{32'h0000_6161, 32'h0000_7272};
    check_memory(stripe_list);
    $display("  %0d recopies, %0d reads of the stormed line, %0d forced moves", recopy_count - recopies_before,
             read_commands[{32'h0000_6161, 8'd9}], forced_requests);
    if (recopy_count - recopies_before != 4 || read_commands[{32'h0000_6161, 8'd9}] != 5 || forced_requests != 1) begin
      fail("the stormed line did not move after exactly RECOPY_LIMIT re-reads");
    end

    // Partial writes never force a move; full writes then do
    phase = "partial writes";
    wait_idle();
    base_swaps = swap_count;
    forced_requests = 0;
    hammer_stripe = 32'h0000_6262;
    hammer_line = 8'd3;
    hammer_period = 12;
    hammer_kind = KIND_PARTIAL;
    hammer_on = 1'b1;
    expect_command(2'b01, 32'h0000_6262, 32'h0000_7373, 2'd1, 4'd0, "swap 6262 with 7373");
    wait_cycles(3000);
    if (forced_requests != 0 || swap_count != base_swaps || own_lines[3] !== 1'b0) begin
      fail("a partial write moved the hammered line");
    end
    hammer_kind = KIND_FULL;
    wait_swaps(base_swaps + 1, 20000);
    stripe_list = '{32'h0000_6262, 32'h0000_7373};
    check_memory(stripe_list);
    $display("  %0d forced moves after partial writes gave none", forced_requests);
    if (forced_requests != 1) begin
      fail("full writes did not force the line that partial writes held back");
    end

    // Reads of every line while the closing table writes take idle cycles
    // at different positions
    phase = "end of a swap under reads";
    wait_idle();
    traffic_stripe = '{32'h0000_6363, 32'h0000_7474};
    traffic_percent = 90;
    write_percent = 10;
    for (int round = 0; round < 3; round++) begin
      grant_percent = (round == 0) ? 100 : (round == 1) ? 30 : 5;
      base_swaps = swap_count;
      expect_command(2'b01, 32'h0000_6363, 32'h0000_7474, 2'd1, 4'd0, "swap 6363 with 7474");
      wait_swaps(base_swaps + 1, 20000);
      expect_command(2'b10, 32'h0000_7474, 32'h0, 2'd1, 4'd0, "restore 7474");
      wait_swaps(base_swaps + 2, 20000);
    end
    stripe_list = '{32'h0000_6363, 32'h0000_7474};
    check_memory(stripe_list);
    grant_percent = 30;
    write_percent = 40;

    // Way reservations: two slots in one set, and a third swap that can
    // only count on a reserved way
    phase = "way reservations";
    wait_idle();
    table_entry[8'h37][0] = entry_of(32'h0000_7737, 32'h0000_7837);
    table_entry[8'h37][1] = entry_of(32'h0000_7837, 32'h0000_7737);
    base_swaps = swap_count;
    traffic_stripe = '{32'h0000_1137, 32'h0000_1244, 32'h0000_1337, 32'h0000_1455};
    traffic_percent = 50;
    expect_command(2'b01, 32'h0000_1137, 32'h0000_1244, 2'd1, 4'd0, "swap 1137 with 1244 (set 37)");
    expect_command(2'b01, 32'h0000_1337, 32'h0000_1455, 2'd1, 4'd0, "swap 1337 with 1455 (set 37)");
    expect_command(2'b01, 32'h0000_1537, 32'h0000_1666, 2'd2, 4'd3, "third swap with both slots busy");
    wait_swaps(base_swaps + 2, 20000);
    stripe_list = '{32'h0000_1137, 32'h0000_1244, 32'h0000_1337, 32'h0000_1455};
    check_memory(stripe_list);
    check_table();
    wait_idle();
    table_entry[8'h48][0] = entry_of(32'h0000_7748, 32'h0000_7848);
    table_entry[8'h48][1] = entry_of(32'h0000_7848, 32'h0000_7748);
    table_entry[8'h48][2] = entry_of(32'h0000_7948, 32'h0000_7a01);
    grant_percent = 2;
    expect_command(2'b01, 32'h0000_2148, 32'h0000_2255, 2'd1, 4'd0, "swap 2148 with 2255 (set 48)");
    expect_command(2'b01, 32'h0000_2348, 32'h0000_2466, 2'd2, 4'd4, "swap into the reserved way of set 48");
    grant_percent = 30;
    wait_idle();
    table_entry[8'h59][0] = entry_of(32'h0000_7759, 32'h0000_7859);
    table_entry[8'h59][1] = entry_of(32'h0000_7859, 32'h0000_7759);
    table_entry[8'h59][2] = entry_of(32'h0000_7959, 32'h0000_7a02);
    expect_command(2'b01, 32'h0000_3159, 32'h0000_3259, 2'd2, 4'd4, "swap within a set with one free way");
    table_entry[8'h59][2] = 64'd0;
    dummy_entries--;
    base_swaps = swap_count;
    expect_command(2'b01, 32'h0000_3159, 32'h0000_3259, 2'd1, 4'd0, "swap within a set with two free ways");
    wait_swaps(base_swaps + 1, 20000);
    stripe_list = '{32'h0000_2148, 32'h0000_2255, 32'h0000_3159, 32'h0000_3259};
    check_memory(stripe_list);
    check_table();

    // Automatic swaps: a hot stripe in a full set, a cold stripe in a full
    // set, a candidate already in the table, and a candidate out of range
    phase = "automatic start";
    wait_idle();
    for (int w = 0; w < 4; w++) begin
      table_entry[8'h6a][w] = entry_of({24'h0000_80 + 24'(w), 8'h6a}, 32'h0000_7a00 + 32'(w));
      table_entry[8'h7b][w] = entry_of({24'h0000_90 + 24'(w), 8'h7b}, 32'h0000_7b00 + 32'(w));
    end
    hot_list = '{32'h0000_416a, 32'h0000_4281};
    cold_list = '{32'h0000_4392, 32'h0000_44a3};
    base_swaps = swap_count;
    hot_blocks = 0;
    cold_blocks = 0;
    cfg_auto_swap_en <= 1'b1;
    wait_swaps(base_swaps + 1, 20000);
    if (hot_blocks != 1 || last_hot_block != 32'h0000_416a) begin
      fail($sformatf("hot stripe in a full set: %0d blocks, last %h", hot_blocks, last_hot_block));
    end
    stripe_list = '{32'h0000_416a, 32'h0000_4281, 32'h0000_4392};
    check_memory(stripe_list);
    if (table_lookup(32'h0000_4281) != {1'b1, 32'h0000_4392}) begin
      fail("automatic swap did not pair the second hot stripe with the first cold stripe");
    end
    wait_idle();
    hot_list = '{32'h0000_4511};
    cold_list = '{32'h0000_467b, 32'h0000_4722};
    base_swaps = swap_count;
    wait_swaps(base_swaps + 1, 20000);
    if (cold_blocks != 1 || last_cold_block != 32'h0000_467b) begin
      fail($sformatf("cold stripe in a full set: %0d blocks, last %h", cold_blocks, last_cold_block));
    end
    if (table_lookup(32'h0000_4511) != {1'b1, 32'h0000_4722}) begin
      fail("automatic swap did not pass the blocked cold stripe");
    end
    wait_idle();
    hot_takes = 0;
    hot_list = '{32'h0000_4281, 32'h0001_0000};
    cold_list = '{32'h0000_4833};
    wait_cycles(300);
    if (hot_list.size() != 1 || !hot_blocked.exists(32'h0001_0000) || swap_count != base_swaps + 1) begin
      fail("a stripe in the table or out of range was not taken off or blocked");
    end
    cfg_auto_swap_en <= 1'b0;
    wait_cycles(20);
    unblocks = 0;
    base_swaps = swap_count;
    expect_command(2'b10, 32'h0000_4722, 32'h0, 2'd1, 4'd0, "restore 4722");
    wait_swaps(base_swaps + 1, 20000);
    wait_cycles(4);
    if (unblocks != 1) begin
      fail("no unblock after a restore");
    end
    check_table();

    phase = "end";
    wait_idle();
    wait_cycles(20);
    if (beats_seen != 2 * writes_seen) begin
      fail($sformatf("%0d data beats for %0d write commands", beats_seen, writes_seen));
    end
    if (out_credits_held + credits_owed != OUT_CREDITS) begin
      fail("outbound credits not all returned");
    end
    if (busy !== 1'b0) begin
      fail("busy high at rest");
    end
    $display("swaps %0d, recopies %0d, entries %0d, grants %0d, responses %0d, host accesses %0d",
             swap_count, recopy_count, entry_count, grants, responses_sent, host_checks);
    swap_cycles.sort();
    $display("cycles per swap or restore: shortest %0d, median %0d, longest %0d", swap_cycles[0],
             swap_cycles[swap_cycles.size() / 2], swap_cycles[swap_cycles.size() - 1]);
    begin
      int valid_entries;
      valid_entries = 0;
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 4; w++) begin
          valid_entries += int'(table_entry[s][w][63]);
        end
      end
      if (int'(entry_count) != valid_entries - dummy_entries) begin
        fail($sformatf("entry count %0d, table holds %0d entries of swaps", entry_count,
                       valid_entries - dummy_entries));
      end
    end
    if (errors == 0) begin
      $display("PASS hre_swap_tb");
    end else begin
      $display("FAIL hre_swap_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL hre_swap_tb: timeout in phase %s", phase);
    $fatal(1);
  end

endmodule
