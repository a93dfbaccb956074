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
  int           measured_length [CHAINS];
  logic         measured_inversion [CHAINS];
  int           problems = 0;

  // chain map
  localparam int DEPTH = 1024;
  localparam int FLOPS = CHAINS * DEPTH;
  string        chain_map;
  int           chain_length [CHAINS];
  logic         chain_inversion [CHAINS];
  logic         parity [CHAINS][DEPTH];
  string        flop_name [FLOPS];
  int           flop_chain [FLOPS];
  int           flop_position [FLOPS];
  int           flop_count = 0;
  int           longest_chain = 0;
  localparam int NAMED = 64;
  string        named [NAMED];
  int           named_index [NAMED];
  int           named_count = 0;

  // capture
  localparam int FLAGS = 6;
  logic         load [CHAINS][DEPTH];
  logic [CHAINS-1:0] unloaded [DEPTH];
  string        flag_name [FLAGS] = '{"u_config_sync.saturation[0]", "u_config_sync.saturation[1]",
                                      "snapshot_saturation[0]", "snapshot_saturation[1]",
                                      "u_config_regs.saturation[0]", "u_config_regs.saturation[1]"};
  logic [FLAGS-1:0] expected;
  string        pending = "";
  int           captures = 0;
  int           capture_misses = 0;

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
    void'($value$plusargs("chain_map=%s", chain_map));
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
    if (!$test$plusargs("shift_only")) begin
      capture_flags();
    end
    $finish(0);
  end

  // Icarus 13 gives $isunknown as 1 for a bit of an array word at a variable index.
  function automatic logic known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic check();
    int total = 0;
    int shortest = cycles;
    int longest = 0;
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
      measured_length[chain] = length;
      measured_inversion[chain] = inverted;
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
  endtask

  // chain map
  task automatic read_map();
    int file;
    int count;
    int chain;
    int position;
    int length;
    int value;
    string kind;
    string name;

    file = $fopen(chain_map, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open the chain map %s", chain_map);
      problems++;
      return;
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "chain") begin
        count = $fscanf(file, "%d %d %d", chain, length, value);
        if (count != 3 || chain < 0 || chain >= CHAINS || length < 1 || length > DEPTH) begin
          $display("SCAN FAIL: unreadable chain line in %s", chain_map);
          problems++;
          break;
        end
        chain_length[chain] = length;
        chain_inversion[chain] = value[0];
        longest_chain = length > longest_chain ? length : longest_chain;
      end else if (kind == "flop") begin
        count = $fscanf(file, "%d %d %d %s", chain, position, value, name);
        if (count != 4 || chain < 0 || chain >= CHAINS || position < 0 || position >= DEPTH || flop_count >= FLOPS) begin
          $display("SCAN FAIL: unreadable flop line in %s", chain_map);
          problems++;
          break;
        end
        parity[chain][position] = value[0];
        flop_name[flop_count] = name;
        flop_chain[flop_count] = chain;
        flop_position[flop_count] = position;
        flop_count++;
      end else begin
        $display("SCAN FAIL: unreadable line in %s", chain_map);
        problems++;
        break;
      end
    end
    $fclose(file);
  endtask

  // each named flop is searched for once
  task automatic locate(input string name, output int index);
    for (int entry = 0; entry < named_count; entry++) begin
      if (named[entry] == name) begin
        index = named_index[entry];
        return;
      end
    end
    index = -1;
    for (int flop = 0; flop < flop_count; flop++) begin
      if (flop_name[flop] == name) begin
        index = flop;
      end
    end
    if (index < 0) begin
      $display("SCAN FAIL: no scan flop %s on the chains", name);
      capture_misses++;
    end
    if (named_count < NAMED) begin
      named[named_count] = name;
      named_index[named_count] = index;
      named_count++;
    end
  endtask

  // values to load, by flop name
  task automatic set_flop(input string name, input logic value);
    int index;
    locate(name, index);
    if (index >= 0) begin
      load[flop_chain[index]][flop_position[index]] = value;
    end
  endtask

  task automatic quiet();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < DEPTH; position++) begin
        load[chain][position] = 1'b0;
      end
    end
    set_flop("u_config_sync.cfg_reset_n_sync", 1'b1);
  endtask

  task automatic lane(input int index, input logic valid, input logic stalled, input logic [17:0] quotient);
    set_flop($sformatf("g_lane[%0d].u_lane.valid_16", index), valid);
    set_flop($sformatf("g_lane[%0d].u_lane.stall", index), stalled);
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      set_flop($sformatf("g_lane[%0d].u_lane.quotient_16[%0d]", index, bit_index), quotient[bit_index]);
    end
  endtask

  task automatic flags(input logic [1:0] sticky, input logic [1:0] copy, input logic [1:0] register);
    logic [FLAGS-1:0] value;
    value = {register, copy, sticky};
    for (int flag = 0; flag < FLAGS; flag++) begin
      set_flop(flag_name[flag], value[flag]);
    end
  endtask

  task automatic core_snapshot(input logic clear);
    set_flop("u_config_sync.snapshot_request", 1'b1);
    set_flop("snapshot_clear", clear);
  endtask

  task automatic register_snapshot();
    set_flop("u_config_regs.snapshot_pending", 1'b1);
    set_flop("u_config_regs.snapshot_ack_sync", 1'b1);
  endtask

  // Shifts the load in and the last capture out. Resets stay inactive while
  // shifting, and scan_mode takes them straight from the ports.
  task automatic shift();
    int position;
    for (int cycle = 0; cycle < longest_chain; cycle++) begin
      @(negedge core_clk);
      scan_en = 1'b1;
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      position = longest_chain - 1 - cycle;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = position < chain_length[chain] ? load[chain][position] ^ parity[chain][position] : 1'b0;
      end
      #(HALF_NS / 2.0);
      unloaded[cycle] = scan_out;
    end
    if (pending != "") begin
      compare();
    end
  endtask

  task automatic compare();
    logic [FLAGS-1:0] observed;
    int index;
    int chain;
    int position;
    observed = 'x;
    for (int flag = 0; flag < FLAGS; flag++) begin
      locate(flag_name[flag], index);
      if (index >= 0) begin
        chain = flop_chain[index];
        position = flop_position[index];
        observed[flag] = unloaded[chain_length[chain] - 1 - position][chain] ^ chain_inversion[chain] ^ parity[chain][position];
      end
    end
    $display("%-44s  %b%b      %b%b    %b%b", pending, observed[1], observed[0], observed[3], observed[2],
             observed[5], observed[4]);
    for (int flag = 0; flag < FLAGS; flag++) begin
      locate(flag_name[flag], index);
      if (index >= 0 && observed[flag] !== expected[flag]) begin
        $display("SCAN FAIL: capture \"%s\" gives %s %b, not %b", pending, flag_name[flag], observed[flag],
                 expected[flag]);
      end
      if (observed[flag] !== expected[flag]) begin
        capture_misses++;
      end
    end
    pending = "";
  endtask

  // One clock with scan_en low. The flags expected after it are worked out
  // from the RTL for the loaded state.
  task automatic capture(input string title, input logic core_reset, input logic cfg_reset,
                         input logic [1:0] sticky, input logic [1:0] copy, input logic [1:0] register);
    shift();
    @(negedge core_clk);
    scan_en = 1'b0;
    core_rst_n = !core_reset;
    cfg_rst_n = !cfg_reset;
    pending = title;
    expected = {register, copy, sticky};
    captures++;
  endtask

  // flag captures
  // Flops not named are loaded with 0 and the configuration reset
  // synchronizer with 1, so nothing stalls, no snapshot is under way and
  // neither domain is in reset. The core copy that the register side takes is
  // held in every capture, so the result does not depend on which clock
  // rises first.
  task automatic capture_flags();
    if (chain_map == "") begin
      $display("SCAN FAIL: no chain map, so the flags are not captured");
      problems++;
      return;
    end
    read_map();
    if (problems != 0) begin
      $display("SCAN FAIL: the flags are not captured");
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] != measured_length[chain] || chain_inversion[chain] !== measured_inversion[chain]) begin
        $display("SCAN FAIL: the chain map gives chain %0d %0d flops (%s), the shift %0d (%s)", chain,
                 chain_length[chain], chain_inversion[chain] ? "inverted" : "true", measured_length[chain],
                 measured_inversion[chain] ? "inverted" : "true");
        problems++;
      end
    end
    if (problems != 0) begin
      $display("SCAN FAIL: the flags are not captured");
      return;
    end
    $display("capture                                       sticky  copy  register");

    quiet();
    lane(0, 1'b1, 1'b0, 18'h08000);
    lane(1, 1'b1, 1'b0, 18'h38000);
    flags(2'b00, 2'b01, 2'b10);
    register_snapshot();
    capture("lane 0 at 32768, lane 1 at -32768", 1'b0, 1'b0, 2'b01, 2'b01, 2'b01);

    quiet();
    lane(0, 1'b1, 1'b0, 18'h07fff);
    lane(1, 1'b1, 1'b0, 18'h37fff);
    flags(2'b00, 2'b10, 2'b01);
    capture("lane 0 at 32767, lane 1 at -32769", 1'b0, 1'b0, 2'b10, 2'b10, 2'b01);

    quiet();
    lane(0, 1'b0, 1'b0, 18'h08000);
    lane(1, 1'b1, 1'b1, 18'h37fff);
    flags(2'b01, 2'b10, 2'b11);
    core_snapshot(1'b0);
    capture("lane 0 idle, lane 1 stalled, snapshot", 1'b0, 1'b0, 2'b01, 2'b01, 2'b11);

    quiet();
    lane(0, 1'b1, 1'b0, 18'h20000);
    lane(1, 1'b1, 1'b0, 18'h00000);
    flags(2'b11, 2'b00, 2'b00);
    core_snapshot(1'b1);
    capture("lane 0 at -131072, snapshot with clear", 1'b0, 1'b0, 2'b01, 2'b11, 2'b00);

    quiet();
    lane(0, 1'b1, 1'b0, 18'h08000);
    lane(1, 1'b1, 1'b0, 18'h37fff);
    flags(2'b11, 2'b11, 2'b11);
    core_snapshot(1'b0);
    capture("both lanes clamping, core reset", 1'b1, 1'b0, 2'b00, 2'b11, 2'b11);

    quiet();
    lane(1, 1'b1, 1'b0, 18'h08000);
    flags(2'b01, 2'b11, 2'b11);
    core_snapshot(1'b1);
    set_flop("u_config_sync.cfg_reset_n_sync", 1'b0);
    capture("lane 1 at 32768, configuration reset", 1'b0, 1'b1, 2'b11, 2'b00, 2'b00);

    quiet();
    shift();

    if (capture_misses != 0) begin
      $display("SCAN FAIL: %0d misses in %0d captures", capture_misses, captures);
      problems++;
    end else begin
      $display("SCAN PASS: %0d captures, every flag as expected", captures);
    end
  endtask

endmodule
