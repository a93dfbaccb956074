module window_select #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    stall,
  input  logic                    scan_en,

  input  logic                    valid_in,
  input  logic [127:0]            capture_even,
  input  logic [127:0]            capture_odd,
  input  logic                    low_is_odd,
  input  logic [2:0]              offset,
  input  logic                    partial,

  output logic [LANES+2:0][15:0]  rows
);

  localparam int OUTER = LANES + 2;

  logic [15:0][15:0]      octets;
  logic [OUTER:0][15:0]   window;
  logic                   inner_clk;
  logic                   outer_clk;
  logic [OUTER-1:1][15:0] inner_rows;
  logic [15:0]            first_row;
  logic [15:0]            last_row;

  // octet order and shift
  assign octets = low_is_odd ? {capture_even, capture_odd} : {capture_odd, capture_even};

  always_comb begin
    for (int m = 0; m <= OUTER; m++) begin
      window[m] = octets[int'(offset) + m];
    end
  end

  // stage 7 inner rows
  clock_gate u_inner_gate (
    .clk        (clk),
    .enable     (valid_in && !stall),
    .test_enable(scan_en),
    .gated_clk  (inner_clk)
  );

  always_ff @(posedge inner_clk) begin
    inner_rows <= window[OUTER-1:1];
  end

  // Rows 0 and LANES+2 feed only outer taps, so they hold in partial load.
  clock_gate u_outer_gate (
    .clk        (clk),
    .enable     (valid_in && !stall && !partial),
    .test_enable(scan_en),
    .gated_clk  (outer_clk)
  );

  always_ff @(posedge outer_clk) begin
    first_row <= window[0];
    last_row  <= window[OUTER];
  end

  assign rows = {last_row, inner_rows, first_row};

endmodule
