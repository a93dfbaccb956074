module rebinner #(
  parameter int LANES = 2
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,

  input  logic                  dfill_valid,
  output logic                  dfill_ready,
  input  logic [127:0]          dfill_data,
  input  logic [8:0]            dfill_addr,
  input  logic                  dfill_half,

  input  logic                  cfill_valid,
  output logic                  cfill_ready,
  input  logic [127:0]          cfill_data,
  input  logic [8:0]            cfill_addr,
  input  logic                  cfill_half,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [16*LANES-1:0]   out_data,
  output logic [16:0]           out_tag,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_ack,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // stall copies by region
  localparam int STALL_ADDRESS   = 0;
  localparam int STALL_DIRECT    = 1;
  localparam int STALL_CONJUGATE = 2;
  localparam int STALL_WEIGHT    = 3;
  localparam int STALL_OUTPUT    = 4;
  localparam int STALL_LANE      = 5;
  localparam int STALL_COPIES    = STALL_LANE + LANES;

  localparam int ROWS = LANES + 3;

  logic                       core_reset_n;
  logic                       rst;
  logic [STALL_COPIES-1:0]    stall;

  // fill side
  logic                       direct_write_valid;
  logic                       direct_write_half;
  logic [8:0]                 direct_write_addr;
  logic [127:0]               direct_write_data;
  logic [1:0]                 direct_half_full;
  logic                       conjugate_write_valid;
  logic                       conjugate_write_half;
  logic [8:0]                 conjugate_write_addr;
  logic [127:0]               conjugate_write_data;
  logic [1:0]                 conjugate_half_full;
  logic [1:0]                 fill_error;
  logic [1:0]                 release_half;

  // configuration
  logic [19:0]                hold_origin;
  logic [11:0]                hold_pitch;
  logic [11:0]                hold_slope;
  logic [12:0]                hold_kscale;
  logic                       hold_partial;
  logic                       commit_toggle;
  logic                       commit_ack_toggle;
  logic                       snapshot_toggle;
  logic                       snapshot_clear;
  logic                       snapshot_ack_toggle;
  logic [15:0]                snapshot_views;
  logic [1:0]                 snapshot_errors;
  logic [1:0]                 snapshot_saturation;
  logic [1:0][19:0]           view_origin;
  logic [1:0][11:0]           view_pitch;
  logic [1:0][11:0]           view_slope;
  logic [1:0][12:0]           view_kscale;
  logic [1:0]                 view_partial;
  logic                       start_allowed;
  logic                       view_start;
  logic                       start_tag;
  logic                       view_done;

  // position pipeline, index is the stage
  logic [17:0]                valid;
  logic [17:0][9:0]           channel;
  logic [17:0][6:0]           first_row;
  logic                       view_tag;
  logic [5:0]                 read_half;
  logic [5:0]                 chunk_last;
  logic [5:0]                 view_last;
  logic [7:4][LANES-1:0][3:0] use_direct;
  logic [7:4][LANES-1:0][3:0] use_conjugate;
  logic [6:4]                 low_is_odd_direct;
  logic [6:4][2:0]            offset_direct;
  logic [6:4]                 low_is_odd_conjugate;
  logic [6:4][2:0]            offset_conjugate;
  logic [6:4]                 partial;
  logic [ROWS-1:0]            rows_used_direct;
  logic [ROWS-1:0]            rows_used_conjugate;

  // reads and weights
  logic                       read_even_direct;
  logic                       read_odd_direct;
  logic [7:0]                 even_address_direct;
  logic [7:0]                 odd_address_direct;
  logic                       read_even_conjugate;
  logic                       read_odd_conjugate;
  logic [7:0]                 even_address_conjugate;
  logic [7:0]                 odd_address_conjugate;
  logic [9:0]                 frac_direct;
  logic [9:0]                 frac_conjugate;
  logic [12:0]                kscale;
  logic [127:0]               capture_even_direct;
  logic [127:0]               capture_odd_direct;
  logic [127:0]               capture_even_conjugate;
  logic [127:0]               capture_odd_conjugate;
  logic [ROWS-1:0][15:0]      rows_direct;
  logic [ROWS-1:0][15:0]      rows_conjugate;
  logic [3:0][9:0]            weight_direct;
  logic [3:0][9:0]            weight_conjugate;
  logic [LANES-1:0][15:0]     result;
  logic [LANES-1:0]           saturated;

  // core reset
  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  assign rst = !core_reset_n;

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // fill ports
  fill_port #(
    .EXTRA_STAGE(0)
  ) u_direct_fill (
    .clk          (core_clk),
    .rst          (rst),
    .reset_n_async(core_reset_n),
    .scan_en      (scan_en),
    .fill_valid   (dfill_valid),
    .fill_ready   (dfill_ready),
    .fill_data    (dfill_data),
    .fill_addr    (dfill_addr),
    .fill_half    (dfill_half),
    .write_valid  (direct_write_valid),
    .write_half   (direct_write_half),
    .write_addr   (direct_write_addr),
    .write_data   (direct_write_data),
    .release_half (release_half),
    .half_full    (direct_half_full),
    .error_pulse  (fill_error[0])
  );

  fill_port #(
    .EXTRA_STAGE(1)
  ) u_conjugate_fill (
    .clk          (core_clk),
    .rst          (rst),
    .reset_n_async(core_reset_n),
    .scan_en      (scan_en),
    .fill_valid   (cfill_valid),
    .fill_ready   (cfill_ready),
    .fill_data    (cfill_data),
    .fill_addr    (cfill_addr),
    .fill_half    (cfill_half),
    .write_valid  (conjugate_write_valid),
    .write_half   (conjugate_write_half),
    .write_addr   (conjugate_write_addr),
    .write_data   (conjugate_write_data),
    .release_half (release_half),
    .half_full    (conjugate_half_full),
    .error_pulse  (fill_error[1])
  );

  // register side
  config_regs #(
    .LANES(LANES)
  ) u_config_regs (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .core_rst_n         (core_rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_ack            (reg_ack),
    .hold_origin        (hold_origin),
    .hold_pitch         (hold_pitch),
    .hold_slope         (hold_slope),
    .hold_kscale        (hold_kscale),
    .hold_partial       (hold_partial),
    .commit_toggle      (commit_toggle),
    .snapshot_toggle    (snapshot_toggle),
    .snapshot_clear     (snapshot_clear),
    .commit_ack_toggle  (commit_ack_toggle),
    .snapshot_ack_toggle(snapshot_ack_toggle),
    .snapshot_views     (snapshot_views),
    .snapshot_errors    (snapshot_errors),
    .snapshot_saturation(snapshot_saturation)
  );

  config_sync u_config_sync (
    .core_clk           (core_clk),
    .rst                (rst),
    .cfg_rst_n          (cfg_rst_n),
    .scan_en            (scan_en),
    .hold_origin        (hold_origin),
    .hold_pitch         (hold_pitch),
    .hold_slope         (hold_slope),
    .hold_kscale        (hold_kscale),
    .hold_partial       (hold_partial),
    .commit_toggle      (commit_toggle),
    .snapshot_toggle    (snapshot_toggle),
    .snapshot_clear     (snapshot_clear),
    .commit_ack_toggle  (commit_ack_toggle),
    .snapshot_ack_toggle(snapshot_ack_toggle),
    .snapshot_views     (snapshot_views),
    .snapshot_errors    (snapshot_errors),
    .snapshot_saturation(snapshot_saturation),
    .view_start         (view_start),
    .view_tag           (start_tag),
    .start_allowed      (start_allowed),
    .view_done          (view_done),
    .fill_error         (fill_error),
    .saturated          (2'(saturated)),
    .origin             (view_origin),
    .pitch              (view_pitch),
    .slope              (view_slope),
    .kscale             (view_kscale),
    .partial            (view_partial)
  );

  // stage 0
  position_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk                (core_clk),
    .rst                (rst),
    .stall              (stall[STALL_ADDRESS]),
    .scan_en            (scan_en),
    .direct_half_full   (direct_half_full),
    .conjugate_half_full(conjugate_half_full),
    .start_allowed      (start_allowed),
    .view_start         (view_start),
    .start_tag          (start_tag),
    .issue_valid        (valid[0]),
    .channel            (channel[0]),
    .first_row          (first_row[0]),
    .view_tag           (view_tag),
    .read_half          (read_half[0]),
    .chunk_last         (chunk_last[0]),
    .view_last          (view_last[0]),
    .capture_valid      (valid[5]),
    .capture_half       (read_half[5]),
    .capture_chunk_last (chunk_last[5]),
    .capture_view_last  (view_last[5]),
    .release_half       (release_half),
    .view_done          (view_done)
  );

  // valid bits
  always_ff @(posedge core_clk) begin
    if (rst) begin
      valid[7:1] <= '0;
    end else if (!stall[STALL_ADDRESS]) begin
      valid[7:1] <= valid[6:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      valid[17:8] <= '0;
    end else if (!stall[STALL_OUTPUT]) begin
      valid[17:8] <= valid[16:7];
    end
  end

  // stage registers
  for (genvar n = 1; n <= 17; n++) begin : g_stage
    localparam int REGION = n <= 7 ? STALL_ADDRESS : STALL_OUTPUT;

    logic       gated_clk;
    logic [9:0] channel_held;
    logic [6:0] row_held;

    clock_gate u_gate (
      .clk        (core_clk),
      .enable     (valid[n-1] && !stall[REGION]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      channel_held <= channel[n-1];
      row_held     <= first_row[n-1];
    end

    assign channel[n]   = channel_held;
    assign first_row[n] = row_held;

    // read half and chunk flags
    if (n <= 5) begin : g_chunk
      logic half_held;
      logic chunk_last_held;
      logic view_last_held;

      always_ff @(posedge gated_clk) begin
        half_held       <= read_half[n-1];
        chunk_last_held <= chunk_last[n-1];
        view_last_held  <= view_last[n-1];
      end

      assign read_half[n]  = half_held;
      assign chunk_last[n] = chunk_last_held;
      assign view_last[n]  = view_last_held;
    end

    // window controls
    if (n == 5 || n == 6) begin : g_window_control
      logic       low_is_odd_direct_held;
      logic [2:0] offset_direct_held;
      logic       low_is_odd_conjugate_held;
      logic [2:0] offset_conjugate_held;
      logic       partial_held;

      always_ff @(posedge gated_clk) begin
        low_is_odd_direct_held    <= low_is_odd_direct[n-1];
        offset_direct_held        <= offset_direct[n-1];
        low_is_odd_conjugate_held <= low_is_odd_conjugate[n-1];
        offset_conjugate_held     <= offset_conjugate[n-1];
        partial_held              <= partial[n-1];
      end

      assign low_is_odd_direct[n]    = low_is_odd_direct_held;
      assign offset_direct[n]        = offset_direct_held;
      assign low_is_odd_conjugate[n] = low_is_odd_conjugate_held;
      assign offset_conjugate[n]     = offset_conjugate_held;
      assign partial[n]              = partial_held;
    end

    // tap use
    if (n >= 5 && n <= 7) begin : g_tap_use
      logic [LANES-1:0][3:0] use_direct_held;
      logic [LANES-1:0][3:0] use_conjugate_held;

      always_ff @(posedge gated_clk) begin
        use_direct_held    <= use_direct[n-1];
        use_conjugate_held <= use_conjugate[n-1];
      end

      assign use_direct[n]    = use_direct_held;
      assign use_conjugate[n] = use_conjugate_held;
    end
  end

  // stages 1 to 4
  conjugate_address #(
    .LANES(LANES)
  ) u_address (
    .clk                   (core_clk),
    .stall                 (stall[STALL_ADDRESS]),
    .scan_en               (scan_en),
    .valid                 (valid[3:0]),
    .view_tag              (view_tag),
    .channel               (channel[0]),
    .first_row             (first_row[0]),
    .local_channel         (channel[3][4:0]),
    .view_origin           (view_origin),
    .view_pitch            (view_pitch),
    .view_slope            (view_slope),
    .view_kscale           (view_kscale),
    .view_partial          (view_partial),
    .read_even_direct      (read_even_direct),
    .read_odd_direct       (read_odd_direct),
    .even_address_direct   (even_address_direct),
    .odd_address_direct    (odd_address_direct),
    .read_even_conjugate   (read_even_conjugate),
    .read_odd_conjugate    (read_odd_conjugate),
    .even_address_conjugate(even_address_conjugate),
    .odd_address_conjugate (odd_address_conjugate),
    .frac_direct           (frac_direct),
    .frac_conjugate        (frac_conjugate),
    .kscale                (kscale),
    .partial               (partial[4]),
    .use_direct            (use_direct[4]),
    .use_conjugate         (use_conjugate[4]),
    .low_is_odd_direct     (low_is_odd_direct[4]),
    .offset_direct         (offset_direct[4]),
    .low_is_odd_conjugate  (low_is_odd_conjugate[4]),
    .offset_conjugate      (offset_conjugate[4])
  );

  // window rows that an unmasked tap of some lane reads
  for (genvar m = 0; m < ROWS; m++) begin : g_row_used
    logic [LANES-1:0] direct_reads;
    logic [LANES-1:0] conjugate_reads;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      if (m - l >= 0 && m - l < 4) begin : g_tap
        assign direct_reads[l]    = use_direct[4][l][m-l];
        assign conjugate_reads[l] = use_conjugate[4][l][m-l];
      end else begin : g_none
        assign direct_reads[l]    = 1'b0;
        assign conjugate_reads[l] = 1'b0;
      end
    end

    assign rows_used_direct[m]    = |direct_reads;
    assign rows_used_conjugate[m] = |conjugate_reads;
  end

  // stages 4 to 6
  view_bank #(
    .ROWS(ROWS)
  ) u_direct_bank (
    .clk         (core_clk),
    .rst         (rst),
    .stall       (stall[STALL_DIRECT]),
    .scan_en     (scan_en),
    .write_valid (direct_write_valid),
    .write_half  (direct_write_half),
    .write_addr  (direct_write_addr),
    .write_data  (direct_write_data),
    .read_valid  (valid[3]),
    .read_half   (read_half[3]),
    .read_even   (read_even_direct),
    .even_address(even_address_direct),
    .read_odd    (read_odd_direct),
    .odd_address (odd_address_direct),
    .low_is_odd  (low_is_odd_direct[4]),
    .offset      (offset_direct[4]),
    .row_used    (rows_used_direct),
    .capture_even(capture_even_direct),
    .capture_odd (capture_odd_direct)
  );

  view_bank #(
    .ROWS(ROWS)
  ) u_conjugate_bank (
    .clk         (core_clk),
    .rst         (rst),
    .stall       (stall[STALL_CONJUGATE]),
    .scan_en     (scan_en),
    .write_valid (conjugate_write_valid),
    .write_half  (conjugate_write_half),
    .write_addr  (conjugate_write_addr),
    .write_data  (conjugate_write_data),
    .read_valid  (valid[3]),
    .read_half   (read_half[3]),
    .read_even   (read_even_conjugate),
    .even_address(even_address_conjugate),
    .read_odd    (read_odd_conjugate),
    .odd_address (odd_address_conjugate),
    .low_is_odd  (low_is_odd_conjugate[4]),
    .offset      (offset_conjugate[4]),
    .row_used    (rows_used_conjugate),
    .capture_even(capture_even_conjugate),
    .capture_odd (capture_odd_conjugate)
  );

  // stage 7 windows
  window_select #(
    .LANES(LANES)
  ) u_direct_window (
    .clk         (core_clk),
    .stall       (stall[STALL_DIRECT]),
    .scan_en     (scan_en),
    .valid_in    (valid[6]),
    .capture_even(capture_even_direct),
    .capture_odd (capture_odd_direct),
    .low_is_odd  (low_is_odd_direct[6]),
    .offset      (offset_direct[6]),
    .partial     (partial[6]),
    .rows        (rows_direct)
  );

  window_select #(
    .LANES(LANES)
  ) u_conjugate_window (
    .clk         (core_clk),
    .stall       (stall[STALL_CONJUGATE]),
    .scan_en     (scan_en),
    .valid_in    (valid[6]),
    .capture_even(capture_even_conjugate),
    .capture_odd (capture_odd_conjugate),
    .low_is_odd  (low_is_odd_conjugate[6]),
    .offset      (offset_conjugate[6]),
    .partial     (partial[6]),
    .rows        (rows_conjugate)
  );

  // stages 4 to 7 weights
  weight_unit u_weight_unit (
    .clk             (core_clk),
    .rst             (rst),
    .stall           (stall[STALL_WEIGHT]),
    .scan_en         (scan_en),
    .valid_in        (valid[3]),
    .frac_direct     (frac_direct),
    .frac_conjugate  (frac_conjugate),
    .kscale          (kscale),
    .partial         (partial[4]),
    .weight_direct   (weight_direct),
    .weight_conjugate(weight_conjugate),
    .valid_out       ()
  );

  // stages 8 to 17, lane l takes window rows l to l+3
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk             (core_clk),
      .rst             (rst),
      .stall           (stall[STALL_LANE+l]),
      .scan_en         (scan_en),
      .valid_in        (valid[7]),
      .sample_direct   (rows_direct[l+3:l]),
      .sample_conjugate(rows_conjugate[l+3:l]),
      .weight_direct   (weight_direct),
      .weight_conjugate(weight_conjugate),
      .use_direct      (use_direct[7][l]),
      .use_conjugate   (use_conjugate[7][l]),
      .result          (result[l]),
      .saturated       (saturated[l]),
      .valid_out       ()
    );
  end

  // stage 18
  output_stage #(
    .LANES       (LANES),
    .STALL_COPIES(STALL_COPIES)
  ) u_output (
    .clk          (core_clk),
    .rst          (rst),
    .reset_n_async(core_reset_n),
    .scan_en      (scan_en),
    .valid_in     (valid[17]),
    .data_in      (result),
    .tag_in       ({channel[17], first_row[17]}),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_tag      (out_tag),
    .stall        (stall)
  );

endmodule
