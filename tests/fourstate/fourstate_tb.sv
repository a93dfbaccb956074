`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_HALF_NS   = 0.434;
  localparam real CFG_HALF_NS    = 2.5;
  localparam int  RESET_CFG      = 10;
  localparam int  RUN_CORE       = 800;
  localparam int  HALF_WORDS     = 512;
`ifdef EXPECTED_ALL_LAYER_REVISION
  localparam int  ALL_LAYER      = `EXPECTED_ALL_LAYER_REVISION;
`else
  localparam int  ALL_LAYER      = -1;
`endif
`ifdef EXPECTED_METAL_REVISION
  localparam int  METAL          = `EXPECTED_METAL_REVISION;
`else
  localparam int  METAL          = -1;
`endif
  localparam logic [31:0] ID     = {16'h5242, 8'(ALL_LAYER), 4'(METAL), 4'd2};

  logic         core_clk = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic         core_rst_n;
  logic         cfg_rst_n;

  logic         dfill_valid;
  logic         dfill_ready;
  logic [127:0] dfill_data;
  logic [8:0]   dfill_addr;
  logic         dfill_half;
  logic         cfill_valid;
  logic         cfill_ready;
  logic [127:0] cfill_data;
  logic [8:0]   cfill_addr;
  logic         cfill_half;

  logic         out_valid;
  logic         out_ready;
  logic [31:0]  out_data;
  logic [16:0]  out_tag;

  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;

  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         released = 1'b0;
  int           unknown_count = 0;
  int           direct_beats = 0;
  int           conjugate_beats = 0;
  int           output_beats = 0;
  int           register_reads = 0;
  logic [31:0]  id_read = 'x;
  logic [31:0]  saturation_read = 'x;
  logic         registers_done = 1'b0;
  logic         stitched = 1'b0;

  rebinner dut (.*);

  // clocks, cfg_clk offset from core_clk
  always #(CORE_HALF_NS) core_clk = !core_clk;

  initial begin
    #(0.131);
    forever #(CFG_HALF_NS) cfg_clk = !cfg_clk;
  end

  // both resets, then release
  initial begin
    core_rst_n  = 1'b0;
    cfg_rst_n   = 1'b0;
    dfill_valid = 1'b0;
    dfill_data  = '0;
    dfill_addr  = '0;
    dfill_half  = 1'b0;
    cfill_valid = 1'b0;
    cfill_data  = '0;
    cfill_addr  = '0;
    cfill_half  = 1'b0;
    out_ready   = 1'b0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;

    repeat (RESET_CFG) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released = 1'b1;

    fork
      fill(1'b0);
      fill(1'b1);
      registers();
      drain();
    join_none

    repeat (RUN_CORE) @(posedge core_clk);
    finish();
  end

  // control outputs known after release
  // A stitched netlist drives scan_out from the last flop of each chain,
  // which need not have a reset, so +stitched leaves it out.
  initial begin
    stitched = $test$plusargs("stitched");
  end

  task automatic sample(string clock);
    // Icarus 13 misreports $isunknown on a concatenation of nets, so each output is tested alone.
    if ($isunknown(dfill_ready) || $isunknown(cfill_ready) || $isunknown(out_valid) ||
        $isunknown(reg_ack) || (!stitched && $isunknown(scan_out))) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("unknown at %0t ps (%s): dfill_ready=%b cfill_ready=%b out_valid=%b reg_ack=%b scan_out=%b",
                 $realtime, clock, dfill_ready, cfill_ready, out_valid, reg_ack, scan_out);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (released) begin
      sample("core_clk");
    end
  end

  always @(negedge cfg_clk) begin
    if (released) begin
      sample("cfg_clk");
    end
  end

  // fill beats, half 0 in ascending address order
  task automatic fill(input logic conjugate);
    for (int address = 0; address < HALF_WORDS; address++) begin
      @(negedge core_clk);
      if (conjugate) begin
        cfill_valid = 1'b1;
        cfill_addr  = 9'(address);
        cfill_data  = {8{16'(address * 37 + 1000)}};
      end else begin
        dfill_valid = 1'b1;
        dfill_addr  = 9'(address);
        dfill_data  = {8{16'(address * 29 - 500)}};
      end
      do begin
        @(posedge core_clk);
      end while (!(conjugate ? cfill_ready : dfill_ready));
      if (conjugate) begin
        conjugate_beats++;
      end else begin
        direct_beats++;
      end
    end
    @(negedge core_clk);
    if (conjugate) begin
      cfill_valid = 1'b0;
    end else begin
      dfill_valid = 1'b0;
    end
  endtask

  // register access on cfg_clk
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(posedge cfg_clk);
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  task automatic registers();
    logic [31:0] data;

    // An unknown request shows that an X at a port reaches the checks.
    if ($test$plusargs("unknown_request")) begin
      @(negedge cfg_clk);
      reg_req = 1'bx;
      return;
    end

    access(1'b0, 12'h000, '0, id_read);
    register_reads++;
    access(1'b0, 12'h028, '0, saturation_read);
    register_reads++;
    access(1'b1, 12'h004, 32'(20'sd16384), data);
    access(1'b1, 12'h008, 32'd1024, data);
    access(1'b1, 12'h00C, 32'(12'sd100), data);
    access(1'b1, 12'h010, 32'd1, data);
    access(1'b0, 12'h014, '0, data);
    register_reads++;
    registers_done = 1'b1;
  endtask

  // receiver refuses one beat in four
  task automatic drain();
    int cycle = 0;
    forever begin
      @(negedge core_clk);
      out_ready = (cycle % 4) != 3;
      cycle++;
      @(posedge core_clk);
      if (out_valid === 1'b1 && out_ready) begin
        output_beats++;
      end
    end
  endtask

  function automatic logic id_matches(input logic [31:0] value);
    return !$isunknown(value) && value === ID;
  endfunction

  task automatic finish();
    int problems = 0;

    $display("fill beats %0d direct, %0d conjugate; output beats %0d; register reads %0d, ID %h, SATURATION %h",
             direct_beats, conjugate_beats, output_beats, register_reads, id_read, saturation_read);
    if (unknown_count != 0) begin
      $display("FOURSTATE FAIL: control output unknown in %0d samples after reset", unknown_count);
      problems++;
    end
    if (ALL_LAYER < 0 || METAL < 0) begin
      $display("FOURSTATE FAIL: no expected ID revision fields from the build (EXPECTED_ALL_LAYER_REVISION, EXPECTED_METAL_REVISION)");
      problems++;
    end else if (!registers_done || !id_matches(id_read)) begin
      $display("FOURSTATE FAIL: register reads did not complete with ID %h", ID);
      problems++;
    end
    // the saturation flags are clear after reset
    if (registers_done && $isunknown(saturation_read)) begin
      $display("FOURSTATE FAIL: SATURATION read %b after reset, with unknown bits", saturation_read);
      problems++;
    end else if (registers_done && saturation_read !== '0) begin
      $display("FOURSTATE FAIL: SATURATION read %h after reset instead of 0", saturation_read);
      problems++;
    end
    if (direct_beats != HALF_WORDS || conjugate_beats != HALF_WORDS) begin
      $display("FOURSTATE FAIL: fill beats did not complete");
      problems++;
    end
    if (output_beats == 0) begin
      $display("FOURSTATE FAIL: no output beat");
      problems++;
    end
    if (problems == 0) begin
      $display("FOURSTATE PASS");
    end
    $finish(0);
  endtask

endmodule
