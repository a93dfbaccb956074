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

  logic [4:1]                  stage_clk;
  logic                        tag_1;
  logic                        tag_2;
  logic                        tag_3;

  logic signed [11:0]          centered_channel;
  logic signed [22:0]          slope_product;
  logic signed [22:0]          slope_term;
  logic [11:0]                 pitch_1;
  logic signed [21:0]          row_base;
  logic signed [21:0]          base_1;

  logic signed [35:0]          pitch_product;
  logic signed [21:0]          pitch_term;
  logic signed [21:0]          base_direct;
  logic signed [21:0]          base_conjugate;

  logic signed [21:0]          coordinate_direct;
  logic signed [21:0]          coordinate_conjugate;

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
  // 2c - 959 is 2(c - 480) + 1, and 480 is 15 chunks, so only the chunk number is subtracted.
  assign centered_channel = {6'(signed'({1'b0, channel[9:5]}) - 6'sd15), channel[4:0], 1'b1};
  assign slope_product    = $signed(view_slope[view_tag]) * centered_channel;
  assign row_base         = 22'(signed'(view_origin[view_tag])) + $signed({5'b0, first_row, 10'b0});

  always_ff @(posedge stage_clk[1]) begin
    slope_term <= slope_product;
    pitch_1    <= view_pitch[view_tag];
    base_1     <= row_base;
    tag_1      <= view_tag;
  end

  // stage 2: PG = (PITCH * H) >>> 14, base of each view
  assign pitch_product = $signed({1'b0, pitch_1}) * slope_term;

  always_ff @(posedge stage_clk[2]) begin
    pitch_term     <= pitch_product[35:14];
    base_direct    <= base_1;
    base_conjugate <= base_1 - $signed({4'b0, pitch_1, 6'b0});
    tag_2          <= tag_1;
  end

  // stage 3: u_d and u_c
  always_ff @(posedge stage_clk[3]) begin
    coordinate_direct    <= base_direct + pitch_term;
    coordinate_conjugate <= base_conjugate - pitch_term;
    tag_3                <= tag_2;
  end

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

  // stage 4: fractions and per-view kernel scale
  always_ff @(posedge stage_clk[4]) begin
    frac_direct          <= coordinate_direct[9:0];
    frac_conjugate       <= coordinate_conjugate[9:0];
    kscale               <= view_kscale[tag_3];
    partial              <= selected_partial;
    use_direct           <= plan_use_direct;
    use_conjugate        <= plan_use_conjugate;
    low_is_odd_direct    <= plan_low_is_odd_direct;
    offset_direct        <= plan_offset_direct;
    low_is_odd_conjugate <= plan_low_is_odd_conjugate;
    offset_conjugate     <= plan_offset_conjugate;
  end

endmodule
