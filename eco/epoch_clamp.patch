diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,13 +69,13 @@
       "+test=idle",
       "+test=reset +verilator+rand+reset+2 +verilator+seed+11",
       "+test=bringup +verilator+rand+reset+2 +verilator+seed+5 +then=echo_errors",
-      "+test=axi",
+      "+test=axi +then=epoch_clamp",
       "+test=swap_collisions",
       "+test=three_hot",
       "+test=lists",
       "+test=reset_restore",
       "+test=table_ways",
-      "+test=sketch",
+      "+test=sketch +then=short_epoch",
       "+test=forced_moves"
     ]
   },
diff -ruN a/rtl/hre_config.sv b/rtl/hre_config.sv
--- a/rtl/hre_config.sv
+++ b/rtl/hre_config.sv
@@ -125,6 +125,15 @@
     return (current & ~strobe_mask) | (write_data & strobe_mask);
   endfunction
 
+  // An epoch shorter than the halving walk loses halvings, so a written
+  // length of 1 to 2,047 samples is raised to 2,048. Zero stands for 2^20.
+  function automatic logic [19:0] clamp_epoch_length(logic [19:0] length);
+    if (length != 20'd0 && length < 20'd2048) begin
+      return 20'h00800;
+    end
+    return length;
+  endfunction
+
   // Write decode
   logic write_control;
   logic write_epoch_length;
@@ -219,7 +228,7 @@
         control_q <= 2'(merge({30'd0, control_q}));
       end
       if (write_epoch_length) begin
-        epoch_length_q <= 20'(merge({12'd0, epoch_length_q}));
+        epoch_length_q <= clamp_epoch_length(20'(merge({12'd0, epoch_length_q})));
       end
       if (write_hot_threshold) begin
         hot_threshold_q <= 16'(merge({16'd0, hot_threshold_q}));
diff -ruN a/tb/hre_model.sv b/tb/hre_model.sv
--- a/tb/hre_model.sv
+++ b/tb/hre_model.sv
@@ -142,6 +142,16 @@
     return merged;
   endfunction
 
