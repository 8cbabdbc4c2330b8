# The SRAM abstracts leave out the metal and gates inside the macros, so check_antennas and repair_antennas judge
# the nets across a macro edge without them, and a macro's own wire takes up to 41% of the kit's ratio of 200. Each
# SRAM input, and each gate that an SRAM output drives, gets a diode beside its pin before global routing, so that
# the diode joins the pin on the lowest metal whatever route the net takes.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]

proc diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
    }
  }
  return [lsort -unique $targets]
}

set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_before $inst
  }
}

proc net_driver_load_count {net} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return [list $driver $loads]
}

# split nets that the diodes would take past the fanout limit
# Where a bit mask or a sign-extended data bit is shared, one buffer drives up to seven neighbouring SRAM pins, and a
# diode on each would take its load count past the kit's fanout limit of 8. Such pins move in groups of four along
# the edge to buffers of their own beside them, so that each buffer drives four pins and four diodes.
set fanout_limit 8
set group_size 4
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set split_nets 0
set split_buffers 0
set macro_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    dict lappend macro_nets [$net getName] $iterm
  }
}
dict for {name pins} $macro_nets {
  set net [$block findNet $name]
  lassign [net_driver_load_count $net] driver loads
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  if {$loads + [llength $pins] <= $fanout_limit} continue
  set pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pins]
  for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
    set group [lrange $pins $first [expr {$first + $group_size - 1}]]
    set x 0
    set y 0
    foreach iterm $group {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set output [odb::dbNet_create $block "macro_fanout_net_$split_buffers"]
    set buffer [odb::dbInst_create $block $buffer_master "macro_fanout_buffer_$split_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  lassign [net_driver_load_count $net] driver loads
  if {$loads > $fanout_limit} {
    utl::error FLW 911 "net $name still drives $loads loads after its SRAM pins were split off"
  }
  incr split_nets
}
puts "macro diodes: $split_nets nets split by $split_buffers buffers"

# place diodes
set diodes 0
set pairs {}
foreach iterm [diode_targets $block] {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $diode_width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend pairs [list $diode $iterm]
  incr diodes
}
puts "macro diodes: $diodes"
global_connect

# legalize the diodes alone
# Every other cell keeps its place, so that the built clock tree and the placement's timing stay as they were.
foreach inst $placed_before {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed_before {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# distance from each diode to its pin
set worst 0.0
foreach pair $pairs {
  lassign $pair diode iterm
  set diode_box [$diode getBBox]
  set box [$iterm getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$diode_box xMin] + [$diode_box xMax]) / 2)
                      + abs(([$box yMin] + [$box yMax]) / 2 - ([$diode_box yMin] + [$diode_box yMax]) / 2)}]
  set worst [expr {max($worst, [ord::dbu_to_microns $distance])}]
}
puts [format "macro diodes: farthest %.1f um from its pin" $worst]
