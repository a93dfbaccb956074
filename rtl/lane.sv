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
  output logic             saturated,
  output logic             valid_out
);

  localparam int TAPS = 8;
  localparam int SUM = 29;
  localparam int WEIGHT_SUM = 13;
  localparam int TAP_PRODUCT = 26;
  localparam int PRODUCT = 46;
  // tap numbers, three bits each, first tap in the low bits
  localparam logic [11:0] INNER_TAP = {3'd6, 3'd5, 3'd2, 3'd1};
  localparam logic [11:0] OUTER_TAP = {3'd7, 3'd4, 3'd3, 3'd0};

  logic valid_8;
  logic valid_9;
  logic valid_10;
  logic valid_11;
  logic valid_12;
  logic valid_13;
  logic valid_14;
  logic valid_15;
  logic valid_16;

  logic [TAPS-1:0][15:0] sample_in;
  logic [TAPS-1:0][9:0] weight_in;
  logic [TAPS-1:0] use_in;

  logic lane_clk_8;
  logic [TAPS-1:0] use_8;
  logic [TAPS-1:0][9:0] weight_8;

  logic [TAPS-1:0][WEIGHT_SUM-1:0] weight_rows;
  logic [WEIGHT_SUM-1:0] weight_sum;
  logic [WEIGHT_SUM-1:0] weight_carry;

  logic lane_clk_9;
  logic [TAPS-1:0] use_9;
  logic [TAPS-1:0][TAP_PRODUCT-1:0] product_sum_9;
  logic [TAPS-1:0][TAP_PRODUCT-1:0] product_carry_9;
  logic [WEIGHT_SUM-1:0] weight_sum_9;
  logic [WEIGHT_SUM-1:0] weight_carry_9;

  logic [3:0] used_taps;
  logic [TAPS:0][SUM-1:0] inner_rows;
  logic [SUM-1:0] inner_sum;
  logic [SUM-1:0] inner_carry;
  logic [TAPS-1:0][SUM-1:0] outer_rows;
  logic [SUM-1:0] outer_sum;
  logic [SUM-1:0] outer_carry;
  logic [3:0][SUM-1:0] tree_rows;
  logic [SUM-1:0] tree_sum;
  logic [SUM-1:0] tree_carry;

  logic lane_clk_10;
  logic [SUM-1:0] tree_sum_10;
  logic [SUM-1:0] tree_carry_10;
  logic [WEIGHT_SUM-1:0] weight_total_10;

  logic [3:0] leading_one;

  logic lane_clk_11;
  logic signed [SUM-1:0] accumulator_11;
  logic [3:0] scale_shift_11;

  logic lane_clk_12;
  logic signed [SUM-1:0] scaled_12;

  logic lane_clk_13;
  logic signed [SUM-1:0] scaled_13;

  logic [31:0] reciprocal_sum_13;
  logic [31:0] reciprocal_carry_13;
  logic [31:0] reciprocal_13;

  logic lane_clk_14;
  logic signed [SUM-1:0] scaled_14;
  logic [16:0] mantissa_14;

  logic [17:0][PRODUCT-1:0] normalize_rows;
  logic [PRODUCT-1:0] normalize_sum;
  logic [PRODUCT-1:0] normalize_carry;

  logic lane_clk_15;
  logic [PRODUCT-1:0] normalize_sum_15;
  logic [PRODUCT-1:0] normalize_carry_15;

  logic round_carry;
  logic [17:0] quotient_low;
  logic [17:0] quotient_high;

  logic lane_clk_16;
  logic signed [17:0] quotient_16;

  logic lane_clk_17;

  // valid chain, stage 13 comes from the reciprocal
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_8   <= 1'b0;
      valid_9   <= 1'b0;
      valid_10  <= 1'b0;
      valid_11  <= 1'b0;
      valid_12  <= 1'b0;
      valid_14  <= 1'b0;
      valid_15  <= 1'b0;
      valid_16  <= 1'b0;
      valid_out <= 1'b0;
    end else if (!stall) begin
      valid_8   <= valid_in;
      valid_9   <= valid_8;
      valid_10  <= valid_9;
      valid_11  <= valid_10;
      valid_12  <= valid_11;
      valid_14  <= valid_13;
      valid_15  <= valid_14;
      valid_16  <= valid_15;
      valid_out <= valid_16;
    end
  end

  // taps 0 to 3 direct, 4 to 7 conjugate
  assign sample_in = {sample_conjugate, sample_direct};
  assign weight_in = {weight_conjugate, weight_direct};
  assign use_in = {use_conjugate, use_direct};

  clock_gate u_lane_gate_8 (
    .clk        (clk),
    .enable     (valid_in && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_8)
  );

  always_ff @(posedge lane_clk_8) begin
    use_8 <= use_in;
  end

  // stages 8 and 9, one gated group per tap so that a masked tap holds
  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    logic operand_clk;
    logic product_clk;
    logic signed [15:0] sample_8;
    logic [9:0] weight_tap_8;
    logic [9:0][TAP_PRODUCT-1:0] rows;
    logic [TAP_PRODUCT-1:0] sum;
    logic [TAP_PRODUCT-1:0] carry;
    logic [TAP_PRODUCT-1:0] sum_9;
    logic [TAP_PRODUCT-1:0] carry_9;

    clock_gate u_operand_gate (
      .clk        (clk),
      .enable     (valid_in && !stall && use_in[i]),
      .test_enable(scan_en),
      .gated_clk  (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      sample_8     <= sample_in[i];
      weight_tap_8 <= weight_in[i];
    end

    assign weight_8[i] = weight_tap_8;

    // product as a sum and carry pair
    // Every row carries 2^15 to stay positive, so the pair is the product plus 1023 * 2^15.
    always_comb begin
      for (int k = 0; k < 10; k++) begin
        rows[k] = TAP_PRODUCT'(weight_tap_8[k] ? {~sample_8[15], sample_8[14:0]} : 16'h8000) << k;
      end
    end

    carry_save_adder #(
      .ROWS (10),
      .WIDTH(TAP_PRODUCT)
    ) u_product (
      .rows (rows),
      .sum  (sum),
      .carry(carry)
    );

    clock_gate u_product_gate (
      .clk        (clk),
      .enable     (valid_8 && !stall && use_8[i]),
      .test_enable(scan_en),
      .gated_clk  (product_clk)
    );

    always_ff @(posedge product_clk) begin
      sum_9   <= sum;
      carry_9 <= carry;
    end

    assign product_sum_9[i]   = sum_9;
    assign product_carry_9[i] = carry_9;
  end

  // stage 9, masked weight sum as a sum and carry pair
  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      weight_rows[i] = use_8[i] ? WEIGHT_SUM'(weight_8[i]) : '0;
    end
  end

  carry_save_adder #(
    .ROWS (TAPS),
    .WIDTH(WEIGHT_SUM)
  ) u_weight_sum (
    .rows (weight_rows),
    .sum  (weight_sum),
    .carry(weight_carry)
  );

  clock_gate u_lane_gate_9 (
    .clk        (clk),
    .enable     (valid_8 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_9)
  );

  always_ff @(posedge lane_clk_9) begin
    use_9          <= use_8;
    weight_sum_9   <= weight_sum;
    weight_carry_9 <= weight_carry;
  end

  // stage 10, adder tree over the products that pass their use bit, weight sum
  // Inner and outer taps get separate trees, joined by a last compressor, so that the outer
  // tree stands still in partial load. The depth is that of one tree over all 17 rows.
  // The offset row takes off the offset of the products that pass.
  always_comb begin
    used_taps = '0;
    for (int i = 0; i < TAPS; i++) begin
      used_taps = used_taps + 4'(use_9[i]);
    end
    for (int k = 0; k < TAPS / 2; k++) begin
      inner_rows[2*k]     = SUM'(product_sum_9[INNER_TAP[3*k +: 3]] & {TAP_PRODUCT{use_9[INNER_TAP[3*k +: 3]]}});
      inner_rows[2*k + 1] = SUM'(product_carry_9[INNER_TAP[3*k +: 3]] & {TAP_PRODUCT{use_9[INNER_TAP[3*k +: 3]]}});
      outer_rows[2*k]     = SUM'(product_sum_9[OUTER_TAP[3*k +: 3]] & {TAP_PRODUCT{use_9[OUTER_TAP[3*k +: 3]]}});
      outer_rows[2*k + 1] = SUM'(product_carry_9[OUTER_TAP[3*k +: 3]] & {TAP_PRODUCT{use_9[OUTER_TAP[3*k +: 3]]}});
    end
    inner_rows[TAPS] = SUM'(-(32'(used_taps) * (32'd1023 << 15)));
  end

  carry_save_adder #(
    .ROWS (TAPS + 1),
    .WIDTH(SUM)
  ) u_inner_tree (
    .rows (inner_rows),
    .sum  (inner_sum),
    .carry(inner_carry)
  );

  carry_save_adder #(
    .ROWS (TAPS),
    .WIDTH(SUM)
  ) u_outer_tree (
    .rows (outer_rows),
    .sum  (outer_sum),
    .carry(outer_carry)
  );

  assign tree_rows = {outer_carry, outer_sum, inner_carry, inner_sum};

  carry_save_adder #(
    .ROWS (4),
    .WIDTH(SUM)
  ) u_tree (
    .rows (tree_rows),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  clock_gate u_lane_gate_10 (
    .clk        (clk),
    .enable     (valid_9 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_10)
  );

  always_ff @(posedge lane_clk_10) begin
    tree_sum_10     <= tree_sum;
    tree_carry_10   <= tree_carry;
    weight_total_10 <= weight_sum_9 + weight_carry_9;
  end

  // stages 11 to 13, reciprocal of the weight sum, added up in stage 14
  reciprocal #(
    .LATENCY(3)
  ) u_reciprocal (
    .clk             (clk),
    .rst             (rst),
    .stall           (stall),
    .scan_en         (scan_en),
    .valid_in        (valid_10),
    .value           (weight_total_10),
    .polynomial_sum  (reciprocal_sum_13),
    .polynomial_carry(reciprocal_carry_13),
    .shift           (),
    .valid_out       (valid_13)
  );

  // stage 11, accumulator and its normalize shift
  // The sum is shifted left by 12 - e before the normalize multiply, so that the rounding
  // point is bit 28 whatever e is. The shifted sum stays below 2^28 in magnitude, because
  // the accumulator is at most 32768 times the weight sum.
  always_comb begin
    leading_one = 4'd0;
    for (int i = 0; i < WEIGHT_SUM; i++) begin
      if (weight_total_10[i]) begin
        leading_one = 4'(i);
      end
    end
  end

  clock_gate u_lane_gate_11 (
    .clk        (clk),
    .enable     (valid_10 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_11)
  );

  always_ff @(posedge lane_clk_11) begin
    accumulator_11 <= tree_sum_10 + tree_carry_10;
    scale_shift_11 <= 4'd12 - leading_one;
  end

  // stages 12 to 14, shifted sum waits for the reciprocal
  clock_gate u_lane_gate_12 (
    .clk        (clk),
    .enable     (valid_11 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_12)
  );

  always_ff @(posedge lane_clk_12) begin
    scaled_12 <= accumulator_11 <<< scale_shift_11;
  end

  clock_gate u_lane_gate_13 (
    .clk        (clk),
    .enable     (valid_12 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_13)
  );

  always_ff @(posedge lane_clk_13) begin
    scaled_13 <= scaled_12;
  end

  clock_gate u_lane_gate_14 (
    .clk        (clk),
    .enable     (valid_13 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_14)
  );

  assign reciprocal_13 = reciprocal_sum_13 + reciprocal_carry_13;

  always_ff @(posedge lane_clk_14) begin
    scaled_14   <= scaled_13;
    mantissa_14 <= reciprocal_13[27:11];
  end

  // stage 15, normalize product with the rounding term as a sum and carry pair
  // Every row carries 2^28 to stay positive, 2^28 * (2^17 - 1) in all, which the last row
  // takes off modulo 2^46. Ties go away from zero, so a negative product adds half an LSB
  // less one and the arithmetic shift then rounds both signs alike.
  always_comb begin
    for (int k = 0; k < 17; k++) begin
      normalize_rows[k] = PRODUCT'(mantissa_14[k] ? {~scaled_14[SUM-1], scaled_14[SUM-2:0]} : {1'b1, 28'd0}) << k;
    end
    normalize_rows[17] = (PRODUCT'(1) << 45) + (PRODUCT'(3) << 27) - PRODUCT'(scaled_14[SUM-1]);
  end

  carry_save_adder #(
    .ROWS (18),
    .WIDTH(PRODUCT)
  ) u_normalize (
    .rows (normalize_rows),
    .sum  (normalize_sum),
    .carry(normalize_carry)
  );

  clock_gate u_lane_gate_15 (
    .clk        (clk),
    .enable     (valid_14 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_15)
  );

  always_ff @(posedge lane_clk_15) begin
    normalize_sum_15   <= normalize_sum;
    normalize_carry_15 <= normalize_carry;
  end

  // stage 16, quotient as bits 45:28 of the pair, upper half selected by the lower carry
  assign round_carry   = (29'(normalize_sum_15[27:0]) + 29'(normalize_carry_15[27:0])) >= 29'h1000_0000;
  assign quotient_low  = normalize_sum_15[PRODUCT-1:28] + normalize_carry_15[PRODUCT-1:28];
  assign quotient_high = normalize_sum_15[PRODUCT-1:28] + normalize_carry_15[PRODUCT-1:28] + 18'd1;

  clock_gate u_lane_gate_16 (
    .clk        (clk),
    .enable     (valid_15 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_16)
  );

  always_ff @(posedge lane_clk_16) begin
    quotient_16 <= round_carry ? quotient_high : quotient_low;
  end

  // stage 17, saturate
  clock_gate u_lane_gate_17 (
    .clk        (clk),
    .enable     (valid_16 && !stall),
    .test_enable(scan_en),
    .gated_clk  (lane_clk_17)
  );

  always_ff @(posedge lane_clk_17) begin
    if (quotient_16 > 18'sd32767) begin
      result <= 16'h7fff;
    end else if (quotient_16 < -18'sd32768) begin
      result <= 16'h8000;
    end else begin
      result <= quotient_16[15:0];
    end
  end

  // clamp flag
  assign saturated = valid_16 && !stall && (quotient_16 > 18'sd32767 || quotient_16 < -18'sd32768);

endmodule
