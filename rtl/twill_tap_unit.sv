module twill_tap_unit #(
  parameter int ENGINE_WIDTH = 14
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     running,
  input  logic [9:0]               phase,
  input  logic                     period_first,
  input  logic                     c_enable,
  input  logic                     b_enable,
  input  logic                     first_block,
  input  logic                     init_taps,
  input  logic                     parity,
  input  logic                     freeze,
  input  logic [3:0]               step_ff,
  input  logic [3:0]               step_fb,
  input  logic [4:0]               cursor,
  input  logic                     tap_reset_pending,
  input  logic                     out_valid,
  input  logic [1:0]               out_pass,
  input  logic [7:0]               out_position,
  input  logic [ENGINE_WIDTH-1:0]  out_re,
  input  logic [ENGINE_WIDTH-1:0]  out_im,
  input  logic                     reorder_write,
  input  logic [5:0]               reorder_write_address,
  input  logic                     reorder_write_half,
  input  logic [31:0]              reorder_write_data,
  input  logic                     reorder_read,
  input  logic [5:0]               reorder_read_address,
  output logic                     apply_valid,
  output logic [ENGINE_WIDTH-1:0]  apply_re,
  output logic [ENGINE_WIDTH-1:0]  apply_im,
  output logic                     tap_reset_done,
  output logic [63:0]              reorder_read_data,
  output logic                     ff_taps_a_enable,
  output logic                     ff_taps_a_write,
  output logic [7:0]               ff_taps_a_address,
  output logic [31:0]              ff_taps_a_data,
  output logic [31:0]              ff_taps_a_mask,
  input  logic [31:0]              ff_taps_a_read_data,
  output logic                     ff_taps_b_enable,
  output logic                     ff_taps_b_write,
  output logic [7:0]               ff_taps_b_address,
  output logic [31:0]              ff_taps_b_data,
  output logic [31:0]              ff_taps_b_mask,
  input  logic [31:0]              ff_taps_b_read_data,
  output logic                     fb_taps_a_enable,
  output logic                     fb_taps_a_write,
  output logic [7:0]               fb_taps_a_address,
  output logic [31:0]              fb_taps_a_data,
  output logic [31:0]              fb_taps_a_mask,
  input  logic [31:0]              fb_taps_a_read_data,
  output logic                     fb_taps_b_enable,
  output logic                     fb_taps_b_write,
  output logic [7:0]               fb_taps_b_address,
  output logic [31:0]              fb_taps_b_data,
  output logic [31:0]              fb_taps_b_mask,
  input  logic [31:0]              fb_taps_b_read_data,
  output logic                     rx_spectrum0_enable,
  output logic                     rx_spectrum0_write,
  output logic [7:0]               rx_spectrum0_address,
  output logic [31:0]              rx_spectrum0_data,
  output logic [31:0]              rx_spectrum0_mask,
  input  logic [31:0]              rx_spectrum0_read_data,
  output logic                     rx_spectrum1_enable,
  output logic                     rx_spectrum1_write,
  output logic [7:0]               rx_spectrum1_address,
  output logic [31:0]              rx_spectrum1_data,
  output logic [31:0]              rx_spectrum1_mask,
  input  logic [31:0]              rx_spectrum1_read_data,
  output logic                     eq_spectrum_enable,
  output logic                     eq_spectrum_write,
  output logic [7:0]               eq_spectrum_address,
  output logic [63:0]              eq_spectrum_data,
  output logic [63:0]              eq_spectrum_mask,
  input  logic [63:0]              eq_spectrum_read_data,
  output logic                     dec_spectrum_enable,
  output logic                     dec_spectrum_write,
  output logic [7:0]               dec_spectrum_address,
  output logic [63:0]              dec_spectrum_data,
  output logic [63:0]              dec_spectrum_mask,
  input  logic [63:0]              dec_spectrum_read_data
);

  localparam int W = ENGINE_WIDTH;
  localparam int EXTEND = 16 - W;

  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse[i] = value[7-i];
    end
  endfunction

  function automatic logic [31:0] memory_word(input logic [2*W-1:0] value);
    memory_word = {{EXTEND{value[2*W-1]}}, value[2*W-1:W], {EXTEND{value[W-1]}}, value[W-1:0]};
  endfunction

  // clock gate
  // The unit is idle from the end of the pass A output to the prefetch and from the
  // prefetch to the first reorder read, with a few cycles of margin on each side.
  logic clock_enable;
  logic gated_clk;
  logic idle_phase;

  assign idle_phase = (phase >= 10'd275 && phase <= 10'd313) || (phase >= 10'd343 && phase <= 10'd493);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= running && !idle_phase;
    end
  end

  twill_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // registered read data
  logic [31:0]      ff_read_data;
  logic [31:0]      fb_read_data;
  logic [2*W-1:0]   rx0_read_data;
  logic [2*W-1:0]   rx1_read_data;
  logic [4*W-1:0]   eq_read_data;
  logic [63:0]      dec_read_data;

  always_ff @(posedge gated_clk) begin
    ff_read_data <= ff_taps_b_read_data;
    fb_read_data <= fb_taps_b_read_data;
    rx0_read_data <= {rx_spectrum0_read_data[16+W-1:16], rx_spectrum0_read_data[W-1:0]};
    rx1_read_data <= {rx_spectrum1_read_data[16+W-1:16], rx_spectrum1_read_data[W-1:0]};
    eq_read_data <= {eq_spectrum_read_data[48+W-1:48], eq_spectrum_read_data[32+W-1:32],
                     eq_spectrum_read_data[16+W-1:16], eq_spectrum_read_data[W-1:0]};
    dec_read_data <= dec_spectrum_read_data;
  end

  assign reorder_read_data = dec_read_data;

  // apply
  logic             apply_tap_read;
  logic [7:0]       apply_tap_address;
  logic             apply_rx_read;
  logic             apply_rx_bank;
  logic [7:0]       apply_rx_address;
  logic             apply_dec_read;
  logic [7:0]       apply_dec_address;
  logic             apply_eq_write;
  logic [7:0]       apply_eq_address;
  logic [4*W-1:0]   apply_eq_data;

  twill_tap_apply #(
    .ENGINE_WIDTH(W)
  ) u_apply (
    .clk(gated_clk),
    .rst_n(rst_n),
    .running(running),
    .phase(phase),
    .c_enable(c_enable),
    .init_taps(init_taps),
    .parity(parity),
    .engine_out_valid(out_valid),
    .engine_out_pass(out_pass),
    .engine_out_position(out_position),
    .engine_out_re(out_re),
    .engine_out_im(out_im),
    .ff_read_data(ff_read_data),
    .fb_read_data(fb_read_data),
    .rx0_read_data(rx0_read_data),
    .rx1_read_data(rx1_read_data),
    .dec_read_data({dec_read_data[16+W-1:16], dec_read_data[W-1:0]}),
    .tap_read_request(apply_tap_read),
    .tap_read_address(apply_tap_address),
    .rx_read_request(apply_rx_read),
    .rx_read_bank(apply_rx_bank),
    .rx_read_address(apply_rx_address),
    .dec_read_request(apply_dec_read),
    .dec_read_address(apply_dec_address),
    .eq_write_request(apply_eq_write),
    .eq_write_address(apply_eq_address),
    .eq_write_data(apply_eq_data),
    .apply_valid(apply_valid),
    .apply_re(apply_re),
    .apply_im(apply_im)
  );

  // update
  logic             update_tap_read;
  logic [7:0]       update_tap_address;
  logic             update_eq_read;
  logic [7:0]       update_eq_address;
  logic             update_rx_read;
  logic             update_rx_bank;
  logic [7:0]       update_rx_address;
  logic             update_tap_write;
  logic [7:0]       update_tap_write_address;
  logic [31:0]      update_ff_data;
  logic [31:0]      update_fb_data;
  logic             update_write_pending;
  logic             update_check_valid;
  logic [7:0]       update_check_position;

  twill_tap_update #(
    .ENGINE_WIDTH(W)
  ) u_update (
    .clk(gated_clk),
    .rst_n(rst_n),
    .running(running),
    .phase(phase),
    .period_first(period_first),
    .b_enable(b_enable),
    .first_block(first_block),
    .init_taps(init_taps),
    .parity(parity),
    .freeze(freeze),
    .step_ff(step_ff),
    .step_fb(step_fb),
    .cursor(cursor),
    .tap_reset_pending(tap_reset_pending),
    .engine_out_re(out_re),
    .engine_out_im(out_im),
    .ff_read_data(ff_read_data),
    .fb_read_data(fb_read_data),
    .eq_read_data(eq_read_data),
    .rx0_read_data(rx0_read_data),
    .rx1_read_data(rx1_read_data),
    .tap_read_request(update_tap_read),
    .tap_read_address(update_tap_address),
    .eq_read_request(update_eq_read),
    .eq_read_address(update_eq_address),
    .rx_read_request(update_rx_read),
    .rx_read_bank(update_rx_bank),
    .rx_read_address(update_rx_address),
    .tap_write_request(update_tap_write),
    .tap_write_address(update_tap_write_address),
    .ff_write_data(update_ff_data),
    .fb_write_data(update_fb_data),
    .write_pending(update_write_pending),
    .check_valid(update_check_valid),
    .check_position(update_check_position),
    .tap_reset_done(tap_reset_done)
  );

  // engine output: R of pass A and X of pass B
  logic r_write;
  logic x_write;

  assign r_write = out_valid && out_pass == 2'd2;
  assign x_write = out_valid && out_pass == 2'd1 && !(&out_position[7:4]);

  // tap port A, update writes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_taps_a_enable <= 1'b0;
      fb_taps_a_enable <= 1'b0;
    end else begin
      ff_taps_a_enable <= update_tap_write;
      fb_taps_a_enable <= update_tap_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    ff_taps_a_address <= update_tap_write_address;
    fb_taps_a_address <= update_tap_write_address;
    ff_taps_a_data <= update_ff_data;
    fb_taps_a_data <= update_fb_data;
  end

  assign ff_taps_a_write = 1'b1;
  assign fb_taps_a_write = 1'b1;
  assign ff_taps_a_mask = '1;
  assign fb_taps_a_mask = '1;

  // tap port B, apply, update and prefetch reads
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_taps_b_enable <= 1'b0;
      fb_taps_b_enable <= 1'b0;
    end else begin
      ff_taps_b_enable <= apply_tap_read || update_tap_read;
      fb_taps_b_enable <= apply_tap_read || update_tap_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    ff_taps_b_address <= apply_tap_read ? apply_tap_address : update_tap_address;
    fb_taps_b_address <= apply_tap_read ? apply_tap_address : update_tap_address;
  end

  assign ff_taps_b_write = 1'b0;
  assign fb_taps_b_write = 1'b0;
  assign ff_taps_b_data = '0;
  assign fb_taps_b_data = '0;
  assign ff_taps_b_mask = '0;
  assign fb_taps_b_mask = '0;

  // receive spectrum banks, pass A writes to the bank of the next block
  logic rx0_write;
  logic rx1_write;
  logic rx0_apply_read;
  logic rx1_apply_read;
  logic rx0_update_read;
  logic rx1_update_read;

  assign rx0_write = r_write && parity;
  assign rx1_write = r_write && !parity;
  assign rx0_apply_read = apply_rx_read && !apply_rx_bank;
  assign rx1_apply_read = apply_rx_read && apply_rx_bank;
  assign rx0_update_read = update_rx_read && !update_rx_bank;
  assign rx1_update_read = update_rx_read && update_rx_bank;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_spectrum0_enable <= 1'b0;
      rx_spectrum0_write <= 1'b0;
      rx_spectrum1_enable <= 1'b0;
      rx_spectrum1_write <= 1'b0;
    end else begin
      rx_spectrum0_enable <= rx0_write || rx0_apply_read || rx0_update_read;
      rx_spectrum0_write <= rx0_write;
      rx_spectrum1_enable <= rx1_write || rx1_apply_read || rx1_update_read;
      rx_spectrum1_write <= rx1_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rx0_write) begin
      rx_spectrum0_address <= reverse(out_position);
    end else begin
      rx_spectrum0_address <= rx0_apply_read ? apply_rx_address : update_rx_address;
    end
    if (rx1_write) begin
      rx_spectrum1_address <= reverse(out_position);
    end else begin
      rx_spectrum1_address <= rx1_apply_read ? apply_rx_address : update_rx_address;
    end
    rx_spectrum0_data <= memory_word({out_re, out_im});
    rx_spectrum1_data <= memory_word({out_re, out_im});
  end

  assign rx_spectrum0_mask = '1;
  assign rx_spectrum1_mask = '1;

  // equalized spectrum, apply writes and update reads
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_spectrum_enable <= 1'b0;
      eq_spectrum_write <= 1'b0;
    end else begin
      eq_spectrum_enable <= apply_eq_write || update_eq_read;
      eq_spectrum_write <= apply_eq_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    eq_spectrum_address <= apply_eq_write ? apply_eq_address : update_eq_address;
    eq_spectrum_data <= {memory_word(apply_eq_data[4*W-1:2*W]), memory_word(apply_eq_data[2*W-1:0])};
  end

  assign eq_spectrum_mask = '1;

  // decision spectrum, X writes and apply reads
  logic           dec_enable;
  logic           dec_write;
  logic [7:0]     dec_address;
  logic [31:0]    dec_data;
  logic           reorder_active;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_enable <= 1'b0;
      dec_write <= 1'b0;
      reorder_active <= 1'b0;
    end else begin
      dec_enable <= x_write || apply_dec_read;
      dec_write <= x_write;
      reorder_active <= phase >= 10'd255 && phase <= 10'd639;
    end
  end

  always_ff @(posedge gated_clk) begin
    dec_address <= x_write ? reverse(out_position) : apply_dec_address;
    dec_data <= memory_word({out_re, out_im});
  end

  // The reorder port of the output stage passes straight to the macro in phases
  // 256..640, because its read data is due two cycles after its request.
  always_comb begin
    if (reorder_active) begin
      dec_spectrum_enable = reorder_write || reorder_read;
      dec_spectrum_write = reorder_write;
      dec_spectrum_address = {2'b00, reorder_write ? reorder_write_address : reorder_read_address};
      dec_spectrum_data = {reorder_write_data, reorder_write_data};
      dec_spectrum_mask = reorder_write_half ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};
    end else begin
      dec_spectrum_enable = dec_enable;
      dec_spectrum_write = dec_write;
      dec_spectrum_address = dec_address;
      dec_spectrum_data = {32'h0, dec_data};
      dec_spectrum_mask = {32'h0, 32'hffffffff};
    end
  end

  // one access per cycle on each single-port macro and each port of the tap macros
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(apply_tap_read && update_tap_read));
      assert (!(rx0_write && rx0_apply_read) && !(rx0_write && rx0_update_read) && !(rx0_apply_read && rx0_update_read));
      assert (!(rx1_write && rx1_apply_read) && !(rx1_write && rx1_update_read) && !(rx1_apply_read && rx1_update_read));
      assert (!(apply_eq_write && update_eq_read));
      assert (!(x_write && apply_dec_read));
      assert (!(reorder_write && reorder_read));
      assert (reorder_active || !(reorder_write || reorder_read));
      assert (!(reorder_active && dec_enable));
    end
  end

  // The apply of C(p+1) must not read a tap whose update of block p is not yet
  // written. Positions are written in order, so the bin read must not lie beyond
  // the position on port A in the cycle of the request.
  always @(posedge clk) begin
    if (rst_n && apply_tap_read && update_write_pending) begin
      assert (ff_taps_a_enable && reverse(apply_tap_address) <= reverse(ff_taps_a_address));
    end
  end

  // pass B output in the phases the update stream expects
  always @(posedge clk) begin
    if (rst_n && update_check_valid) begin
      assert (out_valid && out_pass == 2'd1 && out_position == update_check_position);
    end
  end

endmodule
