// Swap port: command schedule, credits each way and the port flops
module hre_swap_port
  import hre_pkg::*;
(
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
  output logic         swp_out_cmd_valid,
  output logic [47:0]  swp_out_cmd,
  output logic         swp_out_data_valid,
  output logic [255:0] swp_out_data,
  input  logic         swp_out_credit,
  input  logic         swp_in_cmd_valid,
  input  logic [47:0]  swp_in_cmd,
  input  logic         swp_in_data_valid,
  input  logic [255:0] swp_in_data,
  output logic         swp_in_credit,
  input  logic         read_want,
  input  logic [47:0]  read_cmd,
  output logic         read_go,
  input  logic         issue_move,
  input  logic         issue_force,
  input  logic [47:0]  first_cmd,
  input  logic [47:0]  second_cmd,
  output logic [3:0]   credits,
  output logic         schedule_busy,
  input  logic         beat_ready,
  input  logic [255:0] beat_data,
  output logic         fill_valid,
  output logic [4:0]   fill_index,
  output logic         fill_beat,
  output logic [255:0] fill_data,
  output logic         fill_done,
  output logic         busy
);

  // Credit return, caught on the free clock
  logic credit_return;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= swp_out_credit;
    end
  end

  // Outbound credits
  logic [3:0] credits_spent;

  assign credits_spent = {2'd0, issue_move, issue_force | read_go};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(OUT_CREDITS);
    end else begin
      credits <= credits - credits_spent + {3'd0, credit_return};
    end
  end

  // Command order: the first write of a move or the write of a forced move,
  // then the second write of a move, and a read in any cycle they leave free
  logic        second_valid;
  logic [47:0] second_held;

  assign read_go = read_want & ~issue_move & ~issue_force & ~second_valid & (credits != 4'd0);
  assign schedule_busy = issue_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
      second_held <= 48'd0;
    end else begin
      second_valid <= issue_move;
      second_held <= second_cmd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swp_out_cmd_valid <= 1'b0;
      swp_out_cmd <= 48'd0;
    end else begin
      swp_out_cmd_valid <= issue_move | issue_force | second_valid | read_go;
      if (issue_move | issue_force) begin
        swp_out_cmd <= first_cmd;
      end else if (second_valid) begin
        swp_out_cmd <= second_held;
      end else if (read_go) begin
        swp_out_cmd <= read_cmd;
      end
    end
  end

  // Outbound data flops
  always_ff @(posedge clk) begin
    if (rst) begin
      swp_out_data_valid <= 1'b0;
    end else begin
      swp_out_data_valid <= beat_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      swp_out_data <= beat_data;
    end
  end

  // Inbound port flops. Beat 1 of a response comes the cycle after beat 0,
  // and the next beat 0 a cycle later still, so the id flop serves both
  // beats. The id carries {slot, staging entry, side}.
  logic       in_cmd_valid;
  logic       in_data_valid;
  logic [4:0] in_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_cmd_valid <= 1'b0;
      in_data_valid <= 1'b0;
      in_index <= 5'd0;
    end else begin
      in_cmd_valid <= swp_in_cmd_valid;
      in_data_valid <= swp_in_data_valid;
      if (swp_in_cmd_valid) begin
        in_index <= swp_in_cmd[44:40];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swp_in_data_valid) begin
      fill_data <= swp_in_data;
    end
  end

  assign fill_valid = in_data_valid;
  assign fill_index = in_index;
  assign fill_beat = ~in_cmd_valid;
  assign fill_done = in_data_valid & ~in_cmd_valid;

  // Inbound credits and reads in flight
  logic [5:0] reads_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      swp_in_credit <= 1'b0;
      reads_out <= 6'd0;
    end else begin
      swp_in_credit <= fill_done;
      reads_out <= reads_out + {5'd0, read_go} - {5'd0, fill_done};
    end
  end

  assign busy = (credits != 4'(OUT_CREDITS)) | credit_return | (reads_out != 6'd0) | issue_move | issue_force
                | second_valid | swp_out_cmd_valid | swp_out_data_valid | in_cmd_valid | in_data_valid | swp_in_credit;

endmodule
