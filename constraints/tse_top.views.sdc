# ============================================================================
#  tse_top.views.sdc   Top clocks for its timing views
# ============================================================================

# The views serve the chip in every mode, so test_mode and scan_en stay free
# and arcs are written against the functional and the test clocks alike.
# Drivers, loads and derates are left to the chip. The test clocks are
# aligned as in capture; the shift phases are the tester's and set no arc.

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

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
