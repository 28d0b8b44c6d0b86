# ============================================================================
#  tse_top.views.sdc   Top clocks for its timing views
# ============================================================================

# The views serve the chip in every mode, so test_mode and scan_en stay free
# and arcs are written against the functional and the test clocks alike.
# Drivers and loads are left to the chip. The test clocks are aligned as in
# capture; the shift phases are the tester's and set no arc.
#
# The block's own on-chip variation is written into the check arcs, where
# the chip's derate does not reach the block's clock and data paths; the
# writer leaves clock-to-output arcs plain, for the chip to derate.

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

# ----------------------------------------------------------------------------
#  Variation, as the top's mode constraints give it
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate
foreach macro {fakeram_256x64 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
