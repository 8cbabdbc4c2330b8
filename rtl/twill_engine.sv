module twill_engine #(
    parameter int ENGINE_WIDTH = 14
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_mode,
    input  logic                    running,
    input  logic                    apply_valid,
    input  logic [ENGINE_WIDTH-1:0] apply_re,
    input  logic [ENGINE_WIDTH-1:0] apply_im,
    input  logic                    decision_valid,
    input  logic [ENGINE_WIDTH-1:0] decision_re,
    input  logic [ENGINE_WIDTH-1:0] decision_im,
    input  logic                    window_valid,
    input  logic [ENGINE_WIDTH-1:0] window_re,
    input  logic [ENGINE_WIDTH-1:0] window_im,
    output logic                    out_valid,
    output logic [1:0]              out_pass,
    output logic [7:0]              out_position,
    output logic [ENGINE_WIDTH-1:0] out_re,
    output logic [ENGINE_WIDTH-1:0] out_im,
    output logic                    delay128_a_enable,
    output logic                    delay128_a_write,
    output logic [7:0]              delay128_a_address,
    output logic [31:0]             delay128_a_data,
    output logic [31:0]             delay128_a_mask,
    input  logic [31:0]             delay128_a_read_data,
    output logic                    delay128_b_enable,
    output logic                    delay128_b_write,
    output logic [7:0]              delay128_b_address,
    output logic [31:0]             delay128_b_data,
    output logic [31:0]             delay128_b_mask,
    input  logic [31:0]             delay128_b_read_data,
    output logic                    delay64_a_enable,
    output logic                    delay64_a_write,
    output logic [7:0]              delay64_a_address,
    output logic [31:0]             delay64_a_data,
    output logic [31:0]             delay64_a_mask,
    input  logic [31:0]             delay64_a_read_data,
    output logic                    delay64_b_enable,
    output logic                    delay64_b_write,
    output logic [7:0]              delay64_b_address,
    output logic [31:0]             delay64_b_data,
    output logic [31:0]             delay64_b_mask,
    input  logic [31:0]             delay64_b_read_data
);

    localparam int W = ENGINE_WIDTH;
    localparam int STAGES = 8;
    localparam logic [1:0] PASS_C = 2'd0;
    localparam logic [1:0] PASS_B = 2'd1;
    localparam logic [1:0] PASS_A = 2'd2;
    localparam logic signed [W-1:0] MAXIMUM = W'((1 << (W - 1)) - 1);
    localparam logic signed [W-1:0] MINIMUM = -MAXIMUM - W'(1);

    // Stage s pairs position bit partner_bit(s), delays 1, 4, 16, 128, 64, 32, 8, 2.
    // The order sets the input and output index orders that the block schedule is
    // built on (specification, Block schedule), so it changes only with the schedule.
    function automatic int partner_bit(input int stage);
        case (stage)
            1: return 0;
            2: return 2;
            3: return 4;
            4: return 7;
            5: return 6;
            6: return 5;
            7: return 3;
            default: return 1;
        endcase
    endfunction

    function automatic int stage_of_bit(input int position_bit);
        for (int stage = 1; stage <= STAGES; stage++) begin
            if (partner_bit(stage) == position_bit) begin
                return stage;
            end
        end
        return 0;
    endfunction

    localparam int DELAY128_STAGE = stage_of_bit(7);
    localparam int DELAY64_STAGE = stage_of_bit(6);

    logic engine_clk;

    logic         accept;
    logic         pass_start;
    logic [1:0]   accept_pass;
    logic [W-1:0] accept_re;
    logic [W-1:0] accept_im;

    logic         in_valid;
    logic [7:0]   in_position;
    logic [7:0]   accept_position;
    logic [W-1:0] in_re;
    logic [W-1:0] in_im;
    logic         data_valid;
    logic [1:0]   data_pass;
    logic [7:0]   data_position;

    // stage inputs, index 1..8, and stage outputs
    logic         stage_in_valid [1:STAGES];
    logic [1:0]   stage_in_pass [1:STAGES];
    logic [7:0]   stage_in_position [1:STAGES];
    logic [W-1:0] stage_in_re [1:STAGES];
    logic [W-1:0] stage_in_im [1:STAGES];
    logic [W-1:0] delay_read_re [1:STAGES];
    logic [W-1:0] delay_read_im [1:STAGES];
    logic [W-1:0] delay_write_re [1:STAGES];
    logic [W-1:0] delay_write_im [1:STAGES];
    logic [7:0]   stage_next_position [1:STAGES];
    logic         stage_out_valid [1:STAGES];
    logic [1:0]   stage_out_pass [1:STAGES];
    logic [7:0]   stage_out_position [1:STAGES];
    logic [W-1:0] stage_out_re [1:STAGES];
    logic [W-1:0] stage_out_im [1:STAGES];

    // twiddle outputs after stages 2, 4 and 6
    logic         twiddle_valid [1:3];
    logic [1:0]   twiddle_pass [1:3];
    logic [7:0]   twiddle_position [1:3];
    logic [W-1:0] twiddle_re [1:3];
    logic [W-1:0] twiddle_im [1:3];

    // position of the standard order that a position stands for, stage 1's bit on top
    function automatic logic [7:0] logical_position(input logic [7:0] position);
        logic [7:0] logical;
        for (int stage = 1; stage <= STAGES; stage++) begin
            logical[STAGES - stage] = position[partner_bit(stage)];
        end
        return logical;
    endfunction

    function automatic logic [W-1:0] negate(input logic [W-1:0] value);
        if (signed'(value) == MINIMUM) begin
            return MAXIMUM;
        end
        return -value;
    endfunction

    twill_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (test_mode),
        .gated_clk   (engine_clk)
    );

    // input select, the inverse pass is conjugated on entry
    assign accept = apply_valid | decision_valid | window_valid;
    assign pass_start = !in_valid || (in_position == 8'd255);
    assign accept_position = pass_start ? 8'd0 : in_position + 8'd1;

    always_comb begin
        accept_pass = PASS_A;
        accept_re = window_re;
        accept_im = window_im;
        if (apply_valid) begin
            accept_pass = PASS_C;
            accept_re = apply_re;
            accept_im = negate(apply_im);
        end else if (decision_valid) begin
            accept_pass = PASS_B;
            accept_re = decision_re;
            accept_im = decision_im;
        end
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_position <= 8'd0;
        end else begin
            in_valid <= accept;
            if (accept) begin
                in_position <= accept_position;
            end
        end
    end

    always_ff @(posedge engine_clk) begin
        in_re <= accept_re;
        in_im <= accept_im;
    end

    // the sequencer never drives two sources at once
    always @(posedge engine_clk) begin
        if (rst_n) begin
            assert (!((apply_valid && decision_valid) || (apply_valid && window_valid) || (decision_valid && window_valid)));
        end
    end

    // Stage inputs: the input register, then each stage's or twiddle's output. The
    // tags run a cycle ahead of the data (see twill_engine_stage), so stage 1 takes
    // the tags of the sample accepted in this cycle and the output register delays
    // them once more.
    assign stage_in_valid[1] = accept;
    assign stage_in_pass[1] = accept_pass;
    assign stage_in_position[1] = accept_position;
    assign stage_in_re[1] = in_re;
    assign stage_in_im[1] = in_im;

    generate
        for (genvar stage = 2; stage <= STAGES; stage++) begin : g_link
            if (stage % 2 == 1) begin : g_twiddle
                assign stage_in_valid[stage] = twiddle_valid[stage / 2];
                assign stage_in_pass[stage] = twiddle_pass[stage / 2];
                assign stage_in_position[stage] = twiddle_position[stage / 2];
                assign stage_in_re[stage] = twiddle_re[stage / 2];
                assign stage_in_im[stage] = twiddle_im[stage / 2];
            end else begin : g_direct
                assign stage_in_valid[stage] = stage_out_valid[stage - 1];
                assign stage_in_pass[stage] = stage_out_pass[stage - 1];
                assign stage_in_position[stage] = stage_out_position[stage - 1];
                assign stage_in_re[stage] = stage_out_re[stage - 1];
                assign stage_in_im[stage] = stage_out_im[stage - 1];
            end
        end
    endgenerate

    // butterfly stages
    generate
        for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
            twill_engine_stage #(
                .ENGINE_WIDTH (W),
                .PARTNER_BIT  (partner_bit(stage)),
                .ROTATE_BIT   (partner_bit(stage + 1)),
                .ODD          (stage % 2 == 1)
            ) u_stage (
                .clk            (engine_clk),
                .rst_n          (rst_n),
                .in_valid       (stage_in_valid[stage]),
                .in_pass        (stage_in_pass[stage]),
                .in_position    (stage_in_position[stage]),
                .in_re          (stage_in_re[stage]),
                .in_im          (stage_in_im[stage]),
                .delay_read_re  (delay_read_re[stage]),
                .delay_read_im  (delay_read_im[stage]),
                .delay_write_re (delay_write_re[stage]),
                .delay_write_im (delay_write_im[stage]),
                .next_position  (stage_next_position[stage]),
                .out_valid      (stage_out_valid[stage]),
                .out_pass       (stage_out_pass[stage]),
                .out_position   (stage_out_position[stage]),
                .out_re         (stage_out_re[stage]),
                .out_im         (stage_out_im[stage])
            );

            if (stage != DELAY128_STAGE && stage != DELAY64_STAGE) begin : g_flop_delay
                twill_engine_delay #(
                    .WIDTH (2 * W),
                    .DEPTH (1 << partner_bit(stage))
                ) u_delay (
                    .clk      (engine_clk),
                    .data_in  ({delay_write_re[stage], delay_write_im[stage]}),
                    .data_out ({delay_read_re[stage], delay_read_im[stage]})
                );
            end

            if (stage % 2 == 0 && stage < STAGES) begin : g_twiddle
                twill_twiddle_stage #(
                    .ENGINE_WIDTH (W),
                    .STAGE        (stage)
                ) u_twiddle (
                    .clk                   (engine_clk),
                    .rst_n                 (rst_n),
                    .next_logical_position (logical_position(stage_next_position[stage])),
                    .in_valid              (stage_out_valid[stage]),
                    .in_pass               (stage_out_pass[stage]),
                    .in_position           (stage_out_position[stage]),
                    .in_re                 (stage_out_re[stage]),
                    .in_im                 (stage_out_im[stage]),
                    .out_valid             (twiddle_valid[stage / 2]),
                    .out_pass              (twiddle_pass[stage / 2]),
                    .out_position          (twiddle_position[stage / 2]),
                    .out_re                (twiddle_re[stage / 2]),
                    .out_im                (twiddle_im[stage / 2])
                );
            end
        end
    endgenerate

    // stage 4 and 5 delay lines in the 2P macros
    twill_engine_sram_delay #(
        .ENGINE_WIDTH (W),
        .DEPTH        (128)
    ) u_delay128_port (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .write_re    (delay_write_re[DELAY128_STAGE]),
        .write_im    (delay_write_im[DELAY128_STAGE]),
        .read_re     (delay_read_re[DELAY128_STAGE]),
        .read_im     (delay_read_im[DELAY128_STAGE]),
        .a_enable    (delay128_a_enable),
        .a_write     (delay128_a_write),
        .a_address   (delay128_a_address),
        .a_data      (delay128_a_data),
        .a_mask      (delay128_a_mask),
        .a_read_data (delay128_a_read_data),
        .b_enable    (delay128_b_enable),
        .b_write     (delay128_b_write),
        .b_address   (delay128_b_address),
        .b_data      (delay128_b_data),
        .b_mask      (delay128_b_mask),
        .b_read_data (delay128_b_read_data)
    );

    twill_engine_sram_delay #(
        .ENGINE_WIDTH (W),
        .DEPTH        (64)
    ) u_delay64_port (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .write_re    (delay_write_re[DELAY64_STAGE]),
        .write_im    (delay_write_im[DELAY64_STAGE]),
        .read_re     (delay_read_re[DELAY64_STAGE]),
        .read_im     (delay_read_im[DELAY64_STAGE]),
        .a_enable    (delay64_a_enable),
        .a_write     (delay64_a_write),
        .a_address   (delay64_a_address),
        .a_data      (delay64_a_data),
        .a_mask      (delay64_a_mask),
        .a_read_data (delay64_a_read_data),
        .b_enable    (delay64_b_enable),
        .b_write     (delay64_b_write),
        .b_address   (delay64_b_address),
        .b_data      (delay64_b_data),
        .b_mask      (delay64_b_mask),
        .b_read_data (delay64_b_read_data)
    );

    // output register, the inverse pass is conjugated on exit
    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
            data_pass <= PASS_C;
            data_position <= 8'd0;
            out_valid <= 1'b0;
            out_pass <= PASS_C;
            out_position <= 8'd0;
        end else begin
            data_valid <= stage_out_valid[STAGES];
            data_pass <= stage_out_pass[STAGES];
            data_position <= stage_out_position[STAGES];
            out_valid <= data_valid;
            out_pass <= data_pass;
            out_position <= data_position;
        end
    end

    always_ff @(posedge engine_clk) begin
        out_re <= stage_out_re[STAGES];
        out_im <= (data_pass == PASS_C) ? negate(stage_out_im[STAGES]) : stage_out_im[STAGES];
    end

endmodule
