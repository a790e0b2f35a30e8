// Four-state check: from an unknown start, no control output or status
// read may be unknown once the minimum reset has been applied.
`timescale 1ns/1ps

module hre_xcheck_tb;

  // Clocks
  real  period_ns = 1.0;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  bit   cfg_phase = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      clk_core = 1'b1;
      clk_cfg = !cfg_phase;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
      cfg_phase = !cfg_phase;
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  // Design under test
  logic         rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic         req_valid = 1'b0;
  logic [71:0]  req_data = '0;
  logic         rmp_valid;
  logic [75:0]  rmp_data;
  logic         swp_out_cmd_valid;
  logic [47:0]  swp_out_cmd;
  logic         swp_out_data_valid;
  logic [255:0] swp_out_data;
  logic         swp_out_credit = 1'b0;
  logic         swp_in_cmd_valid = 1'b0;
  logic [47:0]  swp_in_cmd = '0;
  logic         swp_in_data_valid = 1'b0;
  logic [255:0] swp_in_data = '0;
  logic         swp_in_credit;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  hre dut (
    .clk_core           (clk_core),
    .clk_cfg            (clk_cfg),
    .scan_clk           (scan_clk),
    .rst_n              (rst_n),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .rmp_valid          (rmp_valid),
    .rmp_data           (rmp_data),
    .swp_out_cmd_valid  (swp_out_cmd_valid),
    .swp_out_cmd        (swp_out_cmd),
    .swp_out_data_valid (swp_out_data_valid),
    .swp_out_data       (swp_out_data),
    .swp_out_credit     (swp_out_credit),
    .swp_in_cmd_valid   (swp_in_cmd_valid),
    .swp_in_cmd         (swp_in_cmd),
    .swp_in_data_valid  (swp_in_data_valid),
    .swp_in_data        (swp_in_data),
    .swp_in_credit      (swp_in_credit),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp)
  );

  int cycle = 0;
  int errors = 0;
  bit checking = 1'b0;

  task automatic report(string text);
    errors++;
    $error("BENCH FAIL [cycle %0d] %s", cycle, text);
  endtask

  // Control outputs, every cycle from the sixth edge of reset on
  always @(negedge clk_core) begin
    cycle++;
    if (cycle >= 7 && errors < 10) begin
      if ($isunknown({rmp_valid, swp_out_cmd_valid, swp_out_data_valid, swp_in_credit,
                      axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid})) begin
        report($sformatf({"unknown control output: rmp_valid %b swp_out_cmd_valid %b ",
                          "swp_out_data_valid %b swp_in_credit %b awready %b wready %b ",
                          "arready %b bvalid %b rvalid %b"},
                         rmp_valid, swp_out_cmd_valid, swp_out_data_valid, swp_in_credit,
                         axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      end
      if (rmp_valid === 1'b1 && $isunknown(rmp_data)) report($sformatf("rmp_data %h", rmp_data));
      if (swp_out_cmd_valid === 1'b1 && $isunknown(swp_out_cmd)) report($sformatf("swp_out_cmd %h", swp_out_cmd));
    end
  end

  // Channel controllers: answer every read 20 cycles later, free every
  // command slot 4 cycles later
  typedef struct {
    int          cycle;
    logic [47:0] command;
  } read_t;

  read_t read_queue [$];
  int    credit_queue [$];
  int    response_credits = 2;
  bit    second_beat = 1'b0;

  always @(negedge clk_core) begin
    swp_out_credit <= 1'b0;
    swp_in_cmd_valid <= 1'b0;
    swp_in_data_valid <= 1'b0;
    if (rst_n === 1'b1 && checking) begin
      if (swp_out_cmd_valid === 1'b1) begin
        credit_queue.push_back(cycle + 4);
        if (swp_out_cmd[47:46] == 2'b01) begin
          read_t read;
          read.cycle = cycle + 20;
          read.command = {2'b11, swp_out_cmd[45:0]};
          read_queue.push_back(read);
        end
      end
      if (swp_in_credit === 1'b1) response_credits++;
      if (credit_queue.size() > 0 && credit_queue[0] <= cycle) begin
        void'(credit_queue.pop_front());
        swp_out_credit <= 1'b1;
      end
      if (second_beat) begin
        swp_in_data_valid <= 1'b1;
        swp_in_data <= {8{32'h5A5A_0001}};
        second_beat = 1'b0;
      end else if (response_credits > 0 && read_queue.size() > 0 && read_queue[0].cycle <= cycle) begin
        read_t read;
        read = read_queue.pop_front();
        swp_in_cmd_valid <= 1'b1;
        swp_in_cmd <= read.command;
        swp_in_data_valid <= 1'b1;
        swp_in_data <= {8{32'h5A5A_0000}};
        response_credits--;
        second_beat = 1'b1;
      end
    end
  end

  // AXI4-Lite, driven in the high half of clk_cfg
  task automatic cfg_edge();
    do begin
      @(negedge clk_core);
    end while (clk_cfg !== 1'b1);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited;
    cfg_edge();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    waited = 0;
    while (axil_awvalid || axil_wvalid || axil_bready) begin
      bit address_now;
      bit data_now;
      bit response_now;
      #(period_ns / 4.0);
      address_now = axil_awvalid && axil_awready === 1'b1;
      data_now = axil_wvalid && axil_wready === 1'b1;
      response_now = axil_bvalid === 1'b1;
      if (response_now && axil_bresp !== 2'b00) report($sformatf("write of %h answered %b", address, axil_bresp));
      cfg_edge();
      if (address_now) axil_awvalid = 1'b0;
      if (data_now) axil_wvalid = 1'b0;
      if (response_now) axil_bready = 1'b0;
      waited++;
      if (waited > 200) begin
        report($sformatf("write of %h got no response", address));
        break;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited;
    cfg_edge();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    waited = 0;
    data = 'x;
    while (axil_rready) begin
      bit address_now;
      bit data_now;
      #(period_ns / 4.0);
      address_now = axil_arvalid && axil_arready === 1'b1;
      data_now = axil_rvalid === 1'b1;
      if (data_now) data = axil_rdata;
      cfg_edge();
      if (address_now) axil_arvalid = 1'b0;
      if (data_now) axil_rready = 1'b0;
      waited++;
      if (waited > 200) begin
        report($sformatf("read of %h got no response", address));
        break;
      end
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic request(logic [31:0] stripe, logic [7:0] line, logic [1:0] opcode, logic [1:0] host);
    @(negedge clk_core);
    req_valid <= 1'b1;
    req_data <= {6'h00, opcode, 16'h1234, host, stripe, line, 6'h00};
    @(negedge clk_core);
    req_valid <= 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int          limit;

    // Minimum reset, then the bring-up sweep
    repeat (8) @(negedge clk_core);
    rst_n <= 1'b1;
    checking = 1'b1;
    axi_read(12'h008, value);
    if ($isunknown(value)) report($sformatf("STATUS reads %h during bring-up", value));
    while (cycle < 8 + 260) @(negedge clk_core);
    axi_read(12'h008, value);
    if (value !== 32'h1) report($sformatf("STATUS reads %h after bring-up", value));

    // Traffic, and the first estimate of a new key inside the range
    axi_write(12'h020, 32'h0000_0100);
    axi_write(12'h024, 32'h0BAD_00FF);
    axi_write(12'h004, 32'h1);
    for (int index = 0; index < 64; index++) begin
      request(32'h0000_0100 + 32'(index % 8), 8'(index), 2'(index % 4), 2'(index % 4));
    end
    for (int index = 0; index < 4; index++) begin
      request(32'h0BAD_0001, 8'(index), 2'b00, 2'd2);
      repeat (8) @(negedge clk_core);
    end
    repeat (400) @(negedge clk_core);
    axi_write(12'h050, 32'h0000_1000);
    do axi_read(12'h008, value); while (value[6] === 1'b1);
    axi_read(12'h054, value);
    if ($isunknown(value)) report($sformatf("hot list stripe reads %h", value));
    axi_read(12'h058, value);
    if ($isunknown(value) || value[31] !== 1'b1 || value[15:0] == 0) begin
      report($sformatf("hot list head reads %h, a valid entry with a known estimate expected", value));
    end

    // A software swap with the controllers answering
    axi_write(12'h030, 32'h0000_0113);
    axi_write(12'h034, 32'h0000_0124);
    axi_write(12'h038, 32'h1);
    limit = cycle + 8000;
    do begin
      repeat (100) @(negedge clk_core);
      axi_read(12'h008, value);
      if ($isunknown(value)) report($sformatf("STATUS reads %h during a swap", value));
    end while (value[2:1] != 0 && cycle < limit);
    axi_read(12'h040, value);
    if (value !== 32'h1) report($sformatf("SWAP_COUNT reads %h after the swap", value));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

  initial begin
    #(200000.0);
    report("watchdog");
    $finish;
  end

endmodule
