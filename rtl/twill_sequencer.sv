module twill_sequencer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       first_strobe,
    output logic       running,
    output logic [9:0] phase,
    output logic       period_first,
    output logic       c_enable,
    output logic       b_enable,
    output logic       a_enable,
    output logic       first_block,
    output logic       window_first,
    output logic       init_taps,
    output logic       parity
);

    localparam logic [9:0] LAST_PHASE = 10'd895;

    // Period -2 is idle and starts at phase 502, so that period -1 starts 394 cycles after it and period 0 at the
    // first strobe plus 1292, where the revised schedule has block 0.
    localparam logic [9:0] START_PHASE = 10'd502;

    // period count 0 is period -2, 1 is period -1, 2 is period 0, 3 is every later period
    localparam logic [1:0] PERIOD_IDLE = 2'd0;
    localparam logic [1:0] PERIOD_INIT_TAPS = 2'd1;
    localparam logic [1:0] PERIOD_FIRST_BLOCK = 2'd2;
    localparam logic [1:0] PERIOD_STEADY = 2'd3;

    logic       start_pending;
    logic [1:0] period_count;
    logic [1:0] next_period_count;
    logic       period_end;
    logic       period_start;

    assign period_end = running & (phase == LAST_PHASE);
    assign period_start = start_pending | period_end;

    always_comb begin
        next_period_count = period_count;
        if (start_pending) begin
            next_period_count = PERIOD_IDLE;
        end else if (period_end && period_count != PERIOD_STEADY) begin
            next_period_count = period_count + 2'd1;
        end
    end

    // start two cycles after the first strobe
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
            running <= 1'b0;
        end else begin
            start_pending <= first_strobe & ~running & ~start_pending;
            if (start_pending) begin
                running <= 1'b1;
            end
        end
    end

    // phase counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            period_first <= 1'b0;
        end else begin
            period_first <= period_start;
            if (start_pending) begin
                phase <= START_PHASE;
            end else if (period_end) begin
                phase <= '0;
            end else if (running) begin
                phase <= phase + 10'd1;
            end
        end
    end

    // period flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_count <= PERIOD_IDLE;
            a_enable <= 1'b0;
            b_enable <= 1'b0;
            c_enable <= 1'b0;
            first_block <= 1'b0;
            window_first <= 1'b0;
            init_taps <= 1'b0;
            parity <= 1'b0;
        end else if (period_start) begin
            period_count <= next_period_count;
            a_enable <= next_period_count != PERIOD_IDLE;
            b_enable <= next_period_count[1];
            c_enable <= next_period_count[1];
            first_block <= next_period_count == PERIOD_FIRST_BLOCK;
            window_first <= next_period_count == PERIOD_INIT_TAPS;
            init_taps <= next_period_count == PERIOD_INIT_TAPS;
            parity <= ~start_pending & ~parity;
        end
    end

endmodule
