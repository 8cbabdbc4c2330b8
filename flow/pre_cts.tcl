# Each large clock gate is split into copies of at most this many registers, each placed at its own cluster of loads,
# so that every gated tree spans a cluster instead of the die and the builder needs no long delay chains to balance
# the free registers against it. The builder gives a gated net leaves of about four registers under one root buffer,
# so 32 registers keep that root within the kit's fanout limit of 8.
set gate_registers 32

# location of an instance's centre in database units
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {x y item} triples into groups of at most limit, cutting the longer side of their extent in proportion to
# the groups that fall on each side, so that the groups come out even and compact. A group wider or taller than
# 200 um is cut in two as well: the tree builder gives a scattered group leaves that reach across it.
proc location_groups {items limit} {
  set count [llength $items]
  set parts [expr {($count + $limit - 1) / $limit}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$parts <= 1} {
    if {$count < 2 || max($width, $height) <= [ord::microns_to_dbu 200.0]} {
      return [list $items]
    }
    set parts 2
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat [location_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [location_groups [lrange $sorted $cut end] $limit]]
}

# The SRAM strips cut the core into free rectangles: horizontal slabs between the strips' top and bottom edges, each
# split at the strips that cross it. A group of sinks from one rectangle has its centre, and every branch point the
# tree builder puts between them, inside that rectangle, so that no clock wire has to run around a strip.
proc free_rectangles {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  set edges [list [$core yMin] [$core yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend edges [$box yMin] [$box yMax]
    }
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set cuts {}
    foreach macro $macros {
      lassign $macro x0 bottom x1 top
      if {$bottom < $y1 && $top > $y0} {
        lappend cuts $x1
      }
    }
    lappend slabs [list $y1 [lsort -integer $cuts]]
  }
  return $slabs
}

proc free_rectangle {slabs x y} {
  set index 0
  foreach slab $slabs {
    lassign $slab top cuts
    if {$y < $top || $index == [llength $slabs] - 1} {
      set column 0
      foreach cut $cuts {
        if {$x >= $cut} {
          incr column
        }
      }
      return "$index,$column"
    }
    incr index
  }
}

# location_groups within each free rectangle
proc area_groups {items limit} {
  set slabs [free_rectangles]
  set areas [dict create]
  foreach item $items {
    dict lappend areas [free_rectangle $slabs [lindex $item 0] [lindex $item 1]] $item
  }
  set groups {}
  foreach area [lsort [dict keys $areas]] {
    lappend groups {*}[location_groups [dict get $areas $area] $limit]
  }
  return $groups
}

proc group_centre {group} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# the register behind each out_* port, through the output buffers
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach port [get_ports {out_valid out_dec_i[*] out_dec_q[*] out_soft_i[*] out_soft_q[*]}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
      error "[get_full_name $port] is not driven by a register through buffers"
    }
    lappend registers $driver
  }
  return $registers
}

# clock gates
set block [ord::get_db_block]
set gates {}
foreach clock {clk ring_clk} {
  foreach pin [get_pins -of_objects [get_nets $clock]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      lappend gates [$block findInst [get_full_name $cell]]
    }
  }
}

# split each gate by the location of its registers; the first group keeps the gate itself
set copies 0
foreach gate $gates {
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
      set gated_net [$iterm getNet]
    }
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$gated_net getName]]] {
    if {[get_property $pin is_register_clock]} {
      set iterm [sta::sta_to_db_pin $pin]
      lappend loads [list {*}[instance_centre [$iterm getInst]] $iterm]
    }
  }
  set groups [area_groups $loads $gate_registers]
  puts "clock gate [$gate getName]: [llength $loads] registers in [llength $groups] groups"
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      foreach {pin net} $inputs {
        [$copy findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
      [$copy findITerm $output] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation {*}[group_centre $group]
    $copy setPlacementStatus PLACED
    incr index
  }
}

# The out_* port registers leave the tree builder's clock: the post-tree script hangs them on a short branch of
# their own, so that they are clocked well ahead of the mean arrival as the output budget needs.
foreach register [port_registers] {
  [$register findITerm CLK] disconnect
}

# the gate enables now fan out to every copy
if {$copies} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  repair_design
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
