`timescale 1ns / 1ps

module twill_fde_tb;

  import twill_fde_tb_model::*;

  // schedule of the specification, in clk cycles
  localparam int PERIOD = 896;
  localparam int START_DELAY = 1292;
  localparam int FIRST_OUTPUT_PHASE = 475;
  localparam int LAST_OUTPUT_PHASE = FIRST_OUTPUT_PHASE + 127;
  localparam int BLOCK = 128;

  // ring byte timing: a byte driven in ring cycle r is in the pin register in r + 1 and on ring_out in r + 2
  localparam int RING_FORWARD = 2;
  localparam real RING_PERIOD = 40.0;

  // register map
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_ORDER = 7'h02;
  localparam logic [6:0] ADDRESS_STEP_FF = 7'h03;
  localparam logic [6:0] ADDRESS_STEP_FB = 7'h04;
  localparam logic [6:0] ADDRESS_CURSOR = 7'h05;
  localparam logic [6:0] ADDRESS_STATUS = 7'h06;
  localparam logic [6:0] ADDRESS_MSE_LOW = 7'h07;
  localparam logic [6:0] ADDRESS_MSE_HIGH = 7'h08;
  localparam logic [7:0] ID_VALUE = 8'hD5;
  localparam int RESET_ORDER = 5;
  localparam int RESET_STEP_FF = 3;
  localparam int RESET_STEP_FB = 8;
  localparam int RESET_CURSOR = 0;

  // ring frame outcomes
  localparam int FRAME_MUST_FORWARD = 0;
  localparam int FRAME_OPTIONAL = 1;
  localparam int FRAME_MUST_DROP = 2;
  localparam int FRAME_FORWARDED = 3;
  localparam int FRAME_DROPPED = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sym_valid = 1'b0;
  logic [11:0] sym_i = 12'd0;
  logic [11:0] sym_q = 12'd0;
  logic out_valid;
  logic [4:0] out_dec_i;
  logic [4:0] out_dec_q;
  logic [11:0] out_soft_i;
  logic [11:0] out_soft_q;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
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

  // run options
  string test_name = "workload";
  string case_name = "";
  real clk_period = 7.27;
  int seed = 1;
  int random_state = 1;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #13.1;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // time of the last rising clk edge and the cycle it begins
  realtime clk_edge_time = 0.0;
  longint clk_edge_cycle = 0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    clk_edge_cycle = core_cycle + 1;
  end

  function automatic realtime cycle_time(input longint cycle);
    return clk_edge_time + real'(cycle - clk_edge_cycle) * clk_period;
  endfunction

  bit failed = 1'b0;
  int failures_shown = 0;
  int failures_allowed = 1;

  function automatic void fail(input string message);
    failed = 1'b1;
    failures_shown++;
    if (failures_shown > failures_allowed) return;
    $display("BENCH FAIL %s (cycle %0d, ring cycle %0d, time %0t)", message, core_cycle, ring_cycle, $time);
    if (failures_shown == failures_allowed) $finish;
  endfunction

  // bench random numbers, independent of the simulator's own stream
  function automatic int random_below(input int limit);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >>> 8) & 32'h7fffff) % limit;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // watchdog, at about twice the simulated time of each run
  real watchdog_us = 0.0;

  task automatic start_watchdog();
    case (test_name)
      "workload": watchdog_us = 300.0;
      "ring": watchdog_us = 500.0;
      "reset_sweep": watchdog_us = 700.0;
      default: watchdog_us = 250.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog: the run did not finish");
        $finish;
      end
    join_none
  endtask

  task automatic wait_core(input longint cycle);
    while (core_cycle < cycle) @(negedge clk);
  endtask

  task automatic wait_ring(input longint cycle);
    while (ring_cycle < cycle) @(negedge ring_clk);
  endtask

  task automatic idle_core(input int cycles);
    wait_core(core_cycle + cycles);
  endtask

  task automatic idle_ring(input int cycles);
    wait_ring(ring_cycle + cycles);
  endtask

  // case vectors

  int case_order = RESET_ORDER;
  int case_step_ff = RESET_STEP_FF;
  int case_step_fb = RESET_STEP_FB;
  int case_cursor = RESET_CURSOR;
  int case_blocks = 0;
  bit case_loaded = 1'b0;
  bit case_has_mse = 1'b0;
  logic [24:0] case_symbols[int];
  logic [33:0] case_expected[int];
  logic [15:0] case_mse[int];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    logic [15:0] parameters[0:4];
    string folder;
    folder = name;
    if (!file_exists({folder, "/params.hex"})) folder = {"tests/cases/", name};
    if (!file_exists({folder, "/params.hex"})) fail({"missing vectors in ", folder});
    for (int n = 0; n < 5; n++) parameters[n] = 16'hffff;
    $readmemh({folder, "/params.hex"}, parameters);
    case_order = int'(parameters[0]);
    case_step_ff = int'(parameters[1]);
    case_step_fb = int'(parameters[2]);
    case_cursor = int'(parameters[3]);
    case_blocks = int'(parameters[4]);
    if (case_blocks < 1 || case_blocks > 200) fail({"bad block count in ", folder});
    case_symbols.delete();
    case_expected.delete();
    case_mse.delete();
    $readmemh({folder, "/symbols.hex"}, case_symbols);
    $readmemh({folder, "/expected.hex"}, case_expected);
    for (int n = 0; n < BLOCK * case_blocks + BLOCK; n++) begin
      if (!case_symbols.exists(n)) fail({"symbols.hex too short in ", folder});
    end
    for (int n = 0; n < BLOCK * case_blocks; n++) begin
      if (!case_expected.exists(n)) fail({"expected.hex too short in ", folder});
    end
    case_has_mse = file_exists({folder, "/mse.hex"});
    if (case_has_mse) $readmemh({folder, "/mse.hex"}, case_mse);
    case_loaded = 1'b1;
    $display("case %s: order %0d, step_ff %0d, step_fb %0d, cursor %0d, %0d blocks", name, case_order, case_step_ff,
             case_step_fb, case_cursor, case_blocks);
  endtask

  // symbol stream: strobes keyed by the cycle in which they are in the pin register

  logic [23:0] strobe_data[longint];

  always @(negedge clk) begin
    if (strobe_data.exists(core_cycle + 1)) begin
      sym_valid = 1'b1;
      {sym_i, sym_q} = strobe_data[core_cycle + 1];
    end else begin
      sym_valid = 1'b0;
      sym_i = 12'($urandom);
      sym_q = 12'($urandom);
    end
  end

  // slot plan of the next stream
  int plan_slots = 0;
  bit plan_present[];
  logic [23:0] plan_value[];
  int plan_offset[];
  int plan_extra_offset[];  // second strobe in the slot's window, or 99 for none
  logic [23:0] plan_extra_value[];

  function automatic void plan_new(input int slots);
    plan_slots = slots;
    plan_present = new[slots];
    plan_value = new[slots];
    plan_offset = new[slots];
    plan_extra_offset = new[slots];
    plan_extra_value = new[slots];
    for (int n = 0; n < slots; n++) begin
      plan_present[n] = 1'b1;
      plan_value[n] = 24'd0;
      plan_offset[n] = 0;
      plan_extra_offset[n] = 99;
      plan_extra_value[n] = 24'd0;
    end
  endfunction

  function automatic void plan_from_case();
    plan_new(BLOCK * case_blocks + BLOCK);
    for (int n = 0; n < plan_slots; n++) begin
      plan_present[n] = case_symbols[n][24];
      plan_value[n] = case_symbols[n][23:0];
    end
  endfunction

  function automatic logic [11:0] constellation_value(input int order, input int index);
    return 12'((2 * index + 1 - (1 << order)) * (1 << (11 - order)));
  endfunction

  // random symbols on the grid of the given order, with a little noise
  function automatic void plan_random(input int slots, input int order, input int noise);
    plan_new(slots);
    for (int n = 0; n < slots; n++) begin
      plan_value[n][23:12] = constellation_value(order, random_below(1 << order)) + 12'(random_range(-noise, noise));
      plan_value[n][11:0] = constellation_value(order, random_below(1 << order)) + 12'(random_range(-noise, noise));
    end
  endfunction

  function automatic void schedule_plan(input longint t0);
    longint nominal;
    for (int n = 0; n < plan_slots; n++) begin
      nominal = t0 + 7 * n;
      if (plan_present[n]) strobe_data[nominal + plan_offset[n]] = plan_value[n];
      if (plan_extra_offset[n] != 99) strobe_data[nominal + plan_extra_offset[n]] = plan_extra_value[n];
    end
  endfunction

  // periodic strobes with random data from a cycle on, as a symbol source that runs through a reset
  function automatic void schedule_filler(input longint first, input int count);
    for (int n = 0; n < count; n++) strobe_data[first + 7 * n] = 24'($urandom);
  endfunction

  function automatic void clear_strobes_from(input longint cycle);
    longint key;
    if (strobe_data.last(key)) begin
      while (key >= cycle) begin
        strobe_data.delete(key);
        if (!strobe_data.last(key)) break;
      end
    end
  endfunction

  // episode: the stream after one core reset, with its expected outputs

  bit episode_active = 1'b0;
  longint episode_t0 = 0;
  int episode_blocks = 0;
  bit episode_use_case = 1'b0;
  int vector_blocks = 0;
  logic [33:0] expected_word[$];
  int expected_mse[$];
  longint last_symbol_cycle[$];
  longint last_output_cycle[$];
  period_config_t schedule[$];  // index p + 1 for period p = -1 onwards
  int slot_missing_count = 0;
  int slot_collision_count = 0;
  bit slot_missing[];
  bit slot_collision[];

  function automatic period_config_t reset_config();
    period_config_t value;
    value.order = RESET_ORDER;
    value.step_ff = RESET_STEP_FF;
    value.step_fb = RESET_STEP_FB;
    value.cursor = RESET_CURSOR;
    value.freeze = 1'b0;
    value.tap_reset = 1'b0;
    return value;
  endfunction

  period_config_t ring_config = reset_config();

  function automatic period_config_t case_config();
    period_config_t value;
    value = reset_config();
    value.order = case_order;
    value.step_ff = case_step_ff;
    value.step_fb = case_step_fb;
    value.cursor = case_cursor;
    return value;
  endfunction

  function automatic void schedule_constant(input int blocks, input period_config_t value);
    schedule.delete();
    for (int p = -1; p <= blocks; p++) schedule.push_back(value);
  endfunction

  function automatic longint period_start(input int period);
    return episode_t0 + START_DELAY + longint'(PERIOD) * period;
  endfunction

  // slot values as the input stage must see them: the first strobe in the window of each slot
  function automatic void slot_values(input longint t0, input int slots, output logic [23:0] value[]);
    longint cycle;
    bit taken;
    value = new[slots];
    slot_missing = new[slots];
    slot_collision = new[slots];
    slot_missing_count = 0;
    slot_collision_count = 0;
    for (int n = 0; n < slots; n++) begin
      taken = 1'b0;
      value[n] = 24'd0;
      slot_collision[n] = 1'b0;
      for (int offset = -3; offset <= 3; offset++) begin
        cycle = t0 + 7 * n + offset;
        if (cycle >= t0 && strobe_data.exists(cycle)) begin
          if (!taken) begin
            value[n] = strobe_data[cycle];
            taken = 1'b1;
          end else begin
            slot_collision[n] = 1'b1;
          end
        end
      end
      slot_missing[n] = !taken;
      if (!taken) slot_missing_count++;
      if (slot_collision[n]) slot_collision_count++;
    end
  endfunction

  function automatic void block_window(input logic [23:0] value[], input int block, output sample_array_t window_re,
                                      output sample_array_t window_im);
    int slot;
    for (int n = 0; n < 256; n++) begin
      slot = BLOCK * (block - 1) + n;
      if (block == 0 && n < BLOCK) begin
        window_re[n] = 0;
        window_im[n] = 0;
      end else begin
        window_re[n] = int'($signed(value[slot][23:12]));
        window_im[n] = int'($signed(value[slot][11:0]));
      end
    end
  endfunction

  // the period whose stream last initialised the taps before a block's apply, -1 for the core reset's
  function automatic int last_initialisation(input int block);
    for (int p = block - 1; p >= 0; p--) begin
      if (schedule[p + 1].tap_reset) return p;
    end
    return -1;
  endfunction

  // runs the reference over the episode's stream and schedule
  function automatic void compute_episode(input longint t0, input int blocks, input bit use_case);
    reference_model model;
    logic [23:0] value[];
    int window_re[256];
    int window_im[256];
    int mismatches;
    int initialised;
    slot_values(t0, BLOCK * blocks + BLOCK, value);
    if ($test$plusargs("dump_reference")) begin
      for (int n = 0; n < BLOCK * blocks + BLOCK; n++) $display("SLOT %0d %0d %h", n, !slot_missing[n], value[n]);
      for (int p = -1; p < blocks; p++) begin
        $display("CONFIG %0d %0d %0d %0d %0d %0d %0d", p, schedule[p + 1].order, schedule[p + 1].step_ff,
                 schedule[p + 1].step_fb, schedule[p + 1].cursor, schedule[p + 1].freeze, schedule[p + 1].tap_reset);
      end
    end
    model = new();
    model.hold_after_initialisation = !$test$plusargs("unheld_reference");
    model.initialize_taps(schedule[0].cursor);
    expected_word.delete();
    expected_mse.delete();
    last_symbol_cycle.delete();
    last_output_cycle.delete();
    for (int b = 0; b < blocks; b++) begin
      block_window(value, b, window_re, window_im);
      model.run_block(b == 0, window_re, window_im, schedule[b + 1]);

      // the stream after an initialisation is held, so the two blocks after it use the initial taps
      initialised = last_initialisation(b);
      if (b - initialised <= 2 && !model.used_initial_taps(schedule[initialised + 1].cursor)) begin
        fail($sformatf("reference: block %0d does not use the initial taps of period %0d", b, initialised));
      end
      for (int j = 0; j < BLOCK; j++) begin
        expected_word.push_back({model.dec_i[j][4:0], model.dec_q[j][4:0], model.soft_i[j][11:0], model.soft_q[j][11:0]});
      end
      expected_mse.push_back(model.mse);
      last_symbol_cycle.push_back(-1);
      last_output_cycle.push_back(-1);
      for (int offset = -3; offset <= 3; offset++) begin
        if (strobe_data.exists(t0 + 7 * (BLOCK * b + BLOCK - 1) + offset) && last_symbol_cycle[b] < 0) begin
          last_symbol_cycle[b] = t0 + 7 * (BLOCK * b + BLOCK - 1) + offset;
        end
      end
    end

    if ($test$plusargs("dump_reference")) begin
      for (int n = 0; n < BLOCK * blocks; n++) $display("EXPECTED %0d %h", n, expected_word[n]);
      for (int b = 0; b < blocks; b++) $display("MSE %0d %h", b, expected_mse[b]);
    end

    // the model's vectors must agree with this reference over the blocks run with the case's configuration
    vector_blocks = 0;
    if (use_case) begin
      while (vector_blocks < blocks && vector_blocks < case_blocks && schedule[vector_blocks + 1] == case_config() &&
             schedule[0] == case_config()) begin
        vector_blocks++;
      end
      mismatches = 0;
      for (int n = 0; n < BLOCK * vector_blocks; n++) begin
        if (expected_word[n] !== case_expected[n]) begin
          if (mismatches < 5) begin
            $display("reference and expected.hex differ at block %0d symbol %0d: %h against %h", n / BLOCK,
                     n % BLOCK + BLOCK, expected_word[n], case_expected[n]);
          end
          mismatches++;
        end
      end
      if (case_has_mse) begin
        for (int b = 0; b < vector_blocks && case_mse.exists(b); b++) begin
          if (expected_mse[b] != int'(case_mse[b])) begin
            if (mismatches < 5) $display("reference and mse.hex differ at block %0d: %h against %h", b, expected_mse[b], case_mse[b]);
            mismatches++;
          end
        end
      end
      if (mismatches > 0) fail($sformatf("the bench reference and the vectors differ in %0d places", mismatches));
    end
  endfunction

  // outputs of a block that differ from the episode's when the update after a tap initialisation is applied
  function automatic int unheld_differences(input int block);
    reference_model model;
    logic [23:0] value[];
    int window_re[256];
    int window_im[256];
    int count;
    slot_values(episode_t0, BLOCK * episode_blocks + BLOCK, value);
    model = new();
    model.hold_after_initialisation = 1'b0;
    model.initialize_taps(schedule[0].cursor);
    for (int b = 0; b <= block; b++) begin
      block_window(value, b, window_re, window_im);
      model.run_block(b == 0, window_re, window_im, schedule[b + 1]);
    end
    count = 0;
    for (int j = 0; j < BLOCK; j++) begin
      if ({model.dec_i[j][4:0], model.dec_q[j][4:0], model.soft_i[j][11:0], model.soft_q[j][11:0]}
          !== expected_word[block * BLOCK + j]) count++;
    end
    return count;
  endfunction

  // starts an episode whose slot 0 is in the pin register in cycle t0
  function automatic void start_episode(input longint t0, input int blocks, input bit use_case);
    schedule_plan(t0);
    compute_episode(t0, blocks, use_case);
    episode_t0 = t0;
    episode_blocks = blocks;
    episode_use_case = use_case;
    episode_active = 1'b1;
  endfunction

  // output monitor

  bit output_check = 1'b0;
  int output_run = 0;
  longint output_run_start = -1;
  longint previous_run_start = -1;
  int blocks_seen = 0;
  int outputs_checked = 0;

  always @(negedge clk) begin
    logic expect_valid;
    logic [33:0] expect_word;
    logic [33:0] seen_word;
    longint relative;
    longint block;
    longint position;
    expect_valid = 1'b0;
    expect_word = 34'd0;
    seen_word = {out_dec_i, out_dec_q, out_soft_i, out_soft_q};
    if (output_check) begin
      if (episode_active) begin
        relative = core_cycle - (episode_t0 + START_DELAY + FIRST_OUTPUT_PHASE);
        if (relative >= 0) begin
          block = relative / PERIOD;
          position = relative % PERIOD;
          if (position < BLOCK) begin
            if (block >= episode_blocks) fail("the run outlived the modelled blocks");
            expect_valid = 1'b1;
            expect_word = expected_word[block * BLOCK + position];
          end
        end
      end

      if (out_valid !== expect_valid) begin
        fail($sformatf("out_valid is %b, expected %b (episode t0 %0d)", out_valid, expect_valid, episode_t0));
      end
      if (expect_valid && seen_word !== expect_word) begin
        fail($sformatf("block %0d symbol %0d: dec %0d %0d soft %0d %0d, expected dec %0d %0d soft %0d %0d", block,
                       position + BLOCK, out_dec_i, out_dec_q, $signed(out_soft_i), $signed(out_soft_q),
                       expect_word[33:29], expect_word[28:24], $signed(expect_word[23:12]), $signed(expect_word[11:0])));
      end
      if (expect_valid && episode_use_case && block < vector_blocks) begin
        if (seen_word !== case_expected[int'(block * BLOCK + position)]) fail("output differs from expected.hex");
      end
      if (expect_valid) outputs_checked++;
      if (expect_valid && position == BLOCK - 1) last_output_cycle[block] = core_cycle;

      // runs of exactly 128, one per period
      if (out_valid === 1'b1) begin
        if (output_run == 0) begin
          if (previous_run_start >= 0 && core_cycle - previous_run_start != PERIOD) begin
            fail($sformatf("blocks %0d cycles apart", core_cycle - previous_run_start));
          end
          output_run_start = core_cycle;
        end
        output_run++;
        if (output_run > BLOCK) fail("an output run longer than 128 cycles");
      end else begin
        if (output_run != 0) begin
          if (output_run != BLOCK) fail($sformatf("an output run of %0d cycles", output_run));
          previous_run_start = output_run_start;
          blocks_seen++;
        end
        output_run = 0;
      end
    end
  end

  // resets

  // A stream armed before a core reset starts at its release. Strobes sampled at the first two edges after rst_n
  // rises find the core still in reset and must be ignored; slot 0 is the next strobe, seven cycles after the first
  // or, with restart_edge set, at the third edge itself.
  bit restart_armed = 1'b0;
  int restart_blocks = 0;
  bit restart_use_case = 1'b0;
  bit restart_edge = 1'b0;
  longint core_release_cycle = 0;

  function automatic void arm_restart(input int blocks, input bit use_case, input bit at_third_edge = 1'b0);
    restart_armed = 1'b1;
    restart_blocks = blocks;
    restart_use_case = use_case;
    restart_edge = at_third_edge;
  endfunction

  function automatic void restart_stream();
    core_release_cycle = core_cycle;
    if (restart_armed) begin
      restart_armed = 1'b0;
      clear_strobes_from(core_cycle + 1);
      strobe_data[core_cycle + 1] = 24'($urandom);
      if (restart_edge) begin
        strobe_data[core_cycle + 2] = 24'($urandom);
        start_episode(core_cycle + 3, restart_blocks, restart_use_case);
      end else begin
        start_episode(core_cycle + 8, restart_blocks, restart_use_case);
      end
    end
  endfunction

  bit ring_in_reset = 1'b1;
  longint ring_release_cycle = 0;

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    episode_active = 1'b0;
    output_run = 0;
    previous_run_start = -1;
  endtask

  // releases rst_n inside the cycle that precedes edge E1; a strobe driven at the next falling edge is sampled at E1
  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    restart_stream();
  endtask

  task automatic core_reset(input int cycles);
    core_reset_assert();
    repeat (cycles - 1) @(posedge clk);
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(RING_PERIOD / 8.0);
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_abort_frames();
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(RING_PERIOD / 8.0);
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_release_cycle = ring_cycle;
  endtask

  // returns when the node can take a frame: its first sample after the release is an idle cycle
  task automatic ring_reset(input int cycles);
    ring_reset_assert();
    repeat (cycles - 1) @(posedge ring_clk);
    ring_reset_release();
    idle_ring(2);
  endtask

  // both resets low together for their own minimum lengths
  task automatic both_resets(input int core_cycles, input int ring_cycles);
    @(posedge ring_clk);
    #(RING_PERIOD / 8.0);
    rst_n = 1'b0;
    episode_active = 1'b0;
    output_run = 0;
    previous_run_start = -1;
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_abort_frames();
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
        restart_stream();
      end
      begin
        repeat (ring_cycles - 1) @(posedge ring_clk);
        ring_reset_release();
      end
    join
  endtask

  // ring driver and monitor

  int frame_count = 0;
  int frame_state[int];
  logic [7:0] frame_result[int];
  longint frame_start[int];
  logic [7:0] ring_expect_data[longint];
  int ring_expect_kind[longint];  // 0 compare, 1 read data, 2 any
  int ring_expect_frame[longint];
  bit ring_check = 1'b0;
  semaphore ring_lock = new(1);

  function automatic void ring_abort_frames();
    longint key;
    int frame;
    if (ring_expect_frame.first(key)) begin
      do begin
        frame = ring_expect_frame[key];
        frame_state[frame] = FRAME_DROPPED;
      end while (ring_expect_frame.next(key));
    end
    ring_expect_data.delete();
    ring_expect_kind.delete();
    ring_expect_frame.delete();
  endfunction

  always @(negedge ring_clk) begin
    int frame;
    bit expect_valid;
    expect_valid = 1'b0;
    if (ring_check) begin
      if (ring_expect_frame.exists(ring_cycle)) begin
        frame = ring_expect_frame[ring_cycle];
        if (frame_state[frame] == FRAME_OPTIONAL) begin
          frame_state[frame] = (ring_out_valid === 1'b1) ? FRAME_FORWARDED : FRAME_DROPPED;
        end
        expect_valid = frame_state[frame] != FRAME_DROPPED;
        if (ring_expect_kind[ring_cycle] == 2) begin
          expect_valid = ring_out_valid;
        end else if (expect_valid && ring_out_valid === 1'b1) begin
          if (ring_expect_kind[ring_cycle] == 1) begin
            frame_result[frame] = ring_out_data;
          end else if (ring_out_data !== ring_expect_data[ring_cycle]) begin
            fail($sformatf("ring byte %h, expected %h (frame %0d)", ring_out_data, ring_expect_data[ring_cycle], frame));
          end
        end
        ring_expect_data.delete(ring_cycle);
        ring_expect_kind.delete(ring_cycle);
        ring_expect_frame.delete(ring_cycle);
      end
      if (ring_out_valid !== expect_valid) begin
        fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, expect_valid));
      end
    end
  end

  // port trace for debugging
  bit trace_ring = 1'b0;

  always @(negedge ring_clk) begin
    if (trace_ring) begin
      $display("ring %0d: rst %b in %b %h out %b %h", ring_cycle, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid,
               ring_out_data);
    end
  end

  // drives one frame and returns after its idle cycle, so that back-to-back sends keep the minimum gap
  task automatic ring_send(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data, input int mode,
                           output int frame);
    longint start;
    ring_lock.get(1);
    @(negedge ring_clk);
    frame = frame_count;
    frame_count++;
    start = ring_cycle;
    frame_start[frame] = start;
    frame_state[frame] = mode;
    frame_result[frame] = 8'hxx;
    if (mode != FRAME_MUST_DROP) begin
      ring_expect_data[start + RING_FORWARD] = hop - 8'd1;
      ring_expect_kind[start + RING_FORWARD] = 0;
      ring_expect_frame[start + RING_FORWARD] = frame;
      ring_expect_data[start + RING_FORWARD + 1] = command;
      ring_expect_kind[start + RING_FORWARD + 1] = 0;
      ring_expect_frame[start + RING_FORWARD + 1] = frame;
      ring_expect_data[start + RING_FORWARD + 2] = data;
      ring_expect_kind[start + RING_FORWARD + 2] = (hop == 8'd0 && command[7] == 1'b0) ? 1 : 0;
      ring_expect_frame[start + RING_FORWARD + 2] = frame;
    end else begin
      frame_state[frame] = FRAME_DROPPED;
    end
    ring_in_valid = 1'b1;
    ring_in_data = hop;
    @(negedge ring_clk);
    ring_in_data = command;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    ring_lock.put(1);
  endtask

  // a burst of other than three bytes, outside the protocol: its forwarding is not judged
  task automatic ring_burst(input logic [7:0] bytes[$]);
    longint start;
    int frame;
    ring_lock.get(1);
    @(negedge ring_clk);
    frame = frame_count;
    frame_count++;
    start = ring_cycle;
    frame_start[frame] = start;
    frame_state[frame] = FRAME_MUST_FORWARD;
    foreach (bytes[n]) begin
      ring_expect_data[start + RING_FORWARD + n] = 8'h00;
      ring_expect_kind[start + RING_FORWARD + n] = 2;
      ring_expect_frame[start + RING_FORWARD + n] = frame;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[n];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    ring_lock.put(1);
  endtask

  task automatic ring_result(input int frame, output logic [7:0] data, output bit forwarded);
    while (ring_cycle <= frame_start[frame] + RING_FORWARD + 2 && frame_state[frame] != FRAME_DROPPED) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    forwarded = frame_state[frame] == FRAME_FORWARDED || frame_state[frame] == FRAME_MUST_FORWARD;
    data = frame_result[frame];
  endtask

  task automatic register_read(input logic [6:0] address, output logic [7:0] value);
    int frame;
    bit forwarded;
    ring_send(8'd0, {1'b0, address}, 8'($urandom), FRAME_MUST_FORWARD, frame);
    ring_result(frame, value, forwarded);
    if (!forwarded) fail("a register read was lost");
  endtask

  task automatic register_write(input logic [6:0] address, input logic [7:0] value);
    int frame;
    logic [7:0] data;
    bit forwarded;
    ring_send(8'd0, {1'b1, address}, value, FRAME_MUST_FORWARD, frame);
    ring_result(frame, data, forwarded);
    if (!forwarded) fail("a register write was lost");
    case (address)
      ADDRESS_CONTROL: ring_config.freeze = value[0];
      ADDRESS_ORDER: ring_config.order = int'(value[2:0]);
      ADDRESS_STEP_FF: ring_config.step_ff = int'(value[3:0]);
      ADDRESS_STEP_FB: ring_config.step_fb = int'(value[3:0]);
      ADDRESS_CURSOR: ring_config.cursor = int'(value[4:0]);
      default: ;
    endcase
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [7:0] expected, input string what);
    logic [7:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic logic [7:0] control_value(input period_config_t value);
    return {7'd0, value.freeze};
  endfunction

  // the ring's view of the configuration registers
  task automatic expect_config_registers(input period_config_t value, input string what);
    expect_register(ADDRESS_CONTROL, control_value(value), what);
    expect_register(ADDRESS_ORDER, 8'(value.order), what);
    expect_register(ADDRESS_STEP_FF, 8'(value.step_ff), what);
    expect_register(ADDRESS_STEP_FB, 8'(value.step_fb), what);
    expect_register(ADDRESS_CURSOR, 8'(value.cursor), what);
  endtask

  task automatic write_config(input period_config_t value);
    register_write(ADDRESS_ORDER, 8'(value.order));
    register_write(ADDRESS_STEP_FF, 8'(value.step_ff));
    register_write(ADDRESS_STEP_FB, 8'(value.step_fb));
    register_write(ADDRESS_CURSOR, 8'(value.cursor));
    register_write(ADDRESS_CONTROL, control_value(value));
  endtask

  task automatic poll_status(input logic [7:0] mask, input logic [7:0] expected, input int limit, input string what);
    logic [7:0] value;
    for (int n = 0; n < limit; n++) begin
      register_read(ADDRESS_STATUS, value);
      if ((value & mask) == expected) return;
    end
    fail($sformatf("%s: STATUS stays %h", what, value));
  endtask

  task automatic poll_control_idle(input int limit, input string what);
    logic [7:0] value;
    for (int n = 0; n < limit; n++) begin
      register_read(ADDRESS_CONTROL, value);
      if (value[2:1] == 2'b00) return;
    end
    fail($sformatf("%s: CONTROL stays %h", what, value));
  endtask

  // writes a configuration and waits until the core holds it
  task automatic configure(input period_config_t value);
    write_config(value);
    poll_status(8'h0c, 8'h0c, 40, "configuration crossing");
    idle_ring(60);
  endtask

  task automatic read_mse(output int value);
    logic [7:0] low;
    logic [7:0] high;
    register_read(ADDRESS_MSE_LOW, low);
    register_read(ADDRESS_MSE_HIGH, high);
    value = int'({high, low});
  endtask

  task automatic expect_mse(input int block);
    int value;
    read_mse(value);
    if (value != expected_mse[block]) fail($sformatf("MSE of block %0d reads %h, expected %h", block, value, expected_mse[block]));
  endtask

  // every snapshot of the episode, each read late in its own period
  task automatic expect_episode_mse(input int blocks);
    for (int b = 0; b < blocks; b++) begin
      if (core_cycle > period_start(b) + 860) fail($sformatf("the MSE of block %0d is read too late", b));
      wait_core(period_start(b) + 860);
      expect_mse(b);
    end
    wait_blocks_out(blocks);
  endtask

  // the snapshot of the last block out, read late in the period
  task automatic expect_latest_mse();
    longint block;
    block = (core_cycle - period_start(0) - 860 + PERIOD) / PERIOD;
    if (block < 1 || block > episode_blocks) fail("no block to read the MSE of");
    wait_core(period_start(int'(block)) + 860);
    expect_mse(int'(block));
  endtask

  // common start

  // The resets start high and fall once both synchronizers have clocked a 1 in, so that their outputs fall as an
  // edge too and reach the flops behind gated clocks in a two-state simulation. Outputs are judged from the fall on,
  // and so are the design's assertions, which would otherwise check the arbitrary power-up state of a random or
  // all-ones start in the cycles before the first reset.
  task automatic power_up(input int core_cycles, input int ring_cycles);
    repeat (3) @(posedge ring_clk);
    fork
      both_resets(core_cycles, ring_cycles);
      begin
        wait (rst_n === 1'b0);
        #1.0;
        $asserton(0, dut);
        output_check = 1'b1;
        ring_check = 1'b1;
      end
    join
    idle_ring(2);
  endtask

  task automatic finish_pass();
    idle_core(20);
    if (failed) return;
    $display("%0d outputs checked in %0d blocks", outputs_checked, blocks_seen);
    $display("BENCH PASS");
    $finish;
  endtask

  // slot 0 enters the pin register a few cycles from now
  function automatic longint next_t0();
    return core_cycle + 4;
  endfunction

  task automatic wait_blocks_out(input int blocks);
    wait_core(period_start(blocks - 1) + FIRST_OUTPUT_PHASE + BLOCK + 4);
  endtask

  task automatic check_figures();
    longint interval;
    longint latency;
    longint longest_interval;
    longint longest_latency;
    longint shortest_latency;
    longest_interval = 0;
    longest_latency = 0;
    shortest_latency = 1 << 30;
    for (int b = 0; b < episode_blocks; b++) begin
      if (last_output_cycle[b] < 0 || last_symbol_cycle[b] < 0) fail($sformatf("block %0d was not timed", b));
      latency = last_output_cycle[b] - last_symbol_cycle[b];
      if (latency > longest_latency) longest_latency = latency;
      if (latency < shortest_latency) shortest_latency = latency;
      if (b > 0) begin
        interval = last_output_cycle[b] - last_output_cycle[b - 1];
        if (interval > longest_interval) longest_interval = interval;
      end
    end
    $display("FIGURE block_cycles %0d", longest_interval);
    $display("FIGURE latency_cycles %0d", longest_latency);
    $display("FIGURE latency_spread_cycles %0d", longest_latency - shortest_latency);
  endtask

  // tests

  // sustained stream of the case, one symbol every 7 cycles
  task automatic test_workload();
    power_up(8, 4);
    configure(case_config());
    plan_from_case();
    schedule_constant(case_blocks, case_config());
    start_episode(next_t0(), case_blocks, 1'b1);
    if (vector_blocks != case_blocks) fail("the workload is not checked against all of its vectors");
    for (int b = 0; b < case_blocks; b++) begin
      wait_core(period_start(b) + 860);
      expect_mse(b);
    end
    wait_blocks_out(case_blocks);
    check_figures();
    if (blocks_seen != case_blocks) fail("block count");
    finish_pass();
  endtask

  // base configuration of a run: the case's, or a non-default one
  function automatic period_config_t base_config();
    period_config_t value;
    if (case_loaded) return case_config();
    value = reset_config();
    value.order = 4;
    value.step_ff = 3;
    value.step_fb = 5;
    value.cursor = 2;
    return value;
  endfunction

  // the case's symbols, continued with random ones where a run needs more blocks than the case has
  function automatic void plan_base(input int blocks);
    int slots;
    slots = BLOCK * blocks + BLOCK;
    plan_random(slots, base_config().order, 40);
    if (case_loaded) begin
      for (int n = 0; n < slots && n < BLOCK * case_blocks + BLOCK; n++) begin
        plan_present[n] = case_symbols[n][24];
        plan_value[n] = case_symbols[n][23:0];
      end
    end
  endfunction

  function automatic int base_blocks(input int limit);
    if (case_loaded && case_blocks < limit) return case_blocks;
    return limit;
  endfunction

  function automatic logic [7:0] reset_register_value(input int address);
    case (address)
      0: return ID_VALUE;
      2: return 8'(RESET_ORDER);
      3: return 8'(RESET_STEP_FF);
      4: return 8'(RESET_STEP_FB);
      5: return 8'(RESET_CURSOR);
      default: return 8'h00;
    endcase
  endfunction

  // register map, forwarding and MSE readout
  task automatic test_ring();
    int frame;
    int frames[$];
    logic [7:0] data;
    bit forwarded;
    int value;
    int old_value;
    int new_value;
    logic [7:0] held;
    int saw_old;
    int saw_new;
    period_config_t settings;
    power_up(6, 3);

    // reset values
    for (int address = 0; address < 128; address++) begin
      expect_register(7'(address), reset_register_value(address), "reset value");
    end

    // frames for other nodes pass with the hop decremented and do nothing here
    ring_send(8'd1, {1'b1, ADDRESS_ORDER}, 8'h01, FRAME_MUST_FORWARD, frame);
    ring_send(8'd2, {1'b1, ADDRESS_CURSOR}, 8'h11, FRAME_MUST_FORWARD, frame);
    ring_send(8'h80, {1'b1, ADDRESS_CONTROL}, 8'h07, FRAME_MUST_FORWARD, frame);
    ring_send(8'hff, {1'b0, ADDRESS_ID}, 8'h3c, FRAME_MUST_FORWARD, frame);
    ring_send(8'h7f, {1'b1, ADDRESS_STEP_FF}, 8'h0a, FRAME_MUST_FORWARD, frame);
    ring_result(frame, data, forwarded);
    for (int address = 0; address < 16; address++) begin
      expect_register(7'(address), reset_register_value(address), "after frames for other nodes");
    end

    // back-to-back reads with one idle cycle between frames
    for (int n = 0; n < 9; n++) begin
      ring_send(8'd0, {1'b0, 7'(n)}, 8'($urandom), FRAME_MUST_FORWARD, frame);
      frames.push_back(frame);
    end
    for (int n = 0; n < 9; n++) begin
      ring_result(frames[n], data, forwarded);
      if (data !== reset_register_value(n)) fail($sformatf("back-to-back read of %0d gives %h", n, data));
    end

    // field widths
    register_write(ADDRESS_ORDER, 8'hff);
    expect_register(ADDRESS_ORDER, 8'h07, "ORDER width");
    register_write(ADDRESS_ORDER, 8'h00);
    expect_register(ADDRESS_ORDER, 8'h00, "ORDER zero");
    register_write(ADDRESS_STEP_FF, 8'hff);
    expect_register(ADDRESS_STEP_FF, 8'h0f, "STEP_FF width");
    register_write(ADDRESS_STEP_FB, 8'ha5);
    expect_register(ADDRESS_STEP_FB, 8'h05, "STEP_FB width");
    register_write(ADDRESS_CURSOR, 8'hff);
    expect_register(ADDRESS_CURSOR, 8'h1f, "CURSOR width");
    register_write(ADDRESS_CONTROL, 8'h01);
    expect_register(ADDRESS_CONTROL, 8'h01, "freeze");
    register_write(ADDRESS_CONTROL, 8'h00);
    expect_register(ADDRESS_CONTROL, 8'h00, "freeze cleared");
    poll_status(8'h0c, 8'h0c, 40, "configuration valid");

    // a write is in force for a read that follows it after the minimum gap
    ring_send(8'd0, {1'b1, ADDRESS_CURSOR}, 8'h0b, FRAME_MUST_FORWARD, frame);
    ring_send(8'd0, {1'b0, ADDRESS_CURSOR}, 8'($urandom), FRAME_MUST_FORWARD, frame);
    ring_result(frame, data, forwarded);
    if (data !== 8'h0b) fail("read right after a write");

    // bursts of other than three bytes are abandoned at the next idle cycle
    ring_burst('{8'h00, 8'h85});
    expect_register(ADDRESS_CURSOR, 8'h0b, "after a burst of two bytes");
    ring_burst('{8'h01, 8'h00, 8'h00, 8'h00, 8'h85});
    expect_register(ADDRESS_CURSOR, 8'h0b, "after a burst of five bytes");
    ring_burst('{8'h00});
    expect_register(ADDRESS_CURSOR, 8'h0b, "after a burst of one byte");
    ring_burst('{8'h02, 8'h81, 8'h01, 8'h00});
    ring_burst('{8'h85, 8'h00});
    expect_register(ADDRESS_CURSOR, 8'h0b, "after a burst of four bytes");
    expect_register(ADDRESS_CONTROL, 8'h00, "after a burst of four bytes");
    register_write(ADDRESS_CURSOR, 8'h00);

    // read-only and unused addresses ignore writes
    register_write(ADDRESS_ID, 8'h00);
    register_write(ADDRESS_STATUS, 8'h00);
    register_write(ADDRESS_MSE_LOW, 8'h5a);
    register_write(ADDRESS_MSE_HIGH, 8'ha5);
    register_write(7'h09, 8'hff);
    register_write(7'h7f, 8'hff);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_STATUS, 8'h0c, "STATUS after a write");
    expect_register(ADDRESS_MSE_LOW, 8'h00, "MSE_LOW after a write");
    expect_register(ADDRESS_MSE_HIGH, 8'h00, "MSE_HIGH after a write");
    expect_register(7'h09, 8'h00, "unused address after a write");
    expect_register(7'h7f, 8'h00, "unused address after a write");

    // clear_status is an event that reads 1 until the core has done it
    register_write(ADDRESS_CONTROL, 8'h04);
    poll_control_idle(40, "clear_status");

    // alternating quiet and loud blocks, so that both MSE bytes change at every snapshot
    settings = reset_config();
    settings.order = 1;
    settings.freeze = 1'b1;
    configure(settings);
    plan_new(BLOCK * 26 + BLOCK);
    for (int n = 0; n < plan_slots; n++) begin
      if ((n / BLOCK) % 2 == 0) begin
        plan_value[n] = {($urandom & 1) ? 12'd1024 : -12'd1024, ($urandom & 1) ? 12'd1024 : -12'd1024};
      end else begin
        plan_value[n] = {12'(random_range(-40, 40)), 12'(random_range(-40, 40))};
      end
    end
    schedule_constant(26, settings);
    start_episode(next_t0(), 26, 1'b0);
    saw_old = 0;
    saw_new = 0;
    for (int b = 1; b < 25; b++) begin
      old_value = expected_mse[b - 1];
      new_value = expected_mse[b];
      if (old_value[7:0] == new_value[7:0] || old_value[15:8] == new_value[15:8]) fail("MSE test blocks too alike");

      // MSE_LOW read swept across the arrival of the snapshot
      wait_core(period_start(b) + LAST_OUTPUT_PHASE - 35 + 9 * b);
      read_mse(value);
      if (value == old_value) saw_old++;
      else if (value == new_value) saw_new++;
      else fail($sformatf("torn MSE %h between snapshots %h and %h", value, old_value, new_value));
      held = 8'(value >> 8);

      // MSE_HIGH keeps the byte held at the last MSE_LOW read
      wait_core(period_start(b) + 860);
      expect_register(ADDRESS_MSE_HIGH, held, "held MSE_HIGH");
      expect_mse(b);
    end
    if (saw_old == 0 || saw_new == 0) fail("the MSE sweep did not straddle a snapshot");
    finish_pass();
  endtask

  // late, early, missing and doubled strobes; with the missing case, its vectors hold for the case's blocks
  task automatic test_strobes();
    int blocks;
    logic [7:0] control;
    period_config_t settings;
    blocks = 7;
    settings = base_config();
    power_up(8, 4);
    configure(settings);
    plan_base(blocks);
    if (!case_loaded) begin
      plan_present[5] = 1'b0;
      plan_present[127] = 1'b0;
      plan_present[200] = 1'b0;
      plan_present[383] = 1'b0;
      plan_present[600] = 1'b0;
    end
    for (int n = 1; n < plan_slots; n++) plan_offset[n] = random_range(-3, 3);

    // window edges at slot 99 of a block (window index 227), which the receive buffer writes in the cycle before pass
    // A reads it, and at the last slot of a block
    for (int b = 0; b < blocks; b++) plan_offset[BLOCK * b + 99] = (b % 2) ? -3 : 3;
    plan_offset[BLOCK * 2 - 1] = 3;
    plan_offset[BLOCK * 3 - 1] = -3;
    plan_offset[BLOCK * 4 - 1] = 3;
    plan_offset[BLOCK * 5 - 1] = 3;
    plan_offset[BLOCK * 2] = -3;
    plan_offset[BLOCK * 4] = 3;

    // a second strobe in a window is ignored; the first of two different values wins
    plan_offset[140] = -3;
    plan_extra_offset[140] = 3;
    plan_extra_value[140] = 24'h7ff800;
    plan_offset[300] = 1;
    plan_extra_offset[300] = -2;
    plan_extra_value[300] = plan_value[300];
    plan_offset[BLOCK * 6 + 10] = 3;
    plan_extra_offset[BLOCK * 6 + 10] = -3;
    plan_extra_value[BLOCK * 6 + 10] = 24'h123456;
    plan_offset[BLOCK * 6 + 11] = -3;
    plan_extra_offset[BLOCK * 6 + 11] = -1;
    plan_extra_value[BLOCK * 6 + 11] = 24'h800801;
    plan_present[BLOCK * 6 + 40] = 1'b0;
    plan_present[BLOCK * 7 - 1] = 1'b0;

    schedule_constant(blocks, settings);
    start_episode(next_t0(), blocks, case_loaded);

    // the flags are sticky until clear_status
    control = control_value(settings) | 8'h04;
    wait_core(episode_t0 + 7 * 48);
    expect_register(ADDRESS_STATUS, 8'h0d, "STATUS after a missing strobe");
    register_write(ADDRESS_CONTROL, control);
    poll_control_idle(40, "clear_status");
    expect_register(ADDRESS_STATUS, 8'h0c, "STATUS after clear_status");
    wait_core(episode_t0 + 7 * 115);
    expect_register(ADDRESS_STATUS, 8'h0c, "STATUS before the next event");
    wait_core(episode_t0 + 7 * 190);
    expect_register(ADDRESS_STATUS, 8'h0f, "STATUS after a missing strobe and a collision");
    wait_core(episode_t0 + 7 * 210);
    register_write(ADDRESS_CONTROL, control);
    poll_control_idle(40, "clear_status");
    expect_register(ADDRESS_STATUS, 8'h0c, "STATUS after the second clear_status");
    wait_core(episode_t0 + 7 * 290);
    expect_register(ADDRESS_STATUS, 8'h0c, "STATUS before a collision");
    wait_core(episode_t0 + 7 * 330);
    expect_register(ADDRESS_STATUS, 8'h0e, "STATUS after a collision");
    wait_core(episode_t0 + 7 * 370);
    expect_register(ADDRESS_STATUS, 8'h0e, "symbol_collision is sticky");
    wait_core(episode_t0 + 7 * 400);
    expect_register(ADDRESS_STATUS, 8'h0f, "STATUS after both events");

    wait_blocks_out(blocks);
    finish_pass();
  endtask

  // 1024-QAM at full scale, with saturating symbols after the case's blocks
  task automatic test_qam1024();
    int blocks;
    int first;
    period_config_t settings;
    settings = base_config();
    settings.order = 5;
    blocks = (case_loaded ? case_blocks : 0) + 4;
    first = blocks - 4;
    power_up(8, 4);
    configure(settings);
    plan_base(blocks);
    for (int n = BLOCK * first; n < plan_slots; n++) begin
      plan_value[n] = {constellation_value(5, random_below(32)), constellation_value(5, random_below(32))};
    end

    // corner points, out-of-grid extremes and a constant block that saturates the first stages
    for (int n = BLOCK * (first + 1); n < BLOCK * (first + 2); n++) begin
      plan_value[n] = {(n % 2) ? 12'h7ff : 12'h800, (n % 3) ? 12'h800 : 12'h7ff};
    end
    for (int n = BLOCK * (first + 2); n < BLOCK * (first + 3); n++) plan_value[n] = {12'h7ff, 12'h7ff};
    for (int n = BLOCK * (first + 3); n < BLOCK * (first + 3) + 64; n++) plan_value[n] = {12'h800, 12'h800};
    for (int n = BLOCK * (first + 3) + 64; n < BLOCK * (first + 4); n++) plan_value[n] = {12'h821, 12'h7df};
    schedule_constant(blocks, settings);
    start_episode(next_t0(), blocks, case_loaded && case_order == 5);
    for (int b = 0; b < blocks; b++) begin
      wait_core(period_start(b) + 860);
      expect_mse(b);
    end
    wait_blocks_out(blocks);
    finish_pass();
  endtask

  // configuration written in the middle of a block applies from the next period
  task automatic test_config();
    int blocks;
    int differences;
    logic [7:0] control;
    period_config_t settings;
    period_config_t value;
    blocks = 13;
    settings = base_config();
    power_up(8, 4);
    configure(settings);
    plan_base(blocks);

    // a tap reset before the first symbol is taken by the initialisation of period -1
    register_write(ADDRESS_CONTROL, 8'h02);
    expect_register(ADDRESS_CONTROL, 8'h02, "tap_reset pending while idle");

    // the schedule that the writes below must give
    schedule_constant(blocks, settings);
    for (int p = 2; p <= blocks; p++) schedule[p + 1].order = 3;
    for (int p = 3; p <= blocks; p++) schedule[p + 1].order = 0;
    for (int p = 4; p <= blocks; p++) begin
      schedule[p + 1].order = 7;
      schedule[p + 1].step_ff = 2;
      schedule[p + 1].step_fb = 9;
    end
    for (int p = 5; p <= blocks; p++) begin
      schedule[p + 1].order = settings.order;
      schedule[p + 1].freeze = 1'b1;
    end
    schedule[5 + 1].tap_reset = 1'b1;
    for (int p = 7; p <= blocks; p++) begin
      schedule[p + 1].freeze = 1'b0;
      schedule[p + 1].step_ff = settings.step_ff;
      schedule[p + 1].step_fb = settings.step_fb;
    end
    for (int p = 8; p <= blocks; p++) schedule[p + 1].cursor = (settings.cursor + 5) % 32;
    schedule[9 + 1].tap_reset = 1'b1;
    schedule[11 + 1].order = 2;
    for (int p = 12; p <= blocks; p++) schedule[p + 1].cursor = settings.cursor;
    start_episode(next_t0(), blocks, 1'b0);

    // blocks 10 and 11 use the taps of period 9's initialisation, which the reference checks; had the stream of
    // period 10 added block 9's update, formed with the discarded taps, block 11's outputs would differ
    differences = unheld_differences(11);
    if (differences == 0) fail("an update after the tap reset of period 9 would not change block 11's outputs");
    $display("tap reset in period 9: blocks 10 and 11 on the initial taps, %0d outputs of block 11 would differ %s",
             differences, "without the hold");
    wait_core(period_start(0));
    poll_control_idle(40, "tap_reset before the first symbol");

    wait_core(period_start(1) + 450);
    register_write(ADDRESS_ORDER, 8'd3);
    wait_core(period_start(2) + 450);
    register_write(ADDRESS_ORDER, 8'd0);
    wait_core(period_start(3) + 450);
    register_write(ADDRESS_ORDER, 8'd7);
    register_write(ADDRESS_STEP_FF, 8'd2);
    register_write(ADDRESS_STEP_FB, 8'd9);
    wait_core(period_start(4) + 450);
    register_write(ADDRESS_ORDER, 8'(settings.order));
    register_write(ADDRESS_CONTROL, 8'h01);

    // a tap reset while frozen writes the initial taps, which the frozen blocks then keep
    wait_core(period_start(5) + 100);
    register_write(ADDRESS_CONTROL, 8'h03);
    register_write(ADDRESS_CONTROL, 8'h01);
    expect_register(ADDRESS_CONTROL, 8'h03, "tap_reset pending while frozen");
    wait_core(period_start(6));
    poll_control_idle(40, "tap_reset done while frozen");
    wait_core(period_start(6) + 450);
    register_write(ADDRESS_CONTROL, 8'h00);
    register_write(ADDRESS_STEP_FF, 8'(settings.step_ff));
    register_write(ADDRESS_STEP_FB, 8'(settings.step_fb));
    wait_core(period_start(7) + 450);
    register_write(ADDRESS_CURSOR, 8'((settings.cursor + 5) % 32));

    // tap-reset pulse: written 1 then 0 at once, still pending until the taps are rewritten
    wait_core(period_start(9) + 100);
    register_write(ADDRESS_CONTROL, 8'h02);
    register_write(ADDRESS_CONTROL, 8'h00);
    expect_register(ADDRESS_CONTROL, 8'h02, "tap_reset pending");

    // a second request while the first is pending merges with it
    register_write(ADDRESS_CONTROL, 8'h02);
    wait_core(period_start(10));
    poll_control_idle(40, "tap_reset done");

    // written just over the crossing delay before a period start, and just after one
    wait_core(period_start(10) + 780);
    register_write(ADDRESS_ORDER, 8'd2);
    wait_core(period_start(11) + 5);
    register_write(ADDRESS_ORDER, 8'(settings.order));
    wait_core(period_start(11) + 450);
    register_write(ADDRESS_CURSOR, 8'(settings.cursor));

    wait_blocks_out(blocks);
    finish_pass();
  endtask

  // Writes sampled just over the crossing delay before a period start, each at another alignment to the
  // handshake, since the two clocks drift against each other. The core's change must also be back in STATUS one
  // crossing delay later.
  task automatic test_crossing();
    real crossing_ns = 500.0;
    int blocks;
    int frame;
    int status_frame;
    int order;
    logic [7:0] data;
    bit forwarded;
    realtime lead;
    realtime latest;
    realtime sampled;
    realtime margin;
    realtime shortest;
    realtime longest;
    period_config_t settings;
    // +crossing_ns=100 moves the STATUS read and the writes to a fifth of the crossing delay, and the run must fail
    void'($value$plusargs("crossing_ns=%f", crossing_ns));
    blocks = 16;
    settings = base_config();
    power_up(8, 4);

    // STATUS bit 2 after a write that reaches the core and returns, two crossing delays after its data byte
    idle_ring(60);
    expect_register(ADDRESS_STATUS, 8'h00, "STATUS before the first write");
    ring_send(8'd0, {1'b1, ADDRESS_CURSOR}, 8'(settings.cursor), FRAME_MUST_FORWARD, frame);
    wait_ring(frame_start[frame] + longint'($ceil(2.0 * crossing_ns / RING_PERIOD)));
    ring_send(8'd0, {1'b0, ADDRESS_STATUS}, 8'($urandom), FRAME_MUST_FORWARD, status_frame);
    ring_result(status_frame, data, forwarded);
    if (data !== 8'h0c) fail($sformatf("STATUS reads %h two crossing delays after a write, expected 0c", data));
    configure(settings);

    // a new order for each period from 1 on
    plan_base(blocks);
    schedule_constant(blocks, settings);
    for (int p = 1; p < blocks; p++) begin
      order = (2 * p) % 5 + 1;
      for (int q = p; q <= blocks; q++) schedule[q + 1].order = order;
    end
    start_episode(next_t0(), blocks, case_loaded);
    shortest = 1.0e9;
    longest = 0.0;
    for (int p = 1; p < blocks; p++) begin
      // Two clk cycles are added for the load of the active configuration at phase 0, and an offset of up to one
      // ring period moves each write against the handshake. A frame driven from the next falling ring edge has its
      // data byte sampled 3.5 ring periods later.
      lead = crossing_ns + 2.0 * clk_period + real'((17 * p) % 40);
      wait_core(period_start(p) - 130);
      @(negedge ring_clk);
      latest = cycle_time(period_start(p)) - lead;
      while ($realtime + 4.5 * RING_PERIOD <= latest) @(negedge ring_clk);
      sampled = $realtime + 3.5 * RING_PERIOD;
      if (sampled > latest) fail("the write comes later than the crossing delay before its period");
      margin = cycle_time(period_start(p)) - sampled;
      if (margin < shortest) shortest = margin;
      if (margin > longest) longest = margin;
      register_write(ADDRESS_ORDER, 8'(schedule[p + 1].order));
    end
    $display("order writes sampled %0.1f to %0.1f ns before their period", shortest, longest);
    wait_blocks_out(blocks);
    finish_pass();
  endtask

  // core reset alone in mid-traffic, with a strobe in the first cycle after it
  task automatic test_reset_core();
    int blocks;
    period_config_t settings;
    blocks = base_blocks(5);
    settings = base_config();
    power_up(8, 4);
    configure(settings);
    plan_base(blocks);
    schedule_constant(blocks, settings);
    start_episode(next_t0(), blocks, case_loaded);

    // in the middle of block 1's outputs; the ring keeps working
    wait_core(period_start(1) + 560);
    arm_restart(blocks, case_loaded);
    core_reset_assert();
    schedule_filler(core_cycle + 3, 40);
    expect_register(ADDRESS_ID, ID_VALUE, "ID during a core reset");
    expect_config_registers(settings, "configuration during a core reset");
    core_reset_release();

    // the reset cut block 1's error sum, and every snapshot after it is exact
    expect_episode_mse(blocks);

    // during the last block's update, at a short length, with strobes at the first three edges after the release;
    // the status reads 0 after it, with no collision from the ignored strobes
    wait_core(period_start(blocks) + 400);
    arm_restart(blocks, case_loaded, 1'b1);
    core_reset(5);
    idle_ring(16);
    expect_register(ADDRESS_MSE_LOW, 8'h00, "MSE_LOW after a core reset");
    expect_register(ADDRESS_MSE_HIGH, 8'h00, "MSE_HIGH after a core reset");
    poll_status(8'h0f, 8'h0c, 40, "STATUS after a core reset");
    expect_config_registers(settings, "configuration after a core reset");

    // before period 0, while the first window is read
    if (core_cycle >= period_start(-1) + 500) fail("the reset before period 0 comes after the first window's read");
    wait_core(period_start(-1) + 500);
    arm_restart(blocks, case_loaded);
    core_reset(3);
    expect_episode_mse(blocks);
    finish_pass();
  endtask

  // ring reset alone in mid-traffic: the core keeps its configuration and the ring reloads it
  task automatic test_reset_ring();
    int blocks;
    int frame;
    int follow;
    int last;
    logic [7:0] data;
    bit forwarded;
    period_config_t settings;
    blocks = 14;
    settings = base_config();
    power_up(8, 4);
    configure(settings);
    plan_base(blocks);
    schedule_constant(blocks, settings);
    start_episode(next_t0(), blocks, case_loaded);

    // a write in the first cycle after the reset is dropped, the next frame is taken
    wait_core(period_start(0) + 200);
    ring_reset_assert();
    repeat (5) @(posedge ring_clk);
    ring_reset_release();
    ring_send(8'd0, {1'b1, ADDRESS_CURSOR}, 8'h1b, FRAME_MUST_DROP, frame);
    ring_send(8'd0, {1'b0, ADDRESS_ID}, 8'h00, FRAME_MUST_FORWARD, follow);
    ring_result(follow, data, forwarded);
    if (data !== ID_VALUE) fail("first read after a ring reset");
    poll_status(8'h08, 8'h08, 40, "reload after a ring reset");
    expect_config_registers(settings, "reload after a ring reset");
    expect_register(ADDRESS_MSE_HIGH, 8'h00, "MSE_HIGH with no MSE_LOW read since the ring reset");

    // released while byte 0, 1 or 2 of a write is on the ring, and in the idle cycle after it
    for (int position = 0; position < 4; position++) begin
      ring_reset_assert();
      idle_ring(3);
      fork
        begin
          ring_send(8'd0, {1'b1, ADDRESS_CURSOR}, 8'(position + 20), FRAME_MUST_DROP, frame);
          ring_send(8'd0, {1'b0, ADDRESS_ID}, 8'h00, position < 2 ? FRAME_MUST_FORWARD : FRAME_MUST_DROP, follow);
          ring_send(8'd0, {1'b0, ADDRESS_ID}, 8'h00, FRAME_MUST_FORWARD, last);
        end
        begin
          repeat (position) @(posedge ring_clk);
          ring_reset_release();
        end
      join
      ring_result(follow, data, forwarded);
      if (forwarded && data !== ID_VALUE) fail("read after a ring reset gives a wrong value");
      ring_result(last, data, forwarded);
      if (data !== ID_VALUE) fail("read after a ring reset gives a wrong value");
      poll_status(8'h08, 8'h08, 40, "reload after a ring reset");
      expect_config_registers(settings, $sformatf("reload after a ring reset released at byte %0d", position));
    end

    // minimum length, at every ring cycle of a status transfer
    for (int offset = 0; offset < 12; offset++) begin
      idle_ring(offset);
      ring_reset(3);
      poll_status(8'h08, 8'h08, 40, "reload after a minimum ring reset");
      expect_config_registers(settings, "reload after a minimum ring reset");
    end
    expect_latest_mse();

    wait_blocks_out(blocks);
    finish_pass();
  endtask

  // Event requests that a ring reset discards, and the forwarded byte at the assertion of ring_rst_n
  task automatic test_ring_events();
    int blocks;
    int frame;
    int cursor;
    period_config_t settings;
    blocks = 12;
    settings = base_config();
    cursor = (settings.cursor + 3) % 32;
    power_up(8, 4);
    configure(settings);
    plan_base(blocks);

    // the request of period 4 is never performed; the one of period 8 runs there and the later one in period 9
    schedule_constant(blocks, settings);
    schedule[8 + 1].tap_reset = 1'b1;
    for (int p = 9; p <= blocks; p++) schedule[p + 1].cursor = cursor;
    schedule[9 + 1].tap_reset = 1'b1;
    start_episode(next_t0(), blocks, 1'b0);

    // ring_rst_n falls 30 ns into the cycle of a forwarded data byte; only ring_out_valid may change before the edge
    wait_core(period_start(1));
    ring_send(8'd1, 8'h82, 8'h02, FRAME_MUST_FORWARD, frame);
    @(posedge ring_clk);
    #30.0;
    if (ring_cycle != frame_start[frame] + RING_FORWARD + 2 || ring_out_valid !== 1'b1 || ring_out_data !== 8'h02) begin
      fail("the forwarded data byte is not on ring_out before the ring reset");
    end
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_abort_frames();
    #1.0;
    if (ring_out_valid !== 1'b0) fail("ring_out_valid stays high after ring_rst_n falls");
    if (ring_out_data !== 8'h02) fail($sformatf("ring_out_data changes from 02 to %h as ring_rst_n falls", ring_out_data));
    #8.0;
    if (ring_out_data !== 8'h02) fail($sformatf("ring_out_data changes from 02 to %h before the next edge", ring_out_data));
    repeat (2) @(posedge ring_clk);
    ring_reset_release();
    idle_ring(2);
    poll_status(8'h08, 8'h08, 40, "reload after a ring reset");
    expect_config_registers(settings, "reload after a ring reset at a forwarded byte");

    // a tap reset written in phase 273 and discarded by a ring reset about 1 us later
    wait_core(period_start(4) + 273);
    register_write(ADDRESS_CONTROL, 8'h02);
    wait_core(period_start(4) + 410);
    ring_reset(3);
    poll_status(8'h08, 8'h08, 40, "reload after a ring reset");
    expect_register(ADDRESS_CONTROL, 8'h00, "tap_reset discarded by a ring reset");

    // A tap reset taken in phase 246, a ring reset in phase 250, and a new cursor and tap reset after the reload
    // window. The new request reaches the core while the first stream still writes.
    wait_core(period_start(8));
    register_write(ADDRESS_CONTROL, 8'h02);
    wait_core(period_start(8) + 250);
    ring_reset(3);
    idle_ring(13);
    register_write(ADDRESS_CURSOR, 8'(cursor));
    register_write(ADDRESS_CONTROL, 8'h02);
    if (core_cycle > period_start(8) + 555 - 70) fail("the second tap_reset was written too late to meet the first stream");
    wait_core(period_start(9) + 100);
    expect_register(ADDRESS_CONTROL, 8'h02, "tap_reset written during a stream that began before a ring reset");
    wait_core(period_start(10));
    poll_control_idle(40, "tap_reset written after a ring reset");

    wait_blocks_out(blocks);
    finish_pass();
  endtask

  function automatic period_config_t random_config();
    period_config_t value;
    value = reset_config();
    value.order = random_range(1, 5);
    value.step_ff = random_range(2, 8);
    value.step_fb = random_range(2, 9);
    value.cursor = random_range(0, 31);
    return value;
  endfunction

  // minimum-length resets, alone and together, at random points
  task automatic test_reset_min();
    period_config_t settings;
    period_config_t next_settings;
    period_config_t last_settings;
    int frame;
    int follow;
    logic [7:0] data;
    bit forwarded;
    int blocks;

    // block 3 is the first whose apply uses an update, so each episode runs four blocks
    blocks = 4;

    // both at their minimum from power-up
    power_up(3, 3);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after minimum resets");
    expect_config_registers(reset_config(), "reset values after minimum resets");
    settings = random_config();
    configure(settings);

    // random symbols with jitter and a few missing strobes; the case's configuration from period 3
    next_settings = base_config();
    plan_random(BLOCK * 5 + BLOCK, settings.order, 60);
    for (int n = BLOCK; n < plan_slots; n++) begin
      plan_offset[n] = random_range(-3, 3);
      if (random_below(200) == 0) plan_present[n] = 1'b0;
    end
    schedule_constant(5, settings);
    for (int p = 3; p <= 5; p++) schedule[p + 1] = next_settings;
    start_episode(next_t0(), 5, 1'b0);

    // ring alone
    wait_core(period_start(random_range(0, 1)) + random_below(PERIOD));
    ring_reset(3);
    poll_status(8'h08, 8'h08, 40, "reload after a minimum ring reset");
    expect_config_registers(settings, "reload after a minimum ring reset");
    wait_core(period_start(2) + 450);
    write_config(next_settings);

    // core alone
    wait_core(period_start(3) + random_below(PERIOD));
    plan_base(blocks);
    schedule_constant(blocks, next_settings);
    last_settings = random_config();
    last_settings.freeze = 1'b1;
    for (int p = 1; p <= blocks; p++) schedule[p + 1] = last_settings;
    arm_restart(blocks, case_loaded, 1'b1);
    core_reset(3);

    // a frozen configuration from period 1, which both resets must clear on each side
    wait_core(period_start(0) + 450);
    write_config(last_settings);
    wait_core(period_start(0) + 860);
    expect_mse(0);
    wait_core(period_start(1) + random_below(PERIOD));

    // both together: the core runs on its reset values, and the ring's first frame is dropped
    plan_random(BLOCK * blocks + BLOCK, RESET_ORDER, 30);
    schedule_constant(blocks, reset_config());
    arm_restart(blocks, 1'b0);
    both_resets(3, 3);
    ring_send(8'd0, {1'b1, ADDRESS_ORDER}, 8'h02, FRAME_MUST_DROP, frame);
    ring_send(8'd0, {1'b0, ADDRESS_ORDER}, 8'h00, FRAME_MUST_FORWARD, follow);
    ring_result(follow, data, forwarded);
    if (data !== 8'(RESET_ORDER)) fail("ORDER after both resets");
    expect_register(ADDRESS_STATUS, 8'h00, "STATUS after both resets");
    idle_ring(60);
    expect_register(ADDRESS_STATUS, 8'h00, "STATUS well after both resets");
    expect_config_registers(reset_config(), "no reload after both resets");
    expect_episode_mse(blocks);
    finish_pass();
  endtask

  // resets at every cycle of a transfer between the clocks, with the core idle
  task automatic test_reset_sweep();
    period_config_t settings;
    int blocks;
    power_up(6, 3);

    // core alone, swept in clk cycles after a configuration write
    for (int offset = 0; offset < 48; offset++) begin
      both_resets(4, 3);
      idle_ring(2);
      register_write(ADDRESS_CURSOR, 8'(offset % 32));
      idle_core(offset);
      core_reset(3);
      poll_status(8'h0c, 8'h0c, 40, "configuration after a core reset");
      idle_ring(30);
      ring_reset(3);
      poll_status(8'h08, 8'h08, 40, "reload after a ring reset");
      expect_register(ADDRESS_CURSOR, 8'(offset % 32), $sformatf("core reset %0d cycles after a write", offset));
      expect_register(ADDRESS_ORDER, 8'(RESET_ORDER), "ORDER after the sweep step");
    end

    // ring alone, swept in ring cycles after the core took a configuration
    for (int offset = 0; offset < 12; offset++) begin
      both_resets(4, 3);
      idle_ring(2);
      register_write(ADDRESS_CURSOR, 8'(offset + 1));
      poll_status(8'h04, 8'h04, 40, "configuration crossing");
      idle_ring(offset);
      ring_reset(3);
      poll_status(8'h08, 8'h08, 40, "reload after a ring reset");
      expect_register(ADDRESS_CURSOR, 8'(offset + 1), $sformatf("ring reset %0d cycles after a transfer", offset));
      register_write(ADDRESS_CURSOR, 8'(30 - offset));
      idle_ring(40);
      ring_reset(4);
      poll_status(8'h08, 8'h08, 40, "reload after a ring reset");
      expect_register(ADDRESS_CURSOR, 8'(30 - offset), "configuration written after a ring reset");
    end

    // together, swept in clk cycles after a write
    for (int offset = 0; offset < 12; offset++) begin
      both_resets(4, 3);
      idle_ring(2);
      register_write(ADDRESS_CURSOR, 8'h11);
      idle_core(3 * offset);
      both_resets(3, 3);
      idle_ring(2);
      expect_register(ADDRESS_STATUS, 8'h00, "STATUS after both resets");
      expect_config_registers(reset_config(), "reset values after both resets");
      idle_ring(20);
      expect_register(ADDRESS_STATUS, 8'h00, "STATUS well after both resets");
    end

    // full function afterwards, up to block 3, the first with an updated tap
    blocks = base_blocks(4);
    settings = base_config();
    both_resets(3, 3);
    idle_ring(2);
    configure(settings);
    plan_base(blocks);
    schedule_constant(blocks, settings);
    start_episode(next_t0(), blocks, case_loaded);
    wait_blocks_out(blocks);
    finish_pass();
  endtask

  // the bench reference against the case vectors alone
  task automatic test_reference();
    plan_from_case();
    schedule_constant(case_blocks, case_config());
    schedule_plan(1000);
    compute_episode(1000, case_blocks, 1'b1);
    $display("reference agrees with the vectors over %0d blocks", case_blocks);
    finish_pass();
  endtask

  task automatic main();
    $assertoff(0, dut);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("failures=%d", failures_allowed));
    trace_ring = $test$plusargs("trace_ring");
    random_state = seed;
    if (case_name != "") load_case(case_name);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    start_watchdog();
    case (test_name)
      "workload": test_workload();
      "reference": test_reference();
      "ring": test_ring();
      "strobes": test_strobes();
      "qam1024": test_qam1024();
      "config": test_config();
      "crossing": test_crossing();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "ring_events": test_ring_events();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial main();

endmodule
