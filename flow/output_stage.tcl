# The output stage's last registers stay where the ECO of the output bus finds them: near the east edge at the
# boundary of its middle and southern thirds, so that the port registers behind them reach the pins of either
# revision. They are set inside a region after global placement, which diverges with the region present, and its
# group holds them there through every legalization; other cells may share the region.
set block [ord::get_db_block]

# the instance behind a net, through the port buffers
proc twill_driver {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

set sources {}
foreach bterm [$block getBTerms] {
  if {![string match "out_*" [$bterm getName]]} {
    continue
  }
  set port_register [twill_driver [$bterm getNet]]
  if {$port_register eq "" || ![[$port_register getMaster] isSequential]} {
    utl::error FLW 910 "[$bterm getName] is not driven by a register"
  }
  set source [twill_driver [[$port_register findITerm D] getNet]]
  if {$source eq "" || ![[$source getMaster] isSequential]} {
    utl::error FLW 911 "port register [$port_register getName] is not fed by a register"
  }
  lappend sources $source
}

set core [$block getCoreArea]
set die [$block getDieArea]
set site_width 0.48
set row_height 3.78
set width 80.0
set height 75.6
set boundary [expr {[ord::dbu_to_microns [$die yMin]] + [ord::dbu_to_microns [$die dy]] / 3.0}]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set x1 [expr {[ord::dbu_to_microns [$core xMax]] - 4.8}]
set x0 [expr {$core_x0 + floor(($x1 - $width - $core_x0) / $site_width) * $site_width}]
set y0 [expr {$core_y0 + round(($boundary - $height / 2.0 - $core_y0) / $row_height) * $row_height}]
set y1 [expr {$y0 + $height}]

set region [odb::dbRegion_create $block output_stage]
odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] \
  [ord::microns_to_dbu $y1]
set group [odb::dbGroup_create $region output_stage]

# registers in a grid of 8 columns from the region's south-west corner
set column_pitch 9.6
set row_pitch 7.56
set index 0
# Order them by name: the odb handles name memory addresses, whose order changes from run to run.
foreach name [lsort -unique [lmap inst $sources {$inst getName}]] {
  set inst [$block findInst $name]
  $group addInst $inst
  set x [expr {$x0 + ($index % 8) * $column_pitch}]
  set y [expr {$y0 + ($index / 8) * $row_pitch}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  incr index
}
utl::report "output stage: $index registers held in ($x0, $y0) to ($x1, $y1)"
