# ============================================================================
#  flat_timing.tcl   Flat timing of the top with its four partitions
# ============================================================================

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design tse_top

# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach instance $::env(INSTANCES) {
    read_spef -path $instance $::env(PART_SPEF)
}

# A driver without parasitics counts only where its net has a load
set results [open $::env(RESULTS) w]
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set partial 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ partially} $line]} {
        set partial 1
    } elseif {[regexp {^Found} $line]} {
        set partial 0
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {$partial || [llength $loads]} {
            puts $results "UNANNOTATED [get_full_name $net]"
        }
    }
}

# ----------------------------------------------------------------------------
#  Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the top's own registers,
# as in the top's sign-off, where the partitions are macros. Flat, the
# partitions' registers would join that mean and move it by about 100 ps, so
# the constraints are read with a reference register among the top's own.
proc top_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set sums {}
    set top {}
    dict for {pin corners} $pins {
        if {[regexp {^u_part\d+/} [get_full_name $pin]]} continue
        dict set top $pin $corners
        dict for {corner time} $corners {
            dict lappend sums $corner $time
        }
    }
    if {![dict size $top]} {
        error "top_mean_arrival: no register of the top on $clock"
    }
    set best ""
    set best_offset 0
    dict for {pin corners} $top {
        set offset 0
        dict for {corner time} $corners {
            set times [dict get $sums $corner]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set offset [expr {max($offset, abs($time - $mean))}]
        }
        if {$best eq "" || $offset < $best_offset} {
            set best $pin
            set best_offset $offset
        }
    }
    list -clock $name -reference_pin $best
}

set ::clock_tree_built 1
set sdc_text [read [set stream [open $::env(SDC)]]]
close $stream
set flat_sdc [file join [file dirname $::env(RESULTS)] flat_$::env(MODE).sdc]
set stream [open $flat_sdc w]
puts -nonewline $stream [string map {{[at_mean_arrival } {[top_mean_arrival }} $sdc_text]
close $stream
read_sdc $flat_sdc

# The functional constraints bound the paths from the lockup latches to the
# partitions' scan inputs at the partition pins. Flat, those pins are
# hierarchical and end no path, so the same bound is set through them.
if {$::env(MODE) eq "func"} {
    set partition_scan_inputs [get_pins u_part*/scan_in*]
    set_max_delay 2000 -ignore_clock_latency -from [get_cells scan_lockup_*] -through $partition_scan_inputs
    set_false_path -hold -from [get_cells scan_lockup_*] -through $partition_scan_inputs
}

# The top's constraints derate only the top's SRAMs. The partitions' SRAMs,
# which also have a typical view only, get the same doubled derate here as in
# the partition's own constraints.
foreach macro $::env(PART_MACROS) {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
#  Results
# ----------------------------------------------------------------------------
set boundary [get_pins -quiet [lmap instance $::env(INSTANCES) {string cat $instance /*}]]
if {[llength $boundary] == 0} {
    puts $results "ERROR no boundary pins of $::env(INSTANCES)"
}

proc ui_time {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

proc clock_name {clock} {
    expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
}

# Slack, start and end of the worst paths through a partition's boundary
proc crossing_paths {side count} {
    global boundary
    set found {}
    foreach path_end [find_timing_paths -through $boundary -path_delay $side \
                          -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [format %.2f [get_property $path_end slack]] \
                           [clock_name [get_property $path_end startpoint_clock]] \
                           [clock_name [get_property $path_end endpoint_clock]] \
                           [get_full_name [get_property $path_end startpoint]] \
                           [get_full_name [get_property $path_end endpoint]]]
    }
    return $found
}

set paths $::env(PATHS)
file delete $paths
foreach check $::env(CHECKS) {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    puts $results "SLACK $check [ui_time [sta::worst_slack_cmd $side]]"
    puts $results "TNS $check [ui_time [sta::total_negative_slack_cmd $side]]"
    foreach crossing [crossing_paths $side 3] {
        puts $results "CROSSING $check [join $crossing { }]"
    }
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 2 >> $paths
    report_checks -through $boundary -path_delay $side -group_path_count 3 \
        -format full_clock_expanded -digits 2 >> $paths
}
close $results
puts "flat_timing: done"
