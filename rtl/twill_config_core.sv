module twill_config_core (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        period_first,
    input  logic        tap_reset_done,
    input  logic        symbol_missing_event,
    input  logic        symbol_collision_event,
    input  logic        mse_valid,
    input  logic [15:0] mse,
    input  logic        config_valid,
    input  logic        config_ring_config_valid,
    input  logic        config_freeze,
    input  logic [2:0]  config_order,
    input  logic [3:0]  config_step_ff,
    input  logic [3:0]  config_step_fb,
    input  logic [4:0]  config_cursor,
    input  logic        config_tap_reset_request,
    input  logic        config_clear_status_request,
    output logic        crossing_enable,
    output logic        core_config_valid,
    output logic        freeze,
    output logic [2:0]  order,
    output logic [3:0]  step_ff,
    output logic [3:0]  step_fb,
    output logic [4:0]  cursor,
    output logic        tap_reset_pending,
    output logic        tap_reset_acknowledged,
    output logic        clear_status_acknowledged,
    output logic        symbol_missing,
    output logic        symbol_collision,
    output logic [15:0] mse_held
);

    localparam logic [2:0] RESET_ORDER = 3'd5;
    localparam logic [3:0] RESET_STEP_FF = 4'd3;
    localparam logic [3:0] RESET_STEP_FB = 4'd8;
    localparam logic [4:0] RESET_CURSOR = 5'd0;

    logic [5:0] holdoff_count;
    logic       started;
    logic       apply;
    logic       pending_freeze;
    logic [2:0] pending_order;
    logic [2:0] clamped_order;
    logic [3:0] pending_step_ff;
    logic [3:0] pending_step_fb;
    logic [4:0] pending_cursor;
    logic       clear_status;

    // handshake hold-off
    // Both handshakes stay idle for 63 cycles after reset, more than two ring_clk periods. A core reset can be
    // shorter than one ring_clk period, and without the wait the cleared synchronizers would let the core reload
    // the status bundle while the ring still acknowledges the old one or is about to capture it.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            holdoff_count <= 6'd0;
            crossing_enable <= 1'b0;
        end else begin
            if (holdoff_count != 6'd63) begin
                holdoff_count <= holdoff_count + 6'd1;
            end
            crossing_enable <= holdoff_count == 6'd63;
        end
    end

    // pending configuration
    always_comb begin
        if (config_order == 3'd0) begin
            clamped_order = 3'd1;
        end else if (config_order > 3'd5) begin
            clamped_order = 3'd5;
        end else begin
            clamped_order = config_order;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            core_config_valid <= 1'b0;
            pending_freeze <= 1'b0;
            pending_order <= RESET_ORDER;
            pending_step_ff <= RESET_STEP_FF;
            pending_step_fb <= RESET_STEP_FB;
            pending_cursor <= RESET_CURSOR;
        end else if (config_valid && config_ring_config_valid) begin
            core_config_valid <= 1'b1;
            pending_freeze <= config_freeze;
            pending_order <= clamped_order;
            pending_step_ff <= config_step_ff;
            pending_step_fb <= config_step_fb;
            pending_cursor <= config_cursor;
        end
    end

    // active configuration
    // Until the first period starts the active configuration follows the pending one, so a configuration
    // written before the first symbol already sets up the tap initialisation.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            started <= 1'b0;
        end else if (period_first) begin
            started <= 1'b1;
        end
    end

    assign apply = period_first | ~started;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            freeze <= 1'b0;
            order <= RESET_ORDER;
            step_ff <= RESET_STEP_FF;
            step_fb <= RESET_STEP_FB;
            cursor <= RESET_CURSOR;
        end else if (apply) begin
            freeze <= pending_freeze;
            order <= pending_order;
            step_ff <= pending_step_ff;
            step_fb <= pending_step_fb;
            cursor <= pending_cursor;
        end
    end

    // tap reset event
    // The tap unit samples the pending request at the start of each update stream, so a request taken in the
    // middle of a stream runs in the next one. A bundle with the request low withdraws it, since the ring drops a
    // request only after done or at a ring reset.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tap_reset_pending <= 1'b0;
            tap_reset_acknowledged <= 1'b0;
        end else begin
            if (tap_reset_pending && tap_reset_done) begin
                tap_reset_pending <= 1'b0;
                tap_reset_acknowledged <= 1'b1;
            end else if (config_valid) begin
                if (!config_tap_reset_request) begin
                    tap_reset_pending <= 1'b0;
                    tap_reset_acknowledged <= 1'b0;
                end else if (!tap_reset_acknowledged) begin
                    tap_reset_pending <= 1'b1;
                end
            end
        end
    end

    // clear status event
    assign clear_status = config_valid & config_clear_status_request & ~clear_status_acknowledged;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clear_status_acknowledged <= 1'b0;
        end else if (config_valid) begin
            clear_status_acknowledged <= config_clear_status_request;
        end
    end

    // sticky flags
    // An event in the cycle of a clear is kept.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            symbol_missing <= 1'b0;
            symbol_collision <= 1'b0;
        end else begin
            symbol_missing <= symbol_missing_event | (symbol_missing & ~clear_status);
            symbol_collision <= symbol_collision_event | (symbol_collision & ~clear_status);
        end
    end

    // mse snapshot
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mse_held <= 16'd0;
        end else if (mse_valid) begin
            mse_held <= mse;
        end
    end

endmodule
