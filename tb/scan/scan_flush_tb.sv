// Scan shift of the gate-level twill_fde. Each line of the pattern file is one shift cycle,
// {clk pulse, ring_clk pulse, scan_in[7:0]} in hex; scan_out is written for each cycle just before its edge.
`timescale 1ns / 1ps

module scan_flush_tb;
    localparam int PERIOD_NS = 40;
    localparam int MAX_CYCLES = 1 << 16;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    wire         out_valid;
    wire  [4:0]  out_dec_i;
    wire  [4:0]  out_dec_q;
    wire  [11:0] out_soft_i;
    wire  [11:0] out_soft_q;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;

    // shift mode with both resets released: test_mode passes the reset pins straight to the registers
    twill_fde dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .sym_valid      (1'b0),
        .sym_i          (12'd0),
        .sym_q          (12'd0),
        .out_valid      (out_valid),
        .out_dec_i      (out_dec_i),
        .out_dec_q      (out_dec_q),
        .out_soft_i     (out_soft_i),
        .out_soft_q     (out_soft_q),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    logic [9:0] pattern [MAX_CYCLES];
    int cycles;
    string pattern_file;
    string result_file;
    int result;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
            || !$value$plusargs("result=%s", result_file) || cycles > MAX_CYCLES) begin
            $fatal(1, "usage: +cycles=N +pattern=FILE +result=FILE");
        end
        $readmemh(pattern_file, pattern, 0, cycles - 1);
        result = $fopen(result_file, "w");

        // scan_in changes with the clocks low, scan_out is read a quarter period later, the edge follows
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = pattern[cycle][7:0];
            #(PERIOD_NS / 4);
            $fwrite(result, "%02h\n", scan_out);
            #(PERIOD_NS / 4);
            clk = pattern[cycle][9];
            ring_clk = pattern[cycle][8];
            #(PERIOD_NS / 2);
            clk = 1'b0;
            ring_clk = 1'b0;
        end
        $fclose(result);
        $finish;
    end
endmodule
