`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real HALF_NS = 5.0;
  localparam int  CHAINS  = 16;
  localparam int  MARGIN  = 64;
  localparam int  LIMIT   = 8192;

  logic         core_clk = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n  = 1'b1;

  logic         dfill_valid = 1'b0;
  logic         dfill_ready;
  logic [127:0] dfill_data = '0;
  logic [8:0]   dfill_addr = '0;
  logic         dfill_half = 1'b0;
  logic         cfill_valid = 1'b0;
  logic         cfill_ready;
  logic [127:0] cfill_data = '0;
  logic [8:0]   cfill_addr = '0;
  logic         cfill_half = 1'b0;

  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [31:0]  out_data;
  logic [16:0]  out_tag;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;

  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  // Unknown until the first recorded cycle, so an early edge shifts nothing known.
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  int           scan_flops = 0;
  int           cycles;
  real          cfg_delay_ns = 0.0;
  int           seed = 1;
  logic [CHAINS-1:0] applied [LIMIT];
  logic [CHAINS-1:0] seen [LIMIT];

  rebinner dut (.*);

  // shift clocks, cfg_clk delayed by +cfg_delay_ns (negative leads)
  always #(HALF_NS) core_clk = !core_clk;

  initial begin
    void'($value$plusargs("cfg_delay_ns=%f", cfg_delay_ns));
    if (cfg_delay_ns < 0.0) begin
      #(2.0 * HALF_NS + cfg_delay_ns);
    end else begin
      #(cfg_delay_ns);
    end
    forever #(HALF_NS) cfg_clk = !cfg_clk;
  end

  // shift
  // Every flop starts unknown, so a chain of N flops shows X at its output
  // for exactly N shift cycles, and the first known bit gives the length.
  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
      $display("SCAN FAIL: no scan flop count given");
      $finish(0);
    end
    cycles = 2 * ((scan_flops + CHAINS - 1) / CHAINS) + MARGIN;
    if (cycles > LIMIT) begin
      $display("SCAN FAIL: %0d scan flops need a longer record than %0d cycles", scan_flops, LIMIT);
      $finish(0);
    end
    $display("shift of %0d cycles, cfg_clk %0.1f ns after core_clk, %0d scan flops",
             cycles, cfg_delay_ns, scan_flops);

    // scan_out is strobed a quarter period after the falling edge. A chain
    // that ends on a lockup latch changes at the falling edge of its clock,
    // and one that ends on a cfg_clk flop at its rising edge, so for cfg_clk
    // up to 2 ns early or late the strobe falls between the two.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      applied[cycle] = 16'($random(seed));
      scan_in = applied[cycle];
      #(HALF_NS / 2.0);
      seen[cycle] = scan_out;
    end
    check();
  end

  // Icarus 13 gives $isunknown as 1 for a bit of an array word at a variable index.
  function automatic logic known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic check();
    int total = 0;
    int shortest = cycles;
    int longest = 0;
    int problems = 0;
    int length;
    int mismatches;
    int first_mismatch;
    logic inverted;

    $display("chain  length  output");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      mismatches = 0;
      first_mismatch = -1;
      while (length < cycles && !known(seen[length][chain])) begin
        length++;
      end
      if (length == 0) begin
        $display("SCAN FAIL: scan_out[%0d] is known before the first shift, so no flop drives it", chain);
        problems++;
        continue;
      end
      if (length > cycles - MARGIN) begin
        $display("SCAN FAIL: scan_out[%0d] stays unknown for %0d of %0d cycles, the chain is broken",
                 chain, length, cycles);
        problems++;
        continue;
      end

      inverted = seen[length][chain] ^ applied[0][chain];
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (applied[cycle - length][chain] ^ inverted)) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end
      $display("%5d  %6d  %s", chain, length, inverted ? "inverted" : "true");
      if (mismatches != 0) begin
        $display("SCAN FAIL: scan_out[%0d] differs from scan_in[%0d] %0d cycles earlier in %0d of %0d cycles, first in cycle %0d",
                 chain, chain, length, mismatches, cycles - length, first_mismatch);
        problems++;
      end

      // every SDFH inverts, so the data leaves inverted after an odd number of flops
      if (inverted != length[0]) begin
        $display("SCAN FAIL: chain %0d of %0d flops leaves %s", chain, length,
                 inverted ? "inverted" : "true");
        problems++;
      end
      total += length;
      shortest = length < shortest ? length : shortest;
      longest = length > longest ? length : longest;
    end

    if (problems == 0 && longest - shortest > 1) begin
      $display("SCAN FAIL: chains of %0d to %0d flops are not balanced", shortest, longest);
      problems++;
    end
    if (problems == 0 && total != scan_flops) begin
      $display("SCAN FAIL: chains hold %0d flops of %0d", total, scan_flops);
      problems++;
    end
    if (problems == 0) begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d in all", CHAINS, shortest, longest, total);
    end
    $finish(0);
  endtask

endmodule
