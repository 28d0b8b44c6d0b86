# ============================================================================
#  cts.tcl   Clock trees, port register arrival and test clock delays
# ============================================================================

source $::env(SCRIPTS_DIR)/read.tcl
source $::env(SCRIPTS_DIR)/clock_reports.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_constraints

set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports

# ----------------------------------------------------------------------------
#  Clock wires
# ----------------------------------------------------------------------------
# The platform's clock estimate (51 ohm/um) is far above M5, on which the
# trunks are routed.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
#  SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well before
# the registers that launch into them. Each SRAM clock pin with a register of
# its net within reach is taken off the net here, and hung on the register
# tree once it is built. An SRAM whose registers all lie far off (the top's
# weight and bias SRAMs) stays with the tree builder, which balances it
# better than a long wire from a leaf.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {40 * $dbu}]

proc register_distance {clock_pin} {
    set box [$clock_pin getBBox]
    set best -1
    foreach iterm [[$clock_pin getNet] getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set hung {}
foreach inst [$block getInsts] {
    if {![regexp {^fakeram} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm clk]
    set distance [register_distance $clock_pin]
    if {$distance < 0 || $distance > $reach} continue
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lappend hung $clock_pin $net
}

# ----------------------------------------------------------------------------
#  Port registers
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, and sign-off holds the
# registers at the ports to within a few tens of picoseconds of it. The
# builder clocks them anywhere in its span (the top's event registers came
# 58 ps late, and each feature bit then took hold buffers), so they are
# taken off their nets here and get a tree of their own, whose root is
# delayed below to just before the mean arrival of all registers.
set port_pins {}
foreach name [expr {$::env(PORT_CLOCK_TREE) ? [port_register_pins] : {}}] {
    set clock_pin [[sta::sta_to_db_inst [get_cells [file dirname $name]]] findITerm CLK]
    dict lappend port_pins [$clock_pin getNet] $clock_pin
}
dict for {net pins} $port_pins {
    foreach pin $pins {
        $pin disconnect
    }
}

# ----------------------------------------------------------------------------
#  Clock trees
# ----------------------------------------------------------------------------
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L

# ----------------------------------------------------------------------------
#  Clock muxes
# ----------------------------------------------------------------------------
# The test clock mux takes each clock on two pins, and the builder gives
# each pin a leaf buffer of its own. The two leaves differ by about 10 ps,
# and sign-off times early paths through one pin and late paths through the
# other. No reconvergence credit covers that at a port, so every port's
# hold and setup paid for it. Both pins go onto one leaf net, and the spare
# leaf buffer is removed.
set merged 0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(BUF|SDF|ICG|HB|DLL|DHL|fakeram)} [$master getName]]} continue
    set by_feed {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
        dict lappend by_feed [[[$driver getInst] findITerm A] getNet] $iterm
    }
    dict for {feed iterms} $by_feed {
        set keep [[lindex $iterms 0] getNet]
        foreach iterm [lrange $iterms 1 end] {
            set spare [$iterm getNet]
            if {$spare eq $keep} continue
            $iterm disconnect
            $iterm connect $keep
            incr merged
            dict set spares [$spare getName] $spare
        }
    }
}
dict for {name spare} $spares {
    if {[llength [lmap load [$spare getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]] == 0} {
        odb::dbInst_destroy [[$spare getFirstOutput] getInst]
        odb::dbNet_destroy $spare
    }
}
puts "cts: $merged clock mux pins moved onto a shared leaf net"

# Nets of a register tree below a root net, through its clock buffers
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^SDF} [$master getName]]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc nearest_leaf {clock_pin root} {
    set box [$clock_pin getBBox]
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# An SRAM clock pin loads a net as much as fifty register pins, so it never
# joins a leaf net, which would slow the registers' edges. It gets a buffer
# of its own, of the leaf driver's type and beside it, fed from the net that
# feeds the leaf driver, so it is clocked as the leaf's registers are.
set count 0
foreach {clock_pin root} $hung {
    set leaf [nearest_leaf $clock_pin $root]
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set feed $leaf
    if {[regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
        set feed [[$leaf_driver findITerm A] getNet]
    }
    $clock_pin connect $feed
    set buffer [insert_buffer \
        -buffer_cell [[$leaf_driver getMaster] getName] \
        -load_pins [get_pins "[[$clock_pin getInst] getName]/clk"] \
        -buffer_name sram_clock_buffer \
        -net_name sram_clock_net \
        -location [instance_location $leaf_driver]]
    set_dont_touch $buffer
    incr count
}
puts "cts: $count SRAM clock pins on buffers of their own beside register leaves"

# The port registers' own tree grows from a buffer beside the root of the
# net they came from.
set port_roots {}
dict for {net pins} $port_pins {
    foreach pin $pins {
        $pin connect $net
    }
    set root [insert_buffer \
        -buffer_cell BUFx16f_ASAP7_75t_L \
        -load_pins [lmap pin $pins {get_pins "[[$pin getInst] getName]/CLK"}] \
        -buffer_name port_clock_root \
        -net_name port_clock_net \
        -location [instance_location [expr {[$net getFirstOutput] ne "NULL" ?
                                            [[$net getFirstOutput] getInst] : [[lindex $pins 0] getInst]}]]]
    lappend port_roots [get_full_name $root]
}
if {[llength $port_roots]} {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
        -clk_nets [lmap root $port_roots {get_full_name [get_nets -of_objects [get_pins $root/Y]]}]
}

# ----------------------------------------------------------------------------
#  Partition test clock pins
# ----------------------------------------------------------------------------
# The test clock ports sit on the west edge. A partition's pin hung on a
# leaf of its clock's tree comes as late as the tree's deepest branch:
# u_part3's, 455 um from its port, reached the pin 59 ps after its aim at
# the slow corner on layout top-aa, behind two buffers that drove nothing
# but the pin (runs/top-ab.rst). The tree builder still sees the pin while it
# builds the trees, because it balances the lockup latches of test_clk3 and
# test_clk4 against the partition's own clock latency. Once the trees are
# built, each pin is moved onto a repeater line of its own from the port,
# in segments of at most 90 um, with SLVT buffers so that the line reaches
# the pin ahead of its aim at the slow corner. Delay cells below then make
# up the rest. The branch that fed the pin alone is taken out.
proc clock_root_net {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "cts: net [$net getName] has neither a port nor a driver"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc remove_unloaded_branch {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set driver [$net getFirstOutput]
        if {[llength $loads] || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set inst [$driver getInst]
        set feed [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $feed
    }
    return $removed
}

set repeater_span 90.0
set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set repeaters {}
set blocks [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm test_clk] eq "NULL"} continue
    set inst
}]
foreach inst $blocks {
    set clock_pin [$inst findITerm test_clk]
    set leaf [$clock_pin getNet]
    set root [clock_root_net $leaf]
    $clock_pin disconnect
    set removed [remove_unloaded_branch $leaf]
    $clock_pin connect $root

    set port_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
    set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
    set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
    lassign [pin_location $clock_pin] pin_x pin_y
    set length [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]
    set segments [expr {max(1, int(ceil($length / $repeater_span)))}]
    set feed $root
    for {set index 0} {$index < $segments} {incr index} {
        set fraction [expr {double($index) / $segments}]
        set x [expr {$port_x + 1.0 + $fraction * ($pin_x - $port_x - 1.0)}]
        set y [expr {$port_y + $fraction * ($pin_y - 2.0 - $port_y)}]
        set repeater [odb::dbInst_create $block $repeater_master test_clock_repeater_[$inst getName]_$index]
        $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $feed
        set feed [odb::dbNet_create $block test_clock_repeater_net_[$inst getName]_$index]
        $feed setSigType CLOCK
        [$repeater findITerm Y] connect $feed
        lappend repeaters $repeater
    }
    $clock_pin disconnect
    $clock_pin connect $feed
    puts [format "cts: %s test clock pin on %d repeaters over %.0f um from its port, %d tree buffers removed" \
              [$inst getName] $segments $length $removed]
}
foreach repeater $repeaters {
    set_dont_touch [get_cells [$repeater getName]]
}
global_connect

# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

estimate_parasitics -placement
flow_even_clock_trees

# ----------------------------------------------------------------------------
#  Port register arrival
# ----------------------------------------------------------------------------
# Delay cells go in ahead of each port root until the port registers'
# middle, taken over the slow and fast corners, comes 15 ps before the
# clock's mean arrival, about half the 33 ps that sign-off allows. The
# chain and the tree scale apart between the corners, so the corners
# straddle the aim. Early port registers cost no port path its setup and
# spare hold buffers on the inputs, whose minimum delay is 0. No corner's
# earliest port register may stay more than 25 ps early, since sign-off
# measures a few picoseconds apart from the layout.
proc port_middle {} {
    set middles {}
    set ::port_earliest 0.0
    foreach corner {slow fast} {
        lassign [port_register_offset $corner] low high
        lappend middles [expr {($low + $high) / 2}]
        set ::port_earliest [expr {min($::port_earliest, $low)}]
        puts [format "cts: port registers %+.1f to %+.1f ps from the mean arrival at %s" $low $high $corner]
    }
    expr {([lindex $middles 0] + [lindex $middles 1]) / 2}
}

set port_aim -15.0
set port_delay_cells {}
foreach root $port_roots {
    set step 0.0
    for {set added 0} {$added < 24} {incr added} {
        estimate_parasitics -placement
        set middle [port_middle]
        if {$middle + $step / 2 >= $port_aim && $::port_earliest >= -25.0} break
        set delay_cell [insert_buffer \
            -buffer_cell BUFx2_ASAP7_75t_L \
            -load_pins [get_pins $root/A] \
            -buffer_name port_clock_delay \
            -net_name port_clock_delay_net \
            -location [instance_location [sta::sta_to_db_inst [get_cells $root]]]]
        lappend port_delay_cells $delay_cell
        estimate_parasitics -placement
        set step [expr {[port_middle] - $middle}]
    }
    puts "cts: [llength $port_delay_cells] delay cells ahead of $root"
}

# ----------------------------------------------------------------------------
#  Partition test clocks
# ----------------------------------------------------------------------------
# In capture the top's registers and the partitions take aligned pulses of
# test_clk0 and of their own test clocks, whose repeater lines would reach a
# partition well before the top's registers. Delay cells go in ahead of each
# partition's test clock pin until it is clocked as its core clock pin is,
# with the top's own difference between its test and core clocks added.
set test_delay_cells {}
set partitions [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm test_clk] eq "NULL"} continue
    $inst getName
}]
if {[llength $partitions]} {
    estimate_parasitics -placement
    set top_shift [expr {[mean_clock_arrival $::env(TEST_CLOCK) slow] - [mean_clock_arrival $::env(PORT_CLOCK) slow]}]
}
proc test_clock_gap {part test_pin test_clock top_shift} {
    estimate_parasitics -placement
    set target [expr {[pin_arrival $part/clk $::env(PORT_CLOCK) slow] + $top_shift}]
    expr {$target - [pin_arrival $test_pin $test_clock slow]}
}

