# ============================================================================
#  eco.tcl   Slew, capacitance, setup and hold repair on the routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/read.tcl
source $::env(SCRIPTS_DIR)/clock_reports.tcl
source $::env(SCRIPTS_DIR)/test_clocks.tcl

read_db $::env(RESULTS_DIR)/5_3_fill.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

set platform $::env(PLATFORM_DIR)
set reports $::env(RESULTS_DIR)/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Pins over their limits on the extracted wires
# ----------------------------------------------------------------------------
# The routed repair takes back a round that loses slack, and with it the
# slew repairs of that round, so a few long nets can end over the limit.
# Under case analysis the static test_mode tree carries no slew in any
# mode, and the repairs behind the tree shrank its buffers to delay cells
# (43 pins over the limit at the slow corner in sign-off on layout top-x).
# Sign-off checks the slew on every net, so the limits are read with the
# static inputs free, and set again as the modes' constraints give them.
set static_inputs [get_ports test_mode]
proc report_limits {file args} {
    global static_inputs
    foreach mode $::modes {
        set_mode $mode
        unset_case_analysis $static_inputs
    }
    report_check_types -max_slew -max_capacitance {*}$args -violators > $file
    foreach mode $::modes {
        set_mode $mode
        set_case_analysis [expr {$mode eq "func" ? 0 : 1}] $static_inputs
    }
    if {[llength $::modes]} {
        set_mode [lindex $::modes 0]
    }
}

flow_extract $platform/rcx_patterns.rules
report_limits $reports/eco_before.txt

proc violating_pins {file} {
    set pins {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $stream
    lsort -unique $pins
}

set pins [violating_pins $reports/eco_before.txt]
puts "eco: [llength $pins] pins over a slew or capacitance limit"

# The routed repair prices most nets quickly, so the full extraction can
# find a setup miss of a fraction of a picosecond that it did not see.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst setup slack %.2f ps, hold slack %.2f ps" $setup_slack $hold_slack]

# A net with a pin over its limit is split. Each load more than 40 um from
# the driver gets a repeater halfway to it, and the near loads, where they
# are more than twelve, go in groups of at most twelve by position to new
# buffers at the groups' centres. Only the new buffers move in legalization,
# and only the split nets are routed again. A repair_design over the whole
# level resized thousands of cells here and lost 213 ps of setup.
proc eco_buffer {loads x y} {
    global eco_count
    set buffer [insert_buffer \
        -buffer_cell BUFx12f_ASAP7_75t_R \
        -load_pins $loads \
        -buffer_name eco_buffer_[incr eco_count] \
        -net_name eco_net_$eco_count \
        -location [list $x $y]]
    [[sta::sta_to_db_inst $buffer] findITerm Y] getNet
}

proc split_net {net} {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
        # An input port drives the net
        set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name [lindex [get_ports -of_objects $net] 0]]] getBPins] 0] getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set driver_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set driver_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    } else {
        lassign [pin_location [sta::sta_to_db_pin $driver]] driver_x driver_y

        # A delay cell or a buffer below x4 that drives the net becomes a
        # BUFx4f of its threshold voltage first.
        set driver_inst [[sta::sta_to_db_pin $driver] getInst]
        set driver_master [[$driver_inst getMaster] getName]
        if {[regexp {^(HB\dxp67|BUFx[23])_ASAP7_75t_(R|L|SL)$} $driver_master -> kind flavor]} {
            $driver_inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavor]
        }
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [pin_location [sta::sta_to_db_pin $pin]] x y
        lappend loads [list $x $y $pin]
    }
    set new_nets {}
    set near {}
    foreach load $loads {
        lassign $load x y pin
        if {abs($x - $driver_x) + abs($y - $driver_y) < 40.0} {
            lappend near $load
            continue
        }
        lappend new_nets [eco_buffer [list $pin] [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
    }
    if {[llength $near] <= 12} {
        return $new_nets
    }
    set near [lsort -real -index 0 $near]
    set groups [expr {([llength $near] + 11) / 12}]
    set size [expr {([llength $near] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $near]} {incr first $size} {
        set group [lrange $near $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        lappend new_nets [eco_buffer [lmap load $group {lindex $load 2}] $x $y]
    }
    return $new_nets
}

# Hold repair works on estimated wires before routing, and after routing
# many of its chains hold far more slack than their buffers' delay. Each
# chain of hold buffers gives up as many buffers, from its source side, as its
# hold slack pays for at 25 ps a buffer after a 10 ps margin. The slack is
# taken without clock reconvergence credit, which the layout's timing gave up
# to 9 ps more generously than sign-off, so that a chain keeps its buffers
# wherever sign-off could see a miss.
proc hold_buffer {inst} {
    expr {$inst ne "NULL" && [regexp {^hold\d+$} [$inst getName]]}
}

proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : "NULL"}
}

proc spare_hold_buffers {} {
    sta::set_crpr_enabled 0
    set spare {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![hold_buffer $inst]} continue
        set input_net [[$inst findITerm A] getNet]
        set driver [$input_net getFirstOutput]
        if {$driver ne "NULL" && [hold_buffer [$driver getInst]] && [single_load $input_net] eq $inst} continue
        set chain [list $inst]
        set last $inst
        while {[hold_buffer [set next [single_load [[$last findITerm Y] getNet]]]]} {
            lappend chain $next
            set last $next
        }
        set slack [get_property [get_pins "[string map {\\ {}} [$last getName]]/Y"] slack_min]
        if {![string is double -strict $slack]} continue
        set count [expr {min([llength $chain], int(floor(($slack - 10.0) / 25.0)))}]
        if {$count > 0} {
            lappend spare {*}[lrange $chain 0 [expr {$count - 1}]]
        }
    }
    sta::set_crpr_enabled 1
    return $spare
}

