# A scan capture cycle (scan_en 0, test_mode 1) timed at the func clock against func, one corner a session; the
# endpoints whose slack moves go to a table, which a second session (CAPTURE_MODE=shift) times in shift.
#   CAPTURE_CORNER=slow openroad -no_splash -exit scripts/capture_timing.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set corner slow
if {[info exists ::env(CAPTURE_CORNER)]} {
  set corner $::env(CAPTURE_CORNER)
}
set database $root/build/flow/repair.odb
if {[info exists ::env(CHECK_DB)]} {
  set database [file normalize $::env(CHECK_DB)]
}
set spef $root/build/checks/repair_$corner.spef
if {[info exists ::env(CAPTURE_SPEF)]} {
  set spef [file normalize $::env(CAPTURE_SPEF)]
}
set table $root/build/checks/capture_$corner.tsv
if {[info exists ::env(CAPTURE_TABLE)]} {
  set table [file normalize $::env(CAPTURE_TABLE)]
}
set sdc $root/flow/twill_fde.sdc
if {[info exists ::env(CAPTURE_SDC)]} {
  set sdc [file normalize $::env(CAPTURE_SDC)]
}
if {![dict exists {slow 1 fast 1} $corner]} {
  puts "CAPTURE FAIL unknown corner $corner"
  exit 1
}
set mode capture
if {[info exists ::env(CAPTURE_MODE)]} {
  set mode $::env(CAPTURE_MODE)
}
if {![dict exists {capture 1 shift 1} $mode]} {
  puts "CAPTURE FAIL unknown mode $mode"
  exit 1
}
set inputs [list $database $spef $sdc]
if {$mode eq "shift"} {
  lappend inputs $table
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "CAPTURE FAIL no file $file"
    exit 1
  }
}

# libraries of the corner
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$stdcell_lib.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $database
read_spef $spef

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

proc say {text} {
  puts "> $text"
}

# endpoints whose slack moves by more than a picosecond; an endpoint unconstrained in one mode counts as moved
proc differs {a b} {
  if {$a eq "INF" || $b eq "INF" || $a eq "" || $b eq ""} {
    return [expr {$a ne $b}]
  }
  return [expr {abs($a - $b) > 0.001}]
}

# shift: the moved endpoints of the table against shift's constraints, clk at 40 ns; a pin that is an endpoint in
# neither mode has no slack in either
if {$mode eq "shift"} {
  set ::SIGNOFF_MODE shift
  set ::clock_tree_built 1
  read_sdc $sdc
  say "corner $corner, shift mode, database $database, parasitics $spef, constraints $sdc"
  say [format "shift    worst setup %7.3f ns  worst hold %7.3f ns" [worst_slack -max] [worst_slack -min]]
  set shift_slacks [endpoint_slacks]
  set in [open $table]
  gets $in
  set equal 0
  set unequal {}
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name setup_f hold_f setup_c hold_c
    set setup_s ""
    set hold_s ""
    if {[dict exists $shift_slacks $name]} {
      lassign [dict get $shift_slacks $name] setup_s hold_s
    }
    if {[differs $setup_c $setup_s] || [differs $hold_c $hold_s]} {
      lappend unequal [list $name $setup_c $hold_c $setup_s $hold_s]
    } else {
      incr equal
    }
  }
  close $in
  say "$equal endpoints of the table have the same slack in shift as in capture, [llength $unequal] differ"
  say [format "%-60s %9s %9s %9s %9s" endpoint "setup c" "hold c" "setup s" "hold s"]
  foreach row $unequal {
    say [format "%-60s %9s %9s %9s %9s" {*}$row]
  }
  if {[llength $unequal]} {
    puts "CAPTURE FAIL shift does not time [llength $unequal] of the moved endpoints as capture does"
    exit 1
  }
  puts "CAPTURE PASS shift times every moved endpoint as capture does"
  exit 0
}

# func constraints, as sign-off reads them
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc

say "corner $corner, database $database, parasitics $spef, constraints $sdc"
set worst [dict create]
dict set worst func [list [worst_slack -max] [worst_slack -min]]
set func_slacks [endpoint_slacks]

# capture: test_mode high with scan_en low, clk unchanged at the func period
set_case_analysis 1 [get_ports test_mode]
dict set worst capture [list [worst_slack -max] [worst_slack -min]]
set capture_slacks [endpoint_slacks]

foreach mode {func capture} {
  lassign [dict get $worst $mode] setup hold
  say [format "%-8s worst setup %7.3f ns  worst hold %7.3f ns  endpoints %d" $mode $setup $hold \
    [dict size [expr {$mode eq "func" ? $func_slacks : $capture_slacks}]]]
}

# endpoints whose slack moves
set moved {}
foreach pin [lsort -unique [concat [dict keys $func_slacks] [dict keys $capture_slacks]]] {
  set before {"" ""}
  set after {"" ""}
  if {[dict exists $func_slacks $pin]} {
    set before [dict get $func_slacks $pin]
  }
  if {[dict exists $capture_slacks $pin]} {
    set after [dict get $capture_slacks $pin]
  }
  if {[differs [lindex $before 0] [lindex $after 0]] || [differs [lindex $before 1] [lindex $after 1]]} {
    lappend moved [list $pin {*}$before {*}$after]
  }
}
say "[llength $moved] endpoints change slack from func to capture"
set kinds [dict create]
foreach row $moved {
  dict incr kinds [lindex [split [lindex $row 0] /] end]
}
say "by pin: $kinds"
foreach column {1 2 3 4} label {"setup func" "hold func" "setup capture" "hold capture"} {
  set values [lsearch -all -inline -not -regexp [lmap row $moved {lindex $row $column}] {^(INF)?$}]
  set lowest [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
  say [format "moved endpoints, worst %-13s %s" $label $lowest]
}
# every moved endpoint to a table, and those other than register reset pins in full
file mkdir [file dirname $table]
set out [open $table w]
puts $out "endpoint\tsetup func\thold func\tsetup capture\thold capture"
foreach row $moved {
  puts $out [join $row \t]
  if {[lindex [split [lindex $row 0] /] end] ne "RESET_B"} {
    say [format "%-60s %9s %9s %9s %9s" {*}$row]
  }
}
close $out
say "table $table"

# the worst capture paths in full
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
