module twill_tap_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 14,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH + 2,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                            clk,
  input  logic signed [A_WIDTH-1:0]       a_re,
  input  logic signed [A_WIDTH-1:0]       a_im,
  input  logic signed [B_WIDTH-1:0]       b_re,
  input  logic signed [B_WIDTH-1:0]       b_im,
  input  logic signed [PRODUCT_WIDTH-1:0] bias,
  output logic signed [PRODUCT_WIDTH-1:0] product_re,
  output logic signed [PRODUCT_WIDTH-1:0] product_im
);

  // The b operand is split into a signed upper and an unsigned lower part, so that
  // each register stage holds half of the multiplication.
  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT_WIDTH = A_WIDTH + LOW_WIDTH + 1;
  localparam int HIGH_PRODUCT_WIDTH = A_WIDTH + HIGH_WIDTH;
  localparam int FULL_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [HIGH_WIDTH-1:0]        b_re_high;
  logic signed [HIGH_WIDTH-1:0]        b_im_high;
  logic signed [LOW_WIDTH:0]           b_re_low;
  logic signed [LOW_WIDTH:0]           b_im_low;

  logic signed [HIGH_PRODUCT_WIDTH-1:0] re_re_high;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] im_im_high;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] re_im_high;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] im_re_high;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  re_re_low;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  im_im_low;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  re_im_low;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  im_re_low;

  logic signed [FULL_WIDTH-1:0]         re_re;
  logic signed [FULL_WIDTH-1:0]         im_im;
  logic signed [FULL_WIDTH-1:0]         re_im;
  logic signed [FULL_WIDTH-1:0]         im_re;

  assign b_re_high = b_re[B_WIDTH-1:LOW_WIDTH];
  assign b_im_high = b_im[B_WIDTH-1:LOW_WIDTH];
  assign b_re_low = {1'b0, b_re[LOW_WIDTH-1:0]};
  assign b_im_low = {1'b0, b_im[LOW_WIDTH-1:0]};

  // partial products
  always_ff @(posedge clk) begin
    re_re_high <= HIGH_PRODUCT_WIDTH'(a_re * b_re_high);
    im_im_high <= HIGH_PRODUCT_WIDTH'(a_im * b_im_high);
    re_im_high <= HIGH_PRODUCT_WIDTH'(a_re * b_im_high);
    im_re_high <= HIGH_PRODUCT_WIDTH'(a_im * b_re_high);
    re_re_low <= LOW_PRODUCT_WIDTH'(a_re * b_re_low);
    im_im_low <= LOW_PRODUCT_WIDTH'(a_im * b_im_low);
    re_im_low <= LOW_PRODUCT_WIDTH'(a_re * b_im_low);
    im_re_low <= LOW_PRODUCT_WIDTH'(a_im * b_re_low);
  end

  // full products
  always_ff @(posedge clk) begin
    re_re <= (FULL_WIDTH'(re_re_high) <<< LOW_WIDTH) + FULL_WIDTH'(re_re_low);
    im_im <= (FULL_WIDTH'(im_im_high) <<< LOW_WIDTH) + FULL_WIDTH'(im_im_low);
    re_im <= (FULL_WIDTH'(re_im_high) <<< LOW_WIDTH) + FULL_WIDTH'(re_im_low);
    im_re <= (FULL_WIDTH'(im_re_high) <<< LOW_WIDTH) + FULL_WIDTH'(im_re_low);
  end

  // complex sum with bias, a b or a conj(b)
  always_ff @(posedge clk) begin
    if (CONJUGATE) begin
      product_re <= PRODUCT_WIDTH'(re_re) + PRODUCT_WIDTH'(im_im) + bias;
      product_im <= PRODUCT_WIDTH'(im_re) - PRODUCT_WIDTH'(re_im) + bias;
    end else begin
      product_re <= PRODUCT_WIDTH'(re_re) - PRODUCT_WIDTH'(im_im) + bias;
      product_im <= PRODUCT_WIDTH'(re_im) + PRODUCT_WIDTH'(im_re) + bias;
    end
  end

endmodule
