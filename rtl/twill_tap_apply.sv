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
  input  logic [31:0]                   ff_read_data,
  input  logic [31:0]                   fb_read_data,
  input  logic [2*ENGINE_WIDTH-1:0]     rx0_read_data,
  input  logic [2*ENGINE_WIDTH-1:0]     rx1_read_data,
  input  logic [4*ENGINE_WIDTH-1:0]     x_read_data,
  output logic                          tap_read_request,
  output logic [7:0]                    tap_read_address,
  output logic                          rx_read_request,
  output logic                          rx_read_bank,
  output logic [7:0]                    rx_read_address,
  output logic                          x_read_request,
  output logic                          x_read_bank,
  output logic [7:0]                    x_read_address,
  output logic                          z_write_request,
  output logic                          z_write_bank,
  output logic [7:0]                    z_write_address,
  output logic [4*ENGINE_WIDTH-1:0]     z_write_data,
  output logic                          apply_valid,
  output logic signed [ENGINE_WIDTH-1:0] apply_re,
  output logic signed [ENGINE_WIDTH-1:0] apply_im
);

  localparam int W = ENGINE_WIDTH;
  localparam int SUM_WIDTH = W + 18;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 13;
  localparam logic signed [SHIFTED_WIDTH-1:0] SAMPLE_MAX = SHIFTED_WIDTH'((1 << (W - 1)) - 1);
  localparam logic signed [SHIFTED_WIDTH-1:0] SAMPLE_MIN = -SHIFTED_WIDTH'(1 << (W - 1));
  localparam int STAGES = 7;

  // Input position t is requested in phase t - 8 for bin n(t), its operands arrive in phase t - 5 and enter the
  // products in phase t - 4, and Z is on the output in phase t. The word of X_(p-1) with the bins of positions t
  // and t + 1 is read with position t for even t.
  logic             start;
  logic             request_valid;
  logic [7:0]       request_position;
  logic [7:0]       request_bin;
  logic             first;
  logic             bank;
  logic [STAGES:1]  stage_valid;
  logic [3:1]       stage_odd;

  // apply stream for C(p), started in period p - 1
  assign start = running && phase == 10'd887 && (c_enable || init_taps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_position <= 8'd0;
      first <= 1'b0;
      bank <= 1'b0;
    end else if (start) begin
      request_valid <= 1'b1;
      request_position <= 8'd0;
      first <= init_taps;
      bank <= ~parity;
    end else if (request_valid) begin
      request_valid <= request_position != 8'd255;
      request_position <= request_position + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_odd <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], request_valid};
      stage_odd <= {stage_odd[2:1], request_position[0]};
    end
  end

  // engine input order
  assign request_bin = {request_position[0], request_position[2], request_position[4], request_position[7],
                        request_position[6], request_position[5], request_position[3], request_position[1]};

  // operand requests, X_(p-1) in the bank of block p - 1 at word 128 + (t >> 1)
  assign tap_read_request = request_valid;
  assign tap_read_address = request_bin;
  assign rx_read_request = request_valid;
  assign rx_read_bank = bank;
  assign rx_read_address = request_bin;
  assign x_read_request = request_valid && !first && !request_position[0];
  assign x_read_bank = ~bank;
  assign x_read_address = {1'b1, request_position[7:1]};

  // operands, the second bin of each X word kept for the next position
  logic [2*W-1:0]         x_word;
  logic [2*W-1:0]         x_second;
  logic [31:0]            ff_tap;
  logic [31:0]            fb_tap;
  logic [2*W-1:0]         r_operand;
  logic [2*W-1:0]         x_operand;

  always_comb begin
    if (first) begin
      x_word = '0;
    end else if (stage_odd[3]) begin
      x_word = x_second;
    end else begin
      x_word = x_read_data[2*W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_odd[3]) begin
      x_second <= x_read_data[4*W-1:2*W];
    end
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

  // Z words, bins n(t - 1) and n(t) written after the odd position t
  logic [7:0]     z_position;
  logic [2*W-1:0] z_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_position <= 8'd0;
    end else begin
      z_position <= apply_valid ? z_position + 8'd1 : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_valid && !z_position[0]) begin
      z_first <= {apply_re, apply_im};
    end
  end

  assign z_write_request = apply_valid && z_position[0];
  assign z_write_bank = bank;
  assign z_write_address = {1'b0, z_position[7:1]};
  assign z_write_data = {apply_re, apply_im, z_first};

endmodule
