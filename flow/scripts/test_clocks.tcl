# ============================================================================
#  test_clocks.tcl   Partition test clock chains on extracted wires
# ============================================================================

# The tree stage aims each partition's test clock pin, through its repeater
# line and a chain of delay cells, at its core clock pin's arrival with the
# top's own difference between its test and core clocks added, on placement
# estimates. Routed and extracted, the lines and chains come out later than
# aimed: 17 to 25 ps on layout top-ab, up to 40 ps with couplings at the
# wires' far ends on top-ac (runs/top-ab.rst). In capture the top's
# registers and the partitions take aligned pulses, so a late partition
# loses hold on every path into it: the 640 inputs of each partition that
# take the broadcast features and weights among them. Each chain is
# therefore cut, from the pin end, to the length that brings the pin
# nearest a point 12 ps ahead of the aim, once after detailed routing,
# before the routed repair pads those inputs, and again in the ECO stage.
# Capture pulses are 5 ns apart, so an early partition costs no setup; the
# few paths out of a partition into the top's registers (the maintenance
# busy flags into their synchronizers) had 31 ps of hold or more at the
# fast corner with no lead, and are repaired for hold with the rest. A
# chain is only shortened: a partition that is early already stays as it
# is.
set test_clock_lead 12.0

proc delay_chain {pin} {
    set chain {}
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"
           && [string match test_clock_delay* [[$driver getInst] getName]]} {
        set inst [$driver getInst]
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# The loads of each cell go to its input net, and the cells go.
proc cut_chain {cells} {
    set feed [[[lindex $cells end] findITerm A] getNet]
    foreach inst $cells {
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[lsearch -exact $cells [$iterm getInst]] >= 0} continue
            $iterm disconnect
            $iterm connect $feed
        }
    }
    foreach inst $cells {
        set output [[$inst findITerm Y] getNet]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    return $feed
}

# Each partition's test clock pin against its aim at the slow corner, in ps
# (later is positive), with the pin's clock
proc test_clock_offsets {} {
    global block test_clock_lead
    set partitions [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm test_clk] eq "NULL"} continue
        $inst getName
    }]
    if {![llength $partitions]} {
        return {}
    }
    set_mode capture
    set test_mean [mean_clock_arrival $::env(TEST_CLOCK) capture_slow]
    set_mode func
    set core_mean [mean_clock_arrival $::env(PORT_CLOCK) func_slow]
    set top_shift [expr {$test_mean - $core_mean}]
    set aims {}
    foreach part $partitions {
        dict set aims $part [expr {[pin_arrival $part/clk $::env(PORT_CLOCK) func_slow] + $top_shift - $test_clock_lead}]
    }
    set_mode capture
    set offsets {}
    foreach part $partitions {
        set test_pin $part/test_clk
        set test_clock [get_name [lindex [get_property [get_pins $test_pin] clocks] 0]]
        set arrival [pin_arrival $test_pin $test_clock capture_slow]
        dict set offsets $part [list [expr {$arrival - [dict get $aims $part]}] $test_clock $arrival]
    }
    set_mode func
    return $offsets
}

proc lead_test_clocks {} {
    set plans {}
    set_mode capture
    dict for {part entry} [test_clock_offsets] {
        lassign $entry offset test_clock arrival
        set_mode capture
        set chain [delay_chain $part/test_clk]
        # The pin's arrival with the k cells nearest it taken out is read
        # as the arrival at the k-th cell's input.
        set best 0
        set best_offset $offset
        for {set k 1} {$k <= [llength $chain]} {incr k} {
            set inst [lindex $chain [expr {$k - 1}]]
            set cut [expr {$offset - ($arrival - [pin_arrival [$inst getName]/A $test_clock capture_slow])}]
            if {abs($cut) < abs($best_offset)} {
                set best $k
                set best_offset $cut
            }
        }
        puts [format "eco: %s test clock %+.1f ps from its aim at the slow corner, %d delay cells; %d taken out, %+.1f ps expected" \
                  $part $offset [llength $chain] $best $best_offset]
        if {$best > 0} {
            lappend plans [lrange $chain 0 [expr {$best - 1}]]
        }
    }
    set_mode func

    set touched {}
    foreach cells $plans {
        lappend touched [cut_chain $cells]
    }
    return $touched
}

