proc twill_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# serpentine order: stripes west to east, north in even stripes and south in odd ones
proc twill_serpentine {insts stripe_width} {
  set keyed {}
  foreach inst $insts {
    lassign [twill_location $inst] x y
    set stripe [expr {int($x / $stripe_width)}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$y : $y}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# A synchronizer's first stage may go metastable, so no chain ends on one: its output would reach a pin.
proc twill_first_stage {inst} {
  return [string match "*first_stage*" [$inst getName]]
}

proc twill_pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer between two nets, placed inside the core beside the pin it serves
proc twill_buffer {name from to pin} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$inst findITerm A] connect $from
  [$inst findITerm X] connect $to
  lassign [twill_pin_centre $pin] x y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + 2000, min($x, [$core xMax] - 10000))}]
  set y [expr {max([$core yMin] + 2000, min($y, [$core yMax] - 10000))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the net of a port, created if synthesis left it without one
proc twill_port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# removes the tie cells and buffers that drove a net nothing reads any more
proc twill_remove_dead {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      twill_remove_dead $input
    }
  }
  odb::dbNet_destroy $net
}

# Chains 0 to 6 take the clk registers in serpentine order, cut into equal lengths; chain 7 takes the ring_clk ones.
proc twill_scan_stitch {} {
  set block [ord::get_db_block]

  # scan registers by clock, as the timer traces the clock network
  set domains {}
  foreach clock {clk ring_clk} {
    set members {}
    foreach cell [all_registers -edge_triggered -clock $clock] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend members $inst
      }
    }
    dict set domains $clock $members
  }
  set clk_order [twill_serpentine [dict get $domains clk] 100.0]
  set count [llength $clk_order]
  set chains {}
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [lrange $clk_order [expr {($count * $chain) / 7}] [expr {($count * ($chain + 1)) / 7 - 1}]]
  }
  lappend chains [twill_serpentine [dict get $domains ring_clk] 100.0]

  # scan enable through one buffer at the pin; repair builds its tree
  set enable_term [$block findBTerm scan_en]
  set enable_net [odb::dbNet_create $block scan_enable_tree]
  twill_buffer scan_enable_buffer [twill_port_net $enable_term] $enable_net $enable_term

  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  for {set chain 0} {$chain < 8} {incr chain} {
    set members [lindex $chains $chain]
    if {[twill_first_stage [lindex $members end]]} {
      set index [llength $members]
      while {[incr index -1] > 0 && [twill_first_stage [lindex $members $index]]} {}
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    # scan input through a buffer at the pin
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_tree_$chain"]
    twill_buffer "scan_in_buffer_$chain" [twill_port_net $in_term] $previous $in_term
    foreach inst $members {
      [$inst findITerm SCE] connect $enable_net
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous
      }
    }

    # scan output: the RTL ties the pin low, so the pin moves to a net of its own, driven from the last register
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_term getNet]
    set out_net [odb::dbNet_create $block "scan_out_tree_$chain"]
    $out_term connect $out_net
    if {$tied ne "NULL"} {
      twill_remove_dead $tied
    }
    twill_buffer "scan_out_buffer_$chain" $previous $out_net $out_term
    puts $report "chain $chain: [llength $members] registers, from [[lindex $members 0] getName]\
      to [[lindex $members end] getName]"
  }
  close $report
}

twill_scan_stitch
