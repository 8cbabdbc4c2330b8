# Port registers of the symbol interface: the out_* registers on clock leaves of their own, in the ECO near the east
# edge in the third that holds their pins, fed flop to flop by the output stage's last registers, which lie near the
# east edge at the boundary of its middle and southern thirds, the sym_* inputs captured in the first register after
# the pin, and the ports timed at the slow corner against the revision's budgets. CHECK_DB names the database
# (default build/flow/final.odb), and CHECK_REVISION=eco checks the ECO's register sites and budgets with its
# constraints and keeps its extraction in build/checks/eco. CHECK_DIR names another folder for it.
#   openroad -no_splash -exit scripts/port_registers.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set database $root/build/flow/final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database [file normalize $::env(CHECK_DB)]
}
set revision base
if {[info exists ::env(CHECK_REVISION)]} {
  set revision $::env(CHECK_REVISION)
}
# The base is held to the ECO's 4.0 ns input budget as well, the later revision's, which the base's layout must meet.
set revisions [dict create \
  base [dict create constraints flow/twill_fde.sdc checks build/checks third "" output_budget 2.9 input_budget 4.0] \
  eco [dict create constraints eco/twill_fde_eco.sdc checks build/checks/eco third southern output_budget 3.6 \
    input_budget 4.0]]
if {![dict exists $revisions $revision]} {
  puts "PORT REGISTERS FAIL unknown revision $revision"
  exit 1
}
if {![file exists $database]} {
  puts "PORT REGISTERS FAIL no database $database"
  exit 1
}
puts "database $database, $revision revision"

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  puts "  FAIL $text"
  incr ::failures
}

proc pins_of {net} {
  set pins {}
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_top_level_port]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc output_net {inst} {
  set iterator [$inst pin_iterator]
  set net ""
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin direction] eq "output"} {
      set net [$pin net]
    }
  }
  $iterator finish
  return $net
}

proc is_register {inst} {
  set clock [$inst find_pin CLK]
  return [expr {$clock ne "NULL" && [get_property $clock is_register_clock]}]
}

# the instance behind a net, through buffers; empty where a port drives the net
proc driver_through_buffers {net} {
  while 1 {
    set driver ""
    foreach pin [pins_of $net] {
      if {[$pin is_driver]} {
        set driver [$pin instance]
      }
    }
    if {$driver eq "" || ![get_property $driver is_buffer]} {
      return $driver
    }
    set net [[$driver find_pin A] net]
  }
}

proc centre {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# output port registers: each drives its pin through buffers alone and takes the output stage's register flop to flop
puts "out_* port registers"
set registers {}
set sources {}
foreach port [get_ports {out_valid out_dec_i[*] out_dec_q[*] out_soft_i[*] out_soft_q[*]}] {
  set name [get_full_name $port]
  set inst [driver_through_buffers [get_nets $name]]
  if {$inst eq "" || ![is_register $inst]} {
    fail "$name is not driven by a register through buffers alone"
    continue
  }
  lappend registers $inst
  set source [driver_through_buffers [[$inst find_pin D] net]]
  if {$source eq "" || ![is_register $source]} {
    fail "$name: the port register [get_full_name $inst] is not fed flop to flop"
  } else {
    lappend sources $source
  }
}
puts "  [llength $registers] registers"

# their clock leaves drive no other sink
set leaves {}
foreach inst $registers {
  dict lappend leaves [get_full_name [[$inst find_pin CLK] net]] $inst
}
set register_names [lmap inst $registers {get_full_name $inst}]
dict for {leaf members} $leaves {
  set others {}
  set dummies 0
  set diodes 0
  foreach pin [pins_of [get_nets $leaf]] {
    set inst [$pin instance]
    if {![$pin is_load] || [get_full_name $inst] in $register_names} {
      continue
    }
    # the tree builder's dummy loads balance a leaf and drive nothing, and the router's antenna diodes use no clock
    if {([get_property $inst is_buffer] || [get_property $inst is_inverter]) && [output_net $inst] eq "NULL"} {
      incr dummies
    } elseif {[get_property [get_property $inst liberty_cell] name] eq "sg13g2_antennanp"} {
      incr diodes
    } else {
      lappend others [get_full_name $pin]
    }
  }
  puts [format "  leaf %-36s %2d port registers, %2d dummy loads, %2d diodes, %4d other loads" $leaf \
    [llength $members] $dummies $diodes [llength $others]]
  if {[llength $others]} {
    fail "clock leaf $leaf also drives [lindex $others 0][expr {[llength $others] > 1 ? { and more} : {}}]"
  }
}

# out_* port register sites
# The ECO puts each port register in its pin's row at the east end of the core, so there they must lie near the east
# edge, with the same allowance as below, in the southern third. The base leaves them where the placer put them, and
# their sites are only reported.
set near 100.0
set die [$block getDieArea]
set east [ord::dbu_to_microns [$die xMax]]
set third [expr {[ord::dbu_to_microns [$die dy]] / 3.0}]
set pin_third [dict get $revisions $revision third]
set third_bottom [ord::dbu_to_microns [$die yMin]]
set third_top [expr {$third_bottom + $third}]
set lowest ""
set highest ""
set worst_x 0.0
foreach inst $registers {
  lassign [centre $inst] x y
  set from_east [expr {$east - $x}]
  set worst_x [expr {max($worst_x, $from_east)}]
  set lowest [expr {$lowest eq "" ? $y : min($lowest, $y)}]
  set highest [expr {$highest eq "" ? $y : max($highest, $y)}]
  if {$pin_third ne "" && ($from_east > $near || $y < $third_bottom || $y > $third_top)} {
    fail [format "port register %s at (%.1f, %.1f): %.1f um from the east edge or outside the southern third %.1f\
      to %.1f" [get_full_name $inst] $x $y $from_east $third_bottom $third_top]
  }
}
if {$pin_third eq ""} {
  puts [format "  sites, reported: farthest %.1f um from the east edge, y %.1f to %.1f" $worst_x $lowest $highest]
} elseif {[llength $registers]} {
  puts [format "  sites: farthest %.1f um from the east edge (allowed %.0f), y %.1f to %.1f in the southern third\
    %.1f to %.1f" $worst_x $near $lowest $highest $third_bottom $third_top]
}

# the output stage's last registers: near the east edge at the boundary of its middle and southern thirds. The plan
# says only "near": the allowance is this check's own. The ECO leaves these registers where they are.
set boundary [expr {[ord::dbu_to_microns [$die yMin]] + [ord::dbu_to_microns [$die dy]] / 3.0}]
set worst_x 0.0
set worst_y 0.0
foreach inst $sources {
  lassign [centre $inst] x y
  set from_east [expr {$east - $x}]
  set from_boundary [expr {abs($y - $boundary)}]
  set worst_x [expr {max($worst_x, $from_east)}]
  set worst_y [expr {max($worst_y, $from_boundary)}]
  if {$from_east > $near || $from_boundary > $near} {
    fail [format "%s at (%.1f, %.1f): %.1f um from the east edge, %.1f um from the boundary" \
      [get_full_name $inst] $x $y $from_east $from_boundary]
  }
}
puts [format "  %d output stage registers: east edge x = %.1f, boundary y = %.1f; farthest %.1f um from the edge\
  and %.1f um from the boundary (allowed %.0f)" [llength $sources] $east $boundary $worst_x $worst_y $near]

# inputs: each sym_* pin reaches, through buffers alone, only the D pins of registers
puts "sym_* input registers"
set captured 0
foreach port [get_ports {sym_valid sym_i[*] sym_q[*]}] {
  set name [get_full_name $port]
  set nets [list [get_nets $name]]
  set loads 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [pins_of $net] {
      if {![$pin is_load]} {
        continue
      }
      set inst [$pin instance]
      # antenna diodes on the input nets carry no logic
      if {[get_property [get_property $inst liberty_cell] name] eq "sg13g2_antennanp"} {
        continue
      }
      if {[get_property $inst is_buffer]} {
        lappend nets [output_net $inst]
      } elseif {[is_register $inst] && [get_property $pin lib_pin_name] eq "D"} {
        incr loads
      } else {
        fail "$name reaches [get_full_name $pin] before a register's D pin"
      }
    }
  }
  if {!$loads} {
    fail "$name reaches no register"
  }
  incr captured $loads
}
puts "  [llength [get_ports {sym_valid sym_i[*] sym_q[*]}]] pins, $captured capturing registers"

