module output_stage #(
  parameter int LANES        = 2,
  parameter int STALL_COPIES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    reset_n_async,
  input  logic                    scan_en,

  input  logic                    valid_in,
  input  logic [16*LANES-1:0]     data_in,
  input  logic [16:0]             tag_in,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [16*LANES-1:0]     out_data,
  output logic [16:0]             out_tag,

  output logic [STALL_COPIES-1:0] stall
);

  logic                output_valid;
  logic                skid_valid;
  logic                local_stall;
  logic                refused;
  logic                next_valid;
  logic                output_clk;
  logic                skid_clk;
  logic [16*LANES-1:0] skid_data;
  logic [16:0]         skid_tag;

  assign out_valid = output_valid & reset_n_async;

  assign refused = output_valid & ~out_ready;

  // The skid is empty whenever the stall is low, so the output register takes the skid
  // while stalled and the pipeline's beat otherwise.
  assign next_valid = local_stall ? skid_valid : valid_in;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      output_valid <= refused | next_valid;
      skid_valid   <= refused & next_valid;
    end
  end

  // output register
  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (~refused & next_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= local_stall ? skid_data : data_in;
    out_tag  <= local_stall ? skid_tag : tag_in;
  end

  // skid register
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (refused & ~local_stall & valid_in),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= data_in;
    skid_tag  <= tag_in;
  end

  // stall copies
  // Every copy is its own flop with the same input, one for this stage and one per region
  // of the pipeline, so synthesis must not merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      local_stall <= 1'b0;
    end else begin
      local_stall <= refused;
    end
  end

  for (genvar i = 0; i < STALL_COPIES; i++) begin : stall_copy
    logic stall_flop;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        stall_flop <= 1'b0;
      end else begin
        stall_flop <= refused;
      end
    end

    assign stall[i] = stall_flop;
  end

endmodule
