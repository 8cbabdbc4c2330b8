module twill_twiddle_multiplier #(
    parameter int ENGINE_WIDTH = 14
) (
    input  logic                    clk,
    input  logic [ENGINE_WIDTH-1:0] in_re,
    input  logic [ENGINE_WIDTH-1:0] in_im,
    input  logic [1:0]              quadrant,
    input  logic [23:0]             cosine_digits,
    input  logic [23:0]             sine_digits,
    output logic [ENGINE_WIDTH-1:0] out_re,
    output logic [ENGINE_WIDTH-1:0] out_im
);

    localparam int W = ENGINE_WIDTH;
    localparam int PRODUCT_WIDTH = W + 16;
    localparam int SUM_WIDTH = W + 17;
    localparam int SHIFT = 14;
    localparam logic [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1 << (SHIFT - 1));
    localparam logic signed [SUM_WIDTH-SHIFT-1:0] MAXIMUM = (SUM_WIDTH - SHIFT)'((1 << (W - 1)) - 1);
    localparam logic signed [SUM_WIDTH-SHIFT-1:0] MINIMUM = -MAXIMUM - (SUM_WIDTH - SHIFT)'(1);

    logic signed [PRODUCT_WIDTH-1:0] re_cosine;
    logic signed [PRODUCT_WIDTH-1:0] im_sine;
    logic signed [PRODUCT_WIDTH-1:0] im_cosine;
    logic signed [PRODUCT_WIDTH-1:0] re_sine;
    logic [1:0]                      product_quadrant;

    logic [SUM_WIDTH-1:0] re_first;
    logic [SUM_WIDTH-1:0] re_second;
    logic [SUM_WIDTH-1:0] im_first;
    logic [SUM_WIDTH-1:0] im_second;
    logic                 re_first_negative;
    logic                 re_second_negative;
    logic                 im_first_negative;
    logic                 im_second_negative;
    logic [SUM_WIDTH-1:0] sum_re;
    logic [SUM_WIDTH-1:0] sum_im;

    function automatic logic [W-1:0] round_saturate(input logic [SUM_WIDTH-1:0] value);
        logic signed [SUM_WIDTH-SHIFT-1:0] shifted;
        shifted = value[SUM_WIDTH-1:SHIFT];
        if (shifted > MAXIMUM) begin
            return MAXIMUM[W-1:0];
        end
        if (shifted < MINIMUM) begin
            return MINIMUM[W-1:0];
        end
        return shifted[W-1:0];
    endfunction

    // Booth partial products, each negative one inverted with its one added at the bottom
    function automatic logic signed [PRODUCT_WIDTH-1:0] product(input logic [W-1:0] data,
                                                                input logic [23:0] digits);
        logic signed [PRODUCT_WIDTH-1:0] sum;
        logic signed [PRODUCT_WIDTH-1:0] ones;
        logic signed [W:0]               magnitude;
        logic signed [W:0]               term;
        sum = '0;
        ones = '0;
        for (int digit = 0; digit < 8; digit++) begin
            magnitude = digits[3 * digit] ? (W + 1)'(signed'(data)) : '0;
            if (digits[3 * digit + 1]) begin
                magnitude = {data, 1'b0};
            end
            term = digits[3 * digit + 2] ? ~magnitude : magnitude;
            sum = sum + (PRODUCT_WIDTH'(term) <<< (2 * digit));
            ones[2 * digit] = digits[3 * digit + 2];
        end
        return sum + ones;
    endfunction

    // products with the first-quadrant twiddle
    always_ff @(posedge clk) begin
        re_cosine <= product(in_re, cosine_digits);
        im_sine <= product(in_im, sine_digits);
        im_cosine <= product(in_im, cosine_digits);
        re_sine <= product(in_re, sine_digits);
        product_quadrant <= quadrant;
    end

    // Quadrant q multiplies the twiddle by (-j)^q, so with first-quadrant c and s,
    // A = re c + im s and B = im c - re s, the result is (A, B), (B, -A), (-A, -B)
    // or (-B, A) for q = 0..3: the products are only picked and negated.
    assign re_first = product_quadrant[0] ? SUM_WIDTH'(im_cosine) : SUM_WIDTH'(re_cosine);
    assign re_second = product_quadrant[0] ? SUM_WIDTH'(re_sine) : SUM_WIDTH'(im_sine);
    assign re_first_negative = product_quadrant[1];
    assign re_second_negative = product_quadrant[1] ^ product_quadrant[0];
    assign im_first = product_quadrant[0] ? SUM_WIDTH'(re_cosine) : SUM_WIDTH'(im_cosine);
    assign im_second = product_quadrant[0] ? SUM_WIDTH'(im_sine) : SUM_WIDTH'(re_sine);
    assign im_first_negative = product_quadrant[1] ^ product_quadrant[0];
    assign im_second_negative = ~product_quadrant[1];

    // negation as inversion plus one, folded into the rounding sum
    assign sum_re = (re_first_negative ? ~re_first : re_first)
                  + (re_second_negative ? ~re_second : re_second)
                  + HALF
                  + SUM_WIDTH'(re_first_negative)
                  + SUM_WIDTH'(re_second_negative);
    assign sum_im = (im_first_negative ? ~im_first : im_first)
                  + (im_second_negative ? ~im_second : im_second)
                  + HALF
                  + SUM_WIDTH'(im_first_negative)
                  + SUM_WIDTH'(im_second_negative);

    always_ff @(posedge clk) begin
        out_re <= round_saturate(sum_re);
        out_im <= round_saturate(sum_im);
    end

endmodule
