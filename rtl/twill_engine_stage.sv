module twill_engine_stage #(
    parameter int ENGINE_WIDTH = 14,
    parameter int PARTNER_BIT = 7,
    parameter int ROTATE_BIT = 6,
    parameter bit ODD = 1'b1
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    in_valid,
    input  logic [1:0]              in_pass,
    input  logic [7:0]              in_position,
    input  logic [ENGINE_WIDTH-1:0] in_re,
    input  logic [ENGINE_WIDTH-1:0] in_im,
    input  logic [ENGINE_WIDTH-1:0] delay_read_re,
    input  logic [ENGINE_WIDTH-1:0] delay_read_im,
    output logic [ENGINE_WIDTH-1:0] delay_write_re,
    output logic [ENGINE_WIDTH-1:0] delay_write_im,
    output logic [7:0]              next_position,
    output logic                    out_valid,
    output logic [1:0]              out_pass,
    output logic [7:0]              out_position,
    output logic [ENGINE_WIDTH-1:0] out_re,
    output logic [ENGINE_WIDTH-1:0] out_im
);

    localparam int W = ENGINE_WIDTH;
    localparam int DELAY = 1 << PARTNER_BIT;
    localparam logic [7:0] PARTNER_MASK = 8'(DELAY);
    localparam logic [7:0] BLOCK_MASK = 8'(DELAY - 1);
    localparam int COUNT_WIDTH = PARTNER_BIT + 2;
    localparam logic [COUNT_WIDTH-1:0] DRAIN_FIRST = COUNT_WIDTH'(DELAY);
    localparam logic [COUNT_WIDTH-1:0] DRAIN_DONE = COUNT_WIDTH'(2 * DELAY);
    localparam logic signed [W:0] MAXIMUM = (W + 1)'((1 << (W - 1)) - 1);
    localparam logic signed [W:0] MINIMUM = -MAXIMUM - (W + 1)'(1);

    logic                butterfly;
    logic                rotate;
    logic                data_butterfly;
    logic                data_rotate;
    logic                run_start;
    logic                draining;
    logic [7:0]          drain_position;
    logic signed [W-1:0] a_re;
    logic signed [W-1:0] a_im;
    logic signed [W-1:0] b_re;
    logic signed [W-1:0] b_im;
    logic signed [W:0]   sum_re;
    logic signed [W:0]   sum_im;
    logic signed [W:0]   difference_re;
    logic signed [W:0]   difference_im;
    logic signed [W-1:0] result_sum_re;
    logic signed [W-1:0] result_sum_im;
    logic signed [W-1:0] result_difference_re;
    logic signed [W-1:0] result_difference_im;

    logic [COUNT_WIDTH-1:0] run_elapsed;
    logic [COUNT_WIDTH-1:0] run_length;
    logic [COUNT_WIDTH-1:0] drain_offset;
    logic [1:0]             run_pass;
    logic [7:0]             run_position;

    function automatic logic signed [W-1:0] saturate(input logic signed [W:0] value);
        if (value > MAXIMUM) begin
            return MAXIMUM[W-1:0];
        end
        if (value < MINIMUM) begin
            return MINIMUM[W-1:0];
        end
        return value[W-1:0];
    endfunction

    // the negated value of a saturated result saturates symmetrically
    function automatic logic signed [W-1:0] saturate_symmetric(input logic signed [W:0] value);
        if (value > MAXIMUM) begin
            return MAXIMUM[W-1:0];
        end
        if (value < -MAXIMUM) begin
            return -MAXIMUM[W-1:0];
        end
        return value[W-1:0];
    endfunction

    // (MAXIMUM - MINIMUM + 1) / 2 is one above MAXIMUM, so halving saturates too
    function automatic logic signed [W-1:0] halve(input logic signed [W:0] value);
        logic signed [W+1:0] rounded;
        rounded = (W + 2)'(value) + (W + 2)'(1);
        return saturate(rounded[W+1:1]);
    endfunction

    // The sample tags run one cycle ahead of the data: in_* tags describe the sample
    // that reaches in_re and in_im in the next cycle, and out_* tags the sample in
    // out_re and out_im in the next cycle. The data path takes its selects from
    // registers, and a twiddle table can be read a cycle before its multiplier.

    // butterfly on the later partner, pass-through otherwise
    assign butterfly = in_valid & in_position[PARTNER_BIT];
    assign run_start = butterfly & ((in_position & BLOCK_MASK) == 8'd0);

    // odd stages apply -j where the next stage's partner bit is also set
    generate
        if (ODD) begin : g_rotate
            assign rotate = in_position[ROTATE_BIT];
        end else begin : g_no_rotate
            assign rotate = 1'b0;
        end
    endgenerate

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_butterfly <= 1'b0;
            data_rotate <= 1'b0;
        end else begin
            data_butterfly <= butterfly;
            data_rotate <= rotate;
        end
    end

    assign a_re = delay_read_re;
    assign a_im = delay_read_im;
    assign b_re = in_re;
    assign b_im = in_im;

    assign sum_re = a_re + b_re;
    assign sum_im = a_im + b_im;
    assign difference_re = a_re - b_re;
    assign difference_im = a_im - b_im;

    // odd stages saturate, even stages halve
    generate
        if (ODD) begin : g_odd
            logic signed [W:0] reverse_re;
            assign reverse_re = b_re - a_re;
            assign result_sum_re = saturate(sum_re);
            assign result_sum_im = saturate(sum_im);
            assign result_difference_re = data_rotate ? saturate(difference_im) : saturate(difference_re);
            assign result_difference_im = data_rotate ? saturate_symmetric(reverse_re) : saturate(difference_im);
        end else begin : g_even
            assign result_sum_re = halve(sum_re);
            assign result_sum_im = halve(sum_im);
            assign result_difference_re = halve(difference_re);
            assign result_difference_im = halve(difference_im);
        end
    endgenerate

    assign delay_write_re = data_butterfly ? result_difference_re : b_re;
    assign delay_write_im = data_butterfly ? result_difference_im : b_im;

    // Differences leave the delay line exactly DELAY cycles after their butterfly.
    // Their tags are rebuilt from the start of the butterfly run instead of being
    // carried through the delay line, which saves eleven bits per delay entry.
    assign drain_offset = run_elapsed - DRAIN_FIRST;
    assign draining = (run_elapsed >= DRAIN_FIRST) & (drain_offset < run_length);
    assign drain_position = run_position | (8'(drain_offset) & BLOCK_MASK);
    assign next_position = butterfly ? (in_position & ~PARTNER_MASK) : drain_position;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_elapsed <= DRAIN_DONE;
            run_length <= '0;
            run_pass <= 2'd0;
            run_position <= 8'd0;
        end else if (run_start) begin
            run_elapsed <= COUNT_WIDTH'(1);
            run_length <= COUNT_WIDTH'(1);
            run_pass <= in_pass;
            run_position <= in_position;
        end else begin
            if (run_elapsed != DRAIN_DONE) begin
                run_elapsed <= run_elapsed + COUNT_WIDTH'(1);
            end
            if (butterfly) begin
                run_length <= run_length + COUNT_WIDTH'(1);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_pass <= 2'd0;
            out_position <= 8'd0;
        end else begin
            out_valid <= butterfly | draining;
            out_pass <= butterfly ? in_pass : run_pass;
            out_position <= next_position;
        end
    end

    always_ff @(posedge clk) begin
        out_re <= data_butterfly ? result_sum_re : a_re;
        out_im <= data_butterfly ? result_sum_im : a_im;
    end

    // a new run can only start once the previous one has drained
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(butterfly && draining));
        end
    end

endmodule
