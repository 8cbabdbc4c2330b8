# Repair after routing: the finished database is timed with its extracted wires at every corner, the last slack,
# slew and capacitance misses are mended in place, and only the nets that changed are routed again. The clock tree
# is left as the tree stage built it. make runs the stage three times, each round on the previous round's result, so
# that every net the previous round's router laid again is judged by its extracted wires, nets the repair did not
# change among them.
set source $::env(REPAIR_SOURCE)
set round $::env(REPAIR_ROUND)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# libraries
# The typical corner joins the flow's two, since sign-off judges clock-pin slew and some capacitance there.
set corners [concat $::env(CORNERS) typ]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $source/$::env(REPAIR_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(REPAIR_STEP) eq "extract"} {
    # extraction
    # The extractor rewrites the wires it reads, which the detailed router then refuses (DRT-1010), so it runs in a
    # session of its own, the first of the two that make runs, and the repair reads the SPEF it leaves.
    # The platform's wire settings lower the via resistance in the database to 2 ohms, while the technology LEF and
    # sign-off take 20, so the cuts get the LEF's values back.
    proc lef_cut_resistances {} {
        set stream [open $::env(TECH_LEF)]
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
    set tech [[ord::get_db] getTech]
    puts "repair: cut resistances [lef_cut_resistances]"
    dict for {layer ohms} [lef_cut_resistances] {
        set cut [$tech findLayer $layer]
        $cut setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/6_0_${round}_extracted.spef

    # The kit's rules are nominal: like sign-off, scale the capacitance by 1.12 at the slow corner and 0.88 at the fast.
    set stream [open $results/6_0_${round}_extracted.spef]
    set spef [read $stream]
    close $stream
    set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}
    foreach corner $corners {
        set scale [dict get $capacitance_scale $corner]
        set stream [open $results/6_0_${round}_$corner.spef w]
        puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
        close $stream
    }
    unset spef
    exit
}

proc read_extracted {} {
    foreach corner $::corners {
        read_spef -corner $corner $::results/6_0_${::round}_$corner.spef
    }
}
read_extracted

# constraints
# The port budgets count from the tree's mean arrival, which needs the parasitics, and set_load in the constraints
# reaches the timer only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(TWILL_SDC)
read_extracted

proc report_state {stage} {
    puts "repair: $stage"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    foreach corner $::corners {
        report_check_types -max_slew -max_capacitance -violators -scenes $corner -digits 3
    }
}
report_state "extracted"

# record the layout before any change
set block [ord::get_db_block]
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
array set signature_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set signature_before([$net getName]) [net_signature $net]
}
array set master_before {}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# Nets that the repair makes or changes get wires estimated from their placement; the others keep their extracted
# values. repair_design is left out: it would read the fanout limit against the antenna diodes, and the placement
# estimate of a routed detour, neither of which sign-off sees.
est::set_parasitics_src placement

# clock tree helpers
proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]}]
}
proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
# the nets of the clk tree, from the register clock pins back through buffers and clock gates
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set queue [lmap pin [all_registers -clock clk -clock_pins] {$block findNet [get_full_name [get_nets -of_objects $pin]]}]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        set driver [output_iterm $net]
        if {$driver eq ""} continue
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
    return [dict values $nets]
}

# slew and capacitance
# Each driver whose net breaks a limit at some corner gets a strong buffer beside it that takes over the net. This
# runs again after the timing repair, whose resizing and hold buffers can leave new misses.
proc violating_pins {report corner} {
    set block [ord::get_db_block]
    set found {}
    report_check_types -max_slew -max_capacitance -violators -scenes $corner -digits 3 > $report
    set stream [open $report]
    set kind ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^max (slew|capacitance)$} $line -> kind]} continue
        if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name value]} continue
        # the database keeps the brackets of flattened instance names escaped, and those of bus pins plain
        set slash [string last / $name]
        if {$slash < 0} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 $slash-1]]]
        lappend found [list [$inst findITerm [string range $name $slash+1 end]] $kind $value]
    }
    close $stream
    return $found
}

