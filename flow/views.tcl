# Hand-off views of the finished block for one corner. Each corner runs in a session of its own, because with
# several corners loaded write_timing_model gives the fast view the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}

read_db $::env(VIEW_DB)
read_liberty $platform/lib/$cell_lib($corner).lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_corner($corner).lib
}

# constraints, by mode; the timing views are of the functional mode
set ::clock_tree_built 1
set ::env(TWILL_VIEWS) 1
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
if {$corner eq "typ"} {
  write_sdc -no_timestamp $out/twill_fde_$::env(VIEW_MODE).sdc
}
if {$::env(VIEW_MODE) ne "func"} {
  exit
}

# parasitics
# The platform's extraction rules are nominal: like sign-off, each corner's SPEF scales the capacitance by 1.12 at
# the slow corner and 0.88 at the fast, and the timing model is written from that SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/twill_fde_nominal_$corner.spef
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set stream [open $out/twill_fde_nominal_$corner.spef]
set spef [read $stream]
close $stream
file delete $out/twill_fde_nominal_$corner.spef
set stream [open $out/twill_fde_$corner.spef w]
puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale($corner) PF"] $spef]
close $stream
unset spef
read_spef $out/twill_fde_$corner.spef

# timing model; the source latency is the integrator's, so only the tree inside the block counts
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name twill_fde_$corner $out/twill_fde_$corner.lib
report_checks -path_delay max -group_path_count 1 > $out/twill_fde_$corner.timing.rpt
report_checks -path_delay min -group_path_count 1 >> $out/twill_fde_$corner.timing.rpt

# corner-independent views, once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/twill_fde.lef
  write_verilog $out/twill_fde.v
}
