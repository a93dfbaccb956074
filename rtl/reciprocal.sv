module reciprocal
  import rebinner_tables_pkg::*;
#(
  parameter int LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [12:0] value,
  output logic [16:0] mantissa,
  output logic [3:0]  shift,
  output logic        valid_out
);

  if (LATENCY != 4) begin : g_latency_check
    $error("reciprocal is built with LATENCY 4 only");
  end

  logic valid_1;
  logic valid_2;
  logic valid_3;

  logic [3:0] leading_one;
  logic [11:0] fraction;
  logic [4:0] segment;
  logic [3:0] square_segment;

  logic lookup_clk;
  logic [3:0] shift_1;
  logic [4:0] segment_1;
  logic [6:0] offset_1;
  logic signed [11:0] square_coefficient_1;
  logic signed [17:0] linear_coefficient_1;

  logic square_clk;
  logic signed [18:0] square_product;
  logic [3:0] shift_2;
  logic [4:0] segment_2;
  logic [6:0] offset_2;
  logic signed [11:0] quadratic_2;
  logic signed [24:0] linear_2;

  logic sum_clk;
  logic [3:0] shift_3;
  logic signed [18:0] quadratic_3;
  logic signed [29:0] base_3;

  logic result_clk;
  logic signed [29:0] polynomial;

  // valid chain
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      valid_out <= 1'b0;
    end else if (!stall) begin
      valid_1   <= valid_in;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      valid_out <= valid_3;
    end
  end

  // leading one, normalize, coefficient lookup
  always_comb begin
    leading_one = 4'd0;
    for (int i = 0; i < 13; i++) begin
      if (value[i]) begin
        leading_one = 4'(i);
      end
    end
  end

  assign fraction = 12'(value << (4'd12 - leading_one));
  assign segment = fraction[11:7];
  assign square_segment = fraction[11:8];

  clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (valid_in && !stall),
    .test_enable(scan_en),
    .gated_clk  (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    shift_1              <= leading_one;
    segment_1            <= segment;
    offset_1             <= fraction[6:0];
    square_coefficient_1 <= recip_c2(square_segment);
    linear_coefficient_1 <= recip_c1(segment);
  end

  // quadratic and linear products
  assign square_product = square_coefficient_1 * $signed({1'b0, offset_1});

  clock_gate u_square_gate (
    .clk        (clk),
    .enable     (valid_1 && !stall),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge square_clk) begin
    shift_2     <= shift_1;
    segment_2   <= segment_1;
    offset_2    <= offset_1;
    quadratic_2 <= square_product[18:7];
    linear_2    <= linear_coefficient_1 * $signed({1'b0, offset_1});
  end

  // The second Horner step and the final rounding share one sum, because
  // (c0 + (((c1 + p2) * t) >>> 7) + 8) >>> 4 equals (p2 * t + c1 * t + 128 * c0 + 1024) >>> 11.
  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (valid_2 && !stall),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    shift_3     <= shift_2;
    quadratic_3 <= quadratic_2 * $signed({1'b0, offset_2});
    base_3      <= 30'(linear_2) + (30'(recip_c0(segment_2)) <<< 7) + 30'sd1024;
  end

  assign polynomial = base_3 + 30'(quadratic_3);

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (valid_3 && !stall),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    shift    <= shift_3;
    mantissa <= polynomial[27:11];
  end

endmodule
