module reciprocal
  import rebinner_tables_pkg::*;
#(
  parameter int LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [12:0] value,
  output logic [31:0] polynomial_sum,
  output logic [31:0] polynomial_carry,
  output logic [3:0]  shift,
  output logic        valid_out
);

  if (LATENCY != 3) begin : g_latency_check
    $error("reciprocal is built with LATENCY 3 only");
  end

  localparam int SQUARE = 26;
  localparam int TOTAL = 32;

  logic valid_1;
  logic valid_2;

  logic [3:0] leading_one;
  logic [11:0] fraction;
  logic [4:0] segment;
  logic [3:0] square_segment;

  logic lookup_clk;
  logic [3:0] shift_1;
  logic [6:0] offset_1;
  logic signed [11:0] square_coefficient_1;
  logic signed [17:0] linear_coefficient_1;
  logic signed [21:0] constant_1;

  logic square_clk;
  logic [8:0][SQUARE-1:0] inner_rows;
  logic [SQUARE-1:0] inner_sum;
  logic [SQUARE-1:0] inner_carry;
  logic [3:0] shift_2;
  logic [6:0] offset_2;
  logic [SQUARE-1:0] inner_sum_2;
  logic [SQUARE-1:0] inner_carry_2;
  logic signed [21:0] constant_2;

  logic sum_clk;
  logic inner_round;
  logic [17:0][TOTAL-1:0] total_rows;
  logic [TOTAL-1:0] total_sum;
  logic [TOTAL-1:0] total_carry;

  // valid chain
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_out <= 1'b0;
    end else if (!stall) begin
      valid_1   <= valid_in;
      valid_2   <= valid_1;
      valid_out <= valid_2;
    end
  end

  // leading one, normalize, coefficient lookup
  // The leading one is found as a one-hot word, which selects the shift amount and the
  // normalized fraction directly instead of through a priority chain and a shifter.
  always_comb begin
    leading_one = 4'd0;
    fraction = 12'd0;
    for (int i = 0; i < 13; i++) begin
      if (value[i] && (value >> (i + 1)) == 13'd0) begin
        leading_one = leading_one | 4'(i);
        fraction = fraction | 12'(value << (12 - i));
      end
    end
  end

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
    offset_1             <= fraction[6:0];
    square_coefficient_1 <= recip_c2(square_segment);
    linear_coefficient_1 <= recip_c1(segment);
    constant_1           <= recip_c0(segment);
  end

  // c1 + p2 with p2 = floor(c2 * t / 128), as a sum and carry pair
  // Each c2 row carries 2048 and the c1 row 2^17 to keep every row positive, and a constant row
  // makes the offset up to 128 * 2^18. The pair is then c2 * t + 128 * (c1 + 2^18), and its
  // upper part plus the carry of the lower seven bits is exactly c1 + p2 + 2^18.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      inner_rows[k] = SQUARE'(offset_1[k] ? {~square_coefficient_1[11], square_coefficient_1[10:0]} : 12'h800) << k;
    end
    inner_rows[7] = SQUARE'({~linear_coefficient_1[17], linear_coefficient_1[16:0]}) << 7;
    inner_rows[8] = SQUARE'(128 * (262144 - 131072 - 2032));
  end

  carry_save_adder #(
    .ROWS (9),
    .WIDTH(SQUARE)
  ) u_inner (
    .rows (inner_rows),
    .sum  (inner_sum),
    .carry(inner_carry)
  );

  clock_gate u_square_gate (
    .clk        (clk),
    .enable     (valid_1 && !stall),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge square_clk) begin
    shift_2       <= shift_1;
    offset_2      <= offset_1;
    inner_sum_2   <= inner_sum;
    inner_carry_2 <= inner_carry;
    constant_2    <= constant_1;
  end

  // The second Horner step and the final rounding share one sum, because
  // (c0 + (((c1 + p2) * t) >>> 7) + 8) >>> 4 equals ((c1 + p2) * t + 128 * c0 + 1024) >>> 11.
  // The -2^18 * t row is written as 2^31 - 1 - 2^18 * t, so every row is positive (c0 is) and
  // the pair is exactly that sum plus 2^31. R is bits 27:11 of the pair's sum.
  assign inner_round = 8'(inner_sum_2[6:0]) + 8'(inner_carry_2[6:0]) >= 8'd128;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      total_rows[k]     = offset_2[k] ? TOTAL'(inner_sum_2[SQUARE-1:7]) << k : '0;
      total_rows[7 + k] = offset_2[k] ? TOTAL'(inner_carry_2[SQUARE-1:7]) << k : '0;
    end
    total_rows[14] = inner_round ? TOTAL'(offset_2) : '0;
    total_rows[15] = {1'b0, ~(31'(offset_2) << 18)};
    total_rows[16] = TOTAL'(constant_2) << 7;
    total_rows[17] = TOTAL'(1024 + 1);
  end

  carry_save_adder #(
    .ROWS (18),
    .WIDTH(TOTAL)
  ) u_total (
    .rows (total_rows),
    .sum  (total_sum),
    .carry(total_carry)
  );

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (valid_2 && !stall),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    shift            <= shift_2;
    polynomial_sum   <= total_sum;
    polynomial_carry <= total_carry;
  end

endmodule
