module weight_unit
  import rebinner_tables_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            stall,
  input  logic            scan_en,
  input  logic            valid_in,
  input  logic [9:0]      frac_direct,
  input  logic [9:0]      frac_conjugate,
  input  logic [12:0]     kscale,
  input  logic            partial,
  output logic [3:0][9:0] weight_direct,
  output logic [3:0][9:0] weight_conjugate,
  output logic            valid_out
);

  localparam int VIEWS = 2;
  localparam int TAPS = 8;
  localparam int SCALED = 24;
  localparam int SQUARE = 20;
  localparam int TOTAL = 23;

  logic valid_4;
  logic valid_5;
  logic valid_6;

  logic [VIEWS-1:0][9:0] fraction;

  logic scale_clk;
  logic [12:0] kscale_4;
  logic [VIEWS-1:0][SCALED-1:0] scaled_sum_4;
  logic [VIEWS-1:0][SCALED-1:0] scaled_carry_4;

  logic inner_clk_5;
  logic outer_clk_5;
  logic partial_5;

  logic inner_clk_6;
  logic outer_clk_6;
  logic partial_6;

  logic inner_clk_7;
  logic outer_clk_7;

  logic [TAPS-1:0][9:0] weight;

  // valid chain
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4   <= 1'b0;
      valid_5   <= 1'b0;
      valid_6   <= 1'b0;
      valid_out <= 1'b0;
    end else if (!stall) begin
      valid_4   <= valid_in;
      valid_5   <= valid_4;
      valid_6   <= valid_5;
      valid_out <= valid_6;
    end
  end

  // stage 4, fraction times kscale, one product per view
  // Every distance is 1024 or 2048 plus or minus the fraction, so the four taps of a view
  // share f * KSCALE and differ only in the add of stage 5.
  assign fraction = {frac_conjugate, frac_direct};

  clock_gate u_scale_gate (
    .clk        (clk),
    .enable     (valid_in && !stall),
    .test_enable(scan_en),
    .gated_clk  (scale_clk)
  );

  for (genvar v = 0; v < VIEWS; v++) begin : g_view
    logic [9:0][SCALED-1:0] rows;
    logic [SCALED-1:0] sum;
    logic [SCALED-1:0] carry;

    always_comb begin
      for (int k = 0; k < 10; k++) begin
        rows[k] = fraction[v][k] ? SCALED'(kscale) << k : '0;
      end
    end

    carry_save_adder #(
      .ROWS (10),
      .WIDTH(SCALED)
    ) u_scale (
      .rows (rows),
      .sum  (sum),
      .carry(carry)
    );

    always_ff @(posedge scale_clk) begin
      scaled_sum_4[v]   <= sum;
      scaled_carry_4[v] <= carry;
    end
  end

  always_ff @(posedge scale_clk) begin
    kscale_4 <= kscale;
  end

  // stages 5 to 7, one kernel evaluation per tap, outer taps held in partial load
  clock_gate u_inner_gate_5 (
    .clk        (clk),
    .enable     (valid_4 && !stall),
    .test_enable(scan_en),
    .gated_clk  (inner_clk_5)
  );

  clock_gate u_outer_gate_5 (
    .clk        (clk),
    .enable     (valid_4 && !stall && !partial),
    .test_enable(scan_en),
    .gated_clk  (outer_clk_5)
  );

  clock_gate u_inner_gate_6 (
    .clk        (clk),
    .enable     (valid_5 && !stall),
    .test_enable(scan_en),
    .gated_clk  (inner_clk_6)
  );

  clock_gate u_outer_gate_6 (
    .clk        (clk),
    .enable     (valid_5 && !stall && !partial_5),
    .test_enable(scan_en),
    .gated_clk  (outer_clk_6)
  );

  clock_gate u_inner_gate_7 (
    .clk        (clk),
    .enable     (valid_6 && !stall),
    .test_enable(scan_en),
    .gated_clk  (inner_clk_7)
  );

  clock_gate u_outer_gate_7 (
    .clk        (clk),
    .enable     (valid_6 && !stall && !partial_6),
    .test_enable(scan_en),
    .gated_clk  (outer_clk_7)
  );

  always_ff @(posedge inner_clk_5) begin
    partial_5 <= partial;
  end

  always_ff @(posedge inner_clk_6) begin
    partial_6 <= partial_5;
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    localparam bit OUTER = i % 4 == 0 || i % 4 == 3;

    logic tap_clk_5;
    logic tap_clk_6;
    logic tap_clk_7;

    logic [SCALED-1:0] product_sum;
    logic [SCALED-1:0] product_carry;
    logic [SCALED-1:0] scaled_distance;
    logic [9:0] argument_5;
    logic beyond_5;

    logic [3:0] segment;
    logic [2:0] square_segment;
    logic [5:0] offset;
    logic signed [9:0] square_coefficient;
    logic signed [12:0] linear_coefficient;
    logic [7:0][SQUARE-1:0] inner_rows;
    logic [SQUARE-1:0] inner_sum;
    logic [SQUARE-1:0] inner_carry;
    logic [SQUARE-1:0] inner_sum_6;
    logic [SQUARE-1:0] inner_carry_6;
    logic signed [15:0] constant_6;
    logic [5:0] offset_6;
    logic beyond_6;

    logic inner_round;
    logic [15:0][TOTAL-1:0] total_rows;
    logic [TOTAL-1:0] total_sum;
    logic [TOTAL-1:0] total_carry;
    logic [TOTAL-1:0] total_sum_7;
    logic [TOTAL-1:0] total_carry_7;
    logic beyond_7;

    logic [TOTAL-1:0] total;
    logic [9:0] clamped;

    if (OUTER) begin : g_outer
      assign tap_clk_5 = outer_clk_5;
      assign tap_clk_6 = outer_clk_6;
      assign tap_clk_7 = outer_clk_7;
    end else begin : g_inner
      assign tap_clk_5 = inner_clk_5;
      assign tap_clk_6 = inner_clk_6;
      assign tap_clk_7 = inner_clk_7;
    end

    // stage 5, x = (d * KSCALE) >> 12
    // The outer taps see a zero product in partial load, so that their adders stop toggling
    // while the shared product keeps changing.
    if (OUTER) begin : g_isolate
      assign product_sum   = scaled_sum_4[i / 4] & {SCALED{!partial}};
      assign product_carry = scaled_carry_4[i / 4] & {SCALED{!partial}};
    end else begin : g_pass
      assign product_sum   = scaled_sum_4[i / 4];
      assign product_carry = scaled_carry_4[i / 4];
    end

    // The taps below 1024 subtract the product, which is the inverted pair plus 2.
    case (i % 4)
      0: begin : g_tap_0
        assign scaled_distance = {1'b0, kscale_4, 10'd0} + product_sum + product_carry;
      end
      1: begin : g_tap_1
        assign scaled_distance = product_sum + product_carry;
      end
      2: begin : g_tap_2
        assign scaled_distance = {1'b0, kscale_4, 10'd2} + ~product_sum + ~product_carry;
      end
      default: begin : g_tap_3
        assign scaled_distance = {kscale_4, 11'd2} + ~product_sum + ~product_carry;
      end
    endcase

    always_ff @(posedge tap_clk_5) begin
      argument_5 <= scaled_distance[21:12];
      beyond_5   <= scaled_distance[23:22] != 2'b00;
    end

    // stage 6, c1 + p2 with p2 = floor(c2 * t / 64), as a sum and carry pair
    // Each c2 row carries 512 and the c1 row 4096 to keep every row positive, and a constant row
    // makes the offset up to 64 * 8192. The pair is then c2 * t + 64 * (c1 + 8192), and its upper
    // part plus the carry of the lower six bits is exactly c1 + p2 + 8192.
    // The table index goes through the beyond mask, which keeps synthesis from moving the
    // stage 5 register past the tables and into the stage of the adder. A tap beyond the kernel
    // weighs 0 whatever its coefficients are.
    assign segment            = beyond_5 ? 4'd0 : argument_5[9:6];
    assign square_segment     = segment[3:1];
    assign offset             = argument_5[5:0];
    assign square_coefficient = kernel_c2(square_segment);
    assign linear_coefficient = kernel_c1(segment);

    always_comb begin
      for (int k = 0; k < 6; k++) begin
        inner_rows[k] = SQUARE'(offset[k] ? {~square_coefficient[9], square_coefficient[8:0]} : 10'h200) << k;
      end
      inner_rows[6] = SQUARE'({~linear_coefficient[12], linear_coefficient[11:0]}) << 6;
      inner_rows[7] = SQUARE'(64 * (8192 - 4096 - 504));
    end

    carry_save_adder #(
      .ROWS (8),
      .WIDTH(SQUARE)
    ) u_inner (
      .rows (inner_rows),
      .sum  (inner_sum),
      .carry(inner_carry)
    );

    always_ff @(posedge tap_clk_6) begin
      inner_sum_6   <= inner_sum;
      inner_carry_6 <= inner_carry;
      constant_6    <= kernel_c0(segment);
      offset_6      <= offset;
      beyond_6      <= beyond_5;
    end

    // stage 7, 64 * (c0 + 8) + (c1 + p2) * t as a sum and carry pair
    // The rows after the two halves of the pair add the carry of its lower bits times t, then
    // -8192 * t as an inverted row plus 1, 64 * c0 and the constants.
    assign inner_round = 7'(inner_sum_6[5:0]) + 7'(inner_carry_6[5:0]) >= 7'd64;

    always_comb begin
      for (int k = 0; k < 6; k++) begin
        total_rows[k]     = offset_6[k] ? TOTAL'(inner_sum_6[SQUARE-1:6]) << k : '0;
        total_rows[6 + k] = offset_6[k] ? TOTAL'(inner_carry_6[SQUARE-1:6]) << k : '0;
      end
      total_rows[12] = inner_round ? TOTAL'(offset_6) : '0;
      total_rows[13] = ~(TOTAL'(offset_6) << 13);
      total_rows[14] = TOTAL'(constant_6) << 6;
      total_rows[15] = TOTAL'(64 * 8 + 1);
    end

    carry_save_adder #(
      .ROWS (16),
      .WIDTH(TOTAL)
    ) u_total (
      .rows (total_rows),
      .sum  (total_sum),
      .carry(total_carry)
    );

    always_ff @(posedge tap_clk_7) begin
      total_sum_7   <= total_sum;
      total_carry_7 <= total_carry;
      beyond_7      <= beyond_6;
    end

    // weight = clamp(total >>> 10), taken by the lanes' operand registers
    assign total = total_sum_7 + total_carry_7;

    always_comb begin
      if (beyond_7 || total[TOTAL-1]) begin
        clamped = 10'd0;
      end else if (total[TOTAL-2:20] != 2'b00) begin
        clamped = 10'd1023;
      end else begin
        clamped = total[19:10];
      end
    end

    assign weight[i] = clamped;
  end

  assign weight_direct = weight[3:0];
  assign weight_conjugate = weight[7:4];

endmodule
