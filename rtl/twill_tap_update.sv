module twill_tap_update #(
  parameter int ENGINE_WIDTH = 14
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      running,
  input  logic [9:0]                phase,
  input  logic                      b_enable,
  input  logic                      first_block,
  input  logic                      init_taps,
  input  logic                      parity,
  input  logic                      freeze,
  input  logic [3:0]                step_ff,
  input  logic [3:0]                step_fb,
  input  logic [4:0]                cursor,
  input  logic                      tap_reset_pending,
  input  logic [31:0]               ff_read_data,
  input  logic [31:0]               fb_read_data,
  input  logic [4*ENGINE_WIDTH-1:0] bank_read_data,
  input  logic [4*ENGINE_WIDTH-1:0] previous_read_data,
  input  logic [2*ENGINE_WIDTH-1:0] rx0_read_data,
  input  logic [2*ENGINE_WIDTH-1:0] rx1_read_data,
  output logic                      tap_read_request,
  output logic [7:0]                tap_read_address,
  output logic                      bank_read_request,
  output logic                      bank_read_bank,
  output logic [7:0]                bank_read_address,
  output logic                      previous_read_request,
  output logic [7:0]                previous_read_address,
  output logic                      rx_read_request,
  output logic                      rx_read_bank,
  output logic [7:0]                rx_read_address,
  output logic                      tap_write_request,
  output logic [7:0]                tap_write_address,
  output logic [31:0]               ff_write_data,
  output logic [31:0]               fb_write_data,
  output logic                      write_pending,
  output logic                      rx_reads_pending,
  output logic                      tap_reset_done
);

  localparam int W = ENGINE_WIDTH;
  localparam int PRODUCT_WIDTH = 2 * W + 2;
  localparam int SHIFTED_WIDTH = PRODUCT_WIDTH - 8;
  localparam int SUM_WIDTH = (SHIFTED_WIDTH > 16 ? SHIFTED_WIDTH : 16) + 1;
  localparam logic signed [W-1:0] SAMPLE_MAX = W'((1 << (W - 1)) - 1);
  localparam logic signed [W-1:0] SAMPLE_MIN = W'(1 << (W - 1));
  localparam logic signed [W+2:0] ERROR_MAX = (W+3)'((1 << (W - 1)) - 1);
  localparam logic signed [W+2:0] ERROR_MIN = -(W+3)'(1 << (W - 1));
  localparam logic signed [SUM_WIDTH-1:0] TAP_MAX = SUM_WIDTH'(32767);
  localparam logic signed [SUM_WIDTH-1:0] TAP_MIN = -SUM_WIDTH'(32768);

  // The stream of period p updates block p - 1 with the step sizes and freeze of block p - 1, which are kept from
  // the previous period, and is first used by C(p + 1). Slot i handles bins k0 = n(2i) and k1 = k0 + 128 from the
  // words i (Z) and 128 + i (X) of the bank of block p - 1 and the word 128 + i of X_(p-2) in the other bank.
  // A slot is requested in cycle q, one before its first access in phase s = q + 1: Z in s, X in s + 1, X_(p-2)
  // in s + 1 or in s, and R and the taps of k0 in s + 1 and of k1 in s + 2. The taps of k0 are written in s + 10.
  logic       start;
  logic       stream_active;
  logic [7:0] slot_count;
  logic       slot;
  logic       slot_table;
  logic       previous_early;
  logic       read_mode;
  logic       write_mode;
  logic       init_mode;
  logic       reset_requested;
  logic       bank;
  logic [3:0] shift_ff;
  logic [3:0] shift_fb;
  logic [4:0] cursor_delay;
  logic       hold_next;
  logic       kept_freeze;
  logic [3:0] kept_step_ff;
  logic [3:0] kept_step_fb;

  // tap reset request
  // The request is taken when an update stream starts, so a request raised during a period
  // runs in that period's update window. A request that has started a stream is not taken
  // again until it has been withdrawn. The stream answers with tap_reset_done only while the
  // request it took stays pending: once a ring reset has withdrawn it, a new request raised
  // during the stream waits for a stream of its own.
  logic reset_sampled;
  logic reset_taken;

  assign reset_sampled = tap_reset_pending && !reset_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_taken <= 1'b0;
    end else begin
      if (start && reset_sampled) begin
        reset_taken <= 1'b1;
      end else if (!tap_reset_pending) begin
        reset_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_requested <= 1'b0;
    end else if (start) begin
      reset_requested <= reset_sampled;
    end else if (!tap_reset_pending) begin
      reset_requested <= 1'b0;
    end
  end

  // The stream starts a cycle ahead of the first slot request. The update of block 0 is held, and so is the one of
  // a block whose Z was formed with taps that an initialisation has replaced since.
  assign start = running && phase == 10'd246 && (b_enable || init_taps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      read_mode <= 1'b0;
      write_mode <= 1'b0;
      init_mode <= 1'b0;
      bank <= 1'b0;
      shift_ff <= 4'd0;
      shift_fb <= 4'd0;
      cursor_delay <= 5'd0;
      hold_next <= 1'b1;
      kept_freeze <= 1'b0;
      kept_step_ff <= 4'd0;
      kept_step_fb <= 4'd0;
    end else if (start) begin
      stream_active <= 1'b1;
      read_mode <= !(init_taps || reset_sampled || hold_next || kept_freeze);
      write_mode <= init_taps || reset_sampled || !(hold_next || kept_freeze);
      init_mode <= init_taps || reset_sampled;
      bank <= ~parity;
      shift_ff <= kept_step_ff;
      shift_fb <= kept_step_fb;
      cursor_delay <= cursor;
      hold_next <= first_block || init_taps || reset_sampled;
      kept_freeze <= freeze;
      kept_step_ff <= step_ff;
      kept_step_fb <= step_fb;
    end else if (stream_active && phase == 10'd555) begin
      stream_active <= 1'b0;
    end
  end

  // slot table: every other cycle to phase 466, then one slot in four cycles around the output bus
  always_comb begin
    if (phase >= 10'd247 && phase <= 10'd465) begin
      slot_table = phase[0];
    end else if (phase >= 10'd468 && phase <= 10'd520) begin
      slot_table = phase[1:0] == 2'd0;
    end else if (phase >= 10'd530 && phase <= 10'd542) begin
      slot_table = phase[1:0] == 2'd2;
    end else begin
      slot_table = 1'b0;
    end
  end

  assign slot = stream_active && slot_table && !slot_count[7];

  // X_(p-2) is read in s where the reorder write of the output stage has s + 1 (odd slots 13 to 109)
  assign previous_early = slot_count[0] && slot_count[6:0] >= 7'd13 && slot_count[6:0] <= 7'd109;

  logic       slot_1;
  logic       slot_2;
  logic       slot_3;
  logic       slot_4;
  logic       early_1;
  logic       early_2;
  logic       early_3;
  logic       early_4;
  logic [6:0] slot_index_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 8'd0;
      slot_1 <= 1'b0;
      slot_2 <= 1'b0;
      slot_3 <= 1'b0;
      slot_4 <= 1'b0;
      early_1 <= 1'b0;
      early_2 <= 1'b0;
      early_3 <= 1'b0;
      early_4 <= 1'b0;
      slot_index_1 <= 7'd0;
    end else begin
      if (start) begin
        slot_count <= 8'd0;
      end else if (slot) begin
        slot_count <= slot_count + 8'd1;
      end
      slot_1 <= slot;
      slot_2 <= slot_1;
      slot_3 <= slot_2;
      slot_4 <= slot_3;
      early_1 <= previous_early;
      early_2 <= early_1;
      early_3 <= early_2;
      early_4 <= early_3;
      slot_index_1 <= slot_count[6:0];
    end
  end

  // bins of a slot, k0 requested in the cycle after the slot request and k1 in the next; bin_valid[j] is set
  // j + 1 cycles after the request of its bin
  logic [6:0] slot_bin;
  logic [8:0] bin_valid;
  logic [7:0] bin_index [9];

  assign slot_bin = {slot_index_1[1], slot_index_1[3], slot_index_1[6], slot_index_1[5], slot_index_1[4],
                     slot_index_1[2], slot_index_1[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= '0;
      for (int i = 0; i < 9; i++) begin
        bin_index[i] <= 8'd0;
      end
    end else begin
      bin_valid <= {bin_valid[7:0], slot_1 || slot_2};
      bin_index[0] <= slot_2 ? {1'b1, bin_index[0][6:0]} : {1'b0, slot_bin};
      for (int i = 1; i < 9; i++) begin
        bin_index[i] <= bin_index[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      tap_reset_done <= 1'b0;
    end else begin
      if (tap_write_request) begin
        write_pending <= bin_index[8] != 8'd255;
      end
      tap_reset_done <= bin_valid[8] && bin_index[8] == 8'd255 && init_mode && reset_requested;
    end
  end

  // operand requests
  logic request_k0;
  logic request_k1;

  assign request_k0 = slot_1 && read_mode;
  assign request_k1 = slot_2 && read_mode;
  assign bank_read_request = (slot || slot_1) && read_mode;
  assign bank_read_bank = bank;
  assign bank_read_address = slot ? {1'b0, slot_count[6:0]} : {1'b1, slot_index_1};
  assign previous_read_request = ((slot && previous_early) || (slot_1 && !early_1)) && read_mode;
  assign previous_read_address = slot ? {1'b1, slot_count[6:0]} : {1'b1, slot_index_1};
  assign rx_read_request = request_k0 || request_k1;
  assign rx_read_bank = bank;
  assign rx_read_address = request_k0 ? {1'b0, slot_bin} : {1'b1, bin_index[0][6:0]};
  assign tap_read_request = rx_read_request;
  assign tap_read_address = rx_read_address;
  assign rx_reads_pending = stream_active && read_mode && (!slot_count[7] || slot_1 || slot_2);

  // words to bins: Z is in the read register in s + 2, X and X_(p-2) in s + 3, and the bins of a word take the
  // error stage in s + 4 and s + 5
  logic [4*W-1:0] z_word;
  logic [4*W-1:0] z_pair;
  logic [4*W-1:0] x_pair;
  logic [4*W-1:0] previous_word;
  logic [4*W-1:0] previous_pair;

  always_ff @(posedge clk) begin
    if (slot_3) begin
      z_word <= bank_read_data;
      previous_word <= previous_read_data;
    end
    if (slot_4) begin
      z_pair <= z_word;
      x_pair <= bank_read_data;
      previous_pair <= early_4 ? previous_word : previous_read_data;
    end
  end

  // stage 4: E = sat(X_p + (-1)^k X_(p-1) - Z_p)
  logic                  second_bin;
  logic signed [W-1:0]   z_re;
  logic signed [W-1:0]   z_im;
  logic signed [W-1:0]   x_re;
  logic signed [W-1:0]   x_im;
  logic signed [W-1:0]   previous_re;
  logic signed [W-1:0]   previous_im;
  logic                  odd_bin;
  logic signed [W+2:0]   error_sum_re;
  logic signed [W+2:0]   error_sum_im;
  logic signed [W-1:0]   error_re;
  logic signed [W-1:0]   error_im;
  logic signed [W-1:0]   previous_delay_re;
  logic signed [W-1:0]   previous_delay_im;
  logic [2*W-1:0]        r_word;
  logic [2*W-1:0]        r_delay;
  logic signed [W-1:0]   r_re;
  logic signed [W-1:0]   r_im;

  assign second_bin = bin_index[3][7];
  assign z_re = second_bin ? z_pair[4*W-1:3*W] : z_pair[2*W-1:W];
  assign z_im = second_bin ? z_pair[3*W-1:2*W] : z_pair[W-1:0];
  assign x_re = second_bin ? x_pair[4*W-1:3*W] : x_pair[2*W-1:W];
  assign x_im = second_bin ? x_pair[3*W-1:2*W] : x_pair[W-1:0];
  assign previous_re = second_bin ? previous_pair[4*W-1:3*W] : previous_pair[2*W-1:W];
  assign previous_im = second_bin ? previous_pair[3*W-1:2*W] : previous_pair[W-1:0];
  assign odd_bin = bin_index[3][0];
  assign error_sum_re = (W+3)'(x_re) - (W+3)'(z_re) + (odd_bin ? -(W+3)'(previous_re) : (W+3)'(previous_re));
  assign error_sum_im = (W+3)'(x_im) - (W+3)'(z_im) + (odd_bin ? -(W+3)'(previous_im) : (W+3)'(previous_im));
  assign r_word = bank ? rx1_read_data : rx0_read_data;

  always_ff @(posedge clk) begin
    if (error_sum_re > ERROR_MAX) begin
      error_re <= SAMPLE_MAX;
    end else if (error_sum_re < ERROR_MIN) begin
      error_re <= SAMPLE_MIN;
    end else begin
      error_re <= error_sum_re[W-1:0];
    end
    if (error_sum_im > ERROR_MAX) begin
      error_im <= SAMPLE_MAX;
    end else if (error_sum_im < ERROR_MIN) begin
      error_im <= SAMPLE_MIN;
    end else begin
      error_im <= error_sum_im[W-1:0];
    end
    previous_delay_re <= previous_re;
    previous_delay_im <= previous_im;
    r_delay <= r_word;
    r_re <= r_delay[2*W-1:W];
    r_im <= r_delay[W-1:0];
  end

  // stages 5 to 7: E conj(R) and E conj(X_(p-1)) with the rounding constant 2^(S-1),
  // shifted right by 8
  logic [PRODUCT_WIDTH-1:0] ff_bias;
  logic [PRODUCT_WIDTH-1:0] fb_bias;
  logic [SHIFTED_WIDTH-1:0] ff_product_re;
  logic [SHIFTED_WIDTH-1:0] ff_product_im;
  logic [SHIFTED_WIDTH-1:0] fb_product_re;
  logic [SHIFTED_WIDTH-1:0] fb_product_im;

  assign ff_bias = PRODUCT_WIDTH'(128) << shift_ff;
  assign fb_bias = PRODUCT_WIDTH'(128) << shift_fb;

  twill_tap_product_sum #(
    .A_WIDTH(W),
    .B_WIDTH(W),
    .PRODUCTS(2),
    .SUM_WIDTH(PRODUCT_WIDTH),
    .LOW_WIDTH(8),
    .NEGATE(2'b00)
  ) u_ff_re (
    .clk(clk),
    .a({error_im, error_re}),
    .b({r_im, r_re}),
    .bias(ff_bias),
    .sum(ff_product_re)
  );

  twill_tap_product_sum #(
    .A_WIDTH(W),
    .B_WIDTH(W),
    .PRODUCTS(2),
    .SUM_WIDTH(PRODUCT_WIDTH),
    .LOW_WIDTH(8),
    .NEGATE(2'b10)
  ) u_ff_im (
    .clk(clk),
    .a({error_re, error_im}),
    .b({r_im, r_re}),
    .bias(ff_bias),
    .sum(ff_product_im)
  );

  twill_tap_product_sum #(
    .A_WIDTH(W),
    .B_WIDTH(W),
    .PRODUCTS(2),
    .SUM_WIDTH(PRODUCT_WIDTH),
    .LOW_WIDTH(8),
    .NEGATE(2'b00)
  ) u_fb_re (
    .clk(clk),
    .a({error_im, error_re}),
    .b({previous_delay_im, previous_delay_re}),
    .bias(fb_bias),
    .sum(fb_product_re)
  );

  twill_tap_product_sum #(
    .A_WIDTH(W),
    .B_WIDTH(W),
    .PRODUCTS(2),
    .SUM_WIDTH(PRODUCT_WIDTH),
    .LOW_WIDTH(8),
    .NEGATE(2'b10)
  ) u_fb_im (
    .clk(clk),
    .a({error_re, error_im}),
    .b({previous_delay_im, previous_delay_re}),
    .bias(fb_bias),
    .sum(fb_product_im)
  );

  // stage 8: step shift, and the old taps read six cycles earlier
  logic signed [SHIFTED_WIDTH-1:0] ff_step_re;
  logic signed [SHIFTED_WIDTH-1:0] ff_step_im;
  logic signed [SHIFTED_WIDTH-1:0] fb_step_re;
  logic signed [SHIFTED_WIDTH-1:0] fb_step_im;
  logic [31:0]                     ff_old [6];
  logic [31:0]                     fb_old [6];
  logic [7:0]                      init_angle;

  always_ff @(posedge clk) begin
    ff_step_re <= $signed(ff_product_re) >>> shift_ff;
    ff_step_im <= $signed(ff_product_im) >>> shift_ff;
    fb_step_re <= $signed(fb_product_re) >>> shift_fb;
    fb_step_im <= $signed(fb_product_im) >>> shift_fb;
    ff_old[0] <= ff_read_data;
    fb_old[0] <= fb_read_data;
    for (int i = 1; i < 6; i++) begin
      ff_old[i] <= ff_old[i-1];
      fb_old[i] <= fb_old[i-1];
    end
    init_angle <= 8'(bin_index[7] * cursor_delay);
  end

  // stage 9: new taps
  logic signed [SUM_WIDTH-1:0]     ff_sum_re;
  logic signed [SUM_WIDTH-1:0]     ff_sum_im;
  logic signed [SUM_WIDTH-1:0]     fb_sum_re;
  logic signed [SUM_WIDTH-1:0]     fb_sum_im;
  logic signed [15:0]              ff_new_re;
  logic signed [15:0]              ff_new_im;
  logic signed [15:0]              fb_new_re;
  logic signed [15:0]              fb_new_im;
  logic [15:0]                     init_re;
  logic [15:0]                     init_im;

  assign ff_sum_re = SUM_WIDTH'($signed(ff_old[5][31:16])) + SUM_WIDTH'(ff_step_re);
  assign ff_sum_im = SUM_WIDTH'($signed(ff_old[5][15:0])) + SUM_WIDTH'(ff_step_im);
  assign fb_sum_re = SUM_WIDTH'($signed(fb_old[5][31:16])) + SUM_WIDTH'(fb_step_re);
  assign fb_sum_im = SUM_WIDTH'($signed(fb_old[5][15:0])) + SUM_WIDTH'(fb_step_im);

  function automatic logic signed [15:0] saturate_tap(input logic signed [SUM_WIDTH-1:0] value);
    if (value > TAP_MAX) begin
      saturate_tap = 16'sh7fff;
    end else if (value < TAP_MIN) begin
      saturate_tap = -16'sh8000;
    end else begin
      saturate_tap = value[15:0];
    end
  endfunction

  assign ff_new_re = saturate_tap(ff_sum_re);
  assign ff_new_im = saturate_tap(ff_sum_im);
  assign fb_new_re = saturate_tap(fb_sum_re);
  assign fb_new_im = saturate_tap(fb_sum_im);

  twill_tap_init u_init (
    .angle(init_angle),
    .tap_re(init_re),
    .tap_im(init_im)
  );

  assign tap_write_request = bin_valid[8] && write_mode;
  assign tap_write_address = bin_index[8];
  assign ff_write_data = init_mode ? {init_re, init_im} : {ff_new_re, ff_new_im};
  assign fb_write_data = init_mode ? 32'd0 : {fb_new_re, fb_new_im};

endmodule
