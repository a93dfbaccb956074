module window_plan #(
  parameter int LANES = 2
) (
  input  logic signed [11:0]     row,
  input  logic [4:0]             local_channel,
  input  logic                   partial,

  output logic [LANES-1:0][3:0]  use_tap,
  output logic                   read_even,
  output logic                   read_odd,
  output logic [7:0]             even_address,
  output logic [7:0]             odd_address,
  output logic                   low_is_odd,
  output logic [2:0]             offset
);

  localparam int ROWS = LANES + 3;

  logic signed [12:0] start;
  logic [ROWS-1:0]    row_in_range;
  logic [ROWS-1:0]    row_used;
  logic               low_needed;
  logic               high_needed;

  // window start and octet
  assign start      = 13'(row) - 13'sd1;
  assign offset     = start[2:0];
  assign low_is_odd = start[3];

  // rows 0 to 127 exist
  always_comb begin
    for (int m = 0; m < ROWS; m++) begin
      row_in_range[m] = (start + 13'(m)) >>> 7 == 13'sd0;
    end
  end

  // tap masks
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar i = 0; i < 4; i++) begin : g_tap
      assign use_tap[l][i] = row_in_range[l + i] && !(partial && (i == 0 || i == 3));
    end
  end

  // rows 0 and LANES+2 serve only outer taps
  always_comb begin
    for (int m = 0; m < ROWS; m++) begin
      row_used[m] = row_in_range[m] && !(partial && (m == 0 || m == ROWS - 1));
    end
  end

  // octets that an unmasked tap needs
  always_comb begin
    low_needed  = 1'b0;
    high_needed = 1'b0;
    for (int m = 0; m < ROWS; m++) begin
      if (int'(offset) + m < 8) begin
        low_needed = low_needed || row_used[m];
      end else begin
        high_needed = high_needed || row_used[m];
      end
    end
  end

  assign read_even = low_is_odd ? high_needed : low_needed;
  assign read_odd  = low_is_odd ? low_needed : high_needed;

  // macro addresses {j, o[3:1]}
  assign odd_address  = {local_channel, start[6:4]};
  assign even_address = {local_channel, start[6:4] + {2'b00, low_is_odd}};

endmodule
