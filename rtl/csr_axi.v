// ----------------------------------------------------------------------------
// csr_axi.v  AXI4-Lite register interface and status flags
// ----------------------------------------------------------------------------

module csr_axi (
  input  wire        clk,
  input  wire        axi_clk,
  input  wire        rst,
  input  wire        axi_phase,
  input  wire        test_en,

  input  wire [7:0]  s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [7:0]  s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,

  input  wire        set_index_range,
  input  wire        set_nan,
  input  wire        set_saturated,
  input  wire        set_pattern_error,

  output wire [15:0] scale,
  output wire [8:0]  length
);

  localparam [7:0]  ADDRESS_SCALE  = 8'h00;
  localparam [7:0]  ADDRESS_LENGTH = 8'h04;
  localparam [7:0]  ADDRESS_STATUS = 8'h08;
  localparam [1:0]  RESP_OKAY      = 2'b00;
  localparam [1:0]  RESP_SLVERR    = 2'b10;
  localparam [15:0] SCALE_RESET    = 16'h3E39;
  localparam [8:0]  LENGTH_RESET   = 9'h100;

  reg         reset_q;

  reg         write_ready;
  reg         write_response;
  reg  [1:0]  write_result;
  reg         read_ready;
  reg         read_response;
  reg  [1:0]  read_result;
  reg  [31:0] read_value;

  reg  [15:0] scale_q;
  reg  [8:0]  length_q;
  reg  [3:0]  clear_q;
  reg  [3:0]  flags;

  reg  [31:0] read_word;

  wire        write_clk;
  wire        read_clk;

  always @(posedge axi_clk) begin
    reset_q <= rst;
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  wire write_fire   = write_ready & s_axi_awvalid & s_axi_wvalid;
  wire write_scale  = s_axi_awaddr == ADDRESS_SCALE;
  wire write_length = s_axi_awaddr == ADDRESS_LENGTH;
  wire write_flags  = s_axi_awaddr == ADDRESS_STATUS;
  wire write_mapped = write_scale | write_length | write_flags;

  always @(posedge axi_clk) begin
    if (reset_q) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
      write_result   <= RESP_OKAY;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_response;
      if (write_fire) begin
        write_response <= 1'b1;
        write_result   <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // register file
  clock_gate u_write_gate (
    .clk         (axi_clk),
    .enable      (write_fire | reset_q),
    .test_enable (test_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    if (reset_q) begin
      scale_q  <= SCALE_RESET;
      length_q <= LENGTH_RESET;
    end else begin
      if (write_scale & s_axi_wstrb[0]) begin
        scale_q[7:0] <= s_axi_wdata[7:0];
      end
      if (write_scale & s_axi_wstrb[1]) begin
        scale_q[15:8] <= s_axi_wdata[15:8];
      end
      if (write_length & s_axi_wstrb[0]) begin
        length_q[7:0] <= s_axi_wdata[7:0];
      end
      if (write_length & s_axi_wstrb[1]) begin
        length_q[8] <= s_axi_wdata[8];
      end
    end
  end

  // status clear strobe
  always @(posedge axi_clk) begin
    if (reset_q) begin
      clear_q <= 4'b0;
    end else if (write_fire & write_flags & s_axi_wstrb[0]) begin
      clear_q <= s_axi_wdata[3:0];
    end else begin
      clear_q <= 4'b0;
    end
  end

  // ==========================================================================
  // Status flags (clk domain)
  // ==========================================================================

  // The clear strobe spans two core cycles. It is applied only in the cycle
  // with axi_phase high, which ends with the axi_clk edge that drops it.
  wire [3:0] clear_now = clear_q & {4{axi_phase}};
  wire [3:0] set_now   = {set_pattern_error, set_saturated, set_nan, set_index_range};

  always @(posedge clk) begin
    if (reset_q) begin
      flags <= 4'b0;
    end else begin
      flags <= (flags & ~clear_now) | set_now;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  wire read_fire   = read_ready & s_axi_arvalid;
  wire read_scale  = s_axi_araddr == ADDRESS_SCALE;
  wire read_length = s_axi_araddr == ADDRESS_LENGTH;
  wire read_flags  = s_axi_araddr == ADDRESS_STATUS;
  wire read_mapped = read_scale | read_length | read_flags;

  always @(*) begin
    case (s_axi_araddr)
      ADDRESS_SCALE:  read_word = {16'b0, scale_q};
      ADDRESS_LENGTH: read_word = {23'b0, length_q};
      ADDRESS_STATUS: read_word = {28'b0, flags};
      default:        read_word = 32'b0;
    endcase
  end

  always @(posedge axi_clk) begin
    if (reset_q) begin
      read_ready    <= 1'b0;
      read_response <= 1'b0;
      read_result   <= RESP_OKAY;
    end else begin
      read_ready <= s_axi_arvalid & ~read_ready & ~read_response;
      if (read_fire) begin
        read_response <= 1'b1;
        read_result   <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // read data
  clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_fire | reset_q),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_value <= read_word;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_bvalid  = write_response;
  assign s_axi_bresp   = write_result;
  assign s_axi_arready = read_ready;
  assign s_axi_rvalid  = read_response;
  assign s_axi_rresp   = read_result;
  assign s_axi_rdata   = read_value;

  assign scale  = scale_q;
  assign length = length_q;

endmodule
