module lane (
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [3:0][15:0] sample_direct,
  input  logic [3:0][15:0] sample_conjugate,
  input  logic [3:0][9:0]  weight_direct,
  input  logic [3:0][9:0]  weight_conjugate,
  input  logic [3:0]       use_direct,
  input  logic [3:0]       use_conjugate,
  output logic [15:0]      result,
  output logic             valid_out
);

  localparam int TAPS = 8;

  logic valid_8;
  logic valid_9;
  logic valid_10;
  logic valid_11;
  logic valid_12;
  logic valid_13;
  logic valid_14;

  logic [TAPS-1:0][15:0] sample_in;
  logic [TAPS-1:0][9:0] weight_in;
  logic [TAPS-1:0] use_in;
  logic [12:0] weight_sum;

  logic lane_clk_8;
  logic [TAPS-1:0] use_8;
  logic [12:0] weight_sum_8;

  logic lane_clk_9;
  logic [TAPS-1:0] use_9;

  logic lane_clk_10;
  logic [TAPS-1:0] use_10;
  logic [TAPS-1:0][25:0] product_10;

  logic signed [25:0] masked_product [TAPS];
  logic signed [27:0] direct_sum;
  logic signed [27:0] conjugate_sum;

  logic lane_clk_11;
  logic signed [27:0] direct_sum_11;
  logic signed [27:0] conjugate_sum_11;

  logic lane_clk_12;
  logic signed [28:0] accumulator_12;
  logic [16:0] mantissa_12;
  logic [3:0] shift_12;

  logic lane_clk_13;
  logic negative_13;
  logic [3:0] shift_13;
  logic signed [33:0] slice_low_13;
  logic signed [32:0] slice_middle_13;
  logic signed [32:0] slice_high_13;
  logic signed [32:0] slice_top_13;

  logic signed [45:0] rounding;

  logic lane_clk_14;
  logic [3:0] shift_14;
  logic signed [45:0] normalized_14;

  logic signed [45:0] quotient;

  logic lane_clk_15;

  // valid chain, stage 12 comes from the reciprocal
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_8   <= 1'b0;
      valid_9   <= 1'b0;
      valid_10  <= 1'b0;
      valid_11  <= 1'b0;
      valid_13  <= 1'b0;
      valid_14  <= 1'b0;
      valid_out <= 1'b0;
    end else if (!stall) begin
      valid_8   <= valid_in;
      valid_9   <= valid_8;
      valid_10  <= valid_9;
      valid_11  <= valid_10;
      valid_13  <= valid_12;
      valid_14  <= valid_13;
      valid_out <= valid_14;
    end
  end

  // taps 0 to 3 direct, 4 to 7 conjugate
  assign sample_in = {sample_conjugate, sample_direct};
  assign weight_in = {weight_conjugate, weight_direct};
  assign use_in = {use_conjugate, use_direct};

  // masked weight sum
  always_comb begin
    weight_sum = '0;
    for (int i = 0; i < TAPS; i++) begin
      weight_sum = weight_sum + (use_in[i] ? 13'(weight_in[i]) : 13'd0);
    end
  end

  clock_gate u_lane_gate_8 (
    .clk        (clk),
    .enable     (valid_in && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_8)
  );

  always_ff @(posedge lane_clk_8) begin
    use_8        <= use_in;
    weight_sum_8 <= weight_sum;
  end

  clock_gate u_lane_gate_9 (
    .clk        (clk),
    .enable     (valid_8 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_9)
  );

  always_ff @(posedge lane_clk_9) begin
    use_9 <= use_8;
  end

  clock_gate u_lane_gate_10 (
    .clk        (clk),
    .enable     (valid_9 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_10)
  );

  always_ff @(posedge lane_clk_10) begin
    use_10 <= use_9;
  end

  // stages 8 to 10, one gated group per tap so that a masked tap holds
  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    logic operand_clk;
    logic partial_clk;
    logic product_clk;
    logic signed [15:0] sample_8;
    logic [9:0] weight_8;
    logic signed [20:0] partial_low_9;
    logic signed [20:0] partial_high_9;
    logic signed [25:0] product_tap_10;

    clock_gate u_operand_gate (
      .clk        (clk),
      .enable     (valid_in && !stall && use_in[i]),
      .test_enable(scan_en),
      .gated_clk  (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      sample_8 <= sample_in[i];
      weight_8 <= weight_in[i];
    end

    clock_gate u_partial_gate (
      .clk        (clk),
      .enable     (valid_8 && !stall && use_8[i]),
      .test_enable(scan_en),
      .gated_clk  (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      partial_low_9  <= sample_8 * $signed({1'b0, weight_8[4:0]});
      partial_high_9 <= sample_8 * $signed({1'b0, weight_8[9:5]});
    end

    clock_gate u_product_gate (
      .clk        (clk),
      .enable     (valid_9 && !stall && use_9[i]),
      .test_enable(scan_en),
      .gated_clk  (product_clk)
    );

    always_ff @(posedge product_clk) begin
      product_tap_10 <= (26'(partial_high_9) <<< 5) + 26'(partial_low_9);
    end

    assign product_10[i] = product_tap_10;
  end

  // stages 11 and 12, adder tree over the products that pass their use bit
  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      masked_product[i] = $signed(product_10[i] & {26{use_10[i]}});
    end
  end

  always_comb begin
    direct_sum = '0;
    conjugate_sum = '0;
    for (int i = 0; i < 4; i++) begin
      direct_sum = direct_sum + 28'(masked_product[i]);
      conjugate_sum = conjugate_sum + 28'(masked_product[4+i]);
    end
  end

  clock_gate u_lane_gate_11 (
    .clk        (clk),
    .enable     (valid_10 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_11)
  );

  always_ff @(posedge lane_clk_11) begin
    direct_sum_11    <= direct_sum;
    conjugate_sum_11 <= conjugate_sum;
  end

  // stages 9 to 12, reciprocal of the weight sum
  reciprocal #(
    .LATENCY(4)
  ) u_reciprocal (
    .clk      (clk),
    .rst      (rst),
    .stall    (stall),
    .scan_en  (scan_en),
    .valid_in (valid_8),
    .value    (weight_sum_8),
    .mantissa (mantissa_12),
    .shift    (shift_12),
    .valid_out(valid_12)
  );

  clock_gate u_lane_gate_12 (
    .clk        (clk),
    .enable     (valid_11 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_12)
  );

  always_ff @(posedge lane_clk_12) begin
    accumulator_12 <= direct_sum_11 + conjugate_sum_11;
  end

  // stage 13, normalize partial products over four slices of the mantissa
  clock_gate u_lane_gate_13 (
    .clk        (clk),
    .enable     (valid_12 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_13)
  );

  always_ff @(posedge lane_clk_13) begin
    negative_13     <= accumulator_12 < 0;
    shift_13        <= shift_12;
    slice_low_13    <= accumulator_12 * $signed({1'b0, mantissa_12[4:0]});
    slice_middle_13 <= accumulator_12 * $signed({1'b0, mantissa_12[8:5]});
    slice_high_13   <= accumulator_12 * $signed({1'b0, mantissa_12[12:9]});
    slice_top_13    <= accumulator_12 * $signed({1'b0, mantissa_12[16:13]});
  end

  // stage 14, slice sum with the rounding term
  // Ties go away from zero, so a negative product adds half an LSB less one and the
  // arithmetic shift in stage 15 then rounds both signs alike.
  assign rounding = (46'sd1 <<< (15 + shift_13)) - 46'(negative_13);

  clock_gate u_lane_gate_14 (
    .clk        (clk),
    .enable     (valid_13 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_14)
  );

  always_ff @(posedge lane_clk_14) begin
    shift_14      <= shift_13;
    normalized_14 <= 46'(slice_low_13) + (46'(slice_middle_13) <<< 5) + (46'(slice_high_13) <<< 9) + (46'(slice_top_13) <<< 13) + rounding;
  end

  // stage 15, shift, saturate
  assign quotient = normalized_14 >>> (16 + shift_14);

  clock_gate u_lane_gate_15 (
    .clk        (clk),
    .enable     (valid_14 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_15)
  );

  always_ff @(posedge lane_clk_15) begin
    if (quotient > 46'sd32767) begin
      result <= 16'h7fff;
    end else if (quotient < -46'sd32768) begin
      result <= 16'h8000;
    end else begin
      result <= quotient[15:0];
    end
  end

endmodule
