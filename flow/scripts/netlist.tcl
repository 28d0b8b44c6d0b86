# ============================================================================
#  netlist.tcl   Final netlist and parasitics of a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/read.tcl

read_db $::env(RESULTS_DIR)/final.odb

# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------
# Fill and tap cells have no function and no timing view, so they stay out.
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/final.v

# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three corners' files hold
# the same extraction. They are written under each corner's name for the
# tools that read one file a corner. The extraction takes the options of
# the layout's timing, from which the timing views come.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[flow_extract_options]
foreach corner {slow typical fast} {
    write_spef $::env(RESULTS_DIR)/final_$corner.spef
}