# The line to u_part3 is the longest, and reached its pin 4 ps after its aim
# on the placement estimate of layout top-ab, with no delay cell that the
# routed ECO could cut. Routing then put each line 17 to 25 ps later than
# estimated, and the ECO leads the aim by 12 ps. The top's test clock is
# therefore delayed at its port, ahead of its tree, its lockup latches and
# the clock mux, until every line reaches its pin 37 ps ahead of its aim on
# the estimate. That moves every aim by the same delay and leaves each
# partition delay cells to cut.
set line_lead 37.0
set top_delay_cells {}
if {[llength $partitions]} {
    set test_root [[$block findBTerm $::env(TEST_CLOCK)] getNet]
    set port_box [[lindex [[$block findBTerm $::env(TEST_CLOCK)] getBPins] 0] getBBox]
    set port_location [list [expr {double([$port_box xMax]) / $dbu + 2.0}] [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]]
    while {1} {
        set gaps [lmap part $partitions {
            test_clock_gap $part $part/test_clk [get_name [lindex [get_property [get_pins $part/test_clk] clocks] 0]] $top_shift
        }]
        set earliest_gap [tcl::mathfunc::min {*}$gaps]
        if {$earliest_gap >= $line_lead || [llength $top_delay_cells] >= 8} break
        lappend top_delay_cells [insert_buffer \
            -buffer_cell BUFx2_ASAP7_75t_L \
            -net $test_root \
            -buffer_name top_test_clock_delay \
            -net_name top_test_clock_delay_net \
            -location $port_location]
        estimate_parasitics -placement
        set top_shift [expr {[mean_clock_arrival $::env(TEST_CLOCK) slow] - [mean_clock_arrival $::env(PORT_CLOCK) slow]}]
    }
    puts [format "cts: %d delay cells at the %s port, every partition line %.1f ps or more ahead of its aim" \
              [llength $top_delay_cells] $::env(TEST_CLOCK) $earliest_gap]
    foreach cell $top_delay_cells {
        set_dont_touch $cell
    }
}

