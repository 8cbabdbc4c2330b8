module twill_tap_apply #(
  parameter int ENGINE_WIDTH = 14
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          running,
  input  logic [9:0]                    phase,
  input  logic                          c_enable,
  input  logic                          init_taps,
  input  logic                          parity,
  input  logic                          engine_out_valid,
  input  logic [1:0]                    engine_out_pass,
  input  logic [7:0]                    engine_out_position,
  input  logic [ENGINE_WIDTH-1:0]       engine_out_re,
  input  logic [ENGINE_WIDTH-1:0]       engine_out_im,
  input  logic [31:0]                   ff_read_data,
  input  logic [31:0]                   fb_read_data,
  input  logic [2*ENGINE_WIDTH-1:0]     rx0_read_data,
  input  logic [2*ENGINE_WIDTH-1:0]     rx1_read_data,
  input  logic [2*ENGINE_WIDTH-1:0]     dec_read_data,
  output logic                          tap_read_request,
  output logic [7:0]                    tap_read_address,
  output logic                          rx_read_request,
  output logic                          rx_read_bank,
  output logic [7:0]                    rx_read_address,
  output logic                          dec_read_request,
  output logic [7:0]                    dec_read_address,
  output logic                          eq_write_request,
  output logic [7:0]                    eq_write_address,
  output logic [4*ENGINE_WIDTH-1:0]     eq_write_data,
  output logic                          apply_valid,
  output logic signed [ENGINE_WIDTH-1:0] apply_re,
  output logic signed [ENGINE_WIDTH-1:0] apply_im
);

  localparam int W = ENGINE_WIDTH;
  localparam int PRODUCT_WIDTH = 16 + W + 2;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 13;
  localparam logic signed [SHIFTED_WIDTH-1:0] SAMPLE_MAX = SHIFTED_WIDTH'((1 << (W - 1)) - 1);
  localparam logic signed [SHIFTED_WIDTH-1:0] SAMPLE_MIN = -SHIFTED_WIDTH'(1 << (W - 1));
  localparam int STAGES = 12;

  // Bin k is requested in phase k - 8, its operands arrive in phase k - 5, Z is on
  // the output in phase k and {Z, X} is requested for u_eq_spectrum in phase k + 4.
  // The write waits until phase k + 5 because the update of the previous block reads
  // u_eq_spectrum up to phase 4.
  logic             start;
  logic             request_valid;
  logic [7:0]       request_bin;
  logic             first;
  logic             bank;
  logic [STAGES:1]  stage_valid;
  logic [7:0]       stage1_bin;
  logic [7:0]       stage2_bin;
  logic [3:1]       stage_buffered;
  logic [7:0]       eq_bin;

  // apply stream for C(p), started in period p - 1
  assign start = running && phase == 10'd887 && (c_enable || init_taps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_bin <= 8'd0;
      first <= 1'b0;
      bank <= 1'b0;
    end else if (start) begin
      request_valid <= 1'b1;
      request_bin <= 8'd0;
      first <= init_taps;
      bank <= ~parity;
    end else if (request_valid) begin
      request_valid <= request_bin != 8'd255;
      request_bin <= request_bin + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage1_bin <= 8'd0;
      stage2_bin <= 8'd0;
      stage_buffered <= '0;
      eq_bin <= 8'd0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], request_valid};
      stage1_bin <= request_bin;
      stage2_bin <= stage1_bin;
      stage_buffered <= {stage_buffered[2:1], &request_bin[3:0]};
      eq_bin <= stage_valid[STAGES] ? eq_bin + 8'd1 : 8'd0;
    end
  end

  // operand requests
  assign tap_read_request = request_valid;
  assign tap_read_address = request_bin;
  assign rx_read_request = request_valid;
  assign rx_read_bank = bank;
  assign rx_read_address = request_bin;
  assign dec_read_request = request_valid && !first && !(&request_bin[3:0]);
  assign dec_read_address = request_bin;

  // X of positions 240..255, kept from the pass B output
  logic [2*W-1:0] x_buffer [16];
  logic [2*W-1:0] x_buffer_word;

  always_ff @(posedge clk) begin
    if (engine_out_valid && engine_out_pass == 2'd1 && &engine_out_position[7:4]) begin
      x_buffer[engine_out_position[3:0]] <= {engine_out_re, engine_out_im};
    end
  end

  // entry of bin k is bitrev4(k[7:4])
  always_ff @(posedge clk) begin
    x_buffer_word <= x_buffer[{stage2_bin[4], stage2_bin[5], stage2_bin[6], stage2_bin[7]}];
  end

  // operands
  logic [2*W-1:0]         r_word;
  logic [2*W-1:0]         x_word;
  logic signed [15:0]     ff_re;
  logic signed [15:0]     ff_im;
  logic signed [15:0]     fb_re;
  logic signed [15:0]     fb_im;

  assign r_word = bank ? rx1_read_data : rx0_read_data;
  assign ff_re = ff_read_data[31:16];
  assign ff_im = ff_read_data[15:0];
  assign fb_re = fb_read_data[31:16];
  assign fb_im = fb_read_data[15:0];

  always_comb begin
    if (first) begin
      x_word = '0;
    end else if (stage_buffered[3]) begin
      x_word = x_buffer_word;
    end else begin
      x_word = dec_read_data;
    end
  end

  // W R and B X
  logic signed [PRODUCT_WIDTH-1:0] ff_product_re;
  logic signed [PRODUCT_WIDTH-1:0] ff_product_im;
  logic signed [PRODUCT_WIDTH-1:0] fb_product_re;
  logic signed [PRODUCT_WIDTH-1:0] fb_product_im;

  // the rounding constant of rnd(sum, 13) rides on the feedforward product
  twill_tap_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(W),
    .PRODUCT_WIDTH(PRODUCT_WIDTH)
  ) u_ff_multiplier (
    .clk(clk),
    .a_re(ff_re),
    .a_im(ff_im),
    .b_re(r_word[2*W-1:W]),
    .b_im(r_word[W-1:0]),
    .bias(PRODUCT_WIDTH'(4096)),
    .product_re(ff_product_re),
    .product_im(ff_product_im)
  );

  twill_tap_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(W),
    .PRODUCT_WIDTH(PRODUCT_WIDTH)
  ) u_fb_multiplier (
    .clk(clk),
    .a_re(fb_re),
    .a_im(fb_im),
    .b_re(x_word[2*W-1:W]),
    .b_im(x_word[W-1:0]),
    .bias(PRODUCT_WIDTH'(0)),
    .product_re(fb_product_re),
    .product_im(fb_product_im)
  );

  // sum
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= SUM_WIDTH'(ff_product_re) + SUM_WIDTH'(fb_product_re);
    sum_im <= SUM_WIDTH'(ff_product_im) + SUM_WIDTH'(fb_product_im);
  end

  // round and saturate
  logic signed [SHIFTED_WIDTH-1:0] shifted_re;
  logic signed [SHIFTED_WIDTH-1:0] shifted_im;
  logic signed [W-1:0]             z_re;
  logic signed [W-1:0]             z_im;

  assign shifted_re = sum_re[SUM_WIDTH-1:13];
  assign shifted_im = sum_im[SUM_WIDTH-1:13];

  always_comb begin
    if (shifted_re > SAMPLE_MAX) begin
      z_re = SAMPLE_MAX[W-1:0];
    end else if (shifted_re < SAMPLE_MIN) begin
      z_re = SAMPLE_MIN[W-1:0];
    end else begin
      z_re = shifted_re[W-1:0];
    end
    if (shifted_im > SAMPLE_MAX) begin
      z_im = SAMPLE_MAX[W-1:0];
    end else if (shifted_im < SAMPLE_MIN) begin
      z_im = SAMPLE_MIN[W-1:0];
    end else begin
      z_im = shifted_im[W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= stage_valid[7];
    end
  end

  always_ff @(posedge clk) begin
    apply_re <= z_re;
    apply_im <= z_im;
  end

  // {Z, X} for u_eq_spectrum
  logic [2*W-1:0] z_delay [4];
  logic [2*W-1:0] x_delay [9];

  always_ff @(posedge clk) begin
    z_delay[0] <= {apply_re, apply_im};
    x_delay[0] <= x_word;
    for (int i = 1; i < 4; i++) begin
      z_delay[i] <= z_delay[i-1];
    end
    for (int i = 1; i < 9; i++) begin
      x_delay[i] <= x_delay[i-1];
    end
  end

  assign eq_write_request = stage_valid[STAGES];
  assign eq_write_address = eq_bin;
  assign eq_write_data = {z_delay[3], x_delay[8]};

endmodule
