// Unit testbench of the remap pipeline behind the real clock trunk.
`timescale 1ns / 1ps

module hre_remap_tb;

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

  // Stimulus
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [71:0]  req_data = 'x;
  logic         tbl_swap_req = 1'b0;
  logic         tbl_swap_write = 1'b0;
  logic [7:0]   tbl_swap_set = '0;
  logic [3:0]   tbl_swap_way_we = '0;
  logic [63:0]  tbl_swap_wdata = '0;
  logic         tbl_rd_toggle = 1'b0;
  logic [9:0]   rd_index = '0;
  logic [1:0]   own_active = '0;
  logic [63:0]  own_stripe_a = '0;
  logic [63:0]  own_stripe_b = '0;
  logic [511:0] own_lines = '0;
  logic [1:0]   own_force = '0;

  // Trunk and unit
  logic         core_clk_free;
  logic         cfg_clk_free;
  logic         clk_remap;
  logic         clk_sketch;
  logic         clk_lists;
  logic         clk_swap;
  logic         clk_config;
  logic         rst_core;
  logic         rst_cfg;
  logic         sweep_active;
  logic [7:0]   sweep_index;
  logic         ready;
  logic         busy;
  logic         rmp_valid;
  logic [75:0]  rmp_data;
  logic         tbl_swap_grant;
  logic         tbl_swap_rvalid;
  logic [255:0] tbl_rdata;
  logic         tbl_rd_ack_toggle;
  logic [63:0]  tbl_rd_data;
  logic         obs_valid;
  logic         obs_write;
  logic         obs_full;
  logic [31:0]  obs_stripe;
  logic [7:0]   obs_line;
  logic         smp_valid;
  logic [1:0]   smp_host;
  logic [31:0]  smp_stripe;
  logic [2:0]   smp_channel;
  logic         smp_hit;
  logic         smp_match;

  hre_trunk u_trunk (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .busy_remap    (busy),
    .busy_sketch   (1'b0),
    .busy_lists    (1'b0),
    .busy_swap     (1'b0),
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

  hre_remap u_dut (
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
    .busy              (busy)
  );

  // Error count
  int errors = 0;
  string phase = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t [%s] %s", $time, phase, message);
    end
  endfunction

  // Cycle count: cycle n lies between rising edges n and n+1
  int cycle = 0;

  // Agent queues, filled by the test sequence
  typedef struct packed {
    logic        valid;
    logic [71:0] data;
  } request_t;

  typedef struct packed {
    logic        write;
    logic [7:0]  set;
    logic [3:0]  way_we;
    logic [63:0] wdata;
  } table_op_t;

  request_t  request_queue[$];
  table_op_t table_queue[$];
  int        read_queue[$];
  int        drive_cycle[int];
  logic      read_outstanding = 1'b0;
  logic      random_owner = 1'b0;
  int        force_rate = 0;

  // Reference table, known after the first sweep, and the table as it
  // will be once the queued writes are done
  logic [63:0] reference[256][4];
  logic [63:0] planned[256][4];

  // Reference pipeline
  logic        e0_valid;
  logic [71:0] e0_data;
  logic        s1_valid;
  logic [71:0] s1_data;
  logic [63:0] s1_entry[4];
  logic        s2_valid;
  logic [71:0] s2_data;
  logic        s2_hit;
  logic [31:0] s2_table_stripe;
  logic        s3_valid;
  logic [71:0] s3_data;
  logic        s3_hit;
  logic        s3_match;
  logic [31:0] s3_physical;
  logic        e4_valid;
  logic [71:0] e4_data;
  logic        e4_hit;
  logic        e4_match;
  logic [31:0] e4_physical;

  logic        checking = 1'b0;
  logic [63:0] swap_snapshot[4];
  logic        swap_read_seen = 1'b0;
  logic [63:0] read_snapshot;
  logic        last_ack = 1'b0;
  int          idle_waiting = 0;
  int          reset_edges = 0;
  int          remap_edges = 0;
  int          outputs = 0;
  int          grants = 0;
  int          table_reads = 0;
  int          overrides = 0;
  int          forced = 0;
  int          table_hits = 0;

  function automatic logic [31:0] stripe_of(logic [71:0] data);
    return data[45:14];
  endfunction

  always @(posedge clk_remap) begin
    remap_edges++;
  end

  // Reference model and checks, on values of the cycle that just ended
  always @(posedge clk_core) begin
    logic [75:0] expected;
    logic        lookup;

    // East port and samples
    if (checking) begin
      if (rmp_valid !== e4_valid) begin
        fail($sformatf("rmp_valid %b, expected %b", rmp_valid, e4_valid));
      end else if (e4_valid) begin
        expected = {e4_physical != stripe_of(e4_data),
                    e4_physical[2:0],
                    e4_data[71:46],
                    e4_physical,
                    e4_data[13:0]};
        outputs++;
        if (rmp_data !== expected) begin
          fail($sformatf("rmp_data %h, expected %h", rmp_data, expected));
        end
        if (!drive_cycle.exists(int'(e4_data[63:48]))) begin
          fail("output without a driven request");
        end else if (cycle != drive_cycle[int'(e4_data[63:48])] + 5) begin
          fail($sformatf("tag %h left %0d cycles after its port cycle", e4_data[63:48],
                         cycle - drive_cycle[int'(e4_data[63:48])]));
        end
        if (smp_valid !== 1'b1 || smp_host !== e4_data[47:46] || smp_stripe !== stripe_of(e4_data)
            || smp_channel !== e4_physical[2:0] || smp_hit !== e4_hit || smp_match !== e4_match) begin
          fail("sample outputs differ from the east port");
        end
      end
      if (smp_valid !== rmp_valid) begin
        fail("smp_valid differs from rmp_valid");
      end

      // Ownership stage outputs
      if (obs_valid !== s2_valid) begin
        fail($sformatf("obs_valid %b, expected %b", obs_valid, s2_valid));
      end else if (s2_valid) begin
        if (obs_stripe !== stripe_of(s2_data) || obs_line !== s2_data[13:6]
            || obs_write !== (s2_data[65:64] != 2'b00) || obs_full !== (s2_data[65:64] == 2'b01)) begin
          fail("obs outputs differ from the request at the ownership stage");
        end
      end

      // Table port: grant, chip enables and read results
      lookup = e0_valid & ready;
      if (tbl_swap_grant === 1'b1) begin
        if (!tbl_swap_req || lookup || sweep_active) begin
          fail("swap grant in a cycle that is not free");
        end
      end else if (tbl_swap_grant !== 1'b0) begin
        fail("swap grant unknown");
      end
      if (u_dut.config_grant === 1'b1 && (tbl_swap_req || lookup || sweep_active)) begin
        fail("indirect read in a cycle that is not free");
      end
      if (tbl_swap_req && !lookup && !sweep_active && !tbl_swap_grant) begin
        idle_waiting++;
        if (idle_waiting > 2) begin
          fail("swap request not granted in a free cycle");
        end
      end else begin
        idle_waiting = 0;
      end
      if (lookup) begin
        if (u_dut.way_enable !== 4'hf || u_dut.way_write !== 4'h0) begin
          fail("lookup without a read of all four ways");
        end
      end else if (tbl_swap_grant && tbl_swap_write) begin
        if (u_dut.way_enable !== tbl_swap_way_we || u_dut.way_write !== tbl_swap_way_we) begin
          fail("table write enables differ from way_we");
        end
      end else if (tbl_swap_grant) begin
        if (u_dut.way_enable !== 4'hf || u_dut.way_write !== 4'h0) begin
          fail("swap read without a read of all four ways");
        end
      end else if (u_dut.config_grant === 1'b1) begin
        if (u_dut.way_enable !== 4'(1 << rd_index[1:0]) || u_dut.way_write !== 4'h0) begin
          fail("indirect read enables more than its way");
        end
      end else if (!sweep_active && !tbl_swap_grant && u_dut.config_grant !== 1'b1) begin
        if (u_dut.way_enable !== 4'h0) begin
          fail("chip enable without an access");
        end
      end
      if (tbl_swap_rvalid !== swap_read_seen) begin
        fail("tbl_swap_rvalid out of step with the granted read");
      end else if (swap_read_seen) begin
        table_reads++;
        for (int w = 0; w < 4; w++) begin
          if (tbl_rdata[w*64 +: 64] !== swap_snapshot[w]) begin
            fail($sformatf("swap read way %0d %h, expected %h", w, tbl_rdata[w*64 +: 64], swap_snapshot[w]));
          end
        end
      end
      if (tbl_rd_ack_toggle !== last_ack && !rst_core && read_outstanding) begin
        if (tbl_rd_data !== read_snapshot) begin
          fail($sformatf("indirect read %h, expected %h", tbl_rd_data, read_snapshot));
        end
        read_outstanding = 1'b0;
      end
      if ($isunknown({busy, tbl_swap_rvalid, tbl_rd_ack_toggle, obs_write, obs_full, smp_hit, smp_match})) begin
        fail("control output unknown");
      end
    end
    last_ack = tbl_rd_ack_toggle;

    // Reset length seen so far
    if (!rst_n) begin
      if (reset_edges >= 6 && rmp_valid !== 1'b0) begin
        fail("rmp_valid set after the sixth edge of reset");
      end
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    // Advance the reference by one edge
    swap_read_seen = tbl_swap_grant === 1'b1 && !tbl_swap_write;
    if (rst_core) begin
      e0_valid = 1'b0;
      s1_valid = 1'b0;
      s2_valid = 1'b0;
      s3_valid = 1'b0;
      e4_valid = 1'b0;
      swap_read_seen = 1'b0;
    end else begin
      e4_valid = s3_valid;
      e4_data = s3_data;
      e4_hit = s3_hit;
      e4_match = s3_match;
      e4_physical = s3_physical;

      s3_valid = s2_valid;
      s3_data = s2_data;
      s3_hit = s2_hit;
      s3_match = 1'b0;
      s3_physical = s2_hit ? s2_table_stripe : stripe_of(s2_data);
      for (int s = 0; s < 2; s++) begin
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] partner;
        logic        bit_value;
        a = own_stripe_a[s*32 +: 32];
        b = own_stripe_b[s*32 +: 32];
        if (s2_valid && own_active[s] && (stripe_of(s2_data) == a || stripe_of(s2_data) == b)) begin
          partner = stripe_of(s2_data) == a ? b : a;
          bit_value = own_lines[s*256 + int'(s2_data[13:6])] ^ own_force[s];
          s3_match = 1'b1;
          s3_physical = bit_value ? partner : stripe_of(s2_data);
          overrides += int'(bit_value);
          forced += int'(own_force[s]);
        end
      end

      s2_valid = s1_valid;
      s2_data = s1_data;
      s2_hit = 1'b0;
      s2_table_stripe = stripe_of(s1_data);
      for (int w = 0; w < 4; w++) begin
        if (s1_valid && s1_entry[w][63] && s1_entry[w][62:39] == s1_data[45:22]) begin
          s2_hit = 1'b1;
          s2_table_stripe = s1_entry[w][38:7];
        end
      end
      table_hits += int'(s2_hit);

      s1_valid = e0_valid & ready;
      s1_data = e0_data;
      for (int w = 0; w < 4; w++) begin
        s1_entry[w] = reference[e0_data[21:14]][w];
      end

      e0_valid = req_valid;
      e0_data = req_data;
    end

    // Table accesses at this edge
    if (tbl_swap_grant === 1'b1) begin
      grants++;
      for (int w = 0; w < 4; w++) begin
        swap_snapshot[w] = reference[tbl_swap_set][w];
        if (tbl_swap_write && tbl_swap_way_we[w]) begin
          reference[tbl_swap_set][w] = tbl_swap_wdata;
        end
      end
      void'(table_queue.pop_front());
    end
    if (u_dut.config_grant === 1'b1) begin
      read_snapshot = reference[rd_index[9:2]][rd_index[1:0]];
    end
    if (sweep_active === 1'b1) begin
      for (int w = 0; w < 4; w++) begin
        reference[sweep_index][w] = '0;
      end
    end

    cycle++;
  end

  // Drivers, between edges
  always @(negedge clk_core) begin
    request_t  request;
    table_op_t op;

    if (request_queue.size() > 0) begin
      request = request_queue.pop_front();
      req_valid = request.valid;
      req_data = request.valid ? request.data : 'x;
      if (request.valid) begin
        drive_cycle[int'(request.data[63:48])] = cycle;
      end
    end else begin
      req_valid = 1'b0;
      req_data = 'x;
    end

    if (table_queue.size() > 0 && rst_n) begin
      op = table_queue[0];
      tbl_swap_req = 1'b1;
      tbl_swap_write = op.write;
      tbl_swap_set = op.set;
      tbl_swap_way_we = op.way_we;
      tbl_swap_wdata = op.wdata;
    end else begin
      tbl_swap_req = 1'b0;
    end

    if (!rst_n) begin
      tbl_rd_toggle = 1'b0;
      read_outstanding = 1'b0;
    end else if (!read_outstanding && read_queue.size() > 0) begin
      rd_index = 10'(read_queue.pop_front());
      tbl_rd_toggle = ~tbl_rd_toggle;
      read_outstanding = 1'b1;
    end

    if (random_owner) begin
      for (int k = 0; k < 4; k++) begin
        own_lines[$urandom_range(511)] = 1'($urandom);
      end
    end
    own_force = '0;
    if (force_rate > 0 && obs_valid === 1'b1) begin
      for (int s = 0; s < 2; s++) begin
        if ($urandom_range(99) < force_rate) begin
          own_force[s] = 1'b1;
        end
      end
    end
  end

  // Stripe pool: a few tags over a few sets, so that lookups hit and
  // sets fill up
  logic [23:0] tag_pool[6];
  logic [7:0]  set_pool[4];
  int          next_tag = 0;

  function automatic logic [31:0] pool_stripe();
    return {tag_pool[$urandom_range(5)], set_pool[$urandom_range(3)]};
  endfunction

  function automatic logic [71:0] make_request(logic [31:0] stripe, logic [7:0] line);
    logic [71:0] data;
    data[71:64] = 8'($urandom);
    data[63:48] = 16'(next_tag);
    data[47:46] = 2'($urandom);
    data[45:14] = stripe;
    data[13:6] = line;
    data[5:0] = 6'($urandom);
    next_tag = (next_tag + 1) % 65536;
    return data;
  endfunction

  task automatic push_request(logic [31:0] stripe, logic [7:0] line);
    request_t request;
    request.valid = 1'b1;
    request.data = make_request(stripe, line);
    request_queue.push_back(request);
  endtask

  task automatic push_idle(int count);
    request_t request;
    request.valid = 1'b0;
    request.data = '0;
    for (int i = 0; i < count; i++) begin
      request_queue.push_back(request);
    end
  endtask

  function automatic logic [63:0] make_entry(logic valid, logic [31:0] stripe, logic [31:0] physical);
    return {valid, stripe[31:8], physical, 7'($urandom)};
  endfunction

  // Write an entry into the way that holds its tag, or else into a random
  // way, so that no set holds two valid ways of one tag. An invalidated
  // entry keeps its tag, so that the valid bit is what stops a hit.
  task automatic push_entry(logic [31:0] stripe, logic [31:0] physical, logic valid);
    table_op_t op;
    int        way;
    way = $urandom_range(3);
    for (int w = 0; w < 4; w++) begin
      if (planned[stripe[7:0]][w][63] && planned[stripe[7:0]][w][62:39] == stripe[31:8]) begin
        way = w;
      end
    end
    op.write = 1'b1;
    op.set = stripe[7:0];
    op.way_we = 4'(1 << way);
    op.wdata = make_entry(valid, stripe, physical);
    planned[stripe[7:0]][way] = op.wdata;
    table_queue.push_back(op);
  endtask

  task automatic push_table_read(logic [7:0] set);
    table_op_t op;
    op.write = 1'b0;
    op.set = set;
    op.way_we = '0;
    op.wdata = '0;
    table_queue.push_back(op);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic drain();
    while (request_queue.size() > 0 || table_queue.size() > 0 || read_queue.size() > 0 || read_outstanding) begin
      @(posedge clk_core);
    end
    wait_cycles(8);
    @(negedge clk_core);
  endtask

  // Four different stripes of the pool for the two slots
  task automatic pick_slot_stripes();
    int order[24];
    for (int i = 0; i < 24; i++) begin
      order[i] = i;
    end
    for (int i = 23; i > 0; i--) begin
      int j;
      int t;
      j = $urandom_range(i);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    own_stripe_a[31:0] = {tag_pool[order[0] % 6], set_pool[order[0] / 6]};
    own_stripe_b[31:0] = {tag_pool[order[1] % 6], set_pool[order[1] / 6]};
    own_stripe_a[63:32] = {tag_pool[order[2] % 6], set_pool[order[2] / 6]};
    own_stripe_b[63:32] = {tag_pool[order[3] % 6], set_pool[order[3] / 6]};
  endtask

  // Reset and bring-up, with requests across the end of the sweep. The
  // first cycle with rst_n high is r; requests driven from r+256 on are
  // accepted and earlier ones are dropped.
  task automatic reset_and_bring_up(logic in_traffic);
    int first_high;
    int first_tag;
    int seen;
    if (in_traffic) begin
      for (int i = 0; i < 28; i++) begin
        push_request(pool_stripe(), 8'($urandom));
      end
      wait_cycles(20);
    end
    @(posedge clk_core);
    #0.1;
    rst_n = 1'b0;
    table_queue.delete();
    wait_cycles(8);
    #0.1;
    rst_n = 1'b1;
    first_high = cycle;
    checking = 1'b1;
    request_queue.delete();
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        planned[s][w] = '0;
      end
    end
    push_request(pool_stripe(), 8'($urandom));
    push_idle(238);
    first_tag = next_tag;
    for (int i = 0; i < 32; i++) begin
      push_request(pool_stripe(), 8'($urandom));
    end
    seen = outputs;
    drain();
    if (outputs - seen != 15) begin
      fail($sformatf("%0d requests accepted around the end of the sweep, expected 15", outputs - seen));
    end
    if (drive_cycle[first_tag + 17] != first_high + 256) begin
      fail("bring-up request not driven in cycle r+256");
    end
  endtask

  initial begin
    int gap_edges;

    for (int i = 0; i < 6; i++) begin
      tag_pool[i] = 24'($urandom);
    end
    for (int i = 0; i < 4; i++) begin
      set_pool[i] = 8'($urandom);
    end
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        reference[s][w] = 'x;
      end
    end

    // Bring-up from the power-on state
    phase = "bring-up";
    reset_and_bring_up(1'b0);

    // Every entry reads back zero after the sweep
    phase = "sweep read-back";
    for (int i = 0; i < 1024; i++) begin
      read_queue.push_back(i);
    end
    for (int s = 0; s < 256; s++) begin
      push_table_read(8'(s));
    end
    drain();

    // A lone request after every idle gap from 1 to 300 cycles; from a gap
    // of 8 cycles on, the region clock must have stopped
    phase = "idle gaps";
    for (int gap = 1; gap <= 300; gap++) begin
      push_request(pool_stripe(), 8'($urandom));
      push_idle(gap);
      while (request_queue.size() > 0) begin
        @(posedge clk_core);
        if (request_queue.size() == gap - 7 && gap >= 8) begin
          gap_edges = remap_edges;
        end
      end
      if (gap >= 8 && remap_edges != gap_edges) begin
        fail($sformatf("region clock running in an idle gap of %0d cycles", gap));
      end
    end
    drain();

    // Table writes in idle cycles and lookups that hit them
    phase = "table";
    for (int i = 0; i < 24; i++) begin
      push_entry({tag_pool[i % 6], set_pool[i / 6]}, 32'($urandom), 1'b1);
    end
    for (int i = 0; i < 400; i++) begin
      if (i % 5 == 4) begin
        push_idle(1);
      end else begin
        push_request(pool_stripe(), 8'($urandom));
      end
    end
    drain();
    for (int s = 0; s < 4; s++) begin
      push_table_read(set_pool[s]);
      read_queue.push_back(int'({set_pool[s], 2'(s)}));
    end
    drain();

    // Writes of one set between back-to-back lookups of it
    phase = "write against lookup";
    for (int i = 0; i < 40; i++) begin
      logic [31:0] stripe;
      stripe = pool_stripe();
      push_entry(stripe, 32'($urandom), 1'($urandom));
      push_request(stripe, 8'($urandom));
      push_request(stripe, 8'($urandom));
      push_idle(1);
      push_request(stripe, 8'($urandom));
      push_request(stripe, 8'($urandom));
      push_request(stripe, 8'($urandom));
    end
    drain();

    // Slot ownership overrides the table, by line bit and by own_force
    phase = "ownership";
    pick_slot_stripes();
    for (int i = 0; i < 512; i++) begin
      own_lines[i] = 1'($urandom);
    end
    own_active = 2'b11;
    for (int slot = 0; slot < 2; slot++) begin
      for (int line = 0; line < 256; line++) begin
        push_request(own_stripe_a[slot*32 +: 32], 8'(line));
        push_request(own_stripe_b[slot*32 +: 32], 8'(line));
      end
    end
    drain();
    force_rate = 50;
    for (int i = 0; i < 600; i++) begin
      push_request(pool_stripe(), 8'($urandom));
    end
    drain();
    force_rate = 0;
    own_active = 2'b01;
    for (int i = 0; i < 200; i++) begin
      push_request(pool_stripe(), 8'($urandom));
    end
    drain();

    // Mixed traffic with slot changes, line flips, table traffic and reads
    phase = "random";
    random_owner = 1'b1;
    force_rate = 10;
    for (int round = 0; round < 40; round++) begin
      for (int s = 0; s < 2; s++) begin
        own_active[s] = 1'($urandom);
      end
      pick_slot_stripes();
      for (int i = 0; i < 500; i++) begin
        if ($urandom_range(99) < 15) begin
          push_idle($urandom_range(3) == 0 ? $urandom_range(20) : 1);
        end else if ($urandom_range(9) == 0) begin
          push_request(32'($urandom), 8'($urandom));
        end else begin
          push_request(pool_stripe(), 8'($urandom));
        end
        if ($urandom_range(99) < 3) begin
          push_entry(pool_stripe(), 32'($urandom), $urandom_range(3) != 0);
        end
        if ($urandom_range(99) < 1) begin
          push_table_read(set_pool[$urandom_range(3)]);
        end
        if ($urandom_range(99) < 1) begin
          read_queue.push_back(int'({set_pool[$urandom_range(3)], 2'($urandom)}));
        end
      end
      drain();
    end
    random_owner = 1'b0;
    force_rate = 0;
    own_active = '0;

    // Reset in mid-traffic, then bring-up again
    phase = "reset in traffic";
    reset_and_bring_up(1'b1);
    for (int s = 0; s < 4; s++) begin
      push_table_read(set_pool[s]);
    end
    for (int i = 0; i < 100; i++) begin
      push_request(pool_stripe(), 8'($urandom));
    end
    drain();

    $display("remap unit: %0d outputs, %0d table hits, %0d overrides (%0d forced), %0d grants, %0d table reads",
             outputs, table_hits, overrides, forced, grants, table_reads);
    if (errors > 0) begin
      $fatal(1, "remap unit: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $fatal(1, "remap unit: timeout");
  end

endmodule
