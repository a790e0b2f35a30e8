// Unit testbench of the configuration registers, run behind the real
// clock trunk with stand-ins for the core units that answer the toggles.
`timescale 1ps / 1ps

module hre_config_tb;

  import hre_pkg::*;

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

  hre_trunk u_trunk (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .busy_remap    (1'b0),
    .busy_sketch   (1'b0),
    .busy_lists    (1'b0),
    .busy_swap     (1'b0),
    .busy_config   (busy),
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

  // AXI4-Lite
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  // Configuration outputs
  logic        cfg_track_en;
  logic        cfg_auto_swap_en;
  logic [19:0] cfg_epoch_length;
  logic [15:0] cfg_hot_threshold;
  logic [17:0] cfg_cold_threshold;
  logic [9:0]  cfg_probe_budget;
  logic [7:0]  cfg_recopy_limit;
  logic [31:0] cfg_stripe_base;
  logic [31:0] cfg_stripe_limit;
  logic        cfg_range_valid;

  // Toggle handshakes
  logic        sw_req_toggle;
  logic [1:0]  sw_op;
  logic [31:0] sw_stripe_a;
  logic [31:0] sw_stripe_b;
  logic        sw_ack_toggle = 1'b0;
  logic [1:0]  sw_result = '0;
  logic [3:0]  sw_reason = '0;
  logic        tbl_rd_toggle;
  logic        lst_rd_toggle;
  logic [1:0]  rd_space;
  logic [9:0]  rd_index;
  logic        tbl_rd_ack_toggle = 1'b0;
  logic [63:0] tbl_rd_data = '0;
  logic        lst_rd_ack_toggle = 1'b0;
  logic [31:0] lst_rd_data0 = '0;
  logic [31:0] lst_rd_data1 = '0;

  // Core status
  logic        live = 1'b0;
  logic [1:0]  own_active = 2'b00;
  logic [63:0] own_stripe_a = 64'h1111_2222_3333_4444;
  logic [63:0] own_stripe_b = 64'h5555_6666_7777_8888;
  logic [1:0]  slot_restore = 2'b10;
  logic [17:0] slot_moved = {9'd300 - 9'd100, 9'd17};
  logic [31:0] swap_count = 32'd12;
  logic [31:0] recopy_count = 32'd345;
  logic [31:0] epoch_count = 32'd6789;
  logic [10:0] entry_count = 11'd1023;

  hre_config dut (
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
    .busy               (busy)
  );

  int errors = 0;
  logic checking = 1'b0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Core stand-ins answer a toggle after a random number of core cycles.
  // The operands must hold still until the answer.
  int          answer_delay = 6;
  logic [1:0]  next_result = 2'd1;
  logic [3:0]  next_reason = 4'd0;
  int          commands = 0;
  int          table_reads = 0;
  int          list_reads = 0;

  function automatic logic [63:0] table_entry(logic [9:0] index);
    return {22'h2A_5A5A ^ 22'(index), 10'(index), 32'hC0DE_0000 | 32'(index)};
  endfunction

  initial begin
    forever begin
      logic [1:0]  op;
      logic [31:0] stripe_a;
      logic [31:0] stripe_b;
      @(posedge clk_core);
      if (checking && sw_req_toggle !== sw_ack_toggle) begin
        op = sw_op;
        stripe_a = sw_stripe_a;
        stripe_b = sw_stripe_b;
        commands++;
        repeat (answer_delay) begin
          @(posedge clk_core);
          if (sw_op !== op || sw_stripe_a !== stripe_a || sw_stripe_b !== stripe_b) begin
            fail("command operands changed while the command was pending");
          end
        end
        #100;
        sw_result = next_result;
        sw_reason = next_reason;
        sw_ack_toggle = ~sw_ack_toggle;
      end
    end
  end

  initial begin
    forever begin
      logic [9:0] index;
      @(posedge clk_core);
      if (checking && tbl_rd_toggle !== tbl_rd_ack_toggle) begin
        index = rd_index;
        table_reads++;
        repeat (answer_delay) begin
          @(posedge clk_core);
          if (rd_index !== index || rd_space !== 2'd0) begin
            fail("table read index changed while the read was pending");
          end
        end
        #100;
        tbl_rd_data = table_entry(index);
        tbl_rd_ack_toggle = ~tbl_rd_ack_toggle;
      end
    end
  end

  initial begin
    forever begin
      logic [9:0] index;
      logic [1:0] space;
      @(posedge clk_core);
      if (checking && lst_rd_toggle !== lst_rd_ack_toggle) begin
        index = rd_index;
        space = rd_space;
        list_reads++;
        repeat (answer_delay + 1) begin
          @(posedge clk_core);
          if (rd_index !== index || rd_space !== space) begin
            fail("list read index changed while the read was pending");
          end
        end
        #100;
        lst_rd_data0 = {20'hABCDE, 2'(space), 10'(index)};
        lst_rd_data1 = {1'b1, 13'd0, 2'(space), 16'(index) * 16'd3};
        lst_rd_ack_toggle = ~lst_rd_ack_toggle;
      end
    end
  end

  // Slave rules: a response holds still until it is taken, and no ready
  // or response stands while the gate holds the clock back
  logic [1:0]  held_bresp;
  logic [33:0] held_read;
  logic        bvalid_before = 1'b0;
  logic        rvalid_before = 1'b0;

  always @(posedge clk_cfg) begin
    if (checking) begin
      if (bvalid_before && axil_bvalid !== 1'b1) begin
        fail("bvalid dropped before bready");
      end
      if (bvalid_before && axil_bresp !== held_bresp) begin
        fail("bresp changed before bready");
      end
      if (rvalid_before && axil_rvalid !== 1'b1) begin
        fail("rvalid dropped before rready");
      end
      if (rvalid_before && {axil_rresp, axil_rdata} !== held_read) begin
        fail("read data changed before rready");
      end
      if (!u_trunk.en_config_q && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid || sw_req_toggle !== sw_ack_toggle || tbl_rd_toggle !== tbl_rd_ack_toggle || lst_rd_toggle !== lst_rd_ack_toggle)) begin
        fail("config gate closed during a transfer");
      end
      if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, axil_bresp, axil_rresp, axil_rdata, busy})) begin
        fail("unknown value on the AXI port");
      end
      if ($isunknown({cfg_track_en, cfg_auto_swap_en, cfg_epoch_length, cfg_hot_threshold, cfg_cold_threshold, cfg_probe_budget, cfg_recopy_limit, cfg_stripe_base, cfg_stripe_limit, cfg_range_valid, sw_req_toggle, sw_op, sw_stripe_a, sw_stripe_b, tbl_rd_toggle, lst_rd_toggle, rd_space, rd_index})) begin
        fail("unknown value at a configuration output");
      end
    end
    bvalid_before = axil_bvalid && !axil_bready;
    held_bresp = axil_bresp;
    rvalid_before = axil_rvalid && !axil_rready;
    held_read = {axil_rresp, axil_rdata};
  end

  // Master
  int response_wait = 0;

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge clk_cfg);
    #100;
  endtask

  // order: 0 together, 1 address first, 2 data first
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order, output logic [1:0] response);
    logic address_done;
    logic data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    @(posedge clk_cfg);
    #100;
    if (order != 2) begin
      axil_awvalid = 1'b1;
      axil_awaddr = address;
    end
    if (order != 1) begin
      axil_wvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = strobe;
    end
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (axil_awvalid && axil_awready) begin
        address_done = 1'b1;
      end
      if (axil_wvalid && axil_wready) begin
        data_done = 1'b1;
      end
      #100;
      if (address_done) begin
        axil_awvalid = 1'b0;
      end
      if (data_done) begin
        axil_wvalid = 1'b0;
      end
      if (order == 1 && address_done && !data_done && !axil_wvalid) begin
        repeat ($urandom_range(0, 4)) @(posedge clk_cfg);
        #100;
        axil_wvalid = 1'b1;
        axil_wdata = data;
        axil_wstrb = strobe;
      end
      if (order == 2 && data_done && !address_done && !axil_awvalid) begin
        repeat ($urandom_range(0, 4)) @(posedge clk_cfg);
        #100;
        axil_awvalid = 1'b1;
        axil_awaddr = address;
      end
    end
    repeat (response_wait) @(posedge clk_cfg);
    #100;
    axil_bready = 1'b1;
    do begin
      @(posedge clk_cfg);
    end while (!axil_bvalid);
    response = axil_bresp;
    #100;
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge clk_cfg);
    #100;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do begin
      @(posedge clk_cfg);
    end while (!axil_arready);
    #100;
    axil_arvalid = 1'b0;
    repeat (response_wait) @(posedge clk_cfg);
    #100;
    axil_rready = 1'b1;
    do begin
      @(posedge clk_cfg);
    end while (!axil_rvalid);
    data = axil_rdata;
    response = axil_rresp;
    #100;
    axil_rready = 1'b0;
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, $urandom_range(0, 2), response);
    if (response !== expected) begin
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (data !== expected || response !== expected_response) begin
      fail($sformatf("read of %h gave %h/%b, expected %h/%b", address, data, response, expected, expected_response));
    end
  endtask

  // Register model
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  register_t read_write [11] = '{
    '{REG_CONTROL, 32'h0, 32'h3},
    '{REG_EPOCH_LENGTH, 32'h1000, 32'hF_FFFF},
    '{REG_HOT_THRESHOLD, 32'h40, 32'hFFFF},
    '{REG_COLD_THRESHOLD, 32'h8, 32'h3_FFFF},
    '{REG_PROBE_BUDGET, 32'h100, 32'h3FF},
    '{REG_RECOPY_LIMIT, 32'h4, 32'hFF},
    '{REG_STRIPE_BASE, 32'h0, 32'hFFFF_FFFF},
    '{REG_STRIPE_LIMIT, 32'h0, 32'hFFFF_FFFF},
    '{REG_SWAP_A, 32'h0, 32'hFFFF_FFFF},
    '{REG_SWAP_B, 32'h0, 32'hFFFF_FFFF},
    '{REG_READ_INDEX, 32'h0, 32'h3FFF}
  };

  logic [31:0] model [11];

  function automatic logic [31:0] strobed(logic [31:0] current, logic [31:0] data, logic [3:0] strobe, logic [31:0] mask);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[b * 8 +: 8] = strobe[b] ? data[b * 8 +: 8] : current[b * 8 +: 8];
    end
    return value & mask;
  endfunction

  function automatic logic [31:0] status_value();
    return {25'd0, tbl_rd_toggle != tbl_rd_ack_toggle || lst_rd_toggle != lst_rd_ack_toggle, sw_req_toggle != sw_ack_toggle, cfg_range_valid, live, own_active, ready};
  endfunction

  task automatic wait_command();
    logic [31:0] data;
    logic [1:0]  response;
    do begin
      axi_read(REG_STATUS, data, response);
    end while (data[5]);
  endtask

  task automatic wait_read();
    logic [31:0] data;
    logic [1:0]  response;
    do begin
      axi_read(REG_STATUS, data, response);
    end while (data[6]);
  endtask

  task automatic reset_block();
    @(negedge clk_core);
    rst_n = 1'b0;
    checking = 1'b0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(posedge clk_core);
      #100;
      if (edge_count >= 6 && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)) begin
        fail($sformatf("AXI port active at reset edge %0d", edge_count));
      end
    end
    // The core units clear their own toggles in the same reset
    sw_ack_toggle = 1'b0;
    tbl_rd_ack_toggle = 1'b0;
    lst_rd_ack_toggle = 1'b0;
    @(negedge clk_core);
    rst_n = 1'b1;
    checking = 1'b1;
    for (int i = 0; i < 11; i++) begin
      model[i] = read_write[i].reset_value;
    end
  endtask

  logic [11:0] unmapped [7] = '{12'h028, 12'h02C, 12'h06C, 12'h07C, 12'h080, 12'hFFC, 12'h005};

  initial begin
    rst_n = 1'b0;
    repeat (10) @(negedge clk_core);
    rst_n = 1'b1;
    for (int i = 0; i < 11; i++) begin
      model[i] = read_write[i].reset_value;
    end
    cfg_cycles(2);
    checking = 1'b1;

    // Reset values, read before the bring-up sweep ends
    expect_read(REG_ID, ID_VALUE, 2'b00);
    expect_read(REG_STATUS, 32'h0, 2'b00);
    for (int i = 0; i < 11; i++) begin
      expect_read(read_write[i].address, read_write[i].reset_value, 2'b00);
    end
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, 2'b10);
    end
    wait (ready);
    cfg_cycles(1);
    expect_read(REG_STATUS, 32'h1, 2'b00);

    // Read-write registers with every strobe pattern
    for (int round = 0; round < 200; round++) begin
      int which;
      logic [31:0] data;
      logic [3:0]  strobe;
      which = $urandom_range(0, 10);
      data = $urandom();
      strobe = 4'($urandom_range(0, 15));
      response_wait = $urandom_range(0, 3);
      if (read_write[which].address == REG_READ_INDEX) begin
        continue;
      end
      expect_write(read_write[which].address, data, strobe, 2'b00);
      model[which] = strobed(model[which], data, strobe, read_write[which].mask);
      which = $urandom_range(0, 10);
      expect_read(read_write[which].address, model[which], 2'b00);
    end
    response_wait = 0;
    if ({cfg_auto_swap_en, cfg_track_en} !== model[0][1:0] || cfg_epoch_length !== model[1][19:0] || cfg_hot_threshold !== model[2][15:0] || cfg_cold_threshold !== model[3][17:0] || cfg_probe_budget !== model[4][9:0] || cfg_recopy_limit !== model[5][7:0] || cfg_stripe_base !== model[6] || cfg_stripe_limit !== model[7]) begin
      fail("configuration outputs differ from the registers");
    end
    if (!cfg_range_valid) begin
      fail("RANGE_VALID not set by a write to STRIPE_LIMIT");
    end
    expect_read(REG_STATUS, status_value(), 2'b00);

    // Unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 2'b10);
    end
    expect_write(REG_ID, 32'h0, 4'hF, 2'b00);
    expect_write(REG_EPOCH_COUNT, 32'h0, 4'hF, 2'b00);
    expect_read(REG_ID, ID_VALUE, 2'b00);
    for (int i = 0; i < 11; i++) begin
      expect_read(read_write[i].address, model[i], 2'b00);
    end

    // Core status read straight across
    own_active = 2'b10;
    live = 1'b1;
    expect_read(REG_SLOT0_A, 32'h3333_4444, 2'b00);
    expect_read(REG_SLOT0_B, 32'h7777_8888, 2'b00);
    expect_read(REG_SLOT0_STATE, {7'd0, 9'd17, 14'd0, 1'b0, 1'b0}, 2'b00);
    expect_read(REG_SLOT1_A, 32'h1111_2222, 2'b00);
    expect_read(REG_SLOT1_B, 32'h5555_6666, 2'b00);
    expect_read(REG_SLOT1_STATE, {7'd0, 9'd200, 14'd0, 1'b1, 1'b1}, 2'b00);
    expect_read(REG_SWAP_COUNT, 32'd12, 2'b00);
    expect_read(REG_RECOPY_COUNT, 32'd345, 2'b00);
    expect_read(REG_EPOCH_COUNT, 32'd6789, 2'b00);
    expect_read(REG_ENTRY_COUNT, 32'd1023, 2'b00);
    expect_read(REG_STATUS, status_value(), 2'b00);

    // Software command: operands are copied, a second command is refused
    answer_delay = 200;
    expect_write(REG_SWAP_A, 32'hA000_0001, 4'hF, 2'b00);
    expect_write(REG_SWAP_B, 32'hB000_0002, 4'hF, 2'b00);
    model[8] = 32'hA000_0001;
    model[9] = 32'hB000_0002;
    next_result = 2'd2;
    next_reason = 4'd3;
    expect_write(REG_SWAP_COMMAND, 32'h1, 4'hF, 2'b00);
    if (sw_op !== 2'b01 || sw_stripe_a !== 32'hA000_0001 || sw_stripe_b !== 32'hB000_0002) begin
      fail("command operands not presented");
    end
    expect_read(REG_STATUS, status_value(), 2'b00);
    if (!status_value()[5]) begin
      fail("COMMAND_BUSY not set");
    end
    expect_write(REG_SWAP_A, 32'hA000_00FF, 4'hF, 2'b00);
    model[8] = 32'hA000_00FF;
    expect_write(REG_SWAP_COMMAND, 32'h2, 4'hF, 2'b10);
    if (commands != 1) begin
      fail($sformatf("%0d commands seen, expected 1", commands));
    end
    wait_command();
    expect_read(REG_SWAP_RESULT, 32'h32, 2'b00);
    expect_read(REG_SWAP_COMMAND, 32'h0, 2'b00);

    // Restore, then commands that are not known
    answer_delay = 3;
    next_result = 2'd1;
    next_reason = 4'd0;
    expect_write(REG_SWAP_COMMAND, 32'h2, 4'h1, 2'b00);
    if (sw_op !== 2'b10 || sw_stripe_a !== 32'hA000_00FF) begin
      fail("restore operands not presented");
    end
    wait_command();
    expect_read(REG_SWAP_RESULT, 32'h01, 2'b00);
    expect_write(REG_SWAP_COMMAND, 32'h3, 4'hF, 2'b10);
    expect_write(REG_SWAP_COMMAND, 32'h0, 4'hF, 2'b10);
    expect_write(REG_SWAP_COMMAND, 32'h1, 4'hE, 2'b10);
    cfg_cycles(10);
    if (commands != 2) begin
      fail($sformatf("%0d commands seen, expected 2", commands));
    end

    // Indirect reads of the table and the lists
    for (int round = 0; round < 30; round++) begin
      logic [1:0] space;
      logic [9:0] index;
      space = 2'($urandom_range(0, 2));
      index = 10'($urandom());
      answer_delay = $urandom_range(1, 30);
      expect_write(REG_READ_INDEX, {18'd0, space, 2'd0, index}, 4'hF, 2'b00);
      model[10] = {18'd0, space, 2'd0, index};
      if (answer_delay > 20) begin
        expect_write(REG_READ_INDEX, 32'h0, 4'hF, 2'b10);
      end
      wait_read();
      if (space == 2'd0) begin
        expect_read(REG_READ_DATA0, table_entry(index)[31:0], 2'b00);
        expect_read(REG_READ_DATA1, table_entry(index)[63:32], 2'b00);
      end else begin
        expect_read(REG_READ_DATA0, {20'hABCDE, space, index}, 2'b00);
        expect_read(REG_READ_DATA1, {1'b1, 13'd0, space, 16'(index) * 16'd3}, 2'b00);
      end
      expect_read(REG_READ_DATA2, {18'd0, space, 2'd0, index}, 2'b00);
      expect_read(REG_READ_INDEX, model[10], 2'b00);
    end
    expect_write(REG_READ_INDEX, 32'h3000, 4'hF, 2'b10);
    expect_read(REG_READ_INDEX, model[10], 2'b00);
    if (table_reads + list_reads != 30) begin
      fail($sformatf("%0d indirect reads started, expected 30", table_reads + list_reads));
    end

    // A write and a read in flight together, with slow responses
    for (int round = 0; round < 40; round++) begin
      logic [1:0]  write_response;
      logic [31:0] read_data;
      logic [1:0]  read_response;
      logic [31:0] value;
      value = $urandom();
      response_wait = $urandom_range(0, 5);
      fork
        axi_write(REG_HOT_THRESHOLD, value, 4'h3, $urandom_range(0, 2), write_response);
        axi_read(REG_COLD_THRESHOLD, read_data, read_response);
      join
      model[2] = value & 32'hFFFF;
      if (write_response !== 2'b00 || read_response !== 2'b00 || read_data !== model[3]) begin
        fail("overlapping write and read");
      end
      expect_read(REG_HOT_THRESHOLD, model[2], 2'b00);
    end
    response_wait = 0;

    // The gate closes when the port is quiet
    cfg_cycles(6);
    if (u_trunk.en_config_q || busy) begin
      fail("config gate open on a quiet port");
    end

    // Reset in the middle of a write, then an access in the first cycle
    live = 1'b0;
    own_active = 2'b00;
    fork
      begin
        logic [1:0] response;
        axil_awvalid = 1'b0;
        @(posedge clk_cfg);
        #100;
        axil_awvalid = 1'b1;
        axil_awaddr = REG_CONTROL;
      end
      reset_block();
    join
    axil_awvalid = 1'b0;
    expect_read(REG_CONTROL, 32'h0, 2'b00);
    expect_read(REG_STATUS, 32'h0, 2'b00);
    for (int i = 0; i < 11; i++) begin
      expect_read(read_write[i].address, read_write[i].reset_value, 2'b00);
    end
    expect_write(REG_CONTROL, 32'h1, 4'h1, 2'b00);
    if (!cfg_track_en) begin
      fail("TRACK_EN not set after reset");
    end

    if (errors == 0) begin
      $display("PASS hre_config_tb: %0d commands, %0d table reads, %0d list reads", commands, table_reads, list_reads);
    end else begin
      $error("FAIL hre_config_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $error("FAIL hre_config_tb: timeout");
    $finish;
  end

endmodule
