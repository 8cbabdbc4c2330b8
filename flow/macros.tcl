# core outline
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]
set site_width 0.48
set row_height 3.78

# a macro by its wrapper's instance name, which must hold exactly one of the expected master
proc twill_find_macro {wrapper master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[string match "${wrapper}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc twill_snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc twill_place {wrapper master x y orient} {
  set inst [twill_find_macro $wrapper $master]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return $inst
}

set dual RM_IHPSG13_2P_256x32_c2_bm_bist
set narrow RM_IHPSG13_1P_256x32_c2_bm_bist
set wide RM_IHPSG13_1P_256x64_c2_bm_bist
set dual_width 702.83
set dual_height 136.97
set narrow_width 416.64
set narrow_height 118.78
set wide_width 784.48
set pin_gap 40.0
set middle_gap 60.0
set west_channel 60.0
set tap_share 0.5

# strips side by side keep 4.8 um apart, since their edge shapes break the Metal1, Metal3 and well spacing rules
# where two of them touch; the widest of those rules is 3.2 um between buried n-layers
set strip_gap 4.8

# north row, pins south over the engine band; the gap west of u_delay128 carries the north pins and the clock trunk
set north_y [expr {$core_y + floor(($core_height - $dual_height) / $row_height) * $row_height}]
set x [expr {$core_x}]
twill_place u_rx_window $dual $x $north_y R0
set x [expr {$core_x + [twill_snap [expr {$dual_width + $pin_gap}] $site_width]}]
twill_place u_delay128 $dual $x $north_y R0
set x [expr {$x + [twill_snap [expr {$dual_width + $strip_gap}] $site_width]}]
twill_place u_delay64 $dual $x $north_y R0
if {$x + $dual_width > $core_x + $core_width + 1e-3} {
  utl::error FLW 902 "north row overruns the core by [expr {$x + $dual_width - $core_x - $core_width}] um"
}

# middle row, pins south over the tap band, short of both ends and split by a gap for the traffic between bands;
# tap_share is the tap band's part of the height between the rows
set band_height [expr {($north_y - $core_y - $dual_height - $narrow_height) * $tap_share}]
set middle_y [expr {$core_y + [twill_snap [expr {$dual_height + $band_height}] $row_height]}]
set middle_width [expr {2 * $wide_width + $middle_gap}]
set x [expr {$core_x + [twill_snap [expr {($core_width - $middle_width) / 2.0}] $site_width]}]
twill_place u_eq_spectrum $wide $x $middle_y R0
set x [expr {$x + [twill_snap [expr {$wide_width + $middle_gap}] $site_width]}]
twill_place u_dec_spectrum $wide $x $middle_y R0

# south row, pins north, with a channel at the west end for the scan pins and the east end kept clear of the
# southern third of the east edge
set x [expr {$core_x + [twill_snap $west_channel $site_width]}]
twill_place u_rx_spectrum0 $narrow $x $core_y MX
set x [expr {$x + [twill_snap [expr {$narrow_width + $strip_gap}] $site_width]}]
twill_place u_rx_spectrum1 $narrow $x $core_y MX
set x [expr {$x + [twill_snap [expr {$narrow_width + $strip_gap}] $site_width]}]
twill_place u_ff_taps $dual $x $core_y MX
set x [expr {$x + [twill_snap [expr {$dual_width + $strip_gap}] $site_width]}]
twill_place u_fb_taps $dual $x $core_y MX
if {$x + $dual_width > $core_x + $core_width - 200.0} {
  utl::error FLW 904 "south row reaches within 200 um of the east edge"
}

source $::env(TWILL_FLOW)/pins.tcl
