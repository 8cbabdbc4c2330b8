`timescale 1ns / 1ps

package twill_fde_tb_model;

  // must follow the default of the top's ENGINE_WIDTH, which the bench may not read or override
  localparam int ENGINE_WIDTH = 14;

  typedef int sample_array_t[256];

  typedef struct {
    int order;
    int step_ff;
    int step_fb;
    int cursor;
    bit freeze;
    bit tap_reset;
  } period_config_t;

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int negate(int value);
    return int'(saturate(-longint'(value), ENGINE_WIDTH));
  endfunction

  function automatic int bit_reverse(int value);
    int result;
    result = 0;
    for (int n = 0; n < 8; n++) begin
      result = result | (((value >> n) & 1) << (7 - n));
    end
    return result;
  endfunction

  function automatic int effective_order(int order_field);
    if (order_field < 1) return 1;
    if (order_field > 5) return 5;
    return order_field;
  endfunction

  function automatic int round_real(real value);
    return int'($floor(value + 0.5));
  endfunction

  class reference_model;

    int cosine[256];
    int sine[256];
    int ff_re[256];
    int ff_im[256];
    int fb_re[256];
    int fb_im[256];
    int previous_re[256];
    int previous_im[256];

    // taps that the apply of the last block used
    int used_ff_re[256];
    int used_ff_im[256];
    int used_fb_re[256];
    int used_fb_im[256];

    // the update of a block runs in the next period, on the values that its own apply used
    bit waiting;
    period_config_t waiting_config;
    int waiting_received_re[256];
    int waiting_received_im[256];
    int waiting_equalized_re[256];
    int waiting_equalized_im[256];
    int waiting_spectrum_re[256];
    int waiting_spectrum_im[256];
    int waiting_previous_re[256];
    int waiting_previous_im[256];

    // cleared only to show that a bench run can tell a held update after a tap initialisation from an applied one
    bit hold_after_initialisation = 1'b1;

    // results of the last block
    int soft_i[128];
    int soft_q[128];
    int dec_i[128];
    int dec_q[128];
    int mse;

    function new();
      real angle;
      for (int e = 0; e < 256; e++) begin
        angle = 2.0 * 3.14159265358979323846 * e / 256.0;
        cosine[e] = round_real(16384.0 * $cos(angle));
        sine[e] = round_real(16384.0 * $sin(angle));
      end
      initialize_taps(0);
      waiting = 1'b0;
    endfunction

    function void initialize_taps(int cursor);
      real angle;
      for (int k = 0; k < 256; k++) begin
        angle = 2.0 * 3.14159265358979323846 * ((k * cursor) % 256) / 256.0;
        ff_re[k] = round_real(8192.0 * $cos(angle));
        ff_im[k] = -round_real(8192.0 * $sin(angle));
        fb_re[k] = 0;
        fb_im[k] = 0;
      end
    endfunction

    function bit used_initial_taps(int cursor);
      real angle;
      for (int k = 0; k < 256; k++) begin
        angle = 2.0 * 3.14159265358979323846 * ((k * cursor) % 256) / 256.0;
        if (used_ff_re[k] != round_real(8192.0 * $cos(angle))) return 1'b0;
        if (used_ff_im[k] != -round_real(8192.0 * $sin(angle))) return 1'b0;
        if (used_fb_re[k] != 0 || used_fb_im[k] != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // block-LMS update of the waiting block with its own step sizes
    function void update_taps();
      int error_re;
      int error_im;
      int sign;
      int old_re;
      int old_im;
      for (int k = 0; k < 256; k++) begin
        sign = (k % 2 == 1) ? -1 : 1;
        error_re = int'(saturate(longint'(waiting_spectrum_re[k]) + sign * waiting_previous_re[k]
                                 - waiting_equalized_re[k], ENGINE_WIDTH));
        error_im = int'(saturate(longint'(waiting_spectrum_im[k]) + sign * waiting_previous_im[k]
                                 - waiting_equalized_im[k], ENGINE_WIDTH));
        old_re = ff_re[k];
        old_im = ff_im[k];
        ff_re[k] = int'(saturate(old_re + round_shift(longint'(waiting_received_re[k]) * error_re
                                                      + longint'(waiting_received_im[k]) * error_im,
                                                      8 + waiting_config.step_ff), 16));
        ff_im[k] = int'(saturate(old_im + round_shift(longint'(waiting_received_re[k]) * error_im
                                                      - longint'(waiting_received_im[k]) * error_re,
                                                      8 + waiting_config.step_ff), 16));
        old_re = fb_re[k];
        old_im = fb_im[k];
        fb_re[k] = int'(saturate(old_re + round_shift(longint'(waiting_previous_re[k]) * error_re
                                                      + longint'(waiting_previous_im[k]) * error_im,
                                                      8 + waiting_config.step_fb), 16));
        fb_im[k] = int'(saturate(old_im + round_shift(longint'(waiting_previous_re[k]) * error_im
                                                      - longint'(waiting_previous_im[k]) * error_re,
                                                      8 + waiting_config.step_fb), 16));
      end
    endfunction

    // one engine pass, natural order in, natural order out (bins or time)
    function void transform(input sample_array_t in_re, input sample_array_t in_im, input bit inverse,
                            output sample_array_t out_re, output sample_array_t out_im);
      int re[256];
      int im[256];
      int span;
      int a;
      int b;
      int e;
      int t_re;
      int t_im;
      longint sum_re;
      longint sum_im;
      longint difference_re;
      longint difference_im;
      for (int t = 0; t < 256; t++) begin
        re[t] = in_re[t];
        im[t] = inverse ? negate(in_im[t]) : in_im[t];
      end
      for (int stage = 1; stage <= 8; stage++) begin
        span = 1 << (8 - stage);

        // trivial rotation ahead of an even stage
        if (stage % 2 == 0) begin
          for (int t = 0; t < 256; t++) begin
            if (((t >> (9 - stage)) & 1) == 1 && ((t >> (8 - stage)) & 1) == 1) begin
              t_re = re[t];
              re[t] = im[t];
              im[t] = negate(t_re);
            end
          end
        end

        // butterfly
        for (int t = 0; t < 256; t++) begin
          if ((t & span) == 0) begin
            a = t;
            b = t + span;
            sum_re = longint'(re[a]) + re[b];
            sum_im = longint'(im[a]) + im[b];
            difference_re = longint'(re[a]) - re[b];
            difference_im = longint'(im[a]) - im[b];
            if (stage % 2 == 1) begin
              re[a] = int'(saturate(sum_re, ENGINE_WIDTH));
              im[a] = int'(saturate(sum_im, ENGINE_WIDTH));
              re[b] = int'(saturate(difference_re, ENGINE_WIDTH));
              im[b] = int'(saturate(difference_im, ENGINE_WIDTH));
            end else begin
              // the largest difference rounds to one step past full scale
              re[a] = int'(saturate(round_shift(sum_re, 1), ENGINE_WIDTH));
              im[a] = int'(saturate(round_shift(sum_im, 1), ENGINE_WIDTH));
              re[b] = int'(saturate(round_shift(difference_re, 1), ENGINE_WIDTH));
              im[b] = int'(saturate(round_shift(difference_im, 1), ENGINE_WIDTH));
            end
          end
        end

        // twiddle after stages 2, 4 and 6
        if (stage == 2 || stage == 4 || stage == 6) begin
          for (int t = 0; t < 256; t++) begin
            if (stage == 2) e = (t & 63) * (((t >> 7) & 1) + 2 * ((t >> 6) & 1));
            else if (stage == 4) e = 4 * (t & 15) * (((t >> 5) & 1) + 2 * ((t >> 4) & 1));
            else e = 16 * (t & 3) * (((t >> 3) & 1) + 2 * ((t >> 2) & 1));
            e = e % 256;
            t_re = int'(saturate(round_shift(longint'(re[t]) * cosine[e] + longint'(im[t]) * sine[e], 14), ENGINE_WIDTH));
            t_im = int'(saturate(round_shift(longint'(im[t]) * cosine[e] - longint'(re[t]) * sine[e], 14), ENGINE_WIDTH));
            re[t] = t_re;
            im[t] = t_im;
          end
        end
      end
      for (int t = 0; t < 256; t++) begin
        out_re[bit_reverse(t)] = re[t];
        out_im[bit_reverse(t)] = inverse ? negate(im[t]) : im[t];
      end
    endfunction

    // one period: apply, the tap stream of the period, inverse, slice and decision transform
    function void run_block(input bit first_block, input sample_array_t window_re, input sample_array_t window_im,
                            input period_config_t config_now);
      int received_re[256];
      int received_im[256];
      int equalized_re[256];
      int equalized_im[256];
      int time_re[256];
      int time_im[256];
      int decision_re[256];
      int decision_im[256];
      int spectrum_re[256];
      int spectrum_im[256];
      int order;
      longint sum_re;
      longint sum_im;
      longint squares;

      transform(window_re, window_im, 1'b0, received_re, received_im);
      if (first_block) begin
        waiting = 1'b0;
        for (int k = 0; k < 256; k++) begin
          previous_re[k] = 0;
          previous_im[k] = 0;
        end
      end

      // tap apply
      for (int k = 0; k < 256; k++) begin
        sum_re = longint'(ff_re[k]) * received_re[k] - longint'(ff_im[k]) * received_im[k]
               + longint'(fb_re[k]) * previous_re[k] - longint'(fb_im[k]) * previous_im[k];
        sum_im = longint'(ff_re[k]) * received_im[k] + longint'(ff_im[k]) * received_re[k]
               + longint'(fb_re[k]) * previous_im[k] + longint'(fb_im[k]) * previous_re[k];
        equalized_re[k] = int'(saturate(round_shift(sum_re, 13), ENGINE_WIDTH));
        equalized_im[k] = int'(saturate(round_shift(sum_im, 13), ENGINE_WIDTH));
        used_ff_re[k] = ff_re[k];
        used_ff_im[k] = ff_im[k];
        used_fb_re[k] = fb_re[k];
        used_fb_im[k] = fb_im[k];
      end

      // tap stream: the initialisation on a tap reset, else the update of the previous block unless it is held
      if (config_now.tap_reset) begin
        initialize_taps(config_now.cursor);
      end else if (waiting) begin
        update_taps();
      end

      transform(equalized_re, equalized_im, 1'b1, time_re, time_im);

      // slicer on the valid half
      order = effective_order(config_now.order);
      squares = 0;
      for (int n = 0; n < 256; n++) begin
        decision_re[n] = 0;
        decision_im[n] = 0;
      end
      for (int j = 128; j < 256; j++) begin
        soft_i[j - 128] = int'(saturate(time_re[j], 12));
        soft_q[j - 128] = int'(saturate(time_im[j], 12));
        dec_i[j - 128] = (soft_i[j - 128] + 2048) >> (12 - order);
        dec_q[j - 128] = (soft_q[j - 128] + 2048) >> (12 - order);
        decision_re[j] = (2 * dec_i[j - 128] + 1 - (1 << order)) * (1 << (11 - order));
        decision_im[j] = (2 * dec_q[j - 128] + 1 - (1 << order)) * (1 << (11 - order));
        squares += longint'(soft_i[j - 128] - decision_re[j]) * (soft_i[j - 128] - decision_re[j]);
        squares += longint'(soft_q[j - 128] - decision_im[j]) * (soft_q[j - 128] - decision_im[j]);
      end
      mse = int'((squares >> 7) > 65535 ? 65535 : (squares >> 7));

      transform(decision_re, decision_im, 1'b0, spectrum_re, spectrum_im);

      // block 0 is held, and so is a block whose period initialised the taps, since its Z used the discarded ones
      waiting = !(first_block || config_now.freeze || (config_now.tap_reset && hold_after_initialisation));
      waiting_config = config_now;
      for (int k = 0; k < 256; k++) begin
        waiting_received_re[k] = received_re[k];
        waiting_received_im[k] = received_im[k];
        waiting_equalized_re[k] = equalized_re[k];
        waiting_equalized_im[k] = equalized_im[k];
        waiting_spectrum_re[k] = spectrum_re[k];
        waiting_spectrum_im[k] = spectrum_im[k];
        waiting_previous_re[k] = previous_re[k];
        waiting_previous_im[k] = previous_im[k];
        previous_re[k] = spectrum_re[k];
        previous_im[k] = spectrum_im[k];
      end
    endfunction

  endclass

endpackage
