# die outline
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc twill_macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}*" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  utl::error FLW 903 "no macro in $wrapper"
}

# names: bus bits in index order
proc twill_pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    lappend names {*}$bits
  }
  return $names
}

# pins along one edge, centred on a coordinate, at a pitch that is a whole number of tracks
proc twill_edge_pins {names edge centre pitch} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west {
        set along [expr {round($along / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list 0.5 $along] -pin_size {1.0 0.2}
      }
      east {
        set along [expr {round($along / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_width - 0.5}] $along] -pin_size {1.0 0.2}
      }
      north {
        set along [expr {round($along / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $along [expr {$die_height - 0.5}]] -pin_size {0.2 1.0}
      }
      south {
        set along [expr {round($along / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $along 0.5] -pin_size {0.2 1.0}
      }
    }
    incr index
  }
}

# symbol input, west middle
twill_edge_pins [twill_pin_names {sym_valid sym_i[*] sym_q[*]}] west [expr {$die_height / 2.0}] 4.2

# output bus, east middle third
twill_edge_pins [twill_pin_names {out_valid out_dec_i[*] out_dec_q[*] out_soft_i[*] out_soft_q[*]}] east \
  [expr {$die_height / 2.0}] 8.4

# clocks, resets and ring, north in the gap west of u_delay128
set west_box [twill_macro_box u_rx_window]
set east_box [twill_macro_box u_delay128]
set gap_centre [expr {([lindex $west_box 2] + [lindex $east_box 0]) / 2.0}]
twill_edge_pins [twill_pin_names {ring_in_valid ring_in_data[*] ring_clk ring_rst_n clk rst_n ring_out_valid \
  ring_out_data[*]}] north $gap_centre 1.44

# scan, south in the channels at both ends of the south row
set east_box [twill_macro_box u_rx_spectrum0]
set channel_centre [expr {[lindex $east_box 0] / 2.0}]
twill_edge_pins [twill_pin_names {scan_en test_mode scan_in[*]}] south $channel_centre 4.8
set west_box [twill_macro_box u_fb_taps]
set channel_centre [expr {([lindex $west_box 2] + $die_width) / 2.0}]
twill_edge_pins [twill_pin_names {scan_out[*]}] south $channel_centre 4.8
