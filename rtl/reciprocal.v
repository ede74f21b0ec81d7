// ----------------------------------------------------------------------------
// reciprocal.v  Seed and Newton step reciprocal of the row sum
// ----------------------------------------------------------------------------

module reciprocal (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_en,
  input  wire        start,
  input  wire [1:0]  start_slot,
  input  wire [23:0] sum,
  output wire        busy,
  output wire        done,
  output wire [1:0]  done_slot,
  output wire [15:0] inverse,
  output wire [7:0]  exponent_base
);

  wire        seed_clk;
  wire        residual_clk;
  wire        partial_clk;

  reg  [3:0]  lead_shift;
  wire [23:0] normal;
  reg  [47:0] seed_entry;

  reg         seed_valid;
  reg  [1:0]  seed_slot;
  reg  [8:0]  seed_low;
  reg  [15:0] seed_value;
  reg  [31:0] seed_complement;
  reg  [7:0]  seed_base;

  wire [31:0] residual;

  reg         residual_valid;
  reg  [1:0]  residual_slot;
  reg  [16:0] residual_d;
  reg  [15:0] residual_seed;
  reg  [7:0]  residual_base;

  reg         partial_valid;
  reg  [1:0]  partial_slot;
  reg  [24:0] partial_low;
  reg  [23:0] partial_high;
  reg  [7:0]  partial_base;

  wire [32:0] newton;

  // ==========================================================================
  // Stage gates
  // ==========================================================================

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (reset | start),
    .test_enable (test_en),
    .gated_clk   (seed_clk)
  );

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (reset | seed_valid),
    .test_enable (test_en),
    .gated_clk   (residual_clk)
  );

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (reset | residual_valid),
    .test_enable (test_en),
    .gated_clk   (partial_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      seed_valid     <= 1'b0;
      residual_valid <= 1'b0;
      partial_valid  <= 1'b0;
    end else begin
      seed_valid     <= start;
      residual_valid <= seed_valid;
      partial_valid  <= residual_valid;
    end
  end

  assign busy = seed_valid | residual_valid | partial_valid;

  // ==========================================================================
  // Normalize and seed
  // ==========================================================================

  // The sum is at least 1.0, so its leading one sits in bits 23 to 15.
  always @(*) begin
    casez (sum[23:15])
      9'b1????????: lead_shift = 4'd0;
      9'b01???????: lead_shift = 4'd1;
      9'b001??????: lead_shift = 4'd2;
      9'b0001?????: lead_shift = 4'd3;
      9'b00001????: lead_shift = 4'd4;
      9'b000001???: lead_shift = 4'd5;
      9'b0000001??: lead_shift = 4'd6;
      9'b00000001?: lead_shift = 4'd7;
      9'b00000000?: lead_shift = 4'd8;
    endcase
  end

  assign normal = sum << lead_shift;

  // X is split as 2^15 + 2^9 j + low, with j the seed index. Entry j holds
  // R[j] and 2^32 - (2^15 + 2^9 j) * R[j], so 2^32 - X * R[j] needs only
  // the 9-bit product low * R[j].
  always @(*) begin
    case (normal[22:17])
      6'd0  : seed_entry = {16'd65028, 32'd2164129792};
      6'd1  : seed_entry = {16'd64035, 32'd2163882496};
      6'd2  : seed_entry = {16'd63072, 32'd2163638272};
      6'd3  : seed_entry = {16'd62138, 32'd2163385344};
      6'd4  : seed_entry = {16'd61231, 32'd2163148800};
      6'd5  : seed_entry = {16'd60350, 32'd2162922496};
      6'd6  : seed_entry = {16'd59494, 32'd2162702336};
      6'd7  : seed_entry = {16'd58662, 32'd2162486272};
      6'd8  : seed_entry = {16'd57852, 32'd2162311168};
      6'd9  : seed_entry = {16'd57065, 32'd2162105856};
      6'd10 : seed_entry = {16'd56299, 32'd2161910784};
      6'd11 : seed_entry = {16'd55554, 32'd2161693696};
      6'd12 : seed_entry = {16'd54828, 32'd2161500160};
      6'd13 : seed_entry = {16'd54120, 32'd2161340416};
      6'd14 : seed_entry = {16'd53431, 32'd2161146880};
      6'd15 : seed_entry = {16'd52759, 32'd2160971264};
      6'd16 : seed_entry = {16'd52103, 32'd2160828416};
      6'd17 : seed_entry = {16'd51464, 32'd2160652288};
      6'd18 : seed_entry = {16'd50840, 32'd2160500736};
      6'd19 : seed_entry = {16'd50231, 32'd2160350720};
      6'd20 : seed_entry = {16'd49637, 32'd2160179200};
      6'd21 : seed_entry = {16'd49056, 32'd2160050176};
      6'd22 : seed_entry = {16'd48489, 32'd2159899648};
      6'd23 : seed_entry = {16'd47935, 32'd2159750656};
      6'd24 : seed_entry = {16'd47393, 32'd2159628288};
      6'd25 : seed_entry = {16'd46864, 32'd2159468544};
      6'd26 : seed_entry = {16'd46346, 32'd2159343616};
      6'd27 : seed_entry = {16'd45839, 32'd2159236608};
      6'd28 : seed_entry = {16'd45344, 32'd2159083520};
      6'd29 : seed_entry = {16'd44859, 32'd2158961152};
      6'd30 : seed_entry = {16'd44384, 32'd2158854144};
      6'd31 : seed_entry = {16'd43919, 32'd2158747136};
      6'd32 : seed_entry = {16'd43464, 32'd2158624768};
      6'd33 : seed_entry = {16'd43019, 32'd2158471680};
      6'd34 : seed_entry = {16'd42582, 32'd2158372864};
      6'd35 : seed_entry = {16'd42154, 32'd2158265344};
      6'd36 : seed_entry = {16'd41734, 32'd2158186496};
      6'd37 : seed_entry = {16'd41323, 32'd2158072320};
      6'd38 : seed_entry = {16'd40920, 32'd2157961216};
      6'd39 : seed_entry = {16'd40525, 32'd2157840896};
      6'd40 : seed_entry = {16'd40137, 32'd2157752320};
      6'd41 : seed_entry = {16'd39756, 32'd2157684736};
      6'd42 : seed_entry = {16'd39383, 32'd2157573120};
      6'd43 : seed_entry = {16'd39017, 32'd2157459968};
      6'd44 : seed_entry = {16'd38657, 32'd2157389824};
      6'd45 : seed_entry = {16'd38304, 32'd2157297664};
      6'd46 : seed_entry = {16'd37958, 32'd2157172736};
      6'd47 : seed_entry = {16'd37617, 32'd2157117952};
      6'd48 : seed_entry = {16'd37283, 32'd2157010944};
      6'd49 : seed_entry = {16'd36954, 32'd2156956672};
      6'd50 : seed_entry = {16'd36631, 32'd2156889088};
      6'd51 : seed_entry = {16'd36314, 32'd2156798976};
      6'd52 : seed_entry = {16'd36003, 32'd2156677120};
      6'd53 : seed_entry = {16'd35696, 32'd2156634112};
      6'd54 : seed_entry = {16'd35395, 32'd2156542976};
      6'd55 : seed_entry = {16'd35099, 32'd2156455424};
      6'd56 : seed_entry = {16'd34808, 32'd2156363776};
      6'd57 : seed_entry = {16'd34521, 32'd2156322304};
      6'd58 : seed_entry = {16'd34239, 32'd2156262400};
      6'd59 : seed_entry = {16'd33962, 32'd2156176384};
      6'd60 : seed_entry = {16'd33689, 32'd2156120064};
      6'd61 : seed_entry = {16'd33421, 32'd2156023296};
      6'd62 : seed_entry = {16'd33157, 32'd2155942912};
      6'd63 : seed_entry = {16'd32897, 32'd2155872768};
    endcase
  end

  // The exponent base is 140 - L, the BF16 exponent of a product whose
  // leading one is at bit 29.
  always @(posedge seed_clk) begin
    seed_slot       <= start_slot;
    seed_low        <= normal[16:8];
    seed_value      <= seed_entry[47:32];
    seed_complement <= seed_entry[31:0];
    seed_base       <= 8'd117 + {4'd0, lead_shift};
  end

  // ==========================================================================
  // Newton step
  // ==========================================================================

  // 2^32 - P lies between 1 and 2^32 - 2^30, so D is its bits 31 to 15
  assign residual = seed_complement - seed_low * seed_value;

  always @(posedge residual_clk) begin
    residual_slot <= seed_slot;
    residual_d    <= residual[31:15];
    residual_seed <= seed_value;
    residual_base <= seed_base;
  end

  // The 16 x 17 product is split at bit 9 of D over two stages.
  always @(posedge partial_clk) begin
    partial_slot <= residual_slot;
    partial_low  <= residual_seed * residual_d[8:0];
    partial_high <= residual_seed * residual_d[16:9];
    partial_base <= residual_base;
  end

  // Y1 never exceeds 65532 for any normalized sum, so bit 32 of the
  // product is always zero and the result is kept in 16 bits.
  assign newton = {8'd0, partial_low} + {partial_high, 9'd0};

  assign done          = partial_valid;
  assign done_slot     = partial_slot;
  assign inverse       = newton[31:16];
  assign exponent_base = partial_base;

endmodule
