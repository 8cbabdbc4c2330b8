module twill_tap_carry_save #(
  parameter int ROWS = 14,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // full-adder rows, three rows to two, until two remain
  always_comb begin
    logic [WIDTH-1:0] level [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    int size;
    int groups;
    int out;
    for (int r = 0; r < ROWS; r++) begin
      level[r] = rows[r];
      next[r] = '0;
    end
    size = ROWS;
    for (int depth = 0; depth < ROWS; depth++) begin
      if (size > 2) begin
        groups = size / 3;
        out = 0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (g < groups) begin
            next[2*g] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
            next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2]) | (level[3*g+1] & level[3*g+2])) << 1;
          end
        end
        out = 2 * groups;
        for (int r = 0; r < 2; r++) begin
          if (3 * groups + r < size) begin
            next[out+r] = level[3*groups+r];
          end
        end
        size = out + size - 3 * groups;
        for (int r = 0; r < ROWS; r++) begin
          level[r] = r < size ? next[r] : '0;
        end
      end
    end
    sum = level[0];
    carry = ROWS > 1 ? level[1] : '0;
  end

endmodule
