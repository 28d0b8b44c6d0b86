# ============================================================================
#  cts_repair.tcl   Timing repair behind the clock trees, by mode
# ============================================================================

source $::env(SCRIPTS_DIR)/read.tcl
source $::env(SCRIPTS_DIR)/clock_reports.tcl

read_db $::env(RESULTS_DIR)/4_1_tree.odb
set ::clock_tree_built 1
read_constraints

set reports $::env(RESULTS_DIR)/reports

# ----------------------------------------------------------------------------
#  Setup and hold repair
# ----------------------------------------------------------------------------
# At the top the port inputs' hold waits for the global routes. The
# placement estimate of the clock wires overstated the hold need of the
# event inputs by about 20 ps at the fast corner (runs/top-x.rst), and the
# spare buffers are too small to be taken out one by one after routing.
set deferred {}
if {$::env(PORT_HOLD_AFTER_GLOBAL_ROUTE)} {
    set deferred [get_ports $::env(PORT_CLOCK_PORTS) -filter "direction == input"]
    foreach mode $::modes {
        set_mode $mode
        set_false_path -hold -from $deferred
    }
    set_mode [lindex $::modes 0]
}

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

if {[llength $deferred]} {
    foreach mode $::modes {
        set_mode $mode
        unset_path_exceptions -hold -from $deferred
    }
    set_mode [lindex $::modes 0]
}

# ----------------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_wns.txt
report_worst_slack -min >> $reports/cts_wns.txt
report_tns >> $reports/cts_wns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/cts_paths.txt
report_clock_skew > $reports/cts_skew.txt
report_design_area > $reports/cts_area.txt
report_clock_ports $reports/cts_clock_ports.txt
report_hold_share $reports/cts_hold_share.txt

save_stage 4_cts
