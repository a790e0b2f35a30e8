// Logic that the read response check adds to the 1.0 netlist, written
// against that netlist's registers. An input named *_qn is a register's QN
// output (the register's value inverted), and *_d the net that drives a
// register's D pin today; each *_dn output drives that pin instead. The
// staging macro's write enable is gated the same way.
module hre_eco_delta
  import hre_pkg::*;
(
  input  logic          clk_swap,
  input  logic          clk_free,
  input  logic          clk_config,

  // Ports
  input  logic          rst_n,
  input  logic          swp_in_cmd_valid,
  input  logic [47:0]   swp_in_cmd,
  input  logic          out_cmd_valid_qn,
  input  logic [7:0]    out_cmd_head_qn,

  // Registers of the swap engine, the trunk and the configuration
  input  logic [31:0]   pending_qn,
  input  logic [15:0]   moving_qn,
  input  logic [15:0]   slot_qn,
  input  logic [127:0]  line_qn,
  input  logic [1:0]    restore_qn,
  input  logic [63:0]   stripe_a_qn,
  input  logic [63:0]   stripe_b_qn,
  input  logic          in_cmd_valid_qn,
  input  logic          in_data_valid_qn,
  input  logic [4:0]    in_index_qn,
  input  logic [5:0]    reads_out_qn,
  input  logic          en_swap_qn,
  input  logic          rst_core_qn,
  input  logic          rst_cfg_qn,
  input  logic          read_held_qn,
  input  logic          rvalid_qn,
  input  logic [11:0]   read_address_qn,
  input  logic          address_held_qn,
  input  logic          data_held_qn,
  input  logic          bvalid_qn,
  input  logic [11:0]   write_address_qn,
  input  logic          write_data7_qn,
  input  logic          write_strobe0_qn,

  // D pins that change
  input  logic [31:0]   need_d,
  input  logic [31:0]   pending_d,
  input  logic [31:0]   staged_d,
  input  logic [5:0]    reads_out_d,
  input  logic          read_valid_d,
  input  logic          in_data_valid_d,
  input  logic          credit_d,
  input  logic [16:0]   rdata_d,
  input  logic          en_swap_d,
  output logic [31:0]   need_dn,
  output logic [31:0]   pending_dn,
  output logic [31:0]   staged_dn,
  output logic [5:0]    reads_out_dn,
  output logic          read_valid_dn,
  output logic          in_data_valid_dn,
  input  logic          staging_we_d,
  output logic          staging_we_dn,
  output logic          credit_dn,
  output logic [16:0]   rdata_dn,
  output logic          en_swap_dn
);

  // Register values
  logic [31:0]  pending;
  logic [15:0]  moving;
  logic [15:0]  slot;
  logic [127:0] line;
  logic         in_cmd_valid;
  logic         in_data_valid;
  logic [4:0]   in_index;
  logic         rst_core;
  logic         rst_cfg;

  assign pending = ~pending_qn;
  assign moving = ~moving_qn;
  assign slot = ~slot_qn;
  assign line = ~line_qn;
  assign in_cmd_valid = ~in_cmd_valid_qn;
  assign in_data_valid = ~in_data_valid_qn;
  assign in_index = ~in_index_qn;
  assign rst_core = ~rst_core_qn;
  assign rst_cfg = ~rst_cfg_qn;

  // Check
  logic       clear_toggle;
  logic       data_keep;
  logic       fill_ok;
  logic       drop_credit;
  logic       retry;
  logic       pause;
  logic       wake;
  logic       error;
  logic [7:0] error_count;
  logic [5:0] error_id;
  logic [1:0] error_cause;

  hre_swap_echo u_echo (
    .clk              (clk_swap),
    .clk_free         (clk_free),
    .rst              (rst_core),
    .rst_n            (rst_n),
    .clock_on         (~en_swap_qn),
    .swp_in_cmd_valid (swp_in_cmd_valid),
    .swp_in_cmd       (swp_in_cmd),
    .swp_out_cmd_valid (~out_cmd_valid_qn),
    .swp_out_cmd_head (~out_cmd_head_qn),
    .entry_pending    (pending),
    .entry_slot       (slot),
    .entry_line       (line),
    .slot_restore     (~restore_qn),
    .slot_stripe_a    (~stripe_a_qn),
    .slot_stripe_b    (~stripe_b_qn),
    .in_cmd_valid     (in_cmd_valid),
    .in_index         (in_index),
    .fill_done        (in_data_valid & ~in_cmd_valid),
    .reads_out        (~reads_out_qn),
    .clear_toggle     (clear_toggle),
    .data_keep        (data_keep),
    .fill_ok          (fill_ok),
    .drop_credit      (drop_credit),
    .retry            (retry),
    .pause            (pause),
    .wake             (wake),
    .error            (error),
    .error_count      (error_count),
    .error_id         (error_id),
    .error_cause      (error_cause)
  );

  // Staging entries: pause the read pick, and on a retry read every
  // pending copy again, unstaged, or give it up on a moving entry
  for (genvar k = 0; k < 32; k++) begin : gen_entry
    assign need_dn[k] = need_d[k] | (retry & pending[k] & ~moving[k / 2]);
    assign pending_dn[k] = pending_d[k] & ~(retry & moving[k / 2]);
    assign staged_dn[k] = staged_d[k] & ~(retry & pending[k] & ~moving[k / 2]);
  end

  assign read_valid_dn = read_valid_d & ~pause;

  // Swap port
  assign reads_out_dn = reads_out_d & {6{~retry}};
  assign in_data_valid_dn = in_data_valid_d & data_keep;
  assign staging_we_dn = staging_we_d & fill_ok;
  assign credit_dn = credit_d | drop_credit;

  // Swap gate
  assign en_swap_dn = en_swap_d | wake;

  // Configuration: the clear toggle and the STATUS fields
  logic echo_clear_q;
  logic write_clear;
  logic read_status;

  assign write_clear = ~address_held_qn & ~data_held_qn & bvalid_qn & (~write_address_qn == REG_STATUS)
                       & ~write_strobe0_qn & ~write_data7_qn;

  always_ff @(posedge clk_config) begin
    if (rst_cfg) begin
      echo_clear_q <= 1'b0;
    end else if (write_clear) begin
      echo_clear_q <= ~echo_clear_q;
    end
  end

  assign clear_toggle = echo_clear_q;

  assign read_status = ~rst_cfg & ~read_held_qn & rvalid_qn & (~read_address_qn == REG_STATUS);
  assign rdata_dn = rdata_d | ({17{read_status}} & {error_cause, error_id, error_count, error});

endmodule