# output capacitance limits of the cells, from the slow corner's Liberty, in pF
proc cell_capacitance_limits {} {
    set limits {}
    set stream [open [lindex $::env(SLOW_LIB_FILES) 0]]
    set cell ""
    set pin ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
        if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} continue
        if {[regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> limit]} {
            dict set limits $cell/$pin $limit
        }
    }
    close $stream
    return $limits
}
set capacitance_limits [cell_capacitance_limits]

# The design-wide limits list every load above 270 fF, and a load counts as a miss only within 10% of its driver's
# own limit, which is 300 fF for most cells and up to 4.8 pF for the strongest buffer.
proc electrical_miss_nets {pass} {
    set nets {}
    foreach corner $::corners {
        foreach miss [violating_pins $::reports/6_0_${::round}_electrical_${pass}_$corner.rpt $corner] {
            lassign $miss iterm kind value
            if {$kind eq "capacitance"} {
                set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
                set limit 0.3
                if {[dict exists $::capacitance_limits $key]} {
                    set limit [dict get $::capacitance_limits $key]
                }
                if {$value <= 0.9 * $limit} continue
            }
            set net [$iterm getNet]
            dict set nets [$net getName] $net
        }
    }
    # The SRAM outputs' 64 fF limit has no margin in the reports above, and sign-off read one SRAM output of run r14
    # at 64.9 fF, so their nets are held to 90% of it here.
    set sram_output_limit [expr {0.9 * 0.064e-12}]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach corner $::corners {
            if {[sta::Net_capacitance $net [sta::find_scene $corner] max] > $sram_output_limit} {
                set db_net [sta::sta_to_db_net $net]
                dict set nets [$db_net getName] $db_net
            }
        }
    }
    # the clock tree keeps the kit's own limits, as a buffer at a clock driver would add a level to its branch
    set clock_nets [lmap net [clock_tree_nets] {$net getName}]
    foreach name [dict keys $nets] {
        if {$name in $clock_nets} {
            dict unset nets $name
        }
    }
    return $nets
}
# SRAM inputs near their slew limit
# The router lays neighbouring nets again in every round, and in run r24 the last round's routing took an SRAM
# address net from 0.548 ns to 0.618 ns of slew, over the pin's limit of 0.595 ns. The SRAM inputs are held to 90%
# of their views' limits at each corner: a design-wide limit at that level lists every pin above it, of which only
# the SRAM inputs count here.
proc slow_sram_inputs {pass} {
    set iterms {}
    set sram_input_limits {slow 0.5952 fast 0.38 typ 0.476}
    foreach corner $::corners {
        set_max_transition [expr {0.9 * [dict get $sram_input_limits $corner]}] [current_design]
        foreach miss [violating_pins $::reports/6_0_${::round}_sram_inputs_${pass}_$corner.rpt $corner] {
            set iterm [lindex $miss 0]
            if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
                lappend iterms $iterm
            }
        }
    }
    set_max_transition $::cell_slew_limit [current_design]
    return [unique_iterms $iterms]
}

