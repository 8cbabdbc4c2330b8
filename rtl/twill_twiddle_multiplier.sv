module twill_twiddle_multiplier #(
    parameter int ENGINE_WIDTH = 14
) (
    input  logic                    clk,
    input  logic [ENGINE_WIDTH-1:0] in_re,
    input  logic [ENGINE_WIDTH-1:0] in_im,
    input  logic [15:0]             cosine,
    input  logic [15:0]             sine,
    output logic [ENGINE_WIDTH-1:0] out_re,
    output logic [ENGINE_WIDTH-1:0] out_im
);

    localparam int W = ENGINE_WIDTH;
    localparam int PRODUCT_WIDTH = W + 16;
    localparam int SUM_WIDTH = W + 17;
    localparam int SHIFT = 14;
    localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1 << (SHIFT - 1));
    localparam logic signed [SUM_WIDTH-SHIFT-1:0] MAXIMUM = (SUM_WIDTH - SHIFT)'((1 << (W - 1)) - 1);
    localparam logic signed [SUM_WIDTH-SHIFT-1:0] MINIMUM = -MAXIMUM - (SUM_WIDTH - SHIFT)'(1);

    logic signed [PRODUCT_WIDTH-1:0] re_cosine;
    logic signed [PRODUCT_WIDTH-1:0] im_sine;
    logic signed [PRODUCT_WIDTH-1:0] im_cosine;
    logic signed [PRODUCT_WIDTH-1:0] re_sine;
    logic signed [SUM_WIDTH-1:0]     sum_re;
    logic signed [SUM_WIDTH-1:0]     sum_im;

    function automatic logic [W-1:0] round_saturate(input logic signed [SUM_WIDTH-1:0] value);
        logic signed [SUM_WIDTH-1:0]       rounded;
        logic signed [SUM_WIDTH-SHIFT-1:0] shifted;
        rounded = value + HALF;
        shifted = rounded[SUM_WIDTH-1:SHIFT];
        if (shifted > MAXIMUM) begin
            return MAXIMUM[W-1:0];
        end
        if (shifted < MINIMUM) begin
            return MINIMUM[W-1:0];
        end
        return shifted[W-1:0];
    endfunction

    // products
    always_ff @(posedge clk) begin
        re_cosine <= signed'(in_re) * signed'(cosine);
        im_sine <= signed'(in_im) * signed'(sine);
        im_cosine <= signed'(in_im) * signed'(cosine);
        re_sine <= signed'(in_re) * signed'(sine);
    end

    // (re + j im)(cosine - j sine), rounded and saturated
    assign sum_re = SUM_WIDTH'(re_cosine) + SUM_WIDTH'(im_sine);
    assign sum_im = SUM_WIDTH'(im_cosine) - SUM_WIDTH'(re_sine);

    always_ff @(posedge clk) begin
        out_re <= round_saturate(sum_re);
        out_im <= round_saturate(sum_im);
    end

endmodule
