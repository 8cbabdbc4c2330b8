# ECO of the output bus, in two steps with an extraction between them. The move step takes the out_* pins to the
# southern third of the east edge in the base's order, moves the port registers and the cells between them and the
# pins after them, and routes the nets that changed. The repair step times that layout with its extracted wires at
# every corner, mends the changed paths with the clock tree held, and routes what it changed.
set source $::env(ECO_SOURCE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(ECO_STEP)
set moved_db $results/6_0_moved.odb
set moved_nets_file $results/6_0_moved_nets.txt
file mkdir $results $reports

# libraries
set corners [concat $::env(CORNERS) typ]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
if {$step eq "move"} {
    read_db $source/6_final.odb
} else {
    read_db $moved_db
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a net's pins with their cells, masters and places, and its ports' shapes
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend pins "[$bterm getName]/[$box xMin]/[$box yMin]/[$box xMax]/[$box yMax]"
        }
    }
    return [lsort $pins]
}

proc record_layout {} {
    array unset ::signature_before
    array unset ::master_before
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set ::signature_before([$net getName]) [net_signature $net]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set ::master_before([$inst getName]) [[$inst getMaster] getName]
    }
}
proc is_changed {net} {
    set name [$net getName]
    return [expr {![info exists ::signature_before($name)] || $::signature_before($name) ne [net_signature $net]}]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
# The port register behind a pin, and the buffers and delay cells between them, pin side first.
proc port_chain {bterm} {
    set chain {}
    set net [$bterm getNet]
    while 1 {
        set driver [output_iterm $net]
        if {$driver eq ""} {
            utl::error ECO 1 "[$bterm getName] has no register behind it"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return [list $inst $chain]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            utl::error ECO 2 "[$inst getName] between [$bterm getName] and its register is no buffer"
        }
        lappend chain $inst
        set net [$input getNet]
    }
}

# legalize the moved cells
# Every cell of the base but the moved ones stays where it is, resized or not; only the moved and the new cells are
# placed.
proc legalize {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[info exists ::is_moved($name)] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {![info exists ::master_before($name)]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# wires of every net whose pins changed or moved are removed, for the router to lay again
proc remove_changed_wires {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || ![is_changed $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend names [$net getName]
    }
    return $names
}

array set is_moved {}
record_layout
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if {$step eq "move"} {
    # pins
    # The bus keeps the base's order, south to north, at a pitch of 20 Metal3 tracks, and its northern pin lies half
    # a pitch below the boundary of the southern third, nearest the output stage's region.
    set die [$block getDieArea]
    set die_width [ord::dbu_to_microns [$die xMax]]
    set boundary [expr {[ord::dbu_to_microns [$die dy]] / 3.0}]
    set track 0.42
    set pitch 8.4
    set bterms {}
    foreach bterm [$block getBTerms] {
        if {![string match "out_*" [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend bterms [list [expr {[$box yMin] + [$box yMax]}] $bterm]
    }
    set bterms [lmap item [lsort -integer -index 0 $bterms] {lindex $item 1}]
    set top [expr {floor(($boundary - $pitch / 2.0) / $track) * $track}]
    set first [expr {$top - ([llength $bterms] - 1) * $pitch}]
    set index 0
    foreach bterm $bterms {
        set y [expr {round(($first + $index * $pitch) / $track) * $track}]
        place_pin -pin_name [$bterm getName] -layer Metal3 -location [list [expr {$die_width - 0.5}] $y] -pin_size {1.0 0.2}
        puts [format "eco: pin %s at %.2f um" [$bterm getName] $y]
        incr index
    }

    # port registers
    # Each port register and its buffers go to the pin's row at the east end of the core, pin side first, and the
    # legalization below finds them free sites nearby. The leaf buffers stay, so each register keeps its leaf net.
    set core [$block getCoreArea]
    set row_height [expr {round(3.78 * $dbu)}]
    set core_east [expr {[$core xMax] - round(1.44 * $dbu)}]
    set moved {}
    set port_registers {}
    foreach bterm $bterms {
        lassign [port_chain $bterm] register chain
        lappend port_registers $register
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
        set x $core_east
        foreach inst [concat $chain [list $register]] {
            set x [expr {$x - [[$inst getMaster] getWidth]}]
            $inst setLocation $x $row_y
            lappend moved $inst
            set is_moved([$inst getName]) 1
        }
    }
    puts "eco: [llength $port_registers] port registers and [expr {[llength $moved] - [llength $port_registers]}] cells between them and their pins moved"

    # ties
    # A port register's tied reset shares a tie cell with registers that stay, so the moved registers of each group of
    # up to eight along the edge get a tie cell of their own beside them, as the floorplan's tie sharing allows.
    set ties 0
    set group {}
    proc tie_group {group} {
        upvar ties ties block block dbu dbu
        if {![llength $group]} return
        set x 0
        set y 0
        foreach item $group {
            lassign $item iterm master
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set master [lindex $group 0 1]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_$ties]
        set net [odb::dbNet_create $block eco_tie_net_$ties]
        [$tie findITerm [dict get {sg13g2_tiehi L_HI sg13g2_tielo L_LO} $master]] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        $tie setLocation [expr {$x / [llength $group] - round(4.8 * $dbu)}] [expr {$y / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr ties
    }
    foreach master {sg13g2_tiehi sg13g2_tielo} {
        set group {}
        foreach register $port_registers {
            foreach iterm [$register getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal]} continue
                set driver [output_iterm $net]
                if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $master} continue
                lappend group [list $iterm $master]
                if {[llength $group] == 8} {
                    tie_group $group
                    set group {}
                }
            }
        }
        tie_group $group
    }
    puts "eco: $ties tie cells added beside the port registers"

    legalize
    foreach inst $moved {
        lassign [$inst getLocation] x y
        puts [format "eco: %s at %.2f %.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

    # route the moved nets
    set names [remove_changed_wires]
    set stream [open $moved_nets_file w]
    puts $stream [join $names \n]
    close $stream
    puts "eco: [llength $moved] cells moved, $ties tie cells added, [llength $names] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $reports/6_0_eco_move_drc.rpt -verbose 1
    write_db $moved_db
    exit
}

# The repair step's nets changed by the ECO so far: those that the move step routed again.
set stream [open $moved_nets_file]
array set moved_net {}
foreach name [split [read -nonewline $stream] \n] {
    set moved_net($name) 1
}
close $stream

proc read_extracted {} {
    foreach corner $::corners {
        read_spef -corner $corner $::results/6_0_moved_$corner.spef
    }
}
read_extracted

# constraints
# The port budgets count from the tree's mean arrival, which needs the parasitics, and set_load reaches the timer
# only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(TWILL_SDC)
read_extracted

proc report_state {stage} {
    puts "eco: $stage"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    foreach corner $::corners {
        report_check_types -max_slew -max_capacitance -violators -scenes $corner -digits 3
    }
    foreach corner $::env(CORNERS) {
        report_checks -to [get_ports out_*] -path_delay max -scenes $corner -format end -digits 3
        report_checks -to [get_ports out_*] -path_delay min -scenes $corner -format end -digits 3
        report_checks -from [get_ports sym_*] -path_delay max -scenes $corner -format end -digits 3
        report_checks -from [get_ports sym_*] -path_delay min -scenes $corner -format end -digits 3
    }
}
report_state "moved and routed"
# Nets that the repair makes or changes get wires estimated from their placement, the others keep their extracted
# values.
est::set_parasitics_src placement

# clock tree held
# Every cell that drives a clock net keeps its master, and no clock net gets a buffer. Registers stay free, since
# the repair cannot put a hold buffer in front of a held cell, and the legalization holds them instead.
set held_cells {}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend held_nets [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend held_cells [get_cells [[$iterm getInst] getName]]
        }
    }
}
set_dont_touch $held_nets
set_dont_touch $held_cells
puts "eco: [llength $held_nets] clock nets and [llength $held_cells] clock cells held"

# slew and capacitance
# Each driver off the clock tree whose net the ECO changed and that breaks a limit at some corner gets a strong
# buffer beside it, with the repair stage's margins of 10% below the cells' slew limit and below 300 fF. Nets that
# the ECO leaves as they are keep the base's state.
set_max_transition 2.25 [current_design]
set_max_capacitance 0.27 [current_design]
proc buffer_electrical_misses {round} {
    set block [ord::get_db_block]
    set nets {}
    foreach corner $::corners {
        set report $::reports/6_0_eco_electrical_${round}_$corner.rpt
        report_check_types -max_slew -max_capacitance -violators -scenes $corner > $report
        set stream [open $report]
        while {[gets $stream line] >= 0} {
            if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
            set slash [string last / $name]
            set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 $slash-1]]]
            set net [[$inst findITerm [string range $name $slash+1 end]] getNet]
            if {[$net getSigType] eq "CLOCK"} continue
            set name [$net getName]
            if {![info exists ::moved_net($name)] && ![is_changed $net]} continue
            dict set nets $name $net
        }
        close $stream
    }
    set count 0
    dict for {name net} $nets {
        set driver [output_iterm $net]
        if {$driver eq ""} continue
        set box [$driver getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        puts "eco: net $name gets a buffer at its driver [[$driver getInst] getName]"
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -location [list $x $y] \
            -buffer_name eco_electrical_${round}_$count
        incr count
    }
    return $count
}
set electrical_buffers [buffer_electrical_misses first]

# setup, then hold with its margin, at every corner
# The setup margin is the repair stage's. The hold margin of 0.08 ns lies below the base's worst hold slack, 0.085 ns
# at the fast corner, so that the repair touches no path that the ECO left as it was, and it still covers twice the
# 0.04 ns by which the placement estimate of a changed net missed its routed hold in run r6. Buffer removal is left
# out, as in the repair stage, since it stops the session under the incremental global route (GRT-0703).
repair_timing -setup -setup_margin 0.15 -skip_last_gasp -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 0.08 -setup_margin 0.05

# resized cells keep their sites
# The frozen check allows a cell a new size but no new site, and in a run of 3fc6c08 legalization moved two buffers
# that had grown into their neighbours. A resized cell that overlaps a cell of the base gets its old size back and
# keeps it, and the repair runs again.
proc misfit_cells {} {
    set block [ord::get_db_block]
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists ::is_moved($name)] || ![info exists ::master_before($name)]} continue
        if {$::master_before($name) ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    set misfits {}
    foreach inst $resized {
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            set name [$other getName]
            if {$other eq $inst || [info exists ::is_moved($name)] || ![info exists ::master_before($name)]} continue
            set other_box [$other getBBox]
            if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
                [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
                lappend misfits $inst
                break
            }
        }
    }
    return $misfits
}
set restored {}
set repair_rounds 1
while {[llength [set misfits [misfit_cells]]]} {
    if {$repair_rounds == 4} {
        utl::error ECO 4 "[llength $misfits] resized cells still overlap their neighbours"
    }
    foreach inst $misfits {
        set name [$inst getName]
        puts "eco: $name keeps $::master_before($name) and its site"
        $inst swapMaster [[ord::get_db] findMaster $::master_before($name)]
        $inst setDoNotTouch 1
        lappend restored $inst
    }
    repair_timing -setup -setup_margin 0.15 -skip_last_gasp -skip_buffering -skip_buffer_removal
    repair_timing -hold -hold_margin 0.08 -setup_margin 0.05
    incr repair_rounds
}
foreach inst $restored {
    $inst setDoNotTouch 0
}
puts "eco: [llength $restored] resized cells restored in [expr {$repair_rounds - 1}] more repair rounds"
incr electrical_buffers [buffer_electrical_misses second]

# SRAM pins that lost their diode
source $::env(TWILL_FLOW)/macro_pin_diodes.tcl
add_macro_pin_diodes eco_macro_pin_diode
report_state "repaired, before legalization"
legalize

# input port nets
# The repair stage gives an input port net that it changes a buffer beside its pin. This ECO has no reason to
# change one, so a changed input port net stops the run instead.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [is_changed $net]} {
        utl::error ECO 3 "input port net [$net getName] changed"
    }
}

set names [remove_changed_wires]
puts "eco: $electrical_buffers electrical buffers added, [llength $names] nets to route again"
global_route -end_incremental

# route
# The clock nets were held for the repair only. The move can leave an antenna on a port register's clock leaf, and
# a held net stops repair_antennas (ODB-0373), so the hold ends here. Jumpers come first, so that a clock net gets a
# diode only where they fail.
unset_dont_touch $held_nets
unset_dont_touch $held_cells
detailed_route -output_drc $reports/6_0_eco_drc.rpt -verbose 1
# Diodes take free sites only: every placed cell stays locked while they go in, since legalizing them moved two
# unchanged buffers in a run of 3eeab1b, which the frozen check does not allow.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 2} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/6_0_eco_drc.rpt -verbose 1
    incr antenna_rounds
}
while {[check_antennas] && $antenna_rounds < 4} {
    repair_antennas
    detailed_route -output_drc $reports/6_0_eco_drc.rpt -verbose 1
    incr antenna_rounds
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_antennas -report_file $reports/6_0_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
