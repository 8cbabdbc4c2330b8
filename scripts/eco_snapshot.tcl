# A text picture of a layout for the ECO's own checks: outline, every instance, the clock nets with their drivers
# and loads, the out_* pins with their port registers, in one line each.
#   SNAPSHOT_DB=X.odb SNAPSHOT_OUT=X.txt openroad -no_splash -no_init -exit scripts/eco_snapshot.tcl
foreach name {SNAPSHOT_DB SNAPSHOT_OUT} {
  if {![info exists ::env($name)]} {
    puts "ECO SNAPSHOT FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(SNAPSHOT_DB)]} {
  puts "ECO SNAPSHOT FAIL no database $::env(SNAPSHOT_DB)"
  exit 1
}
read_db $::env(SNAPSHOT_DB)
set block [ord::get_db_block]
set out [open $::env(SNAPSHOT_OUT).part w]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
proc kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential]} {
    return register
  }
  if {[$master isFiller] || [string match "sg13g2_fill_*" [$master getName]]} {
    return fill
  }
  return cell
}
proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"

# instances
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  puts $out "inst [$inst getName] [$master getName] [kind $master] $x $y [$inst getOrient]"
}

# clock nets: the driver, then each load pin
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [output_iterm $net]
  set name [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
  puts $out "clock_net [$net getName] $name"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    puts $out "clock_load [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]"
  }
}

# out_* pins, each with the register behind it through buffers
foreach bterm [$block getBTerms] {
  if {![string match "out_*" [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
    }
  }
  set net [$bterm getNet]
  while 1 {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      puts $out "port_register [$bterm getName] -"
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      puts $out "port_register [$bterm getName] [$inst getName]"
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      puts $out "port_register [$bterm getName] -"
      break
    }
    set net [$input getNet]
  }
}
puts $out "end"
close $out
file rename -force $::env(SNAPSHOT_OUT).part $::env(SNAPSHOT_OUT)
puts "snapshot $::env(SNAPSHOT_OUT)"