# One round of repairs, legalization of the changed cells and routing of
# the changed nets
proc eco_round {pins setup_slack hold_slack spare} {
    global block reports eco_count hold_aim test_clocks_led
    set nets {}
    foreach name $pins {
        set net [get_nets -of_objects [get_pins $name]]
        dict set nets [get_full_name $net] $net
    }
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    set touched {}
    if {!$test_clocks_led} {
        lappend touched {*}[lead_test_clocks]
        set test_clocks_led 1
    }
    if {[llength $spare]} {
        set joined {}
        foreach inst $spare {
            lappend joined [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
        }
        remove_buffers {*}[lmap inst $spare {$inst getName}]
        foreach name [lsort -unique $joined] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend touched $net
            }
        }
        puts "eco: [llength $spare] spare hold buffers removed"
    }
    dict for {name net} $nets {
        lappend touched [sta::sta_to_db_net $net] {*}[split_net $net]
    }
    puts "eco: [dict size $nets] nets split"
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 2
    }
    if {$hold_slack < $hold_aim} {
        repair_timing -hold -hold_margin $hold_aim -hold_missed_only
    }

    # Cells that were neither added nor resized stay where they are.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

    detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

# Hold ends under the stage's own margin are repaired here on the full
# extraction. The layout's clock trees extract a few picoseconds apart from
# sign-off's, and its reconvergence credit differs with them.
set hold_aim $::env(ECO_HOLD_MARGIN)
set eco_count 0
set test_clocks_led 0
set spare [expr {$::env(REMOVE_SPARE_HOLD_BUFFERS) ? [spare_hold_buffers] : {}}]
puts "eco: [llength $spare] spare hold buffers"
if {[llength $pins] || $setup_slack < 0 || $hold_slack < $hold_aim || [llength $spare]} {
    eco_round $pins $setup_slack $hold_slack $spare

    # A second round mends what the first left on the extracted wires.
    flow_extract $platform/rcx_patterns.rules
    report_limits $reports/eco_second.txt
    set pins [violating_pins $reports/eco_second.txt]
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: second round, %d pins over a limit, setup slack %.2f ps, hold slack %.2f ps" \
              [llength $pins] $setup_slack $hold_slack]
    if {[llength $pins] || $setup_slack < 0 || $hold_slack < $hold_aim} {
        eco_round $pins $setup_slack $hold_slack {}
    }
}

# ----------------------------------------------------------------------------
#  Threshold voltage share
# ----------------------------------------------------------------------------
# Setup repair at global route swaps cells to SLVT freely (19% of the top's
# cells after the tree, 30% after routing on layout top-l), and at most 28%
# may be SLVT. The SLVT cells with the most setup slack, 20 ps or more, go to
# LVT, which keeps their footprint and wires, until 27% are left. Clock
# cells stay, and a batch of a hundred that loses setup anywhere is taken
# back.
proc vt_census {} {
    set cells 0
    set slvt {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} continue
        incr cells
        if {$flavor eq "SL"} {
            lappend slvt $inst
        }
    }
    list $cells $slvt
}

proc lvt_recovery {share} {
    set db [ord::get_db]
    lassign [vt_census] cells slvt
    set excess [expr {[llength $slvt] - int(floor($share * $cells))}]
    if {$excess <= 0} {
        return 0
    }
    set candidates {}
    foreach inst $slvt {
        set name [$inst getName]
        if {[regexp {clk|clock|lockup} $name] || [regexp {^ICG} [[$inst getMaster] getName]]} continue
        set worst 1e9
        foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst > 20.0} {
            lappend candidates [list $worst $inst]
        }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set swapped 0
    set batch 100
    for {set first 0} {$swapped < $excess && $first < [llength $candidates]} {incr first $batch} {
        set tns_before [sta::total_negative_slack_cmd max]
        set done {}
        foreach entry [lrange $candidates $first [expr {$first + $batch - 1}]] {
            set inst [lindex $entry 1]
            set master [$inst getMaster]
            set lvt [$db findMaster [regsub {_SL$} [$master getName] {_L}]]
            if {$lvt eq "NULL"} continue
            $inst swapMaster $lvt
            lappend done $inst $master
        }
        if {[sta::total_negative_slack_cmd max] < $tns_before - 1e-13} {
            foreach {inst master} $done {
                $inst swapMaster $master
            }
            break
        }
        incr swapped [expr {[llength $done] / 2}]
    }
    return $swapped
}

set recovered [lvt_recovery 0.27]
lassign [vt_census] cells slvt
puts [format "eco: %d SLVT cells to LVT, %.1f%% of %d cells left in SLVT" $recovered \
          [expr {100.0 * [llength $slvt] / $cells}] $cells]

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final

# ----------------------------------------------------------------------------
#  Final timing
# ----------------------------------------------------------------------------
flow_extract $platform/rcx_patterns.rules
report_worst_slack -max > $reports/final_wns.txt
report_worst_slack -min >> $reports/final_wns.txt
report_tns >> $reports/final_wns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/final_paths.txt
report_limits $reports/final_electrical.txt -max_fanout
report_design_area > $reports/final_area.txt
report_clock_ports $reports/final_clock_ports.txt
report_hold_share $reports/final_hold_share.txt
set out [open $reports/final_test_clocks.txt w]
dict for {part entry} [test_clock_offsets] {
    lassign $entry offset test_clock arrival
    puts $out [format "%-8s %-10s arrival %6.1f ps  %+.1f ps from its aim (%.0f ps ahead of the core clock alignment) at the slow corner" \
                   $part $test_clock $arrival $offset $test_clock_lead]
}
close $out
