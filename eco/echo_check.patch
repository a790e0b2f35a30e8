diff --git a/design.json b/design.json
index a04c1a5..3253456 100644
--- a/design.json
+++ b/design.json
@@ -24,6 +24,7 @@
     "rtl/hre_swap.sv",
     "rtl/hre_swap_entries.sv",
     "rtl/hre_swap_port.sv",
+    "rtl/hre_swap_echo.sv",
     "rtl/hre_swap_slot.sv",
     "rtl/hre_swap_staging.sv",
     "rtl/hre_swap_start.sv",
diff --git a/rtl/hre.sv b/rtl/hre.sv
index 7f0707d..0aaacf8 100644
--- a/rtl/hre.sv
+++ b/rtl/hre.sv
@@ -168,6 +168,15 @@ module hre #(
   logic [31:0]  recopy_count;
   logic [10:0]  entry_count;
 
+  // Read response check
+  logic         echo_clear_toggle;
+  logic         echo_error;
+  logic [7:0]   echo_count;
+  logic [5:0]   echo_id;
+  logic [1:0]   echo_cause;
+  logic         echo_wake;
+  logic         swap_clock_on;
+
   // A region that takes pulses or samples from another stays open while
   // the sender is busy, because a pulse into a stopped region is lost.
   logic wake_sketch;
@@ -195,6 +204,8 @@ module hre #(
     .busy_lists    (wake_lists),
     .busy_swap     (busy_swap),
     .busy_config   (busy_config),
+    .wake_swap     (echo_wake),
+    .swap_clock_on (swap_clock_on),
     .core_clk_free (core_clk_free),
     .cfg_clk_free  (cfg_clk_free),
     .clk_remap     (clk_remap),
@@ -326,6 +337,8 @@ module hre #(
     .clk                (clk_swap),
     .clk_free           (core_clk_free),
     .rst                (rst_core),
+    .rst_n              (rst_n),
+    .clock_on           (swap_clock_on),
     .ready              (ready),
     .swp_out_cmd_valid  (swp_out_cmd_valid),
     .swp_out_cmd        (swp_out_cmd),
@@ -385,6 +398,12 @@ module hre #(
     .swap_count         (swap_count),
     .recopy_count       (recopy_count),
     .entry_count        (entry_count),
+    .echo_clear_toggle  (echo_clear_toggle),
+    .echo_error         (echo_error),
+    .echo_count         (echo_count),
+    .echo_id            (echo_id),
+    .echo_cause         (echo_cause),
+    .echo_wake          (echo_wake),
     .busy               (busy_swap)
   );
 
@@ -445,6 +464,11 @@ module hre #(
     .recopy_count       (recopy_count),
     .epoch_count        (epoch_count),
     .entry_count        (entry_count),
+    .echo_error         (echo_error),
+    .echo_count         (echo_count),
+    .echo_id            (echo_id),
+    .echo_cause         (echo_cause),
+    .echo_clear_toggle  (echo_clear_toggle),
     .busy               (busy_config)
   );
 
diff --git a/rtl/hre_config.sv b/rtl/hre_config.sv
index 0a14257..f225c3e 100644
--- a/rtl/hre_config.sv
+++ b/rtl/hre_config.sv
@@ -61,6 +61,11 @@ module hre_config (
   input  logic [31:0]  recopy_count,
   input  logic [31:0]  epoch_count,
   input  logic [10:0]  entry_count,
+  input  logic         echo_error,
+  input  logic [7:0]   echo_count,
+  input  logic [5:0]   echo_id,
+  input  logic [1:0]   echo_cause,
+  output logic         echo_clear_toggle,
   output logic         busy
 );
 
