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
  localparam int SUM_WIDTH = W + 18;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 13;
  localparam logic signed [SHIFTED_WIDTH-1:0] SAMPLE_MAX = SHIFTED_WIDTH'((1 << (W - 1)) - 1);
  localparam logic signed [SHIFTED_WIDTH-1:0] SAMPLE_MIN = -SHIFTED_WIDTH'(1 << (W - 1));
  localparam int STAGES = 12;

  // Bin k is requested in phase k - 8, its operands arrive in phase k - 5 and enter
  // the products in phase k - 4, Z is on the output in phase k and {Z, X} is
  // requested for u_eq_spectrum in phase k + 4.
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

  // operands, with the source of X chosen a cycle ahead of the products
  logic [2*W-1:0]         x_word;
  logic [31:0]            ff_tap;
  logic [31:0]            fb_tap;
  logic [2*W-1:0]         r_operand;
  logic [2*W-1:0]         x_operand;

  always_comb begin
    if (first) begin
      x_word = '0;
    end else if (stage_buffered[3]) begin
      x_word = x_buffer_word;
    end else begin
      x_word = dec_read_data;
    end
  end

  always_ff @(posedge clk) begin
    ff_tap <= ff_read_data;
    fb_tap <= fb_read_data;
    r_operand <= bank ? rx1_read_data : rx0_read_data;
    x_operand <= x_word;
  end

  // Z = W R + B X with the rounding constant of rnd(sum, 13)
  logic [SHIFTED_WIDTH-1:0] shifted_re;
  logic [SHIFTED_WIDTH-1:0] shifted_im;

  twill_tap_product_sum #(
    .A_WIDTH(16),
    .B_WIDTH(W),
    .PRODUCTS(4),
    .SUM_WIDTH(SUM_WIDTH),
    .LOW_WIDTH(13),
    .NEGATE(4'b1010)
  ) u_sum_re (
    .clk(clk),
    .a({fb_tap[15:0], fb_tap[31:16], ff_tap[15:0], ff_tap[31:16]}),
    .b({x_operand[W-1:0], x_operand[2*W-1:W], r_operand[W-1:0], r_operand[2*W-1:W]}),
    .bias(SUM_WIDTH'(4096)),
    .sum(shifted_re)
  );

  twill_tap_product_sum #(
    .A_WIDTH(16),
    .B_WIDTH(W),
    .PRODUCTS(4),
    .SUM_WIDTH(SUM_WIDTH),
    .LOW_WIDTH(13),
    .NEGATE(4'b0000)
  ) u_sum_im (
    .clk(clk),
    .a({fb_tap[15:0], fb_tap[31:16], ff_tap[15:0], ff_tap[31:16]}),
    .b({x_operand[2*W-1:W], x_operand[W-1:0], r_operand[2*W-1:W], r_operand[W-1:0]}),
    .bias(SUM_WIDTH'(4096)),
    .sum(shifted_im)
  );

  // saturate
  logic signed [W-1:0] z_re;
  logic signed [W-1:0] z_im;

  always_comb begin
    if ($signed(shifted_re) > SAMPLE_MAX) begin
      z_re = SAMPLE_MAX[W-1:0];
    end else if ($signed(shifted_re) < SAMPLE_MIN) begin
      z_re = SAMPLE_MIN[W-1:0];
    end else begin
      z_re = shifted_re[W-1:0];
    end
    if ($signed(shifted_im) > SAMPLE_MAX) begin
      z_im = SAMPLE_MAX[W-1:0];
    end else if ($signed(shifted_im) < SAMPLE_MIN) begin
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
  logic [2*W-1:0] x_delay [8];

  always_ff @(posedge clk) begin
    z_delay[0] <= {apply_re, apply_im};
    x_delay[0] <= x_operand;
    for (int i = 1; i < 4; i++) begin
      z_delay[i] <= z_delay[i-1];
    end
    for (int i = 1; i < 8; i++) begin
      x_delay[i] <= x_delay[i-1];
    end
  end

  assign eq_write_request = stage_valid[STAGES];
  assign eq_write_address = eq_bin;
  assign eq_write_data = {z_delay[3], x_delay[7]};

endmodule
