module twill_engine_sram_delay #(
    parameter int ENGINE_WIDTH = 14,
    parameter int DEPTH = 128
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [ENGINE_WIDTH-1:0] write_re,
    input  logic [ENGINE_WIDTH-1:0] write_im,
    output logic [ENGINE_WIDTH-1:0] read_re,
    output logic [ENGINE_WIDTH-1:0] read_im,
    output logic                    a_enable,
    output logic                    a_write,
    output logic [7:0]              a_address,
    output logic [31:0]             a_data,
    output logic [31:0]             a_mask,
    input  logic [31:0]             a_read_data,
    output logic                    b_enable,
    output logic                    b_write,
    output logic [7:0]              b_address,
    output logic [31:0]             b_data,
    output logic [31:0]             b_mask,
    input  logic [31:0]             b_read_data
);

    localparam int W = ENGINE_WIDTH;

    // The loop is the write register, the macro and the read register, so the
    // read address trails the write address by DEPTH - 3 to make DEPTH cycles.
    localparam logic [7:0] READ_START = 8'(256 - (DEPTH - 3));

    logic signed [15:0] write_word_re;
    logic signed [15:0] write_word_im;
    logic               active;

    assign write_word_re = 16'(signed'(write_re));
    assign write_word_im = 16'(signed'(write_im));

    // port A writes every cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            a_address <= 8'd0;
            b_address <= READ_START;
        end else begin
            active <= 1'b1;
            a_address <= a_address + 8'd1;
            b_address <= b_address + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        a_data <= {write_word_re, write_word_im};
    end

    assign a_enable = active;
    assign a_write = active;
    assign a_mask = {32{active}};

    // port B reads every cycle
    assign b_enable = active;
    assign b_write = 1'b0;
    assign b_data = 32'd0;
    assign b_mask = 32'd0;

    // read data straight into a register
    always_ff @(posedge clk) begin
        read_re <= b_read_data[16 +: W];
        read_im <= b_read_data[0 +: W];
    end

endmodule