+  // Value that a write leaves in a register. A write that merges into 1 to
+  // 2,047 samples of EPOCH_LENGTH stores 2,048.
+  function automatic logic [31:0] register_written(logic [11:0] address, logic [31:0] old_value,
+                                                   logic [31:0] new_value, logic [3:0] strobe);
+    logic [31:0] stored;
+    stored = strobe_merge(old_value, new_value, strobe) & register_mask(address);
+    if (address == REG_EPOCH_LENGTH && stored != 0 && stored < 32'h800) stored = 32'h800;
+    return stored;
+  endfunction
+
   // Line tokens and their data beats
   function automatic token_t make_token(line_address_t line, int unsigned version);
     return {line, version[23:0]};
diff -ruN a/tb/hre_tb_pkg.sv b/tb/hre_tb_pkg.sv
--- a/tb/hre_tb_pkg.sv
+++ b/tb/hre_tb_pkg.sv
@@ -848,7 +848,7 @@
           if (control_value[0]) tracked = 1'b1;
         end
         REG_EPOCH_LENGTH: begin
-          epoch_value = strobe_merge(epoch_value, data, strobe) & register_mask(REG_EPOCH_LENGTH);
+          epoch_value = register_written(REG_EPOCH_LENGTH, epoch_value, data, strobe);
           if (epoch_value == 0 && epoch_floor > (1 << 20)) epoch_floor = 1 << 20;
           if (epoch_value != 0 && epoch_value < epoch_floor) epoch_floor = epoch_value;
           if (tracked && tracked_out >= epoch_floor) halving_until = cycle + HALVING_CYCLES;
@@ -1200,7 +1200,7 @@
         return;
       end
       if (shadow.exists(address)) begin
-        shadow[address] = strobe_merge(shadow[address], data, strobe) & register_mask(address);
+        shadow[address] = register_written(address, shadow[address], data, strobe);
       end
       case (address)
         REG_STRIPE_BASE:  model.range_base = shadow[address];
@@ -2144,7 +2144,7 @@
           if (address == REG_CONTROL) data[1] = 1'b0;
           axi_write(address, data, strobe, response, round % 3);
           if (response !== 2'b00) fail($sformatf("write to %h answered %b", address, response));
-          shadow[address] = strobe_merge(shadow[address], data, strobe) & register_mask(address);
+          shadow[address] = register_written(address, shadow[address], data, strobe);
           if (address == REG_READ_INDEX) begin
             do read_status(value); while (value[STATUS_READ_BUSY]);
           end
@@ -2332,6 +2332,88 @@
       check_recopy_count();
     endtask
 
+    // EPOCH_LENGTH writes, each read back
+    task epoch_write(logic [31:0] data, logic [3:0] strobe, logic [31:0] expected, int order = 0);
+      logic [1:0]  response;
+      logic [31:0] value;
+      axi_write(REG_EPOCH_LENGTH, data, strobe, response, order);
+      if (response !== 2'b00) begin
+        fail($sformatf("EPOCH_LENGTH write of %h with strobes %b answered %b", data, strobe, response));
+      end
+      shadow[REG_EPOCH_LENGTH] = register_written(REG_EPOCH_LENGTH, shadow[REG_EPOCH_LENGTH], data, strobe);
+      read_register(REG_EPOCH_LENGTH, value);
+      if (value != expected) begin
+        fail($sformatf("EPOCH_LENGTH reads %h after a write of %h with strobes %b, expected %h",
+                       value, data, strobe, expected));
+      end
+    endtask
+
+    // A write that merges into 1 to 2,047 samples stores 2,048, whatever
+    // the strobes, and every other value stores as merged.
+    task test_epoch_clamp();
+      logic [31:0] value;
+      logic [31:0] written [14] = '{32'h0000_0000, 32'h0000_0001, 32'h0000_0801, 32'h0000_0002,
+                                    32'h000F_FFFF, 32'h0000_07FF, 32'h0010_0000, 32'h0000_0800,
+                                    32'h0030_0801, 32'hFFF0_0001, 32'hFFFF_FFFF, 32'h8010_07FF,
+                                    32'h0000_1000, 32'h0000_0064};
+      logic [31:0] stored [14] = '{32'h0000_0000, 32'h0000_0800, 32'h0000_0801, 32'h0000_0800,
+                                   32'h000F_FFFF, 32'h0000_0800, 32'h0000_0000, 32'h0000_0800,
+                                   32'h0000_0801, 32'h0000_0800, 32'h000F_FFFF, 32'h0000_0800,
+                                   32'h0000_1000, 32'h0000_0800};
+      watchdog_cycles = 20000;
+      start_run();
+      read_register(REG_EPOCH_LENGTH, value);
+      if (value != 32'h1000) fail($sformatf("EPOCH_LENGTH resets to %h", value));
+
+      // Whole writes, with bits above 19 dropped before the clamp
+      foreach (written[index]) epoch_write(written[index], 4'hF, stored[index], index % 3);
+
+      // Partial writes
+      epoch_write(32'h0001_0005, 4'hF, 32'h0001_0005);
+      epoch_write(32'h0000_0000, 4'b0100, 32'h0000_0800);
+      epoch_write(32'h0000_00FF, 4'b0001, 32'h0000_08FF);
+      epoch_write(32'h0000_0000, 4'b0010, 32'h0000_0800);
+      epoch_write(32'hFFFF_FFFF, 4'b1000, 32'h0000_0800);
+      epoch_write(32'h0000_0000, 4'b0011, 32'h0000_0000);
+      epoch_write(32'h0000_0007, 4'b0001, 32'h0000_0800);
+      epoch_write(32'h0000_0000, 4'b0001, 32'h0000_0800);
+      epoch_write(32'h0000_F7FF, 4'b0010, 32'h0000_F700);
+      epoch_write(32'h0000_0005, 4'b0000, 32'h0000_F700);
+      epoch_write(32'h0000_0300, 4'b0010, 32'h0000_0800);
+      epoch_write(32'h0005_0000, 4'b0100, 32'h0005_0800);
+      epoch_write(32'h0000_0000, 4'b0100, 32'h0000_0800);
+      epoch_write(32'h0000_0001, 4'b0001, 32'h0000_0801);
+      epoch_write(32'h0000_0000, 4'b0010, 32'h0000_0800);
+
+      // 0x10500 in two writes, low half first and then high half first
+      epoch_write(32'h0000_1000, 4'hF, 32'h0000_1000);
+      epoch_write(32'h0000_0500, 4'b0011, 32'h0000_0800);
+      epoch_write(32'h0001_0000, 4'b0100, 32'h0001_0800);
+      epoch_write(32'h0000_1000, 4'hF, 32'h0000_1000);
+      epoch_write(32'h0001_0000, 4'b0100, 32'h0001_1000);
+      epoch_write(32'h0000_0500, 4'b0011, 32'h0001_0500);
+
+      // Small values in the other settings stay as written
+      write_register(REG_HOT_THRESHOLD, 32'h5);
+      write_register(REG_COLD_THRESHOLD, 32'h7FF);
+      write_register(REG_PROBE_BUDGET, 32'h1);
+      write_register(REG_STRIPE_BASE, 32'h64);
+      foreach (READ_WRITE_REGISTERS[index]) begin
+        read_register(READ_WRITE_REGISTERS[index], value);
+        if (value != shadow[READ_WRITE_REGISTERS[index]]) begin
+          fail($sformatf("register %h reads %h, expected %h", READ_WRITE_REGISTERS[index], value,
+                         shadow[READ_WRITE_REGISTERS[index]]));
+        end
+      end
+
+      // Reset loads 0x01000 over a clamped value
+      epoch_write(32'h0000_0001, 4'hF, 32'h0000_0800);
+      reset_at(8, 1'b0);
+      wait_ready();
+      read_register(REG_EPOCH_LENGTH, value);
+      if (value != 32'h1000) fail($sformatf("EPOCH_LENGTH is %h after reset", value));
+    endtask
+
     task check_slots(logic [31:0] a0, logic [31:0] b0, logic [31:0] a1, logic [31:0] b1);
       logic [31:0] slot_a [2];
       logic [31:0] slot_b [2];
@@ -3373,6 +3455,103 @@
       end
     endtask
 
+    // Epochs with EPOCH_LENGTH written to 100, which stores 2,048. A hot key
+    // that shares no counter with any other key gets its samples first, so
+    // its list entry and its counters must halve exactly once per epoch.
+    localparam int HOT_SAMPLES = 200;
+    localparam int EXACT_EPOCHS = 2;
+    localparam int DENSE_EPOCHS = 3;
+    localparam int HALVING_WALK = 4096;
+
+    task check_hot_key(sketch_key_t key, int estimate, string when);
+      logic [31:0] data0;
+      logic [31:0] data1;
+      read_indirect(1, 0, data0, data1);
+      if (!data1[31] || {data1[17:16], data0} != key || data1[15:0] != estimate) begin
+        fail($sformatf("hot entry 0 holds %h %h %s, expected key %h with estimate %0d",
+                       data1, data0, when, key, estimate));
+      end
+    endtask
+
+    task test_short_epoch();
+      sketch_key_t hot_key;
+      sketch_key_t keys [$];
+      logic [31:0] fillers [$];
+      logic [31:0] value;
+      int          epochs;
+      int          start;
+      int          epoch_cycle;
+      watchdog_cycles = 80000;
+      start_run();
+      write_register(REG_EPOCH_LENGTH, 100);
+      read_register(REG_EPOCH_LENGTH, value);
+      if (value != 32'h800) fail($sformatf("EPOCH_LENGTH reads %h after a write of 100", value));
+
+      // The hot key is the only one in the range, and the fillers outside
+      // it, one stripe per channel, keep clear of its counters.
+      hot_key = sketch_key(2'd1, 32'h0002_0005);
+      keys.push_back(hot_key);
+      for (int channel = 0; channel < 8; channel++) fillers.push_back(stripe_apart(32'h000C_0000, channel, keys));
+      write_range(hot_key[31:0], hot_key[31:0]);
+      write_register(REG_CONTROL, 32'h1);
+      sketch_tracking = 1'b1;
+      keys.delete();
+      for (int request = 0; request < HOT_SAMPLES; request++) keys.push_back(hot_key);
+      send_keys(keys, 8);
+      check_hot_key(hot_key, HOT_SAMPLES, "before the first epoch");
+
+      // Requests eight cycles apart are all sampled, so each epoch ends
+      // with its 2048th sample.
+      for (int epoch = 1; epoch <= EXACT_EPOCHS; epoch++) begin
+        keys.delete();
+        for (int index = int'(sketch.samples); index < 2048 * epoch - 1; index++) begin
+          keys.push_back(sketch_key(2'(index), fillers[(index / 4) % 8]));
+        end
+        send_keys(keys, 8);
+        read_register(REG_EPOCH_COUNT, value);
+        if (value != epoch - 1) fail($sformatf("EPOCH_COUNT is %0d after %0d samples", value, sketch.samples));
+        keys.delete();
+        keys.push_back(sketch_key(2'd0, fillers[0]));
+        send_keys(keys, 8);
+        read_register(REG_EPOCH_COUNT, value);
+        if (value != epoch) fail($sformatf("EPOCH_COUNT is %0d after %0d samples", value, sketch.samples));
+        check_hot_key(hot_key, HOT_SAMPLES >> epoch, $sformatf("after epoch %0d", epoch));
+      end
+
+      // Back-to-back traffic samples as fast as the sketch can, and still
+      // every epoch outlasts the halving walk of the one before.
+      sketch_tracking = 1'b0;
+      foreach (fillers[index]) add_group(fillers[index], 1, 1, 1);
+      traffic_percent = 100;
+      epochs = EXACT_EPOCHS;
+      epoch_cycle = cycle;
+      start = cycle;
+      while (epochs < EXACT_EPOCHS + DENSE_EPOCHS && cycle - start < 40000) begin
+        read_register(REG_EPOCH_COUNT, value);
+        if (value == epochs) continue;
+        if (value != epochs + 1) fail($sformatf("EPOCH_COUNT went from %0d to %0d", epochs, value));
+        if (epochs > EXACT_EPOCHS && cycle - epoch_cycle < HALVING_WALK) begin
+          fail($sformatf("epoch %0d ended %0d cycles after the one before", value, cycle - epoch_cycle));
+        end
+        $display("epoch %0d ended %0d cycles after the one before", value, cycle - epoch_cycle);
+        epochs = value;
+        epoch_cycle = cycle;
+      end
+      stop_traffic();
+      if (epochs != EXACT_EPOCHS + DENSE_EPOCHS) fail($sformatf("only %0d epochs under back-to-back traffic", epochs - EXACT_EPOCHS));
+
+      // After the last walk, one more sample of the hot key gives its
+      // counters, halved once per epoch, plus one.
+      wait_cycles(HALVING_WALK + 300);
+      read_register(REG_EPOCH_COUNT, value);
+      if (value != epochs) fail($sformatf("EPOCH_COUNT is %0d without traffic, %0d before", value, epochs));
+      check_hot_key(hot_key, HOT_SAMPLES >> epochs, $sformatf("after %0d epochs", epochs));
+      keys.delete();
+      keys.push_back(hot_key);
+      send_keys(keys, 8);
+      check_hot_key(hot_key, (HOT_SAMPLES >> epochs) + 1, $sformatf("after %0d halving walks and one sample", epochs));
+    endtask
+
     // Forced moves with RECOPY_LIMIT 0. The bench holds read responses back
     // so that only one line of a slot has a staged, clean copy at a time,
     // and a full-line write to the other copy must then move it.
@@ -4466,12 +4645,14 @@
         "reset":           test_reset();
         "bringup":         test_bringup();
         "axi":             test_axi();
+        "epoch_clamp":     test_epoch_clamp();
         "swap_collisions": test_swap_collisions();
         "three_hot":       test_three_hot();
         "lists":           test_lists();
         "reset_restore":   test_reset_restore();
         "table_ways":      test_table_ways();
         "sketch":          test_sketch();
+        "short_epoch":     test_short_epoch();
         "forced_moves":    test_forced_moves();
         "echo_errors":     test_echo_errors();
         default:           fail($sformatf("no run named %s", test_name));
diff -ruN a/tb/unit/hre_config_tb.sv b/tb/unit/hre_config_tb.sv
--- a/tb/unit/hre_config_tb.sv
+++ b/tb/unit/hre_config_tb.sv
@@ -51,6 +51,8 @@
     .busy_lists    (1'b0),
     .busy_swap     (1'b0),
     .busy_config   (busy),
+    .wake_swap     (1'b0),
+    .swap_clock_on (),
     .core_clk_free (core_clk_free),
     .cfg_clk_free  (cfg_clk_free),
     .clk_remap     (clk_remap),
@@ -183,6 +185,11 @@
     .recopy_count       (recopy_count),
     .epoch_count        (epoch_count),
     .entry_count        (entry_count),
+    .echo_error         (1'b0),
+    .echo_count         (8'd0),
+    .echo_id            (6'd0),
+    .echo_cause         (2'd0),
+    .echo_clear_toggle  (),
     .busy               (busy)
   );
 
@@ -447,6 +454,56 @@
     return value & mask;
   endfunction
 
+  // A merged EPOCH_LENGTH of 1 to 2,047 is stored as 2,048
+  function automatic logic [31:0] clamped(logic [11:0] address, logic [31:0] value);
+    if (address == REG_EPOCH_LENGTH && value != 0 && value < 32'h800) begin
+      return 32'h800;
+    end
+    return value;
+  endfunction
+
+  typedef struct {
+    logic [31:0] data;
+    logic [3:0]  strobe;
+    logic [31:0] stored;
+  } epoch_write_t;
+
+  epoch_write_t epoch_writes [] = '{
+    '{32'h0000_0000, 4'hF, 32'h0000_0000},
+    '{32'h0000_0001, 4'hF, 32'h0000_0800},
+    '{32'h0000_0801, 4'hF, 32'h0000_0801},
+    '{32'h0000_0002, 4'hF, 32'h0000_0800},
+    '{32'h000F_FFFF, 4'hF, 32'h000F_FFFF},
+    '{32'h0000_07FF, 4'hF, 32'h0000_0800},
+    '{32'h0010_0000, 4'hF, 32'h0000_0000},
+    '{32'h0000_0800, 4'hF, 32'h0000_0800},
+    '{32'h0030_0801, 4'hF, 32'h0000_0801},
+    '{32'hFFF0_0001, 4'hF, 32'h0000_0800},
+    '{32'hFFFF_FFFF, 4'hF, 32'h000F_FFFF},
+    '{32'h8010_07FF, 4'hF, 32'h0000_0800},
+    '{32'h0001_0005, 4'hF, 32'h0001_0005},
+    '{32'h0000_0000, 4'h4, 32'h0000_0800},
+    '{32'h0000_00FF, 4'h1, 32'h0000_08FF},
+    '{32'h0000_0000, 4'h2, 32'h0000_0800},
+    '{32'hFFFF_FFFF, 4'h8, 32'h0000_0800},
+    '{32'h0000_0000, 4'h3, 32'h0000_0000},
+    '{32'h0000_0007, 4'h1, 32'h0000_0800},
+    '{32'h0000_F7FF, 4'h2, 32'h0000_F700},
+    '{32'h0000_0005, 4'h0, 32'h0000_F700},
+    '{32'h0000_0300, 4'h2, 32'h0000_0800},
+    '{32'h0005_0000, 4'h4, 32'h0005_0800},
+    '{32'h0000_0000, 4'h4, 32'h0000_0800},
+    '{32'h0000_0001, 4'h1, 32'h0000_0801},
+    '{32'h0000_0000, 4'h2, 32'h0000_0800},
+    '{32'h0000_1000, 4'hF, 32'h0000_1000},
+    '{32'h0000_0500, 4'h3, 32'h0000_0800},
+    '{32'h0001_0000, 4'h4, 32'h0001_0800},
+    '{32'h0000_1000, 4'hF, 32'h0000_1000},
+    '{32'h0001_0000, 4'h4, 32'h0001_1000},
+    '{32'h0000_0500, 4'h3, 32'h0001_0500},
+    '{32'h0000_0064, 4'hF, 32'h0000_0800}
+  };
+
   function automatic logic [31:0] status_value();
     return {25'd0, tbl_rd_toggle != tbl_rd_ack_toggle || lst_rd_toggle != lst_rd_ack_toggle, sw_req_toggle != sw_ack_toggle, cfg_range_valid, live, own_active, ready};
   endfunction
@@ -528,7 +585,7 @@
         continue;
       end
       expect_write(read_write[which].address, data, strobe, 2'b00);
-      model[which] = strobed(model[which], data, strobe, read_write[which].mask);
+      model[which] = clamped(read_write[which].address, strobed(model[which], data, strobe, read_write[which].mask));
       which = $urandom_range(0, 10);
       expect_read(read_write[which].address, model[which], 2'b00);
     end
@@ -541,6 +598,20 @@
     end
     expect_read(REG_STATUS, status_value(), 2'b00);
 
+    // EPOCH_LENGTH clamp on the merged value, ending with 0x10500 written
+    // in two halves, low half first and then high half first
+    foreach (epoch_writes[i]) begin
+      expect_write(REG_EPOCH_LENGTH, epoch_writes[i].data, epoch_writes[i].strobe, 2'b00);
+      model[1] = epoch_writes[i].stored;
+      expect_read(REG_EPOCH_LENGTH, model[1], 2'b00);
+      if (cfg_epoch_length !== model[1][19:0]) begin
+        fail($sformatf("cfg_epoch_length is %h after a write of %h with strobes %b", cfg_epoch_length, epoch_writes[i].data, epoch_writes[i].strobe));
+      end
+    end
+    for (int i = 0; i < 11; i++) begin
+      expect_read(read_write[i].address, model[i], 2'b00);
+    end
+
     // Unmapped addresses and read-only registers
     foreach (unmapped[i]) begin
       expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 2'b10);
