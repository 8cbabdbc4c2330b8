# The floorplan gives every tied pin a tie cell of its own, about 9,000 cells and 2% of the core, nearly all on the
# reset pins of registers without reset. After global placement the ties of one small square share a cell, up to the
# kit's fanout limit of 8. Ties that reach an SRAM or a port keep their own cell.
set tie_square 32.0
set tie_fanout 8

proc tie_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc share_ties {master_name square fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buckets {}
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr before
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || $output eq ""} continue
    if {[llength [$output getBTerms]]} continue
    set loads [tie_loads $output]
    if {![llength $loads] || [llength $loads] >= $fanout} continue
    set shared 1
    foreach load $loads {
      if {[[[$load getInst] getMaster] isBlock]} {
        set shared 0
      }
    }
    if {!$shared} continue
    lassign [$inst getLocation] x y
    set key "[expr {int($x / $dbu / $square)}] [expr {int($y / $dbu / $square)}]"
    dict lappend buckets $key [list $x $inst $output $loads]
  }
  set removed 0
  dict for {key ties} $buckets {
    set keeper ""
    set kept_loads 0
    foreach tie [lsort -integer -index 0 $ties] {
      lassign $tie x inst net loads
      if {$keeper eq "" || $kept_loads + [llength $loads] > $fanout} {
        set keeper $net
        set kept_loads [llength $loads]
        continue
      }
      foreach load $loads {
        $load disconnect
        $load connect $keeper
      }
      incr kept_loads [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts [format "tie cells: %d of %d %s cells shared away" $removed $before $master_name]
}

# the platform's tie cells, named here as placement does not see the floorplan's settings
share_ties sg13g2_tiehi $tie_square $tie_fanout
share_ties sg13g2_tielo $tie_square $tie_fanout
