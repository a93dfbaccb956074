module view_bank #(
  parameter int ROWS = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_half,
  input  logic [8:0]   write_addr,
  input  logic [127:0] write_data,

  input  logic         read_valid,
  input  logic         read_half,
  input  logic         read_even,
  input  logic [7:0]   even_address,
  input  logic         read_odd,
  input  logic [7:0]   odd_address,
  input  logic         low_is_odd,
  input  logic [2:0]   offset,
  input  logic [ROWS-1:0] row_used,

  output logic [127:0] capture_even,
  output logic [127:0] capture_odd
);

  logic         address_even_enable;
  logic         address_odd_enable;
  logic         address_clk;
  logic         address_half;
  logic [7:0]   address_even;
  logic [7:0]   address_odd;

  logic         sampled_even_enable;
  logic         sampled_odd_enable;
  logic         sampled_clk;
  logic         sampled_half;
  logic [7:0]   sampled_even;
  logic [7:0]   sampled_odd;
  logic [7:0]   low_rows;
  logic [7:0]   high_rows;
  logic [7:0]   even_rows;
  logic [7:0]   odd_rows;
  logic [7:0]   sampled_even_rows;
  logic [7:0]   sampled_odd_rows;

  logic         macro_read_half;
  logic         macro_read_even;
  logic         macro_read_odd;
  logic [7:0]   macro_read_even_address;
  logic [7:0]   macro_read_odd_address;

  logic [3:0]   read_select;
  logic [3:0]   write_select;
  logic [3:0]   chip_enable;
  logic [3:0][7:0]   macro_address;
  logic [3:0][127:0] read_data;

  logic         capture_even_clk;
  logic         capture_odd_clk;

  // stage 4 sram address register
  always_ff @(posedge clk) begin
    if (rst) begin
      address_even_enable <= 1'b0;
      address_odd_enable  <= 1'b0;
    end else if (!stall) begin
      address_even_enable <= read_valid & read_even;
      address_odd_enable  <= read_valid & read_odd;
    end
  end

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (read_valid & (read_even | read_odd) & ~stall),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_half <= read_half;
    address_even <= even_address;
    address_odd  <= odd_address;
  end

  // rows of each macro word that an unmasked tap reads, from the stage 4 window controls
  always_comb begin
    low_rows  = '0;
    high_rows = '0;
    for (int m = 0; m < ROWS; m++) begin
      if (int'(offset) + m < 8) begin
        low_rows[int'(offset) + m] = row_used[m];
      end else begin
        high_rows[int'(offset) + m - 8] = row_used[m];
      end
    end
  end

  assign even_rows = low_is_odd ? high_rows : low_rows;
  assign odd_rows  = low_is_odd ? low_rows : high_rows;

  // stage 5 copy of what the macros sampled
  always_ff @(posedge clk) begin
    if (rst) begin
      sampled_even_enable <= 1'b0;
      sampled_odd_enable  <= 1'b0;
    end else if (!stall) begin
      sampled_even_enable <= address_even_enable;
      sampled_odd_enable  <= address_odd_enable;
    end
  end

  clock_gate u_sampled_gate (
    .clk        (clk),
    .enable     ((address_even_enable | address_odd_enable) & ~stall),
    .test_enable(scan_en),
    .gated_clk  (sampled_clk)
  );

  always_ff @(posedge sampled_clk) begin
    sampled_half      <= address_half;
    sampled_even      <= address_even;
    sampled_odd       <= address_odd;
    sampled_even_rows <= even_rows;
    sampled_odd_rows  <= odd_rows;
  end

  // While stalled, the macros read the position waiting for capture again instead of the
  // one behind it, because their output turns to X after a cycle without ce_in.
  assign macro_read_half         = stall ? sampled_half : address_half;
  assign macro_read_even         = stall ? sampled_even_enable : address_even_enable;
  assign macro_read_odd          = stall ? sampled_odd_enable : address_odd_enable;
  assign macro_read_even_address = stall ? sampled_even : address_even;
  assign macro_read_odd_address  = stall ? sampled_odd : address_odd;

  // macro selects, index {half, parity}
  assign read_select[0] = macro_read_even & ~macro_read_half;
  assign read_select[1] = macro_read_odd & ~macro_read_half;
  assign read_select[2] = macro_read_even & macro_read_half;
  assign read_select[3] = macro_read_odd & macro_read_half;

  assign write_select[0] = write_valid & ~write_half & ~write_addr[0];
  assign write_select[1] = write_valid & ~write_half & write_addr[0];
  assign write_select[2] = write_valid & write_half & ~write_addr[0];
  assign write_select[3] = write_valid & write_half & write_addr[0];

  assign chip_enable = read_select | write_select;

  assign macro_address[0] = write_select[0] ? write_addr[8:1] : macro_read_even_address;
  assign macro_address[1] = write_select[1] ? write_addr[8:1] : macro_read_odd_address;
  assign macro_address[2] = write_select[2] ? write_addr[8:1] : macro_read_even_address;
  assign macro_address[3] = write_select[3] ? write_addr[8:1] : macro_read_odd_address;

  // macros
  view_sram u_half0_even (
    .clk         (clk),
    .chip_enable (chip_enable[0]),
    .write_enable(write_select[0]),
    .address     (macro_address[0]),
    .write_data  (write_data),
    .read_data   (read_data[0])
  );

  view_sram u_half0_odd (
    .clk         (clk),
    .chip_enable (chip_enable[1]),
    .write_enable(write_select[1]),
    .address     (macro_address[1]),
    .write_data  (write_data),
    .read_data   (read_data[1])
  );

  view_sram u_half1_even (
    .clk         (clk),
    .chip_enable (chip_enable[2]),
    .write_enable(write_select[2]),
    .address     (macro_address[2]),
    .write_data  (write_data),
    .read_data   (read_data[2])
  );

  view_sram u_half1_odd (
    .clk         (clk),
    .chip_enable (chip_enable[3]),
    .write_enable(write_select[3]),
    .address     (macro_address[3]),
    .write_data  (write_data),
    .read_data   (read_data[3])
  );

  // stage 6 capture with half select
  clock_gate u_capture_even_gate (
    .clk        (clk),
    .enable     (sampled_even_enable & ~stall),
    .test_enable(scan_en),
    .gated_clk  (capture_even_clk)
  );

  clock_gate u_capture_odd_gate (
    .clk        (clk),
    .enable     (sampled_odd_enable & ~stall),
    .test_enable(scan_en),
    .gated_clk  (capture_odd_clk)
  );

  // Every capture row has a second gate behind its macro's gate, so that rows that no
  // unmasked tap reads hold their old value. A held row is never selected by a used tap.
  for (genvar r = 0; r < 8; r++) begin : g_capture_row
    logic        even_row_clk;
    logic        odd_row_clk;
    logic [15:0] even_row;
    logic [15:0] odd_row;

    clock_gate u_even_row_gate (
      .clk        (capture_even_clk),
      .enable     (sampled_even_rows[r]),
      .test_enable(scan_en),
      .gated_clk  (even_row_clk)
    );

    clock_gate u_odd_row_gate (
      .clk        (capture_odd_clk),
      .enable     (sampled_odd_rows[r]),
      .test_enable(scan_en),
      .gated_clk  (odd_row_clk)
    );

    always_ff @(posedge even_row_clk) begin
      even_row <= sampled_half ? read_data[2][16*r +: 16] : read_data[0][16*r +: 16];
    end

    always_ff @(posedge odd_row_clk) begin
      odd_row <= sampled_half ? read_data[3][16*r +: 16] : read_data[1][16*r +: 16];
    end

    assign capture_even[16*r +: 16] = even_row;
    assign capture_odd[16*r +: 16]  = odd_row;
  end

`ifndef SYNTHESIS
  // the read half and the fill half never share a macro
  always @(posedge clk) begin
    if (!rst) begin
      assert ((read_select & write_select) == 4'b0000)
        else $error("view_bank: read and write on one macro, read %b write %b", read_select, write_select);
    end
  end
`endif

endmodule
