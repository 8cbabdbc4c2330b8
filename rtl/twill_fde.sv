module twill_fde #(
    parameter int ENGINE_WIDTH = 14
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sym_valid,
    input  logic [11:0] sym_i,
    input  logic [11:0] sym_q,
    output logic        out_valid,
    output logic [4:0]  out_dec_i,
    output logic [4:0]  out_dec_q,
    output logic [11:0] out_soft_i,
    output logic [11:0] out_soft_q,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int W = ENGINE_WIDTH;

    logic core_reset_n;
    logic ring_reset_n;

    logic       running;
    logic [9:0] phase;
    logic       period_first;
    logic       c_enable;
    logic       b_enable;
    logic       a_enable;
    logic       first_block;
    logic       window_first;
    logic       init_taps;
    logic       parity;
    logic       first_strobe;

    logic         apply_valid;
    logic [W-1:0] apply_re;
    logic [W-1:0] apply_im;
    logic         decision_valid;
    logic [W-1:0] decision_re;
    logic [W-1:0] decision_im;
    logic         window_valid;
    logic [W-1:0] window_re;
    logic [W-1:0] window_im;
    logic         engine_valid;
    logic [1:0]   engine_pass;
    logic [7:0]   engine_position;
    logic [W-1:0] engine_re;
    logic [W-1:0] engine_im;

    logic        reorder_write;
    logic [7:0]  reorder_write_address;
    logic [63:0] reorder_write_data;
    logic        reorder_read;
    logic [7:0]  reorder_read_address;
    logic [63:0] reorder_read_data;

    logic        freeze;
    logic [2:0]  order;
    logic [3:0]  step_ff;
    logic [3:0]  step_fb;
    logic [4:0]  cursor;
    logic        tap_reset_pending;
    logic        tap_reset_done;
    logic        symbol_missing_event;
    logic        symbol_collision_event;
    logic        mse_valid;
    logic [15:0] mse;

    logic        stage_valid;
    logic [4:0]  stage_dec_i;
    logic [4:0]  stage_dec_q;
    logic [11:0] stage_soft_i;
    logic [11:0] stage_soft_q;

    logic        rx_window_a_enable;
    logic        rx_window_a_write;
    logic [7:0]  rx_window_a_address;
    logic [31:0] rx_window_a_data;
    logic [31:0] rx_window_a_mask;
    logic [31:0] rx_window_a_read_data;
    logic        rx_window_b_enable;
    logic        rx_window_b_write;
    logic [7:0]  rx_window_b_address;
    logic [31:0] rx_window_b_data;
    logic [31:0] rx_window_b_mask;
    logic [31:0] rx_window_b_read_data;
    logic        delay128_a_enable;
    logic        delay128_a_write;
    logic [7:0]  delay128_a_address;
    logic [31:0] delay128_a_data;
    logic [31:0] delay128_a_mask;
    logic [31:0] delay128_a_read_data;
    logic        delay128_b_enable;
    logic        delay128_b_write;
    logic [7:0]  delay128_b_address;
    logic [31:0] delay128_b_data;
    logic [31:0] delay128_b_mask;
    logic [31:0] delay128_b_read_data;
    logic        delay64_a_enable;
    logic        delay64_a_write;
    logic [7:0]  delay64_a_address;
    logic [31:0] delay64_a_data;
    logic [31:0] delay64_a_mask;
    logic [31:0] delay64_a_read_data;
    logic        delay64_b_enable;
    logic        delay64_b_write;
    logic [7:0]  delay64_b_address;
    logic [31:0] delay64_b_data;
    logic [31:0] delay64_b_mask;
    logic [31:0] delay64_b_read_data;
    logic        ff_taps_a_enable;
    logic        ff_taps_a_write;
    logic [7:0]  ff_taps_a_address;
    logic [31:0] ff_taps_a_data;
    logic [31:0] ff_taps_a_mask;
    logic [31:0] ff_taps_a_read_data;
    logic        ff_taps_b_enable;
    logic        ff_taps_b_write;
    logic [7:0]  ff_taps_b_address;
    logic [31:0] ff_taps_b_data;
    logic [31:0] ff_taps_b_mask;
    logic [31:0] ff_taps_b_read_data;
    logic        fb_taps_a_enable;
    logic        fb_taps_a_write;
    logic [7:0]  fb_taps_a_address;
    logic [31:0] fb_taps_a_data;
    logic [31:0] fb_taps_a_mask;
    logic [31:0] fb_taps_a_read_data;
    logic        fb_taps_b_enable;
    logic        fb_taps_b_write;
    logic [7:0]  fb_taps_b_address;
    logic [31:0] fb_taps_b_data;
    logic [31:0] fb_taps_b_mask;
    logic [31:0] fb_taps_b_read_data;
    logic        rx_spectrum0_enable;
    logic        rx_spectrum0_write;
    logic [7:0]  rx_spectrum0_address;
    logic [31:0] rx_spectrum0_data;
    logic [31:0] rx_spectrum0_mask;
    logic [31:0] rx_spectrum0_read_data;
    logic        rx_spectrum1_enable;
    logic        rx_spectrum1_write;
    logic [7:0]  rx_spectrum1_address;
    logic [31:0] rx_spectrum1_data;
    logic [31:0] rx_spectrum1_mask;
    logic [31:0] rx_spectrum1_read_data;
    logic        eq_spectrum_enable;
    logic        eq_spectrum_write;
    logic [7:0]  eq_spectrum_address;
    logic [63:0] eq_spectrum_data;
    logic [63:0] eq_spectrum_mask;
    logic [63:0] eq_spectrum_read_data;
    logic        dec_spectrum_enable;
    logic        dec_spectrum_write;
    logic [7:0]  dec_spectrum_address;
    logic [63:0] dec_spectrum_data;
    logic [63:0] dec_spectrum_mask;
    logic [63:0] dec_spectrum_read_data;

    // reset synchronizers
    twill_reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    twill_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .reset_n_in  (ring_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (ring_reset_n)
    );

    twill_sequencer u_sequencer (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .first_strobe (first_strobe),
        .running      (running),
        .phase        (phase),
        .period_first (period_first),
        .c_enable     (c_enable),
        .b_enable     (b_enable),
        .a_enable     (a_enable),
        .first_block  (first_block),
        .window_first (window_first),
        .init_taps    (init_taps),
        .parity       (parity)
    );

    twill_input_stage #(
        .ENGINE_WIDTH (W)
    ) u_input_stage (
        .clk                    (clk),
        .rst_n                  (core_reset_n),
        .sym_valid              (sym_valid),
        .sym_i                  (sym_i),
        .sym_q                  (sym_q),
        .phase                  (phase),
        .a_enable               (a_enable),
        .window_first           (window_first),
        .parity                 (parity),
        .first_strobe           (first_strobe),
        .window_valid           (window_valid),
        .window_re              (window_re),
        .window_im              (window_im),
        .symbol_missing_event   (symbol_missing_event),
        .symbol_collision_event (symbol_collision_event),
        .rx_window_a_enable       (rx_window_a_enable),
        .rx_window_a_write        (rx_window_a_write),
        .rx_window_a_address      (rx_window_a_address),
        .rx_window_a_data         (rx_window_a_data),
        .rx_window_a_mask         (rx_window_a_mask),
        .rx_window_a_read_data    (rx_window_a_read_data),
        .rx_window_b_enable       (rx_window_b_enable),
        .rx_window_b_write        (rx_window_b_write),
        .rx_window_b_address      (rx_window_b_address),
        .rx_window_b_data         (rx_window_b_data),
        .rx_window_b_mask         (rx_window_b_mask),
        .rx_window_b_read_data    (rx_window_b_read_data)
    );

    twill_engine #(
        .ENGINE_WIDTH (W)
    ) u_engine (
        .clk                      (clk),
        .rst_n                    (core_reset_n),
        .test_mode                (test_mode),
        .running                  (running),
        .apply_valid              (apply_valid),
        .apply_re                 (apply_re),
        .apply_im                 (apply_im),
        .decision_valid           (decision_valid),
        .decision_re              (decision_re),
        .decision_im              (decision_im),
        .window_valid             (window_valid),
        .window_re                (window_re),
        .window_im                (window_im),
        .out_valid                (engine_valid),
        .out_pass                 (engine_pass),
        .out_position             (engine_position),
        .out_re                   (engine_re),
        .out_im                   (engine_im),
        .delay128_a_enable        (delay128_a_enable),
        .delay128_a_write         (delay128_a_write),
        .delay128_a_address       (delay128_a_address),
        .delay128_a_data          (delay128_a_data),
        .delay128_a_mask          (delay128_a_mask),
        .delay128_a_read_data     (delay128_a_read_data),
        .delay128_b_enable        (delay128_b_enable),
        .delay128_b_write         (delay128_b_write),
        .delay128_b_address       (delay128_b_address),
        .delay128_b_data          (delay128_b_data),
        .delay128_b_mask          (delay128_b_mask),
        .delay128_b_read_data     (delay128_b_read_data),
        .delay64_a_enable         (delay64_a_enable),
        .delay64_a_write          (delay64_a_write),
        .delay64_a_address        (delay64_a_address),
        .delay64_a_data           (delay64_a_data),
        .delay64_a_mask           (delay64_a_mask),
        .delay64_a_read_data      (delay64_a_read_data),
        .delay64_b_enable         (delay64_b_enable),
        .delay64_b_write          (delay64_b_write),
        .delay64_b_address        (delay64_b_address),
        .delay64_b_data           (delay64_b_data),
        .delay64_b_mask           (delay64_b_mask),
        .delay64_b_read_data      (delay64_b_read_data)
    );

    twill_tap_unit #(
        .ENGINE_WIDTH (W)
    ) u_tap_unit (
        .clk                      (clk),
        .rst_n                    (core_reset_n),
        .test_mode                (test_mode),
        .running                  (running),
        .phase                    (phase),
        .c_enable                 (c_enable),
        .b_enable                 (b_enable),
        .first_block              (first_block),
        .init_taps                (init_taps),
        .parity                   (parity),
        .freeze                   (freeze),
        .step_ff                  (step_ff),
        .step_fb                  (step_fb),
        .cursor                   (cursor),
        .tap_reset_pending        (tap_reset_pending),
        .out_valid                (engine_valid),
        .out_pass                 (engine_pass),
        .out_position             (engine_position),
        .out_re                   (engine_re),
        .out_im                   (engine_im),
        .reorder_write            (reorder_write),
        .reorder_write_address    (reorder_write_address),
        .reorder_write_data       (reorder_write_data),
        .reorder_read             (reorder_read),
        .reorder_read_address     (reorder_read_address),
        .apply_valid              (apply_valid),
        .apply_re                 (apply_re),
        .apply_im                 (apply_im),
        .tap_reset_done           (tap_reset_done),
        .reorder_read_data        (reorder_read_data),
        .ff_taps_a_enable         (ff_taps_a_enable),
        .ff_taps_a_write          (ff_taps_a_write),
        .ff_taps_a_address        (ff_taps_a_address),
        .ff_taps_a_data           (ff_taps_a_data),
        .ff_taps_a_mask           (ff_taps_a_mask),
        .ff_taps_a_read_data      (ff_taps_a_read_data),
        .ff_taps_b_enable         (ff_taps_b_enable),
        .ff_taps_b_write          (ff_taps_b_write),
        .ff_taps_b_address        (ff_taps_b_address),
        .ff_taps_b_data           (ff_taps_b_data),
        .ff_taps_b_mask           (ff_taps_b_mask),
        .ff_taps_b_read_data      (ff_taps_b_read_data),
        .fb_taps_a_enable         (fb_taps_a_enable),
        .fb_taps_a_write          (fb_taps_a_write),
        .fb_taps_a_address        (fb_taps_a_address),
        .fb_taps_a_data           (fb_taps_a_data),
        .fb_taps_a_mask           (fb_taps_a_mask),
        .fb_taps_a_read_data      (fb_taps_a_read_data),
        .fb_taps_b_enable         (fb_taps_b_enable),
        .fb_taps_b_write          (fb_taps_b_write),
        .fb_taps_b_address        (fb_taps_b_address),
        .fb_taps_b_data           (fb_taps_b_data),
        .fb_taps_b_mask           (fb_taps_b_mask),
        .fb_taps_b_read_data      (fb_taps_b_read_data),
        .rx_spectrum0_enable      (rx_spectrum0_enable),
        .rx_spectrum0_write       (rx_spectrum0_write),
        .rx_spectrum0_address     (rx_spectrum0_address),
        .rx_spectrum0_data        (rx_spectrum0_data),
        .rx_spectrum0_mask        (rx_spectrum0_mask),
        .rx_spectrum0_read_data   (rx_spectrum0_read_data),
        .rx_spectrum1_enable      (rx_spectrum1_enable),
        .rx_spectrum1_write       (rx_spectrum1_write),
        .rx_spectrum1_address     (rx_spectrum1_address),
        .rx_spectrum1_data        (rx_spectrum1_data),
        .rx_spectrum1_mask        (rx_spectrum1_mask),
        .rx_spectrum1_read_data   (rx_spectrum1_read_data),
        .eq_spectrum_enable       (eq_spectrum_enable),
        .eq_spectrum_write        (eq_spectrum_write),
        .eq_spectrum_address      (eq_spectrum_address),
        .eq_spectrum_data         (eq_spectrum_data),
        .eq_spectrum_mask         (eq_spectrum_mask),
        .eq_spectrum_read_data    (eq_spectrum_read_data),
        .dec_spectrum_enable      (dec_spectrum_enable),
        .dec_spectrum_write       (dec_spectrum_write),
        .dec_spectrum_address     (dec_spectrum_address),
        .dec_spectrum_data        (dec_spectrum_data),
        .dec_spectrum_mask        (dec_spectrum_mask),
        .dec_spectrum_read_data   (dec_spectrum_read_data)
    );

    twill_output_stage #(
        .ENGINE_WIDTH (W)
    ) u_output_stage (
        .clk                   (clk),
        .rst_n                 (core_reset_n),
        .test_mode             (test_mode),
        .running               (running),
        .phase                 (phase),
        .c_enable              (c_enable),
        .b_enable              (b_enable),
        .order                 (order),
        .out_valid             (engine_valid),
        .out_pass              (engine_pass),
        .out_position          (engine_position),
        .out_re                (engine_re),
        .out_im                (engine_im),
        .reorder_read_data     (reorder_read_data),
        .decision_valid        (decision_valid),
        .decision_re           (decision_re),
        .decision_im           (decision_im),
        .reorder_write         (reorder_write),
        .reorder_write_address (reorder_write_address),
        .reorder_write_data    (reorder_write_data),
        .reorder_read          (reorder_read),
        .reorder_read_address  (reorder_read_address),
        .stage_valid           (stage_valid),
        .stage_dec_i           (stage_dec_i),
        .stage_dec_q           (stage_dec_q),
        .stage_soft_i          (stage_soft_i),
        .stage_soft_q          (stage_soft_q),
        .mse_valid             (mse_valid),
        .mse                   (mse)
    );

    twill_ring u_ring (
        .ring_clk               (ring_clk),
        .ring_rst_n             (ring_reset_n),
        .ring_in_valid          (ring_in_valid),
        .ring_in_data           (ring_in_data),
        .clk                    (clk),
        .rst_n                  (core_reset_n),
        .test_mode              (test_mode),
        .period_first           (period_first),
        .tap_reset_done         (tap_reset_done),
        .symbol_missing_event   (symbol_missing_event),
        .symbol_collision_event (symbol_collision_event),
        .mse_valid              (mse_valid),
        .mse                    (mse),
        .ring_out_valid         (ring_out_valid),
        .ring_out_data          (ring_out_data),
        .freeze                 (freeze),
        .order                  (order),
        .step_ff                (step_ff),
        .step_fb                (step_fb),
        .cursor                 (cursor),
        .tap_reset_pending      (tap_reset_pending)
    );

    // output port registers
    // They take the output stage's last register with no logic between, on a clock leaf of their own, so that a
    // later revision can move them to another edge without touching the rest of the design.
    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_dec_i <= stage_dec_i;
        out_dec_q <= stage_dec_q;
        out_soft_i <= stage_soft_i;
        out_soft_q <= stage_soft_q;
    end

    // scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // memories
    twill_sram_2p_256x32 u_rx_window (
        .clk         (clk),
        .a_enable    (rx_window_a_enable),
        .a_write     (rx_window_a_write),
        .a_address   (rx_window_a_address),
        .a_data      (rx_window_a_data),
        .a_mask      (rx_window_a_mask),
        .a_read_data (rx_window_a_read_data),
        .b_enable    (rx_window_b_enable),
        .b_write     (rx_window_b_write),
        .b_address   (rx_window_b_address),
        .b_data      (rx_window_b_data),
        .b_mask      (rx_window_b_mask),
        .b_read_data (rx_window_b_read_data)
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

    twill_sram_2p_256x32 u_ff_taps (
        .clk         (clk),
        .a_enable    (ff_taps_a_enable),
        .a_write     (ff_taps_a_write),
        .a_address   (ff_taps_a_address),
        .a_data      (ff_taps_a_data),
        .a_mask      (ff_taps_a_mask),
        .a_read_data (ff_taps_a_read_data),
        .b_enable    (ff_taps_b_enable),
        .b_write     (ff_taps_b_write),
        .b_address   (ff_taps_b_address),
        .b_data      (ff_taps_b_data),
        .b_mask      (ff_taps_b_mask),
        .b_read_data (ff_taps_b_read_data)
    );

    twill_sram_2p_256x32 u_fb_taps (
        .clk         (clk),
        .a_enable    (fb_taps_a_enable),
        .a_write     (fb_taps_a_write),
        .a_address   (fb_taps_a_address),
        .a_data      (fb_taps_a_data),
        .a_mask      (fb_taps_a_mask),
        .a_read_data (fb_taps_a_read_data),
        .b_enable    (fb_taps_b_enable),
        .b_write     (fb_taps_b_write),
        .b_address   (fb_taps_b_address),
        .b_data      (fb_taps_b_data),
        .b_mask      (fb_taps_b_mask),
        .b_read_data (fb_taps_b_read_data)
    );

    twill_sram_1p_256x32 u_rx_spectrum0 (
        .clk       (clk),
        .enable    (rx_spectrum0_enable),
        .write     (rx_spectrum0_write),
        .address   (rx_spectrum0_address),
        .data      (rx_spectrum0_data),
        .mask      (rx_spectrum0_mask),
        .read_data (rx_spectrum0_read_data)
    );

    twill_sram_1p_256x32 u_rx_spectrum1 (
        .clk       (clk),
        .enable    (rx_spectrum1_enable),
        .write     (rx_spectrum1_write),
        .address   (rx_spectrum1_address),
        .data      (rx_spectrum1_data),
        .mask      (rx_spectrum1_mask),
        .read_data (rx_spectrum1_read_data)
    );

    twill_sram_1p_256x64 u_eq_spectrum (
        .clk       (clk),
        .enable    (eq_spectrum_enable),
        .write     (eq_spectrum_write),
        .address   (eq_spectrum_address),
        .data      (eq_spectrum_data),
        .mask      (eq_spectrum_mask),
        .read_data (eq_spectrum_read_data)
    );

    twill_sram_1p_256x64 u_dec_spectrum (
        .clk       (clk),
        .enable    (dec_spectrum_enable),
        .write     (dec_spectrum_write),
        .address   (dec_spectrum_address),
        .data      (dec_spectrum_data),
        .mask      (dec_spectrum_mask),
        .read_data (dec_spectrum_read_data)
    );

endmodule
