module twill_ring_registers (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        write_strobe,
    input  logic        read_strobe,
    input  logic [6:0]  access_address,
    input  logic [7:0]  write_data,
    output logic [7:0]  read_data,
    input  logic        status_valid,
    input  logic        status_core_config_valid,
    input  logic        status_freeze,
    input  logic [2:0]  status_order,
    input  logic [3:0]  status_step_ff,
    input  logic [3:0]  status_step_fb,
    input  logic [4:0]  status_cursor,
    input  logic        status_tap_reset_done,
    input  logic        status_clear_status_done,
    input  logic        status_symbol_missing,
    input  logic        status_symbol_collision,
    input  logic [15:0] status_mse,
    output logic        crossing_enable,
    output logic        ring_config_valid,
    output logic        freeze,
    output logic [2:0]  order,
    output logic [3:0]  step_ff,
    output logic [3:0]  step_fb,
    output logic [4:0]  cursor,
    output logic        tap_reset_request,
    output logic        clear_status_request
);

    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam logic [6:0] ADDRESS_ORDER = 7'h02;
    localparam logic [6:0] ADDRESS_STEP_FF = 7'h03;
    localparam logic [6:0] ADDRESS_STEP_FB = 7'h04;
    localparam logic [6:0] ADDRESS_CURSOR = 7'h05;
    localparam logic [6:0] ADDRESS_STATUS = 7'h06;
    localparam logic [6:0] ADDRESS_MSE_LOW = 7'h07;
    localparam logic [6:0] ADDRESS_MSE_HIGH = 7'h08;
    localparam logic [7:0] ID_VALUE = 8'hD5;

    localparam logic [2:0] RESET_ORDER = 3'd5;
    localparam logic [3:0] RESET_STEP_FF = 4'd3;
    localparam logic [3:0] RESET_STEP_FB = 4'd8;
    localparam logic [4:0] RESET_CURSOR = 5'd0;

    logic       gated_clk;
    logic       gate_enable;
    logic       write_control;
    logic       write_order;
    logic       write_step_ff;
    logic       write_step_fb;
    logic       write_cursor;
    logic       host_write;
    logic       reload;
    logic       tap_reset_pending;
    logic       tap_reset_done_seen;
    logic       clear_status_pending;
    logic       clear_status_done_seen;
    logic [7:0] mse_high_held;

    // handshakes start one cycle after reset, so that no bundle is loaded while the ring is in reset
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            crossing_enable <= 1'b0;
        end else begin
            crossing_enable <= 1'b1;
        end
    end

    // register clock gate
    // The clock also runs in reset and in the cycle after it, so that a reset held low from time zero, which
    // has no falling edge in a two-state simulator, still sets the register file.
    assign gate_enable = write_strobe | read_strobe | status_valid | ~crossing_enable;

    twill_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // host writes
    assign write_control = write_strobe & (access_address == ADDRESS_CONTROL);
    assign write_order = write_strobe & (access_address == ADDRESS_ORDER);
    assign write_step_ff = write_strobe & (access_address == ADDRESS_STEP_FF);
    assign write_step_fb = write_strobe & (access_address == ADDRESS_STEP_FB);
    assign write_cursor = write_strobe & (access_address == ADDRESS_CURSOR);
    assign host_write = write_control | write_order | write_step_ff | write_step_fb | write_cursor;

    // reload from the core's active configuration
    // Each field takes the host write first, so a write in the cycle of a reload wins.
    assign reload = status_valid & ~ring_config_valid & status_core_config_valid;

    // configuration registers
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            ring_config_valid <= 1'b0;
            freeze <= 1'b0;
            order <= RESET_ORDER;
            step_ff <= RESET_STEP_FF;
            step_fb <= RESET_STEP_FB;
            cursor <= RESET_CURSOR;
        end else begin
            if (host_write || reload) begin
                ring_config_valid <= 1'b1;
            end

            if (write_control) begin
                freeze <= write_data[0];
            end else if (reload) begin
                freeze <= status_freeze;
            end

            if (write_order) begin
                order <= write_data[2:0];
            end else if (reload) begin
                order <= status_order;
            end

            if (write_step_ff) begin
                step_ff <= write_data[3:0];
            end else if (reload) begin
                step_ff <= status_step_ff;
            end

            if (write_step_fb) begin
                step_fb <= write_data[3:0];
            end else if (reload) begin
                step_fb <= status_step_fb;
            end

            if (write_cursor) begin
                cursor <= write_data[4:0];
            end else if (reload) begin
                cursor <= status_cursor;
            end
        end
    end

    // events
    // A request ends on the rising edge of the core's done flag as seen in status. It is sent to the core only
    // while done was last seen low, so that a done left over from the previous event cannot end a new one.
    // The done flags reset to 1 because the core may still hold done from before a ring reset.
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            tap_reset_pending <= 1'b0;
            tap_reset_done_seen <= 1'b1;
            clear_status_pending <= 1'b0;
            clear_status_done_seen <= 1'b1;
        end else begin
            if (status_valid) begin
                tap_reset_done_seen <= status_tap_reset_done;
                clear_status_done_seen <= status_clear_status_done;
            end

            if (write_control && write_data[1]) begin
                tap_reset_pending <= 1'b1;
            end else if (status_valid && status_tap_reset_done && !tap_reset_done_seen) begin
                tap_reset_pending <= 1'b0;
            end

            if (write_control && write_data[2]) begin
                clear_status_pending <= 1'b1;
            end else if (status_valid && status_clear_status_done && !clear_status_done_seen) begin
                clear_status_pending <= 1'b0;
            end
        end
    end

    assign tap_reset_request = tap_reset_pending & ~tap_reset_done_seen;
    assign clear_status_request = clear_status_pending & ~clear_status_done_seen;

    // mse high byte held at the low byte read
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            mse_high_held <= 8'd0;
        end else if (read_strobe && access_address == ADDRESS_MSE_LOW) begin
            mse_high_held <= status_mse[15:8];
        end
    end

    // read data
    always_comb begin
        case (access_address)
            ADDRESS_ID: read_data = ID_VALUE;
            ADDRESS_CONTROL: read_data = {5'd0, clear_status_pending, tap_reset_pending, freeze};
            ADDRESS_ORDER: read_data = {5'd0, order};
            ADDRESS_STEP_FF: read_data = {4'd0, step_ff};
            ADDRESS_STEP_FB: read_data = {4'd0, step_fb};
            ADDRESS_CURSOR: read_data = {3'd0, cursor};
            ADDRESS_STATUS: read_data = {4'd0, ring_config_valid, status_core_config_valid, status_symbol_collision, status_symbol_missing};
            ADDRESS_MSE_LOW: read_data = status_mse[7:0];
            ADDRESS_MSE_HIGH: read_data = mse_high_held;
            default: read_data = 8'd0;
        endcase
    end

endmodule
