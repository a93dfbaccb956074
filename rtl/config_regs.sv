module config_regs #(
  parameter int LANES = 2
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic [19:0] hold_origin,
  output logic [11:0] hold_pitch,
  output logic [11:0] hold_slope,
  output logic [12:0] hold_kscale,
  output logic        hold_partial,
  output logic        commit_toggle,

  output logic        snapshot_toggle,
  output logic        snapshot_clear,
  input  logic        commit_ack_toggle,
  input  logic        snapshot_ack_toggle,
  input  logic [15:0] snapshot_views,
  input  logic [1:0]  snapshot_errors,
  input  logic [1:0]  snapshot_saturation
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_ORIGIN = 10'd1;
  localparam logic [9:0] WORD_PITCH = 10'd2;
  localparam logic [9:0] WORD_SLOPE = 10'd3;
  localparam logic [9:0] WORD_COMMIT = 10'd4;
  localparam logic [9:0] WORD_STATUS = 10'd5;
  localparam logic [9:0] WORD_KSCALE = 10'd6;
  localparam logic [9:0] WORD_SNAPSHOT = 10'd7;
  localparam logic [9:0] WORD_VIEWS = 10'd8;
  localparam logic [9:0] WORD_FILL_ERRORS = 10'd9;
  localparam logic [9:0] WORD_SATURATION = 10'd10;

  localparam logic [7:0] ALL_LAYER_REVISION = 8'd1;

  localparam logic [15:0] SCALE_FACTOR = 16'd52429;

  logic [3:0]  metal_rev;
  logic [31:0] id_value;

  logic        reset_n;
  logic        rst;
  logic [1:0]  reset_delayed;
  logic        handshake_clear;
  logic        core_reset_n_sync;
  logic        core_in_reset;

  logic        request_seen;
  logic        ack_flop;
  logic        transfer;
  logic        write_strobe;
  logic        read_capture;
  logic [9:0]  word;
  logic [31:0] read_data;

  logic        origin_write;
  logic        pitch_write;
  logic        slope_write;
  logic        status_write;
  logic        commit_write;
  logic        commit_accept;
  logic        snapshot_write;
  logic        snapshot_accept;

  logic [19:0] shadow_origin;
  logic [11:0] shadow_pitch;
  logic [11:0] shadow_slope;

  logic        commit_pending;
  logic        commit_refused;
  logic        params_lost;
  logic        scale_valid;
  logic        scale_ready;
  logic [31:0] reciprocal_sum;
  logic [31:0] reciprocal_carry;
  logic [3:0]  reciprocal_shift;
  logic        reciprocal_round;
  logic [20:0][31:0] scale_rows;
  logic [31:0] scale_sum;
  logic [31:0] scale_carry;
  logic        product_valid;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [3:0]  product_shift;
  logic        scaled_valid;
  logic [31:0] scaled_mantissa;
  logic [3:0]  scaled_shift;
  logic [14:0] scale_rounded;
  logic [12:0] kscale_next;
  logic        partial_next;

  logic        commit_ack_sync;
  logic        commit_ack_last;
  logic        commit_acknowledged;

  logic        snapshot_pending;
  logic        snapshot_start;
  logic        snapshot_ack_sync;
  logic        snapshot_ack_last;
  logic        snapshot_acknowledged;
  logic        snapshot_capture;
  logic [15:0] views;
  logic [1:0]  fill_errors;
  logic [1:0]  saturation;

  logic        origin_clk;
  logic        pitch_clk;
  logic        slope_clk;
  logic        holding_clk;
  logic        product_clk;
  logic        scaled_clk;
  logic        scale_clk;
  logic        snapshot_clk;
  logic        read_clk;

  // resets
  reset_sync u_reset_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(reset_n)
  );

  assign rst = !reset_n;

  always_ff @(posedge cfg_clk) begin
    reset_delayed <= {reset_delayed[0], rst};
  end

  // The holding set and request toggles stay put for two edges into a reset and clear at the third.
  // By then the core has seen the reset and ignores the request, so a copy already under way still
  // takes a whole set.
  assign handshake_clear = rst && reset_delayed[1];

  sync_cell u_core_reset_sync (
    .clk     (cfg_clk),
    .async_in(core_rst_n),
    .sync_out(core_reset_n_sync)
  );

  assign core_in_reset = !core_reset_n_sync;

  // register port
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      ack_flop     <= 1'b0;
    end else begin
      request_seen <= reg_req && !request_seen;
      ack_flop     <= reg_req && request_seen;
    end
  end

  assign reg_ack = ack_flop && reset_n;

  assign transfer = reg_req && reg_ack;

  assign write_strobe = transfer && reg_write;

  assign word = reg_addr[11:2];

  assign origin_write = write_strobe && word == WORD_ORIGIN;
  assign pitch_write = write_strobe && word == WORD_PITCH;
  assign slope_write = write_strobe && word == WORD_SLOPE;
  assign status_write = write_strobe && word == WORD_STATUS;
  assign commit_write = write_strobe && word == WORD_COMMIT;
  assign snapshot_write = write_strobe && word == WORD_SNAPSHOT && reg_wdata[0];

  assign commit_accept = commit_write && !commit_pending && !core_in_reset;
  assign snapshot_accept = snapshot_write && !snapshot_pending && !core_in_reset;

  // metal revision in ID bits 7:4
  metal_revision u_metal_revision (
    .revision(metal_rev)
  );

  assign id_value = {16'h5242, ALL_LAYER_REVISION, metal_rev, 4'(LANES)};

  // read data
  always_comb begin
    read_data = '0;
    case (word)
      WORD_ID:          read_data = id_value;
      WORD_ORIGIN:      read_data[19:0] = shadow_origin;
      WORD_PITCH:       read_data[11:0] = shadow_pitch;
      WORD_SLOPE:       read_data[11:0] = shadow_slope;
      WORD_STATUS:      read_data[4:0] = {core_in_reset, snapshot_pending, params_lost, commit_refused, commit_pending};
      WORD_KSCALE:      read_data[16:0] = {hold_partial, 3'b000, hold_kscale};
      WORD_VIEWS:       read_data[15:0] = views;
      WORD_FILL_ERRORS: read_data[1:0] = fill_errors;
      WORD_SATURATION:  read_data[1:0] = saturation;
      default:          read_data = '0;
    endcase
  end

  assign read_capture = request_seen && reg_req && !reg_write;

  clock_gate u_read_gate (
    .clk        (cfg_clk),
    .enable     (read_capture || rst),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

  // shadow set
  clock_gate u_origin_gate (
    .clk        (cfg_clk),
    .enable     (origin_write || rst),
    .test_enable(scan_en),
    .gated_clk  (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    if (rst) begin
      shadow_origin <= '0;
    end else begin
      shadow_origin <= reg_wdata[19:0];
    end
  end

  clock_gate u_pitch_gate (
    .clk        (cfg_clk),
    .enable     (pitch_write || rst),
    .test_enable(scan_en),
    .gated_clk  (pitch_clk)
  );

  always_ff @(posedge pitch_clk) begin
    if (rst) begin
      shadow_pitch <= '0;
    end else begin
      shadow_pitch <= reg_wdata[11:0];
    end
  end

  clock_gate u_slope_gate (
    .clk        (cfg_clk),
    .enable     (slope_write || rst),
    .test_enable(scan_en),
    .gated_clk  (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    if (rst) begin
      shadow_slope <= '0;
    end else begin
      shadow_slope <= reg_wdata[11:0];
    end
  end

  // holding set
  clock_gate u_holding_gate (
    .clk        (cfg_clk),
    .enable     (commit_accept || handshake_clear),
    .test_enable(scan_en),
    .gated_clk  (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (handshake_clear) begin
      hold_origin <= '0;
      hold_pitch  <= '0;
      hold_slope  <= '0;
    end else begin
      hold_origin <= shadow_origin;
      hold_pitch  <= shadow_pitch;
      hold_slope  <= shadow_slope;
    end
  end

  // kernel scale
  // The reciprocal starts from the shadow pitch in the cycle of the commit, which is the value
  // that the holding set takes at the same edge.
  reciprocal #(
    .LATENCY(3)
  ) u_reciprocal (
    .clk             (cfg_clk),
    .rst             (rst),
    .stall           (1'b0),
    .scan_en         (scan_en),
    .valid_in        (commit_accept),
    .value           ({1'b0, shadow_pitch}),
    .polynomial_sum  (reciprocal_sum),
    .polynomial_carry(reciprocal_carry),
    .shift           (reciprocal_shift),
    .valid_out       (scale_valid)
  );

  // R * 52429 + 2^(9 + e) as a sum and carry pair
  // The scale takes three edges after the reciprocal although cfg_clk is slow, because synthesis
  // maps the whole block to one delay target. R is the upper part of the reciprocal's pair, plus
  // the carry of its lower eleven bits, less 2^20. SCALE_FACTOR has nine ones, so each part
  // takes nine rows, and the result fits 32 bits.
  assign reciprocal_round = 12'(reciprocal_sum[10:0]) + 12'(reciprocal_carry[10:0]) >= 12'd2048;

  always_comb begin
    int row;

    row = 0;
    for (int b = 0; b < 16; b++) begin
      if (SCALE_FACTOR[b]) begin
        scale_rows[row]     = 32'(reciprocal_sum[31:11]) << b;
        scale_rows[row + 1] = 32'(reciprocal_carry[31:11]) << b;
        row = row + 2;
      end
    end
    scale_rows[18] = reciprocal_round ? 32'(SCALE_FACTOR) : 32'd0;
    scale_rows[19] = -(32'(SCALE_FACTOR) << 20);
    scale_rows[20] = 32'd1 << (5'd9 + 5'(reciprocal_shift));
  end

  carry_save_adder #(
    .ROWS (21),
    .WIDTH(32)
  ) u_scale_product (
    .rows (scale_rows),
    .sum  (scale_sum),
    .carry(scale_carry)
  );

  clock_gate u_product_gate (
    .clk        (cfg_clk),
    .enable     (scale_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum   <= scale_sum;
    product_carry <= scale_carry;
    product_shift <= reciprocal_shift;
  end

  clock_gate u_scaled_gate (
    .clk        (cfg_clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_mantissa <= product_sum + product_carry;
    scaled_shift    <= product_shift;
  end

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      scaled_valid  <= 1'b0;
    end else begin
      product_valid <= scale_valid;
      scaled_valid  <= product_valid;
    end
  end

  // A leading one below bit 9 (PITCH under 0.5) always gives a scale above one. PITCH has 12 bits,
  // so the shift never exceeds 11. The rounding is already in the product.
  always_comb begin
    case (scaled_shift)
      4'd9:    scale_rounded = {2'b00, scaled_mantissa[31:19]};
      4'd10:   scale_rounded = {3'b000, scaled_mantissa[31:20]};
      4'd11:   scale_rounded = {4'b0000, scaled_mantissa[31:21]};
      default: scale_rounded = '1;
    endcase
  end

  assign partial_next = scale_rounded >= 15'd4096;

  assign kscale_next = partial_next ? 13'd4096 : scale_rounded[12:0];

  clock_gate u_scale_gate (
    .clk        (cfg_clk),
    .enable     ((scaled_valid && !rst) || handshake_clear),
    .test_enable(scan_en),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (handshake_clear) begin
      hold_kscale  <= '0;
      hold_partial <= 1'b0;
    end else begin
      hold_kscale  <= kscale_next;
      hold_partial <= partial_next;
    end
  end

  // commit handshake
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      scale_ready <= 1'b0;
    end else begin
      scale_ready <= scaled_valid;
    end
  end

  sync_cell u_commit_ack_sync (
    .clk     (cfg_clk),
    .async_in(commit_ack_toggle),
    .sync_out(commit_ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    commit_ack_last <= commit_ack_sync;
  end

  assign commit_acknowledged = commit_ack_sync != commit_ack_last;

  // the request toggles one edge after the scale is written, so the whole set is settled when it crosses
  always_ff @(posedge cfg_clk) begin
    if (handshake_clear) begin
      commit_toggle <= 1'b0;
    end else if (scale_ready && commit_pending && !core_in_reset && !rst) begin
      commit_toggle <= !commit_toggle;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (rst || core_in_reset) begin
      commit_pending <= 1'b0;
    end else if (commit_accept) begin
      commit_pending <= 1'b1;
    end else if (commit_acknowledged) begin
      commit_pending <= 1'b0;
    end
  end

  // status
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      commit_refused <= 1'b0;
    end else if (commit_write && !commit_accept) begin
      commit_refused <= 1'b1;
    end else if (status_write && reg_wdata[1]) begin
      commit_refused <= 1'b0;
    end
  end

  // A configuration reset clears the flag in its first cycle only, so a core reset seen at any time
  // during it leaves the flag set, as after power-up.
  always_ff @(posedge cfg_clk) begin
    if (rst && !reset_delayed[0]) begin
      params_lost <= core_in_reset;
    end else if (core_in_reset) begin
      params_lost <= 1'b1;
    end else if (status_write && reg_wdata[2]) begin
      params_lost <= 1'b0;
    end
  end

  // snapshot handshake
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      snapshot_start <= 1'b0;
    end else begin
      snapshot_start <= snapshot_accept;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (handshake_clear) begin
      snapshot_clear <= 1'b0;
    end else if (snapshot_accept) begin
      snapshot_clear <= reg_wdata[1];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (handshake_clear) begin
      snapshot_toggle <= 1'b0;
    end else if (snapshot_start && snapshot_pending && !core_in_reset && !rst) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  sync_cell u_snapshot_ack_sync (
    .clk     (cfg_clk),
    .async_in(snapshot_ack_toggle),
    .sync_out(snapshot_ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    snapshot_ack_last <= snapshot_ack_sync;
  end

  assign snapshot_acknowledged = snapshot_ack_sync != snapshot_ack_last;

  assign snapshot_capture = snapshot_acknowledged && snapshot_pending && !rst;

  always_ff @(posedge cfg_clk) begin
    if (rst || core_in_reset) begin
      snapshot_pending <= 1'b0;
    end else if (snapshot_accept) begin
      snapshot_pending <= 1'b1;
    end else if (snapshot_acknowledged) begin
      snapshot_pending <= 1'b0;
    end
  end

  clock_gate u_snapshot_gate (
    .clk        (cfg_clk),
    .enable     (snapshot_capture || rst),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      views       <= '0;
      fill_errors <= '0;
      saturation  <= '0;
    end else begin
      views       <= snapshot_views;
      fill_errors <= snapshot_errors;
      saturation  <= snapshot_saturation;
    end
  end

endmodule
