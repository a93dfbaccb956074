module position_sequencer #(
  parameter int LANES = 2
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       stall,
  input  logic       scan_en,

  input  logic [1:0] direct_half_full,
  input  logic [1:0] conjugate_half_full,
  input  logic       start_allowed,
  output logic       view_start,
  output logic       start_tag,

  output logic       issue_valid,
  output logic [9:0] channel,
  output logic [6:0] first_row,
  output logic       view_tag,
  output logic       read_half,
  output logic       chunk_last,
  output logic       view_last,

  input  logic       capture_valid,
  input  logic       capture_half,
  input  logic       capture_chunk_last,
  input  logic       capture_view_last,
  output logic [1:0] release_half,
  output logic       view_done
);

  localparam logic [6:0] LAST_ROW = 7'(96 - LANES);

  logic       position_known;
  logic       row_wrap;
  logic       next_view_first;
  logic       next_half;
  logic       next_tag;
  logic [9:0] next_channel;
  logic [6:0] next_row;
  logic       issue;
  logic       issue_clk;
  logic       capture_taken;

  // issued position
  assign row_wrap   = first_row == LAST_ROW;
  assign chunk_last = row_wrap && channel[4:0] == 5'd31;
  assign view_last  = chunk_last && channel[9:5] == 5'd29;

  // next position
  // The issue register holds the last issued position, so the next one is its successor.
  // Until the first issue after reset that register is unknown and the view starts at zero.
  always_comb begin
    if (!position_known) begin
      next_view_first = 1'b1;
      next_half       = 1'b0;
      next_tag        = 1'b0;
      next_channel    = '0;
      next_row        = '0;
    end else begin
      next_view_first = view_last;
      next_half       = read_half ^ chunk_last;
      next_tag        = view_tag ^ view_last;

      if (row_wrap) begin
        next_row     = '0;
        next_channel = view_last ? '0 : channel + 10'd1;
      end else begin
        next_row     = first_row + 7'(LANES);
        next_channel = channel;
      end
    end
  end

  // issue when both banks hold the half
  assign issue = !stall
              && direct_half_full[next_half]
              && conjugate_half_full[next_half]
              && (!next_view_first || start_allowed);

  assign view_start = issue && next_view_first;
  assign start_tag  = next_tag;

  // stage 0 issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid    <= 1'b0;
      position_known <= 1'b0;
    end else if (!stall) begin
      issue_valid    <= issue;
      position_known <= position_known || issue;
    end
  end

  clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    channel   <= next_channel;
    first_row <= next_row;
    read_half <= next_half;
    view_tag  <= next_tag;
  end

  // half release at capture
  assign capture_taken = capture_valid && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_half <= 2'b00;
      view_done    <= 1'b0;
    end else begin
      release_half[0] <= capture_taken && capture_chunk_last && !capture_half;
      release_half[1] <= capture_taken && capture_chunk_last && capture_half;
      view_done       <= capture_taken && capture_view_last;
    end
  end

endmodule
