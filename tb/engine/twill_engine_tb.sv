`timescale 1ns/1ps
module twill_engine_tb;
    parameter int W = 14;
    localparam int MAX_CYCLES = 40000;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         running = 1'b0;
    logic         test_mode = 1'b0;
    logic         apply_valid = 1'b0;
    logic         decision_valid = 1'b0;
    logic         window_valid = 1'b0;
    logic [W-1:0] in_re = '0;
    logic [W-1:0] in_im = '0;
    logic         out_valid;
    logic [1:0]   out_pass;
    logic [7:0]   out_position;
    logic [W-1:0] out_re;
    logic [W-1:0] out_im;

    logic        delay128_a_enable, delay128_a_write, delay128_b_enable, delay128_b_write;
    logic [7:0]  delay128_a_address, delay128_b_address;
    logic [31:0] delay128_a_data, delay128_a_mask, delay128_a_read_data;
    logic [31:0] delay128_b_data, delay128_b_mask, delay128_b_read_data;
    logic        delay64_a_enable, delay64_a_write, delay64_b_enable, delay64_b_write;
    logic [7:0]  delay64_a_address, delay64_b_address;
    logic [31:0] delay64_a_data, delay64_a_mask, delay64_a_read_data;
    logic [31:0] delay64_b_data, delay64_b_mask, delay64_b_read_data;

    twill_engine #(
        .ENGINE_WIDTH (W)
    ) u_engine (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_mode            (test_mode),
        .running              (running),
        .apply_valid          (apply_valid),
        .apply_re             (in_re),
        .apply_im             (in_im),
        .decision_valid       (decision_valid),
        .decision_re          (in_re),
        .decision_im          (in_im),
        .window_valid         (window_valid),
        .window_re            (in_re),
        .window_im            (in_im),
        .out_valid            (out_valid),
        .out_pass             (out_pass),
        .out_position         (out_position),
        .out_re               (out_re),
        .out_im               (out_im),
        .delay128_a_enable    (delay128_a_enable),
        .delay128_a_write     (delay128_a_write),
        .delay128_a_address   (delay128_a_address),
        .delay128_a_data      (delay128_a_data),
        .delay128_a_mask      (delay128_a_mask),
        .delay128_a_read_data (delay128_a_read_data),
        .delay128_b_enable    (delay128_b_enable),
        .delay128_b_write     (delay128_b_write),
        .delay128_b_address   (delay128_b_address),
        .delay128_b_data      (delay128_b_data),
        .delay128_b_mask      (delay128_b_mask),
        .delay128_b_read_data (delay128_b_read_data),
        .delay64_a_enable     (delay64_a_enable),
        .delay64_a_write      (delay64_a_write),
        .delay64_a_address    (delay64_a_address),
        .delay64_a_data       (delay64_a_data),
        .delay64_a_mask       (delay64_a_mask),
        .delay64_a_read_data  (delay64_a_read_data),
        .delay64_b_enable     (delay64_b_enable),
        .delay64_b_write      (delay64_b_write),
        .delay64_b_address    (delay64_b_address),
        .delay64_b_data       (delay64_b_data),
        .delay64_b_mask       (delay64_b_mask),
        .delay64_b_read_data  (delay64_b_read_data)
    );

    twill_sram_2p_256x32 u_delay128 (
        .clk         (clk),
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

    twill_sram_2p_256x32 u_delay64 (
        .clk         (clk),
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

    always #5 clk = ~clk;

    logic [34:0] stimulus [MAX_CYCLES];
    logic [44:0] expected [MAX_CYCLES];
    int          cycles;
    int          errors = 0;
    int          checked = 0;
    int          outputs = 0;

    function automatic logic [W-1:0] field(input logic [15:0] value);
        return value[W-1:0];
    endfunction

    // Cycle c drives stimulus line c and compares the engine outputs with expected
    // line c, so an input presented in cycle c appears on the outputs in cycle c + 271.
    initial begin
        int    file;
        int    code;
        string directory;
        if (!$value$plusargs("vectors=%s", directory)) begin
            $fatal(1, "no +vectors=DIRECTORY");
        end
        file = $fopen({directory, "/cycles.txt"}, "r");
        if (file == 0) begin
            $fatal(1, "no %s/cycles.txt", directory);
        end
        code = $fscanf(file, "%d", cycles);
        $fclose(file);
        if (code != 1 || cycles < 1 || cycles > MAX_CYCLES) begin
            $fatal(1, "bad cycle count in %s/cycles.txt", directory);
        end
        $readmemh({directory, "/stimulus.hex"}, stimulus, 0, cycles - 1);
        $readmemh({directory, "/expected.hex"}, expected, 0, cycles - 1);

        // reset, then the gated clock held off for a few cycles
        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        running = 1'b1;
        repeat (3) @(negedge clk);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            logic [34:0] drive;
            logic [44:0] want;
            drive = stimulus[cycle];
            want = expected[cycle];
            if ($isunknown(drive) || $isunknown(want)) begin
                $fatal(1, "vector line %0d unreadable", cycle);
            end
            apply_valid = drive[34];
            decision_valid = drive[33];
            window_valid = drive[32];
            in_re = field(drive[31:16]);
            in_im = field(drive[15:0]);
            if (want[44]) begin
                checked++;
                if (out_valid !== want[42]) begin
                    errors++;
                    if (errors <= 20) begin
                        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, want[42]);
                    end
                end else if (want[42]) begin
                    outputs++;
                    if (out_pass !== want[41:40] || out_position !== want[39:32]
                        || out_re !== field(want[31:16]) || out_im !== field(want[15:0])) begin
                        errors++;
                        if (errors <= 20) begin
                            $display("cycle %0d: pass %0d position %0d (%0d, %0d), expected pass %0d position %0d (%0d, %0d)",
                                     cycle, out_pass, out_position, $signed(out_re), $signed(out_im), want[41:40],
                                     want[39:32], $signed(field(want[31:16])), $signed(field(want[15:0])));
                        end
                    end
                end
            end
            @(negedge clk);
        end
        $display("width %0d: %0d cycles, %0d checked, %0d outputs compared, %0d errors", W, cycles, checked, outputs,
                 errors);
        if (errors == 0 && outputs > 0) begin
            $display("ENGINE PASS");
        end else begin
            $display("ENGINE FAIL");
        end
        $finish;
    end

endmodule
