module twill_tap_update #(
  parameter int ENGINE_WIDTH = 14
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      running,
  input  logic [9:0]                phase,
  input  logic                      period_first,
  input  logic                      b_enable,
  input  logic                      first_block,
  input  logic                      init_taps,
  input  logic                      parity,
  input  logic                      freeze,
  input  logic [3:0]                step_ff,
  input  logic [3:0]                step_fb,
  input  logic [4:0]                cursor,
  input  logic                      tap_reset_pending,
  input  logic [ENGINE_WIDTH-1:0]   engine_out_re,
  input  logic [ENGINE_WIDTH-1:0]   engine_out_im,
  input  logic [31:0]               ff_read_data,
  input  logic [31:0]               fb_read_data,
  input  logic [4*ENGINE_WIDTH-1:0] eq_read_data,
  input  logic [2*ENGINE_WIDTH-1:0] rx0_read_data,
  input  logic [2*ENGINE_WIDTH-1:0] rx1_read_data,
  output logic                      tap_read_request,
  output logic [7:0]                tap_read_address,
  output logic                      eq_read_request,
  output logic [7:0]                eq_read_address,
  output logic                      rx_read_request,
  output logic                      rx_read_bank,
  output logic [7:0]                rx_read_address,
  output logic                      tap_write_request,
  output logic [7:0]                tap_write_address,
  output logic [31:0]               ff_write_data,
  output logic [31:0]               fb_write_data,
  output logic                      write_pending,
  output logic                      check_valid,
  output logic [7:0]                check_position,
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

  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse[i] = value[7-i];
    end
  endfunction

  // Position pos is in stage s in phase 644 + pos + s, so that the engine delivers
  // X_p in stage 4 and the tap write is on port A in phase 648 + pos + 6.
  logic       start;
  logic       head_valid;
  logic [7:0] head_position;
  logic [9:1] stage_valid;
  logic [7:0] stage_position [1:9];
  logic       write_mode;
  logic       init_mode;
  logic       reset_requested;
  logic       bank;
  logic [3:0] shift_ff;
  logic [3:0] shift_fb;
  logic [4:0] cursor_delay;
  logic       normal_mode;

  // tap reset request
  // The request is taken when an update stream starts, so a request raised during a period
  // runs in that period's update window. A request that has started a stream is not taken
  // again until it has been withdrawn, because it stays high for some time after
  // tap_reset_done while the answer crosses to the ring.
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

  // The configuration is taken at the start of the stream, which ends in the next period.
  assign start = running && phase == 10'd643 && (b_enable || init_taps);
  assign normal_mode = write_mode && !init_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_position <= 8'd0;
      write_mode <= 1'b0;
      init_mode <= 1'b0;
      reset_requested <= 1'b0;
      bank <= 1'b0;
      shift_ff <= 4'd0;
      shift_fb <= 4'd0;
      cursor_delay <= 5'd0;
    end else if (start) begin
      head_valid <= 1'b1;
      head_position <= 8'd0;
      write_mode <= init_taps || reset_sampled || !(freeze || first_block);
      init_mode <= init_taps || reset_sampled;
      reset_requested <= reset_sampled;
      bank <= parity;
      shift_ff <= step_ff;
      shift_fb <= step_fb;
      cursor_delay <= cursor;
    end else if (head_valid) begin
      head_valid <= head_position != 8'd255;
      head_position <= head_position + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int i = 1; i <= 9; i++) begin
        stage_position[i] <= 8'd0;
      end
    end else begin
      stage_valid <= {stage_valid[8:1], head_valid};
      stage_position[1] <= head_position;
      for (int i = 2; i <= 9; i++) begin
        stage_position[i] <= stage_position[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      tap_reset_done <= 1'b0;
    end else begin
      if (start) begin
        write_pending <= init_taps || reset_sampled || !(freeze || first_block);
      end else if (stage_valid[9] && stage_position[9] == 8'd255) begin
        write_pending <= 1'b0;
      end
      tap_reset_done <= stage_valid[9] && stage_position[9] == 8'd255 && init_mode && reset_requested;
    end
  end

  // prefetch of the taps of positions 240..255, whose port B slots the next apply takes
  logic       prefetch_valid;
  logic [3:0] prefetch_index;
  logic [3:1] prefetch_stage_valid;
  logic [3:0] prefetch_stage_index [1:3];
  logic [31:0] prefetch_ff [16];
  logic [31:0] prefetch_fb [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_index <= 4'd0;
      prefetch_stage_valid <= '0;
      for (int i = 1; i <= 3; i++) begin
        prefetch_stage_index[i] <= 4'd0;
      end
    end else begin
      if (running && b_enable && phase == 10'd318) begin
        prefetch_valid <= 1'b1;
        prefetch_index <= 4'd0;
      end else if (prefetch_valid) begin
        prefetch_valid <= prefetch_index != 4'd15;
        prefetch_index <= prefetch_index + 4'd1;
      end
      prefetch_stage_valid <= {prefetch_stage_valid[2:1], prefetch_valid};
      prefetch_stage_index[1] <= prefetch_index;
      prefetch_stage_index[2] <= prefetch_stage_index[1];
      prefetch_stage_index[3] <= prefetch_stage_index[2];
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_stage_valid[3]) begin
      prefetch_ff[prefetch_stage_index[3]] <= ff_read_data;
      prefetch_fb[prefetch_stage_index[3]] <= fb_read_data;
    end
  end

  // operand requests
  logic tap_stream_request;

  assign eq_read_request = head_valid && normal_mode;
  assign eq_read_address = reverse(head_position);
  assign rx_read_request = stage_valid[1] && normal_mode;
  assign rx_read_bank = bank;
  assign rx_read_address = reverse(stage_position[1]);
  assign tap_stream_request = stage_valid[4] && normal_mode && !(&stage_position[4][7:4]);
  assign tap_read_request = tap_stream_request || prefetch_valid;
  assign tap_read_address = prefetch_valid ? reverse({4'b1111, prefetch_index}) : reverse(stage_position[4]);
  assign check_valid = stage_valid[4] && normal_mode;
  assign check_position = stage_position[4];

  // stage 3: C = (-1)^k X_(p-1) - Z_p
  logic signed [W-1:0]   z_re;
  logic signed [W-1:0]   z_im;
  logic signed [W-1:0]   previous_re;
  logic signed [W-1:0]   previous_im;
  logic                  odd_bin;
  logic signed [W+1:0]   signed_previous_re;
  logic signed [W+1:0]   signed_previous_im;
  logic signed [W+1:0]   offset_re;
  logic signed [W+1:0]   offset_im;
  logic signed [W-1:0]   previous_delay_re [2];
  logic signed [W-1:0]   previous_delay_im [2];

  assign z_re = eq_read_data[4*W-1:3*W];
  assign z_im = eq_read_data[3*W-1:2*W];
  assign previous_re = eq_read_data[2*W-1:W];
  assign previous_im = eq_read_data[W-1:0];
  assign odd_bin = stage_position[3][7];
  assign signed_previous_re = odd_bin ? -(W+2)'(previous_re) : (W+2)'(previous_re);
  assign signed_previous_im = odd_bin ? -(W+2)'(previous_im) : (W+2)'(previous_im);

  always_ff @(posedge clk) begin
    offset_re <= signed_previous_re - (W+2)'(z_re);
    offset_im <= signed_previous_im - (W+2)'(z_im);
    previous_delay_re[0] <= previous_re;
    previous_delay_im[0] <= previous_im;
    previous_delay_re[1] <= previous_delay_re[0];
    previous_delay_im[1] <= previous_delay_im[0];
  end

  // stage 4: E = sat(X_p + C)
  logic [2*W-1:0]        r_word;
  logic signed [W+2:0]   error_sum_re;
  logic signed [W+2:0]   error_sum_im;
  logic signed [W-1:0]   error_re;
  logic signed [W-1:0]   error_im;
  logic signed [W-1:0]   r_re;
  logic signed [W-1:0]   r_im;

  assign r_word = bank ? rx1_read_data : rx0_read_data;
  assign error_sum_re = (W+3)'($signed(engine_out_re)) + (W+3)'(offset_re);
  assign error_sum_im = (W+3)'($signed(engine_out_im)) + (W+3)'(offset_im);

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
    r_re <= r_word[2*W-1:W];
    r_im <= r_word[W-1:0];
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
    .b({previous_delay_im[1], previous_delay_re[1]}),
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
    .b({previous_delay_im[1], previous_delay_re[1]}),
    .bias(fb_bias),
    .sum(fb_product_im)
  );

  // stage 8: step shift, and the old taps from port B or from the prefetch buffer
  logic signed [SHIFTED_WIDTH-1:0] ff_step_re;
  logic signed [SHIFTED_WIDTH-1:0] ff_step_im;
  logic signed [SHIFTED_WIDTH-1:0] fb_step_re;
  logic signed [SHIFTED_WIDTH-1:0] fb_step_im;
  logic [31:0]                     ff_old [2];
  logic [31:0]                     fb_old [2];
  logic [7:0]                      init_angle [2];

  always_ff @(posedge clk) begin
    ff_step_re <= $signed(ff_product_re) >>> shift_ff;
    ff_step_im <= $signed(ff_product_im) >>> shift_ff;
    fb_step_re <= $signed(fb_product_re) >>> shift_fb;
    fb_step_im <= $signed(fb_product_im) >>> shift_fb;
    if (&stage_position[7][7:4]) begin
      ff_old[0] <= prefetch_ff[stage_position[7][3:0]];
      fb_old[0] <= prefetch_fb[stage_position[7][3:0]];
    end else begin
      ff_old[0] <= ff_read_data;
      fb_old[0] <= fb_read_data;
    end
    ff_old[1] <= ff_old[0];
    fb_old[1] <= fb_old[0];
    init_angle[0] <= 8'(reverse(stage_position[7]) * cursor_delay);
    init_angle[1] <= init_angle[0];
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

  assign ff_sum_re = SUM_WIDTH'($signed(ff_old[1][31:16])) + SUM_WIDTH'(ff_step_re);
  assign ff_sum_im = SUM_WIDTH'($signed(ff_old[1][15:0])) + SUM_WIDTH'(ff_step_im);
  assign fb_sum_re = SUM_WIDTH'($signed(fb_old[1][31:16])) + SUM_WIDTH'(fb_step_re);
  assign fb_sum_im = SUM_WIDTH'($signed(fb_old[1][15:0])) + SUM_WIDTH'(fb_step_im);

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
    .angle(init_angle[1]),
    .tap_re(init_re),
    .tap_im(init_im)
  );

  assign tap_write_request = stage_valid[9] && write_mode;
  assign tap_write_address = reverse(stage_position[9]);
  assign ff_write_data = init_mode ? {init_re, init_im} : {ff_new_re, ff_new_im};
  assign fb_write_data = init_mode ? 32'd0 : {fb_new_re, fb_new_im};

endmodule
