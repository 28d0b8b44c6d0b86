# ============================================================================
#  tse_top.flow.sdc   Top constraints for the layout
# ============================================================================

# The layout tools time one mode at a time, so this file times the functional
# and test clocks together with test_mode and scan_en free, with the test
# clocks aligned as in capture. Timing repair then sees the scan and capture
# paths as well, the scan ports' hold above all. Sign-off reads the three
# mode files instead.

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] flow_reference.tcl]

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
create_clock -name clk       -period 666.67 [get_ports clk]
create_clock -name ring_clk  -period 4000   [get_ports ring_clk]
create_clock -name test_clk0 -period 5000 -waveform {0 2500} [get_ports test_clk0]
create_clock -name test_clk1 -period 5000 -waveform {0 2500} [get_ports test_clk1]
create_clock -name test_clk2 -period 5000 -waveform {0 2500} [get_ports test_clk2]
create_clock -name test_clk3 -period 5000 -waveform {0 2500} [get_ports test_clk3]
create_clock -name test_clk4 -period 5000 -waveform {0 2500} [get_ports test_clk4]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The clock muxes pass either the functional clocks or the test clocks, never
# both, so no path runs between the two groups
set_clock_groups -physically_exclusive \
    -group {clk ring_clk} \
    -group {test_clk0 test_clk1 test_clk2 test_clk3 test_clk4}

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
foreach macro {fakeram_256x64 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
#  Event and score interface (clk)
# ----------------------------------------------------------------------------
set event_inputs  [get_ports {ev_valid ev_instrument ev_tag ev_features}]
set score_outputs [get_ports {sc_valid sc_tag sc_score}]
set core_clock_slow   [at_corner_mean clk slow]
set core_clock_fast   [at_corner_mean clk fast]

set_input_delay  {*}$core_clock_slow -max 300 $event_inputs
set_input_delay  {*}$core_clock_fast -min 0   -add_delay $event_inputs
set_output_delay {*}$core_clock_slow -max 270 $score_outputs
set_output_delay {*}$core_clock_fast -min 0   -add_delay $score_outputs

# ----------------------------------------------------------------------------
#  Ring interface (ring_clk)
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set ring_clock_slow  [at_corner_mean ring_clk slow]
set ring_clock_fast  [at_corner_mean ring_clk fast]

set_input_delay  {*}$ring_clock_slow -max 2000 $ring_inputs
set_input_delay  {*}$ring_clock_fast -min 0    -add_delay $ring_inputs
set_output_delay {*}$ring_clock_slow -max 2000 $ring_outputs
set_output_delay {*}$ring_clock_fast -min 0    -add_delay $ring_outputs

# ----------------------------------------------------------------------------
#  Tester interface (test_clk0)
# ----------------------------------------------------------------------------
set tester_inputs  [get_ports {ev_valid ev_instrument ev_tag ev_features rst_n ring_rst_n
                               ring_in_valid ring_in_data scan_en scan_in}]
set tester_outputs [get_ports {sc_valid sc_tag sc_score ring_out_valid ring_out_data scan_out}]
set tester_clock_slow  [at_corner_mean test_clk0 slow]
set tester_clock_fast  [at_corner_mean test_clk0 fast]

set_input_delay  {*}$tester_clock_slow -max 2000 -add_delay $tester_inputs
set_input_delay  {*}$tester_clock_fast -min 0    -add_delay $tester_inputs
set_output_delay {*}$tester_clock_slow -max 2000 -add_delay $tester_outputs
set_output_delay {*}$tester_clock_fast -min 0    -add_delay $tester_outputs

# ----------------------------------------------------------------------------
#  Static ports
# ----------------------------------------------------------------------------
# test_mode is left free so that both sets of clocks pass the clock muxes,
# but it never changes within a mode, so none of its paths is timed.
set_false_path -from [get_ports test_mode]

# ----------------------------------------------------------------------------
#  Partition scan inputs
# ----------------------------------------------------------------------------
# A partition selects its scan inputs only while scan_en is high, in test
# mode, so the lockup latches feed them on the test clocks alone.
set_false_path -from [get_clocks {clk ring_clk}] -to [get_pins u_part*/scan_in*]

# ----------------------------------------------------------------------------
#  Resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n are asynchronous at the pins in functional mode and
# only reach the first flop of their synchronizers, so there they are bounded
# to one core period and have no hold check. The tester drives them as
# inputs on test_clk0.
set_max_delay 666.67 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_clocks {clk ring_clk}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_clocks {clk ring_clk}]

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
