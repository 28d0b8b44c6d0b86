# ============================================================================
#  tse_part.views.sdc   Partition clocks for its timing views
# ============================================================================

# The views serve the top in every mode, so test_mode and scan_en stay free
# and arcs are written against all three clock pins. Drivers and loads are
# left to the top.
#
# The on-chip variation of the partition's own trees and paths is written
# into the views. A setup or hold arc at an input holds the partition's
# clock and data paths to its register, where the top's derate does not
# reach: written without it, the top read hold into a partition about
# 11 ps better at the fast corner, and setup about 20 ps better at the slow
# one, than flat timing did (runs/top-z.rst). The writer applies the derate
# to the check arcs alone; clock-to-output arcs keep their plain delays, and
# the top's own derate applies to them as to any cell.

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 666.67 [get_ports clk]
create_clock -name ring_clk -period 4000   [get_ports ring_clk]
create_clock -name test_clk -period 5000   [get_ports test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
#  Variation, as the partition's mode constraints give it
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate
foreach macro {fakeram_32x46 fakeram7_64x28 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
