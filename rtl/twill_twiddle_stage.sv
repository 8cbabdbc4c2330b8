module twill_twiddle_stage #(
    parameter int ENGINE_WIDTH = 14,
    parameter int STAGE = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [7:0]              next_logical_position,
    input  logic                    in_valid,
    input  logic [1:0]              in_pass,
    input  logic [7:0]              in_position,
    input  logic [ENGINE_WIDTH-1:0] in_re,
    input  logic [ENGINE_WIDTH-1:0] in_im,
    output logic                    out_valid,
    output logic [1:0]              out_pass,
    output logic [7:0]              out_position,
    output logic [ENGINE_WIDTH-1:0] out_re,
    output logic [ENGINE_WIDTH-1:0] out_im
);

    // after stage STAGE the exponent is 4^(STAGE/2 - 1) * l[LOW-1:0] * (l[LOW+1] + 2 l[LOW])
    // for the logical position l, the position of the standard order
    localparam int LOW = 8 - STAGE;
    localparam int SCALE_SHIFT = STAGE - 2;

    logic [7:0]  index;
    logic [1:0]  factor;
    logic [7:0]  index_product;
    logic [7:0]  next_exponent;
    logic [7:0]  exponent;
    logic [23:0] rom_cosine_digits;
    logic [23:0] rom_sine_digits;
    logic [23:0] turned_cosine_digits;
    logic [23:0] turned_sine_digits;
    logic [23:0] cosine_digits;
    logic [23:0] sine_digits;
    logic        valid_1;
    logic [1:0]  pass_1;
    logic [7:0]  position_1;

    // the negated value has every digit negated
    function automatic logic [23:0] negate_digits(input logic [23:0] digits);
        logic [23:0] negated;
        negated = digits;
        for (int digit = 0; digit < 8; digit++) begin
            negated[3 * digit + 2] = !digits[3 * digit + 2];
        end
        return negated;
    endfunction

    // The exponent is registered with the stage's output tags, so the table and the
    // quadrant have a cycle of their own before the sample reaches the stage's output
    // register. The register is reset like the tags: synthesis would otherwise merge
    // it into the table as a registered read and move it behind the table.
    assign index = 8'(next_logical_position[LOW-1:0]);
    assign factor = {next_logical_position[LOW], next_logical_position[LOW + 1]};
    assign index_product = (factor[0] ? index : 8'd0) + (factor[1] ? {index[6:0], 1'b0} : 8'd0);
    assign next_exponent = index_product << SCALE_SHIFT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent <= 8'd0;
        end else begin
            exponent <= next_exponent;
        end
    end

    twill_twiddle_rom u_rom (
        .index         (exponent[5:0]),
        .cosine_digits (rom_cosine_digits),
        .sine_digits   (rom_sine_digits)
    );

    // Quadrant q multiplies the first-quadrant twiddle c - js by (-j)^q, which gives
    // c' - js' with (c', s') = (c, s), (-s, c), (-c, -s) or (s, -c), so the multiplier
    // sees one signed twiddle and never selects or negates its products.
    always_comb begin
        case (exponent[7:6])
            2'd0: begin
                turned_cosine_digits = rom_cosine_digits;
                turned_sine_digits = rom_sine_digits;
            end
            2'd1: begin
                turned_cosine_digits = negate_digits(rom_sine_digits);
                turned_sine_digits = rom_cosine_digits;
            end
            2'd2: begin
                turned_cosine_digits = negate_digits(rom_cosine_digits);
                turned_sine_digits = negate_digits(rom_sine_digits);
            end
            default: begin
                turned_cosine_digits = rom_sine_digits;
                turned_sine_digits = negate_digits(rom_cosine_digits);
            end
        endcase
    end

    always_ff @(posedge clk) begin
        cosine_digits <= turned_cosine_digits;
        sine_digits <= turned_sine_digits;
    end

    twill_twiddle_multiplier #(
        .ENGINE_WIDTH (ENGINE_WIDTH)
    ) u_multiplier (
        .clk           (clk),
        .in_re         (in_re),
        .in_im         (in_im),
        .cosine_digits (cosine_digits),
        .sine_digits   (sine_digits),
        .out_re        (out_re),
        .out_im        (out_im)
    );

    // sample tags follow the multiplier's two register stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            pass_1 <= 2'd0;
            position_1 <= 8'd0;
            out_valid <= 1'b0;
            out_pass <= 2'd0;
            out_position <= 8'd0;
        end else begin
            valid_1 <= in_valid;
            pass_1 <= in_pass;
            position_1 <= in_position;
            out_valid <= valid_1;
            out_pass <= pass_1;
            out_position <= position_1;
        end
    end

endmodule
