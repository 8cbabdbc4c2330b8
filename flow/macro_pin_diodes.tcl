# Hold and electrical buffers that the repair puts at an SRAM pin leave the pin's new net without the diode that the
# global route hook placed beside it, and a gate that an SRAM output drives through a new buffer has none either.
# Each such pin gets a diode beside it, for the legalization that follows. A pin counts as covered where a diode on
# its net lies within 60 um of it: the rows along an SRAM edge are full, and legalization put diodes up to 42 um and
# an electrical buffer's diode 53 um from their pins in a trial on run r24's layout.
set ::macro_pin_diode_reach 60.0

# pins in name order
# A list of database handles sorts by memory address, which differs from run to run, and the order in which diodes
# and buffers are made decides their names and their legalization, so pins are sorted by name.
proc unique_iterms {iterms} {
  set named {}
  foreach iterm $iterms {
    dict set named [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# SRAM inputs, and the gates that SRAM outputs drive
proc macro_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] &&
              [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend targets $load
          }
        }
      }
    }
  }
  return [unique_iterms $targets]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# target pins with no diode on their net within reach
proc bare_macro_pins {} {
  set reach [expr {round($::macro_pin_diode_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set bare {}
  foreach iterm [macro_diode_targets] {
    lassign [iterm_center $iterm] x y
    set covered 0
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
      lassign [iterm_center $other] diode_x diode_y
      if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend bare $iterm
    }
  }
  return $bare
}

# A diode is one more load, so a net already at the kit's fanout limit of 8 gets none, and its pins are counted.
proc add_macro_pin_diodes {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  set full 0
  foreach iterm [bare_macro_pins] {
    set net [$iterm getNet]
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      puts "macro pin diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left bare, its net has $loads loads"
      incr full
      continue
    }
    lassign [iterm_center $iterm] x y
    set diode [odb::dbInst_create $block $master ${prefix}_$added]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    incr added
  }
  global_connect
  puts "macro pin diodes: $added added, $full pins left bare at the fanout limit"
  return $added
}
