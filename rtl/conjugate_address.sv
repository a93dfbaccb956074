module conjugate_address #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  stall,
  input  logic                  scan_en,

  input  logic [3:0]            valid,
  input  logic                  view_tag,
  input  logic [9:0]            channel,
  input  logic [6:0]            first_row,
  input  logic [4:0]            local_channel,

  input  logic [1:0][19:0]      view_origin,
  input  logic [1:0][11:0]      view_pitch,
  input  logic [1:0][11:0]      view_slope,
  input  logic [1:0][12:0]      view_kscale,
  input  logic [1:0]            view_partial,

  output logic                  read_even_direct,
  output logic                  read_odd_direct,
  output logic [7:0]            even_address_direct,
  output logic [7:0]            odd_address_direct,
  output logic                  read_even_conjugate,
  output logic                  read_odd_conjugate,
  output logic [7:0]            even_address_conjugate,
  output logic [7:0]            odd_address_conjugate,

  output logic [9:0]            frac_direct,
  output logic [9:0]            frac_conjugate,
  output logic [12:0]           kscale,
  output logic                  partial,
  output logic [LANES-1:0][3:0] use_direct,
  output logic [LANES-1:0][3:0] use_conjugate,
  output logic                  low_is_odd_direct,
  output logic [2:0]            offset_direct,
  output logic                  low_is_odd_conjugate,
  output logic [2:0]            offset_conjugate
);

  localparam int PRODUCT = 36;

  logic [4:1]                  stage_clk;
  logic                        tag_1;
  logic                        tag_2;
  logic                        tag_3;

  logic signed [22:0]          selected_slope;
  logic signed [22:0]          slope_start;
  logic signed [22:0]          slope_step;
  logic signed [22:0]          slope_term;
  logic [11:0]                 pitch_1;
  logic signed [21:0]          row_base;
  logic signed [21:0]          base_1;

  logic [11:0][PRODUCT-1:0]    pitch_rows;
  logic [PRODUCT-1:0]          pitch_sum;
  logic [PRODUCT-1:0]          pitch_carry;
  logic [PRODUCT-1:0]          pitch_sum_2;
  logic [PRODUCT-1:0]          pitch_carry_2;
  logic signed [21:0]          base_direct;
  logic signed [21:0]          base_conjugate;

  logic [PRODUCT-1:0]          sum_direct;
  logic [PRODUCT-1:0]          sum_conjugate;
  logic signed [21:0]          coordinate_direct;
  logic signed [21:0]          coordinate_conjugate;
  logic [12:0]                 kscale_3;

  logic                        selected_partial;
  logic [LANES-1:0][3:0]       plan_use_direct;
  logic [LANES-1:0][3:0]       plan_use_conjugate;
  logic                        plan_low_is_odd_direct;
  logic                        plan_low_is_odd_conjugate;
  logic [2:0]                  plan_offset_direct;
  logic [2:0]                  plan_offset_conjugate;

  for (genvar n = 1; n <= 4; n++) begin : g_stage_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (valid[n-1] && !stall),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[n])
    );
  end

  // stage 1: H = SLOPE * (2c - 959), row base
  // Positions come channel by channel from channel 0 of a view, so H starts at -959 * SLOPE and
  // steps by 2 * SLOPE at the first row of each further channel. Between those it holds.
  assign selected_slope = 23'(signed'(view_slope[view_tag]));
  assign slope_start    = selected_slope + (selected_slope <<< 6) - (selected_slope <<< 10);
  assign slope_step     = slope_term + (selected_slope <<< 1);
  assign row_base       = 22'(signed'(view_origin[view_tag])) + $signed({5'b0, first_row, 10'b0});

  always_ff @(posedge stage_clk[1]) begin
    if (channel == 10'd0) begin
      slope_term <= slope_start;
    end else if (first_row == 7'd0) begin
      slope_term <= slope_step;
    end
    pitch_1 <= view_pitch[view_tag];
    base_1  <= row_base;
    tag_1   <= view_tag;
  end

  // stage 2: PITCH * H as a sum and carry pair, base of each view
  // Every row carries 2^22 to stay positive, so the pair is PITCH * H + 4095 * 2^22 and gives a
  // PG that is 4095 * 2^8 too high. The bases take that off.
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      pitch_rows[k] = PRODUCT'(pitch_1[k] ? {~slope_term[22], slope_term[21:0]} : 23'h40_0000) << k;
    end
  end

  carry_save_adder #(
    .ROWS (12),
    .WIDTH(PRODUCT)
  ) u_pitch_product (
    .rows (pitch_rows),
    .sum  (pitch_sum),
    .carry(pitch_carry)
  );

  always_ff @(posedge stage_clk[2]) begin
    pitch_sum_2    <= pitch_sum;
    pitch_carry_2  <= pitch_carry;
    base_direct    <= base_1 - 22'sd1048320;
    base_conjugate <= base_1 - $signed({4'b0, pitch_1, 6'b0}) + 22'sd1048321;
    tag_2          <= tag_1;
  end

  // stage 3: u_d = base + PG and u_c = base - PG, with PG = floor(PITCH * H / 2^14)
  // u_c is (2^14 * base - PITCH * H + 2^14 - 1) >> 14. The inverted pair is the negative pair
  // less 2, so the conjugate base carries 1 more and its low bits are 14'd1.
  assign sum_direct    = {base_direct, 14'd0} + pitch_sum_2 + pitch_carry_2;
  assign sum_conjugate = {base_conjugate, 14'd1} + ~pitch_sum_2 + ~pitch_carry_2;

  always_ff @(posedge stage_clk[3]) begin
    coordinate_direct    <= sum_direct[PRODUCT-1:14];
    coordinate_conjugate <= sum_conjugate[PRODUCT-1:14];
    kscale_3             <= view_kscale[tag_2];
    tag_3                <= tag_2;
  end

  // fractions and kernel scale for the weight unit
  assign frac_direct    = coordinate_direct[9:0];
  assign frac_conjugate = coordinate_conjugate[9:0];
  assign kscale         = kscale_3;

  // windows, masks and macro reads
  assign selected_partial = view_partial[tag_3];

  window_plan #(
    .LANES(LANES)
  ) u_direct_plan (
    .row          (coordinate_direct[21:10]),
    .local_channel(local_channel),
    .partial      (selected_partial),
    .use_tap      (plan_use_direct),
    .read_even    (read_even_direct),
    .read_odd     (read_odd_direct),
    .even_address (even_address_direct),
    .odd_address  (odd_address_direct),
    .low_is_odd   (plan_low_is_odd_direct),
    .offset       (plan_offset_direct)
  );

  window_plan #(
    .LANES(LANES)
  ) u_conjugate_plan (
    .row          (coordinate_conjugate[21:10]),
    .local_channel(local_channel),
    .partial      (selected_partial),
    .use_tap      (plan_use_conjugate),
    .read_even    (read_even_conjugate),
    .read_odd     (read_odd_conjugate),
    .even_address (even_address_conjugate),
    .odd_address  (odd_address_conjugate),
    .low_is_odd   (plan_low_is_odd_conjugate),
    .offset       (plan_offset_conjugate)
  );

  // stage 4: masks and window controls
  always_ff @(posedge stage_clk[4]) begin
    partial              <= selected_partial;
    use_direct           <= plan_use_direct;
    use_conjugate        <= plan_use_conjugate;
    low_is_odd_direct    <= plan_low_is_odd_direct;
    offset_direct        <= plan_offset_direct;
    low_is_odd_conjugate <= plan_low_is_odd_conjugate;
    offset_conjugate     <= plan_offset_conjugate;
  end

endmodule
