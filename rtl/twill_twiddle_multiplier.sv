module twill_twiddle_multiplier #(
    parameter int ENGINE_WIDTH = 14
) (
    input  logic                    clk,
    input  logic [ENGINE_WIDTH-1:0] in_re,
    input  logic [ENGINE_WIDTH-1:0] in_im,
    input  logic [23:0]             cosine_digits,
    input  logic [23:0]             sine_digits,
    output logic [ENGINE_WIDTH-1:0] out_re,
    output logic [ENGINE_WIDTH-1:0] out_im
);

    // re' = re c' + im s' and im' = im c' - re s' for a signed twiddle c' - js'.
    // The first stage reduces the Booth partial products of each sum to KEPT rows in
    // carry-save form, the second takes them to two rows, adds them, rounds and
    // saturates, so that neither stage holds more than one carry-propagate adder.
    // Every sum is below 2^(W-1) (|c'| + |s'|) < 2^(W+14) in magnitude, so W+15 bits
    // hold it.
    localparam int W = ENGINE_WIDTH;
    localparam int DIGITS = 8;
    localparam int SHIFT = 14;
    localparam int SUM_WIDTH = W + 15;
    localparam int ROWS = 2 * DIGITS + 3;
    localparam int KEPT = 3;

    typedef logic [SUM_WIDTH-1:0] row_t;
    typedef row_t [ROWS-1:0] rows_t;

    rows_t re_rows;
    rows_t im_rows;
    rows_t re_reduced;
    rows_t im_reduced;
    row_t  re_kept [KEPT];
    row_t  im_kept [KEPT];
    rows_t re_merged;
    rows_t im_merged;
    row_t  sum_re;
    row_t  sum_im;

    // the negated twiddle has every digit negated
    function automatic logic [23:0] negate_digits(input logic [23:0] digits);
        logic [23:0] negated;
        negated = digits;
        for (int digit = 0; digit < DIGITS; digit++) begin
            negated[3 * digit + 2] = !digits[3 * digit + 2];
        end
        return negated;
    endfunction

    // Each partial product is a W+1-bit field f with its sign bit inverted, worth
    // f + 2^W, so no row needs sign extension. The 2^W of every row and the
    // rounding half are taken back in one constant row.
    function automatic row_t constant_row();
        row_t total;
        total = row_t'(1) << (SHIFT - 1);
        for (int digit = 0; digit < 2 * DIGITS; digit++) begin
            total = total - (row_t'(1) << (W + 2 * (digit % DIGITS)));
        end
        return total;
    endfunction

    // rows of first_data * first_digits + second_data * second_digits, each negative
    // digit selecting the inverted multiple with its one in a row of its own
    function automatic rows_t partial_rows(input logic [W-1:0] first_data,
                                           input logic [23:0] first_digits,
                                           input logic [W-1:0] second_data,
                                           input logic [23:0] second_digits);
        rows_t      rows;
        logic [W:0] single;
        logic [W:0] double;
        logic [W:0] field;
        logic [2:0] digit_bits;
        row_t       sign_row;
        rows = '0;
        for (int product = 0; product < 2; product++) begin
            single = product == 0 ? {first_data[W-1], first_data} : {second_data[W-1], second_data};
            double = product == 0 ? {first_data, 1'b0} : {second_data, 1'b0};
            for (int digit = 0; digit < DIGITS; digit++) begin
                digit_bits = product == 0 ? first_digits[3 * digit +: 3] : second_digits[3 * digit +: 3];
                field = ({(W + 1){digit_bits[0]}} & single) | ({(W + 1){digit_bits[1]}} & double);
                field = field ^ {(W + 1){digit_bits[2]}};
                field[W] = !field[W];
                rows[product * DIGITS + digit] = row_t'(field) << (2 * digit);
                // a whole-row copy, because Icarus takes no variable row index on a bit select
                sign_row = rows[2 * DIGITS + product];
                sign_row[2 * digit] = digit_bits[2];
                rows[2 * DIGITS + product] = sign_row;
            end
        end
        rows[ROWS - 1] = constant_row();
        return rows;
    endfunction

    // full-adder rows, three rows to two, until keep of the count rows remain
    function automatic rows_t compress(input rows_t rows, input int count, input int keep);
        rows_t level;
        rows_t next;
        int    size;
        int    groups;
        level = rows;
        size = count;
        for (int depth = 0; depth < ROWS; depth++) begin
            if (size > keep) begin
                groups = size / 3;
                next = '0;
                for (int group = 0; group < ROWS / 3; group++) begin
                    if (group < groups) begin
                        next[2 * group] = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
                        next[2 * group + 1] = ((level[3 * group] & level[3 * group + 1])
                                            | (level[3 * group] & level[3 * group + 2])
                                            | (level[3 * group + 1] & level[3 * group + 2])) << 1;
                    end
                end
                for (int rest = 0; rest < 2; rest++) begin
                    if (3 * groups + rest < size) begin
                        next[2 * groups + rest] = level[3 * groups + rest];
                    end
                end
                size = 2 * groups + size % 3;
                level = next;
            end
        end
        return level;
    endfunction

    // stage 1: partial products to KEPT rows
    assign re_rows = partial_rows(in_re, cosine_digits, in_im, sine_digits);
    assign im_rows = partial_rows(in_im, cosine_digits, in_re, negate_digits(sine_digits));
    assign re_reduced = compress(re_rows, ROWS, KEPT);
    assign im_reduced = compress(im_rows, ROWS, KEPT);

    always_ff @(posedge clk) begin
        for (int row = 0; row < KEPT; row++) begin
            re_kept[row] <= re_reduced[row];
            im_kept[row] <= im_reduced[row];
        end
    end

    // stage 2: two rows, one carry-propagate adder, then round and saturate
    always_comb begin
        re_merged = '0;
        im_merged = '0;
        for (int row = 0; row < KEPT; row++) begin
            re_merged[row] = re_kept[row];
            im_merged[row] = im_kept[row];
        end
        re_merged = compress(re_merged, KEPT, 2);
        im_merged = compress(im_merged, KEPT, 2);
    end

    assign sum_re = re_merged[0] + re_merged[1];
    assign sum_im = im_merged[0] + im_merged[1];

    // the rounding half is in the constant row, so the result is the top W+1 bits
    function automatic logic [W-1:0] saturate(input row_t value);
        logic [W:0] shifted;
        shifted = value[SUM_WIDTH-1:SHIFT];
        if (shifted[W] != shifted[W-1]) begin
            return {shifted[W], {(W - 1){!shifted[W]}}};
        end
        return shifted[W-1:0];
    endfunction

    always_ff @(posedge clk) begin
        out_re <= saturate(sum_re);
        out_im <= saturate(sum_im);
    end

endmodule
