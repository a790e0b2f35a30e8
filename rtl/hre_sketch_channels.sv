// Requests per channel over an epoch, and the least-loaded channel of the
// epoch before.
module hre_sketch_channels (
  input  logic       clk,
  input  logic       rst,
  input  logic       request_valid,
  input  logic [2:0] request_channel,
  input  logic       epoch_start,
  output logic [2:0] least_channel,
  output logic       busy
);

  localparam int COUNT_W = 22;

  // Request capture
  logic       event_q;
  logic [2:0] event_channel_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= 1'b0;
    end else begin
      event_q <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      event_channel_q <= request_channel;
    end
  end

  // Scan for the minimum after an epoch ends
  logic               scan_active_q;
  logic [2:0]         scan_index_q;
  logic [COUNT_W-1:0] best_count_q;
  logic [2:0]         best_channel_q;
  logic [2:0]         least_channel_q;
  logic [7:0][COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] scanned;
  logic               take;
  logic [2:0]         next_channel;

  assign scanned = count_q[scan_index_q];
  assign take = (scan_index_q == 3'd0) | (scanned < best_count_q);
  assign next_channel = take ? scan_index_q : best_channel_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active_q <= 1'b0;
      scan_index_q <= 3'd0;
      least_channel_q <= 3'd0;
    end else if (epoch_start) begin
      scan_active_q <= 1'b1;
      scan_index_q <= 3'd0;
    end else if (scan_active_q) begin
      scan_index_q <= scan_index_q + 3'd1;
      if (scan_index_q == 3'd7) begin
        scan_active_q <= 1'b0;
        least_channel_q <= next_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_active_q & take) begin
      best_count_q <= scanned;
      best_channel_q <= scan_index_q;
    end
  end

  // Counters with one shared incrementer, since at most one counts a cycle.
  // The scan clears each counter as it passes, so no request is lost at
  // the epoch boundary.
  logic [COUNT_W-1:0] incremented;

  assign incremented = (&count_q[event_channel_q]) ? count_q[event_channel_q] : count_q[event_channel_q] + 1'b1;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst) begin
        count_q[c] <= '0;
      end else if (scan_active_q & (scan_index_q == 3'(c))) begin
        count_q[c] <= (event_q & (event_channel_q == 3'(c))) ? COUNT_W'(1) : '0;
      end else if (event_q & (event_channel_q == 3'(c))) begin
        count_q[c] <= incremented;
      end
    end
  end

  assign least_channel = least_channel_q;
  assign busy = event_q | scan_active_q;

endmodule
