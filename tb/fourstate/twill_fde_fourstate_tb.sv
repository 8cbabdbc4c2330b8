`timescale 1ns / 1ps

module twill_fde_fourstate_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic sym_valid = 1'b0;
  logic [11:0] sym_i = 12'd0;
  logic [11:0] sym_q = 12'd0;
  logic out_valid;
  logic [4:0] out_dec_i;
  logic [4:0] out_dec_q;
  logic [11:0] out_soft_i;
  logic [11:0] out_soft_q;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  twill_fde dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sym_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .out_valid(out_valid),
    .out_dec_i(out_dec_i),
    .out_dec_q(out_dec_q),
    .out_soft_i(out_soft_i),
    .out_soft_q(out_soft_q),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #3.635 clk = ~clk;

  initial begin
    #13.1;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // unknown control outputs from the first reset on fail the run; unknown data with its valid high is reported
  bit checking = 1'b0;
  int unknown_count = 0;
  int unknown_data_count = 0;
  int outputs_seen = 0;
  int bytes_seen = 0;
  string phase_name = "power-up reset";

  string last_report = "";

  function automatic void report_unknown(input string what, input bit data = 1'b0);
    string report;
    if (data) unknown_data_count++;
    else unknown_count++;
    report = {what, " during ", phase_name};
    if (report != last_report) $display("unknown %s from %0t", report, $time);
    last_report = report;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(out_valid)) report_unknown("out_valid");
      if ($isunknown(scan_out)) report_unknown("scan_out");
      if (out_valid === 1'b1) begin
        outputs_seen++;
        // Icarus 13 reports a concatenation of known values as unknown, so each port is tested alone
        if ($isunknown(out_dec_i) || $isunknown(out_dec_q) || $isunknown(out_soft_i) || $isunknown(out_soft_q))
          report_unknown("output data with out_valid high", 1'b1);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid");
      if (ring_out_valid === 1'b1) begin
        bytes_seen++;
        if ($isunknown(ring_out_data)) report_unknown("ring_out_data with ring_out_valid high", 1'b1);
      end
    end
  end

  // symbols every seven cycles while enabled
  bit streaming = 1'b0;
  int strobe_count = 0;

  always @(negedge clk) begin
    sym_valid = 1'b0;
    if (streaming) begin
      strobe_count++;
      if (strobe_count == 7) begin
        strobe_count = 0;
        sym_valid = 1'b1;
        sym_i = 12'($urandom_range(0, 4095));
        sym_q = 12'($urandom_range(0, 4095));
      end
    end
  end

  task automatic frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = hop;
    @(negedge ring_clk);
    ring_in_data = command;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic traffic(input int cycles);
    frame(8'd0, 8'h82, 8'd4);
    frame(8'd0, 8'h06, 8'd0);
    frame(8'd3, 8'h85, 8'd7);
    frame(8'd0, 8'h07, 8'd0);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    bit unknown_reset;
    unknown_reset = $test$plusargs("unknown_reset");

    // both resets from power-up; +unknown_reset leaves rst_n unknown to show that the check can fail
    rst_n = unknown_reset ? 1'bx : 1'b0;
    ring_rst_n = 1'b0;
    #1;
    checking = 1'b1;
    repeat (8) @(posedge clk);
    #1.8;
    if (!unknown_reset) rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    #5.0;
    ring_rst_n = 1'b1;

    // two blocks of traffic, so that the first outputs come from never written memory words
    phase_name = "traffic after both resets";
    streaming = 1'b1;
    traffic(3400);

    // core alone, in mid-traffic
    phase_name = "core reset";
    @(posedge clk);
    #1.8;
    if (!unknown_reset) rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1.8;
    if (!unknown_reset) rst_n = 1'b1;
    phase_name = "traffic after the core reset";
    traffic(2600);

    // ring alone
    phase_name = "ring reset";
    @(posedge ring_clk);
    #5.0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #5.0;
    ring_rst_n = 1'b1;
    phase_name = "traffic after the ring reset";
    traffic(400);

    // both together
    phase_name = "both resets";
    @(posedge ring_clk);
    #5.0;
    if (!unknown_reset) rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #5.0;
    if (!unknown_reset) rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase_name = "traffic after both resets";
    traffic(400);

    if (unknown_data_count != 0) begin
      $display("FOURSTATE NOTE %0d unknown data samples with their valid high", unknown_data_count);
    end
    if (unknown_count != 0) begin
      $display("FOURSTATE FAIL %0d unknown control output samples", unknown_count);
    end else if (outputs_seen == 0 || bytes_seen == 0) begin
      $display("FOURSTATE FAIL no outputs (%0d outputs, %0d ring bytes)", outputs_seen, bytes_seen);
    end else begin
      $display("FOURSTATE PASS %0d outputs and %0d ring bytes, no unknown control output", outputs_seen, bytes_seen);
    end
    $finish;
  end

endmodule
