# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TWILL_SDC)
estimate_parasitics -placement

# The tree is finished here in three steps before repair. Clock nets wider than the kit's fanout limit of 8 get a
# level of buffers. The tree builder balances by chains of delay buffers, which overshoot by a buffer or two on some
# branches and also hold the SRAM clock pins level with the registers: balancing buffers come out where sinks are later
# than the tree needs, and the SRAM clock pins come up to 0.3 ns early as the plan allows for their input hold. Last,
# the out_* port registers, which pre_cts.tcl took off the clock, hang on a branch of their own near 2.1 ns.
# location_groups, group_centre and instance_centre come from pre_cts.tcl, which runs in the same session: without it
# the tree is repaired as built.
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc instance_distance {a b} {
  lassign [instance_centre $a] ax ay
  lassign [instance_centre $b] bx by
  return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc place_buffer {master name input output location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# The clock network from a port: each sink's clock pin with the buffers above it that lie ahead of any clock gate,
# root first, and every net that the tree drives. Sinks are register and SRAM clock pins.
proc clock_tree {port} {
  set block [ord::get_db_block]
  set queue [list [list [$block findNet $port] {} 0]]
  set sinks {}
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net path gated
    lappend nets $net
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set pin [get_pins [$iterm getName]]
      if {[get_property $pin is_register_clock]} {
        lappend sinks [list $iterm $path]
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$gated ? $path : [concat $path [list $inst]]}] $gated]
        }
      } elseif {[get_property [get_cells [$inst getName]] is_clock_gate] && [get_property $pin is_clock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $path 1]
          }
        }
      }
    }
  }
  return [list $sinks $nets]
}

# Port register branch: a tap on the free part of the tree, repeaters, a root buffer at the registers and leaves of
# at most eight. Each trial corrects the estimate of the branch delay for the next.
proc build_port_branch {tap registers leaf_size spacing} {
  set block [ord::get_db_block]
  set driver [net_driver $tap]
  set master [$driver getMaster]
  lassign [instance_centre $driver] tap_x tap_y
  set items [lmap register $registers {list {*}[instance_centre $register] $register}]
  lassign [group_centre $items] root_x root_y
  set repeaters [expr {int([microns [expr {abs($root_x - $tap_x) + abs($root_y - $tap_y)}]] / $spacing)}]
  set insts {}
  set nets {}
  set net $tap
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set next [odb::dbNet_create $block "port_clock_segment_$index"]
    lappend nets $next
    set location [list [expr {round($tap_x + $fraction * ($root_x - $tap_x))}] \
      [expr {round($tap_y + $fraction * ($root_y - $tap_y))}]]
    lappend insts [place_buffer $master "port_clock_repeater_$index" $net $next $location]
    set net $next
  }
  # The 200 um cut can leave more leaves than the fanout limit: then two root buffers share them, each at its half.
  set groups [location_groups $items $leaf_size]
  set halves [list $groups]
  if {[llength $groups] > $leaf_size} {
    set middle [expr {[llength $groups] / 2}]
    set halves [list [lrange $groups 0 [expr {$middle - 1}]] [lrange $groups $middle end]]
  }
  set index 0
  set half_index 0
  foreach half $halves {
    incr half_index
    set suffix [expr {$half_index == 1 ? "" : "_$half_index"}]
    set location [list $root_x $root_y]
    if {[llength $halves] > 1} {
      set location [group_centre [concat {*}$half]]
    }
    set root [odb::dbNet_create $block "port_clock_root$suffix"]
    lappend nets $root
    lappend insts [place_buffer $master "port_clock_root_buffer$suffix" $net $root $location]
    foreach group $half {
      incr index
      set leaf [odb::dbNet_create $block "port_clock_leaf_$index"]
      lappend nets $leaf
      lappend insts [place_buffer $master "port_clock_leaf_buffer_$index" $root $leaf [group_centre $group]]
      foreach item $group {
        [[lindex $item 2] findITerm CLK] connect $leaf
      }
    }
  }
  return [list $insts $nets $repeaters]
}

