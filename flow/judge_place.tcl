# libraries
set out $::env(JUDGE_OUT)
file mkdir $out
file delete $out/timing.rpt
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [split $::env([string toupper $corner]_LIB_FILES)] {
    if {$lib ne ""} {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(JUDGE_DB)
read_sdc $::env(JUDGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing
report_worst_slack -max -digits 3 >> $out/timing.rpt
report_tns -max -digits 3 >> $out/timing.rpt
report_worst_slack -min -digits 3 >> $out/timing.rpt
report_tns -min -digits 3 >> $out/timing.rpt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min_max -format slack_only -digits 3 >> $out/timing.rpt
}
report_checks -scenes slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $out/setup_paths.rpt
set listing [open $out/setup_endpoints.rpt w]
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 400 -endpoint_path_count 1] {
  puts $listing "[format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]]\
    [get_full_name [get_property $path endpoint]]"
}
close $listing
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 3 > $out/hold_paths.rpt
report_clock_min_period > $out/clock_period.rpt
report_clock_skew -digits 3 > $out/clock_skew.rpt
report_clock_latency -digits 3 > $out/clock_latency.rpt

# congestion: a global route on the placed cells
set_global_routing_layer_adjustment Metal1-Metal5 0.3
set_routing_layers -signal Metal1-Metal5
catch {global_route -allow_congestion -skip_large_fanout_nets 100 -congestion_report_file $out/congestion.rpt -verbose} result
puts $result

# pictures: the placement and the RUDY map
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Instances/StdCells/Sequential" visible true
save_image -area $area -width 1400 $out/placement.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $area -width 1400 $out/routing_congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY rebuild
save_image -area $area -width 1400 $out/rudy.png
