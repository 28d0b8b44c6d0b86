# ============================================================================
#  tse_part.flow.sdc   Partition constraints for synthesis and layout
# ============================================================================

# The layout tools time one mode at a time, so this file times the functional
# and test clocks together with test_mode and scan_en free. Timing repair
# then sees the shift and capture paths as well, the scan ports' hold above
# all. Sign-off reads the three mode files instead.

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] flow_reference.tcl]

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 666.67 [get_ports clk]
create_clock -name ring_clk -period 4000   [get_ports ring_clk]
create_clock -name test_clk -period 5000   [get_ports test_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The clock muxes pass either the functional clocks or the test clock, never
# both, so no path runs between the two groups
set_clock_groups -physically_exclusive -group {clk ring_clk} -group {test_clk}

# ----------------------------------------------------------------------------
#  Drive, load and variation
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate
foreach macro {fakeram_32x46 fakeram7_64x28 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
#  Core interface (clk)
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {rst_n score_en bcast_valid bcast_features bcast_weights}]
set core_outputs [get_ports {partial_valid partial_sum maint_busy}]
set core_clock_slow  [at_corner_mean clk slow]
set core_clock_fast  [at_corner_mean clk fast]

set_input_delay  {*}$core_clock_slow -max 350 $core_inputs
set_input_delay  {*}$core_clock_fast -min 0   -add_delay $core_inputs
set_output_delay {*}$core_clock_slow -max 300 $core_outputs
set_output_delay {*}$core_clock_fast -min 0   -add_delay $core_outputs

# ----------------------------------------------------------------------------
#  Ring interface (ring_clk)
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set ring_clock_slow  [at_corner_mean ring_clk slow]
set ring_clock_fast  [at_corner_mean ring_clk fast]

set_input_delay  {*}$ring_clock_slow -max 2000 $ring_inputs
set_input_delay  {*}$ring_clock_fast -min 0    -add_delay $ring_inputs
set_output_delay {*}$ring_clock_slow -max 2000 $ring_outputs
set_output_delay {*}$ring_clock_fast -min 0    -add_delay $ring_outputs

# ----------------------------------------------------------------------------
#  Tester interface (test_clk)
# ----------------------------------------------------------------------------
set tester_inputs  [get_ports {rst_n score_en bcast_valid bcast_features bcast_weights
                               ring_rst_n ring_in_valid ring_in_data test_mode scan_en scan_in}]
set tester_outputs [get_ports {partial_valid partial_sum maint_busy
                               ring_out_valid ring_out_data scan_out}]
set tester_clock_slow  [at_corner_mean test_clk slow]
set tester_clock_fast  [at_corner_mean test_clk fast]

set_input_delay  {*}$tester_clock_slow -max 2000 -add_delay $tester_inputs
set_input_delay  {*}$tester_clock_fast -min 0    -add_delay $tester_inputs
set_output_delay {*}$tester_clock_slow -max 2000 -add_delay $tester_outputs
set_output_delay {*}$tester_clock_fast -min 0    -add_delay $tester_outputs

# ----------------------------------------------------------------------------
#  Static ports
# ----------------------------------------------------------------------------
# part_id is tied off at the top and never changes, so its paths carry only
# a loose bound and no hold check
set_max_delay 2000 -ignore_clock_latency -from [get_ports part_id]
set_false_path -hold -from [get_ports part_id]

# ----------------------------------------------------------------------------
#  Clock crossings
# ----------------------------------------------------------------------------
# clk and ring_clk are asynchronous. Every path between them ends on a
# two-flop synchronizer or on handshake fields held stable while they are
# sampled, so it is bounded to one core period and has no hold check.
set_max_delay 666.67 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 666.67 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
