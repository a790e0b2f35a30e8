// Remap pipeline from the west port to the east port. A request caught in
// the west port flops (E0) reads its table set at E1, takes the physical
// stripe of a hitting way at E2, passes the ownership stage of the two swap
// slots into S3 and leaves the east port at E4, always four edges after E0.
// A west cycle without a request lends the table port to one access: the
// bring-up sweep first, then the swap engine, then an indirect read.
module hre_remap (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
  input  logic         ready,
  input  logic         sweep_active,
  input  logic [7:0]   sweep_index,
  input  logic         req_valid,
  input  logic [71:0]  req_data,
  output logic         rmp_valid,
  output logic [75:0]  rmp_data,
  input  logic         tbl_swap_req,
  input  logic         tbl_swap_write,
  input  logic [7:0]   tbl_swap_set,
  input  logic [3:0]   tbl_swap_way_we,
  input  logic [63:0]  tbl_swap_wdata,
  output logic         tbl_swap_grant,
  output logic         tbl_swap_rvalid,
  output logic [255:0] tbl_rdata,
  input  logic         tbl_rd_toggle,
  input  logic [9:0]   rd_index,
  output logic         tbl_rd_ack_toggle,
  output logic [63:0]  tbl_rd_data,
  input  logic [1:0]   own_active,
  input  logic [63:0]  own_stripe_a,
  input  logic [63:0]  own_stripe_b,
  input  logic [511:0] own_lines,
  input  logic [1:0]   own_force,
  output logic         obs_valid,
  output logic         obs_write,
  output logic         obs_full,
  output logic [31:0]  obs_stripe,
  output logic [7:0]   obs_line,
  output logic         smp_valid,
  output logic [1:0]   smp_host,
  output logic [31:0]  smp_stripe,
  output logic [2:0]   smp_channel,
  output logic         smp_hit,
  output logic         smp_match,
  output logic         busy
);

  import hre_pkg::REQ_W;
  import hre_pkg::RMP_W;
  import hre_pkg::ADDR_W;
  import hre_pkg::STRIPE_W;
  import hre_pkg::LINE_W;
  import hre_pkg::HOST_W;
  import hre_pkg::WAYS;
  import hre_pkg::ENTRY_W;
  import hre_pkg::TAG_W;
  import hre_pkg::SLOTS;
  import hre_pkg::LINES;

  // Request fields: {opcode[71:64], tag[63:48], host[47:46], addr[45:0]}
  localparam int STRIPE_LSB = 14;
  localparam int LINE_LSB = 6;
  localparam int HOST_LSB = ADDR_W;

  // Entry fields: {valid[63], tag[62:39], physical stripe[38:7], spare[6:0]}
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_TAG_LSB = 39;
  localparam int ENTRY_STRIPE_LSB = 7;

  // West port flops
  logic              req_valid_q;
  logic [REQ_W-1:0]  req_data_q;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    req_data_q <= req_data;
  end

  // Table port arbitration
  // A swap or indirect access is granted only when the edge that performs it
  // is sure to pass the gate, that is when busy was high in the cycle before.
  // We keep busy in a flop on the gated clock. After a skipped edge it still
  // holds 0, which can only delay an access by a cycle.
  logic gate_open_q;
  logic rd_seen_q;
  logic lookup;
  logic table_free;
  logic config_pending;
  logic swap_grant;
  logic config_grant;

  assign lookup = req_valid_q & ready;
  assign table_free = ~lookup & ~sweep_active & gate_open_q;
  assign config_pending = tbl_rd_toggle ^ rd_seen_q;
  assign swap_grant = tbl_swap_req & table_free;
  assign config_grant = config_pending & ~tbl_swap_req & table_free;

  assign tbl_swap_grant = swap_grant;

  // Macro controls
  logic [7:0]          table_set;
  logic [ENTRY_W-1:0]  table_wdata;
  logic [WAYS-1:0]     way_enable;
  logic [WAYS-1:0]     way_write;

  always_comb begin
    if (sweep_active) begin
      table_set = sweep_index;
    end else if (lookup) begin
      table_set = req_data_q[STRIPE_LSB +: 8];
    end else if (tbl_swap_req) begin
      table_set = tbl_swap_set;
    end else begin
      table_set = rd_index[9:2];
    end
  end

  assign table_wdata = sweep_active ? '0 : tbl_swap_wdata;

  for (genvar w = 0; w < WAYS; w++) begin : g_way_control
    assign way_enable[w] = sweep_active
                         | lookup
                         | (swap_grant & (~tbl_swap_write | tbl_swap_way_we[w]))
                         | (config_grant & (rd_index[1:0] == 2'(w)));
    assign way_write[w] = sweep_active | (swap_grant & tbl_swap_write & tbl_swap_way_we[w]);
  end

  // Override table ways
  logic [WAYS-1:0][ENTRY_W-1:0] way_rdata;

  hre_sram_256x64 u_way0 (
    .clk   (clk),
    .ce    (way_enable[0]),
    .we    (way_write[0]),
    .addr  (table_set),
    .wdata (table_wdata),
    .rdata (way_rdata[0])
  );

  hre_sram_256x64 u_way1 (
    .clk   (clk),
    .ce    (way_enable[1]),
    .we    (way_write[1]),
    .addr  (table_set),
    .wdata (table_wdata),
    .rdata (way_rdata[1])
  );

  hre_sram_256x64 u_way2 (
    .clk   (clk),
    .ce    (way_enable[2]),
    .we    (way_write[2]),
    .addr  (table_set),
    .wdata (table_wdata),
    .rdata (way_rdata[2])
  );

  hre_sram_256x64 u_way3 (
    .clk   (clk),
    .ce    (way_enable[3]),
    .we    (way_write[3]),
    .addr  (table_set),
    .wdata (table_wdata),
    .rdata (way_rdata[3])
  );

  // Swap and indirect read results
  logic       swap_read_q;
  logic       config_read_q;
  logic [1:0] config_way_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_open_q <= 1'b0;
      rd_seen_q <= 1'b0;
      swap_read_q <= 1'b0;
      config_read_q <= 1'b0;
      tbl_rd_ack_toggle <= 1'b0;
      tbl_rd_data <= '0;
    end else begin
      gate_open_q <= busy;
      swap_read_q <= swap_grant & ~tbl_swap_write;
      config_read_q <= config_grant;
      if (config_grant) begin
        rd_seen_q <= ~rd_seen_q;
      end
      if (config_read_q) begin
        tbl_rd_ack_toggle <= ~tbl_rd_ack_toggle;
        tbl_rd_data <= way_rdata[config_way_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_grant) begin
      config_way_q <= rd_index[1:0];
    end
  end

  assign tbl_swap_rvalid = swap_read_q;
  assign tbl_rdata = way_rdata;

  // S1
  logic              s1_valid;
  logic [REQ_W-1:0]  s1_request;
  logic [31:0]       s1_stripe;
  logic [7:0]        s1_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    s1_request <= req_data_q;
  end

  assign s1_stripe = s1_request[STRIPE_LSB +: STRIPE_W];
  assign s1_line = s1_request[LINE_LSB +: LINE_W];

  // Way compare
  logic [WAYS-1:0] way_hit;
  logic [31:0]     table_stripe;

  for (genvar w = 0; w < WAYS; w++) begin : g_way_compare
    assign way_hit[w] = s1_valid
                      & way_rdata[w][ENTRY_VALID]
                      & (way_rdata[w][ENTRY_TAG_LSB +: TAG_W] == s1_stripe[31:8]);
  end

  always_comb begin
    table_stripe = s1_stripe & {32{~|way_hit}};
    for (int w = 0; w < WAYS; w++) begin
      table_stripe = table_stripe | (way_rdata[w][ENTRY_STRIPE_LSB +: STRIPE_W] & {32{way_hit[w]}});
    end
  end

  // Line decode for the ownership stage
  logic [15:0] line_high;
  logic [15:0] line_low;

  always_comb begin
    line_high = '0;
    line_low = '0;
    line_high[s1_line[7:4]] = 1'b1;
    line_low[s1_line[3:0]] = 1'b1;
  end

  // S2
  logic              s2_valid;
  logic [REQ_W-1:0]  s2_request;
  logic              s2_hit;
  logic [31:0]       s2_table_stripe;
  logic [15:0]       s2_line_high;
  logic [15:0]       s2_line_low;
  logic [31:0]       s2_stripe;
  logic [1:0]        s2_opcode;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_request <= s1_request;
    s2_hit <= |way_hit;
    s2_table_stripe <= table_stripe;
    s2_line_high <= line_high;
    s2_line_low <= line_low;
  end

  assign s2_stripe = s2_request[STRIPE_LSB +: STRIPE_W];
  assign s2_opcode = s2_request[REQ_W-8 +: 2];

  assign obs_valid = s2_valid;
  assign obs_write = s2_valid & (s2_opcode != 2'b00);
  assign obs_full = s2_valid & (s2_opcode == 2'b01);
  assign obs_stripe = s2_stripe;
  assign obs_line = s2_request[LINE_LSB +: LINE_W];

  // Ownership stage
  // The line bit is picked with the one-hot halves decoded in S1, so the
  // 256:1 select is two 16-way AND-OR selects and needs no select buffering.
  // A stripe that matches one side of a slot has the other side as its
  // partner, and A ^ B ^ stripe gives it without waiting for the compare.
  logic [SLOTS-1:0]             slot_hit;
  logic [SLOTS-1:0]             moved;
  logic [SLOTS-1:0][31:0]       partner;
  logic [SLOTS-1:0]             line_bit;
  logic [31:0]                  physical;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [15:0] group_bit;
    logic [31:0] stripe_a;
    logic [31:0] stripe_b;

    assign stripe_a = own_stripe_a[s*32 +: 32];
    assign stripe_b = own_stripe_b[s*32 +: 32];

    for (genvar g = 0; g < 16; g++) begin : g_group
      assign group_bit[g] = |(own_lines[s*LINES + g*16 +: 16] & s2_line_low);
    end

    assign line_bit[s] = |(group_bit & s2_line_high);
    assign slot_hit[s] = s2_valid & own_active[s] & ((s2_stripe == stripe_a) | (s2_stripe == stripe_b));
    assign moved[s] = slot_hit[s] & (line_bit[s] ^ own_force[s]);
    assign partner[s] = stripe_a ^ stripe_b ^ s2_stripe;
  end

  always_comb begin
    if (moved[0]) begin
      physical = partner[0];
    end else if (moved[1]) begin
      physical = partner[1];
    end else if (|slot_hit) begin
      physical = s2_stripe;
    end else begin
      physical = s2_table_stripe;
    end
  end

  // S3
  logic              s3_valid;
  logic [REQ_W-1:0]  s3_request;
  logic [31:0]       s3_physical;
  logic              s3_hit;
  logic              s3_match;
  logic [31:0]       s3_stripe;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_request <= s2_request;
    s3_physical <= physical;
    s3_hit <= s2_hit;
    s3_match <= |slot_hit;
  end

  assign s3_stripe = s3_request[STRIPE_LSB +: STRIPE_W];

  // East port flops: {swapped, channel, opcode, tag, host, addr}
  logic              swapped;
  logic [31:0]       smp_stripe_q;
  logic              smp_hit_q;
  logic              smp_match_q;

  assign swapped = s3_physical != s3_stripe;

  always_ff @(posedge clk) begin
    if (rst) begin
      rmp_valid <= 1'b0;
    end else begin
      rmp_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    rmp_data <= {swapped,
                 s3_physical[2:0],
                 s3_request[REQ_W-1:STRIPE_LSB+STRIPE_W],
                 s3_physical,
                 s3_request[STRIPE_LSB-1:0]};
    smp_stripe_q <= s3_stripe;
    smp_hit_q <= s3_hit;
    smp_match_q <= s3_match;
  end

  assign smp_valid = rmp_valid;
  assign smp_host = rmp_data[HOST_LSB +: HOST_W];
  assign smp_stripe = smp_stripe_q;
  assign smp_channel = rmp_data[RMP_W-2 -: 3];
  assign smp_hit = smp_hit_q;
  assign smp_match = smp_match_q;

  // Gate enable
  // The trunk registers busy, so it opens the edge after next. Every stage
  // valid is included, which keeps the edge that clears rmp_valid.
  assign busy = req_valid
              | req_valid_q
              | s1_valid
              | s2_valid
              | s3_valid
              | rmp_valid
              | tbl_swap_req
              | swap_read_q
              | config_pending
              | config_read_q;

endmodule
