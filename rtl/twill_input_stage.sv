module twill_input_stage #(
    parameter int ENGINE_WIDTH = 14
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    sym_valid,
    input  logic [11:0]             sym_i,
    input  logic [11:0]             sym_q,
    input  logic [9:0]              phase,
    input  logic                    a_enable,
    input  logic                    window_first,
    input  logic                    parity,
    output logic                    first_strobe,
    output logic                    window_valid,
    output logic [ENGINE_WIDTH-1:0] window_re,
    output logic [ENGINE_WIDTH-1:0] window_im,
    output logic                    symbol_missing_event,
    output logic                    symbol_collision_event,
    output logic                    rx_window_a_enable,
    output logic                    rx_window_a_write,
    output logic [7:0]              rx_window_a_address,
    output logic [31:0]             rx_window_a_data,
    output logic [31:0]             rx_window_a_mask,
    input  logic [31:0]             rx_window_a_read_data,
    output logic                    rx_window_b_enable,
    output logic                    rx_window_b_write,
    output logic [7:0]              rx_window_b_address,
    output logic [31:0]             rx_window_b_data,
    output logic [31:0]             rx_window_b_mask,
    input  logic [31:0]             rx_window_b_read_data
);

    localparam int W = ENGINE_WIDTH;

    // offsets within a slot window, the nominal cycle is offset 3
    localparam logic [2:0] OFFSET_AFTER_FIRST = 3'd4;
    localparam logic [2:0] OFFSET_LAST = 3'd6;

    // read t addresses the macro in phase 271 + t and is registered from phase 270 + t
    localparam logic [9:0] READ_FIRST_PHASE = 10'd270;
    localparam logic [9:0] READ_LAST_PHASE = 10'd525;
    localparam logic [7:0] READ_POSITION_OFFSET = 8'd14;

    logic        strobe;
    logic [11:0] symbol_i;
    logic [11:0] symbol_q;

    logic        started;
    logic [2:0]  slot_offset;
    logic        slot_held;
    logic [11:0] slot_i;
    logic [11:0] slot_q;
    logic        slot_close;
    logic [7:0]  slot_index;
    logic        write_enable;
    logic [11:0] write_i;
    logic [11:0] write_q;

    logic        read_request;
    logic [7:0]  read_position;
    logic [7:0]  read_index;
    logic        read_zero;
    logic        read_valid_1;
    logic        read_zero_1;
    logic        read_valid_2;
    logic        read_zero_2;
    logic        read_valid_3;
    logic        read_zero_3;
    logic [W-1:0] read_re;
    logic [W-1:0] read_im;

    // pin registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe <= 1'b0;
        end else begin
            strobe <= sym_valid;
        end
    end

    always_ff @(posedge clk) begin
        symbol_i <= sym_i;
        symbol_q <= sym_q;
    end

    assign first_strobe = strobe & ~started;

    // slot tracking
    assign slot_close = started & (slot_offset == OFFSET_LAST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            slot_offset <= '0;
            slot_held <= 1'b0;
            slot_index <= '0;
            write_enable <= 1'b0;
            symbol_missing_event <= 1'b0;
            symbol_collision_event <= 1'b0;
        end else begin
            write_enable <= slot_close;
            symbol_missing_event <= slot_close & ~slot_held & ~strobe;
            symbol_collision_event <= started & slot_held & strobe;
            if (first_strobe) begin
                started <= 1'b1;
                slot_offset <= OFFSET_AFTER_FIRST;
                slot_held <= 1'b1;
            end else if (slot_close) begin
                slot_offset <= '0;
                slot_held <= 1'b0;
                slot_index <= slot_index + 8'd1;
            end else if (started) begin
                slot_offset <= slot_offset + 3'd1;
                if (strobe) begin
                    slot_held <= 1'b1;
                end
            end
        end
    end

    // first symbol of the slot, later strobes in the same window are dropped
    always_ff @(posedge clk) begin
        if (strobe && !slot_held) begin
            slot_i <= symbol_i;
            slot_q <= symbol_q;
        end
    end

    // slot write, the symbol held, one arriving in the last cycle, or zero
    always_ff @(posedge clk) begin
        if (slot_close) begin
            rx_window_a_address <= slot_index;
            if (slot_held) begin
                write_i <= slot_i;
                write_q <= slot_q;
            end else if (strobe) begin
                write_i <= symbol_i;
                write_q <= symbol_q;
            end else begin
                write_i <= '0;
                write_q <= '0;
            end
        end
    end

    assign rx_window_a_enable = write_enable;
    assign rx_window_a_write = 1'b1;
    assign rx_window_a_data = {{4{write_i[11]}}, write_i, {4{write_q[11]}}, write_q};
    assign rx_window_a_mask = '1;

    // window read addresses
    assign read_request = a_enable & (phase >= READ_FIRST_PHASE) & (phase <= READ_LAST_PHASE);
    assign read_position = phase[7:0] - READ_POSITION_OFFSET;

    // the engine takes window index n at input position t
    assign read_index = {read_position[0], read_position[2], read_position[4], read_position[7],
                         read_position[6], read_position[5], read_position[3], read_position[1]};
    assign read_zero = window_first & ~read_index[7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            read_valid_3 <= 1'b0;
            window_valid <= 1'b0;
        end else begin
            read_valid_1 <= read_request;
            read_valid_2 <= read_valid_1;
            read_valid_3 <= read_valid_2;
            window_valid <= read_valid_3;
        end
    end

    // slot 128 p + n lives at address n + 128 for odd periods and n for even ones
    always_ff @(posedge clk) begin
        if (read_request) begin
            rx_window_b_address <= {read_index[7] ^ parity, read_index[6:0]};
        end
        read_zero_1 <= read_zero;
        read_zero_2 <= read_zero_1;
        read_zero_3 <= read_zero_2;
    end

    assign rx_window_b_enable = read_valid_1;
    assign rx_window_b_write = 1'b0;
    assign rx_window_b_data = '0;
    assign rx_window_b_mask = '0;

    // read data register at the macro pins
    always_ff @(posedge clk) begin
        if (read_valid_2) begin
            read_re <= rx_window_b_read_data[16 +: W];
            read_im <= rx_window_b_read_data[0 +: W];
        end
    end

    // the old half of the first window is forced to zero
    always_ff @(posedge clk) begin
        if (read_zero_3) begin
            window_re <= '0;
            window_im <= '0;
        end else begin
            window_re <= read_re;
            window_im <= read_im;
        end
    end

    // one write and one read per cycle, never on the same word
    always_ff @(posedge clk) begin
        if (rx_window_a_enable && rx_window_b_enable) begin
            assert (rx_window_a_address != rx_window_b_address);
        end
    end

endmodule
