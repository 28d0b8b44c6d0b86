# ============================================================================
#  route.tcl   Global and detailed routing, fill and final timing
# ============================================================================

source $::env(SCRIPTS_DIR)/read.tcl
source $::env(SCRIPTS_DIR)/clock_reports.tcl

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

set platform $::env(PLATFORM_DIR)
set reports $::env(RESULTS_DIR)/reports

# ----------------------------------------------------------------------------
#  Global route
# ----------------------------------------------------------------------------
# The router writes the marker file only where it leaves markers
file delete -force $reports/congestion.rpt
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route \
    -congestion_report_file $reports/congestion.rpt \
    -verbose

# Hold was repaired behind the tree, so only the ends that the global routes
# push under the margin get cells here, and none are padded further.
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
detailed_placement
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt
save_stage 5_1_grt

estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_wns.txt
report_worst_slack -min >> $reports/grt_wns.txt
report_tns >> $reports/grt_wns.txt

# ----------------------------------------------------------------------------
#  Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# Repair on extracted wires, which routes and extracts again after each
# round and takes back rounds that lose
flow_routed_repair $::env(HOLD_SLACK_MARGIN) $platform/rcx_patterns.rules
save_stage 5_2_route

# ----------------------------------------------------------------------------
#  Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
save_stage 5_3_fill
