# Clock tree report: insertion delay and skew of clk and ring_clk at the slow and fast corners, and the slow-corner
# insertion delay to the out_* port registers. Each corner is timed in a session of its own, since OpenSTA's arrival
# at a pin is the worst over every loaded corner. CHECK_DB names the database (default build/flow/final.odb), and
# CHECK_REVISION=eco reads the ECO's constraints and keeps its logs and extraction in build/checks/eco. CHECK_DIR
# names another folder for them.
#   openroad -no_splash -exit scripts/clock_report.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set database $root/build/flow/final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database [file normalize $::env(CHECK_DB)]
}
set revision base
if {[info exists ::env(CHECK_REVISION)]} {
  set revision $::env(CHECK_REVISION)
}
set revisions [dict create \
  base [dict create constraints flow/twill_fde.sdc checks build/checks] \
  eco [dict create constraints eco/twill_fde_eco.sdc checks build/checks/eco]]
if {![dict exists $revisions $revision]} {
  puts "CLOCK REPORT FAIL unknown revision $revision"
  exit 1
}
set constraints $root/[dict get $revisions $revision constraints]
set checks $root/[dict get $revisions $revision checks]
if {[info exists ::env(CHECK_DIR)]} {
  set checks [file normalize $::env(CHECK_DIR)]
}
set clk_insertion_limit 2.7
set clk_skew_limit 0.6
set port_insertion_limit 2.1
# CHECK_PORT_INSERTION_LIMIT replaces the out_* register limit, for the run that must fail on a limit the layout misses
if {[info exists ::env(CHECK_PORT_INSERTION_LIMIT)]} {
  set port_insertion_limit $::env(CHECK_PORT_INSERTION_LIMIT)
  if {![string is double -strict $port_insertion_limit]} {
    puts "CLOCK REPORT FAIL port register limit $port_insertion_limit is no number"
    exit 1
  }
}

# parent: one child session for each corner, then the verdict
if {![info exists ::env(CLOCK_CORNER)]} {
  if {![file exists $database]} {
    puts "CLOCK REPORT FAIL no database $database"
    exit 1
  }
  puts "database $database, $revision revision"
  puts "late arrivals at every sink, with the constraints' 5% late derate; skew is the spread of those arrivals"
  puts [format "%-10s %-6s %6s %6s %9s %9s %9s %7s  %s" clock corner sinks leaves "min (ns)" "max (ns)" "mean (ns)" skew result]
  set failed 0
  foreach corner {slow fast} {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec openroad -no_splash -exit [info script] 2>@1} output]} {
      set failed 1
    }
    # the child's own lines start with a marker; the tools' messages go to its log
    file mkdir $checks
    set log [open $checks/clock_report_$corner.log w]
    puts $log $output
    close $log
    foreach line [split $output \n] {
      if {[regsub {^> } $line {} line]} {
        puts $line
      }
    }
  }
  unset ::env(CLOCK_CORNER)
  if {$failed} {
    puts "CLOCK REPORT FAIL"
    exit 1
  }
  puts "CLOCK REPORT PASS"
  exit 0
}

proc say {text} {
  puts "> $text"
}

# child: one corner
set corner $::env(CLOCK_CORNER)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$stdcell_lib.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $database

proc output_pins {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# The clock network from a port: register clock pins are sinks (SRAM clock pins among them), buffers, inverters and
# clock gates pass the clock on. Returns {sinks leaves others}, a leaf being a net that drives a sink.
proc clock_network {port} {
  set sinks {}
  set leaves {}
  set others {}
  set nets [list [get_nets $port]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_load] || [$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      # the router's antenna diodes load a clock net without using the clock
      if {[get_property [get_property $inst liberty_cell] name] eq "sg13g2_antennanp"} {
        incr ::antenna_diodes
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        dict lappend leaves [get_full_name $net] $pin
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]
                || ([get_property $inst is_clock_gate] && [get_property $pin is_clock])} {
        # the tree builder's dummy loads, which balance a leaf, drive nothing
        foreach output [output_pins $inst] {
          if {[$output net] ne "NULL"} {
            lappend nets [$output net]
          }
        }
      } else {
        lappend others $pin
      }
    }
    $iterator finish
  }
  return [list $sinks $leaves $others]
}

# A tree is built once no sink hangs on the port's own net; before that the clocks stay ideal.
set tree_built 1
foreach clock {clk ring_clk} {
  set ::antenna_diodes 0
  lassign [clock_network $clock] sinks leaves others
  dict set diodes $clock $::antenna_diodes
  dict set network $clock [list $sinks $leaves $others]
  if {[dict exists $leaves $clock]} {
    set tree_built 0
  }
}
set ::clock_tree_built $tree_built
set ::SIGNOFF_MODE func
read_sdc $constraints

