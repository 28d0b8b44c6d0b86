# ============================================================================
#  halt.tcl   Score 0 for crossed clip bounds on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/read.tcl
source $::env(SCRIPTS_DIR)/clock_reports.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints

set platform $::env(PLATFORM_DIR)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "halt: no instance $name"
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|DHL|DLL)} [$master getName]]}
}

# ----------------------------------------------------------------------------
#  Timing before the change
# ----------------------------------------------------------------------------
flow_extract $platform/rcx_patterns.rules
set out [open $reports/halt_before.txt w]
puts $out [format "setup %.2f ps  hold %.2f ps" \
               [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
report_checks -path_delay max -group_path_count 3 -to [get_cells u_score.sc_score*] >> $reports/halt_before.txt

# ----------------------------------------------------------------------------
#  Entry points of the reset into the score register cones
# ----------------------------------------------------------------------------
# The score registers are zero while the core reset is asserted, and their
# next state reaches the reset through the select gates of the clip. Where
# the reset enters gates whose outputs feed only those registers, it is
# replaced by the reset or the halt (a valid total with crossed bounds), so
# a halted event takes the reset's value of 0. The gates shared with the tag
# and the enable keep the reset itself. The bounds are settled at edge 22
# and the valid flag at edge 23, so the new gates run beside the compare
# paths, not on them.
set reset_source [find_inst {u_core_reset.u_sync.second_q$_DFF_P_}]
set reset_polarity [dict create [[$reset_source findITerm QN] getNet] 1]
set queue [list [[$reset_source findITerm QN] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set value [dict get $reset_polarity $net]
        } elseif {[regexp {^INV} $master]} {
            set value [expr {1 - [dict get $reset_polarity $net]}]
        } else {
            continue
        }
        set next [output_net $inst]
        if {$next ne "NULL" && ![dict exists $reset_polarity $next]} {
            dict set reset_polarity $next $value
            lappend queue $next
        }
    }
}

# The database keeps the escapes of bus indices in instance names.
set score_registers {}
foreach inst [$block getInsts] {
    if {[string match {u_score.sc_score*} [$inst getName]] && [$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
        lappend score_registers $inst
    }
}
if {[llength $score_registers] != 24} {
    error "halt: [llength $score_registers] score registers found, 24 expected"
}

# Fan-in cone of the score registers' D pins, up to registers and macros
set cone [dict create]
set stack {}
foreach inst $score_registers {
    lappend stack [[$inst findITerm D] getNet]
}
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[sequential $inst] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend stack [$iterm getNet]
        }
    }
}

# Gates whose every load is a score register's D pin or such a gate
set score_names [lmap inst $score_registers {$inst getName}]
set own [dict create]
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $cone {
        if {[dict exists $own $name]} continue
        set net [output_net $inst]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        set inside 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set load [[$iterm getInst] getName]
            set pin [[$iterm getMTerm] getName]
            if {!([dict exists $own $load] || ($load in $score_names && $pin eq "D"))} {
                set inside 0
                break
            }
        }
        if {$loads && $inside} {
            dict set own $name $inst
            set changed 1
        }
    }
}

set entries {}
dict for {name inst} $own {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $reset_polarity $net]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $own [[$driver getInst] getName]]} continue
        lappend entries [list $iterm [dict get $reset_polarity $net]]
    }
}

# The plan found one entry of each polarity on release 1.2's top, a NOR
# of the upper selects and an AND of the middle one. Anything else means
# that the start database is not the one planned for.
set polarities [lsort [lmap entry $entries {lindex $entry 1}]]
if {$polarities ne {0 1}} {
    error "halt: [llength $entries] reset entries of polarities {$polarities}, one of each planned"
}

# ----------------------------------------------------------------------------
#  New gates
# ----------------------------------------------------------------------------
# run_n = not reset and not halt = (total_valid_n | bounds_crossed_n) & reset_n
# run   = its complement
# The registers' QN pins give the inverted flags, and the entry of negated
# polarity names a reset_n net.
set valid_n [[[find_inst {u_score.total_valid$_SDFF_PP0_}] findITerm QN] getNet]
set crossed_n [[[find_inst {u_score.bounds_crossed$_DFF_P_}] findITerm QN] getNet]
foreach entry $entries {
    lassign $entry iterm polarity
    if {$polarity == 0} {
        set reset_n [$iterm getNet]
    }
}

