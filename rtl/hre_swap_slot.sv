// One swap slot: its stripe pair, the line vector and the closing table writes.
// The slot stays active until the last lookup that read the old table has
// left S3, so it waits four cycles after the second entry write.
module hre_swap_slot (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         start_restore,
  input  logic [31:0]  start_stripe_a,
  input  logic [31:0]  start_stripe_b,
  input  logic [1:0]   start_way_a,
  input  logic [1:0]   start_way_b,
  input  logic         line_taken,
  input  logic         move_flip,
  input  logic [7:0]   move_line,
  input  logic         force_flip,
  input  logic [7:0]   force_line,
  input  logic         staging_empty,
  input  logic         table_grant,
  output logic         active,
  output logic         restore,
  output logic [31:0]  stripe_a,
  output logic [31:0]  stripe_b,
  output logic [255:0] lines,
  output logic         reserved,
  output logic [1:0]   way_a,
  output logic [1:0]   way_b,
  output logic         line_wanted,
  output logic [7:0]   next_line,
  output logic [8:0]   moved,
  output logic         table_want,
  output logic [7:0]   table_set,
  output logic [3:0]   table_way_we,
  output logic [63:0]  table_wdata,
  output logic         done
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_COPY = 3'd1;
  localparam logic [2:0] PHASE_ENTRY_A = 3'd2;
  localparam logic [2:0] PHASE_ENTRY_B = 3'd3;
  localparam logic [2:0] PHASE_SETTLE = 3'd4;

  logic [2:0] phase;
  logic [8:0] started;
  logic [1:0] settle;
  logic       copied;

  assign copied = moved[8] & staging_empty;
  assign done = (phase == PHASE_SETTLE) & (settle == 2'd3);

  // Phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      settle <= 2'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_COPY;
          end
        end
        PHASE_COPY: begin
          if (copied) begin
            phase <= PHASE_ENTRY_A;
          end
        end
        PHASE_ENTRY_A: begin
          if (table_grant) begin
            phase <= PHASE_ENTRY_B;
          end
        end
        PHASE_ENTRY_B: begin
          if (table_grant) begin
            phase <= PHASE_SETTLE;
            settle <= 2'd0;
          end
        end
        PHASE_SETTLE: begin
          settle <= settle + 2'd1;
          if (done) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Pair and ways
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      restore <= 1'b0;
      stripe_a <= 32'd0;
      stripe_b <= 32'd0;
      way_a <= 2'd0;
      way_b <= 2'd0;
    end else if (start) begin
      active <= 1'b1;
      restore <= start_restore;
      stripe_a <= start_stripe_a;
      stripe_b <= start_stripe_b;
      way_a <= start_way_a;
      way_b <= start_way_b;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  assign reserved = active & ~restore;

  // Line vector and progress
  always_ff @(posedge clk) begin
    if (rst) begin
      lines <= '0;
      started <= 9'd0;
      moved <= 9'd0;
    end else if (start) begin
      lines <= {256{start_restore}};
      started <= 9'd0;
      moved <= 9'd0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if ((move_flip & (move_line == 8'(i))) | (force_flip & (force_line == 8'(i)))) begin
          lines[i] <= ~restore;
        end
      end
      if (move_flip | force_flip) begin
        moved <= moved + 9'd1;
      end
      if (line_taken) begin
        started <= started + 9'd1;
      end
    end
  end

  assign line_wanted = (phase == PHASE_COPY) & ~started[8];
  assign next_line = started[7:0];

  // Closing entry writes: A maps to B's place and B to A's, or both clear
  always_comb begin
    table_want = (phase == PHASE_ENTRY_A) | (phase == PHASE_ENTRY_B);
    if (phase == PHASE_ENTRY_A) begin
      table_set = stripe_a[7:0];
      table_way_we = 4'b0001 << way_a;
      table_wdata = {1'b1, stripe_a[31:8], stripe_b, 7'd0};
    end else begin
      table_set = stripe_b[7:0];
      table_way_we = 4'b0001 << way_b;
      table_wdata = {1'b1, stripe_b[31:8], stripe_a, 7'd0};
    end
    if (restore) begin
      table_wdata = 64'd0;
    end
  end

endmodule