# parasitics: extraction on a routed database, else the placement estimate
# Each run extracts the database it checks: a sign-off SPEF found by name could belong to the other revision.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source $root/scripts/corner_parasitics.tcl
  file mkdir $checks
  set parasitics [read_corner_parasitics $corner $checks/[file rootname [file tail $database]]_$corner.spef]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc arrival_row {sinks} {
  set arrivals [lmap pin $sinks {late_arrival $pin}]
  set minimum [tcl::mathfunc::min {*}$arrivals]
  set maximum [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $minimum $maximum $mean [expr {$maximum - $minimum}]]
}

# the out_* port registers: from each port back through buffers to the register that drives it
proc port_register {port} {
  set net [get_nets $port]
  while 1 {
    set driver ""
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        set driver $pin
      }
    }
    $iterator finish
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver instance]
    if {![get_property $inst is_buffer]} {
      return $inst
    }
    set net [[$inst find_pin A] net]
  }
}

say "$corner corner: [expr {$tree_built ? {propagated clocks} : {IDEAL clocks, no clock tree in the database}}], $parasitics"
set failed 0
foreach clock {clk ring_clk} {
  lassign [dict get $network $clock] sinks leaves others
  if {![llength $sinks]} {
    say "$clock reaches no sink"
    set failed 1
    continue
  }
  if {!$tree_built} {
    say [format "%-10s %-6s %6d %6d %9s %9s %9s %7s  %s" $clock $corner [llength $sinks] [dict size $leaves] - - - - \
      "ideal"]
    continue
  }
  lassign [arrival_row $sinks] minimum maximum mean skew
  if {$clock eq "clk"} {
    set verdict "pass"
    if {$maximum > $clk_insertion_limit || $skew > $clk_skew_limit} {
      set verdict "FAIL (limits $clk_insertion_limit and $clk_skew_limit ns)"
      set failed 1
    }
  } else {
    set verdict "reported"
  }
  say [format "%-10s %-6s %6d %6d %9.3f %9.3f %9.3f %7.3f  %s" $clock $corner [llength $sinks] [dict size $leaves] \
    $minimum $maximum $mean $skew $verdict]
  set macro_pins 0
  foreach pin $sinks {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr macro_pins
    }
  }
  say "  $clock sinks include $macro_pins SRAM clock pins, and its nets carry [dict get $diodes $clock] antenna diodes"
  foreach pin [lrange $others 0 4] {
    say "  $clock also reaches [get_full_name $pin], which is neither a sink nor a tree cell"
    set failed 1
  }
}

if {$corner eq "slow"} {
  set clk_sinks [dict create]
  foreach pin [lindex [dict get $network clk] 0] {
    dict set clk_sinks [get_full_name $pin] 1
  }
  set registers {}
  foreach port [get_ports {out_valid out_dec_i[*] out_dec_q[*] out_soft_i[*] out_soft_q[*]}] {
    set inst [port_register [get_full_name $port]]
    if {$inst eq "" || [$inst find_pin CLK] eq "NULL"} {
      say "[get_full_name $port] is not driven by a register through buffers alone"
      set failed 1
      continue
    }
    set clock_pin [$inst find_pin CLK]
    if {![dict exists $clk_sinks [get_full_name $clock_pin]]} {
      say "[get_full_name $port]: the port register [get_full_name $inst] is not clocked by clk"
      set failed 1
      continue
    }
    lappend registers $clock_pin
  }
  if {[llength $registers] && !$tree_built} {
    say [format "%-10s %-6s %6d %6s %9s %9s %9s %7s  %s" out_ports $corner [llength $registers] "" - - - - ideal]
  } elseif {[llength $registers]} {
    lassign [arrival_row $registers] minimum maximum mean skew
    set verdict "pass"
    if {$maximum > $port_insertion_limit} {
      set verdict "FAIL (limit $port_insertion_limit ns)"
      set failed 1
    }
    say [format "%-10s %-6s %6d %6s %9.3f %9.3f %9.3f %7.3f  %s" out_ports $corner [llength $registers] "" \
      $minimum $maximum $mean $skew $verdict]
  }
}

# without a tree nothing here is judged, and that is no pass
if {!$tree_built} {
  say "$corner corner: clock checks need a database with a clock tree (cts, route or final)"
  set failed 1
}
exit $failed
