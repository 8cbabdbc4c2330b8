module twill_tap_product_sum #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 14,
  parameter int PRODUCTS = 4,
  parameter int SUM_WIDTH = 32,
  parameter int LOW_WIDTH = 13,
  parameter logic [PRODUCTS-1:0] NEGATE = '0
) (
  input  logic                                   clk,
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0]       a,
  input  logic [PRODUCTS-1:0][B_WIDTH-1:0]       b,
  input  logic [SUM_WIDTH-1:0]                   bias,
  output logic [SUM_WIDTH-LOW_WIDTH-1:0]         sum
);

  // The sum of the signed products, each negated where NEGATE is set, plus bias stays
  // in carry-save form until the last stage, so that no stage holds more than one
  // carry-propagate adder. The result is the sum shifted right by LOW_WIDTH, taken
  // modulo 2^SUM_WIDTH.
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;
  localparam int MERGED_ROWS = 2 * PRODUCTS + 2;

  // Each partial product b_j a is an A_WIDTH-bit field f with its sign bit inverted,
  // worth f - 2^(A_WIDTH-1), so the rows need no sign extension. A row of weight -1
  // is added as ~f. The constants of all rows are collected in one correction row.
  function automatic logic [SUM_WIDTH-1:0] correction();
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int j = 0; j < B_WIDTH; j++) begin
        total = total - (SUM_WIDTH'(1) << (A_WIDTH - 1 + j));
        if ((j == B_WIDTH - 1) != NEGATE[p]) begin
          total = total + (SUM_WIDTH'(1) << j);
        end
      end
    end
    return total;
  endfunction

  // stage 1: partial products, bit j of b weighing 2^j and its sign bit -2^(B_WIDTH-1)
  logic [PRODUCTS-1:0][B_WIDTH-1:0][SUM_WIDTH-1:0] partial;
  logic [PRODUCTS-1:0][SUM_WIDTH-1:0]              reduced_sum;
  logic [PRODUCTS-1:0][SUM_WIDTH-1:0]              reduced_carry;
  logic [PRODUCTS-1:0][SUM_WIDTH-1:0]              product_sum;
  logic [PRODUCTS-1:0][SUM_WIDTH-1:0]              product_carry;

  for (genvar p = 0; p < PRODUCTS; p++) begin : row_product
    for (genvar j = 0; j < B_WIDTH; j++) begin : row
      logic [A_WIDTH-1:0] field;
      assign field = {~(b[p][j] & a[p][A_WIDTH-1]), {(A_WIDTH-1){b[p][j]}} & a[p][A_WIDTH-2:0]};
      if ((j == B_WIDTH - 1) != NEGATE[p]) begin : negative
        logic [A_WIDTH-1:0] inverted;
        assign inverted = ~field;
        assign partial[p][j] = SUM_WIDTH'(inverted) << j;
      end else begin : positive
        assign partial[p][j] = SUM_WIDTH'(field) << j;
      end
    end
  end

  for (genvar p = 0; p < PRODUCTS; p++) begin : product
    twill_tap_carry_save #(
      .ROWS(B_WIDTH),
      .WIDTH(SUM_WIDTH)
    ) u_reduce (
      .rows(partial[p]),
      .sum(reduced_sum[p]),
      .carry(reduced_carry[p])
    );
  end

  always_ff @(posedge clk) begin
    product_sum <= reduced_sum;
    product_carry <= reduced_carry;
  end

  // stage 2: products, bias and corrections to two rows, and the carry out of the low bits
  logic [MERGED_ROWS-1:0][SUM_WIDTH-1:0] merged;
  logic [SUM_WIDTH-1:0]                  merged_sum;
  logic [SUM_WIDTH-1:0]                  merged_carry;
  logic [LOW_WIDTH:0]                    low;
  logic [HIGH_WIDTH-1:0]                 high_sum;
  logic [HIGH_WIDTH-2:0]                 high_carry;
  logic                                  low_carry;

  always_comb begin
    for (int p = 0; p < PRODUCTS; p++) begin
      merged[2*p] = product_sum[p];
      merged[2*p+1] = product_carry[p];
    end
    merged[2*PRODUCTS] = bias;
    merged[2*PRODUCTS+1] = correction();
  end

  twill_tap_carry_save #(
    .ROWS(MERGED_ROWS),
    .WIDTH(SUM_WIDTH)
  ) u_merge (
    .rows(merged),
    .sum(merged_sum),
    .carry(merged_carry)
  );

  assign low = {1'b0, merged_sum[LOW_WIDTH-1:0]} + {1'b0, merged_carry[LOW_WIDTH-1:0]};

  // No carry leaves the top bit, so its two rows are stored as their sum in one flop. Kept apart, the sum row's top
  // bit holds a constant one from the first clock on in the update's products: synthesis removes that flop, and an
  // unreset flop that is always one cannot be matched to the RTL register by register.
  always_ff @(posedge clk) begin
    high_sum <= {merged_sum[SUM_WIDTH-1] ^ merged_carry[SUM_WIDTH-1], merged_sum[SUM_WIDTH-2:LOW_WIDTH]};
    high_carry <= merged_carry[SUM_WIDTH-2:LOW_WIDTH];
    low_carry <= low[LOW_WIDTH];
  end

  // stage 3: upper bits
  always_ff @(posedge clk) begin
    sum <= high_sum + HIGH_WIDTH'(high_carry) + HIGH_WIDTH'(low_carry);
  end

endmodule
