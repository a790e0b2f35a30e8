// Pins of the design as the bench sees them, and the bench itself.
`timescale 1ns/1ps

interface hre_tb_pins;
  real          period_ns;
  logic         clk_core;
  logic         clk_cfg;
  logic         scan_clk;
  logic         scan_mode;
  logic         rst_n;
  logic         req_valid;
  logic [71:0]  req_data;
  logic         rmp_valid;
  logic [75:0]  rmp_data;
  logic         swp_out_cmd_valid;
  logic [47:0]  swp_out_cmd;
  logic         swp_out_data_valid;
  logic [255:0] swp_out_data;
  logic         swp_out_credit;
  logic         swp_in_cmd_valid;
  logic [47:0]  swp_in_cmd;
  logic         swp_in_data_valid;
  logic [255:0] swp_in_data;
  logic         swp_in_credit;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  // Regional gates (remap, sketch, lists, swap, config), connected only in
  // the gate run
  logic [4:0]   gate_enable;
  int unsigned  gate_edges [5];
endinterface

package hre_tb_pkg;

  import hre_model_pkg::*;

  class hre_bench;

    // Run state
    virtual hre_tb_pins pins;
    hre_reference model;
    string test_name = "workload";
    int    cycle = 0;
    int    watchdog_cycles = 200000;
    int    error_count = 0;
    int    error_limit = 20;
    bit    finished = 1'b0;

    function void fail(string text);
      error_count++;
      $display("BENCH FAIL [cycle %0d] %s", cycle, text);
      if (error_count >= error_limit) begin
        $display("BENCH FAIL [cycle %0d] %0d failures, stopping", cycle, error_count);
        $finish;
      end
    endfunction

    function void drain_model_errors();
      while (model.errors.size() > 0) begin
        fail(model.errors.pop_front());
      end
    endfunction

    // Reset state. Cycle n runs from rising edge n to n+1. Inputs are driven
    // at the falling edge of the cycle they belong to, and outputs are read
    // there too.
    int  reset_cycles_left = 10;
    bit  reset_driven = 1'b1;
    int  reset_start = 1;
    int  reset_release = 1 << 30;
    int  accept_cycle = 1 << 30;
    bit  reinitialise_with_reset = 1'b1;

    // Host traffic
    typedef struct {
      logic [31:0] first;
      int          count;
      int          stride;
      int          weight;
    } stripe_group_t;

    typedef struct {
      int          cycle;
      logic [71:0] data;
    } directed_t;

    typedef struct {
      int          drive_cycle;
      int          out_cycle;
      logic [71:0] data;
    } expected_t;

    int            traffic_percent = 0;
    bit            traffic_steady = 1'b0;
    int            steady_phase = 0;
    int            full_write_percent = 15;
    int            partial_percent = 15;
    stripe_group_t groups [$];
    directed_t     directed [$];
    expected_t     expected [$];
    bit            early_requests = 1'b0;
    int            busy_run = 0;
    int            requests_dropped = 0;
    int            requests_out = 0;
    int            latency_min = 1 << 30;
    int            latency_max = -1;
    int            sent_total = 0;
    int            sent_key [logic [33:0]];
    bit            sent_stripe [logic [31:0]];
    int            late_directed = 0;

    // Channel controller
    typedef struct {
      logic [5:0]    id;
      line_address_t line;
      token_t        token;
      int unsigned   sequence_number;
      int            ready_cycle;
    } pending_read_t;

    pending_read_t pending_reads [$];
    int            credit_due [$];
    int            block_credits = 8;
    int            controller_credits = 2;
    bit            second_beat = 1'b0;
    logic [255:0]  second_beat_data = '0;
    bit            credit_stall = 1'b0;
    bit            responses_in_order = 1'b0;
    int            read_latency_min = 70;
    int            read_latency_max = 100;
    int            credit_delay_min = 2;
    int            credit_delay_max = 12;
    int            responded [line_address_t];
    bit            swap_port_quiet = 1'b0;
    int            swap_timeout = 12000;
    bit            held [line_address_t];

    // Output checks around reset
    function void check_reset_outputs();
      if (pins.rmp_valid !== 1'b0 || pins.swp_out_cmd_valid !== 1'b0 || pins.swp_out_data_valid !== 1'b0 ||
          pins.swp_in_credit !== 1'b0 || pins.axil_awready !== 1'b0 || pins.axil_wready !== 1'b0 ||
          pins.axil_arready !== 1'b0 || pins.axil_bvalid !== 1'b0 || pins.axil_rvalid !== 1'b0) begin
        fail($sformatf({"outputs not 0 in reset (cycle %0d of it): rmp_valid %b swp_out_cmd_valid %b ",
                        "swp_out_data_valid %b swp_in_credit %b awready %b wready %b arready %b ",
                        "bvalid %b rvalid %b"},
                       cycle - reset_start, pins.rmp_valid, pins.swp_out_cmd_valid, pins.swp_out_data_valid,
                       pins.swp_in_credit, pins.axil_awready, pins.axil_wready, pins.axil_arready, pins.axil_bvalid,
                       pins.axil_rvalid));
      end
    endfunction

    function void check_known_outputs();
      if ($isunknown({pins.rmp_valid, pins.swp_out_cmd_valid, pins.swp_out_data_valid, pins.swp_in_credit,
                      pins.axil_awready, pins.axil_wready, pins.axil_arready, pins.axil_bvalid, pins.axil_rvalid})) begin
        fail("a control output is unknown after reset");
      end
    endfunction

    // East port
    function void check_east();
      while (expected.size() > 0 && expected[0].out_cycle < cycle) begin
        fail($sformatf("request driven in cycle %0d (%h) never left the east port",
                       expected[0].drive_cycle, expected[0].data));
        void'(expected.pop_front());
      end
      if (pins.rmp_valid === 1'b1) begin
        if (expected.size() > 0 && expected[0].out_cycle == cycle) begin
          expected_t entry;
          int        latency;
          entry = expected.pop_front();
          latency = cycle - entry.drive_cycle - 1;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          requests_out++;
          model.east_request(entry.data, pins.rmp_data);
          if (sketch_tracking) sample_sketch(entry.data);
        end else begin
          fail($sformatf("east output %h with no request driven five cycles before", pins.rmp_data));
        end
      end else if (expected.size() > 0 && expected[0].out_cycle == cycle) begin
        fail($sformatf("request driven in cycle %0d (%h) did not leave the east port in cycle %0d",
                       expected[0].drive_cycle, expected[0].data, cycle));
        void'(expected.pop_front());
      end
    endfunction

    // Swap port, outbound
    function void check_swap_port();
      if (pins.swp_out_cmd_valid === 1'b1) begin
        logic [1:0]    op;
        line_address_t line;
        if (swap_port_quiet) fail($sformatf("swap command %h in a run without swaps", pins.swp_out_cmd));
        op = pins.swp_out_cmd[47:46];
        line = pins.swp_out_cmd[39:0];
        if (block_credits == 0) begin
          fail($sformatf("swap command %h sent without a credit", pins.swp_out_cmd));
        end else begin
          block_credits--;
        end
        credit_due.push_back(cycle + $urandom_range(credit_delay_max, credit_delay_min));
        if (op == OP_READ) begin
          pending_read_t read;
          read.id = pins.swp_out_cmd[45:40];
          read.line = line;
          read.ready_cycle = cycle + $urandom_range(read_latency_max, read_latency_min);
          model.swap_read(line, read.token, read.sequence_number);
          pending_reads.push_back(read);
        end else if (op == OP_WRITE) begin
          model.swap_write_command(line);
        end else begin
          fail($sformatf("swap command %h with op %b", pins.swp_out_cmd, op));
        end
      end
      if (pins.swp_out_data_valid === 1'b1) begin
        model.swap_beat(pins.swp_out_data);
      end
      if (pins.swp_in_credit === 1'b1) begin
        controller_credits++;
        if (controller_credits > 2) begin
          fail("swp_in_credit returned more credits than responses sent");
          controller_credits = 2;
        end
      end
    endfunction

    function void reset_controller();
      pending_reads.delete();
      credit_due.delete();
      block_credits = 8;
      controller_credits = 2;
      second_beat = 1'b0;
      credit_stall = 1'b0;
    endfunction

    // Swap port, inbound
    function void drive_controller();
      int choice;
      pins.swp_out_credit = 1'b0;
      pins.swp_in_cmd_valid = 1'b0;
      pins.swp_in_data_valid = 1'b0;
      if (!reset_driven && cycle > reset_release) begin
        if (!credit_stall && credit_due.size() > 0 && credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          pins.swp_out_credit = 1'b1;
          block_credits++;
        end
        if (second_beat) begin
          pins.swp_in_data_valid = 1'b1;
          pins.swp_in_data = second_beat_data;
          second_beat = 1'b0;
        end else if (controller_credits > 0) begin
          int ready [$];
          foreach (pending_reads[index]) begin
            token_t token;
            if (pending_reads[index].ready_cycle > cycle) begin
              if (responses_in_order) break;
              continue;
            end
            if (held.exists(pending_reads[index].line)) begin
              if (responses_in_order) break;
              continue;
            end
            if (pending_reads[index].sequence_number != 0) begin
              if (!model.resolve(pending_reads[index].sequence_number, token)) begin
                if (responses_in_order) break;
                continue;
              end
              pending_reads[index].token = token;
              pending_reads[index].sequence_number = 0;
            end
            ready.push_back(index);
            if (responses_in_order) break;
          end
          if (ready.size() > 0) begin
            pending_read_t read;
            choice = ready[$urandom_range(ready.size() - 1, 0)];
            read = pending_reads[choice];
            pending_reads.delete(choice);
            pins.swp_in_cmd_valid = 1'b1;
            pins.swp_in_cmd = {OP_RESPONSE, read.id, read.line};
            pins.swp_in_data_valid = 1'b1;
            pins.swp_in_data = beat_data(read.token, 0);
            second_beat = 1'b1;
            second_beat_data = beat_data(read.token, 1);
            controller_credits--;
            responded[read.line] = cycle;
          end
        end
      end
    endfunction

    // West port
    function logic [71:0] make_request(logic [31:0] stripe, logic [7:0] line,
                                       logic [1:0] opcode, logic [1:0] host);
      logic [5:0]  opcode_high;
      logic [15:0] tag;
      logic [5:0]  offset;
      opcode_high = 6'($urandom);
      tag = 16'($urandom);
      offset = 6'($urandom);
      return {opcode_high, opcode, tag, host, stripe, line, offset};
    endfunction

    function logic [1:0] random_opcode();
      int draw;
      draw = $urandom_range(99, 0);
      if (draw < full_write_percent) return HOST_WRITE;
      if (draw < full_write_percent + partial_percent) return ($urandom_range(1, 0) == 0) ? HOST_PARTIAL : HOST_RMW;
      return HOST_READ;
    endfunction

    function logic [31:0] random_stripe();
      int total;
      int draw;
      total = 0;
      foreach (groups[index]) total += groups[index].weight;
      draw = $urandom_range(total - 1, 0);
      foreach (groups[index]) begin
        if (draw < groups[index].weight) begin
          return groups[index].first +
                 groups[index].stride * $urandom_range(groups[index].count - 1, 0);
        end
        draw -= groups[index].weight;
      end
      return groups[0].first;
    endfunction

    function void add_group(logic [31:0] first, int count, int stride, int weight);
      stripe_group_t group;
      group.first = first;
      group.count = count;
      group.stride = stride;
      group.weight = weight;
      groups.push_back(group);
    endfunction

    function void drive_request();
      bit          valid;
      logic [71:0] data;
      bit          idle_forced;
      valid = 1'b0;
      data = '0;
      idle_forced = (busy_run >= 255) ||
                    (traffic_steady && ((cycle - steady_phase) % 256) == 0);
      if ((!reset_driven || early_requests) && (cycle >= accept_cycle || early_requests) && !idle_forced) begin
        if (directed.size() > 0 && directed[0].cycle <= cycle) begin
          directed_t entry;
          entry = directed.pop_front();
          if (entry.cycle > 0 && entry.cycle < cycle) late_directed++;
          valid = 1'b1;
          data = entry.data;
        end else if (groups.size() > 0 &&
                     (traffic_steady || $urandom_range(99, 0) < traffic_percent)) begin
          valid = 1'b1;
          data = make_request(random_stripe(), 8'($urandom), random_opcode(), 2'($urandom));
        end
      end
      pins.req_valid = valid;
      pins.req_data = valid ? data : 72'($urandom);
      busy_run = valid ? busy_run + 1 : 0;
      if (valid) begin
        if (cycle >= accept_cycle && !reset_driven) begin
          expected_t entry;
          logic [33:0] key;
          entry.drive_cycle = cycle;
          entry.out_cycle = cycle + 5;
          entry.data = data;
          expected.push_back(entry);
          key = {data[47:46], data[45:14]};
          sent_total++;
          if (sent_key.exists(key)) sent_key[key]++;
          else sent_key[key] = 1;
          sent_stripe[data[45:14]] = 1'b1;
        end else begin
          requests_dropped++;
        end
      end
    endfunction

    // Reset driver
    function void drive_reset();
      if (reset_cycles_left > 0) begin
        if (!reset_driven) begin
          reset_start = cycle;
          reset_release = 1 << 30;
          accept_cycle = 1 << 30;
          // Requests still in the pipeline may or may not leave the east port
          // before the sixth edge, so we stop expecting them.
          while (expected.size() > 0 && expected[expected.size() - 1].out_cycle > cycle) begin
            void'(expected.pop_back());
          end
          model.reset_block();
          if (reinitialise_with_reset) model.reinitialise_memory();
          sketch.clear();
          hot_expected.delete();
          reset_controller();
          shadow_reset();
          sent_key.delete();
          sent_stripe.delete();
          sent_total = 0;
          gate_reset();
        end
        reset_driven = 1'b1;
        reset_cycles_left--;
        pins.rst_n = 1'b0;
      end else begin
        if (reset_driven) begin
          reset_release = cycle;
          accept_cycle = cycle + 256;
        end
        reset_driven = 1'b0;
        pins.rst_n = 1'b1;
      end
    endfunction

    // Regional gates. The bench keeps the cycle in which the last cause of
    // each region that it can see at the ports ends. Once the region's
    // settle time has passed since then, its gate enable must be low and its
    // gated clock still. Reset, the bring-up sweep and scan mode are causes
    // for every region.
    localparam int REGIONS = 5;
    localparam int REMAP = 0;
    localparam int SKETCH = 1;
    localparam int LISTS = 2;
    localparam int SWAP = 3;
    localparam int CONFIG = 4;
    localparam string REGION_NAMES [REGIONS] = '{"remap", "sketch", "lists", "swap", "config"};

    // Settle times in clk_core cycles. They count from the cycle in which
    // the last request is on the east port (remap), in which sampling stops
    // being live (sketch, lists), of the last swap port transfer or credit
    // with nothing outstanding (swap), and of the last AXI valid (config).
    // They allow for the enable flop one cycle ahead of each gate, the last
    // sketch slot and the list update that it sends, and the table writes
    // and the last old lookup before a slot is released.
    localparam int SAMPLING_LIVE = 256;
    localparam int GATE_SETTLE [REGIONS] = '{4, 8, 16, 24, 4};

    // A slot writes its table entries in idle west cycles before it is
    // released, so requests right behind the last swap transfer keep the
    // swap region busy.
    localparam int SLOT_RELEASE = 8;

    // With AUTO_SWAP_EN set, a list update, a register write or a freed
    // slot starts a walk that tries the eligible entries one at a time, each
    // with a read of two table sets. 1,024 cycles covers both lists.
    localparam int START_WALK = 1024;

    // An epoch can end at any sample once the requests since reset reach
    // the shortest EPOCH_LENGTH written. Its halving walk then keeps the
    // sketch busy for at most a backlog of 511 words, one word in each
    // maintenance slot of 16 cycles.
    localparam int HALVING_CYCLES = 511 * 16;

    bit          gate_watch = 1'b0;
    int          gate_cause [REGIONS];
    int          gate_checked [REGIONS];
    int          gate_longest [REGIONS];
    int unsigned gate_edges_seen [REGIONS];
    bit          gate_closed [REGIONS];
    bit          gate_reported [REGIONS];

    // Ends of the causes seen at the ports
    int          last_setup = 0;
    int          last_request = 0;
    int          last_swap = 0;
    int          last_axi = 0;
    int          last_write = 0;
    int          halving_until = 0;

    // Register state that moves them
    bit          command_pending = 1'b0;
    bit          read_pending = 1'b0;
    bit          command_before;
    bit          read_before;
    logic [31:0] control_value = '0;
    logic [31:0] epoch_value = 32'h1000;
    int          epoch_floor = 32'h1000;
    bit          tracked = 1'b0;
    int          tracked_out = 0;

    function void gate_reset();
      command_pending = 1'b0;
      read_pending = 1'b0;
      control_value = '0;
      epoch_value = 32'h1000;
      epoch_floor = 32'h1000;
      tracked = 1'b0;
      tracked_out = 0;
      halving_until = 0;
    endfunction

    // A write lands before its response, so a toggle or an enable that it
    // sets counts from the start of the write, and is taken back if the
    // write is refused.
    function void gate_write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      command_before = command_pending;
      read_before = read_pending;
      case (address)
        REG_CONTROL: begin
          control_value |= strobe_merge(control_value, data, strobe) & register_mask(REG_CONTROL);
          if (control_value[0]) tracked = 1'b1;
        end
        REG_SWAP_COMMAND: command_pending = 1'b1;
        REG_READ_INDEX:   read_pending = 1'b1;
        default: ;
      endcase
    endfunction

    function void gate_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] response);
      if (response !== 2'b00) begin
        if (address == REG_SWAP_COMMAND) command_pending = command_before;
        if (address == REG_READ_INDEX) read_pending = read_before;
        return;
      end
      case (address)
        REG_CONTROL: begin
          control_value = strobe_merge(control_value, data, strobe) & register_mask(REG_CONTROL);
          if (control_value[0]) tracked = 1'b1;
        end
        REG_EPOCH_LENGTH: begin
          epoch_value = strobe_merge(epoch_value, data, strobe) & register_mask(REG_EPOCH_LENGTH);
          if (epoch_value == 0 && epoch_floor > (1 << 20)) epoch_floor = 1 << 20;
          if (epoch_value != 0 && epoch_value < epoch_floor) epoch_floor = epoch_value;
          if (tracked && tracked_out >= epoch_floor) halving_until = cycle + HALVING_CYCLES;
        end
        default: ;
      endcase
    endfunction

    function void gate_status(logic [31:0] status, logic [1:0] response);
      if (response !== 2'b00) return;
      if (!status[STATUS_COMMAND_BUSY]) command_pending = 1'b0;
      if (!status[STATUS_READ_BUSY]) read_pending = 1'b0;
    endfunction

    function int later(int first, int second);
      return (first > second) ? first : second;
    endfunction

    function void gate_step();
      bit swap_port;
      bit outstanding;
      int toggles;

      // Causes seen in this cycle
      if (reset_driven || cycle <= accept_cycle || pins.scan_mode !== 1'b0) last_setup = cycle;
      if (pins.req_valid) last_request = cycle + 5;
      if (pins.rmp_valid === 1'b1 && tracked) begin
        tracked_out++;
        if (tracked_out >= epoch_floor) halving_until = cycle + HALVING_CYCLES;
      end
      swap_port = pins.swp_out_cmd_valid === 1'b1 || pins.swp_out_data_valid === 1'b1 ||
                  pins.swp_in_credit === 1'b1 || pins.swp_out_credit || pins.swp_in_cmd_valid ||
                  pins.swp_in_data_valid;
      outstanding = pending_reads.size() > 0 || second_beat || credit_due.size() > 0 ||
                    block_credits != 8 || controller_credits != 2 || !model.quiet();
      if (swap_port || outstanding || command_pending) last_swap = cycle;
      if (pins.req_valid && cycle - last_swap <= SLOT_RELEASE) last_swap = cycle;
      if (pins.axil_awvalid || pins.axil_wvalid || pins.axil_bvalid === 1'b1) last_write = cycle;
      if (pins.axil_arvalid || pins.axil_rvalid === 1'b1 || command_pending || read_pending) last_axi = cycle;
      last_axi = later(last_axi, last_write);

      // Region causes. A register write may reach any region. A start and a
      // swap end use the table, and the lists gate follows the sketch and
      // the swap engine. An indirect read uses the table or the lists, and
      // a software command the table.
      toggles = later(last_write, (command_pending || read_pending) ? cycle : last_setup);
      gate_cause[SKETCH] = later(later(last_setup, last_write), later(last_request + SAMPLING_LIVE, halving_until));
      gate_cause[CONFIG] = later(last_setup, last_axi);
      gate_cause[SWAP] = later(later(last_setup, last_write), last_swap);
      if (control_value[1]) begin
        gate_cause[SWAP] = later(gate_cause[SWAP],
                                 later(later(last_swap, last_write), last_request + SAMPLING_LIVE) + START_WALK);
      end
      gate_cause[LISTS] = later(toggles, later(gate_cause[SKETCH], gate_cause[SWAP] + GATE_SETTLE[SWAP]));
      gate_cause[REMAP] = later(toggles, later(last_request, gate_cause[SWAP] + GATE_SETTLE[SWAP]));

      foreach (gate_cause[region]) begin
        int since;
        since = cycle - gate_cause[region];
        if (gate_watch && pins.gate_enable[region] !== 1'b0 && since > gate_longest[region]) begin
          gate_longest[region] = since;
        end
        if (since < GATE_SETTLE[region]) begin
          gate_closed[region] = 1'b0;
          gate_reported[region] = 1'b0;
        end else if (gate_watch) begin
          gate_checked[region]++;
          if (!gate_reported[region] && pins.gate_enable[region] !== 1'b0) begin
            gate_reported[region] = 1'b1;
            fail($sformatf("%s gate enable is %b %0d cycles after the region's last cause (settle time %0d)",
                           REGION_NAMES[region], pins.gate_enable[region], since, GATE_SETTLE[region]));
          end else if (!gate_reported[region] && gate_closed[region] &&
                       pins.gate_edges[region] != gate_edges_seen[region]) begin
            gate_reported[region] = 1'b1;
            fail($sformatf("%s gate passed a clock edge with its enable low, %0d cycles after the region's last cause",
                           REGION_NAMES[region], since));
          end
          gate_closed[region] = (pins.gate_enable[region] === 1'b0);
        end
        gate_edges_seen[region] = pins.gate_edges[region];
      end
    endfunction

    function void gate_summary();
      if (!gate_watch) begin
        $display("regional gates not watched: the gate pins are connected only in the gate run");
        return;
      end
      foreach (gate_cause[region]) begin
        $display("gate %s: %0d idle cycles checked, enable seen high at most %0d cycles after a cause",
                 REGION_NAMES[region], gate_checked[region], gate_longest[region]);
      end
    endfunction

    // Every cycle, at the falling edge of clk_core
    task cycle_loop();
      forever begin
        @(negedge pins.clk_core);
        cycle_step();
      end
    endtask

    function void cycle_step();
      cycle++;
      model.cycle = cycle;
      if (cycle > reset_start && cycle <= reset_start + 5) begin
        // The sixth edge of reset clears the outputs: before it they are free.
      end else if (cycle >= reset_start + 6 && cycle <= reset_release) begin
        check_reset_outputs();
      end else if (cycle > reset_release) begin
        check_known_outputs();
        check_swap_port();
        check_east();
        drain_model_errors();
        foreach (model.active_episodes[index]) begin
          if (cycle - model.active_episodes[index].first_move_cycle == swap_timeout) begin
            fail($sformatf("swap of %h and %h still moving lines %0d cycles after its first move",
                           model.active_episodes[index].stripe_x, model.active_episodes[index].stripe_y,
                           swap_timeout));
          end
        end
      end
      if (cycle > watchdog_cycles && !finished) begin
        fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
        $finish;
      end
      drive_reset();
      drive_request();
      drive_controller();
      gate_step();
    endfunction

    // Waits, all ending just after a rising edge of clk_core
    task wait_cycles(int count);
      repeat (count) @(posedge pins.clk_core);
    endtask

    task wait_until(int target);
      while (cycle < target) @(posedge pins.clk_core);
    endtask

    task wait_ready();
      while (cycle < accept_cycle) @(posedge pins.clk_core);
    endtask

    // AXI4-Lite master on clk_cfg. It drives at the falling clk_core edge
    // in the high half of clk_cfg and samples a quarter period later, so a
    // ready that depends on valid has settled.
    bit axi_aborted = 1'b0;
    logic [31:0] shadow [logic [11:0]];
    int  bready_delay_max = 0;
    int  rready_delay_max = 0;

    function void shadow_reset();
      foreach (READ_WRITE_REGISTERS[index]) begin
        shadow[READ_WRITE_REGISTERS[index]] = register_reset(READ_WRITE_REGISTERS[index]);
      end
    endfunction

    task cfg_edge();
      do begin
        @(negedge pins.clk_core);
      end while (pins.clk_cfg !== 1'b1);
    endtask

    task axi_write(input logic [11:0] address, input logic [31:0] data,
                   input logic [3:0] strobe, output logic [1:0] response,
                   input int order = 0);
      bit address_done;
      bit data_done;
      bit address_now;
      bit data_now;
      bit done;
      int waited;
      int delay;
      address_done = 1'b0;
      data_done = 1'b0;
      done = 1'b0;
      waited = 0;
      axi_aborted = 1'b0;
      response = 2'bxx;
      delay = $urandom_range(bready_delay_max, 0);
      gate_write_start(address, data, strobe);
      cfg_edge();
      pins.axil_awaddr = address;
      pins.axil_wdata = data;
      pins.axil_wstrb = strobe;
      pins.axil_awvalid = (order != 2);
      pins.axil_wvalid = (order != 1);
      pins.axil_bready = (delay == 0);
      while (!done) begin
        #(pins.period_ns / 4.0);
        if (pins.rst_n !== 1'b1) begin
          axi_aborted = 1'b1;
          break;
        end
        if (pins.axil_bvalid === 1'b1 && !(address_done && data_done)) begin
          fail($sformatf("AXI write to %h: bvalid before the address and data were taken", address));
        end
        if (pins.axil_bvalid === 1'b1 && pins.axil_bready === 1'b1) begin
          response = pins.axil_bresp;
          done = 1'b1;
        end
        address_now = pins.axil_awvalid && (pins.axil_awready === 1'b1);
        data_now = pins.axil_wvalid && (pins.axil_wready === 1'b1);
        cfg_edge();
        if (address_now) address_done = 1'b1;
        if (data_now) data_done = 1'b1;
        if (address_done) pins.axil_awvalid = 1'b0;
        else if (order == 2 && data_done) pins.axil_awvalid = 1'b1;
        if (data_done) pins.axil_wvalid = 1'b0;
        else if (order == 1 && address_done) pins.axil_wvalid = 1'b1;
        if (delay > 0) delay--;
        pins.axil_bready = !done && (delay == 0);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("AXI write to %h got no response", address));
          break;
        end
      end
      pins.axil_awvalid = 1'b0;
      pins.axil_wvalid = 1'b0;
      pins.axil_bready = 1'b0;
      gate_write(address, data, strobe, response);
      @(posedge pins.clk_core);
    endtask

    // A second write offered while the first response waits for bready.
    // The slave may hold the second back, but each write gets a response
    // of its own.
    task axi_write_behind(input logic [11:0] first_address, input logic [31:0] first_data,
                          input logic [11:0] second_address, input logic [31:0] second_data);
      bit address_now;
      bit data_now;
      bit second_offered;
      int offered_at;
      int responses;
      int waited;
      responses = 0;
      waited = 0;
      second_offered = 1'b0;
      offered_at = 0;
      cfg_edge();
      pins.axil_awaddr = first_address;
      pins.axil_wdata = first_data;
      pins.axil_wstrb = 4'hF;
      pins.axil_awvalid = 1'b1;
      pins.axil_wvalid = 1'b1;
      pins.axil_bready = 1'b0;
      while (responses < 2 && waited < 200) begin
        #(pins.period_ns / 4.0);
        if (pins.rst_n !== 1'b1) break;
        if (pins.axil_bvalid === 1'b1 && pins.axil_bready === 1'b1) begin
          if (pins.axil_bresp !== 2'b00) fail($sformatf("write %0d of two answered %b", responses + 1, pins.axil_bresp));
          responses++;
        end
        address_now = pins.axil_awvalid && (pins.axil_awready === 1'b1);
        data_now = pins.axil_wvalid && (pins.axil_wready === 1'b1);
        cfg_edge();
        if (address_now) pins.axil_awvalid = 1'b0;
        if (data_now) pins.axil_wvalid = 1'b0;
        if (!second_offered && !pins.axil_awvalid && !pins.axil_wvalid) begin
          second_offered = 1'b1;
          offered_at = waited;
          pins.axil_awaddr = second_address;
          pins.axil_wdata = second_data;
          pins.axil_awvalid = 1'b1;
          pins.axil_wvalid = 1'b1;
        end
        pins.axil_bready = second_offered && (waited >= offered_at + 6) && responses < 2;
        waited++;
      end
      if (responses != 2) fail($sformatf("two writes, the second offered while the first response waited, got %0d responses", responses));
      gate_write(first_address, first_data, 4'hF, 2'b00);
      gate_write(second_address, second_data, 4'hF, 2'b00);
      pins.axil_awvalid = 1'b0;
      pins.axil_wvalid = 1'b0;
      pins.axil_bready = 1'b0;
      @(posedge pins.clk_core);
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data,
                  output logic [1:0] response);
      bit address_done;
      bit address_now;
      bit done;
      int waited;
      int delay;
      address_done = 1'b0;
      done = 1'b0;
      waited = 0;
      axi_aborted = 1'b0;
      data = 'x;
      response = 2'bxx;
      delay = $urandom_range(rready_delay_max, 0);
      cfg_edge();
      pins.axil_araddr = address;
      pins.axil_arvalid = 1'b1;
      pins.axil_rready = (delay == 0);
      while (!done) begin
        #(pins.period_ns / 4.0);
        if (pins.rst_n !== 1'b1) begin
          axi_aborted = 1'b1;
          break;
        end
        if (pins.axil_rvalid === 1'b1 && !address_done) begin
          fail($sformatf("AXI read of %h: rvalid before the address was taken", address));
        end
        if (pins.axil_rvalid === 1'b1 && pins.axil_rready === 1'b1) begin
          data = pins.axil_rdata;
          response = pins.axil_rresp;
          done = 1'b1;
        end
        address_now = pins.axil_arvalid && (pins.axil_arready === 1'b1);
        cfg_edge();
        if (address_now) address_done = 1'b1;
        if (address_done) pins.axil_arvalid = 1'b0;
        if (delay > 0) delay--;
        pins.axil_rready = !done && (delay == 0);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("AXI read of %h got no response", address));
          break;
        end
      end
      pins.axil_arvalid = 1'b0;
      pins.axil_rready = 1'b0;
      if (address == REG_STATUS) gate_status(data, response);
      @(posedge pins.clk_core);
    endtask

    task write_register(logic [11:0] address, logic [31:0] data,
                        logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      axi_write(address, data, strobe, response);
      if (axi_aborted) return;
      if (response !== 2'b00) begin
        fail($sformatf("write of %h to register %h answered %b", data, address, response));
        return;
      end
      if (shadow.exists(address)) begin
        shadow[address] = strobe_merge(shadow[address], data, strobe) & register_mask(address);
      end
      case (address)
        REG_STRIPE_BASE:  model.range_base = shadow[address];
        REG_STRIPE_LIMIT: begin
          model.range_limit = shadow[address];
          model.range_valid = 1'b1;
        end
        REG_RECOPY_LIMIT: model.recopy_limit = shadow[address];
        default: ;
      endcase
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      if (axi_aborted) return;
      if (response !== 2'b00) begin
        fail($sformatf("read of register %h answered %b", address, response));
      end
      if ($isunknown(data)) begin
        fail($sformatf("read of register %h returned %h", address, data));
      end
      if ((data & ~register_mask(address)) != 0) begin
        fail($sformatf("register %h reads %h, with unused bits set", address, data));
      end
    endtask

    task read_status(output logic [31:0] status);
      read_register(REG_STATUS, status);
    endtask

    // Indirect reads
    task read_indirect(input int space, input int index, output logic [31:0] data0,
                       output logic [31:0] data1);
      logic [31:0] status;
      logic [31:0] data2;
      int          polls;
      write_register(REG_READ_INDEX, {18'b0, 2'(space), 2'b0, 10'(index)});
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (polls > 400) begin
          fail($sformatf("indirect read of space %0d index %0d never finished", space, index));
          break;
        end
      end while (status[STATUS_READ_BUSY]);
      read_register(REG_READ_DATA0, data0);
      read_register(REG_READ_DATA1, data1);
      read_register(REG_READ_DATA2, data2);
      if (data2 != {18'b0, 2'(space), 2'b0, 10'(index)}) begin
        fail($sformatf("READ_DATA2 is %h after a read of space %0d index %0d", data2, space, index));
      end
    endtask

    task read_table_entry(input int set, input int way, output logic [63:0] entry);
      logic [31:0] data0;
      logic [31:0] data1;
      read_indirect(0, set * 4 + way, data0, data1);
      entry = {data1, data0};
    endtask

    typedef struct {
      bit          valid;
      logic [1:0]  host;
      logic [31:0] stripe;
      int          figure;
    } list_entry_t;

    task read_list(input int space, output list_entry_t entries [$]);
      int depth;
      depth = (space == 1) ? HOT_DEPTH : COLD_DEPTH;
      entries.delete();
      for (int index = 0; index < depth; index++) begin
        logic [31:0] data0;
        logic [31:0] data1;
        list_entry_t entry;
        read_indirect(space, index, data0, data1);
        entry.valid = data1[31];
        entry.stripe = data0;
        if (space == 1) begin
          entry.host = data1[17:16];
          entry.figure = data1[15:0];
          if (data1[30:18] != 0) fail($sformatf("hot entry %0d has unused bits set: %h", index, data1));
        end else begin
          entry.host = 2'b00;
          entry.figure = data1[17:0];
          if (data1[30:18] != 0) fail($sformatf("cold entry %0d has unused bits set: %h", index, data1));
        end
        entries.push_back(entry);
      end
    endtask

    bit cold_untouched_zero = 1'b0;

    // Count-min bound of a stripe's cold figure: for each host, the least
    // over the rows of the requests since reset whose keys share the key's
    // counter. A reset clears the sketch and sent_key alike, probes
    // increment nothing and halving only lowers a counter.
    function int unsigned cold_bound(logic [31:0] stripe);
      int unsigned bound;
      bound = 0;
      for (int host = 0; host < 4; host++) begin
        sketch_key_t key;
        int unsigned least;
        key = sketch_key(2'(host), stripe);
        least = '1;
        for (int row = 0; row < SKETCH_ROWS; row++) begin
          int          counter;
          int unsigned shared;
          counter = sketch_index(row, key);
          shared = 0;
          foreach (sent_key[other]) begin
            if (sketch_index(row, other) == counter) shared += sent_key[other];
          end
          if (shared < least) least = shared;
        end
        bound += least;
      end
      return bound;
    endfunction

    task check_lists(output int hot_valid, output int cold_valid);
      list_entry_t hot [$];
      list_entry_t cold [$];
      bit          seen_hot [logic [33:0]];
      bit          seen_cold [logic [31:0]];
      read_list(1, hot);
      read_list(2, cold);
      hot_valid = 0;
      cold_valid = 0;
      foreach (hot[index]) begin
        logic [33:0] key;
        if (!hot[index].valid) continue;
        hot_valid++;
        key = {hot[index].host, hot[index].stripe};
        if (index > 0 && !hot[index - 1].valid) fail($sformatf("hot entry %0d is valid after an invalid one", index));
        if (index > 0 && hot[index - 1].valid && hot[index - 1].figure < hot[index].figure) begin
          fail($sformatf("hot list not sorted: entry %0d has %0d, entry %0d has %0d",
                         index - 1, hot[index - 1].figure, index, hot[index].figure));
        end
        if (seen_hot.exists(key)) fail($sformatf("hot list holds key %h twice", key));
        seen_hot[key] = 1'b1;
        if (!sent_key.exists(key)) fail($sformatf("hot entry %0d has key %h, never requested since reset", index, key));
        if (!model.in_range(hot[index].stripe)) fail($sformatf("hot entry %0d has stripe %h outside the installed range", index, hot[index].stripe));
        if (hot[index].figure < 1 || hot[index].figure > sent_total) begin
          fail($sformatf("hot entry %0d (key %h) has estimate %0d, after %0d requests",
                         index, key, hot[index].figure, sent_total));
        end
      end
      foreach (cold[index]) begin
        if (!cold[index].valid) continue;
        cold_valid++;
        if (index > 0 && !cold[index - 1].valid) fail($sformatf("cold entry %0d is valid after an invalid one", index));
        if (index > 0 && cold[index - 1].valid && cold[index - 1].figure > cold[index].figure) begin
          fail($sformatf("cold list not sorted: entry %0d has %0d, entry %0d has %0d",
                         index - 1, cold[index - 1].figure, index, cold[index].figure));
        end
        if (seen_cold.exists(cold[index].stripe)) fail($sformatf("cold list holds stripe %h twice", cold[index].stripe));
        seen_cold[cold[index].stripe] = 1'b1;
        if (!model.in_range(cold[index].stripe)) begin
          fail($sformatf("cold entry %0d has stripe %h outside the installed range", index, cold[index].stripe));
        end
        if (cold[index].figure > 4 * sent_total) begin
          fail($sformatf("cold entry %0d has figure %0d after %0d requests", index, cold[index].figure, sent_total));
        end
        if (cold_untouched_zero && !sent_stripe.exists(cold[index].stripe)) begin
          int unsigned bound;
          bound = cold_bound(cold[index].stripe);
          if (cold[index].figure > bound) begin
            fail($sformatf("cold entry %0d: stripe %h was never requested but has figure %0d, above its bound %0d",
                           index, cold[index].stripe, cold[index].figure, bound));
          end else if (cold[index].figure != 0) begin
            $display("cold entry %0d: stripe %h was never requested and has figure %0d, within its bound %0d",
                     index, cold[index].stripe, cold[index].figure, bound);
          end
        end
      end
      $display("lists at cycle %0d: %0d hot entries (head %0d), %0d cold entries", cycle, hot_valid,
               hot_valid > 0 ? hot[0].figure : 0, cold_valid);
    endtask

    // Software commands
    task software_command(input logic [1:0] command, input logic [31:0] stripe_a,
                          input logic [31:0] stripe_b, output int result,
                          output int reason);
      logic [31:0] status;
      logic [31:0] value;
      int          polls;
      write_register(REG_SWAP_A, stripe_a);
      if (command == COMMAND_SWAP) write_register(REG_SWAP_B, stripe_b);
      write_register(REG_SWAP_COMMAND, {30'b0, command});
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (polls > 1000) begin
          fail("software command stays busy");
          break;
        end
      end while (status[STATUS_COMMAND_BUSY]);
      read_register(REG_SWAP_RESULT, value);
      result = value[1:0];
      reason = value[7:4];
    endtask

    task expect_command(input logic [1:0] command, input logic [31:0] stripe_a,
                        input logic [31:0] stripe_b, input int result_expected,
                        input int reason_expected, input string what);
      int result;
      int reason;
      software_command(command, stripe_a, stripe_b, result, reason);
      if (result != result_expected || (result_expected == RESULT_REFUSED && reason != reason_expected)) begin
        fail($sformatf("%s: %s of %h and %h gave result %0d reason %0d, expected %0d reason %0d",
                       what, command == COMMAND_SWAP ? "swap" : "restore", stripe_a, stripe_b,
                       result, reason, result_expected, reason_expected));
      end else begin
        $display("%s: %s of %h and %h gave result %0d reason %0d", what,
                 command == COMMAND_SWAP ? "swap" : "restore", stripe_a, stripe_b, result, reason);
      end
    endtask

    // Waits until no slot is active and no command is pending
    task wait_swaps_idle(int limit);
      logic [31:0] status;
      int          start;
      start = cycle;
      forever begin
        read_status(status);
        if (!status[STATUS_SLOT0_ACTIVE] && !status[STATUS_SLOT1_ACTIVE] &&
            !status[STATUS_COMMAND_BUSY]) break;
        if (cycle - start > limit) begin
          fail($sformatf("swap slots still active after %0d cycles (STATUS %h, %0d pairs in transit)",
                         limit, status, model.transit_count()));
          break;
        end
        wait_cycles(50);
      end
    endtask

    task wait_transit_count(int count, int limit);
      int start;
      start = cycle;
      while (model.transit_count() != count && cycle - start < limit) @(posedge pins.clk_core);
    endtask

    task wait_finished_episodes(int count, int limit);
      int start;
      start = cycle;
      while (model.finished_episodes.size() < count && cycle - start < limit) @(posedge pins.clk_core);
      if (model.finished_episodes.size() < count) begin
        fail($sformatf("%0d swaps finished after %0d cycles, expected %0d",
                       model.finished_episodes.size(), limit, count));
      end
    endtask

    // Table checks: every swapped pair has its two entries, no set holds a
    // tag twice, and ENTRY_COUNT agrees.
    task check_table();
      bit          sets [int];
      logic [31:0] count;
      foreach (model.partner[stripe]) sets[int'(stripe[7:0])] = 1'b1;
      foreach (sets[set]) begin
        logic [63:0] entries [4];
        for (int way = 0; way < 4; way++) read_table_entry(set, way, entries[way]);
        for (int way = 0; way < 4; way++) begin
          logic [31:0] stripe;
          if (!entries[way][63]) continue;
          stripe = {entries[way][62:39], 8'(set)};
          if (entries[way][6:0] != 0) fail($sformatf("set %h way %0d has spare bits %h", set, way, entries[way][6:0]));
          for (int other = way + 1; other < 4; other++) begin
            if (entries[other][63] && entries[other][62:39] == entries[way][62:39]) begin
              fail($sformatf("set %h holds tag %h in ways %0d and %0d", set, entries[way][62:39], way, other));
            end
          end
          if (!model.is_swapped(stripe)) begin
            fail($sformatf("set %h way %0d holds %h -> %h, but %h is not swapped", set, way,
                           stripe, entries[way][38:7], stripe));
          end else if (entries[way][38:7] != model.partner[stripe]) begin
            fail($sformatf("set %h way %0d maps %h to %h, swapped with %h", set, way, stripe,
                           entries[way][38:7], model.partner[stripe]));
          end
        end
        foreach (model.partner[stripe]) begin
          bit found;
          if (int'(stripe[7:0]) != set || !model.is_swapped(stripe)) continue;
          found = 1'b0;
          for (int way = 0; way < 4; way++) begin
            if (entries[way][63] && entries[way][62:39] == stripe[31:8]) found = 1'b1;
          end
          if (!found) fail($sformatf("swapped stripe %h has no entry in set %h", stripe, set));
        end
      end
      read_register(REG_ENTRY_COUNT, count);
      if (count != 2 * model.swapped_pairs()) begin
        fail($sformatf("ENTRY_COUNT is %0d with %0d swapped pairs", count, model.swapped_pairs()));
      end
    endtask

    // Swap statistics
    task report_swaps(string label);
      int total_cycles;
      int total_rereads;
      int count;
      count = 0;
      total_cycles = 0;
      total_rereads = 0;
      foreach (model.finished_episodes[index]) begin
        swap_episode episode;
        episode = model.finished_episodes[index];
        count++;
        total_cycles += episode.last_move_cycle - episode.start_cycle;
        total_rereads += episode.reads - 2 * LINES;
        $display("%s %0d: %h and %h, %s, cycles %0d to %0d (%0d), reads %0d, recopied %0d, forced %0d",
                 label, index, episode.stripe_x, episode.stripe_y,
                 episode.restore ? "restore" : "swap", episode.start_cycle, episode.last_move_cycle,
                 episode.last_move_cycle - episode.start_cycle, episode.reads,
                 episode.reads - 2 * LINES, episode.forced_moves);
      end
      if (count > 0) begin
        $display("FIGURE swap_cycles %0d", total_cycles / count);
        $display("FIGURE swap_recopies %0.2f", real'(total_rereads) / real'(count));
      end
    endtask

    // Swaps seen per stripe
    function int episodes_with(logic [31:0] stripe);
      int count;
      count = 0;
      foreach (model.finished_episodes[index]) begin
        if (model.finished_episodes[index].stripe_x == stripe ||
            model.finished_episodes[index].stripe_y == stripe) count++;
      end
      return count;
    endfunction

    // Common steps
    task start_run(int initial_reset = 10);
      shadow_reset();
      reset_cycles_left = initial_reset;
      wait_ready();
      wait_cycles(4);
    endtask

    task stop_traffic();
      traffic_percent = 0;
      traffic_steady = 1'b0;
      groups.delete();
      while (directed.size() > 0) @(posedge pins.clk_core);
      wait_cycles(8);
    endtask

    task write_range(logic [31:0] base, logic [31:0] limit);
      write_register(REG_STRIPE_BASE, base);
      write_register(REG_STRIPE_LIMIT, limit);
    endtask

    // Reads every line of a stripe once, back to back
    task read_stripe(logic [31:0] stripe);
      for (int line = 0; line < LINES; line++) begin
        directed_t entry;
        entry.cycle = 0;
        entry.data = make_request(stripe, 8'(line), HOST_READ, 2'($urandom));
        directed.push_back(entry);
      end
    endtask

    task wait_directed();
      while (directed.size() > 0) @(posedge pins.clk_core);
      wait_cycles(8);
    endtask

    task finish_run();
      int checked;
      stop_traffic();
      wait_cycles(20);
      if (!model.quiet()) begin
        int start;
        start = cycle;
        while (!model.quiet() && cycle - start < 20000) @(posedge pins.clk_core);
        if (!model.quiet()) fail("the swap port did not come to rest");
      end
      wait_cycles(300);
      if (pending_reads.size() != 0) fail($sformatf("%0d swap reads never answered", pending_reads.size()));
      if (controller_credits != 2) fail($sformatf("the block kept %0d response credits", 2 - controller_credits));
      checked = model.check_memory();
      drain_model_errors();
      finished = 1'b1;
      $display("run %s: %0d cycles, %0d requests out, %0d swap reads, %0d swap writes, %0d lines checked",
               test_name, cycle, requests_out, model.swap_reads, model.swap_writes, checked);
      if (latency_max >= 0) begin
        $display("east latency %0d to %0d cycles from the west flop", latency_min, latency_max);
      end
      if (late_directed > 0) $display("note: %0d directed requests left later than planned", late_directed);
      gate_summary();
    endtask

    // Runs

    // Sustained traffic with sampling, list updates and automatic swaps
    task test_workload();
      int          window_start;
      int          window_end;
      int          out_start;
      int          out_end;
      real         gbps;
      logic [31:0] value;
      watchdog_cycles = 60000;
      start_run();
      write_range(32'h0001_0000, 32'h0001_00FF);
      write_register(REG_EPOCH_LENGTH, 2048);
      write_register(REG_HOT_THRESHOLD, 24);
      write_register(REG_COLD_THRESHOLD, 8);
      write_register(REG_CONTROL, 32'h3);
      model.other_channel = 1'b1;

      // Hot stripes on channels 1 to 4, the rest spread over channels 0 to 5
      // inside and outside the range, so channels 6 and 7 give the cold side.
      add_group(32'h0001_0011, 1, 1, 8);
      add_group(32'h0001_0022, 1, 1, 8);
      add_group(32'h0001_0033, 1, 1, 8);
      add_group(32'h0001_0044, 1, 1, 8);
      add_group(32'h0001_0053, 1, 1, 8);
      add_group(32'h0001_0062, 1, 1, 8);
      for (int channel = 0; channel < 6; channel++) begin
        add_group(32'h0001_0000 + channel, 32, 8, 6);
        add_group(32'h0007_0000 + channel, 512, 8, 2);
      end
      full_write_percent = 15;
      partial_percent = 15;
      steady_phase = cycle + 1;
      traffic_steady = 1'b1;

      // Steady window, a whole number of 256-cycle frames
      wait_cycles(2048);
      window_start = cycle;
      out_start = requests_out;
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      wait_cycles(256 * 96);
      window_end = cycle;
      out_end = requests_out;
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      gbps = 64.0 * real'(out_end - out_start) / (real'(window_end - window_start) * pins.period_ns);
      $display("FIGURE remap_gbps %0.2f", gbps);
      $display("FIGURE remap_latency_min %0d", latency_min);
      $display("FIGURE remap_latency_max %0d", latency_max);
      if (out_end - out_start != (window_end - window_start) / 256 * 255) begin
        fail($sformatf("%0d requests left the east port in %0d cycles of steady traffic",
                       out_end - out_start, window_end - window_start));
      end

      // Let the swaps in flight finish, then check the table and the data
      write_register(REG_CONTROL, 32'h1);
      stop_traffic();
      wait_swaps_idle(20000);
      if (model.finished_episodes.size() < 2) begin
        fail($sformatf("only %0d automatic swaps in the workload", model.finished_episodes.size()));
      end
      report_swaps("workload swap");
      read_register(REG_SWAP_COUNT, value);
      if (value != model.finished_episodes.size()) begin
        fail($sformatf("SWAP_COUNT is %0d, %0d swaps seen", value, model.finished_episodes.size()));
      end
      check_recopy_count();
      check_table();
      begin
        int hot_valid;
        int cold_valid;
        check_lists(hot_valid, cold_valid);
      end
      foreach (model.partner[stripe]) read_stripe(stripe);
    endtask

    // Every read of a copy that was already read since the line last moved
    // is a recopy, counted from reset.
    task check_recopy_count();
      logic [31:0] value;
      read_register(REG_RECOPY_COUNT, value);
      $display("RECOPY_COUNT %0d, %0d copies read again on the swap port", value, model.rereads);
      if (value != model.rereads) begin
        fail($sformatf("RECOPY_COUNT is %0d, the swap port read %0d copies again", value, model.rereads));
      end
    endtask

    // No traffic after bring-up, then a burst and silence again
    task test_idle();
      logic [31:0] status;
      logic [31:0] epochs_before;
      logic [31:0] epochs_after;
      list_entry_t hot_before [$];
      list_entry_t cold_before [$];
      list_entry_t hot_after [$];
      list_entry_t cold_after [$];
      watchdog_cycles = 30000;
      swap_port_quiet = 1'b1;
      start_run();
      write_range(32'h0000_8000, 32'h0000_81FF);
      write_register(REG_CONTROL, 32'h3);

      // Quiet window for the idle power figure
      wait_cycles(64);
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      repeat (12) begin
        wait_cycles(250);
        read_status(status);
        if (status != (32'h1 | (32'h1 << STATUS_RANGE_VALID))) begin
          fail($sformatf("STATUS is %h with no traffic", status));
        end
      end
      $display("FIGURE idle_end_ns %0.1f", $realtime);

      // A burst of scattered traffic, too thin for a swap
      for (int channel = 0; channel < 8; channel++) add_group(32'h0000_8000 + channel, 64, 8, 1);
      traffic_percent = 90;
      wait_cycles(1000);
      read_status(status);
      if (!status[STATUS_LIVE]) fail($sformatf("STATUS.LIVE is 0 during traffic (STATUS %h)", status));
      wait_cycles(500);
      stop_traffic();
      wait_cycles(300);
      read_status(status);
      if (status[STATUS_LIVE]) fail("STATUS.LIVE still 1 after 300 cycles without requests");

      // Nothing may change while sampling is not live
      read_register(REG_EPOCH_COUNT, epochs_before);
      read_list(1, hot_before);
      read_list(2, cold_before);
      wait_cycles(2000);
      read_register(REG_EPOCH_COUNT, epochs_after);
      read_list(1, hot_after);
      read_list(2, cold_after);
      if (epochs_after != epochs_before) fail("an epoch ended without traffic");
      foreach (hot_before[index]) begin
        if (hot_before[index] != hot_after[index]) fail($sformatf("hot entry %0d changed without traffic", index));
      end
      foreach (cold_before[index]) begin
        if (cold_before[index] != cold_after[index]) fail($sformatf("cold entry %0d changed without traffic", index));
      end
      begin
        int hot_valid;
        int cold_valid;
        check_lists(hot_valid, cold_valid);
      end
      read_status(status);
      if (status != (32'h1 | (32'h1 << STATUS_RANGE_VALID))) fail($sformatf("STATUS is %h at the end", status));
      if (gate_watch) begin
        foreach (gate_checked[region]) begin
          if (gate_checked[region] == 0) fail($sformatf("no idle cycle of the %s region was checked", REGION_NAMES[region]));
        end
      end
      check_scan_clock();
    endtask

    // Switches the clock muxes while clk_core, clk_cfg and scan_clk are all
    // low, so that the switch itself makes no edge.
    task set_scan_mode(bit mode);
      @(negedge pins.scan_clk);
      do @(negedge pins.clk_core); while (pins.clk_cfg !== 1'b0);
      pins.scan_mode = mode;
    endtask

    // With scan_mode at 1 every flop runs on scan_clk, the clk_cfg ones
    // included, so the AXI port answers an ID read and its outputs move
    // only at rising edges of scan_clk. Inputs change 1 ns after an edge.
    task check_scan_clock();
      logic [35:0] early;
      logic [35:0] late;
      bit          address_done;
      bit          done;
      set_scan_mode(1'b1);
      repeat (4) @(posedge pins.scan_clk);
      #1.0;
      pins.axil_araddr = REG_ID;
      pins.axil_arvalid = 1'b1;
      pins.axil_rready = 1'b1;
      address_done = 1'b0;
      done = 1'b0;
      for (int edges = 0; edges < 20 && !done; edges++) begin
        #1.0;
        early = {pins.axil_arready, pins.axil_rvalid, pins.axil_rresp, pins.axil_rdata};
        #7.0;
        late = {pins.axil_arready, pins.axil_rvalid, pins.axil_rresp, pins.axil_rdata};
        if (early !== late) begin
          fail($sformatf("in scan mode the AXI outputs moved between rising edges of scan_clk (%h, then %h)",
                         early, late));
        end
        if (pins.axil_rvalid === 1'b1) begin
          done = 1'b1;
          if (pins.axil_rdata !== ID_VALUE || pins.axil_rresp !== 2'b00 || !address_done) begin
            fail($sformatf("ID read in scan mode gave %h, response %b", pins.axil_rdata, pins.axil_rresp));
          end
        end
        if (pins.axil_arready === 1'b1) address_done = 1'b1;
        @(posedge pins.scan_clk);
        #1.0;
        if (address_done) pins.axil_arvalid = 1'b0;
        if (done) pins.axil_rready = 1'b0;
      end
      if (!done) fail("no answer to an ID read in scan mode");
      pins.axil_arvalid = 1'b0;
      pins.axil_rready = 1'b0;
      repeat (2) @(posedge pins.scan_clk);
      set_scan_mode(1'b0);
      wait_cycles(8);
    endtask

    // Resets: the first accesses after each reset ends
    task first_accesses(int release_cycle);
      logic [31:0] value;
      logic [1:0]  response;
      directed_t   entry;
      int          start;
      entry.cycle = release_cycle + 256;
      entry.data = make_request(32'h0000_0C01 + 32'($urandom_range(7, 0)), 8'($urandom), HOST_READ, 2'b01);
      directed.push_back(entry);
      start = cycle;
      axi_read(REG_ID, value, response);
      if (response !== 2'b00 || value !== ID_VALUE) begin
        fail($sformatf("first read after reset: ID %h response %b", value, response));
      end
      if (cycle - start > 12) begin
        fail($sformatf("first read after reset took %0d cycles", cycle - start));
      end
      read_status(value);
      if (value != 0 && cycle < release_cycle + 250) fail($sformatf("STATUS is %h during bring-up", value));
    endtask

    task reset_at(int length, bit reinitialise);
      int release_cycle;
      release_cycle = cycle + 1 + length;
      reinitialise_with_reset = reinitialise;
      reset_cycles_left = length;
      while (cycle < release_cycle - 1) @(posedge pins.clk_core);
    endtask

    task check_after_reset(bit every_register = 1'b1);
      logic [31:0] value;
      logic [11:0] some [8] = '{REG_SWAP_RESULT, REG_SLOT0_STATE, REG_SLOT1_STATE, REG_ENTRY_COUNT,
                                REG_READ_DATA1, REG_READ_DATA2, REG_SWAP_A, REG_STRIPE_LIMIT};
      wait_ready();
      wait_cycles(8);
      read_status(value);
      if (value != 32'h1) fail($sformatf("STATUS is %h after reset", value));
      if (!every_register) begin
        foreach (some[index]) begin
          read_register(some[index], value);
          if (value != register_reset(some[index])) fail($sformatf("register %h is %h after reset", some[index], value));
        end
        return;
      end
      foreach (READ_ONLY_REGISTERS[index]) begin
        logic [11:0] address;
        address = READ_ONLY_REGISTERS[index];
        if (address == REG_STATUS || address == REG_SWAP_COMMAND) continue;
        read_register(address, value);
        if (value != register_reset(address)) fail($sformatf("register %h is %h after reset", address, value));
      end
      foreach (READ_WRITE_REGISTERS[index]) begin
        logic [11:0] address;
        address = READ_WRITE_REGISTERS[index];
        read_register(address, value);
        if (value != register_reset(address)) fail($sformatf("register %h is %h after reset", address, value));
      end
    endtask

    task test_reset();
      int release_cycle;
      watchdog_cycles = 60000;
      reinitialise_with_reset = 1'b1;

      // Initial reset at the minimum length
      reset_cycles_left = 8;
      release_cycle = 9;
      while (cycle < release_cycle - 1) @(posedge pins.clk_core);
      first_accesses(release_cycle);
      check_after_reset();

      // Mid-traffic resets, the last one in the middle of a swap
      for (int round = 0; round < 4; round++) begin
        groups.delete();
        for (int channel = 0; channel < 8; channel++) add_group(32'h0000_0C00 + channel, 32, 8, 1);
        traffic_percent = 85;
        if (round == 3) begin
          write_range(32'h0000_0C00, 32'h0000_0CFF);
          expect_command(COMMAND_SWAP, 32'h0000_0C41, 32'h0000_0C86, RESULT_STARTED, 0, "swap before reset");
          while (model.moves_seen.size() < 24) @(posedge pins.clk_core);
        end else begin
          wait_cycles($urandom_range(1500, 300));
        end
        release_cycle = cycle + 1 + 8;
        reset_at(8, 1'b1);
        traffic_percent = 0;
        groups.delete();
        first_accesses(release_cycle);
        check_after_reset();
        $display("reset %0d in traffic done at cycle %0d", round, cycle);
      end

      // A table read that waits for an idle west cycle when the reset comes
      // is dropped with it, so after bring-up an indirect read takes the
      // first idle cycle. Requests go on through the reset and the sweep,
      // because an idle cycle before the reset flop has acted would serve
      // the waiting read.
      write_range(32'h0000_0C00, 32'h0000_0CFF);
      add_group(32'h0000_0C00, 64, 1, 1);
      steady_phase = cycle + 1;
      traffic_steady = 1'b1;
      while ((cycle - steady_phase) % 256 != 20) @(posedge pins.clk_core);
      write_register(REG_SWAP_A, 32'h0000_0C13);
      write_register(REG_SWAP_B, 32'h0000_0C24);
      write_register(REG_SWAP_COMMAND, {30'b0, COMMAND_SWAP});
      wait_cycles(20);
      release_cycle = cycle + 1 + 8;
      steady_phase = release_cycle + 256 + 100;
      early_requests = 1'b1;
      reset_at(8, 1'b1);
      wait_ready();
      early_requests = 1'b0;
      write_register(REG_READ_INDEX, 32'h0000_0155);
      wait_until(steady_phase + 40);
      begin
        logic [31:0] status;
        read_status(status);
        if (status[STATUS_READ_BUSY]) begin
          fail("an indirect table read after reset missed the first idle west cycle");
        end
        traffic_steady = 1'b0;
        groups.delete();
        do read_status(status); while (status[STATUS_READ_BUSY]);
      end
      wait_cycles(8);

      // Reset in each cycle of a software command and of an indirect read
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 20; offset++) begin
          logic [1:0] response;
          write_range(32'h0000_0C00, 32'h0000_0CFF);
          write_register(REG_SWAP_A, 32'h0000_0C13);
          write_register(REG_SWAP_B, 32'h0000_0C24);
          release_cycle = cycle + offset + 9;
          fork
            begin
              case (kind)
                0: axi_write(REG_SWAP_COMMAND, {30'b0, COMMAND_SWAP}, 4'hF, response);
                1: axi_write(REG_SWAP_COMMAND, {30'b0, COMMAND_RESTORE}, 4'hF, response);
                default: axi_write(REG_READ_INDEX, 32'h0000_0155, 4'hF, response);
              endcase
            end
            begin
              wait_cycles(offset);
              reset_at(8, 1'b1);
            end
          join
          while (cycle < release_cycle - 1) @(posedge pins.clk_core);
          first_accesses(release_cycle);
          check_after_reset(1'b0);
        end
      end
    endtask

    // Bring-up from a random start
    task test_bringup();
      logic [31:0] data0;
      logic [31:0] data1;
      logic [31:0] status;
      int          release_cycle;
      int          ready_seen;
      int          idle_start;
      watchdog_cycles = 120000;

      // Requests in reset and during the sweep are dropped, the first one
      // in cycle r+256 is not.
      early_requests = 1'b1;
      reset_cycles_left = 8;
      release_cycle = 9;
      for (int index = 0; index < 6; index++) begin
        directed_t entry;
        entry.cycle = 3 + index;
        entry.data = make_request(32'h0000_0D80 + 32'(index), 8'(index), HOST_WRITE, 2'(index));
        directed.push_back(entry);
      end
      for (int index = 0; index < 120; index++) begin
        directed_t entry;
        entry.cycle = release_cycle + 180 + index;
        entry.data = make_request(32'h0000_0D00 + 32'(index), 8'(index), HOST_READ, 2'(index));
        directed.push_back(entry);
      end
      while (cycle < release_cycle) @(posedge pins.clk_core);
      ready_seen = 0;
      while (cycle < release_cycle + 300) begin
        int issued;
        issued = cycle;
        read_status(status);
        if (status[STATUS_READY] && issued < release_cycle + 256 - 8) begin
          fail($sformatf("STATUS.READY read as 1 in a read issued in cycle %0d, requests are accepted from %0d",
                         issued, release_cycle + 256));
        end
        if (!status[STATUS_READY] && issued > release_cycle + 256 + 8) begin
          fail($sformatf("STATUS.READY read as 0 in a read issued in cycle %0d", issued));
        end
        if (status[STATUS_READY] && ready_seen == 0) ready_seen = issued;
      end
      early_requests = 1'b0;
      $display("requests dropped before the accepted cycle: %0d, READY first read at cycle %0d",
               requests_dropped, ready_seen - release_cycle);
      if (requests_dropped != 82) fail($sformatf("%0d requests were driven in reset or before cycle r+256, expected 82", requests_dropped));

      // Every table set reads back invalid
      for (int index = 0; index < 1024; index++) begin
        read_indirect(0, index, data0, data1);
        if (data1[31] !== 1'b0) fail($sformatf("table set %h way %0d valid after bring-up", index / 4, index % 4));
      end

      // The first estimate of a new key is small. Only stripes inside the
      // installed range enter the lists.
      write_range(32'h0BAD_0000, 32'h0BAD_00FF);
      write_register(REG_CONTROL, 32'h1);
      for (int index = 0; index < 4; index++) begin
        directed_t entry;
        entry.cycle = cycle + 10 + 9 * index;
        entry.data = make_request(32'h0BAD_0001, 8'(index), HOST_READ, 2'd2);
        directed.push_back(entry);
      end
      wait_cycles(400);
      begin
        list_entry_t hot [$];
        int          valid_count;
        read_list(1, hot);
        valid_count = 0;
        foreach (hot[index]) if (hot[index].valid) valid_count++;
        if (valid_count != 1 || hot[0].stripe != 32'h0BAD_0001 || hot[0].host != 2'd2 ||
            hot[0].figure < 1 || hot[0].figure > 4) begin
          fail($sformatf("after four requests of one key the hot list holds %0d entries, head %h host %0d estimate %0d",
                         valid_count, hot[0].stripe, hot[0].host, hot[0].figure));
        end else begin
          $display("first key estimate %0d after four requests", hot[0].figure);
        end
      end

      // A lone request after every idle length from 1 to 300
      idle_start = cycle + 20;
      for (int length = 1; length <= 300; length++) begin
        directed_t entry;
        idle_start += length + 1;
        entry.cycle = idle_start;
        entry.data = make_request(32'h0000_0E00 + 32'(length), 8'(length), random_opcode(), 2'(length));
        directed.push_back(entry);
      end
      wait_until(idle_start + 10);
    endtask

    // Registers, strobes, errors and software commands
    task test_axi();
      logic [31:0] value;
      logic [1:0]  response;
      int          release_cycle;
      int          slverr_seen;
      logic [11:0] unmapped [10] = '{12'h028, 12'h02C, 12'h06C, 12'h07C, 12'h080, 12'h0FC,
                                     12'h100, 12'h400, 12'h800, 12'hFFC};
      watchdog_cycles = 60000;
      bready_delay_max = 3;
      rready_delay_max = 3;

      // Reset values, read during the bring-up sweep
      reset_cycles_left = 8;
      release_cycle = 9;
      while (cycle < release_cycle - 1) @(posedge pins.clk_core);
      foreach (READ_WRITE_REGISTERS[index]) begin
        read_register(READ_WRITE_REGISTERS[index], value);
        if (value != register_reset(READ_WRITE_REGISTERS[index])) begin
          fail($sformatf("register %h resets to %h", READ_WRITE_REGISTERS[index], value));
        end
      end
      foreach (READ_ONLY_REGISTERS[index]) begin
        logic [11:0] address;
        int          issued;
        address = READ_ONLY_REGISTERS[index];
        issued = cycle;
        if (address == REG_SWAP_COMMAND) begin
          axi_read(address, value, response);
          if (response !== 2'b00) fail($sformatf("read of SWAP_COMMAND answered %b", response));
          continue;
        end
        read_register(address, value);
        if (address == REG_STATUS) begin
          if (value != 0 && !(value == 1 && issued > release_cycle + 240)) fail($sformatf("STATUS is %h in bring-up", value));
        end else if (value != register_reset(address)) begin
          fail($sformatf("register %h resets to %h", address, value));
        end
      end
      wait_ready();
      read_status(value);
      if (value != 32'h1) fail($sformatf("STATUS is %h after bring-up", value));

      // Unmapped addresses
      foreach (unmapped[index]) begin
        axi_read(unmapped[index], value, response);
        if (response !== 2'b10 || value !== 0) fail($sformatf("read of unmapped %h gave %h, %b", unmapped[index], value, response));
        axi_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, response, index % 3);
        if (response !== 2'b10) fail($sformatf("write to unmapped %h answered %b", unmapped[index], response));
      end
      for (int offset = 1; offset < 4; offset++) begin
        axi_read(REG_HOT_THRESHOLD + 12'(offset), value, response);
        if (response !== 2'b10 || value !== 0) fail($sformatf("read of unaligned %h gave %h, %b", REG_HOT_THRESHOLD + 12'(offset), value, response));
        axi_write(REG_HOT_THRESHOLD + 12'(offset), 32'hFFFF_FFFF, 4'hF, response);
        if (response !== 2'b10) fail($sformatf("write to unaligned %h answered %b", REG_HOT_THRESHOLD + 12'(offset), response));
      end
      foreach (READ_ONLY_REGISTERS[index]) begin
        if (READ_ONLY_REGISTERS[index] == REG_SWAP_COMMAND) continue;
        axi_write(READ_ONLY_REGISTERS[index], 32'hFFFF_FFFF, 4'hF, response);
        if (response !== 2'b00) fail($sformatf("write to read-only %h answered %b", READ_ONLY_REGISTERS[index], response));
      end
      foreach (READ_WRITE_REGISTERS[index]) begin
        read_register(READ_WRITE_REGISTERS[index], value);
        if (value != shadow[READ_WRITE_REGISTERS[index]]) fail($sformatf("register %h changed to %h by unmapped writes", READ_WRITE_REGISTERS[index], value));
      end
      foreach (READ_ONLY_REGISTERS[index]) begin
        logic [11:0] address;
        address = READ_ONLY_REGISTERS[index];
        if (address == REG_SWAP_COMMAND) continue;
        read_register(address, value);
        if (address == REG_STATUS) begin
          if (value != 32'h1) fail($sformatf("STATUS is %h after writes to read-only registers", value));
        end else if (value != register_reset(address)) begin
          fail($sformatf("read-only register %h reads %h after a write", address, value));
        end
      end

      // SWAP_COMMAND errors: a bad op or a missing strobe
      write_register(REG_SWAP_A, 32'h0000_0105);
      write_register(REG_SWAP_B, 32'h0000_0206);
      axi_write(REG_SWAP_COMMAND, 32'h0, 4'hF, response);
      if (response !== 2'b10) fail($sformatf("SWAP_COMMAND op 00 answered %b", response));
      axi_write(REG_SWAP_COMMAND, 32'h3, 4'hF, response);
      if (response !== 2'b10) fail($sformatf("SWAP_COMMAND op 11 answered %b", response));
      axi_write(REG_SWAP_COMMAND, 32'h1, 4'hE, response);
      if (response !== 2'b10) fail($sformatf("SWAP_COMMAND without wstrb[0] answered %b", response));
      read_register(REG_SWAP_RESULT, value);
      if (value != 0) fail($sformatf("SWAP_RESULT is %h after refused writes to SWAP_COMMAND", value));
      axi_write(REG_READ_INDEX, 32'h0000_3005, 4'hF, response);
      if (response !== 2'b10) fail($sformatf("READ_INDEX with space 3 answered %b", response));
      read_register(REG_READ_INDEX, value);
      if (value != shadow[REG_READ_INDEX]) fail($sformatf("READ_INDEX is %h after a refused write", value));

      // A swap needs RANGE_VALID
      expect_command(COMMAND_SWAP, 32'h0000_0105, 32'h0000_0206, RESULT_REFUSED, REASON_RANGE, "no range");

      // Any write to STRIPE_LIMIT sets RANGE_VALID
      axi_write(REG_STRIPE_LIMIT, 32'hFFFF_FFFF, 4'h0, response);
      if (response !== 2'b00) fail($sformatf("STRIPE_LIMIT write without strobes answered %b", response));
      read_status(value);
      if (value != (32'h1 | (32'h1 << STATUS_RANGE_VALID))) fail($sformatf("STATUS is %h after a STRIPE_LIMIT write without strobes", value));
      read_register(REG_STRIPE_LIMIT, value);
      if (value != 0) fail($sformatf("STRIPE_LIMIT is %h after a write without strobes", value));
      model.range_valid = 1'b1;

      // Read-write registers under strobes and every write order
      foreach (READ_WRITE_REGISTERS[index]) begin
        logic [11:0] address;
        address = READ_WRITE_REGISTERS[index];
        for (int round = 0; round < 8; round++) begin
          logic [31:0] data;
          logic [3:0]  strobe;
          data = $urandom;
          strobe = (round == 0) ? 4'hF : (round == 1) ? 4'h0 : 4'($urandom);
          if (address == REG_READ_INDEX) data = {18'b0, 2'($urandom_range(2, 0)), 2'b0, 10'($urandom_range(31, 0))};
          if (address == REG_CONTROL) data[1] = 1'b0;
          axi_write(address, data, strobe, response, round % 3);
          if (response !== 2'b00) fail($sformatf("write to %h answered %b", address, response));
          shadow[address] = strobe_merge(shadow[address], data, strobe) & register_mask(address);
          if (address == REG_READ_INDEX) begin
            do read_status(value); while (value[STATUS_READ_BUSY]);
          end
          read_register(address, value);
          if (value != shadow[address]) begin
            fail($sformatf("register %h reads %h after writing %h with strobes %b, expected %h",
                           address, value, data, strobe, shadow[address]));
          end
        end
      end
      model.range_base = shadow[REG_STRIPE_BASE];
      model.range_limit = shadow[REG_STRIPE_LIMIT];
      model.recopy_limit = shadow[REG_RECOPY_LIMIT];
      read_status(value);
      if (!value[STATUS_RANGE_VALID]) fail("RANGE_VALID is 0 after STRIPE_LIMIT writes");

      // A write behind a write whose response is held back
      axi_write_behind(REG_HOT_THRESHOLD, 32'h0000_0321, REG_COLD_THRESHOLD, 32'h0000_0654);
      shadow[REG_HOT_THRESHOLD] = 32'h0000_0321;
      shadow[REG_COLD_THRESHOLD] = 32'h0000_0654;
      read_register(REG_HOT_THRESHOLD, value);
      if (value != 32'h321) fail($sformatf("HOT_THRESHOLD is %h after the first of two writes", value));
      read_register(REG_COLD_THRESHOLD, value);
      if (value != 32'h654) fail($sformatf("COLD_THRESHOLD is %h after the second of two writes", value));

      // A write and a read at once
      begin
        logic [31:0] old_value;
        logic [31:0] during;
        logic [31:0] new_value;
        old_value = shadow[REG_HOT_THRESHOLD];
        fork
          write_register(REG_HOT_THRESHOLD, 32'h0000_1234);
          begin
            logic [1:0] read_response;
            axi_read(REG_HOT_THRESHOLD, during, read_response);
          end
        join
        read_register(REG_HOT_THRESHOLD, new_value);
        if (during != old_value && during != 32'h1234) fail($sformatf("read beside a write gave %h", during));
        if (new_value != 32'h1234) fail($sformatf("read after the write response gave %h", new_value));
      end

      // Software swaps and restores against traffic
      write_register(REG_CONTROL, 32'h0);
      write_register(REG_RECOPY_LIMIT, 32'h4);
      write_range(32'h0000_0100, 32'h0000_07FF);
      expect_command(COMMAND_SWAP, 32'h0000_0080, 32'h0000_0206, RESULT_REFUSED, REASON_RANGE, "A outside range");
      expect_command(COMMAND_SWAP, 32'h0000_0206, 32'h0000_0900, RESULT_REFUSED, REASON_RANGE, "B outside range");
      expect_command(COMMAND_SWAP, 32'h0000_0205, 32'h0000_0205, RESULT_REFUSED, REASON_HOME, "A equals B");
      expect_command(COMMAND_RESTORE, 32'h0000_0205, 32'h0, RESULT_REFUSED, REASON_ENTRY, "restore without entry");

      add_group(32'h0000_0105, 1, 1, 2);
      add_group(32'h0000_0205, 1, 1, 2);
      add_group(32'h0000_0305, 1, 1, 2);
      add_group(32'h0000_0405, 1, 1, 2);
      add_group(32'h0000_0505, 1, 1, 2);
      add_group(32'h0000_0106, 1, 1, 2);
      add_group(32'h0000_0600, 64, 1, 4);
      full_write_percent = 20;
      partial_percent = 20;
      traffic_percent = 70;

      expect_command(COMMAND_SWAP, 32'h0000_0105, 32'h0000_0205, RESULT_STARTED, 0, "first swap");
      expect_command(COMMAND_SWAP, 32'h0000_0105, 32'h0000_0107, RESULT_REFUSED, REASON_HOME, "stripe in a slot");
      expect_command(COMMAND_SWAP, 32'h0000_0305, 32'h0000_0405, RESULT_STARTED, 0, "second swap");
      expect_command(COMMAND_SWAP, 32'h0000_0506, 32'h0000_0606, RESULT_REFUSED, REASON_SLOT, "both slots busy");
      check_slots(32'h0000_0105, 32'h0000_0205, 32'h0000_0305, 32'h0000_0405);
      wait_swaps_idle(20000);
      read_register(REG_SWAP_COUNT, value);
      if (value != 2) fail($sformatf("SWAP_COUNT is %0d after two swaps", value));
      check_table();
      expect_command(COMMAND_SWAP, 32'h0000_0505, 32'h0000_0106, RESULT_REFUSED, REASON_WAY, "set full");
      expect_command(COMMAND_SWAP, 32'h0000_0105, 32'h0000_0108, RESULT_REFUSED, REASON_HOME, "stripe in the table");
      expect_command(COMMAND_SWAP, 32'h0000_0108, 32'h0000_0305, RESULT_REFUSED, REASON_HOME, "B in the table");
      expect_command(COMMAND_RESTORE, 32'h0000_0106, 32'h0, RESULT_REFUSED, REASON_ENTRY, "restore of a stripe at home");

      // SWAP_COMMAND while busy: with one idle west cycle in 256 the table
      // reads of a command wait, so a second write right behind it finds
      // COMMAND_BUSY set.
      groups.delete();
      add_group(32'h0000_0600, 64, 1, 1);
      steady_phase = cycle + 1;
      traffic_steady = 1'b1;
      slverr_seen = 0;
      write_register(REG_SWAP_A, 32'h0000_0105);
      axi_write(REG_SWAP_COMMAND, {30'b0, COMMAND_RESTORE}, 4'hF, response);
      if (response !== 2'b00) fail($sformatf("restore command answered %b", response));
      axi_write(REG_SWAP_COMMAND, {30'b0, COMMAND_RESTORE}, 4'hF, response);
      read_status(value);
      while (value[STATUS_COMMAND_BUSY]) read_status(value);
      read_register(REG_SWAP_RESULT, value);
      if (response === 2'b10) begin
        slverr_seen++;
        if (value[1:0] != RESULT_STARTED) fail($sformatf("SWAP_RESULT %h: the refused second command was not ignored", value));
      end else if (response === 2'b00) begin
        if (value[1:0] != RESULT_REFUSED || value[7:4] != REASON_HOME) fail($sformatf("SWAP_RESULT %h after an accepted second command", value));
      end else begin
        fail($sformatf("second SWAP_COMMAND answered %b", response));
      end
      if (slverr_seen == 0) fail("no SLVERR for a SWAP_COMMAND written while COMMAND_BUSY was 1");

      // READ_DATA2 keeps the last completed read while the next one waits
      // for its idle cycle
      begin
        logic [31:0] completed;
        logic [31:0] waiting;
        logic [31:0] status;
        read_register(REG_READ_DATA2, completed);
        while ((cycle - steady_phase) % 256 != 8) @(posedge pins.clk_core);
        write_register(REG_READ_INDEX, 32'h0000_0033);
        read_register(REG_READ_DATA2, waiting);
        read_status(status);
        if (!status[STATUS_READ_BUSY]) begin
          fail("a table read finished away from an idle west cycle");
        end else if (waiting != completed) begin
          fail($sformatf("READ_DATA2 is %h while the read of index 33 waits, the last completed read gave %h",
                         waiting, completed));
        end
        do read_status(status); while (status[STATUS_READ_BUSY]);
        read_register(REG_READ_DATA2, waiting);
        if (waiting != 32'h33) fail($sformatf("READ_DATA2 is %h after the read of index 33", waiting));
      end

      // READ_INDEX while a table read waits for its idle cycle
      slverr_seen = 0;
      for (int attempt = 0; attempt < 3 && slverr_seen == 0; attempt++) begin
        axi_write(REG_READ_INDEX, 32'h0000_0017, 4'hF, response);
        if (response !== 2'b00) fail($sformatf("READ_INDEX write answered %b", response));
        axi_write(REG_READ_INDEX, 32'h0000_0021, 4'hF, response);
        read_status(value);
        while (value[STATUS_READ_BUSY]) read_status(value);
        read_register(REG_READ_DATA2, value);
        if (response === 2'b10) begin
          slverr_seen++;
          if (value != 32'h17) fail($sformatf("READ_DATA2 is %h, the refused second read was not ignored", value));
        end else if (response === 2'b00) begin
          if (value != 32'h21) fail($sformatf("READ_DATA2 is %h after an accepted second read", value));
        end else begin
          fail($sformatf("second READ_INDEX answered %b", response));
        end
      end
      if (slverr_seen == 0) fail("no SLVERR for a READ_INDEX written while READ_BUSY was 1");
      shadow[REG_READ_INDEX] = value;
      traffic_steady = 1'b0;
      groups.delete();
      add_group(32'h0000_0105, 1, 1, 2);
      add_group(32'h0000_0205, 1, 1, 2);
      add_group(32'h0000_0305, 1, 1, 2);
      add_group(32'h0000_0405, 1, 1, 2);
      add_group(32'h0000_0505, 1, 1, 2);
      add_group(32'h0000_0106, 1, 1, 2);
      add_group(32'h0000_0600, 64, 1, 4);
      traffic_percent = 70;
      wait_swaps_idle(20000);
      read_register(REG_ENTRY_COUNT, value);
      if (value != 2) fail($sformatf("ENTRY_COUNT is %0d after one restore", value));
      expect_command(COMMAND_SWAP, 32'h0000_0505, 32'h0000_0106, RESULT_STARTED, 0, "swap into the freed way");
      expect_command(COMMAND_RESTORE, 32'h0000_0305, 32'h0, RESULT_STARTED, 0, "restore beside a swap");
      wait_swaps_idle(20000);
      check_table();

      // Without traffic the last restore must still run
      stop_traffic();
      expect_command(COMMAND_RESTORE, 32'h0000_0106, 32'h0, RESULT_STARTED, 0, "restore without traffic");
      wait_swaps_idle(20000);
      read_register(REG_SWAP_COUNT, value);
      if (value != model.finished_episodes.size()) fail($sformatf("SWAP_COUNT is %0d, %0d swaps and restores seen", value, model.finished_episodes.size()));
      read_register(REG_ENTRY_COUNT, value);
      if (value != 0) fail($sformatf("ENTRY_COUNT is %0d after restoring everything", value));

      // A restore needs both stripes inside the range as it stands now
      expect_command(COMMAND_SWAP, 32'h0000_06F0, 32'h0000_07F1, RESULT_STARTED, 0, "swap up to the range limit");
      wait_swaps_idle(20000);
      write_range(32'h0000_0100, 32'h0000_06FF);
      write_register(REG_SWAP_B, 32'h0000_0300);
      expect_command(COMMAND_RESTORE, 32'h0000_06F0, 32'h0, RESULT_REFUSED, REASON_RANGE, "restore with the partner outside");
      expect_command(COMMAND_RESTORE, 32'h0000_07F1, 32'h0, RESULT_REFUSED, REASON_RANGE, "restore outside the range");
      write_range(32'h0000_0100, 32'h0000_07FF);
      expect_command(COMMAND_RESTORE, 32'h0000_07F1, 32'h0, RESULT_STARTED, 0, "restore inside the range again");
      wait_swaps_idle(20000);
      read_register(REG_ENTRY_COUNT, value);
      if (value != 0) fail($sformatf("ENTRY_COUNT is %0d after the last restore", value));
      report_swaps("axi swap");
      check_recopy_count();
    endtask

    task check_slots(logic [31:0] a0, logic [31:0] b0, logic [31:0] a1, logic [31:0] b1);
      logic [31:0] slot_a [2];
      logic [31:0] slot_b [2];
      logic [31:0] state [2];
      logic [31:0] status;
      read_status(status);
      read_register(REG_SLOT0_A, slot_a[0]);
      read_register(REG_SLOT0_B, slot_b[0]);
      read_register(REG_SLOT0_STATE, state[0]);
      read_register(REG_SLOT1_A, slot_a[1]);
      read_register(REG_SLOT1_B, slot_b[1]);
      read_register(REG_SLOT1_STATE, state[1]);
      if (!status[STATUS_SLOT0_ACTIVE] || !status[STATUS_SLOT1_ACTIVE] || !state[0][0] || !state[1][0]) begin
        fail($sformatf("two swaps started but STATUS is %h, slot states %h %h", status, state[0], state[1]));
      end
      if (!((slot_a[0] == a0 && slot_b[0] == b0 && slot_a[1] == a1 && slot_b[1] == b1) ||
            (slot_a[0] == a1 && slot_b[0] == b1 && slot_a[1] == a0 && slot_b[1] == b0))) begin
        fail($sformatf("slots hold %h/%h and %h/%h", slot_a[0], slot_b[0], slot_a[1], slot_b[1]));
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (state[slot][1] || state[slot][24:16] > 256) fail($sformatf("slot %0d state %h", slot, state[slot]));
      end
    endtask

    // Host writes around the moves of a swap
    typedef struct {
      int          offset;
      bit          side_b;
      int          line;
      int          predicted;
      int          actual;
    } injection_t;

    function bit pair_move(int index, logic [31:0] a, logic [31:0] b);
      logic [31:0] stripe;
      stripe = model.moves_seen[index].first_target[39:8];
      return stripe == a || stripe == b;
    endfunction

    function int move_cycle_of(logic [31:0] a, logic [31:0] b, int line);
      for (int index = model.moves_seen.size() - 1; index >= 0; index--) begin
        if (pair_move(index, a, b) && model.moves_seen[index].first_target[7:0] == line) begin
          return model.moves_seen[index].first_cycle;
        end
      end
      return -1;
    endfunction

    // The bench learns the engine's cadence from three evenly spaced moves
    // of consecutive lines, predicts the move of a line a few ahead and
    // times a host write to leave the east port at the given offset from
    // the predicted first write. Once the predicted cycle has passed it
    // learns the cadence again. A write counts when its line moved exactly
    // as predicted, or later because of it; otherwise it is tried again.
    injection_t injection_plan [$];
    injection_t injections_done [$];

    function void plan_injections();
      injection_plan.delete();
      for (int offset = -8; offset <= 2; offset++) begin
        for (int side = 0; side < 2; side++) begin
          injection_t entry;
          entry.offset = offset;
          entry.side_b = side[0];
          injection_plan.push_back(entry);
        end
      end
    endfunction

    task inject_around_moves(logic [31:0] a, logic [31:0] b);
      injection_t pending [$];
      int         settled_from;
      int         resume_cycle;
      int         start;
      start = cycle;
      settled_from = model.moves_seen.size();
      resume_cycle = 0;
      while (episodes_with(a) == 0 && cycle - start < 20000) begin
        int recent [$];
        int line [3];
        int when [3];
        int step;
        int ahead;
        injection_t entry;
        directed_t  request;
        @(posedge pins.clk_core);
        if (resume_cycle > 0) begin
          if (cycle < resume_cycle) continue;
          resume_cycle = 0;
          settled_from = model.moves_seen.size();
        end
        if (injection_plan.size() == 0) continue;
        for (int index = settled_from; index < model.moves_seen.size(); index++) begin
          if (pair_move(index, a, b) && !model.moves_seen[index].forced) recent.push_back(index);
        end
        if (recent.size() < 3) continue;
        for (int k = 0; k < 3; k++) begin
          line[k] = model.moves_seen[recent[recent.size() - 3 + k]].first_target[7:0];
          when[k] = model.moves_seen[recent[recent.size() - 3 + k]].first_cycle;
        end
        step = when[2] - when[1];
        if (line[1] != line[0] + 1 || line[2] != line[1] + 1 || when[1] - when[0] != step || step <= 0) continue;
        entry = injection_plan.pop_front();
        ahead = 1;
        while (when[2] + ahead * step + entry.offset - 5 <= cycle + 1) ahead++;
        if (line[2] + ahead > 250) begin
          injection_plan.push_front(entry);
          break;
        end
        entry.line = line[2] + ahead;
        entry.predicted = when[2] + ahead * step;
        request.cycle = entry.predicted + entry.offset - 5;
        request.data = make_request(entry.side_b ? b : a, 8'(entry.line),
                                    (injection_plan.size() % 2 == 0) ? HOST_PARTIAL : HOST_WRITE,
                                    2'(injection_plan.size()));
        directed.push_back(request);
        pending.push_back(entry);
        resume_cycle = entry.predicted + 3;
      end
      while (episodes_with(a) == 0 && cycle - start < 20000) @(posedge pins.clk_core);
      foreach (pending[index]) begin
        pending[index].actual = move_cycle_of(a, b, pending[index].line);
        if (pending[index].actual == pending[index].predicted ||
            (pending[index].offset <= 0 && pending[index].actual > pending[index].predicted)) begin
          injections_done.push_back(pending[index]);
        end else begin
          injection_plan.push_back(pending[index]);
        end
        $display("write to %s line %02h at move%s%0d: move predicted in cycle %0d, made in cycle %0d",
                 pending[index].side_b ? "B" : "A", pending[index].line,
                 pending[index].offset < 0 ? "" : "+", pending[index].offset,
                 pending[index].predicted, pending[index].actual);
      end
    endtask

    task test_swap_collisions();
      logic [31:0] value;
      int          start;
      watchdog_cycles = 45000;
      start_run();
      responses_in_order = 1'b1;
      read_latency_min = 80;
      read_latency_max = 80;
      credit_delay_min = 3;
      credit_delay_max = 3;
      write_range(32'h0000_2000, 32'h0000_20FF);
      write_register(REG_RECOPY_LIMIT, 32'h3);
      add_group(32'h0000_2040, 64, 1, 1);
      full_write_percent = 15;
      partial_percent = 15;
      traffic_percent = 60;

      // Writes at every offset from f-8 to f+2 around a move of A and of B
      plan_injections();
      expect_command(COMMAND_SWAP, 32'h0000_2011, 32'h0000_20A6, RESULT_STARTED, 0, "collision swap");
      inject_around_moves(32'h0000_2011, 32'h0000_20A6);
      wait_finished_episodes(1, 20000);
      if (injection_plan.size() > 0) begin
        expect_command(COMMAND_SWAP, 32'h0000_2029, 32'h0000_20CE, RESULT_STARTED, 0, "second collision swap");
        inject_around_moves(32'h0000_2029, 32'h0000_20CE);
        wait_finished_episodes(2, 20000);
      end
      if (injection_plan.size() > 0) begin
        fail($sformatf("%0d of 22 writes around a move did not land at their offset", injection_plan.size()));
      end

      // Staged lines written while the credits are held back
      expect_command(COMMAND_SWAP, 32'h0000_2019, 32'h0000_20AE, RESULT_STARTED, 0, "stalled swap");
      while (model.transit_count() == 0 || model.active_episodes[0].moves < 16) @(posedge pins.clk_core);
      credit_stall = 1'b1;
      start = cycle;
      wait_cycles(100);
      for (int round = 0; round < 8; round++) begin
        int staged [$];
        for (int line = 0; line < LINES; line++) begin
          if (responded.exists({32'h0000_2019, 8'(line)}) && responded.exists({32'h0000_20AE, 8'(line)}) &&
              responded[{32'h0000_2019, 8'(line)}] > start - 400 && !model.moved[32'h0000_2019][line]) begin
            staged.push_back(line);
          end
        end
        if (staged.size() > 0) begin
          directed_t request;
          request.cycle = cycle + 2;
          request.data = make_request((round % 2) ? 32'h0000_20AE : 32'h0000_2019,
                                      8'(staged[$urandom_range(staged.size() - 1, 0)]),
                                      HOST_PARTIAL, 2'(round));
          directed.push_back(request);
        end else begin
          fail("no staged line while the credits were held back");
        end
        wait_cycles(60);
      end
      credit_stall = 1'b0;
      wait_transit_count(0, 20000);

      // A line written every 16 cycles, until a full-line write moves it
      expect_command(COMMAND_SWAP, 32'h0000_2021, 32'h0000_20B6, RESULT_STARTED, 0, "forced-move swap");
      force_move(32'h0000_2021, 32'h0000_20B6, 32'h0000_2021, 24, 1'b1);
      force_move(32'h0000_2021, 32'h0000_20B6, 32'h0000_20B6, 200, 1'b0);
      wait_transit_count(0, 20000);
      traffic_percent = 0;
      wait_swaps_idle(5000);
      release_window(32'h0000_2031, 32'h0000_20D5, 32'h0000_2035, 32'h0000_20E3);
      read_register(REG_SWAP_COUNT, value);
      if (value != model.finished_episodes.size()) fail($sformatf("SWAP_COUNT is %0d after %0d swaps", value, model.finished_episodes.size()));
      report_swaps("collision swap");
      check_recopy_count();
      check_table();
      foreach (model.partner[stripe]) read_stripe(stripe);
    endtask

    // The end of a swap and of a restore in slot 1, with slot 0 held open
    // on its last line. Reads of B come in every cycle but every eighth, so
    // each table write takes an idle cycle with reads of B just before it.
    // The slot must cover every read that found the old table until it has
    // left S3. Responses go out of order, so that the held line holds back
    // no other.
    task release_window(logic [31:0] a0, logic [31:0] b0, logic [31:0] a1, logic [31:0] b1);
      logic [31:0] value;
      int          start;
      bit          in_order;
      in_order = responses_in_order;
      responses_in_order = 1'b0;
      held[{a0, 8'hFF}] = 1'b1;
      held[{b0, 8'hFF}] = 1'b1;
      expect_command(COMMAND_SWAP, a0, b0, RESULT_STARTED, 0, "held swap in slot 0");
      start = cycle;
      while (!(model.in_transit(a0) && model.episode_of[a0].moves >= 255) && cycle - start < 10000) begin
        @(posedge pins.clk_core);
      end
      for (int round = 0; round < 2; round++) begin
        int last_move;
        expect_command(round == 0 ? COMMAND_SWAP : COMMAND_RESTORE, a1, b1, RESULT_STARTED, 0,
                       round == 0 ? "swap in slot 1" : "restore in slot 1");
        read_register(REG_SLOT1_A, value);
        if (value != a1) fail($sformatf("SLOT1_A is %h, the command on %h should sit in slot 1", value, a1));
        start = cycle;
        while (!(model.in_transit(a1) && model.episode_of[a1].moves >= 240) && cycle - start < 10000) begin
          @(posedge pins.clk_core);
        end
        last_move = 0;
        while (cycle - start < 10000 && (last_move == 0 || cycle < last_move + 64)) begin
          directed_t request;
          @(posedge pins.clk_core);
          if (last_move == 0 && episodes_with(a1) > round) last_move = cycle;
          if ((cycle + 2) % 8 == 0) continue;
          request.cycle = cycle + 2;
          request.data = make_request(b1, 8'($urandom), HOST_READ, 2'($urandom));
          directed.push_back(request);
        end
        wait_directed();
        if (last_move == 0) fail($sformatf("the %s of %h and %h in slot 1 did not finish", round == 0 ? "swap" : "restore", a1, b1));
        start = cycle;
        do begin
          read_status(value);
        end while (value[STATUS_SLOT1_ACTIVE] && cycle - start < 2000);
        if (value[STATUS_SLOT1_ACTIVE]) fail("slot 1 still active 2000 cycles after its last move");
      end
      held.delete();
      wait_swaps_idle(5000);
      responses_in_order = in_order;
    endtask

    // With full_only the line gets full-line writes from the start, and the
    // model checks that the move still waits for RECOPY_LIMIT recopies.
    // Without it the writes are partial until then, and partial writes
    // alone must never move the line.
    task force_move(logic [31:0] a, logic [31:0] b, logic [31:0] stripe, int line, bit full_only);
      int  start;
      int  full_from;
      bit  forced;
      start = cycle;
      full_from = -1;
      forced = 1'b0;
      if (move_cycle_of(a, b, line) >= 0) begin
        fail($sformatf("line %02h of %h moved before the writes began", line, stripe));
        return;
      end
      while (!forced && cycle - start < 6000) begin
        directed_t request;
        bit        full;
        full = full_only || model.reads_of({stripe, 8'(line)}) > model.recopy_limit;
        if (full && full_from < 0) full_from = cycle;
        request.cycle = cycle + 2;
        request.data = make_request(stripe, 8'(line), full ? HOST_WRITE : HOST_PARTIAL, 2'd3);
        directed.push_back(request);
        wait_cycles(16);
        foreach (model.moves_seen[index]) begin
          if (model.moves_seen[index].forced && model.moves_seen[index].first_target[7:0] == line &&
              pair_move(index, a, b)) forced = 1'b1;
        end
        if (move_cycle_of(a, b, line) >= 0 && !forced) begin
          fail($sformatf("line %02h of %h moved without the forced move while written every 16 cycles", line, stripe));
          return;
        end
      end
      if (!forced) begin
        fail($sformatf("no forced move of line %02h of %h (full-line writes from cycle %0d)", line, stripe, full_from));
      end else begin
        $display("forced move of line %02h of %h, full-line writes from cycle %0d, moved in cycle %0d",
                 line, stripe, full_from, move_cycle_of(a, b, line));
      end
    endtask

    // Three hot stripes on one channel
    task test_three_hot();
      logic [31:0] hot [3] = '{32'h0000_3009, 32'h0000_3011, 32'h0000_3019};
      logic [31:0] value;
      watchdog_cycles = 40000;
      start_run();
      write_range(32'h0000_3000, 32'h0000_30FF);
      write_register(REG_EPOCH_LENGTH, 2048);
      write_register(REG_HOT_THRESHOLD, 16);
      write_register(REG_CONTROL, 32'h3);
      model.other_channel = 1'b1;
      foreach (hot[index]) add_group(hot[index], 1, 1, 1);
      full_write_percent = 15;
      partial_percent = 15;
      traffic_percent = 90;
      wait_transit_count(2, 15000);
      check_lists_clear_of_slots();
      wait_finished_episodes(3, 25000);
      wait_cycles(2000);
      write_register(REG_CONTROL, 32'h1);
      stop_traffic();
      wait_swaps_idle(10000);
      report_swaps("hot swap");
      check_recopy_count();
      if (model.finished_episodes.size() != 3) fail($sformatf("%0d swaps, expected three", model.finished_episodes.size()));
      foreach (hot[index]) begin
        if (episodes_with(hot[index]) != 1) fail($sformatf("hot stripe %h swapped %0d times", hot[index], episodes_with(hot[index])));
      end
      if (model.max_in_transit != 2) fail($sformatf("at most %0d swaps in transit at once, expected both slots busy", model.max_in_transit));
      read_register(REG_SWAP_COUNT, value);
      if (value != 3) fail($sformatf("SWAP_COUNT is %0d", value));
      check_table();
      begin
        list_entry_t entries [$];
        int hot_valid;
        int cold_valid;
        check_lists(hot_valid, cold_valid);
        read_list(1, entries);
        foreach (entries[index]) begin
          if (entries[index].valid && model.partner.exists(entries[index].stripe) &&
              (entries[index].stripe == hot[0] || entries[index].stripe == hot[1] || entries[index].stripe == hot[2])) begin
            fail($sformatf("swapped hot stripe %h is still in the hot list", entries[index].stripe));
          end
        end
      end
      foreach (model.partner[stripe]) read_stripe(stripe);
    endtask

    // While a slot is active neither list holds its stripes, whatever the
    // host. A slot that ends during the reads is left out.
    task check_lists_clear_of_slots();
      swap_episode active [$];
      list_entry_t hot [$];
      list_entry_t cold [$];
      int          failed;
      active = model.active_episodes;
      if (active.size() == 0) fail("no slot active for the list check");
      read_list(1, hot);
      read_list(2, cold);
      failed = error_count;
      foreach (active[index]) begin
        logic [31:0] pair [2];
        if (active[index].done) continue;
        pair[0] = active[index].stripe_x;
        pair[1] = active[index].stripe_y;
        foreach (pair[side]) begin
          foreach (hot[entry]) begin
            if (hot[entry].valid && hot[entry].stripe == pair[side]) begin
              fail($sformatf("hot entry %0d holds %h (host %0d), which is in an active slot", entry, pair[side], hot[entry].host));
            end
          end
          foreach (cold[entry]) begin
            if (cold[entry].valid && cold[entry].stripe == pair[side]) begin
              fail($sformatf("cold entry %0d holds %h, which is in an active slot", entry, pair[side]));
            end
          end
        end
      end
      if (error_count == failed) $display("lists at cycle %0d hold no stripe of the %0d active slots", cycle, active.size());
    endtask

    // List order over several epoch boundaries
    task test_lists();
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] keys [24];
      watchdog_cycles = 60000;
      start_run();
      write_range(32'h0000_4000, 32'h0000_40FF);
      write_register(REG_EPOCH_LENGTH, 2048);
      write_register(REG_CONTROL, 32'h1);
      cold_untouched_zero = 1'b1;
      for (int index = 0; index < 24; index++) begin
        keys[index] = (index < 16) ? 32'h0000_4000 + 32'(index * 7 + 3) : 32'h0001_4000 + 32'(index);
      end
      for (int round = 0; round < 7; round++) begin
        int hot_valid;
        int cold_valid;
        groups.delete();
        // Rankings change from round to round, so entries move both ways
        for (int index = 0; index < 24; index++) begin
          add_group(keys[(index + 5 * round) % 24], 1, 1, 1 + (24 - index) * (24 - index) / 8);
        end
        steady_phase = cycle + 1;
        traffic_steady = 1'b1;
        wait_cycles(2600);
        read_status(status);
        if (!status[STATUS_LIVE]) fail("STATUS.LIVE is 0 under traffic");
        stop_traffic();
        wait_cycles(300);
        read_status(status);
        if (status[STATUS_LIVE]) fail("STATUS.LIVE is 1 after 300 idle cycles");
        check_lists(hot_valid, cold_valid);
        if (hot_valid == 0) fail("the hot list is empty after traffic");
        read_register(REG_EPOCH_COUNT, value);
        $display("round %0d: %0d epochs", round, value);
      end
      if (value < 3) fail($sformatf("only %0d epochs in the run", value));

      // A software swap of the two hottest stripes of the last round takes
      // every entry of both off both lists for as long as its slot is active
      groups.delete();
      for (int index = 0; index < 24; index++) add_group(keys[(index + 6) % 24], 1, 1, 1 + (24 - index) * (24 - index) / 8);
      steady_phase = cycle + 1;
      traffic_steady = 1'b1;
      wait_cycles(600);
      expect_command(COMMAND_SWAP, keys[6], keys[7], RESULT_STARTED, 0, "swap of two listed stripes");
      wait_transit_count(1, 5000);
      check_lists_clear_of_slots();
      stop_traffic();
      wait_swaps_idle(20000);

      // Cold list order among equal figures, after a reset
      cold_order();
    endtask

    // A second test at the end of a run, from the same reset as a run's
    // start. The watchdog is moved on to cover it. The model keeps its rule
    // against automatic swaps within one channel through a reset, so it is
    // cleared here as at the start of a run.
    task restart(int cycles);
      stop_traffic();
      watchdog_cycles = cycle + cycles;
      model.other_channel = 1'b0;
      reset_at(10, 1'b1);
      wait_ready();
      wait_cycles(4);
    endtask

    // Requests of host 0 on a quarter of the cycles, each to one of count
    // stripes from first
    task sparse_traffic(logic [31:0] first, int count, int cycles);
      for (int step = 0; step < cycles; step++) begin
        if ($urandom_range(3, 0) == 0) begin
          directed_t entry;
          entry.cycle = cycle + 4 + step;
          entry.data = make_request(first + 32'($urandom_range(count - 1, 0)), 8'($urandom), random_opcode(), 2'd0);
          directed.push_back(entry);
        end
      end
      wait_directed();
    endtask

    // Cold list order among equal figures. Probes of an untouched range
    // give every stripe the figure 0, and each one enters ahead of the
    // equal ones, so the list ends up as the probe walk in reverse.
    task cold_order();
      logic [31:0] base = 32'h0007_0000;
      logic [31:0] limit = 32'h0007_01FF;
      list_entry_t cold [$];
      int          chained;
      restart(20000);
      write_range(base, limit);
      write_register(REG_EPOCH_LENGTH, 32'h0);
      write_register(REG_PROBE_BUDGET, 32'h3FF);
      write_register(REG_CONTROL, 32'h1);
      sparse_traffic(32'h0007_8000, 8, 3000);
      wait_cycles(300);

      read_list(2, cold);
      foreach (cold[index]) begin
        if (!cold[index].valid || cold[index].stripe[2:0] != 3'd0 || !model.in_range(cold[index].stripe) ||
            cold[index].figure != 0) begin
          fail($sformatf("cold entry %0d (valid %0d) holds %h with figure %0d, expected an untouched channel 0 stripe of the range",
                         index, cold[index].valid, cold[index].stripe, cold[index].figure));
        end
      end
      chained = 1;
      for (int index = 1; index < COLD_DEPTH; index++) begin
        logic [31:0] walked;
        walked = (cold[index].stripe + 8 > limit) ? base : cold[index].stripe + 8;
        if (cold[index - 1].stripe != walked) begin
          fail($sformatf("cold entry %0d holds %h and entry %0d holds %h, but the walk probes %h after %h",
                         index - 1, cold[index - 1].stripe, index, cold[index].stripe, walked, cold[index].stripe));
        end else begin
          chained++;
        end
      end
      $display("cold list of the probe walk, head %h, tail %h: %0d of %0d entries in reverse walk order",
               cold[0].stripe, cold[COLD_DEPTH - 1].stripe, chained, COLD_DEPTH);
    endtask

    // Restore everything, reset, and find the memory intact
    task test_reset_restore();
      logic [31:0] value;
      logic [31:0] stripes [4] = '{32'h0000_6003, 32'h0000_6014, 32'h0000_6025, 32'h0000_6036};
      int          start;
      watchdog_cycles = 50000;
      start_run();
      write_range(32'h0000_6000, 32'h0000_60FF);
      foreach (stripes[index]) add_group(stripes[index], 1, 1, 2);
      add_group(32'h0000_6080, 64, 1, 1);
      full_write_percent = 25;
      partial_percent = 15;
      traffic_percent = 70;
      expect_command(COMMAND_SWAP, stripes[0], stripes[1], RESULT_STARTED, 0, "swap");
      expect_command(COMMAND_SWAP, stripes[2], stripes[3], RESULT_STARTED, 0, "swap");
      wait_swaps_idle(20000);
      expect_command(COMMAND_RESTORE, stripes[0], 32'h0, RESULT_STARTED, 0, "restore");
      expect_command(COMMAND_RESTORE, stripes[3], 32'h0, RESULT_STARTED, 0, "restore");
      wait_swaps_idle(20000);
      read_register(REG_ENTRY_COUNT, value);
      if (value != 0) fail($sformatf("ENTRY_COUNT is %0d after restoring both pairs", value));
      stop_traffic();
      reset_at(8, 1'b0);
      wait_ready();
      foreach (stripes[index]) read_stripe(stripes[index]);
      wait_directed();
      $display("memory intact after restore and reset: %0d lines read", 4 * LINES);

      // The documented loss: a reset without the restore
      write_range(32'h0000_6000, 32'h0000_60FF);
      add_group(32'h0000_6047, 1, 1, 1);
      add_group(32'h0000_6058, 1, 1, 1);
      traffic_percent = 50;
      expect_command(COMMAND_SWAP, 32'h0000_6047, 32'h0000_6058, RESULT_STARTED, 0, "swap before the loss");
      wait_swaps_idle(20000);
      stop_traffic();
      model.loss_allowed = 1'b1;
      reset_at(8, 1'b0);
      wait_ready();
      read_stripe(32'h0000_6047);
      read_stripe(32'h0000_6058);
      wait_directed();
      $display("note: after a reset without a restore %0d of %0d reads found the partner's data, as the specification documents",
               model.lost_reads, 2 * LINES);
      if (model.lost_reads == 0) fail("a reset without a restore lost nothing, so the bench did not see the swap");
    endtask

    // Table sets with few free ways
    task test_table_ways();
      logic [31:0] value;
      watchdog_cycles = 60000;
      start_run();
      write_range(32'h0000_5000, 32'h0000_54FF);
      add_group(32'h0000_5021, 1, 1, 1);
      add_group(32'h0000_5121, 1, 1, 1);
      add_group(32'h0000_5221, 1, 1, 1);
      add_group(32'h0000_5034, 1, 1, 1);
      add_group(32'h0000_5321, 1, 1, 1);
      add_group(32'h0000_5046, 1, 1, 1);
      add_group(32'h0000_5080, 64, 1, 2);
      full_write_percent = 20;
      partial_percent = 15;
      traffic_percent = 50;

      // Three ways of set 21 taken, then two swaps want the last one
      expect_command(COMMAND_SWAP, 32'h0000_5021, 32'h0000_5121, RESULT_STARTED, 0, "two entries in set 21");
      expect_command(COMMAND_SWAP, 32'h0000_5221, 32'h0000_5034, RESULT_STARTED, 0, "third entry in set 21");
      wait_swaps_idle(20000);
      expect_command(COMMAND_SWAP, 32'h0000_5321, 32'h0000_5046, RESULT_STARTED, 0, "last way of set 21");
      expect_command(COMMAND_SWAP, 32'h0000_5421, 32'h0000_5058, RESULT_REFUSED, REASON_WAY, "way reserved by a slot");
      wait_swaps_idle(20000);
      check_table();

      // The hottest stripe sits in the full set, and a cooler one must still go
      write_register(REG_EPOCH_LENGTH, 2048);
      write_register(REG_HOT_THRESHOLD, 16);
      write_register(REG_CONTROL, 32'h3);
      model.other_channel = 1'b1;
      groups.delete();
      add_group(32'h0000_5421, 1, 1, 6);
      add_group(32'h0000_5047, 1, 1, 3);
      for (int channel = 0; channel < 4; channel++) add_group(32'h0000_5080 + channel, 16, 8, 1);
      traffic_percent = 90;
      begin
        int start;
        start = cycle;
        while (episodes_with(32'h0000_5047) == 0 && cycle - start < 15000) @(posedge pins.clk_core);
        if (episodes_with(32'h0000_5047) == 0) fail("no swap of 5047 while the hotter 5421 sits in a full set");
        if (episodes_with(32'h0000_5421) != 0 || model.in_transit(32'h0000_5421)) fail("5421 was swapped into a full set");
      end

      // A restore frees two ways, so the blocked stripe goes next
      expect_command(COMMAND_RESTORE, 32'h0000_5021, 32'h0, RESULT_STARTED, 0, "restore in set 21");
      begin
        int start;
        start = cycle;
        while (episodes_with(32'h0000_5021) < 2 && cycle - start < 20000) @(posedge pins.clk_core);
      end
      begin
        int start;
        start = cycle;
        while (episodes_with(32'h0000_5421) == 0 && cycle - start < 15000) @(posedge pins.clk_core);
        if (episodes_with(32'h0000_5421) == 0) fail("5421 was not swapped after a restore freed its set");
      end
      write_register(REG_CONTROL, 32'h1);
      stop_traffic();
      wait_swaps_idle(20000);
      report_swaps("table swap");
      check_recopy_count();
      read_register(REG_SWAP_COUNT, value);
      if (value != model.finished_episodes.size()) fail($sformatf("SWAP_COUNT is %0d, %0d seen", value, model.finished_episodes.size()));
      check_table();
      begin
        int hot_valid;
        int cold_valid;
        check_lists(hot_valid, cold_valid);
      end

      // A fresh table and lists for the pair at the tail of both lists
      reset_at(8, 1'b1);
      wait_ready();
      tail_candidates(32'h0000_5800);

      // Block marks of new hot entries, after a reset
      block_mark();
    endtask

    // After a reset the hot list holds 31 keys of filler stripes and, last,
    // one key of stripe X. The cold list holds the 32 stripes of channel 0
    // of the range, untouched but for T, which is swapped and comes second
    // to last, and Y, last. The range then shrinks to T up to Y, which
    // leaves every entry ahead of them out, so the automatic start must
    // drop T, found in the table, and swap the pair at the tail.
    task tail_candidates(logic [31:0] base);
      logic [31:0] hot_stripe;
      logic [31:0] table_stripe;
      logic [31:0] cold_stripe;
      sketch_key_t keys [$];
      sketch_key_t fillers [$];
      list_entry_t hot [$];
      list_entry_t cold [$];
      int          start;

      table_stripe = base + 32'hF0;
      hot_stripe = base + 32'hF7;
      cold_stripe = base + 32'hF8;
      write_range(base, base + 32'hFF);
      expect_command(COMMAND_SWAP, base + 32'hF3, table_stripe, RESULT_STARTED, 0, "swap that puts T in the table");
      wait_swaps_idle(10000);
      write_register(REG_PROBE_BUDGET, 32'h3FF);
      write_register(REG_CONTROL, 32'h1);

      // Y goes first, so that the hotter keys push its entries off the hot
      // list. T is swapped, so its requests only raise its figure.
      for (int host = 0; host < 4; host++) keys.push_back(sketch_key(2'(host), cold_stripe));
      for (int host = 0; host < 2; host++) keys.push_back(sketch_key(2'(host), table_stripe));
      for (int request = 0; request < 3; request++) keys.push_back(sketch_key(2'd1, hot_stripe));
      for (int m = 0; m < 6; m++) begin
        for (int channel = 1; channel < 7; channel++) begin
          if (fillers.size() < HOT_DEPTH - 1) fillers.push_back(sketch_key(2'(m), base + 32'(8 * m + channel)));
        end
      end
      for (int round = 0; round < 6; round++) begin
        foreach (fillers[index]) keys.push_back(fillers[index]);
      end
      send_keys(keys, 8);

      // Requests outside the range keep sampling live while the walk
      // lists T and Y again
      keep_alive(sketch_key(2'd0, base + 32'h100), 1500);
      wait_cycles(300);

      read_list(1, hot);
      read_list(2, cold);
      foreach (hot[index]) begin
        if (!hot[index].valid) begin
          fail($sformatf("hot entry %0d is empty before the tail test", index));
        end else if (index < HOT_DEPTH - 1 && hot[index].stripe >= table_stripe && hot[index].stripe <= cold_stripe) begin
          fail($sformatf("hot entry %0d holds %h, which should have fallen out", index, hot[index].stripe));
        end
      end
      if (hot[HOT_DEPTH - 1].stripe != hot_stripe) begin
        fail($sformatf("the last hot entry holds %h, expected %h", hot[HOT_DEPTH - 1].stripe, hot_stripe));
      end
      foreach (cold[index]) begin
        if (!cold[index].valid || cold[index].stripe[2:0] != 3'd0) begin
          fail($sformatf("cold entry %0d is %s %h before the tail test", index,
                         cold[index].valid ? "stripe" : "empty", cold[index].stripe));
        end
      end
      if (cold[COLD_DEPTH - 2].stripe != table_stripe || cold[COLD_DEPTH - 1].stripe != cold_stripe) begin
        fail($sformatf("the last cold entries hold %h and %h, expected %h and %h", cold[COLD_DEPTH - 2].stripe,
                       cold[COLD_DEPTH - 1].stripe, table_stripe, cold_stripe));
      end

      write_register(REG_HOT_THRESHOLD, 32'(hot[HOT_DEPTH - 1].figure));
      write_register(REG_COLD_THRESHOLD, 32'(cold[COLD_DEPTH - 1].figure));
      write_range(table_stripe, cold_stripe);
      write_register(REG_CONTROL, 32'h2);
      start = cycle;
      while (!model.in_transit(hot_stripe) && episodes_with(hot_stripe) == 0 && cycle - start < 4000) begin
        @(posedge pins.clk_core);
      end
      if (!model.partner.exists(hot_stripe)) begin
        fail($sformatf("no automatic swap of %h and %h, the only eligible pair, %0d cycles after the range was cut to them",
                       hot_stripe, cold_stripe, cycle - start));
      end else if (model.partner[hot_stripe] != cold_stripe) begin
        fail($sformatf("automatic swap of %h with %h, expected %h", hot_stripe, model.partner[hot_stripe], cold_stripe));
      end else begin
        $display("tail pair %h and %h swapped, first move %0d cycles after the range was cut to them",
                 hot_stripe, cold_stripe, cycle - start);
      end
      write_register(REG_CONTROL, 32'h0);
      wait_swaps_idle(10000);
      check_table();
    endtask

    // Block marks of new hot entries. Set 21 is full, so the start tries
    // each X stripe and marks every entry of it blocked. The sixteen X keys
    // (four stripes, hosts 0 to 3) fill hot entries 0 to 15 and Y enters
    // behind them. Each request of Y follows one of an X key by two cycles,
    // so its compare also meets the insert of X. Y must still be swapped.
    task block_mark();
      logic [31:0] base = 32'h0008_0000;
      logic [31:0] x [4] = '{32'h0008_0421, 32'h0008_0521, 32'h0008_0621, 32'h0008_0721};
      logic [31:0] y = 32'h0008_0047;
      sketch_key_t x_keys [$];
      sketch_key_t keys [$];
      list_entry_t hot [$];
      list_entry_t cold [$];
      int          start;
      int          started;
      restart(30000);
      write_range(base, base + 32'h7FF);
      expect_command(COMMAND_SWAP, base + 32'h021, base + 32'h121, RESULT_STARTED, 0, "set 21, ways for two");
      expect_command(COMMAND_SWAP, base + 32'h221, base + 32'h321, RESULT_STARTED, 0, "set 21, ways for two more");
      wait_swaps_idle(10000);

      // Cold entries on channel 0, then every X key hot enough to be tried
      model.other_channel = 1'b1;
      write_register(REG_EPOCH_LENGTH, 32'h0);
      write_register(REG_PROBE_BUDGET, 32'h3FF);
      write_register(REG_HOT_THRESHOLD, 32'd8);
      write_register(REG_CONTROL, 32'h3);
      sparse_traffic(base + 32'h8000, 1, 600);
      foreach (x[index]) begin
        for (int host = 0; host < 4; host++) x_keys.push_back(sketch_key(2'(host), x[index]));
      end
      for (int round = 0; round < 16; round++) begin
        foreach (x_keys[index]) keys.push_back(x_keys[index]);
      end
      send_keys(keys, 8);
      wait_cycles(200);

      // X keys in hot entries 0 to 15 and nothing behind them
      read_list(1, hot);
      read_list(2, cold);
      foreach (x_keys[index]) begin
        bit is_x;
        is_x = 1'b0;
        foreach (x[other]) is_x |= hot[index].stripe == x[other];
        if (!hot[index].valid || !is_x || hot[index].figure < 16) begin
          fail($sformatf("setup: hot entry %0d (valid %0d) is %h for host %0d with estimate %0d, expected an X stripe at 16 or more",
                         index, hot[index].valid, hot[index].stripe, hot[index].host, hot[index].figure));
        end
      end
      if (hot[x_keys.size()].valid) begin
        fail($sformatf("setup: hot entry %0d holds %h behind the X keys", x_keys.size(), hot[x_keys.size()].stripe));
      end
      if (!cold[0].valid || cold[0].stripe[2:0] != 3'd0 || cold[0].figure != 0) begin
        fail($sformatf("setup: cold entry 0 is %h (valid %0d) with figure %0d, expected a channel 0 stripe at 0",
                       cold[0].stripe, cold[0].valid, cold[0].figure));
      end

      // Twelve pairs, each an X key and Y two cycles later, spread over the
      // slot pattern. Y stays in entry 16 until it is swapped.
      start = cycle + 8;
      for (int pair = 0; pair < 12; pair++) begin
        directed_t entry;
        entry.cycle = start + pair * 18;
        entry.data = make_request(x_keys[pair][31:0], 8'($urandom), HOST_READ, x_keys[pair][33:32]);
        directed.push_back(entry);
        entry.cycle += 2;
        entry.data = make_request(y, 8'($urandom), HOST_READ, 2'd0);
        directed.push_back(entry);
      end
      started = -1;
      while (cycle < start + 12 * 18 + 400) begin
        if (started < 0 && (model.first_read.exists(y) || model.partner.exists(y))) started = cycle;
        @(posedge pins.clk_core);
      end
      if (started < 0) begin
        fail($sformatf("no automatic swap of Y %h after 12 requests, each two cycles behind an X key, behind 16 blocked X entries", y));
      end else begin
        $display("swap of Y %h started %0d cycles after its first request", y, started - start - 2);
      end
      foreach (x[index]) begin
        if (model.first_read.exists(x[index]) || model.partner.exists(x[index]) || model.in_transit(x[index])) begin
          fail($sformatf("X %h was swapped into its full set", x[index]));
        end
      end
      write_register(REG_CONTROL, 32'h0);
      wait_swaps_idle(10000);
      check_table();
    endtask

    // Reference sketch. With requests eight cycles apart the sketch samples
    // every one, so its counters follow the reference exactly.
    sketch_reference sketch;
    bit              sketch_tracking = 1'b0;
    int unsigned     hot_expected [sketch_key_t];

    function void sample_sketch(logic [71:0] request);
      sketch_key_t key;
      int unsigned estimate;
      key = sketch_key(request[47:46], request[45:14]);
      estimate = sketch.sample(key);
      if (model.in_range(key[31:0]) && !model.partner.exists(key[31:0])) hot_expected[key] = estimate;
    endfunction

    task send_keys(sketch_key_t keys [$], int spacing);
      int when;
      when = cycle + 4;
      foreach (keys[index]) begin
        directed_t entry;
        entry.cycle = when;
        entry.data = make_request(keys[index][31:0], 8'($urandom), HOST_READ, keys[index][33:32]);
        directed.push_back(entry);
        when += spacing;
      end
      wait_directed();
    endtask

    task keep_alive(sketch_key_t key, int length);
      sketch_key_t keys [$];
      for (int step = 0; step <= length; step += 128) keys.push_back(key);
      send_keys(keys, 128);
    endtask

    function void shuffle_keys(ref sketch_key_t keys [$]);
      for (int index = keys.size() - 1; index > 0; index--) begin
        int          other;
        sketch_key_t saved;
        other = $urandom_range(index, 0);
        saved = keys[index];
        keys[index] = keys[other];
        keys[other] = saved;
      end
    endfunction

    // First stripe from start on whose key with this host lands on a cell
    function logic [31:0] stripe_on_cell(logic [31:0] start, logic [1:0] host, int row, int index);
      for (int step = 0; step < 100000; step++) begin
        if (sketch_index(row, sketch_key(host, start + 32'(step))) == index) return start + 32'(step);
      end
      fail($sformatf("no stripe from %h hits cell %0d of row %0d", start, index, row));
      return start;
    endfunction

    // First stripe from start on, on the given channel, none of whose four
    // keys shares a cell with any of the keys
    function logic [31:0] stripe_apart(logic [31:0] start, int channel, sketch_key_t keys [$]);
      for (logic [31:0] stripe = {start[31:3], 3'(channel)}; stripe < start + 32'h10000; stripe += 8) begin
        bit apart;
        apart = 1'b1;
        foreach (keys[index]) begin
          if (sketch.stripe_shares_cell(stripe, keys[index])) apart = 1'b0;
        end
        if (apart) return stripe;
      end
      fail($sformatf("no stripe near %h keeps clear of the listed keys", start));
      return start;
    endfunction

    function int cell_users(sketch_key_t keys [$], int row, int index);
      int users;
      users = 0;
      foreach (keys[other]) begin
        if (sketch_index(row, keys[other]) == index) users++;
      end
      return users;
    endfunction

    function void check_order(list_entry_t entries [$], bit ascending, string name);
      bit seen [logic [33:0]];
      foreach (entries[index]) begin
        if (!entries[index].valid) continue;
        if (index > 0 && !entries[index - 1].valid) fail($sformatf("%s entry %0d is valid after an invalid one", name, index));
        if (index > 0 && entries[index - 1].valid &&
            (ascending ? entries[index - 1].figure > entries[index].figure
                       : entries[index - 1].figure < entries[index].figure)) begin
          fail($sformatf("%s list not sorted: entry %0d has %0d, entry %0d has %0d", name,
                         index - 1, entries[index - 1].figure, index, entries[index].figure));
        end
        if (seen.exists({entries[index].host, entries[index].stripe})) begin
          fail($sformatf("%s list holds %h twice", name, {entries[index].host, entries[index].stripe}));
        end
        seen[{entries[index].host, entries[index].stripe}] = 1'b1;
      end
    endfunction

    // Every hot entry holds its key's last estimate, and every listable key
    // above the lowest listed estimate is listed.
    task check_hot_exact();
      list_entry_t entries [$];
      bit          listed [sketch_key_t];
      int          valid_count;
      int unsigned lowest;
      read_list(1, entries);
      check_order(entries, 1'b0, "hot");
      valid_count = 0;
      lowest = '1;
      foreach (entries[index]) begin
        sketch_key_t key;
        if (!entries[index].valid) continue;
        valid_count++;
        key = sketch_key(entries[index].host, entries[index].stripe);
        listed[key] = 1'b1;
        if (entries[index].figure < lowest) lowest = entries[index].figure;
        if (!hot_expected.exists(key)) begin
          fail($sformatf("hot entry %0d holds key %h, which no listable sample had", index, key));
        end else if (entries[index].figure != hot_expected[key]) begin
          fail($sformatf("hot entry %0d: key %h has estimate %0d, the reference sketch gives %0d",
                         index, key, entries[index].figure, hot_expected[key]));
        end
      end
      foreach (hot_expected[expected_key]) begin
        if (listed.exists(expected_key)) continue;
        if (valid_count < HOT_DEPTH || hot_expected[expected_key] > lowest) begin
          fail($sformatf("key %h with estimate %0d is not in the hot list (%0d entries, lowest %0d)",
                         expected_key, hot_expected[expected_key], valid_count, lowest));
        end
      end
      $display("hot list: %0d entries checked against the reference sketch, lowest estimate %0d, %0d keys", valid_count, lowest, hot_expected.size());
    endtask

    // Every cold entry is a stripe of the probed set with its figure from
    // the reference sketch, and no stripe of the set below the highest
    // listed figure is missing.
    task check_cold_exact(logic [31:0] stripes [$]);
      list_entry_t entries [$];
      bit          listed [logic [31:0]];
      bit          member [logic [31:0]];
      int          valid_count;
      int unsigned highest;
      foreach (stripes[index]) member[stripes[index]] = 1'b1;
      read_list(2, entries);
      check_order(entries, 1'b1, "cold");
      valid_count = 0;
      highest = 0;
      foreach (entries[index]) begin
        if (!entries[index].valid) continue;
        valid_count++;
        listed[entries[index].stripe] = 1'b1;
        if (entries[index].figure > highest) highest = entries[index].figure;
        if (!member.exists(entries[index].stripe)) begin
          fail($sformatf("cold entry %0d holds stripe %h, not a stripe of the probed channel in the range",
                         index, entries[index].stripe));
        end else if (entries[index].figure != sketch.figure(entries[index].stripe)) begin
          fail($sformatf("cold entry %0d: stripe %h has figure %0d, the reference sketch gives %0d",
                         index, entries[index].stripe, entries[index].figure, sketch.figure(entries[index].stripe)));
        end
      end
      if (valid_count != ((stripes.size() < COLD_DEPTH) ? stripes.size() : COLD_DEPTH)) begin
        fail($sformatf("%0d cold entries for %0d stripes of the probed channel", valid_count, stripes.size()));
      end
      foreach (stripes[index]) begin
        if (!listed.exists(stripes[index]) && sketch.figure(stripes[index]) < highest) begin
          fail($sformatf("stripe %h with figure %0d is not in the cold list (highest listed %0d)",
                         stripes[index], sketch.figure(stripes[index]), highest));
        end
      end
      $display("cold list: %0d entries checked against the reference sketch, highest figure %0d", valid_count, highest);
    endtask

    // Sketch, probe budget and cold walk
    localparam int SHARED_ROWS_FIRST [3] = '{0, 1, 3};

    task test_sketch();
      logic [31:0] base = 32'h0002_0000;
      logic [31:0] cold [$];
      logic [31:0] value;
      sketch_key_t cold_keys [$];
      sketch_key_t plan [$];
      sketch_key_t heavy_plan [$];
      sketch_key_t idle_key;
      sketch_key_t row_two_key;
      sketch_key_t row_three_key;
      sketch_key_t heavy [$];
      list_entry_t entries [$];
      int          first_request;
      int          bound;
      int          count;
      int          start;
      watchdog_cycles = 80000;
      start_run();

      // The cold list is empty after reset
      read_list(2, entries);
      foreach (entries[index]) begin
        if (entries[index].valid) fail($sformatf("cold entry %0d is valid after reset", index));
      end

      // Channel 0 stripes j = 0 to 35 of the range get j requests, spread
      // over the hosts, so their cold figures climb one by one to the tail.
      // Before the first epoch every channel count is zero, and the walk
      // takes channel 0.
      for (int j = 0; j < 36; j++) begin
        cold.push_back(base + 32'(8 * j));
        for (int host = 0; host < 4; host++) cold_keys.push_back(sketch_key(2'(host), base + 32'(8 * j)));
        for (int request = 0; request < j; request++) plan.push_back(sketch_key(2'(request % 4), base + 32'(8 * j)));
      end

      // Two listable keys whose estimate comes from a single row. Keys
      // outside the range with 40 requests each, sent first, share rows 0, 1
      // and 3 of the first key and rows 0 to 2 of the second. The hash folds
      // the low stripe bits onto few index bits, so we search for keys whose
      // own row is left to them.
      for (int offset = 1; offset < 288 && heavy.size() == 0; offset++) begin
        sketch_key_t trial [$];
        if (offset % 8 == 0) continue;
        row_two_key = sketch_key(2'd2, base + 32'(offset));
        row_three_key = sketch_key(2'd1, base + 32'(287 - offset));
        foreach (SHARED_ROWS_FIRST[index]) begin
          trial.push_back(sketch_key(2'd0, stripe_on_cell(32'h0005_0000 + 32'(index * 32'h4000), 2'd0,
                                                         SHARED_ROWS_FIRST[index],
                                                         sketch_index(SHARED_ROWS_FIRST[index], row_two_key))));
        end
        for (int row = 0; row < 3; row++) begin
          trial.push_back(sketch_key(2'd0, stripe_on_cell(32'h0006_0000 + 32'(row * 32'h4000), 2'd0, row,
                                                         sketch_index(row, row_three_key))));
        end
        if (cell_users(trial, 2, sketch_index(2, row_two_key)) == 0 &&
            cell_users(trial, 3, sketch_index(3, row_three_key)) == 0 &&
            sketch_index(2, row_two_key) != sketch_index(2, row_three_key)) begin
          heavy = trial;
        end
      end
      if (heavy.size() == 0) fail("no keys found whose estimate comes from one row");
      foreach (heavy[index]) begin
        for (int request = 0; request < 40; request++) heavy_plan.push_back(heavy[index]);
      end
      for (int request = 0; request < 12; request++) begin
        plan.push_back(row_two_key);
        plan.push_back(row_three_key);
      end
      idle_key = sketch_key(2'd0, stripe_apart(32'h0009_0000, 3, cold_keys));

      // Probes without an idle-slot budget come only from maintenance
      // slots, one slot of two cycles in eight, and a stripe takes four.
      write_range(base, base + 32'h11F);
      write_register(REG_PROBE_BUDGET, 0);
      write_register(REG_CONTROL, 32'h1);
      sketch_tracking = 1'b1;
      first_request = cycle;
      keep_alive(idle_key, 256);
      wait_cycles(300);
      bound = (cycle - first_request) / 64 + 2;
      count = 0;
      for (int index = 0; index < COLD_DEPTH; index++) begin
        logic [31:0] data0;
        logic [31:0] data1;
        read_indirect(2, index, data0, data1);
        if (!data1[31]) break;
        count++;
      end
      if (count == 0 || count > bound) begin
        fail($sformatf("%0d stripes probed in %0d cycles with PROBE_BUDGET 0, at most %0d expected",
                       count, cycle - first_request, bound));
      end else begin
        $display("%0d stripes probed in %0d cycles with PROBE_BUDGET 0", count, cycle - first_request);
      end

      // Exact estimates and figures
      write_register(REG_PROBE_BUDGET, 32'h3FF);
      shuffle_keys(heavy_plan);
      shuffle_keys(plan);
      send_keys(heavy_plan, 8);
      send_keys(plan, 8);
      keep_alive(idle_key, 5000);
      wait_cycles(300);
      check_hot_exact();
      check_cold_exact(cold);

      // Every request so far was sampled, so the sample count of the epoch
      // is the reference's, and the epoch must end with its 2048th sample.
      // The requests that fill the epoch are outside the range.
      write_register(REG_EPOCH_LENGTH, 2048);
      begin
        sketch_key_t more [$];
        for (int index = int'(sketch.samples); index < 2047; index++) begin
          more.push_back(sketch_key(2'(index), 32'h0003_0000 + 32'(index % 509)));
        end
        send_keys(more, 8);
        read_register(REG_EPOCH_COUNT, value);
        if (value != 0) fail($sformatf("EPOCH_COUNT is %0d after %0d samples, EPOCH_LENGTH is 2048", value, sketch.samples));
        more.delete();
        more.push_back(row_two_key);
        send_keys(more, 8);
        read_register(REG_EPOCH_COUNT, value);
        if (value != 1) fail($sformatf("EPOCH_COUNT is %0d after %0d samples, EPOCH_LENGTH is 2048", value, sketch.samples));
      end

      // The lists halve at the epoch end, and the walk halves every counter
      // in 256 maintenance slots. Estimates made after the walk come from
      // the halved counters, and those of the two keys of one row show it
      // in that row alone.
      foreach (hot_expected[key]) hot_expected[key] >>= 1;
      sketch.halve();
      wait_cycles(4400);
      begin
        sketch_key_t again [$];
        again.push_back(row_two_key);
        again.push_back(row_three_key);
        for (int index = 0; index < 16; index++) again.push_back(plan[index * 41 % plan.size()]);
        send_keys(again, 8);
      end
      check_hot_exact();

      // Probes during a halving walk, once with channel 5 and once with
      // channel 7, the last one scanned, as the channel with the fewest
      // requests of the epoch. Its stripes of the range alternate between
      // ones with four requests of host 0 and ones with none. The range is
      // installed only after the epoch, so every probe is of that channel
      // and falls in the walk. A figure carried from one stripe to the next
      // shows up as an idle stripe with a figure or a busy one without.
      for (int walk_channel = 5; walk_channel < 8; walk_channel += 2) begin
        logic [31:0] busy_stripes [$];
        logic [31:0] idle_stripes [$];
        logic [31:0] fillers [$];
        sketch_key_t walk_keys [$];
        logic [31:0] range_base = 32'h000A_0000;
        int          epoch_cycle;
        int          listed;
        reset_at(8, 1'b1);
        wait_ready();
        sketch_tracking = 1'b1;
        for (int k = 0; k < 32; k++) begin
          logic [31:0] stripe;
          stripe = range_base + 32'(8 * k + walk_channel);
          if (k % 2 == 0) busy_stripes.push_back(stripe);
          else idle_stripes.push_back(stripe);
          for (int host = 0; host < 4; host++) walk_keys.push_back(sketch_key(2'(host), stripe));
        end
        for (int channel = 0; channel < 8; channel++) begin
          if (channel != walk_channel) fillers.push_back(stripe_apart(32'h000C_0000, channel, walk_keys));
        end
        write_register(REG_EPOCH_LENGTH, 2048);
        write_register(REG_PROBE_BUDGET, 512);
        write_register(REG_CONTROL, 32'h1);
        plan.delete();
        foreach (busy_stripes[index]) begin
          for (int request = 0; request < 4; request++) plan.push_back(sketch_key(2'd0, busy_stripes[index]));
        end
        shuffle_keys(plan);
        send_keys(plan, 8);
        foreach (idle_stripes[index]) begin
          if (sketch.figure(idle_stripes[index]) != 0) fail($sformatf("idle stripe %h shares all its counters", idle_stripes[index]));
        end
        sketch_tracking = 1'b0;
        foreach (fillers[index]) add_group(fillers[index], 1, 1, 1);
        traffic_percent = 100;
        value = 0;
        start = cycle;
        while (value == 0 && cycle - start < 12000) read_register(REG_EPOCH_COUNT, value);
        epoch_cycle = cycle;
        traffic_percent = 2;
        write_range(range_base, range_base + 32'hFF);
        wait_cycles(1400);
        read_list(2, entries);
        if (cycle - epoch_cycle > 4000) fail("the cold list read ran past the halving walk");
        listed = 0;
        foreach (entries[index]) begin
          bit busy;
          if (!entries[index].valid) continue;
          listed++;
          busy = 1'b0;
          foreach (busy_stripes[other]) if (busy_stripes[other] == entries[index].stripe) busy = 1'b1;
          if (entries[index].stripe[2:0] != 3'(walk_channel)) begin
            fail($sformatf("cold entry %0d holds %h, but channel %0d had the fewest requests of the epoch",
                           index, entries[index].stripe, walk_channel));
          end else if (busy && entries[index].figure == 0) begin
            fail($sformatf("cold entry %0d: stripe %h had four requests but has figure 0", index, entries[index].stripe));
          end else if (!busy && entries[index].figure != 0) begin
            fail($sformatf("cold entry %0d: stripe %h had no requests but has figure %0d",
                           index, entries[index].stripe, entries[index].figure));
          end
        end
        check_order(entries, 1'b1, "cold");
        if (listed != 32) fail($sformatf("%0d cold entries after the probes of channel %0d", listed, walk_channel));
        $display("cold list during the halving walk: %0d channel %0d entries", listed, walk_channel);
        traffic_percent = 0;
        groups.delete();
      end
    endtask

    // Forced moves with RECOPY_LIMIT 0. The bench holds read responses back
    // so that only one line of a slot has a staged, clean copy at a time,
    // and a full-line write to the other copy must then move it.
    task hold_stripe(logic [31:0] stripe, bit hold);
      for (int line = 0; line < LINES; line++) begin
        if (hold) held[{stripe, 8'(line)}] = 1'b1;
        else held.delete({stripe, 8'(line)});
      end
    endtask

    function bit forced_line(logic [31:0] a, logic [31:0] b, int line);
      foreach (model.moves_seen[index]) begin
        if (model.moves_seen[index].forced && pair_move(index, a, b) &&
            model.moves_seen[index].first_target[7:0] == line) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Releases the partner's copy of the line, waits for its read response
    // (one sent in cycle since or later) and sends the full-line write. A
    // write to line before_line of the partner's stripe leaves the east
    // port one cycle ahead of it, unless before_line < 0.
    task forced_write(logic [31:0] a, logic [31:0] b, bit by_b, int line, int before_line,
                      bit expect_move, int since);
      logic [31:0]   writer;
      logic [31:0]   partner;
      line_address_t staged_line;
      directed_t     request;
      int            start;
      writer = by_b ? b : a;
      partner = by_b ? a : b;
      staged_line = {partner, 8'(line)};
      held.delete(staged_line);
      start = cycle;
      while (!(responded.exists(staged_line) && responded[staged_line] >= since) && cycle - start < 2000) begin
        @(posedge pins.clk_core);
      end
      if (cycle - start >= 2000) begin
        fail($sformatf("no read response for %s", line_text(staged_line)));
        return;
      end
      wait_cycles(30);
      request.cycle = cycle + 2;
      if (before_line >= 0) begin
        request.data = make_request(partner, 8'(before_line), HOST_PARTIAL, 2'd1);
        directed.push_back(request);
        request.cycle++;
      end
      request.data = make_request(writer, 8'(line), HOST_WRITE, 2'd2);
      directed.push_back(request);
      wait_cycles(30);
      if (expect_move && !forced_line(a, b, line)) begin
        fail($sformatf("full-line write to %s with %s staged clean did not move the line",
                       line_text({writer, 8'(line)}), line_text(staged_line)));
      end else if (!expect_move && forced_line(a, b, line)) begin
        fail($sformatf("full-line write to %s moved the line right after a write to %s",
                       line_text({writer, 8'(line)}), line_text({partner, 8'(before_line)})));
      end
      if (forced_line(a, b, line)) held.delete({writer, 8'(line)});
    endtask

    task test_forced_moves();
      logic [31:0] a0 = 32'h0000_9011;
      logic [31:0] b0 = 32'h0000_90A6;
      logic [31:0] a1 = 32'h0000_9023;
      logic [31:0] b1 = 32'h0000_90C4;
      logic [31:0] value;
      int          start;
      int          mark;
      watchdog_cycles = 80000;
      start_run();
      write_range(32'h0000_9000, 32'h0000_90FF);
      write_register(REG_RECOPY_LIMIT, 0);

      // Slot 0: lines 0 to 15 fill the staging entries in order
      hold_stripe(a0, 1'b1);
      hold_stripe(b0, 1'b1);
      expect_command(COMMAND_SWAP, a0, b0, RESULT_STARTED, 0, "forced-move swap in slot 0");
      wait_cycles(300);
      for (int line = 0; line < 13; line++) forced_write(a0, b0, 1'b0, line, -1, 1'b1, 0);

      // A write to the staged copy one cycle ahead of the full-line write
      // leaves it dirty, so the line must stay. A write to another line of
      // that stripe changes nothing, once the copy has been read again.
      mark = cycle;
      forced_write(a0, b0, 1'b1, 13, 13, 1'b0, 0);
      forced_write(a0, b0, 1'b1, 13, 20, 1'b1, mark + 10);
      forced_write(a0, b0, 1'b1, 14, -1, 1'b1, 0);
      mark = cycle;
      forced_write(a0, b0, 1'b0, 15, 15, 1'b0, 0);
      forced_write(a0, b0, 1'b0, 15, 30, 1'b1, mark + 10);

      // Slot 0 keeps one line back, so the next swap takes slot 1. There the
      // lines from EE on are held until all lines before them have moved.
      hold_stripe(a0, 1'b0);
      hold_stripe(b0, 1'b0);
      held[{a0, 8'hC0}] = 1'b1;
      held[{b0, 8'hC0}] = 1'b1;
      for (int line = 8'hEE; line < LINES; line++) begin
        held[{a1, 8'(line)}] = 1'b1;
        held[{b1, 8'(line)}] = 1'b1;
      end
      expect_command(COMMAND_SWAP, a1, b1, RESULT_STARTED, 0, "forced-move swap in slot 1");
      read_register(REG_SLOT1_A, value);
      if (value != a1) fail($sformatf("SLOT1_A is %h, the second swap should sit in slot 1", value));
      start = cycle;
      while (!(model.in_transit(a1) && model.episode_of[a1].moves >= 8'hEE) && cycle - start < 10000) begin
        @(posedge pins.clk_core);
      end
      wait_cycles(50);
      forced_write(a1, b1, 1'b0, 8'hEE, -1, 1'b1, 0);
      for (int round = 0; round < 4; round++) begin
        directed_t request;
        request.cycle = cycle + 2 + round;
        request.data = make_request(round % 2 ? b1 : a1, 8'hEE, HOST_READ, 2'(round));
        directed.push_back(request);
      end
      wait_directed();

      // Everything else moves normally
      held.delete();
      wait_swaps_idle(20000);
      report_swaps("forced swap");
      check_recopy_count();
      read_register(REG_SWAP_COUNT, value);
      if (value != 2) fail($sformatf("SWAP_COUNT is %0d after two swaps", value));
      check_table();
      foreach (model.partner[stripe]) read_stripe(stripe);
      wait_directed();

      force_every_line('{32'h0000_9035, 32'h0000_9047}, '{32'h0000_90D2, 32'h0000_90E9});
      force_second_line(32'h0000_905A, 32'h0000_90B7);
      force_at_limit(32'h0000_9068, 32'h0000_90F3, 1);
      force_at_limit(32'h0000_907C, 32'h0000_9096, 3);
      check_recopy_count();
    endtask

    // Lines 0 and 1 of one slot have their B copies staged and clean at
    // once. With RECOPY_LIMIT 0 a full-line write to A[1] must move line 1,
    // whatever line 0 does.
    task force_second_line(logic [31:0] a, logic [31:0] b);
      int start;
      hold_stripe(a, 1'b1);
      hold_stripe(b, 1'b1);
      held.delete({b, 8'd0});
      held.delete({b, 8'd1});
      expect_command(COMMAND_SWAP, a, b, RESULT_STARTED, 0, "swap with two lines staged");
      start = cycle;
      while (!(responded.exists({b, 8'd0}) && responded.exists({b, 8'd1})) && cycle - start < 2000) begin
        @(posedge pins.clk_core);
      end
      wait_cycles(30);
      for (int line = 1; line >= 0; line--) begin
        directed_t request;
        request.cycle = cycle + 2;
        request.data = make_request(a, 8'(line), HOST_WRITE, 2'd1);
        directed.push_back(request);
        wait_cycles(30);
        if (!forced_line(a, b, line)) begin
          fail($sformatf("full-line write to %s with %s staged clean did not move the line, while line %0d was staged too",
                         line_text({a, 8'(line)}), line_text({b, 8'(line)}), 1 - line));
        end
      end
      held.delete();
      wait_swaps_idle(10000);
    endtask

    // Lines 0 to 15 of one slot, which take staging entries 0 to 15, with an
    // odd RECOPY_LIMIT. Only B's copy of the line in turn is let through, and
    // each partial write to it costs one recopy. Until the count reaches the
    // limit, a full-line write to A must leave the line where it is, and
    // once it does, the same write must move it.
    task force_at_limit(logic [31:0] a, logic [31:0] b, int limit);
      int errors_before;
      errors_before = error_count;
      write_register(REG_RECOPY_LIMIT, 32'(limit));
      hold_stripe(a, 1'b1);
      hold_stripe(b, 1'b1);
      expect_command(COMMAND_SWAP, a, b, RESULT_STARTED, 0, $sformatf("swap with RECOPY_LIMIT %0d", limit));
      wait_cycles(300);
      for (int line = 0; line < 16; line++) begin
        line_address_t staged_line;
        int            since;
        staged_line = {b, 8'(line)};
        held.delete(staged_line);
        since = 0;
        for (int recopies = 0; recopies <= limit; recopies++) begin
          directed_t request;
          int        start;

          // Staged copy back and clean
          start = cycle;
          while (!(responded.exists(staged_line) && responded[staged_line] >= since) && cycle - start < 2000) begin
            @(posedge pins.clk_core);
          end
          if (cycle - start >= 2000) begin
            fail($sformatf("no read response for %s", line_text(staged_line)));
            return;
          end
          wait_cycles(30);

          // Full-line write to A
          request.cycle = cycle + 2;
          request.data = make_request(a, 8'(line), HOST_WRITE, 2'd2);
          directed.push_back(request);
          wait_cycles(30);
          if (recopies == limit) begin
            if (!forced_line(a, b, line)) begin
              fail($sformatf("full-line write to %s after %0d recopies did not move the line, RECOPY_LIMIT is %0d",
                             line_text({a, 8'(line)}), recopies, limit));
            end
          end else if (move_cycle_of(a, b, line) >= 0) begin
            fail($sformatf("%s moved after %0d recopies, RECOPY_LIMIT is %0d",
                           line_text({a, 8'(line)}), recopies, limit));
          end else begin
            request.cycle = cycle + 2;
            request.data = make_request(b, 8'(line), HOST_PARTIAL, 2'd1);
            directed.push_back(request);
            since = cycle + 3;
          end
        end
        held.delete({a, 8'(line)});
      end
      held.delete();
      wait_swaps_idle(10000);
      if (error_count == errors_before) begin
        $display("RECOPY_LIMIT %0d: lines 0 to 15 of %h moved by full-line writes at the limit, none before", limit, a);
      end
    endtask

    // Two swaps, one in each slot, whose every line moves by a full-line
    // write. All read responses are held, and only the staged copy of the
    // line in turn is let through, so that line alone can move, and only
    // by the write. The writing side alternates by line. A read of the
    // staged copy goes just ahead of each write and reads of both copies
    // just behind it, so a line bit that flips early or not at all sends
    // one of them to the wrong place. A second full-line write follows,
    // which must not move the line again. On lines 5 and 6 the first write
    // comes right behind a write to the staged copy and must leave the
    // line where it is until that copy has been read again.
    task force_every_line(logic [31:0] stripe_a [2], logic [31:0] stripe_b [2]);
      int next_line [2];
      int tried [2];
      int since [2];
      bit dirtied [2];
      int start;
      foreach (stripe_a[pair]) begin
        next_line[pair] = 0;
        tried[pair] = -1000;
        since[pair] = 0;
        dirtied[pair] = 1'b0;
        hold_stripe(stripe_a[pair], 1'b1);
        hold_stripe(stripe_b[pair], 1'b1);
        held.delete({stripe_b[pair], 8'd0});
      end
      expect_command(COMMAND_SWAP, stripe_a[0], stripe_b[0], RESULT_STARTED, 0, "swap moved by writes in slot 0");
      expect_command(COMMAND_SWAP, stripe_a[1], stripe_b[1], RESULT_STARTED, 0, "swap moved by writes in slot 1");
      start = cycle;
      while ((next_line[0] < LINES || next_line[1] < LINES) && cycle - start < 30000) begin
        @(posedge pins.clk_core);
        foreach (stripe_a[pair]) begin
          int            line;
          logic [31:0]   writer;
          logic [31:0]   staged;
          line_address_t staged_line;
          directed_t     request;
          line = next_line[pair];
          if (line >= LINES) continue;
          writer = line[0] ? stripe_b[pair] : stripe_a[pair];
          staged = line[0] ? stripe_a[pair] : stripe_b[pair];
          staged_line = {staged, 8'(line)};

          // Moved: the writer's response, dropped by the block, goes out,
          // and the next line's staged copy is let through
          if (model.partner.exists(writer) && model.moved[writer][line]) begin
            if (dirtied[pair] && !(responded.exists(staged_line) && responded[staged_line] >= since[pair])) begin
              fail($sformatf("%s moved by a full-line write right behind a write to %s",
                             line_text({writer, 8'(line)}), line_text(staged_line)));
            end
            held.delete({writer, 8'(line)});
            next_line[pair]++;
            dirtied[pair] = 1'b0;
            if (next_line[pair] < LINES) begin
              held.delete({next_line[pair] % 2 ? stripe_a[pair] : stripe_b[pair], 8'(next_line[pair])});
            end
            continue;
          end

          // Staged copy back for 20 cycles, and no write tried lately
          if (cycle - tried[pair] < 24) continue;
          if (!responded.exists(staged_line) || responded[staged_line] < since[pair] ||
              cycle - responded[staged_line] < 20) continue;
          tried[pair] = cycle;
          request.cycle = cycle + 2;
          if ((line == 5 || line == 6) && !dirtied[pair]) begin
            request.data = make_request(staged, 8'(line), HOST_PARTIAL, 2'd0);
            directed.push_back(request);
            request.cycle++;
            request.data = make_request(writer, 8'(line), HOST_WRITE, 2'd1);
            directed.push_back(request);
            dirtied[pair] = 1'b1;
            since[pair] = cycle + 3;
          end else begin
            request.data = make_request(staged, 8'(line), HOST_READ, 2'd0);
            directed.push_back(request);
            request.cycle++;
            request.data = make_request(writer, 8'(line), HOST_WRITE, 2'd1);
            directed.push_back(request);
            request.cycle++;
            request.data = make_request(writer, 8'(line), HOST_READ, 2'd2);
            directed.push_back(request);
            request.cycle++;
            request.data = make_request(staged, 8'(line), HOST_READ, 2'd3);
            directed.push_back(request);
            request.cycle += 2;
            request.data = make_request(writer, 8'(line), HOST_WRITE, 2'd0);
            directed.push_back(request);
          end
        end
      end
      foreach (stripe_a[pair]) begin
        if (next_line[pair] < LINES) begin
          fail($sformatf("line %02h of %h and %h did not move in %0d cycles of full-line writes",
                         next_line[pair], stripe_a[pair], stripe_b[pair], cycle - start));
        end
      end
      held.delete();
      wait_swaps_idle(10000);
      foreach (model.finished_episodes[index]) begin
        foreach (stripe_a[pair]) begin
          if (model.finished_episodes[index].stripe_x == stripe_a[pair] ||
              model.finished_episodes[index].stripe_y == stripe_a[pair]) begin
            if (model.finished_episodes[index].forced_moves != LINES) begin
              fail($sformatf("swap of %h and %h: %0d of %0d lines moved by full-line writes", stripe_a[pair],
                             stripe_b[pair], model.finished_episodes[index].forced_moves, LINES));
            end else begin
              $display("swap of %h and %h: every line moved by a full-line write, %0d cycles", stripe_a[pair],
                       stripe_b[pair], model.finished_episodes[index].last_move_cycle - start);
            end
          end
        end
      end
      check_table();
    endtask

    // Run selection
    task run();
      int seed;
      void'($value$plusargs("test=%s", test_name));
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      shadow_reset();
      fork
        cycle_loop();
      join_none
      case (test_name)
        "workload":        test_workload();
        "idle":            test_idle();
        "reset":           test_reset();
        "bringup":         test_bringup();
        "axi":             test_axi();
        "swap_collisions": test_swap_collisions();
        "three_hot":       test_three_hot();
        "lists":           test_lists();
        "reset_restore":   test_reset_restore();
        "table_ways":      test_table_ways();
        "sketch":          test_sketch();
        "forced_moves":    test_forced_moves();
        default:           fail($sformatf("no run named %s", test_name));
      endcase
      finish_run();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d failures", error_count);
      end
    endtask

    function new(virtual hre_tb_pins bench_pins);
      pins = bench_pins;
      model = new();
      sketch = new();
    endfunction

  endclass

endpackage
