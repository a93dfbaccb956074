module config_sync (
  input  logic             core_clk,
  input  logic             rst,
  input  logic             cfg_rst_n,
  input  logic             scan_en,

  input  logic [19:0]      hold_origin,
  input  logic [11:0]      hold_pitch,
  input  logic [11:0]      hold_slope,
  input  logic [12:0]      hold_kscale,
  input  logic             hold_partial,
  input  logic             commit_toggle,
  output logic             commit_ack_toggle,

  input  logic             snapshot_toggle,
  input  logic             snapshot_clear,
  output logic             snapshot_ack_toggle,
  output logic [15:0]      snapshot_views,
  output logic [1:0]       snapshot_errors,
  output logic [1:0]       snapshot_saturation,

  input  logic             view_start,
  input  logic             view_tag,
  output logic             start_allowed,
  input  logic             view_done,
  input  logic [1:0]       fill_error,
  input  logic [1:0]       saturated,

  output logic [1:0][19:0] origin,
  output logic [1:0][11:0] pitch,
  output logic [1:0][11:0] slope,
  output logic [1:0][12:0] kscale,
  output logic [1:0]       partial
);

  typedef struct packed {
    logic [19:0] origin;
    logic [11:0] pitch;
    logic [11:0] slope;
    logic [12:0] kscale;
    logic        partial;
  } view_parameters;

  view_parameters       holding;
  view_parameters [1:0] slots;

  logic        cfg_reset_n_sync;
  logic        cfg_in_reset;

  logic        commit_request;
  logic        commit_seen;
  logic        commit_waiting;
  logic        commit_copy;
  logic        params_valid;

  logic        snapshot_request;
  logic        snapshot_seen;
  logic        snapshot_capture;
  logic [15:0] views;
  logic [15:0] views_next;
  logic [1:0]  fill_errors;
  logic [1:0]  fill_errors_next;
  logic [1:0]  saturation;
  logic [1:0]  saturation_next;

  logic        views_clk;
  logic        snapshot_clk;

  // synchronizers
  sync_cell u_cfg_reset_sync (
    .clk     (core_clk),
    .async_in(cfg_rst_n),
    .sync_out(cfg_reset_n_sync)
  );

  assign cfg_in_reset = !cfg_reset_n_sync;

  sync_cell u_commit_sync (
    .clk     (core_clk),
    .async_in(commit_toggle),
    .sync_out(commit_request)
  );

  sync_cell u_snapshot_sync (
    .clk     (core_clk),
    .async_in(snapshot_toggle),
    .sync_out(snapshot_request)
  );

  // commit handshake
  assign commit_waiting = commit_request != commit_seen && !cfg_in_reset;

  assign commit_copy = view_start && commit_waiting;

  assign start_allowed = params_valid || commit_waiting;

  // Either reset realigns the seen toggle without a copy, so neither leaves a stale request behind.
  always_ff @(posedge core_clk) begin
    if (rst || cfg_in_reset || commit_copy) begin
      commit_seen <= commit_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      commit_ack_toggle <= 1'b0;
      params_valid      <= 1'b0;
    end else if (commit_copy) begin
      commit_ack_toggle <= !commit_ack_toggle;
      params_valid      <= 1'b1;
    end
  end

  // parameter slots
  assign holding = {hold_origin, hold_pitch, hold_slope, hold_kscale, hold_partial};

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic           slot_clk;
    view_parameters stored;

    clock_gate u_slot_gate (
      .clk        (core_clk),
      .enable     ((view_start && view_tag == 1'(slot)) || rst),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    // The select leaves out view_start, which comes late from the sequencer. The gate opens only at
    // a view start of this slot's tag.
    always_ff @(posedge slot_clk) begin
      if (rst) begin
        stored <= '0;
      end else if (commit_waiting) begin
        stored <= holding;
      end else begin
        stored <= slots[1-slot];
      end
    end

    assign slots[slot] = stored;

    assign origin[slot] = stored.origin;
    assign pitch[slot] = stored.pitch;
    assign slope[slot] = stored.slope;
    assign kscale[slot] = stored.kscale;
    assign partial[slot] = stored.partial;
  end

  // status counters
  assign views_next = views + 16'(view_done);

  assign fill_errors_next = fill_errors | fill_error;

  assign saturation_next = saturation | saturated;

  clock_gate u_views_gate (
    .clk        (core_clk),
    .enable     (view_done || rst),
    .test_enable(scan_en),
    .gated_clk  (views_clk)
  );

  always_ff @(posedge views_clk) begin
    if (rst) begin
      views <= '0;
    end else begin
      views <= views_next;
    end
  end

  // an error in the snapshot cycle is reported and also kept
  always_ff @(posedge core_clk) begin
    if (rst) begin
      fill_errors <= '0;
    end else if (snapshot_capture && snapshot_clear) begin
      fill_errors <= fill_error;
    end else begin
      fill_errors <= fill_errors_next;
    end
  end

  // a clamp in the snapshot cycle is reported and also kept
  always_ff @(posedge core_clk) begin
    if (rst) begin
      saturation <= '0;
    end else if (snapshot_capture && snapshot_clear) begin
      saturation <= saturated;
    end else begin
      saturation <= saturation_next;
    end
  end

  // snapshot handshake
  assign snapshot_capture = snapshot_request != snapshot_seen && !cfg_in_reset && !rst;

  always_ff @(posedge core_clk) begin
    if (rst || cfg_in_reset || snapshot_capture) begin
      snapshot_seen <= snapshot_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      snapshot_ack_toggle <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_ack_toggle <= !snapshot_ack_toggle;
    end
  end

  // The snapshot registers keep their values through a core reset, so a capture that crosses just
  // before the reset is never torn by it. They clear with the register side instead, which takes them
  // only at an acknowledge and drops every acknowledge while it is in reset.
  clock_gate u_snapshot_gate (
    .clk        (core_clk),
    .enable     (snapshot_capture || cfg_in_reset),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (cfg_in_reset) begin
      snapshot_views      <= '0;
      snapshot_errors     <= '0;
      snapshot_saturation <= '0;
    end else begin
      snapshot_views      <= views_next;
      snapshot_errors     <= fill_errors_next;
      snapshot_saturation <= saturation_next;
    end
  end

endmodule
