module twill_output_stage #(
    parameter int ENGINE_WIDTH = 14
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_mode,
    input  logic                    running,
    input  logic [9:0]              phase,
    input  logic                    c_enable,
    input  logic                    b_enable,
    input  logic [2:0]              order,
    input  logic                    out_valid,
    input  logic [1:0]              out_pass,
    input  logic [7:0]              out_position,
    input  logic [ENGINE_WIDTH-1:0] out_re,
    input  logic [ENGINE_WIDTH-1:0] out_im,
    input  logic [63:0]             reorder_read_data,
    output logic                    decision_valid,
    output logic [ENGINE_WIDTH-1:0] decision_re,
    output logic [ENGINE_WIDTH-1:0] decision_im,
    output logic                    reorder_write,
    output logic [5:0]              reorder_write_address,
    output logic                    reorder_write_half,
    output logic [31:0]             reorder_write_data,
    output logic                    reorder_read,
    output logic [5:0]              reorder_read_address,
    output logic                    stage_valid,
    output logic [4:0]              stage_dec_i,
    output logic [4:0]              stage_dec_q,
    output logic [11:0]             stage_soft_i,
    output logic [11:0]             stage_soft_q,
    output logic                    mse_valid,
    output logic [15:0]             mse
);

    localparam int W = ENGINE_WIDTH;

    localparam logic [1:0] PASS_C = 2'd0;

    // gate open for phases 260..645
    localparam logic [9:0] GATE_FIRST_PHASE = 10'd259;
    localparam logic [9:0] GATE_LAST_PHASE = 10'd644;

    // pair (j, j + 1) is read in phase 372 + j, issued from phase 371 + j
    localparam logic [9:0] READ_FIRST_PHASE = 10'd499;
    localparam logic [9:0] READ_LAST_PHASE = 10'd625;

    // decision input for pass B positions 0..255 in phases 377..632
    localparam logic [9:0] DECISION_FIRST_PHASE = 10'd376;
    localparam logic [9:0] DECISION_LAST_PHASE = 10'd631;
    localparam logic [9:0] DECISION_SLICED_PHASE = 10'd504;

    logic         gate_enable;
    logic         stage_clk;

    logic [2:0]   block_order;
    logic [9:0]   read_offset;
    logic         read_issue;
    logic         read_delay_1;
    logic         read_delay_2;
    logic         read_first_1;
    logic         read_first_2;
    logic         read_last_1;
    logic         read_last_2;

    logic         hold_valid;
    logic         hold_last;
    logic [W-1:0] hold_re;
    logic [W-1:0] hold_im;
    logic [W-1:0] slice_re;
    logic [W-1:0] slice_im;
    logic         slice_valid_1;
    logic         slice_first_1;
    logic         slice_last_1;
    logic         slice_valid_2;
    logic         slice_first_2;
    logic         slice_last_2;
    logic [11:0]  soft_i;
    logic [11:0]  soft_q;
    logic [4:0]   index_i;
    logic [4:0]   index_q;
    logic [11:0]  decision_i;
    logic [11:0]  decision_q;

    logic         output_valid_1;
    logic         output_valid_2;
    logic [4:0]   output_dec_i_1;
    logic [4:0]   output_dec_q_1;
    logic [11:0]  output_soft_i_1;
    logic [11:0]  output_soft_q_1;
    logic [4:0]   output_dec_i_2;
    logic [4:0]   output_dec_q_2;
    logic [11:0]  output_soft_i_2;
    logic [11:0]  output_soft_q_2;

    logic         error_valid;
    logic         error_first;
    logic         error_last;
    logic [11:0]  error_i;
    logic [11:0]  error_q;
    logic         magnitude_valid;
    logic         magnitude_first;
    logic         magnitude_last;
    logic [10:0]  magnitude_i;
    logic [10:0]  magnitude_q;
    logic         square_valid;
    logic         square_first;
    logic         square_last;
    logic [20:0]  square_i;
    logic [20:0]  square_q;
    logic         sum_valid;
    logic         sum_first;
    logic         sum_last;
    logic [21:0]  square_sum;
    logic         total_last;
    logic [28:0]  total;

    // clock gate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_enable <= 1'b0;
        end else begin
            gate_enable <= running & c_enable & (phase >= GATE_FIRST_PHASE) & (phase <= GATE_LAST_PHASE);
        end
    end

    twill_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (stage_clk)
    );

    // reorder writes, odd positions carry the valid half j = bitrev8(position) >= 128
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            reorder_write <= 1'b0;
        end else begin
            reorder_write <= out_valid & (out_pass == PASS_C) & out_position[0];
        end
    end

    always_ff @(posedge stage_clk) begin
        reorder_write_address <= {out_position[1], out_position[2], out_position[3], out_position[4], out_position[5], out_position[6]};
        reorder_write_half <= out_position[7];
        reorder_write_data <= {16'(signed'(out_re)), 16'(signed'(out_im))};
    end

    // order of this block, with 0 taken as 1 and 6 or 7 as 5
    always_ff @(posedge stage_clk) begin
        if (phase == READ_FIRST_PHASE) begin
            if (order == 3'd0) begin
                block_order <= 3'd1;
            end else if (order > 3'd5) begin
                block_order <= 3'd5;
            end else begin
                block_order <= order;
            end
        end
    end

    // reorder reads
    assign read_offset = phase - READ_FIRST_PHASE;

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issue <= 1'b0;
            read_delay_1 <= 1'b0;
            read_delay_2 <= 1'b0;
        end else begin
            read_issue <= c_enable & (phase >= READ_FIRST_PHASE) & (phase <= READ_LAST_PHASE) & phase[0];
            read_delay_1 <= read_issue;
            read_delay_2 <= read_delay_1;
        end
    end

    always_ff @(posedge stage_clk) begin
        reorder_read_address <= read_offset[6:1];
        read_first_1 <= reorder_read_address == 6'd0;
        read_first_2 <= read_first_1;
        read_last_1 <= reorder_read_address == 6'd63;
        read_last_2 <= read_last_1;
    end

    assign reorder_read = read_issue;

    // pair to samples, the second one waits a cycle
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            slice_valid_1 <= 1'b0;
            slice_valid_2 <= 1'b0;
        end else begin
            hold_valid <= read_delay_2;
            slice_valid_1 <= read_delay_2 | hold_valid;
            slice_valid_2 <= slice_valid_1;
        end
    end

    always_ff @(posedge stage_clk) begin
        hold_re <= reorder_read_data[48 +: W];
        hold_im <= reorder_read_data[32 +: W];
        hold_last <= read_last_2;
        slice_first_1 <= read_delay_2 & read_first_2;
        slice_last_1 <= hold_valid & hold_last;
        slice_first_2 <= slice_first_1;
        slice_last_2 <= slice_last_1;
    end

    always_comb begin
        if (read_delay_2) begin
            slice_re = reorder_read_data[16 +: W];
            slice_im = reorder_read_data[0 +: W];
        end else begin
            slice_re = hold_re;
            slice_im = hold_im;
        end
    end

    // slicers
    twill_slicer #(
        .ENGINE_WIDTH (W)
    ) u_slicer_i (
        .clk        (stage_clk),
        .order      (block_order),
        .sample     (slice_re),
        .soft_value (soft_i),
        .index      (index_i),
        .decision   (decision_i)
    );

    twill_slicer #(
        .ENGINE_WIDTH (W)
    ) u_slicer_q (
        .clk        (stage_clk),
        .order      (block_order),
        .sample     (slice_im),
        .soft_value (soft_q),
        .index      (index_q),
        .decision   (decision_q)
    );

    // decision input, zeros for the first 128 positions of pass B
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
        end else begin
            decision_valid <= b_enable & (phase >= DECISION_FIRST_PHASE) & (phase <= DECISION_LAST_PHASE);
        end
    end

    always_ff @(posedge stage_clk) begin
        if (slice_valid_2) begin
            decision_re <= W'(signed'(decision_i));
            decision_im <= W'(signed'(decision_q));
        end else begin
            decision_re <= '0;
            decision_im <= '0;
        end
    end

    // output registers, symbol j in phase 379 + j
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid_1 <= 1'b0;
            output_valid_2 <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            output_valid_1 <= slice_valid_2;
            output_valid_2 <= output_valid_1;
            stage_valid <= output_valid_2;
        end
    end

    always_ff @(posedge stage_clk) begin
        output_dec_i_1 <= index_i;
        output_dec_q_1 <= index_q;
        output_soft_i_1 <= soft_i;
        output_soft_q_1 <= soft_q;
        output_dec_i_2 <= output_dec_i_1;
        output_dec_q_2 <= output_dec_q_1;
        output_soft_i_2 <= output_soft_i_1;
        output_soft_q_2 <= output_soft_q_1;
        stage_dec_i <= output_dec_i_2;
        stage_dec_q <= output_dec_q_2;
        stage_soft_i <= output_soft_i_2;
        stage_soft_q <= output_soft_q_2;
    end

    // squared error
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            magnitude_valid <= 1'b0;
            square_valid <= 1'b0;
            sum_valid <= 1'b0;
            total_last <= 1'b0;
            mse_valid <= 1'b0;
        end else begin
            error_valid <= slice_valid_2;
            magnitude_valid <= error_valid;
            square_valid <= magnitude_valid;
            sum_valid <= square_valid;
            total_last <= sum_valid & sum_last;
            mse_valid <= total_last;
        end
    end

    always_ff @(posedge stage_clk) begin
        error_first <= slice_first_2;
        error_last <= slice_last_2;
        error_i <= soft_i - decision_i;
        error_q <= soft_q - decision_q;
        magnitude_first <= error_first;
        magnitude_last <= error_last;
        magnitude_i <= error_i[11] ? 11'(-error_i) : error_i[10:0];
        magnitude_q <= error_q[11] ? 11'(-error_q) : error_q[10:0];
        square_first <= magnitude_first;
        square_last <= magnitude_last;
        square_i <= magnitude_i * magnitude_i;
        square_q <= magnitude_q * magnitude_q;
        sum_first <= square_first;
        sum_last <= square_last;
        square_sum <= square_i + square_q;
    end

    // block total and snapshot
    always_ff @(posedge stage_clk) begin
        if (sum_valid && sum_first) begin
            total <= {7'd0, square_sum};
        end else if (sum_valid) begin
            total <= total + {7'd0, square_sum};
        end
    end

    always_ff @(posedge stage_clk) begin
        if (total_last) begin
            if (total[28:23] != '0) begin
                mse <= 16'hffff;
            end else begin
                mse <= total[22:7];
            end
        end
    end

    // sliced decisions feed exactly the phases 504..631 of the decision register
    always_ff @(posedge clk) begin
        if (b_enable && phase >= DECISION_SLICED_PHASE - 10'd1 && phase <= DECISION_LAST_PHASE + 10'd1) begin
            assert (slice_valid_2 == ((phase >= DECISION_SLICED_PHASE) && (phase <= DECISION_LAST_PHASE)));
        end
    end

endmodule
