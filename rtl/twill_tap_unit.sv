module twill_tap_unit #(
  parameter int ENGINE_WIDTH = 14
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     running,
  input  logic [9:0]               phase,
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
  input  logic [7:0]               reorder_write_address,
  input  logic [63:0]              reorder_write_data,
  input  logic                     reorder_read,
  input  logic [7:0]               reorder_read_address,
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
  localparam logic [1:0] PASS_B = 2'd1;
  localparam logic [1:0] PASS_A = 2'd2;

  function automatic logic [31:0] memory_word(input logic [2*W-1:0] value);
    memory_word = {{EXTEND{value[2*W-1]}}, value[2*W-1:W], {EXTEND{value[W-1]}}, value[W-1:0]};
  endfunction

  function automatic logic [4*W-1:0] compact_pair(input logic [63:0] word);
    compact_pair = {word[48+W-1:48], word[32+W-1:32], word[16+W-1:16], word[W-1:0]};
  endfunction

  // engine output position t carries bin k(t)
  function automatic logic [7:0] output_bin(input logic [7:0] t);
    output_bin = {t[1], t[3], t[5], t[6], t[7], t[4], t[2], t[0]};
  endfunction

  // The unit has an access in every phase of the revised schedule, so the gate only stops it before the first period.
  logic clock_enable;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= running;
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
  logic [63:0]      spectrum0_read_data;
  logic [63:0]      spectrum1_read_data;

  always_ff @(posedge gated_clk) begin
    ff_read_data <= ff_taps_b_read_data;
    fb_read_data <= fb_taps_b_read_data;
    rx0_read_data <= {rx_spectrum0_read_data[16+W-1:16], rx_spectrum0_read_data[W-1:0]};
    rx1_read_data <= {rx_spectrum1_read_data[16+W-1:16], rx_spectrum1_read_data[W-1:0]};
    spectrum0_read_data <= eq_spectrum_read_data;
    spectrum1_read_data <= dec_spectrum_read_data;
  end

  // the output stage works in the bank of its own block
  assign reorder_read_data = parity ? spectrum1_read_data : spectrum0_read_data;

  // apply
  logic             apply_tap_read;
  logic [7:0]       apply_tap_address;
  logic             apply_rx_read;
  logic             apply_rx_bank;
  logic [7:0]       apply_rx_address;
  logic             apply_x_read;
  logic             apply_x_bank;
  logic [7:0]       apply_x_address;
  logic             apply_z_write;
  logic             apply_z_bank;
  logic [7:0]       apply_z_address;
  logic [4*W-1:0]   apply_z_data;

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
    .ff_read_data(ff_read_data),
    .fb_read_data(fb_read_data),
    .rx0_read_data(rx0_read_data),
    .rx1_read_data(rx1_read_data),
    .x_read_data(compact_pair(apply_x_bank ? spectrum1_read_data : spectrum0_read_data)),
    .tap_read_request(apply_tap_read),
    .tap_read_address(apply_tap_address),
    .rx_read_request(apply_rx_read),
    .rx_read_bank(apply_rx_bank),
    .rx_read_address(apply_rx_address),
    .x_read_request(apply_x_read),
    .x_read_bank(apply_x_bank),
    .x_read_address(apply_x_address),
    .z_write_request(apply_z_write),
    .z_write_bank(apply_z_bank),
    .z_write_address(apply_z_address),
    .z_write_data(apply_z_data),
    .apply_valid(apply_valid),
    .apply_re(apply_re),
    .apply_im(apply_im)
  );

  // update
  logic             update_tap_read;
  logic [7:0]       update_tap_address;
  logic             update_bank_read;
  logic             update_bank;
  logic [7:0]       update_bank_address;
  logic             update_previous_read;
  logic [7:0]       update_previous_address;
  logic             update_rx_read;
  logic             update_rx_bank;
  logic [7:0]       update_rx_address;
  logic             update_tap_write;
  logic [7:0]       update_tap_write_address;
  logic [31:0]      update_ff_data;
  logic [31:0]      update_fb_data;
  logic             update_write_pending;
  logic             update_rx_reads_pending;

  twill_tap_update #(
    .ENGINE_WIDTH(W)
  ) u_update (
    .clk(gated_clk),
    .rst_n(rst_n),
    .running(running),
    .phase(phase),
    .b_enable(b_enable),
    .first_block(first_block),
    .init_taps(init_taps),
    .parity(parity),
    .freeze(freeze),
    .step_ff(step_ff),
    .step_fb(step_fb),
    .cursor(cursor),
    .tap_reset_pending(tap_reset_pending),
    .ff_read_data(ff_read_data),
    .fb_read_data(fb_read_data),
    .bank_read_data(compact_pair(update_bank ? spectrum1_read_data : spectrum0_read_data)),
    .previous_read_data(compact_pair(update_bank ? spectrum0_read_data : spectrum1_read_data)),
    .rx0_read_data(rx0_read_data),
    .rx1_read_data(rx1_read_data),
    .tap_read_request(update_tap_read),
    .tap_read_address(update_tap_address),
    .bank_read_request(update_bank_read),
    .bank_read_bank(update_bank),
    .bank_read_address(update_bank_address),
    .previous_read_request(update_previous_read),
    .previous_read_address(update_previous_address),
    .rx_read_request(update_rx_read),
    .rx_read_bank(update_rx_bank),
    .rx_read_address(update_rx_address),
    .tap_write_request(update_tap_write),
    .tap_write_address(update_tap_write_address),
    .ff_write_data(update_ff_data),
    .fb_write_data(update_fb_data),
    .write_pending(update_write_pending),
    .rx_reads_pending(update_rx_reads_pending),
    .tap_reset_done(tap_reset_done)
  );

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

  // tap port B, apply and update reads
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

  // receive spectrum banks, R_m in bank m mod 2, pass A(p + 1) writing in period p
  logic r_write;
  logic rx0_write;
  logic rx1_write;
  logic rx0_apply_read;
  logic rx1_apply_read;
  logic rx0_update_read;
  logic rx1_update_read;

  assign r_write = out_valid && out_pass == PASS_A;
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
      rx_spectrum0_address <= output_bin(out_position);
    end else begin
      rx_spectrum0_address <= rx0_apply_read ? apply_rx_address : update_rx_address;
    end
    if (rx1_write) begin
      rx_spectrum1_address <= output_bin(out_position);
    end else begin
      rx_spectrum1_address <= rx1_apply_read ? apply_rx_address : update_rx_address;
    end
    rx_spectrum0_data <= memory_word({out_re, out_im});
    rx_spectrum1_data <= memory_word({out_re, out_im});
  end

  assign rx_spectrum0_mask = '1;
  assign rx_spectrum1_mask = '1;

  // X_p out of pass B(p): bins k and k + 128 leave at positions t and t + 2 and are written as one word after the
  // second, to word 128 + {t[6], t[7], t[4], t[5], t[2], t[3], t[0]} of bank p mod 2
  logic           x_last;
  logic           x_first;
  logic           x_bank;
  logic [2*W-1:0] x_low [2];
  logic           x_new;
  logic [7:0]     x_new_address;
  logic [4*W-1:0] x_new_data;

  assign x_first = out_valid && out_pass == PASS_B && out_position == 8'd0;
  assign x_last = out_valid && out_pass == PASS_B && out_position[1];
  assign x_new = x_last;
  assign x_new_address = {1'b1, out_position[6], out_position[7], out_position[4], out_position[5],
                          out_position[2], out_position[3], out_position[0]};
  assign x_new_data = {out_re, out_im, x_low[out_position[0]]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_bank <= 1'b0;
    end else if (x_first) begin
      x_bank <= parity;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_valid && out_pass == PASS_B && !out_position[1]) begin
      x_low[out_position[0]] <= {out_re, out_im};
    end
  end

  // A word whose write cycle is one of the apply's X reads of the bank waits a cycle in the write buffer.
  logic           x_bank_now;
  logic           x_conflict;
  logic           x_buffered;
  logic [7:0]     x_buffer_address;
  logic [4*W-1:0] x_buffer_data;
  logic           x_write;
  logic [7:0]     x_write_address;
  logic [4*W-1:0] x_write_data;

  assign x_bank_now = x_first ? parity : x_bank;
  assign x_conflict = apply_x_read && apply_x_bank == x_bank_now;
  assign x_write = x_buffered ? !x_conflict : x_new && !x_conflict;
  assign x_write_address = x_buffered ? x_buffer_address : x_new_address;
  assign x_write_data = x_buffered ? x_buffer_data : x_new_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_buffered <= 1'b0;
    end else if (x_new && (x_conflict || x_buffered)) begin
      x_buffered <= 1'b1;
    end else if (x_write) begin
      x_buffered <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (x_new && (x_conflict || x_buffered)) begin
      x_buffer_address <= x_new_address;
      x_buffer_data <= x_new_data;
    end
  end

  // spectrum banks, u_eq_spectrum bank 0 and u_dec_spectrum bank 1: {X_m, Z_m} of block m in bank m mod 2, Z at
  // words 0 to 127, X and the reorder buffer of pass C at words 128 to 255
  logic [1:0]       bank_apply_x;
  logic [1:0]       bank_apply_z;
  logic [1:0]       bank_update;
  logic [1:0]       bank_previous;
  logic [1:0]       bank_x_write;
  logic [1:0]       bank_request;
  logic [1:0]       bank_write;
  logic [7:0]       bank_address [2];
  logic [4*W-1:0]   bank_data [2];
  logic [1:0]       spectrum_enable;
  logic [1:0]       spectrum_write;
  logic [7:0]       spectrum_address [2];
  logic [63:0]      spectrum_data [2];
  logic [1:0]       reorder_access;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_apply_x[b] = apply_x_read && apply_x_bank == b[0];
      bank_apply_z[b] = apply_z_write && apply_z_bank == b[0];
      bank_update[b] = update_bank_read && update_bank == b[0];
      bank_previous[b] = update_previous_read && update_bank != b[0];
      bank_x_write[b] = x_write && x_bank_now == b[0];
      bank_request[b] = bank_apply_x[b] || bank_apply_z[b] || bank_update[b] || bank_previous[b] || bank_x_write[b];
      bank_write[b] = bank_apply_z[b] || bank_x_write[b];
      if (bank_apply_x[b]) begin
        bank_address[b] = apply_x_address;
      end else if (bank_apply_z[b]) begin
        bank_address[b] = apply_z_address;
      end else if (bank_update[b]) begin
        bank_address[b] = update_bank_address;
      end else if (bank_previous[b]) begin
        bank_address[b] = update_previous_address;
      end else begin
        bank_address[b] = x_write_address;
      end
      bank_data[b] = bank_apply_z[b] ? apply_z_data : x_write_data;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_enable <= '0;
      spectrum_write <= '0;
    end else begin
      spectrum_enable <= bank_request;
      spectrum_write <= bank_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      spectrum_address[b] <= bank_address[b];
      spectrum_data[b] <= {memory_word(bank_data[b][4*W-1:2*W]), memory_word(bank_data[b][2*W-1:0])};
    end
  end

  // The reorder port of the output stage passes straight to the macro of its bank, because its read data is due
  // two cycles after its request.
  assign reorder_access[0] = (reorder_write || reorder_read) && !parity;
  assign reorder_access[1] = (reorder_write || reorder_read) && parity;

  assign eq_spectrum_enable = spectrum_enable[0] || reorder_access[0];
  assign eq_spectrum_write = reorder_access[0] ? reorder_write : spectrum_write[0];
  assign eq_spectrum_address = reorder_access[0] ? (reorder_write ? reorder_write_address : reorder_read_address)
                                                 : spectrum_address[0];
  assign eq_spectrum_data = reorder_access[0] ? reorder_write_data : spectrum_data[0];
  assign eq_spectrum_mask = '1;
  assign dec_spectrum_enable = spectrum_enable[1] || reorder_access[1];
  assign dec_spectrum_write = reorder_access[1] ? reorder_write : spectrum_write[1];
  assign dec_spectrum_address = reorder_access[1] ? (reorder_write ? reorder_write_address : reorder_read_address)
                                                  : spectrum_address[1];
  assign dec_spectrum_data = reorder_access[1] ? reorder_write_data : spectrum_data[1];
  assign dec_spectrum_mask = '1;

  // one access per cycle on each single-port macro and each port of the tap macros
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(apply_tap_read && update_tap_read));
      assert (!(rx0_write && rx0_apply_read) && !(rx0_write && rx0_update_read) && !(rx0_apply_read && rx0_update_read));
      assert (!(rx1_write && rx1_apply_read) && !(rx1_write && rx1_update_read) && !(rx1_apply_read && rx1_update_read));
      for (int b = 0; b < 2; b++) begin
        assert ($countones({bank_apply_x[b], bank_apply_z[b], bank_update[b], bank_previous[b], bank_x_write[b]}) <= 1);
        assert (!(spectrum_enable[b] && reorder_access[b]));
      end
      assert (!(reorder_write && reorder_read));
      assert (!(x_new && x_buffered && !x_write));
    end
  end

  // The apply of C(p + 1) must not read a tap while the update of block p - 1 still has taps to write.
  always @(posedge clk) begin
    if (rst_n && apply_tap_read) begin
      assert (!update_write_pending);
    end
  end

  // The update's reads of R_(p-1) end before A(p + 1) writes R_(p+1) into the same bank.
  always @(posedge clk) begin
    if (rst_n && r_write && update_rx_reads_pending) begin
      assert (update_rx_bank != rx1_write);
    end
  end

  // Two-bin words are written before they are read: X_m before C(m + 1)'s apply and both updates read it and
  // before a reorder word of pass C replaces it, the reorder words before the output stage reads them, and Z_m
  // before the update reads it.
  logic [127:0] x_ready [2];
  logic [127:0] y_ready [2];
  logic [127:0] z_ready [2];
  logic [1:0]   macro_apply_x;
  logic [1:0]   macro_update;
  logic [1:0]   macro_previous;
  logic [1:0]   macro_x_write;
  logic [1:0]   macro_z_write;

  always @(posedge gated_clk) begin
    macro_apply_x <= bank_apply_x;
    macro_update <= bank_update;
    macro_previous <= bank_previous;
    macro_x_write <= bank_x_write;
    macro_z_write <= bank_apply_z;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        x_ready[b] <= '0;
        y_ready[b] <= '0;
        z_ready[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (spectrum_enable[b] && macro_x_write[b]) begin
          x_ready[b][spectrum_address[b][6:0]] <= 1'b1;
          y_ready[b][spectrum_address[b][6:0]] <= 1'b0;
        end
        if (spectrum_enable[b] && macro_z_write[b]) begin
          z_ready[b][spectrum_address[b][6:0]] <= 1'b1;
        end
        if (spectrum_enable[b] && (macro_apply_x[b] || macro_previous[b] || (macro_update[b] && spectrum_address[b][7]))) begin
          assert (x_ready[b][spectrum_address[b][6:0]]);
        end
        if (spectrum_enable[b] && macro_update[b] && !spectrum_address[b][7]) begin
          assert (z_ready[b][spectrum_address[b][6:0]]);
          z_ready[b][spectrum_address[b][6:0]] <= 1'b0;
        end
        if (reorder_access[b] && reorder_write) begin
          y_ready[b][reorder_write_address[6:0]] <= 1'b1;
          x_ready[b][reorder_write_address[6:0]] <= 1'b0;
        end
        if (reorder_access[b] && reorder_read) begin
          assert (y_ready[b][reorder_read_address[6:0]]);
        end
      end
    end
  end

endmodule
