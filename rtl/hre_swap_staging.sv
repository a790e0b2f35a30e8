// Staging buffer port: read responses are written in, and the beats of
// queued writes are read out in command order. A response beat always
// takes the port, because the port flops that hold it are not backed up.
module hre_swap_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         fill_valid,
  input  logic [4:0]   fill_index,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,
  input  logic         push_first,
  input  logic [4:0]   push_first_index,
  input  logic         push_second,
  input  logic [4:0]   push_second_index,
  output logic [2:0]   queue_free,
  output logic         drain_done,
  output logic [4:0]   drain_index,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [5:0]   mem_addr,
  output logic [255:0] mem_wdata,
  output logic         beat_ready,
  output logic         busy
);

  // Write queue, one entry per write command: {staging entry, side}
  logic [4:0] queue [4];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic       beat;
  logic       drain;

  assign drain = ~fill_valid & (count != 3'd0);
  assign drain_done = drain & beat;
  assign drain_index = queue[head];
  assign queue_free = 3'd4 - count;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      beat <= 1'b0;
    end else begin
      if (push_first) begin
        queue[tail] <= push_first_index;
      end
      if (push_second) begin
        queue[tail + 2'd1] <= push_second_index;
      end
      tail <= tail + {1'b0, push_first} + {1'b0, push_second};
      head <= head + {1'b0, drain_done};
      count <= count + {2'd0, push_first} + {2'd0, push_second} - {2'd0, drain_done};
      if (drain) begin
        beat <= ~beat;
      end
    end
  end

  // Macro port
  assign mem_ce = fill_valid | drain;
  assign mem_we = fill_valid;
  assign mem_addr = fill_valid ? {fill_index, fill_beat} : {queue[head], beat};
  assign mem_wdata = fill_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= drain;
    end
  end

  assign busy = (count != 3'd0) | beat_ready;

endmodule
