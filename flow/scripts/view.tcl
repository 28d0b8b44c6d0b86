# ============================================================================
#  view.tcl   Partition timing view of one corner
# ============================================================================
# CORNERS holds the one corner of this session. The view's constraints hold
# clocks alone: a driving cell on the clock ports would be counted into
# every arc, and the top applies its own drivers, loads and derates.

source $::env(SCRIPTS_DIR)/read.tcl
source $::env(SCRIPTS_DIR)/clock_reports.tcl

read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
source /opt/signoff/sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
flow_extract $::env(PLATFORM_DIR)/rcx_patterns.rules

set corner $::env(CORNERS)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# ----------------------------------------------------------------------------
#  Clock pin latency
# ----------------------------------------------------------------------------
# The model gives the clock pin the latency of its earliest and latest sink,
# and the latest are SRAM clock pins on buffers of their own, up to 40 ps
# after the registers. The top's tree builder balances the top's registers
# against that latency, so the pin's latency is set to that of the port
# registers, which every path across the boundary starts or ends on. The
# arcs keep the latency of their own ends.
set sinks [lindex [dict values [::clock_arrival::sinks $::env(PORT_CLOCK)]] 0]
set latencies [lmap name [port_register_pins] {dict get $sinks [get_pins $name]}]
set earliest [tcl::mathfunc::min {*}$latencies]
set latest [tcl::mathfunc::max {*}$latencies]

# Each table of the clock pin's tree paths is shifted so that its entry at
# the sharpest edge equals the port registers' latency.
set target(min_clock_tree_path) $earliest
set target(max_clock_tree_path) $latest
set file [open $view]
set lines [split [read $file] \n]
close $file

set pin ""
set kind ""
set shift ""
set rewritten {}
set shifted 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set kind ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        set kind [expr {$pin eq $::env(PORT_CLOCK) && [info exists target($type)] ? $type : ""}]
        set shift ""
    } elseif {$kind ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
        set values [split $values ,]
        if {$shift eq ""} {
            set shift [expr {$target($kind) - [lindex $values 0]}]
        }
        incr shifted
        set line "$head[join [lmap value $values {format %.2f [expr {$value + $shift}]}] ,]$tail"
    }
    lappend rewritten $line
}

# A rise and a fall table for each of the two paths
if {$shifted != 4} {
    error "view: $shifted clock tree path tables on pin $::env(PORT_CLOCK), 4 expected"
}

puts [format "view: clock pin latency %.1f to %.1f ps, from %d port registers" $earliest $latest [llength $latencies]]

# ----------------------------------------------------------------------------
#  Input wires at the port's slew
# ----------------------------------------------------------------------------
# The model times the wire from each data input to its first cell as if the
# port's edge were sharp in the setup arcs alone, while the late delay of
# that wire grows with the port's slew (by 4.0 ps at 80 ps on the top's
# ev_tag[0] in layout top-aa). Each setup table is raised by that growth, with
# the derate, at its own slew index. The early wire delay does not change
# with the slew, and the delay arcs from an input already count the growth.
set templates [dict create]
set template ""
set tables {}
set table ""
set pin ""
set type ""
for {set number 0} {$number < [llength $rewritten]} {incr number} {
    set line [lindex $rewritten $number]
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> name]} {
        set template $name
    } elseif {$template ne ""} {
        if {[regexp {(variable_[12]) : (\w+);} $line -> key value]} {
            dict set templates $template $key $value
        } elseif {[regexp {(index_[12])\("([^"]*)"\)} $line -> key value]} {
            dict set templates $template $key [split $value ,]
        } elseif {[regexp {^\s*\}} $line]} {
            set template ""
        }
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {timing_type : (\w+);} $line -> name]} {
        set type $name
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint)\((\w+)\)} $line -> kind name]} {
        set table ""
        set row 0
        if {![string match setup_* $type]} continue
        set variables [list [dict get $templates $name variable_1]]
        if {[dict exists $templates $name variable_2]} {
            lappend variables [dict get $templates $name variable_2]
        }
        set axis [lsearch $variables constrained_pin_transition]
        if {$axis < 0} {
            error "view: table $name of $type on $pin has no constrained_pin_transition"
        }

        # The slew runs along each line where it is the last variable
        set along [expr {$axis == [llength $variables] - 1}]
        set edge [expr {$kind eq "rise_constraint" ? "rise" : "fall"}]
        set table [list $pin $edge $along [dict get $templates $name index_[expr {$axis + 1}]]]
    } elseif {$table ne "" && [regexp {^\s*(values\()?"} $line]} {
        lappend tables [list $number $row {*}$table]
        incr row
    } elseif {$table ne "" && [regexp {index_} $line]} {
        error "view: a table of $pin carries its own index: $line"
    } elseif {[regexp {^\s*\}} $line]} {
        set table ""
    }
}

# Slews that each port's tables are indexed by
set needed [dict create]
foreach entry $tables {
    lassign $entry number row port edge along index
    foreach slew [concat 0 $index] {
        dict set needed [expr {double($slew)}] $port 1
    }
}

# Latest arrival at the first cells of each port's wire, from a zero input
# delay, at each slew
create_clock -name view_input_wires -period 1000
set ports [lsort -unique [lmap entry $tables {lindex $entry 2}]]
set_input_delay 0 -clock view_input_wires [get_ports $ports]
set arrivals [dict create]
dict for {slew names} $needed {
    set_input_transition $slew [get_ports [dict keys $names]]
    foreach port [dict keys $names] {
        set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
        if {![llength $loads]} {
            error "view: the wire of $port reaches no cell"
        }
        foreach edge {rise fall} {
            set times [lmap load $loads {get_property $load arrival_max_$edge}]
            foreach time $times {
                if {![string is double -strict $time] || abs($time) > 1e6} {
                    error "view: no late $edge arrival at the first cells of $port"
                }
            }
            dict set arrivals $port $slew $edge [tcl::mathfunc::max {*}$times]
        }
    }
}

set largest 0.0
foreach entry $tables {
    lassign $entry number row port edge along index
    regexp {^(\s*(?:values\()?")([^"]*)(".*)$} [lindex $rewritten $number] -> head values tail
    set values [split $values ,]
    if {$along && [llength $values] != [llength $index]} {
        error "view: [llength $values] values against [llength $index] slews in a table of $port"
    }
    set raised {}
    for {set column 0} {$column < [llength $values]} {incr column} {
        set slew [expr {double([lindex $index [expr {$along ? $column : $row}]])}]
        set growth [expr {[dict get $arrivals $port $slew $edge] - [dict get $arrivals $port 0.0 $edge]}]
        set largest [expr {max($largest, $growth)}]
        lappend raised [format %.2f [expr {[lindex $values $column] + $growth}]]
    }
    lset rewritten $number "$head[join $raised ,]$tail"
}

set file [open $view w]
puts -nonewline $file [join $rewritten \n]
close $file
puts [format "view: setup tables of %d inputs raised by their wire's growth with the slew, at most %.2f ps" \
    [llength $ports] $largest]
