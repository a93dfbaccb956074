module rebinner_internal_checks;

  logic [1:0][3:0] reads_seen;
  logic [1:0][3:0] chip_enable;
  logic [1:0][3:0] write_enable;
  logic view_gate_seen;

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
