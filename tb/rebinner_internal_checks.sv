module rebinner_internal_checks;

  logic [1:0][3:0] reads_seen;
  logic [1:0][3:0] chip_enable;
  logic [1:0][3:0] write_enable;
  logic view_gate_seen;
  logic [1:0] kept_due = '0;
  int capture_hits [2] = '{default: 0};
  int capture_step [2] = '{default: -1};
  bit sweep_reported = 0;
  bit reset_sweep_capture [int];
  bit reset_sweep_reported = 0;
  int reset_sweep_first = -1;
  int reset_sweep_dropped = 0;

  // macro pins, {half, parity} per bank
  always @(rebinner_tb.core_sample) begin
    chip_enable[0] = {rebinner_tb.dut.u_direct_bank.u_half1_odd.u_macro.ce_in,
                      rebinner_tb.dut.u_direct_bank.u_half1_even.u_macro.ce_in,
                      rebinner_tb.dut.u_direct_bank.u_half0_odd.u_macro.ce_in,
                      rebinner_tb.dut.u_direct_bank.u_half0_even.u_macro.ce_in};
    chip_enable[1] = {rebinner_tb.dut.u_conjugate_bank.u_half1_odd.u_macro.ce_in,
                      rebinner_tb.dut.u_conjugate_bank.u_half1_even.u_macro.ce_in,
                      rebinner_tb.dut.u_conjugate_bank.u_half0_odd.u_macro.ce_in,
                      rebinner_tb.dut.u_conjugate_bank.u_half0_even.u_macro.ce_in};
    write_enable[0] = {rebinner_tb.dut.u_direct_bank.u_half1_odd.u_macro.we_in,
                       rebinner_tb.dut.u_direct_bank.u_half1_even.u_macro.we_in,
                       rebinner_tb.dut.u_direct_bank.u_half0_odd.u_macro.we_in,
                       rebinner_tb.dut.u_direct_bank.u_half0_even.u_macro.we_in};
    write_enable[1] = {rebinner_tb.dut.u_conjugate_bank.u_half1_odd.u_macro.we_in,
                       rebinner_tb.dut.u_conjugate_bank.u_half1_even.u_macro.we_in,
                       rebinner_tb.dut.u_conjugate_bank.u_half0_odd.u_macro.we_in,
                       rebinner_tb.dut.u_conjugate_bank.u_half0_even.u_macro.we_in};
    view_gate_seen = rebinner_tb.dut.u_config_sync.u_views_gate.enable;

    // a saturation in the capture cycle of a clearing snapshot is kept after the clear
    for (int l = 0; l < 2; l++) begin
      if (kept_due[l] && rebinner_tb.core_rst_n && rebinner_tb.dut.u_config_sync.saturation[l] !== 1'b1) begin
        rebinner_tb.fail($sformatf("lane %0d saturated in the capture cycle of a clearing snapshot, flag not kept", l));
      end
    end
    kept_due = rebinner_tb.dut.u_config_sync.snapshot_capture && rebinner_tb.dut.u_config_sync.snapshot_clear
               ? rebinner_tb.dut.u_config_sync.saturated : 2'b00;
    for (int l = 0; l < 2; l++) begin
      if (kept_due[l] && rebinner_tb.sweep_step >= 0) begin
        capture_hits[l]++;
        capture_step[l] = rebinner_tb.sweep_step;
      end
    end

    // the sweep must have met the capture cycle, in the step that showed it at the ports
    if (rebinner_tb.sweep_done && !sweep_reported) begin
      sweep_reported = 1'b1;
      for (int l = 0; l < 2; l++) begin
        $display("lane %0d saturated in the capture cycle of a clearing snapshot in %0d sweep steps (step %0d)", l,
                 capture_hits[l], capture_step[l]);
        if (capture_hits[l] == 0) begin
          rebinner_tb.fail($sformatf("the sweep never saturated lane %0d in the capture cycle", l));
        end else if (capture_step[l] != rebinner_tb.sweep_both_step[l]) begin
          rebinner_tb.fail($sformatf("lane %0d saturated in the capture cycle in sweep step %0d, the ports showed step %0d",
                                     l, capture_step[l], rebinner_tb.sweep_both_step[l]));
        end
      end
    end
  end

  // The core's capture in the snapshot sweep of the core reset. Once the reset comes late enough for the
  // capture, every later step has it too, and the ports show this capture only where the core took it.
  always @(rebinner_tb.core_sample) begin
    if (rebinner_tb.reset_sweep_step >= 0 && rebinner_tb.dut.u_config_sync.snapshot_capture === 1'b1) begin
      reset_sweep_capture[rebinner_tb.reset_sweep_step] = 1'b1;
    end
    if (rebinner_tb.reset_sweep_done && !reset_sweep_reported) begin
      reset_sweep_reported = 1'b1;
      for (int k = 0; k < $size(rebinner_tb.reset_sweep_outcome); k++) begin
        if (reset_sweep_capture.exists(k)) begin
          if (reset_sweep_first < 0) begin
            reset_sweep_first = k;
          end
          if (rebinner_tb.reset_sweep_outcome[k] != rebinner_tb.OUTCOME_THIS) begin
            reset_sweep_dropped++;
          end
        end else begin
          if (reset_sweep_first >= 0) begin
            rebinner_tb.fail($sformatf("the core captured the snapshot in sweep step %0d but not in the later step %0d",
                                       reset_sweep_first, k));
          end
          if (rebinner_tb.reset_sweep_outcome[k] == rebinner_tb.OUTCOME_THIS) begin
            rebinner_tb.fail($sformatf("snapshot sweep step %0d shows a capture that the core never took", k));
          end
        end
      end
      $display("snapshot sweep of the core reset: the core captured from step %0d on, in %0d steps, and the register side dropped %0d of them",
               reset_sweep_first, reset_sweep_capture.num(), reset_sweep_dropped);
      if (reset_sweep_first <= 0) begin
        rebinner_tb.fail("the snapshot sweep of the core reset did not start before the core's capture");
      end
    end
  end

  // compared after the bench has set its expectations for the same cycle
  always @(posedge rebinner_tb.core_clk) begin
    if (rebinner_tb.internal_check) begin
      for (int b = 0; b < 2; b++) begin
        reads_seen[b] = chip_enable[b] & ~write_enable[b];
        if (reads_seen[b] !== rebinner_tb.reads_expected[0][b] && reads_seen[b] !== rebinner_tb.reads_expected[1][b]) begin
          rebinner_tb.fail($sformatf("%s macro reads %b ({half, parity}, ce_in without we_in), expected %b",
                                     b ? "conjugate" : "direct", reads_seen[b], rebinner_tb.reads_expected[0][b]));
        end
      end
      if (view_gate_seen !== rebinner_tb.view_gate_expected) begin
        rebinner_tb.fail($sformatf("view counter clock enable %b, expected %b", view_gate_seen,
                                   rebinner_tb.view_gate_expected));
      end
    end
  end

endmodule

bind rebinner_tb rebinner_internal_checks internal_checks ();