# A slow SRAM input is mostly a long wire, which a stronger driver does not shorten, so its buffer goes beside the
# pin and drives that pin alone.
proc buffer_electrical_misses {pass} {
    set block [ord::get_db_block]
    set count 0
    foreach iterm [slow_sram_inputs $pass] {
        set inst_name [[$iterm getInst] getName]
        set pin_name $inst_name/[[$iterm getMTerm] getName]
        foreach pin [get_pins -of_objects [get_cells $inst_name]] {
            if {[get_full_name $pin] eq $pin_name} break
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        puts "repair: SRAM input $pin_name gets a buffer beside it"
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list $x $y] \
            -buffer_name electrical_${::round}_${pass}_$count -net_name electrical_net_${::round}_${pass}_$count
        incr count
    }
    dict for {name net} [electrical_miss_nets $pass] {
        set driver [output_iterm $net]
        if {$driver eq ""} continue
        set box [$driver getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        puts "repair: net $name gets a buffer at its driver [[$driver getInst] getName]"
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -location [list $x $y] \
            -buffer_name electrical_${::round}_${pass}_$count
        incr count
    }
    return $count
}
# Sign-off's extraction read 0.1 ns more slew than this session's on a net around an SRAM strip in run r9, so
# slews within 10% of the cells' 2.507 ns limit count as misses here, and likewise loads within 10% of their
# driver's limit, as a net of run r11 read 301 fF at sign-off against 300 fF.
set cell_slew_limit 2.25
set_max_transition $cell_slew_limit [current_design]
set_max_capacitance 0.27 [current_design]

# settled rounds
# Each round's routing can disturb nets that no round judges afterwards, so the stage runs at least three rounds
# and at most five, and from the fourth on a round goes ahead only where its extraction of the previous round's
# result shows a miss. A settled round leaves the previous round's database as the result.
source $::env(TWILL_FLOW)/macro_pin_diodes.tcl
if {$round > 3} {
    set misses [expr {[dict size [electrical_miss_nets settle]] + [llength [slow_sram_inputs settle]]}]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set bare [llength [bare_macro_pins]]
    puts "repair: round $round finds $misses electrical misses, $bare SRAM pins without a diode, setup $setup, hold $hold"
    if {$misses == 0 && $bare == 0 && $setup >= 0 && $hold >= 0} {
        puts "repair: round $round settled"
        close [open $results/6_0_${round}_settled w]
        exit
    }
}

set electrical_buffers [buffer_electrical_misses first]

# setup, then hold with its margin, at every corner
# The margins cover the placement estimate of the nets that change, which missed a routed detour by 0.13 ns of
# setup and 0.04 ns of hold on run r6. Setup repair only resizes and swaps here: allowed to buffer, it strung 43
# buffers in series on one output-stage path of run r9 and left it 1.48 ns short, and removing a hold buffer under
# the incremental global route stops the session with GRT-0703 (run r24).
repair_timing -setup -setup_margin 0.15 -skip_last_gasp -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 0.10 -setup_margin 0.05
incr electrical_buffers [buffer_electrical_misses second]

# input port nets
# An input port net has no driver whose diffusion could drain the charge that its wires collect. A hold buffer far
# from its pin left 160 um of Metal2 on ring_in_data[7] in run r10, which neither diodes nor jumpers mended on the
# same layout, so each input port net that the repair changed gets a buffer beside its pin, and only a short wire
# stays on the port.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set edge_clearance [expr {round(3.0 * $dbu)}]
set port_inputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] in {clk ring_clk}} continue
    set name [$net getName]
    if {[info exists signature_before($name)] && $signature_before($name) eq [net_signature $net]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $edge_clearance), [$core xMax] - 4 * $edge_clearance)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $edge_clearance), [$core yMax] - 2 * $edge_clearance)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] port_input_${round}_$port_inputs]
    set loads [odb::dbNet_create $block port_input_net_${round}_$port_inputs]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $loads
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $loads
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "repair: input $name gets a buffer beside its pin"
    incr port_inputs
}
# SRAM pins that lost their diode
set pin_diodes [add_macro_pin_diodes macro_pin_diode_${round}]
report_state "repaired, before legalization"

# legalize
# Cells that neither came nor changed stay where they are, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved are removed, for the router to lay again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists signature_before($name)] && $signature_before($name) eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "repair: [llength $held] cells held, $electrical_buffers drivers buffered, $port_inputs input ports buffered, $pin_diodes pin diodes added, $rerouted nets to route again"
global_route -end_incremental

# route
# detailed_route reads the thread count of the session
detailed_route -output_drc $reports/6_0_${round}_repair_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $reports/6_0_${round}_repair_drc.rpt -verbose 1
    incr antenna_rounds
}
# Diodes could not mend a port net of run r10 that runs 160 um on Metal2 down the pin gap to a hold buffer: a
# jumper to a higher layer cuts the wire instead.
if {[check_antennas]} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/6_0_${round}_repair_drc.rpt -verbose 1
}
check_antennas -report_file $reports/6_0_${round}_repair_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
