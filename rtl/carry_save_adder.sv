module carry_save_adder #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level replaces every group of three rows by their sum and carry, so sum + carry
  // equals the sum of the rows modulo 2^WIDTH.
  always_comb begin
    logic [ROWS-1:0][WIDTH-1:0] level;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int count;
    int kept;

    level = rows;
    count = ROWS;
    for (int step = 0; step < ROWS; step++) begin
      if (count > 2) begin
        next = '0;
        kept = 0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (3 * g + 2 < count) begin
            next[kept]     = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
            next[kept + 1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                              | (level[3*g+1] & level[3*g+2])) << 1;
            kept = kept + 2;
          end
        end
        for (int r = 0; r < ROWS; r++) begin
          if (r >= 3 * (count / 3) && r < count) begin
            next[kept] = level[r];
            kept = kept + 1;
          end
        end
        level = next;
        count = kept;
      end
    end

    sum = level[0];
    carry = count > 1 ? level[1] : '0;
  end

endmodule
