// AXI4-Lite channel handling for the configuration registers: one write
// and one read in progress at a time.
module hre_config_axi (
  input  logic        clk,
  input  logic        rst,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        write_valid,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error,
  output logic        busy
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Every ready is a registered pulse raised only after its valid has been
  // seen. The clock gate opens one edge after a valid arrives, so a ready
  // that stood high while the clock was stopped would take a transfer that
  // no flop captures.

  // Write address and data
  logic        awready_q;
  logic        wready_q;
  logic        address_held_q;
  logic        data_held_q;
  logic [11:0] write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  assign write_valid = address_held_q & data_held_q & ~bvalid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      awready_q <= axil_awvalid & ~awready_q & ~address_held_q & ~bvalid_q;
      wready_q <= axil_wvalid & ~wready_q & ~data_held_q & ~bvalid_q;
      if (axil_awvalid & awready_q) begin
        address_held_q <= 1'b1;
      end
      if (axil_wvalid & wready_q) begin
        data_held_q <= 1'b1;
      end
      if (write_valid) begin
        address_held_q <= 1'b0;
        data_held_q <= 1'b0;
        bvalid_q <= 1'b1;
        bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_awvalid & awready_q) begin
      write_address_q <= axil_awaddr;
    end
    if (axil_wvalid & wready_q) begin
      write_data_q <= axil_wdata;
      write_strobe_q <= axil_wstrb;
    end
  end

  // Read address and data
  logic        arready_q;
  logic        read_held_q;
  logic        read_valid;
  logic [11:0] read_address_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  assign read_valid = read_held_q & ~rvalid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      arready_q <= 1'b0;
      read_held_q <= 1'b0;
      rvalid_q <= 1'b0;
      rdata_q <= 32'd0;
      rresp_q <= RESP_OKAY;
    end else begin
      arready_q <= axil_arvalid & ~arready_q & ~read_held_q & ~rvalid_q;
      if (axil_arvalid & arready_q) begin
        read_held_q <= 1'b1;
      end
      if (read_valid) begin
        read_held_q <= 1'b0;
        rvalid_q <= 1'b1;
        rdata_q <= read_data;
        rresp_q <= read_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_arvalid & arready_q) begin
      read_address_q <= axil_araddr;
    end
  end

  // Outputs
  assign axil_awready = awready_q;
  assign axil_wready = wready_q;
  assign axil_bvalid = bvalid_q;
  assign axil_bresp = bresp_q;
  assign axil_arready = arready_q;
  assign axil_rvalid = rvalid_q;
  assign axil_rdata = rdata_q;
  assign axil_rresp = rresp_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign write_strobe = write_strobe_q;
  assign read_address = read_address_q;

  assign busy = axil_awvalid | axil_wvalid | axil_arvalid | awready_q | wready_q | arready_q | address_held_q | data_held_q | read_held_q | bvalid_q | rvalid_q;

endmodule
