# ============================================================================
#  shift_ir.tcl   Power and static IR drop of one level
# ============================================================================

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# The platform gives M8 and M9 no resistance, which stops the analysis of
# the top's grid. The extraction rules' figures stand in.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set results [open $::env(RESULTS) w]

# ----------------------------------------------------------------------------
#  Activity
# ----------------------------------------------------------------------------
# Simulated activity comes as one line a net (name, toggles a second, share
# of time high) and is set on every pin of the net. Names are compared
# without escapes.
if {$::env(ACTIVITY) ne ""} {
    set activity [dict create]
    set stream [open $::env(ACTIVITY)]
    while {[gets $stream line] >= 0} {
        lassign $line name density duty
        dict set activity $name [list $density $duty]
    }
    close $stream

    foreach net [get_nets *] {
        set name [string map {\\ {}} [get_full_name $net]]
        if {![dict exists $activity $name]} continue
        lassign [dict get $activity $name] density duty
        foreach pin [sta::net_pins $net] {
            sta::set_power_pin_activity $pin $density $duty
        }
    }

    with_output_to_variable annotation {
        report_activity_annotation
    }
    puts $annotation
    set pins 0
    set unannotated 0
    foreach {line origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
        incr pins $count
        if {$origin eq "unannotated"} {
            set unannotated $count
        }
    }
    puts $results "PINS [expr {$pins - $unannotated}] $pins"
    if {$unannotated > 0 && $unannotated <= 1000} {
        report_activity_annotation -report_unannotated
    }

    # Too few annotated pins fail the level, so the long analysis is skipped
    if {$pins == 0 || 100.0 * ($pins - $unannotated) / $pins < $::env(MIN_ANNOTATED)} {
        close $results
        puts "shift_ir: done"
        exit
    }
} else {
    # Estimate with random data in every chain: each scan flop's output,
    # and with it the scan data net of the next flop, toggles in half of
    # the test clock cycles. Data inputs from the neighbouring level's
    # chains do the same.
    set test_clock [get_clocks $::env(TEST_CLOCK)]
    set flops [all_registers -edge_triggered -output_pins]
    set_power_activity -pins $flops -activity $::env(TOGGLE) -duty 0.5 -clock $test_clock
    set data_inputs {}
    foreach port [all_inputs] {
        if {[regexp {clk|^test_mode$|^scan_en$} [get_property $port name]]} continue
        lappend data_inputs $port
    }
    set_power_activity -input_ports $data_inputs -activity $::env(TOGGLE) -duty 0.5 -clock $test_clock
    puts $results "FLOPS [llength $flops]"
}

# ----------------------------------------------------------------------------
#  Power
# ----------------------------------------------------------------------------
with_output_to_variable power_report {
    report_power -digits 6
}
puts $power_report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]} {
    puts $results "ERROR no total in report_power"
}
puts $results "CELLS $total"

# Each SRAM adds the power that the mode gives it, and a hardened block
# the power of its own run.
foreach {name watts} [concat $::env(MACRO_POWER) $::env(BLOCK_POWER)] {
    set count 0
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] eq $name} {
            set_pdnsim_inst_power -inst [$instance getName] -power $watts
            incr count
        }
    }
    puts $results "ADDED $name $count $watts"
}

# ----------------------------------------------------------------------------
#  Static IR drop
# ----------------------------------------------------------------------------
# The analysis reports to the log, where each net's part starts at a
# marker line
foreach net {VDD VSS} {
    set source_option {}
    if {$::env(VSRC_$net) ne ""} {
        set source_option [list -vsrc $::env(VSRC_$net)]
    }
    puts "shift_ir: net $net"
    analyze_power_grid -net $net {*}$source_option -voltage_file $::env(OUTPUT)/$net.voltage.csv
}
close $results
puts "shift_ir: done"
