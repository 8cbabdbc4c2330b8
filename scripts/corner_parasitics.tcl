# Parasitics of a routed database at one corner, as sign-off and the repair stage take them. The platform's
# extraction rules are nominal, so the SPEF's capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast,
# and the platform's wire settings lower the via resistance to 2 ohms, so the cuts get the technology LEF's values.
# Returns a phrase for the report.
proc lef_cut_resistances {lef} {
  set stream [open $lef]
  set found {}
  set layer ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    }
  }
  close $stream
  return $found
}

proc read_corner_parasitics {corner spef} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set cuts [lef_cut_resistances $platform/lef/sg13g2_tech.lef]
  if {![dict size $cuts]} {
    error "no cut resistance in the technology LEF"
  }
  set tech [[ord::get_db] getTech]
  dict for {layer ohms} $cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set nominal [file rootname $spef]_nominal.spef
  write_spef $nominal
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "$nominal has no capacitance unit of 1 PF to scale"
  }
  set stream [open $spef w]
  puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $stream
  read_spef $spef
  return "extraction with the platform's rules, capacitance scaled by $scale, cuts at the LEF's resistance"
}
