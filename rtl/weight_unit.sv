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

  logic valid_5;
  logic valid_6;

  logic [VIEWS-1:0][9:0] fraction;
  logic [TAPS-1:0][11:0] distance;

  logic inner_clk_5;
  logic outer_clk_5;
  logic partial_5;

  logic inner_clk_6;
  logic outer_clk_6;
  logic partial_6;

  logic inner_clk_7;
  logic outer_clk_7;
  logic [TAPS-1:0][9:0] weight_7;

  // valid chain
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_5   <= 1'b0;
      valid_6   <= 1'b0;
      valid_out <= 1'b0;
    end else if (!stall) begin
      valid_5   <= valid_in;
      valid_6   <= valid_5;
      valid_out <= valid_6;
    end
  end

  // stage 5, distance times kscale
  // The outer distances are forced to zero in partial load, so that their multipliers
  // stop toggling while the shared fraction keeps changing.
  assign fraction = {frac_conjugate, frac_direct};

  always_comb begin
    for (int v = 0; v < VIEWS; v++) begin
      distance[4*v]   = (12'd1024 + 12'(fraction[v])) & {12{!partial}};
      distance[4*v+1] = 12'(fraction[v]);
      distance[4*v+2] = 12'd1024 - 12'(fraction[v]);
      distance[4*v+3] = (12'd2048 - 12'(fraction[v])) & {12{!partial}};
    end
  end

  clock_gate u_inner_gate_5 (
    .clk        (clk),
    .enable     (valid_in && !stall),
    .test_enable(scan_en),
    .gated_clk  (inner_clk_5)
  );

  clock_gate u_outer_gate_5 (
    .clk        (clk),
    .enable     (valid_in && !stall && !partial),
    .test_enable(scan_en),
    .gated_clk  (outer_clk_5)
  );

  always_ff @(posedge inner_clk_5) begin
    partial_5 <= partial;
  end

  // stages 6 and 7, one kernel evaluation per tap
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

  always_ff @(posedge inner_clk_6) begin
    partial_6 <= partial_5;
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    logic tap_clk_5;
    logic tap_clk_6;
    logic tap_clk_7;
    logic [23:0] scaled_distance;
    logic [11:0] argument_5;
    logic [3:0] segment;
    logic [2:0] square_segment;
    logic [5:0] offset;
    logic signed [15:0] square_product;
    logic beyond_6;
    logic [3:0] segment_6;
    logic [5:0] offset_6;
    logic signed [13:0] horner_6;
    logic signed [19:0] linear_product;
    logic signed [16:0] polynomial;
    logic [9:0] weight_tap_7;

    if (i % 4 == 0 || i % 4 == 3) begin : g_outer
      assign tap_clk_5 = outer_clk_5;
      assign tap_clk_6 = outer_clk_6;
      assign tap_clk_7 = outer_clk_7;
    end else begin : g_inner
      assign tap_clk_5 = inner_clk_5;
      assign tap_clk_6 = inner_clk_6;
      assign tap_clk_7 = inner_clk_7;
    end

    // kscale is the first operand so that the distance adder runs beside its Booth recoding
    assign scaled_distance = kscale * distance[i];

    always_ff @(posedge tap_clk_5) begin
      argument_5 <= scaled_distance[23:12];
    end

    // segment and first Horner step
    assign segment = argument_5[9:6];
    assign square_segment = argument_5[9:7];
    assign offset = argument_5[5:0];

    assign square_product = kernel_c2(square_segment) * $signed({1'b0, offset});

    always_ff @(posedge tap_clk_6) begin
      beyond_6  <= argument_5 >= 12'd1024;
      segment_6 <= segment;
      offset_6  <= offset;
      horner_6  <= 14'(kernel_c1(segment)) + 14'($signed(square_product[15:6]));
    end

    // second Horner step, round, clamp
    assign linear_product = horner_6 * $signed({1'b0, offset_6});

    assign polynomial = 17'(kernel_c0(segment_6)) + 17'($signed(linear_product[19:6])) + 17'sd8;

    always_ff @(posedge tap_clk_7) begin
      if (beyond_6 || polynomial < 0) begin
        weight_tap_7 <= 10'd0;
      end else if (polynomial >= 17'sd16384) begin
        weight_tap_7 <= 10'd1023;
      end else begin
        weight_tap_7 <= polynomial[13:4];
      end
    end

    assign weight_7[i] = weight_tap_7;
  end

  assign weight_direct = weight_7[3:0];
  assign weight_conjugate = weight_7[7:4];

endmodule
