# Every SRAM input, and every gate that an SRAM output drives, must have an antenna diode on its net within the reach
# that the flow uses. CHECK_BREAK names an SRAM pin whose diodes are removed before the count, for the check's own
# bad case. A database that cannot be read, or one without SRAMs, fails.
source [file dirname [info script]]/../flow/macro_pin_diodes.tcl

if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "MACRO DIODES FAIL cannot read $::env(CHECK_DB): $message"
  exit 1
}
set block [ord::get_db_block]

# remove the diodes of one pin's net
if {[info exists ::env(CHECK_BREAK)]} {
  set name $::env(CHECK_BREAK)
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 $slash-1]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name $slash+1 end]]] eq "NULL"} {
    puts "MACRO DIODES FAIL no pin $name to break"
    exit 1
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      puts "break: diode [[$other getInst] getName] removed from $name"
      odb::dbInst_destroy [$other getInst]
    }
  }
}

set targets [macro_diode_targets]
if {[llength $targets] == 0} {
  puts "MACRO DIODES FAIL no SRAM pins found"
  exit 1
}
set bare [bare_macro_pins]
foreach iterm $bare {
  puts [format "  bare %s/%s net %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
}
set reach [format %.0f $::macro_pin_diode_reach]
if {[llength $bare]} {
  puts "MACRO DIODES FAIL [llength $bare] of [llength $targets] pins without a diode within $reach um"
  exit 1
}
puts "MACRO DIODES PASS [llength $targets] pins, each with a diode within $reach um"
