# Written by scripts/retimed_registers.py from the rtl check's list of unproved points.
[[retimed]]
registers = [
    "b_enable",
    "c_enable",
    "decision_im[12]",
    "decision_im[13]",
    "decision_im[6]",
    "decision_re[12]",
    "decision_re[13]",
    "delay128_a_data[13]",
    "delay128_a_data[14]",
    "delay128_a_data[30]",
    "delay128_a_data[31]",
    "delay128_a_enable",
    "delay64_a_data[13]",
    "delay64_a_data[14]",
    "delay64_a_data[30]",
    "delay64_a_data[31]",
    "fb_taps_a_address[0]",
    "fb_taps_a_address[1]",
    "fb_taps_a_address[2]",
    "fb_taps_a_address[3]",
    "fb_taps_a_address[4]",
    "fb_taps_a_address[5]",
    "fb_taps_a_address[6]",
    "fb_taps_a_address[7]",
    "fb_taps_a_enable",
    "fb_taps_b_address[0]",
    "fb_taps_b_address[1]",
    "fb_taps_b_address[2]",
    "fb_taps_b_address[3]",
    "fb_taps_b_address[4]",
    "fb_taps_b_address[5]",
    "fb_taps_b_address[6]",
    "fb_taps_b_address[7]",
    "fb_taps_b_enable",
    "init_taps",
    "reorder_read_address[7]",
    "reorder_write_address[7]",
    "reorder_write_data[13]",
    "reorder_write_data[14]",
    "reorder_write_data[29]",
    "reorder_write_data[30]",
    "reorder_write_data[45]",
    "reorder_write_data[46]",
    "reorder_write_data[61]",
    "reorder_write_data[63]",
    "rx_spectrum0_data[13]",
    "rx_spectrum0_data[14]",
    "rx_spectrum0_data[30]",
    "rx_spectrum0_data[31]",
    "rx_spectrum1_data[0]",
    "rx_spectrum1_data[10]",
    "rx_spectrum1_data[11]",
    "rx_spectrum1_data[12]",
    "rx_spectrum1_data[13]",
    "rx_spectrum1_data[14]",
    "rx_spectrum1_data[15]",
    "rx_spectrum1_data[16]",
    "rx_spectrum1_data[17]",
    "rx_spectrum1_data[18]",
    "rx_spectrum1_data[19]",
    "rx_spectrum1_data[1]",
    "rx_spectrum1_data[20]",
    "rx_spectrum1_data[21]",
    "rx_spectrum1_data[22]",
    "rx_spectrum1_data[23]",
    "rx_spectrum1_data[24]",
    "rx_spectrum1_data[25]",
    "rx_spectrum1_data[26]",
    "rx_spectrum1_data[27]",
    "rx_spectrum1_data[28]",
    "rx_spectrum1_data[29]",
    "rx_spectrum1_data[2]",
    "rx_spectrum1_data[30]",
    "rx_spectrum1_data[31]",
    "rx_spectrum1_data[3]",
    "rx_spectrum1_data[4]",
    "rx_spectrum1_data[5]",
    "rx_spectrum1_data[6]",
    "rx_spectrum1_data[7]",
    "rx_spectrum1_data[8]",
    "rx_spectrum1_data[9]",
    "u_engine.g_stage[1].u_stage.out_pass[0]",
    "u_engine.g_stage[1].u_stage.out_pass[1]",
    "u_engine.g_stage[1].u_stage.run_pass[0]",
    "u_engine.g_stage[1].u_stage.run_pass[1]",
    "u_engine.g_stage[2].g_twiddle.u_twiddle.u_multiplier.im_kept[0][0]",
    "u_engine.g_stage[2].g_twiddle.u_twiddle.u_multiplier.re_kept[0][0]",
    "u_engine.g_stage[4].g_twiddle.u_twiddle.u_multiplier.im_kept[0][0]",
    "u_engine.g_stage[4].g_twiddle.u_twiddle.u_multiplier.re_kept[0][0]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[0]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[10]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[12]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[16]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[18]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[19]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[1]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[23]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[5]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[7]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[8]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits[9]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.sine_digits[0]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.sine_digits[10]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.sine_digits[12]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.sine_digits[16]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.sine_digits[1]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.sine_digits[23]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.sine_digits[5]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.sine_digits[8]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.sine_digits[9]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.u_multiplier.im_kept[0][0]",
    "u_engine.g_stage[6].g_twiddle.u_twiddle.u_multiplier.re_kept[0][0]",
    "u_output_stage.decision_i[6]",
    "u_output_stage.error_i[0]",
    "u_output_stage.error_i[1]",
    "u_output_stage.error_i[2]",
    "u_output_stage.error_i[3]",
    "u_output_stage.error_i[4]",
    "u_output_stage.error_i[5]",
    "u_output_stage.error_q[0]",
    "u_output_stage.error_q[1]",
    "u_output_stage.error_q[2]",
    "u_output_stage.error_q[3]",
    "u_output_stage.error_q[4]",
    "u_output_stage.error_q[5]",
    "u_output_stage.error_valid",
    "u_output_stage.feed_decision_i[6]",
    "u_output_stage.feed_decision_q[6]",
    "u_output_stage.magnitude_i[0]",
    "u_output_stage.magnitude_q[0]",
    "u_output_stage.magnitude_valid",
    "u_output_stage.pair_buffer_address[7]",
    "u_output_stage.pair_buffer_data[13]",
    "u_output_stage.pair_buffer_data[14]",
    "u_output_stage.pair_buffer_data[29]",
    "u_output_stage.pair_buffer_data[30]",
    "u_output_stage.pair_buffer_data[45]",
    "u_output_stage.pair_buffer_data[46]",
    "u_output_stage.pair_buffer_data[62]",
    "u_output_stage.pair_buffer_data[63]",
    "u_output_stage.pair_first[13]",
    "u_output_stage.pair_first[14]",
    "u_output_stage.pair_first[30]",
    "u_output_stage.pair_first[31]",
    "u_output_stage.soft_i[11]",
    "u_output_stage.soft_q[11]",
    "u_output_stage.square_i[0]",
    "u_output_stage.square_q[0]",
    "u_output_stage.square_valid",
    "u_tap_unit.spectrum_data[0][13]",
    "u_tap_unit.spectrum_data[0][14]",
    "u_tap_unit.spectrum_data[0][29]",
    "u_tap_unit.spectrum_data[0][30]",
    "u_tap_unit.spectrum_data[0][45]",
    "u_tap_unit.spectrum_data[0][46]",
    "u_tap_unit.spectrum_data[0][62]",
    "u_tap_unit.spectrum_data[0][63]",
    "u_tap_unit.spectrum_data[1][13]",
    "u_tap_unit.spectrum_data[1][14]",
    "u_tap_unit.spectrum_data[1][29]",
    "u_tap_unit.spectrum_data[1][30]",
    "u_tap_unit.spectrum_data[1][45]",
    "u_tap_unit.spectrum_data[1][46]",
    "u_tap_unit.spectrum_data[1][62]",
    "u_tap_unit.spectrum_data[1][63]",
    "u_tap_unit.u_update.fb_old[0][0]",
    "u_tap_unit.u_update.fb_old[0][10]",
    "u_tap_unit.u_update.fb_old[0][11]",
    "u_tap_unit.u_update.fb_old[0][12]",
    "u_tap_unit.u_update.fb_old[0][13]",
    "u_tap_unit.u_update.fb_old[0][14]",
    "u_tap_unit.u_update.fb_old[0][15]",
    "u_tap_unit.u_update.fb_old[0][16]",
    "u_tap_unit.u_update.fb_old[0][17]",
    "u_tap_unit.u_update.fb_old[0][18]",
    "u_tap_unit.u_update.fb_old[0][19]",
    "u_tap_unit.u_update.fb_old[0][1]",
    "u_tap_unit.u_update.fb_old[0][20]",
    "u_tap_unit.u_update.fb_old[0][21]",
    "u_tap_unit.u_update.fb_old[0][22]",
    "u_tap_unit.u_update.fb_old[0][23]",
    "u_tap_unit.u_update.fb_old[0][24]",
    "u_tap_unit.u_update.fb_old[0][25]",
    "u_tap_unit.u_update.fb_old[0][26]",
    "u_tap_unit.u_update.fb_old[0][27]",
    "u_tap_unit.u_update.fb_old[0][28]",
    "u_tap_unit.u_update.fb_old[0][29]",
    "u_tap_unit.u_update.fb_old[0][2]",
    "u_tap_unit.u_update.fb_old[0][30]",
    "u_tap_unit.u_update.fb_old[0][31]",
    "u_tap_unit.u_update.fb_old[0][3]",
    "u_tap_unit.u_update.fb_old[0][4]",
    "u_tap_unit.u_update.fb_old[0][5]",
    "u_tap_unit.u_update.fb_old[0][6]",
    "u_tap_unit.u_update.fb_old[0][7]",
    "u_tap_unit.u_update.fb_old[0][8]",
    "u_tap_unit.u_update.fb_old[0][9]",
    "u_tap_unit.u_update.ff_old[0][0]",
    "u_tap_unit.u_update.ff_old[0][10]",
    "u_tap_unit.u_update.ff_old[0][11]",
    "u_tap_unit.u_update.ff_old[0][12]",
    "u_tap_unit.u_update.ff_old[0][13]",
    "u_tap_unit.u_update.ff_old[0][14]",
    "u_tap_unit.u_update.ff_old[0][15]",
    "u_tap_unit.u_update.ff_old[0][16]",
    "u_tap_unit.u_update.ff_old[0][17]",
    "u_tap_unit.u_update.ff_old[0][18]",
    "u_tap_unit.u_update.ff_old[0][19]",
    "u_tap_unit.u_update.ff_old[0][1]",
    "u_tap_unit.u_update.ff_old[0][20]",
    "u_tap_unit.u_update.ff_old[0][21]",
    "u_tap_unit.u_update.ff_old[0][22]",
    "u_tap_unit.u_update.ff_old[0][23]",
    "u_tap_unit.u_update.ff_old[0][24]",
    "u_tap_unit.u_update.ff_old[0][25]",
    "u_tap_unit.u_update.ff_old[0][26]",
    "u_tap_unit.u_update.ff_old[0][27]",
    "u_tap_unit.u_update.ff_old[0][28]",
    "u_tap_unit.u_update.ff_old[0][29]",
    "u_tap_unit.u_update.ff_old[0][2]",
    "u_tap_unit.u_update.ff_old[0][30]",
    "u_tap_unit.u_update.ff_old[0][31]",
    "u_tap_unit.u_update.ff_old[0][3]",
    "u_tap_unit.u_update.ff_old[0][4]",
    "u_tap_unit.u_update.ff_old[0][5]",
    "u_tap_unit.u_update.ff_old[0][6]",
    "u_tap_unit.u_update.ff_old[0][7]",
    "u_tap_unit.u_update.ff_old[0][8]",
    "u_tap_unit.u_update.ff_old[0][9]",
    "u_tap_unit.u_update.slot_3",
    "u_tap_unit.u_update.slot_4",
    "u_tap_unit.u_update.u_fb_im.high_sum[21]",
    "u_tap_unit.u_update.u_fb_re.high_sum[21]",
    "u_tap_unit.u_update.u_ff_im.high_sum[21]",
    "u_tap_unit.u_update.u_ff_re.high_sum[21]",
    "u_tap_unit.x_buffer_address[7]",
]
reason = "synthesis merges each of these registers with another of the same next state and reset, such as a sign bit with its copy or a valid flag with a stage of another pipeline, and the survivor keeps the other name"
