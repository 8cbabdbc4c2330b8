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
    output logic [7:0]              reorder_write_address,
    output logic [63:0]             reorder_write_data,
    output logic                    reorder_read,
    output logic [7:0]              reorder_read_address,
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

    // gate open for phases 260..790
    localparam logic [9:0] GATE_FIRST_PHASE = 10'd259;
    localparam logic [9:0] GATE_LAST_PHASE = 10'd789;

    // the output bus reads pair (j, j + 1) in phase 339 + j, issued from phase 338 + j
    localparam logic [9:0] READ_FIRST_PHASE = 10'd466;
    localparam logic [9:0] READ_LAST_PHASE = 10'd592;
    localparam logic [7:0] READ_PAIR_OFFSET = 8'd82;

    // The decision feed reads the pair of pass B input position t, t = 1 mod 4, in phase 525 + t, issued from
    // phase 524 + t, and the decision register holds position t in phase 530 + t.
    localparam logic [9:0] FEED_FIRST_PHASE = 10'd525;
    localparam logic [9:0] FEED_LAST_PHASE = 10'd777;
    localparam logic [7:0] FEED_POSITION_OFFSET = 8'd12;
    localparam logic [9:0] DECISION_FIRST_PHASE = 10'd529;
    localparam logic [9:0] DECISION_LAST_PHASE = 10'd784;

    // pair (j, j + 1) is the reorder word 128 + {j[3], j[4], j[5], j[2], j[6], j[1]}, in the order pass C
    // completes the pairs
    function automatic logic [7:0] reorder_address(input logic [7:0] j);
        reorder_address = {2'b10, j[3], j[4], j[5], j[2], j[6], j[1]};
    endfunction

    logic         gate_enable;
    logic         stage_clk;

    logic [2:0]   block_order;
    logic [7:0]   read_pair;
    logic         read_next;
    logic         read_issue;
    logic         read_delay_1;
    logic         read_delay_2;
    logic         read_first_1;
    logic         read_first_2;
    logic         read_last_1;
    logic         read_last_2;

    logic [7:0]   feed_position;
    logic [7:0]   feed_pair;
    logic         feed_next;
    logic [7:1]   feed_delay;

    logic [31:0]  pair_first;
    logic         pair_new;
    logic [7:0]   pair_new_address;
    logic [63:0]  pair_new_data;
    logic         pair_buffered;
    logic [7:0]   pair_buffer_address;
    logic [63:0]  pair_buffer_data;
    logic         pair_write;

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

    logic [W-1:0] feed_hold_re;
    logic [W-1:0] feed_hold_im;
    logic [W-1:0] feed_re;
    logic [W-1:0] feed_im;
    logic [11:0]  feed_decision_i;
    logic [11:0]  feed_decision_q;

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

    // read requests of the output bus and the decision feed, a cycle ahead of the macro
    assign read_pair = phase[7:0] - READ_PAIR_OFFSET;
    assign read_next = c_enable & (phase >= READ_FIRST_PHASE) & (phase <= READ_LAST_PHASE) & ~phase[0];
    assign feed_position = phase[7:0] - FEED_POSITION_OFFSET;
    assign feed_pair = {feed_position[0], feed_position[2], feed_position[4], feed_position[7],
                        feed_position[6], feed_position[5], feed_position[3], feed_position[1]};
    assign feed_next = b_enable & (phase >= FEED_FIRST_PHASE) & (phase <= FEED_LAST_PHASE) & (phase[1:0] == 2'd1);

    // reorder writes: output position t of pass C carries time index j(t), and the valid half (t[1] = 1)
    // leaves in pairs (j, j + 1) at t = 2 and 3 mod 4, written as one word after the second
    assign pair_new = out_valid & (out_pass == PASS_C) & (out_position[1:0] == 2'd3);
    assign pair_new_address = {2'b10, out_position[7:2]};
    assign pair_new_data = {16'(signed'(out_re)), 16'(signed'(out_im)), pair_first};

    always_ff @(posedge stage_clk) begin
        if (out_valid && out_pass == PASS_C && out_position[1:0] == 2'd2) begin
            pair_first <= {16'(signed'(out_re)), 16'(signed'(out_im))};
        end
    end

    // A pair whose write cycle is one of the reads waits a cycle in the write buffer.
    assign pair_write = pair_buffered ? ~(read_next | feed_next) : pair_new & ~(read_next | feed_next);

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_buffered <= 1'b0;
            reorder_write <= 1'b0;
            reorder_read <= 1'b0;
        end else begin
            if (pair_new && (pair_buffered || read_next || feed_next)) begin
                pair_buffered <= 1'b1;
            end else if (pair_write) begin
                pair_buffered <= 1'b0;
            end
            reorder_write <= pair_write;
            reorder_read <= read_next | feed_next;
        end
    end

    always_ff @(posedge stage_clk) begin
        if (pair_new && (pair_buffered || read_next || feed_next)) begin
            pair_buffer_address <= pair_new_address;
            pair_buffer_data <= pair_new_data;
        end
        reorder_write_address <= pair_buffered ? pair_buffer_address : pair_new_address;
        reorder_write_data <= pair_buffered ? pair_buffer_data : pair_new_data;
        reorder_read_address <= read_next ? reorder_address(read_pair) : reorder_address(feed_pair);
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

    // output bus reads
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issue <= 1'b0;
            read_delay_1 <= 1'b0;
            read_delay_2 <= 1'b0;
            feed_delay <= '0;
        end else begin
            read_issue <= read_next;
            read_delay_1 <= read_issue;
            read_delay_2 <= read_delay_1;
            feed_delay <= {feed_delay[6:1], feed_next};
        end
    end

    always_ff @(posedge stage_clk) begin
        if (read_next) begin
            read_first_1 <= read_pair == 8'd128;
            read_last_1 <= read_pair == 8'd254;
        end
        read_first_2 <= read_first_1;
        read_last_2 <= read_last_1;
    end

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

    // slicers of the output bus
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

    // decision feed: the first sample of a pair two cycles after its read, the second two cycles later
    always_ff @(posedge stage_clk) begin
        if (feed_delay[3]) begin
            feed_hold_re <= reorder_read_data[48 +: W];
            feed_hold_im <= reorder_read_data[32 +: W];
        end
    end

    always_comb begin
        if (feed_delay[3]) begin
            feed_re = reorder_read_data[16 +: W];
            feed_im = reorder_read_data[0 +: W];
        end else begin
            feed_re = feed_hold_re;
            feed_im = feed_hold_im;
        end
    end

    twill_slicer #(
        .ENGINE_WIDTH (W)
    ) u_feed_slicer_i (
        .clk        (stage_clk),
        .order      (block_order),
        .sample     (feed_re),
        .soft_value (),
        .index      (),
        .decision   (feed_decision_i)
    );

    twill_slicer #(
        .ENGINE_WIDTH (W)
    ) u_feed_slicer_q (
        .clk        (stage_clk),
        .order      (block_order),
        .sample     (feed_im),
        .soft_value (),
        .index      (),
        .decision   (feed_decision_q)
    );

    // decision input of pass B, zeros at even positions
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
        end else begin
            decision_valid <= b_enable & (phase >= DECISION_FIRST_PHASE) & (phase <= DECISION_LAST_PHASE);
        end
    end

    always_ff @(posedge stage_clk) begin
        if (feed_delay[5] || feed_delay[7]) begin
            decision_re <= W'(signed'(feed_decision_i));
            decision_im <= W'(signed'(feed_decision_q));
        end else begin
            decision_re <= '0;
            decision_im <= '0;
        end
    end

    // output registers, symbol j in phase 346 + j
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

    // sliced decisions feed exactly the odd positions of pass B, phases 531..785 of the decision register
    always_ff @(posedge clk) begin
        if (b_enable && phase >= DECISION_FIRST_PHASE - 10'd1 && phase <= DECISION_LAST_PHASE + 10'd1) begin
            assert ((feed_delay[5] || feed_delay[7]) == ((phase >= DECISION_FIRST_PHASE) && (phase <= DECISION_LAST_PHASE) && !phase[0]));
        end
    end

    // the output bus and the decision feed read in different cycles, and the write buffer holds one pair at most
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(read_next && feed_next));
            assert (!(pair_new && pair_buffered) || pair_write);
        end
    end

endmodule
