module fill_port #(
  parameter int EXTRA_STAGE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_n_async,
  input  logic         scan_en,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic [8:0]   fill_addr,
  input  logic         fill_half,

  output logic         write_valid,
  output logic         write_half,
  output logic [8:0]   write_addr,
  output logic [127:0] write_data,

  input  logic [1:0]   release_half,
  output logic [1:0]   half_full,
  output logic         error_pulse
);

  logic         ready_flop;
  logic         accept;
  logic         beat_valid;
  logic         beat_clk;
  logic [127:0] beat_data;
  logic [8:0]   beat_addr;
  logic         beat_half;
  logic         fill_half_current;
  logic [8:0]   expected_addr;
  logic         beat_good;
  logic         beat_last;
  logic         next_fill_half;
  logic [8:0]   next_expected_addr;
  logic [1:0]   next_half_full;
  logic         accept_last;

  assign fill_ready = ready_flop & reset_n_async;

  assign accept = fill_valid & fill_ready;

  // beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fill_data;
    beat_addr <= fill_addr;
    beat_half <= fill_half;
  end

  // half and order check
  assign beat_good = beat_valid & (beat_half == fill_half_current) & (beat_addr == expected_addr);
  assign beat_last = beat_good & (expected_addr == 9'd511);

  assign error_pulse = beat_valid & ~beat_good;

  assign next_fill_half = fill_half_current ^ beat_last;
  assign next_expected_addr = expected_addr + {8'd0, beat_good};
  assign next_half_full[0] = (half_full[0] & ~release_half[0]) | (beat_last & ~fill_half_current);
  assign next_half_full[1] = (half_full[1] & ~release_half[1]) | (beat_last & fill_half_current);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half_current <= 1'b0;
      expected_addr     <= 9'd0;
      half_full         <= 2'b00;
    end else begin
      fill_half_current <= next_fill_half;
      expected_addr     <= next_expected_addr;
      half_full         <= next_half_full;
    end
  end

  // The beat accepted at this edge is checked only in the next cycle, so the ready flop looks
  // at it directly. Otherwise the beat after the 512th word could be accepted into a full half.
  assign accept_last = accept & (fill_half == next_fill_half) & (fill_addr == 9'd511) & (next_expected_addr == 9'd511);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= ~next_half_full[next_fill_half ^ accept_last];
    end
  end

  // write path
  if (EXTRA_STAGE == 0) begin : direct_write

    assign write_valid = beat_good;
    assign write_half  = beat_half;
    assign write_addr  = beat_addr;
    assign write_data  = beat_data;

  end else begin : staged_write

    logic write_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= beat_good;
      end
    end

    clock_gate u_write_gate (
      .clk        (clk),
      .enable     (beat_good),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_half <= beat_half;
      write_addr <= beat_addr;
      write_data <= beat_data;
    end

  end

`ifndef SYNTHESIS
  // a full half is never written
  always @(posedge clk) begin
    if (!rst && beat_good) begin
      assert (!half_full[fill_half_current])
        else $error("fill_port: write to full half %0d", fill_half_current);
    end
  end
`endif

endmodule