# parasitics: extraction on a routed database, else the placement estimate
# Each run extracts the database it checks: a sign-off SPEF found by name could belong to the other revision.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# the tree counts as built once no register hangs on the clk port's net
set ::clock_tree_built 1
foreach pin [pins_of [get_nets clk]] {
  if {[$pin is_load] && [get_property $pin is_register_clock]} {
    set ::clock_tree_built 0
    break
  }
}
set ::SIGNOFF_MODE func
read_sdc $root/[dict get $revisions $revision constraints]
if {$routed} {
  source $root/scripts/corner_parasitics.tcl
  set checks $root/[dict get $revisions $revision checks]
  if {[info exists ::env(CHECK_DIR)]} {
    set checks [file normalize $::env(CHECK_DIR)]
  }
  file mkdir $checks
  set parasitics [read_corner_parasitics slow $checks/[file rootname [file tail $database]]_slow.spef]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# the revision's port budgets, against the same mean clock arrival as the specification's constraints
# They are set here again, so that the check holds the budgets even where the constraints should drift from them.
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "IDEAL clocks, no clock tree in the database"}]
set input_budget [dict get $revisions $revision input_budget]
set output_budget [dict get $revisions $revision output_budget]
# CHECK_OUTPUT_BUDGET replaces the out_* budget, for the run that must fail on a budget the layout misses
if {[info exists ::env(CHECK_OUTPUT_BUDGET)]} {
  set output_budget $::env(CHECK_OUTPUT_BUDGET)
  if {![string is double -strict $output_budget]} {
    puts "PORT REGISTERS FAIL output budget $output_budget is no number"
    exit 1
  }
}
set symbol_ports [get_ports {sym_valid sym_i[*] sym_q[*]}]
set output_ports [get_ports {out_valid out_dec_i[*] out_dec_q[*] out_soft_i[*] out_soft_q[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $input_budget $symbol_ports
set_output_delay {*}[at_mean_arrival clk] -max $output_budget $output_ports
foreach {label direction ports budget} [list sym_* -from $symbol_ports $input_budget out_* -to $output_ports \
    $output_budget] {
  puts "$label timing, slow corner, $budget ns budget, $clocks, $parasitics"
  set worst [lindex [find_timing_paths $direction $ports -path_delay max -group_path_count 1] 0]
  if {$worst eq ""} {
    fail "no timed path $direction $label"
    continue
  }
  set slack [get_property $worst slack]
  puts [format "  worst slack %.3f ns from %s to %s" $slack [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
  if {$slack < 0} {
    fail "$label misses the $budget ns budget"
  }
}

if {!$::clock_tree_built} {
  puts "the clock leaves and the input timing need a database with a clock tree (cts, route or final)"
  incr failures
}
if {$failures} {
  puts "PORT REGISTERS FAIL $failures failure(s)"
  exit 1
}
puts "PORT REGISTERS PASS"
exit 0
