# ============================================================================
#  view_check.tcl   Port timing of a routed level for its view
# ============================================================================
# CORNERS holds the one corner of this session. Each arc of the plan is
# measured on the routed level with its SPEF, the view's clocks, the plan's
# slews and load, and a zero port delay on the arc's clock, so that each
# figure reads as the view's table does from the clock pin's edge.

source $::env(SCRIPTS_DIR)/read.tcl
source $::env(SCRIPTS_DIR)/clock_reports.tcl

read_db $::env(RESULTS_DIR)/final.odb
set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
#  Plan
# ----------------------------------------------------------------------------
set file [open $::env(VIEW_PLAN)]
set arcs {}
foreach line [split [read $file] \n] {
    if {[regexp {^CLOCKS (.*)$} $line -> names]} {
        set clocks $names
    } elseif {[llength $line] == 10 && [lindex $line 0] eq "ARC"} {
        lappend arcs [lrange $line 1 end]
    } elseif {[string trim $line] ne ""} {
        error "view_check: unparsed plan line: $line"
    }
}
close $file

# Clock and data ports
set clock_ports [get_ports $clocks]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
        lappend data_inputs $port
    }
}

# ----------------------------------------------------------------------------
#  Path figures
# ----------------------------------------------------------------------------
# Launch and capture edge times, data arrival and slack of the worst path
# that a report holds, or an empty list where it holds none. A report holds
# a path for each path group, so a port checked both at a register and at a
# clock gate (test_mode at the clock muxes) gives two. A path into a latch
# is timed with borrowing, which a view's table does not hold, so it is
# marked instead.
proc path_figures {command} {
    with_output_to_variable text $command
    set worst {}
    foreach path [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
        set edges {}
        set arrival ""
        set slack ""
        foreach line [split $path \n] {
            if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
                lappend edges $time
            } elseif {$arrival eq "" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> value]} {
                set arrival $value
            } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
                set slack $value
            }
        }
        if {$arrival eq "" || $slack eq "" || [llength $edges] < 1} {
            error "view_check: a path without edges, arrival or slack in: $command"
        }
        set latch [regexp {Endpoint:[^(]*\([^)]*level-sensitive latch} $path]
        if {![llength $worst] || $slack < [lindex $worst 3]} {
            set worst [list [lindex $edges 0] [lindex $edges end] $arrival $slack $latch]
        }
    }
    if {![llength $worst]} {
        return {}
    }
    if {[lindex $worst 4]} {
        return latch
    }
    lrange $worst 0 3
}

# Earliest and latest port register clock arrival, midway between early and
# late, as the view's clock pin latency is written
proc port_register_latency {} {
    set sinks [lindex [dict values [::clock_arrival::sinks $::env(PORT_CLOCK)]] 0]
    set latencies [lmap name [port_register_pins] {dict get $sinks [get_pins $name]}]
    list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]
}

proc measure {kind port related edge clock_edge} {
    set from [expr {$edge eq "rise" ? "-rise_from" : "-fall_from"}]
    set to [expr {$edge eq "rise" ? "-rise_to" : "-fall_to"}]
    set capture [expr {$clock_edge eq "rise" ? "-rise_to" : "-fall_to"}]
    set launch [expr {$clock_edge eq "rise" ? "-rise_from" : "-fall_from"}]
    switch $kind {
        setup {
            set figures [path_figures [list report_checks $from [get_ports $port] $capture [get_clocks $related] \
                -path_delay max -format full -digits 4]]
            if {[llength $figures] < 4} { return [expr {[llength $figures] ? $figures : "none"}] }
            lassign $figures start end arrival slack
            return [expr {($end - $start) - $slack}]
        }
        hold {
            set figures [path_figures [list report_checks $from [get_ports $port] $capture [get_clocks $related] \
                -path_delay min -format full -digits 4]]
            if {[llength $figures] < 4} { return [expr {[llength $figures] ? $figures : "none"}] }
            lassign $figures start end arrival slack
            return [expr {($start - $end) - $slack}]
        }
        late - early {
            set delay [expr {$kind eq "late" ? "max" : "min"}]
            set figures [path_figures [list report_checks $launch [get_clocks $related] $to [get_ports $port] \
                -path_delay $delay -format full -digits 4]]
            if {[llength $figures] < 4} { return [expr {[llength $figures] ? $figures : "none"}] }
            lassign $figures start end arrival slack
            return [expr {$arrival - $start}]
        }
        through_late - through_early {
            set delay [expr {$kind eq "through_late" ? "max" : "min"}]
            set figures [path_figures [list report_checks -from [get_ports $related] $to [get_ports $port] \
                -path_delay $delay -format full -digits 4]]
            if {[llength $figures] < 4} { return [expr {[llength $figures] ? $figures : "none"}] }
            lassign $figures start end arrival slack
            return [expr {$arrival - $start}]
        }
        tree_min {
            return [lindex [port_register_latency] 0]
        }
        tree_max {
            return [lindex [port_register_latency] 1]
        }
    }
    error "view_check: unknown arc kind $kind"
}

# ----------------------------------------------------------------------------
#  Measurement
# ----------------------------------------------------------------------------
# Arcs are taken in order of slews, so that the clock trees are timed again
# only where the slews change. Only the measured arc's ports carry a delay:
# an input delay on test_mode would reach the clock pins through the clock
# muxes and move the clock arrival.
#
# The view's check arcs carry the derate of the view's constraints, and its
# delay arcs do not (the writer leaves them plain), so the checks and the
# clock latency are measured first with the derate, and the delay arcs then
# with the derate taken off.
set order [lsort -index 6 -real [lsort -index 7 -real [lsort -index 3 $arcs]]]
set checks [lsearch -all -inline -regexp -index 1 $order {^(setup|hold|tree_min|tree_max)$}]
set delays [lsearch -all -inline -regexp -index 1 $order {^(late|early|through_late|through_early)$}]
if {[llength $checks] + [llength $delays] != [llength $order]} {
    error "view_check: arcs of an unknown kind in the plan"
}
set current(clock_slew) ""
set current(data_slew) ""
set results [open $::env(VIEW_RESULTS) w]
foreach arc [concat $checks [list UNSET_DERATE] $delays] {
    if {$arc eq "UNSET_DERATE"} {
        unset_timing_derate
        continue
    }
    lassign $arc number kind port related edge clock_edge clock_slew data_slew load
    if {$clock_slew ne $current(clock_slew)} {
        set_input_transition $clock_slew $clock_ports
        set current(clock_slew) $clock_slew
    }
    if {$data_slew ne $current(data_slew)} {
        set_input_transition $data_slew $data_inputs
        set current(data_slew) $data_slew
    }

    set clock [expr {$related in $clocks ? $related : [lindex $clocks 0]}]
    set inputs {}
    set outputs {}
    switch -glob $kind {
        setup - hold       { set inputs [get_ports $port] }
        late - early       { set outputs [get_ports $port] }
        through_*          { set inputs [get_ports $related]; set outputs [get_ports $port] }
    }
    if {[llength $inputs]} {
        set_input_delay 0 -clock $clock $inputs
    }
    if {[llength $outputs]} {
        set_load $load $outputs
        set_output_delay 0 -clock $clock $outputs
    }
    puts $results "RESULT $number [measure $kind $port $related $edge $clock_edge]"
    if {[llength $inputs]} {
        unset_input_delay -clock $clock $inputs
    }
    if {[llength $outputs]} {
        unset_output_delay -clock $clock $outputs
    }
}
close $results
puts "view_check: [llength $arcs] arcs measured at $corner"
