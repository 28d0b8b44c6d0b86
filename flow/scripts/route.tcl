# ============================================================================
#  route.tcl   Global and detailed routing, fill and final timing
# ============================================================================

source $::env(SCRIPTS_DIR)/read.tcl
source $::env(SCRIPTS_DIR)/clock_reports.tcl
source $::env(SCRIPTS_DIR)/test_clocks.tcl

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

# ----------------------------------------------------------------------------
#  Partition test clocks
# ----------------------------------------------------------------------------
# The chains are cut on the extracted wires before the routed repair, which
# would otherwise pad the partitions' inputs against test clocks that came
# out late (runs/top-ab.rst).
set block [ord::get_db_block]
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $blocks]} {
    flow_extract $platform/rcx_patterns.rules
    global_route -start_incremental
    set touched [lead_test_clocks]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports/lead_congestion.rpt
    if {[llength $touched]} {
        detailed_route \
            -output_drc $reports/lead_drc.rpt \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -verbose 1
    }
}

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