set touched [list $valid_n $crossed_n $reset_n]
foreach entry $entries {
    lappend touched [[lindex $entry 0] getNet]
}

set log [open $reports/halt_changes.txt w]
set added {}
foreach entry $entries {
    lassign $entry iterm polarity
    set load [$iterm getInst]
    set kind [expr {$polarity ? "halt_reset" : "halt_reset_n"}]
    set master [$db findMaster [expr {$polarity ? "OAI21x1_ASAP7_75t_R" : "OA21x2_ASAP7_75t_R"}]]
    set gate [odb::dbInst_create $block $master u_score.eco_$kind]
    set net [odb::dbNet_create $block u_score.$kind]
    [$gate findITerm A1] connect $valid_n
    [$gate findITerm A2] connect $crossed_n
    [$gate findITerm B] connect $reset_n
    [$gate findITerm Y] connect $net
    puts $log [format "%-22s %-20s drives %s/%s, which read %s" [$gate getName] [$master getName] \
                   [$load getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
    $iterm connect $net
    lappend touched $net
    lappend added [list $gate $load]
}

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
# Each gate goes beside the gate that it drives. Only the fill within 2 um
# of it in its own row and the rows above and below is taken out, every
# other cell is locked through legalization, and the gaps are filled again.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_removed 0
foreach pair $added {
    lassign $pair gate load
    set box [$load getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} continue
        set fill [$inst getBBox]
        if {abs([$fill xMin] - $x) <= 2 * $dbu && abs([$fill yMin] - $y) <= $row_height} {
            odb::dbInst_destroy $inst
            incr fill_removed
        }
    }
}
global_connect

set locked {}
set new_names [lmap pair $added {[lindex $pair 0] getName}]
foreach inst [$block getInsts] {
    if {[$inst getName] in $new_names} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set start_places [dict create]
foreach inst $locked {
    dict set start_places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
    if {[$inst getLocation] ne [dict get $start_places [$inst getName]]} {
        incr moved
    }
}
filler_placement -prefix HALT_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

set fill_added 0
foreach inst [$block getInsts] {
    if {[string match HALT_FILL_* [$inst getName]]} {
        incr fill_added
    }
}
foreach pair $added {
    lassign $pair gate load
    lassign [$gate getLocation] x y
    puts $log [format "%-22s placed at (%.3f, %.3f) um" [$gate getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $log "fill cells removed $fill_removed, added $fill_added; other cells moved $moved"

# ----------------------------------------------------------------------------
#  Routing of the changed nets
# ----------------------------------------------------------------------------
global_route -start_incremental
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $log "nets routed again: [join [lmap net $touched {$net getName}] {, }]"
close $log
# The congestion table goes to the log for the route check.
global_route -end_incremental -verbose -congestion_report_file $reports/halt_congestion.rpt

detailed_route \
    -output_drc $reports/halt_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# The router's report lists every violation that it left. A stage that
# fails here writes no database.
if {![file exists $reports/halt_drc.rpt] || [file size $reports/halt_drc.rpt] > 0} {
    error "halt: the router left violations, see $reports/halt_drc.rpt"
}

save_stage final

# ----------------------------------------------------------------------------
#  Timing after the change
# ----------------------------------------------------------------------------
flow_extract $platform/rcx_patterns.rules
set out [open $reports/halt_after.txt w]
puts $out [format "setup %.2f ps  hold %.2f ps" \
               [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
report_checks -path_delay max -group_path_count 3 -to [get_cells u_score.sc_score*] >> $reports/halt_after.txt
report_checks -path_delay max -through [get_pins u_score.eco_halt_reset*/Y] >> $reports/halt_after.txt
report_checks -path_delay min -through [get_pins u_score.eco_halt_reset*/Y] >> $reports/halt_after.txt
report_worst_slack -max > $reports/final_wns.txt
report_worst_slack -min >> $reports/final_wns.txt
report_tns >> $reports/final_wns.txt