# Takes an inserted delay cell out again: its loads go back to its input net.
proc remove_delay_cell {cell} {
    set inst [sta::sta_to_db_inst $cell]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Each cell adds about 15 ps. A cell goes in while the pin is early, and
# stays only if it leaves the pin nearer its aim than it was without it, so
# that the pin ends within about half a cell's delay of the aim either way.
foreach part $partitions {
    set test_pin $part/test_clk
    set test_clock [get_name [lindex [get_property [get_pins $test_pin] clocks] 0]]
    set gap [test_clock_gap $part $test_pin $test_clock $top_shift]
    set added 0
    while {$gap > 0 && $added < 48} {
        set delay_cell [insert_buffer \
            -buffer_cell BUFx2_ASAP7_75t_L \
            -load_pins [get_pins $test_pin] \
            -buffer_name test_clock_delay \
            -net_name test_clock_delay_net \
            -location [pin_location [[$block findInst $part] findITerm test_clk]]]
        set next [test_clock_gap $part $test_pin $test_clock $top_shift]
        if {-$next > $gap} {
            remove_delay_cell $delay_cell
            set undone [test_clock_gap $part $test_pin $test_clock $top_shift]
            puts [format "cts: %s test clock: a delay cell would leave it %+.1f ps from its aim, taken out (%+.1f ps without it)" \
                      $part [expr {-$next}] [expr {-$undone}]]
            if {abs($undone - $gap) > 0.5} {
                error "cts: $part test clock moved from [expr {-$gap}] to [expr {-$undone}] ps by a cell put in and taken out"
            }
            break
        }
        lappend test_delay_cells $delay_cell
        incr added
        set gap $next
    }
    puts [format "cts: %s test clock %+.1f ps from its aim after %d delay cells" $part [expr {-$gap}] $added]
}
foreach cell $test_delay_cells {
    set_dont_touch $cell
}

# The port delays' reference registers were picked at the mean arrival of
# the tree as first built, so the constraints are read once more.
read_constraints
set_wire_rc -clock -layer M5

foreach root $port_roots {
    set_dont_touch [get_cells $root]
}
foreach cell $port_delay_cells {
    set_dont_touch $cell
}
detailed_placement
save_stage 4_1_tree