proc remove_port_branch {branch registers} {
  lassign $branch insts nets
  foreach register $registers {
    [$register findITerm CLK] disconnect
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

proc port_arrivals {registers} {
  return [lmap register $registers {clock_arrival [$register getName]/CLK}]
}

# Greedy: the sink furthest above its ceiling loses the buffer on its path whose whole subtree lies furthest above
# its ceilings, and that keeps every sink below it above its floor.
proc plan_removals {tree removable saving leaf_size} {
  upvar arrival arrival ceiling ceiling floor floor loads loads below below removed removed merged merged
  while 1 {
    set worst ""
    set excess 0.0
    foreach sink $tree {
      set name [[lindex $sink 0] getName]
      set over [expr {[dict get $arrival $name] - [dict get $ceiling $name]}]
      if {$over > $excess} {
        set excess $over
        set worst $sink
      }
    }
    if {$worst eq ""} {
      return
    }
    set best ""
    foreach buffer [lindex $worst 1] {
      set name [$buffer getName]
      if {$name ni $removable || $name in $removed} {
        continue
      }
      set input [[$buffer findITerm A] getNet]
      while {[dict exists $merged [$input getName]]} {
        set input [dict get $merged [$input getName]]
      }
      set output [[$buffer findITerm X] getNet]
      if {[dict get $loads [$input getName]] - 1 + [dict get $loads [$output getName]] > $leaf_size} {
        continue
      }
      set least_room 1e9
      set least_over 1e9
      foreach sink_name [dict get $below $name] {
        set after [expr {[dict get $arrival $sink_name] - [dict get $saving $name]}]
        set least_room [expr {min($least_room, $after - [dict get $floor $sink_name])}]
        set least_over [expr {min($least_over, [dict get $arrival $sink_name] - [dict get $ceiling $sink_name])}]
      }
      if {$least_room < 0} {
        continue
      }
      if {$best eq "" || $least_over > [lindex $best 1]} {
        set best [list $buffer $least_over $input $output]
      }
    }
    if {$best eq ""} {
      # nothing on this path may go: its sink keeps its arrival
      dict set ceiling [[lindex $worst 0] getName] [dict get $arrival [[lindex $worst 0] getName]]
      continue
    }
    lassign $best buffer least_over input output
    set name [$buffer getName]
    lappend removed $name
    dict set merged [$output getName] $input
    dict set loads [$input getName] \
      [expr {[dict get $loads [$input getName]] - 1 + [dict get $loads [$output getName]]}]
    foreach sink_name [dict get $below $name] {
      dict set arrival $sink_name [expr {[dict get $arrival $sink_name] - [dict get $saving $name]}]
    }
  }
}

proc finish_clock_tree {} {
  set clock_port clk
  set leaf_size 8
  set skew_limit 0.6
  set skew_margin 0.05
  set sram_early 0.1
  set sram_earliest 0.18
  # With extracted wires the tree arrives about 0.35 ns earlier than this placement estimate, and the out_* branch
  # about 0.45 ns earlier (runs r10 to r12). The branch aims 0.15 ns below the registers' mean as extracted, inside
  # sign-off's 0.3 ns window around that mean, and below the 2.1 ns insertion that the ECO's output budget allows.
  set branch_bias 0.10
  set port_insertion_limit [expr {2.1 + 0.45}]
  set port_lead 0.15
  set port_window 0.3
  set removable_distance 150.0
  set repeater_distance 300.0
  if {[info exists ::env(CTS_BUF_DISTANCE)]} {
    set repeater_distance $::env(CTS_BUF_DISTANCE)
  }

  set block [ord::get_db_block]

  # wide clock nets
  set split 0
  foreach clock [list $clock_port ring_clk] {
    foreach net [lindex [clock_tree $clock] 1] {
      set loads [net_loads $net]
      if {[llength $loads] <= $leaf_size} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![is_buffer $driver]} {
        continue
      }
      set items [lmap iterm $loads {list {*}[instance_centre [$iterm getInst]] $iterm}]
      foreach group [area_groups $items $leaf_size] {
        incr split
        set output [odb::dbNet_create $block "clock_split_$split"]
        foreach item $group {
          [lindex $item 2] disconnect
          [lindex $item 2] connect $output
        }
        place_buffer [$driver getMaster] "clock_split_buffer_$split" $net $output [group_centre $group]
      }
    }
  }
  if {$split} {
    estimate_parasitics -placement
  }

  # balancing buffers: each sink's arrival and the sinks below each buffer
  lassign [clock_tree $clock_port] tree
  set arrival [dict create]
  set below [dict create]
  foreach sink $tree {
    lassign $sink iterm path
    set name [$iterm getName]
    dict set arrival $name [clock_arrival $name]
    foreach buffer $path {
      dict lappend below [$buffer getName] $name
    }
  }

  # A buffer may go if its loads can join its input net within the leaf size and its driver is close by, so that no
  # long wire loses its repeater.
  set removable {}
  set saving [dict create]
  set loads [dict create]
  foreach name [dict keys $below] {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set driver [net_driver $input]
    dict set loads [$input getName] [llength [net_loads $input]]
    dict set loads [$output getName] [llength [net_loads $output]]
    if {$driver eq "" || ![is_buffer $driver] || [instance_distance $driver $buffer] > $removable_distance} {
      continue
    }
    lappend removable $name
    dict set saving $name [expr {[clock_arrival $name/X] - [clock_arrival $name/A]}]
  }

  # The registers' ceiling is the latest arrival that no removal can bring earlier, which sets the insertion delay.
  set fixed_latest 0.0
  foreach sink $tree {
    lassign $sink iterm path
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set least [dict get $arrival [$iterm getName]]
    foreach buffer $path {
      if {[$buffer getName] in $removable} {
        set least [expr {$least - [dict get $saving [$buffer getName]]}]
      }
    }
    set fixed_latest [expr {max($fixed_latest, $least)}]
  }
  set register_ceiling [expr {$fixed_latest + 0.02}]
  set register_floor [expr {$register_ceiling - $skew_limit + $skew_margin}]

  # registers first, then the SRAM clock pins against the registers' planned mean
  set removed {}
  set merged [dict create]
  foreach sink $tree {
    dict set ceiling [[lindex $sink 0] getName] $register_ceiling
    dict set floor [[lindex $sink 0] getName] $register_floor
  }
  plan_removals $tree $removable $saving $leaf_size
  set planned {}
  foreach sink $tree {
    set iterm [lindex $sink 0]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend planned [dict get $arrival [$iterm getName]]
    }
  }
  set planned_mean [expr {[tcl::mathop::+ {*}$planned] / [llength $planned]}]
  foreach sink $tree {
    set iterm [lindex $sink 0]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set ceiling [$iterm getName] [expr {$planned_mean - $sram_early}]
      dict set floor [$iterm getName] [expr {max($register_floor, $planned_mean - $sram_earliest)}]
    }
  }
  plan_removals $tree $removable $saving $leaf_size

  # each removed buffer's loads join its input net
  foreach name $removed {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set moved [net_loads $output]
    odb::dbInst_destroy $buffer
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
  set registers {}
  set srams {}
  foreach sink [lindex [clock_tree $clock_port] 0] {
    set iterm [lindex $sink 0]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend srams [clock_arrival [$iterm getName]]
    } else {
      lappend registers [clock_arrival [$iterm getName]]
    }
  }
  set latest [tcl::mathfunc::max {*}$registers {*}$srams]
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "clock tree: %d wide nets split, %d balancing buffers removed; registers %.3f to %.3f ns (mean %.3f),\
    SRAM clock pins %.3f to %.3f ns" $split [llength $removed] [tcl::mathfunc::min {*}$registers] \
    [tcl::mathfunc::max {*}$registers] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]

  set registers {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
      lappend registers $inst
    }
  }
  if {[llength $registers]} {
    set port_floor [expr {max($latest - $skew_limit + $skew_margin, $register_mean - $port_window + $skew_margin) \
      + $branch_bias}]
    set port_arrival [expr {min($port_insertion_limit, $register_mean + $skew_margin)}]
    set goal [expr {$register_mean - $port_lead + $branch_bias}]
    puts [format "port registers: latest sink %.3f ns, branch window %.3f to %.3f ns, goal %.3f ns" $latest \
      $port_floor $port_arrival $goal]
    set taps {}
    # Sort the tree's buffers by name: the odb handles name memory addresses, whose order changes from run to run.
    set buffer_names [lmap buffer [concat {*}[lmap sink [lindex [clock_tree $clock_port] 0] {lindex $sink 1}]] {
      $buffer getName
    }]
    foreach name [lsort -unique $buffer_names] {
      set buffer [$block findInst $name]
      set net [[$buffer findITerm X] getNet]
      if {[llength [net_loads $net]] < $leaf_size} {
        lappend taps [list $net [clock_arrival [$buffer getName]/X] {*}[instance_centre $buffer]]
      }
    }
    lassign [group_centre [lmap register $registers {list {*}[instance_centre $register] $register}]] root_x root_y
    # a branch's delay: the root and leaf buffers, the repeaters and the wire, with the first term corrected by trial
    set fixed 0.30
    set repeater_delay 0.13
    set wire_delay 0.00015
    set tried {}
    set best ""
    set best_miss 1e9
    for {set trial 0} {$trial < 5} {incr trial} {
      set choice ""
      foreach tap $taps {
        lassign $tap net arrival x y
        if {$net in $tried} {
          continue
        }
        set distance [microns [expr {abs($root_x - $x) + abs($root_y - $y)}]]
        set delay [expr {$fixed + $repeater_delay * int($distance / $repeater_distance) + $wire_delay * $distance}]
        set score [expr {abs($arrival + $delay - $goal) + $distance * 2e-5}]
        if {$choice eq "" || $score < [lindex $choice 0]} {
          set choice [list $score $net $arrival $delay]
        }
      }
      if {$choice eq ""} {
        break
      }
      lassign $choice score net arrival delay
      lappend tried $net
      set branch [build_port_branch $net $registers $leaf_size $repeater_distance]
      estimate_parasitics -placement
      set arrivals [port_arrivals $registers]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "port registers: tap %s at %.3f ns, %d repeaters, registers at %.3f to %.3f ns" [$net getName] \
        $arrival [lindex $branch 2] $low $high]
      remove_port_branch $branch $registers
      # a branch outside the window counts by how far it lies outside, after any branch inside
      set outside [expr {max(0.0, $high - $port_arrival, $port_floor - $low)}]
      set miss [expr {$outside > 0 ? 1.0 + $outside : abs($mean - $goal)}]
      if {$miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
      if {$best_miss <= 0.02} {
        break
      }
      set fixed [expr {$fixed + $mean - $arrival - $delay}]
    }
    if {$best eq ""} {
      utl::error FLW 921 "the clock tree offers no tap for the port registers"
    }
    if {$best_miss >= 1.0} {
      utl::warn FLW 920 [format "no tap brings the port registers between %.3f and %.3f ns; the nearest is kept" \
        $port_floor $port_arrival]
    }
    build_port_branch $best $registers $leaf_size $repeater_distance
    estimate_parasitics -placement
    set arrivals [port_arrivals $registers]
    puts [format "port registers: branch from %s, registers at %.3f to %.3f ns" [$best getName] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# whether the straight line between two points passes through one of the boxes
proc crosses_box {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    set low 0.0
    set high 1.0
    foreach start [list $x0 $y0] end [list $x1 $y1] lower [lrange $box 0 1] upper [lrange $box 2 3] {
      set step [expr {double($end - $start)}]
      if {$step == 0.0} {
        if {$start <= $lower || $start >= $upper} {
          set high -1.0
        }
        continue
      }
      set a [expr {($lower - $start) / $step}]
      set b [expr {($upper - $start) / $step}]
      set low [expr {max($low, min($a, $b))}]
      set high [expr {min($high, max($a, $b))}]
    }
    if {$low < $high} {
      return 1
    }
  }
  return 0
}

# Register clock pins that lie across an SRAM from their leaf buffer move to a copy of that buffer beside them, fed
# from the buffer's own input, so that they keep its insertion delay and no leaf wire runs around a strip. The
# input net must have room under the fanout limit of 8; a leaf that finds none is reported and left.
proc split_leaves_across_macros {} {
  set block [ord::get_db_block]
  set slabs [free_rectangles]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set copies 0
  set left 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      continue
    }
    lassign [instance_centre $driver] driver_x driver_y
    set areas [dict create]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [instance_centre $inst] x y
      if {[crosses_box $driver_x $driver_y $x $y $macros]} {
        dict lappend areas [free_rectangle $slabs $x $y] [list $x $y $iterm]
      }
    }
    set input [[$driver findITerm A] getNet]
    dict for {area group} $areas {
      if {[llength [net_loads $input]] >= 8} {
        puts "clock leaves: [llength $group] sinks of [$net getName] lie across an SRAM and its input net is full"
        incr left
        continue
      }
      incr copies
      set output [odb::dbNet_create $block "clock_leaf_copy_$copies"]
      $output setSigType CLOCK
      foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $output
      }
      place_buffer [$driver getMaster] "clock_leaf_copy_buffer_$copies" $input $output [group_centre $group]
    }
  }
  puts "clock leaves: $copies copies for sinks across an SRAM, $left leaves left"
}

if {[info procs location_groups] ne ""} {
  finish_clock_tree
  split_leaves_across_macros
  estimate_parasitics -placement
  detailed_placement
  estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
