# ============================================================================
#  hooks.tcl   laypnr's own commands at the flow's hook points
# ============================================================================
# read.tcl defines each hook with OpenROAD's commands alone; this file, which
# tools/flow.mk names in FLOW_HOOKS, replaces them with laypnr's.

proc flow_repair_design {} {
    repair_design -case_ports
}

proc flow_routability {report summary} {
    sta::redirect_file_begin $summary
    check_routability -report_file $report
    sta::redirect_file_end
}

proc flow_even_clock_trees {} {
    repair_clock_tree
}

# Sign-off's extraction keeps each straight wire as one resistor and puts its
# coupling at the far end. laypnr cuts wires into pieces of 50 ohms at most
# and spreads the capacitance along them, which read the top's long clock
# wires 2 to 3 ps faster than sign-off. With no practical limit it joins the
# pieces between branches, half the capacitance at each end, which brought
# the top's hold figures on its feature pipeline 2.5 ps nearer to sign-off's
# (runs/extraction.rst).
proc flow_extract_options {} {
    return {-max_res 100000}
}

proc flow_routed_repair {hold_margin rules} {
    repair_routed_timing -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules {*}[flow_extract_options]]
}

proc flow_extract {rules} {
    extract_parasitics -ext_model_file $rules {*}[flow_extract_options] -for_timing
}