@@ -340,12 +345,27 @@ module hre_config (
     end
   end
 
+  // Clear of the read response record, a toggle to the core like the
+  // software command
+  logic echo_clear_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      echo_clear_q <= 1'b0;
+    end else if (write_valid & (write_address == REG_STATUS) & write_strobe[0] & write_data[7]) begin
+      echo_clear_q <= ~echo_clear_q;
+    end
+  end
+
+  assign echo_clear_toggle = echo_clear_q;
+
   assign write_error = ~write_mapped | command_refused | read_refused;
 
   // Read mux
   logic [31:0] status;
 
-  assign status = {25'd0, read_busy, command_busy, range_valid_q, live, own_active, ready};
+  assign status = {8'd0, echo_cause, echo_id, echo_count, echo_error, read_busy, command_busy, range_valid_q, live,
+                   own_active, ready};
 
   always_comb begin
     read_data = 32'd0;
diff --git a/rtl/hre_swap.sv b/rtl/hre_swap.sv
index 6c084a4..0170b1a 100644
--- a/rtl/hre_swap.sv
+++ b/rtl/hre_swap.sv
@@ -8,6 +8,8 @@ module hre_swap (
   input  logic         clk,
   input  logic         clk_free,
   input  logic         rst,
+  input  logic         rst_n,
+  input  logic         clock_on,
   input  logic         ready,
   output logic         swp_out_cmd_valid,
   output logic [47:0]  swp_out_cmd,
@@ -67,6 +69,12 @@ module hre_swap (
   output logic [31:0]  swap_count,
   output logic [31:0]  recopy_count,
   output logic [10:0]  entry_count,
+  input  logic         echo_clear_toggle,
+  output logic         echo_error,
+  output logic [7:0]   echo_count,
+  output logic [5:0]   echo_id,
+  output logic [1:0]   echo_cause,
+  output logic         echo_wake,
   output logic         busy
 );
 
@@ -139,6 +147,17 @@ module hre_swap (
   logic [255:0] fill_data;
   logic         fill_done;
   logic         port_busy;
+  logic         in_cmd_valid;
+  logic [4:0]   in_index;
+  logic [5:0]   reads_out;
+  logic         data_keep;
+  logic         fill_ok;
+  logic         drop_credit;
+  logic         echo_retry;
+  logic         echo_pause;
+  logic [31:0]  entry_pending;
+  logic [15:0]  entry_slot;
+  logic [127:0] entry_line;
   logic [2:0]   queue_free;
   logic         drain_done;
   logic [4:0]   drain_index;
@@ -329,6 +348,11 @@ module hre_swap (
     .drain_done         (drain_done),
     .drain_index        (drain_index),
     .recopy             (recopy),
+    .pause              (echo_pause),
+    .retry              (echo_retry),
+    .entry_pending      (entry_pending),
+    .entry_slot         (entry_slot),
+    .entry_line         (entry_line),
     .busy               (entries_busy)
   );
 
@@ -426,13 +450,51 @@ module hre_swap (
     .fill_beat          (fill_beat),
     .fill_data          (fill_data),
     .fill_done          (fill_done),
+    .data_keep          (data_keep),
+    .drop_credit        (drop_credit),
+    .retry              (echo_retry),
+    .in_cmd_valid       (in_cmd_valid),
+    .in_index           (in_index),
+    .reads_out          (reads_out),
     .busy               (port_busy)
   );
 
+  hre_swap_echo u_echo (
+    .clk              (clk),
+    .clk_free         (clk_free),
+    .rst              (rst),
+    .rst_n            (rst_n),
+    .clock_on         (clock_on),
+    .swp_in_cmd_valid (swp_in_cmd_valid),
+    .swp_in_cmd       (swp_in_cmd),
+    .entry_pending    (entry_pending),
+    .entry_slot       (entry_slot),
+    .entry_line       (entry_line),
+    .slot_restore     (slot_is_restore),
+    .slot_stripe_a    (slot_stripe_a),
+    .slot_stripe_b    (slot_stripe_b),
+    .in_cmd_valid     (in_cmd_valid),
+    .in_index         (in_index),
+    .fill_done        (fill_done),
+    .reads_out        (reads_out),
+    .clear_toggle     (echo_clear_toggle),
+    .data_keep        (data_keep),
+    .fill_ok          (fill_ok),
+    .drop_credit      (drop_credit),
+    .retry            (echo_retry),
+    .pause            (echo_pause),
+    .wake             (echo_wake),
+    .error            (echo_error),
+    .error_count      (echo_count),
+    .error_id         (echo_id),
+    .error_cause      (echo_cause)
+  );
+
   hre_swap_staging u_staging_port (
     .clk               (clk),
     .rst               (rst),
     .fill_valid        (fill_valid),
+    .fill_ok           (fill_ok),
     .fill_index        (fill_index),
     .fill_beat         (fill_beat),
     .fill_data         (fill_data),
diff --git a/rtl/hre_swap_echo.sv b/rtl/hre_swap_echo.sv
new file mode 100644
index 0000000..33db454
--- /dev/null
+++ b/rtl/hre_swap_echo.sv
@@ -0,0 +1,217 @@
+// Read response check. We check each response in the cycle after beat 0
+// for an outstanding id, op 11 and the read's line address, and a failing
+// one keeps its beats out of staging, returns its credit and is recorded.
+// Responses that the gated port misses are caught on the free clock, and
+// the record holds reads back until software clears it.
+module hre_swap_echo
+  import hre_pkg::*;
+(
+  input  logic                 clk,
+  input  logic                 clk_free,
+  input  logic                 rst,
+  input  logic                 rst_n,
+  input  logic                 clock_on,
+  input  logic                 swp_in_cmd_valid,
+  input  logic [47:0]          swp_in_cmd,
+  input  logic [31:0]          entry_pending,
+  input  logic [15:0]          entry_slot,
+  input  logic [15:0][7:0]     entry_line,
+  input  logic [1:0]           slot_restore,
+  input  logic [63:0]          slot_stripe_a,
+  input  logic [63:0]          slot_stripe_b,
+  input  logic                 in_cmd_valid,
+  input  logic [4:0]           in_index,
+  input  logic                 fill_done,
+  input  logic [5:0]           reads_out,
+  input  logic                 clear_toggle,
+  output logic                 data_keep,
+  output logic                 fill_ok,
+  output logic                 drop_credit,
+  output logic                 retry,
+  output logic                 pause,
+  output logic                 wake,
+  output logic                 error,
+  output logic [7:0]           error_count,
+  output logic [5:0]           error_id,
+  output logic [1:0]           error_cause
+);
+
+  localparam logic [1:0] CAUSE_WAIT = 2'd0;
+  localparam logic [1:0] CAUSE_OP = 2'd1;
+  localparam logic [1:0] CAUSE_ADDRESS = 2'd2;
+  localparam logic [1:0] CAUSE_NO_READ = 2'd3;
+
+  // Beat 0 capture; the port keeps the rest of the id
+  logic [5:0]  port_id;
+  logic        id_slot_q;
+  logic [1:0]  op_q;
+  logic [39:0] address_q;
+
+  assign port_id = swp_in_cmd[45:40];
+
+  always_ff @(posedge clk) begin
+    if (swp_in_cmd_valid) begin
+      id_slot_q <= port_id[5];
+      op_q <= swp_in_cmd[47:46];
+      address_q <= swp_in_cmd[39:0];
+    end
+  end
+
+  // Id and echo against the read's place and line. A read whose response
+  // completed in the cycle of beat 0 is no longer pending here. Every copy's
+  // terms are formed side by side from flops and the index only picks one
+  // at the end, which keeps the index off the long compare paths.
+  logic [31:0] index_hot;
+  logic [3:0]  stripe_match;
+  logic [15:0] line_match;
+  logic [31:0] id_term;
+  logic [31:0] echo_term;
+  logic        id_ok;
+  logic        echo_ok;
+  logic [1:0]  cause_now;
+
+  assign index_hot = 32'd1 << in_index;
+
+  for (genvar s = 0; s < 2; s++) begin : gen_stripe
+    assign stripe_match[s*2] = slot_stripe_a[s*32 +: 32] == address_q[39:8];
+    assign stripe_match[s*2+1] = slot_stripe_b[s*32 +: 32] == address_q[39:8];
+  end
+
+  for (genvar e = 0; e < 16; e++) begin : gen_copy
+    assign line_match[e] = entry_line[e] == address_q[7:0];
+    for (genvar side = 0; side < 2; side++) begin : gen_side
+      logic slot;
+      logic stripe_b;
+
+      assign slot = entry_slot[e];
+      assign stripe_b = (side != 0) ^ slot_restore[slot];
+      assign id_term[e*2+side] = entry_pending[e*2+side] & (slot == id_slot_q);
+      assign echo_term[e*2+side] = stripe_match[{slot, stripe_b}] & line_match[e];
+    end
+  end
+
+  assign id_ok = |(index_hot & id_term);
+  assign echo_ok = (op_q == OP_DATA) & |(index_hot & echo_term);
+  assign fill_ok = id_ok;
+
+  always_comb begin
+    if (!id_ok) begin
+      cause_now = CAUSE_NO_READ;
+    end else if (op_q != OP_DATA) begin
+      cause_now = CAUSE_OP;
+    end else begin
+      cause_now = CAUSE_ADDRESS;
+    end
+  end
+
+  // A beat other than beat 0 goes in only right after a beat 0 that passed
+  assign data_keep = swp_in_cmd_valid | (in_cmd_valid & id_ok & echo_ok);
+
+  // Dropped response, a cycle after its echo check
+  logic       drop_q;
+  logic [1:0] drop_cause_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_q <= 1'b0;
+      drop_cause_q <= 2'd0;
+    end else begin
+      drop_q <= in_cmd_valid & ~(id_ok & echo_ok);
+      drop_cause_q <= cause_now;
+    end
+  end
+
+  // Responses the gated flops miss. The flag is taken at the first edge
+  // that the swap gate passes outside reset, so its reset is the port's
+  // and not the reset flop, which still holds in the first cycle after it.
+  logic       stray_q;
+  logic [5:0] stray_id_q;
+  logic       stray_open;
+
+  assign stray_open = rst | ~clock_on;
+
+  always_ff @(posedge clk_free) begin
+    stray_q <= rst_n & (swp_in_cmd_valid | stray_q) & stray_open;
+    if (swp_in_cmd_valid & ~stray_q) begin
+      stray_id_q <= port_id;
+    end
+  end
+
+  // Clear request from the configuration registers
+  logic clear_seen_q;
+  logic clear_pending;
+
+  assign clear_pending = clear_toggle ^ clear_seen_q;
+
+  // A response opens the swap gate for its second beat, and a dropped one
+  // keeps it open for the edge that ends its credit pulse
+  assign drop_credit = ~rst & (drop_q | stray_q);
+  assign wake = swp_in_cmd_valid | stray_q | drop_q | clear_pending;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_seen_q <= 1'b0;
+    end else begin
+      clear_seen_q <= clear_toggle;
+    end
+  end
+
+  // Reads outstanding with no response accepted for 65,535 cycles
+  logic [15:0] wait_count;
+  logic        waiting;
+  logic        wait_over;
+
+  assign waiting = (reads_out != 6'd0) & ~fill_done & ~retry;
+  assign wait_over = waiting & (wait_count == 16'hfffe);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      wait_count <= 16'd0;
+    end else if (!waiting) begin
+      wait_count <= 16'd0;
+    end else if (wait_count != 16'hffff) begin
+      wait_count <= wait_count + 16'd1;
+    end
+  end
+
+  // Error record. A failure in the cycle of a clear is kept.
+  logic       event_now;
+  logic [5:0] event_id;
+  logic [1:0] event_cause;
+
+  assign event_now = drop_q | stray_q | wait_over;
+  assign event_id = stray_q ? stray_id_q : (drop_q ? {id_slot_q, in_index} : 6'd0);
+  assign event_cause = stray_q ? CAUSE_NO_READ : (drop_q ? drop_cause_q : CAUSE_WAIT);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      error <= 1'b0;
+      error_count <= 8'd0;
+      error_id <= 6'd0;
+      error_cause <= 2'd0;
+    end else begin
+      if (clear_pending) begin
+        error <= 1'b0;
+        error_count <= 8'd0;
+        error_id <= 6'd0;
+        error_cause <= 2'd0;
+      end
+      if (event_now) begin
+        error <= 1'b1;
+        if (clear_pending) begin
+          error_count <= 8'd1;
+        end else if (error_count != 8'hff) begin
+          error_count <= error_count + 8'd1;
+        end
+        if (clear_pending | ~error) begin
+          error_id <= event_id;
+          error_cause <= event_cause;
+        end
+      end
+    end
+  end
+
+  assign retry = ~rst & clear_pending & error;
+  assign pause = error;
+
+endmodule
diff --git a/rtl/hre_swap_entries.sv b/rtl/hre_swap_entries.sv
index 74f2f47..47a0b05 100644
--- a/rtl/hre_swap_entries.sv
+++ b/rtl/hre_swap_entries.sv
@@ -41,6 +41,11 @@ module hre_swap_entries (
   input  logic        drain_done,
   input  logic [4:0]  drain_index,
   output logic        recopy,
+  input  logic        pause,
+  input  logic        retry,
+  output logic [31:0] entry_pending,
+  output logic [15:0] entry_slot,
+  output logic [15:0][7:0] entry_line,
   output logic        busy
 );
 
@@ -158,6 +163,9 @@ module hre_swap_entries (
           read_again <= copied[k / 2][k % 2];
         end
       end
+      if (pause) begin
+        read_valid <= 1'b0;
+      end
     end
   end
 
@@ -322,9 +330,11 @@ module hre_swap_entries (
       moving <= (moving & ~release_hit) | move_hit | force_hit;
       for (int e = 0; e < ENTRIES; e++) begin
         for (int side = 0; side < 2; side++) begin
-          need[e][side] <= ~force_hit[e] & (alloc_hit[e] | again[e][side] | (need[e][side] & ~read_hit[e][side]));
-          pending[e][side] <= read_hit[e][side] | (pending[e][side] & ~fill_hit[e][side]);
-          staged[e][side] <= fill_hit[e][side] | (staged[e][side] & ~again[e][side] & ~alloc_hit[e]);
+          need[e][side] <= (~force_hit[e] & (alloc_hit[e] | again[e][side] | (need[e][side] & ~read_hit[e][side])))
+                           | (retry & pending[e][side] & ~moving[e]);
+          pending[e][side] <= (read_hit[e][side] | (pending[e][side] & ~fill_hit[e][side])) & ~(retry & moving[e]);
+          staged[e][side] <= (fill_hit[e][side] | (staged[e][side] & ~again[e][side] & ~alloc_hit[e]))
+                             & ~(retry & pending[e][side] & ~moving[e]);
           out[e][side] <= move_hit[e] | force_out[e][side] | (out[e][side] & ~drain_hit[e][side]);
         end
       end
@@ -364,6 +374,9 @@ module hre_swap_entries (
     end
   end
 
+  assign entry_pending = pending;
+  assign entry_slot = slot;
+  assign entry_line = line;
   assign busy = |used;
 
 endmodule
diff --git a/rtl/hre_swap_port.sv b/rtl/hre_swap_port.sv
index 3e4e4e5..f0ad46b 100644
--- a/rtl/hre_swap_port.sv
+++ b/rtl/hre_swap_port.sv
@@ -31,6 +31,12 @@ module hre_swap_port
   output logic         fill_beat,
   output logic [255:0] fill_data,
   output logic         fill_done,
+  input  logic         data_keep,
+  input  logic         drop_credit,
+  input  logic         retry,
+  output logic         in_cmd_valid,
+  output logic [4:0]   in_index,
+  output logic [5:0]   reads_out,
   output logic         busy
 );
 
@@ -110,9 +116,7 @@ module hre_swap_port
   // Inbound port flops. Beat 1 of a response comes the cycle after beat 0,
   // and the next beat 0 a cycle later still, so the id flop serves both
   // beats. The id carries {slot, staging entry, side}.
-  logic       in_cmd_valid;
-  logic       in_data_valid;
-  logic [4:0] in_index;
+  logic in_data_valid;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -121,7 +125,7 @@ module hre_swap_port
       in_index <= 5'd0;
     end else begin
       in_cmd_valid <= swp_in_cmd_valid;
-      in_data_valid <= swp_in_data_valid;
+      in_data_valid <= swp_in_data_valid & data_keep;
       if (swp_in_cmd_valid) begin
         in_index <= swp_in_cmd[44:40];
       end
@@ -140,15 +144,18 @@ module hre_swap_port
   assign fill_done = in_data_valid & ~in_cmd_valid;
 
   // Inbound credits and reads in flight
-  logic [5:0] reads_out;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       swp_in_credit <= 1'b0;
       reads_out <= 6'd0;
     end else begin
-      swp_in_credit <= fill_done;
-      reads_out <= reads_out + {5'd0, read_go} - {5'd0, fill_done};
+      swp_in_credit <= fill_done | drop_credit;
+      if (retry) begin
+        reads_out <= 6'd0;
+      end else begin
+        reads_out <= reads_out + {5'd0, read_go} - {5'd0, fill_done};
+      end
     end
   end
 
diff --git a/rtl/hre_swap_staging.sv b/rtl/hre_swap_staging.sv
index e96de9e..b209a1e 100644
--- a/rtl/hre_swap_staging.sv
+++ b/rtl/hre_swap_staging.sv
@@ -5,6 +5,7 @@ module hre_swap_staging (
   input  logic         clk,
   input  logic         rst,
   input  logic         fill_valid,
+  input  logic         fill_ok,
   input  logic [4:0]   fill_index,
   input  logic         fill_beat,
   input  logic [255:0] fill_data,
@@ -60,7 +61,9 @@ module hre_swap_staging (
 
   // Macro port
   assign mem_ce = fill_valid | drain;
-  assign mem_we = fill_valid;
+  // A beat whose id names no outstanding read still takes the port, but
+  // writes nothing
+  assign mem_we = fill_valid & fill_ok;
   assign mem_addr = fill_valid ? {fill_index, fill_beat} : {queue[head], beat};
   assign mem_wdata = fill_data;
 
diff --git a/rtl/hre_trunk.sv b/rtl/hre_trunk.sv
index e66fe85..5135243 100644
--- a/rtl/hre_trunk.sv
+++ b/rtl/hre_trunk.sv
@@ -15,6 +15,8 @@ module hre_trunk (
   input  logic       busy_lists,
   input  logic       busy_swap,
   input  logic       busy_config,
+  input  logic       wake_swap,
+  output logic       swap_clock_on,
   output logic       core_clk_free,
   output logic       cfg_clk_free,
   output logic       clk_remap,
@@ -98,9 +100,11 @@ module hre_trunk (
     en_remap_q <= force_on | busy_remap;
     en_sketch_q <= force_on | busy_sketch;
     en_lists_q <= force_on | busy_lists;
-    en_swap_q <= force_on | busy_swap;
+    en_swap_q <= force_on | busy_swap | wake_swap;
   end
 
+  assign swap_clock_on = en_swap_q;
+
   always_ff @(posedge cfg_clk_free) begin
     en_config_q <= rst_core_q | rst_cfg_q | busy_config;
   end
