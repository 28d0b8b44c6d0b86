# ============================================================================
#  scan_stitch.tcl   Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# A partition chain over 1,450 flops calls for more chains, so that a top
# chain, which adds a segment of the top's flops, stays within 1,600.
set chain_limit [expr {$::env(DESIGN_NAME) eq "tse_part" ? 1450 : 1600}]
set balance_limit 0.05

# ----------------------------------------------------------------------------
#  Helpers
# ----------------------------------------------------------------------------
proc port_bits {name} {
    global block
    set bits {}
    for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc pin_x {port} {
    global block dbu
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}
}

proc by_x {a b} {
    expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}
}

proc by_y {a b} {
    expr {[lindex [location $a] 1] < [lindex [location $b] 1] ? -1 : 1}
}

# The clock mux (or port) at the root of a register's clock, through
# buffers and clock gates; it tells the register's functional domain.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return [$source getName]
        }
    }
    return [$net getName]
}

# The clock gate that clocks a register, or its clock root. Registers at the
# ports count as a branch of their own, since they get a tree of their own.
source $::env(SCRIPTS_DIR)/clock_reports.tcl
set port_registers {}
if {$::env(PORT_CLOCK_TREE)} {
    foreach pin [port_register_pins] {
        dict set port_registers [file dirname $pin] 1
    }
}

proc clock_branch {inst} {
    global port_registers
    if {[dict exists $port_registers [string map {\\ {}} [$inst getName]]]} {
        return port
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set source [$driver getInst]
        if {[regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
            set net [[$source findITerm A] getNet]
        } else {
            return [$source getName]
        }
    }
    return [$net getName]
}

# Registers of one clock branch stay together in a chain, so that a chain
# crosses between the trees of two domains at most once in shift, and
# between two clock gates, whose skew then needs hold buffers, rarely.
proc domain_order {insts} {
    set ordered {}
    set branches {}
    foreach inst $insts {
        dict lappend branches [list [clock_root $inst] [clock_branch $inst]] $inst
    }
    dict for {branch members} $branches {
        lappend ordered {*}$members
    }
    return $ordered
}

# A walk from a point through the nearest register each time, which stays
# in one clock branch until the branch is used up
proc nearest_walk {insts x y} {
    set branch_of {}
    foreach inst $insts {
        dict set branch_of $inst [list [clock_root $inst] [clock_branch $inst]]
    }
    set walk {}
    set branch ""
    while {[llength $insts]} {
        set best -1
        set best_distance 0
        set index 0
        foreach inst $insts {
            set same [expr {[dict get $branch_of $inst] eq $branch}]
            lassign [location $inst] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y) + ($same ? 0 : 1e6)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $insts $best]
        set insts [lreplace $insts $best $best]
        lappend walk $inst
        set branch [dict get $branch_of $inst]
        lassign [location $inst] x y
    }
    return $walk
}

# The first flop of a synchronizer must never end a chain, because the
# next stage (a port or a flop of another block) would sample it.
proc synchronizer_first {inst} {
    regexp {u_sync[^.]*\.first_q} [string map {\\ {}} [$inst getName]]
}

proc keep_off_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0 && [synchronizer_first [lindex $chain $i]]} {incr i -1} {}
    if {$i < 0 || $i == $last} {
        return $chain
    }
    set swap [lindex $chain $i]
    lset chain $i [lindex $chain $last]
    lset chain $last $swap
    return $chain
}

set net_count 0
proc output_net {inst pin} {
    global block net_count
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[incr net_count]"]
        $iterm connect $net
    }
    return $net
}

# Each element takes the net of the one before; the first takes start_net.
# Returns the net that leaves the last flop.
proc stitch {chain start_net} {
    set net $start_net
    foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set net [output_net $inst QN]
    }
    return $net
}

# A chain ends on registers without reset, so a scan output port takes the
# chain through an AND with scan_en. The port then stays low outside shift,
# as the RTL's tie-off holds it, and is known from reset on.
set gate_count 0
proc gate_with_scan_enable {port net} {
    global block db gate_count
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_[incr gate_count]"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    # Beside the port, inside the core; detailed placement legalizes it.
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $gate setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}] \
                      [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
    $gate setPlacementStatus PLACED
    output_net $gate Y
}

# A scan output port is driven from a tie net through a buffer in the
# netlist. The buffer stays and takes the gated chain's last net; the tie
# cell goes once nothing else uses it.
proc drive_port {port net} {
    global block
    set net [gate_with_scan_enable $port $net]
    set port_net [[$block findBTerm $port] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterm [$block findBTerm $port]
        $bterm disconnect
        $bterm connect $net
        return
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

proc check_balance {lengths} {
    global chain_limit balance_limit
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > $chain_limit} {
        puts "scan_stitch: WARNING chains of $longest flops exceed $chain_limit;\
              [expr {int(ceil(double([tcl::mathop::+ {*}$lengths]) / $chain_limit))}] chains are needed"
    }
    if {double($longest - $shortest) / $longest > $balance_limit} {
        error "scan_stitch: chains of $shortest to $longest flops are not balanced"
    }
}

proc scan_flops {} {
    global block
    lmap inst [$block getInsts] {
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
        set inst
    }
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out flops, then its elements from scan_in to scan_out"
puts $chain_file "# every flop passes its scan input on inverted (QN)"

if {$::env(DESIGN_NAME) eq "tse_part"} {

    # ------------------------------------------------------------------------
    #  Partition: one column of the core per chain, up and back down
    # ------------------------------------------------------------------------
    # Columns hold equal counts of flops, west to east. A chain climbs the
    # west half of its column and comes down the east half, so it starts and
    # ends near the south edge, where its ports are.
    set inputs [port_bits scan_in]
    set outputs [port_bits scan_out]
    set chains [llength $inputs]
    set flops [lsort -command by_x [scan_flops]]
    set total [llength $flops]

    set ports {}
    foreach input $inputs output $outputs {
        lappend ports [list $input $output [expr {([pin_x $input] + [pin_x $output]) / 2}]]
    }
    set ports [lsort -real -index 2 $ports]

    set lengths {}
    for {set c 0} {$c < $chains} {incr c} {
        set first [expr {$c * $total / $chains}]
        set next [expr {($c + 1) * $total / $chains}]
        set column [lrange $flops $first [expr {$next - 1}]]
        set half [expr {[llength $column] / 2}]
        set up [lsort -command by_y [lrange $column 0 [expr {$half - 1}]]]
        set down [lreverse [lsort -command by_y [lrange $column $half end]]]
        set chain [keep_off_end [domain_order [concat $up $down]]]

        lassign [lindex $ports $c] input output
        set input_net [[$block findBTerm $input] getNet]
        drive_port $output [stitch $chain $input_net]
        lappend lengths [llength $chain]

        puts $chain_file "chain $input $output [llength $chain]"
        foreach inst $chain {
            puts $chain_file "  [$inst getName]"
        }
    }
    check_balance $lengths
    puts "scan_stitch: $chains chains of [join $lengths {, }] flops"

} else {

    # ------------------------------------------------------------------------
    #  Top: partition chains with a top segment and a lockup latch
    # ------------------------------------------------------------------------
    # Top chain c = 8q + j runs through chain j of u_part<q>. Segments of
    # the top's flops are cut west to east, one a chain. For u_part0 and
    # u_part1 the segment comes first and a latch transparent while
    # test_clk0 is low feeds the partition. For u_part2 and u_part3 the
    # segment comes last, behind a latch transparent while the partition's
    # own phase is high.
    set inputs [port_bits scan_in]
    set chains [llength $inputs]
    set partitions [lsort [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tse_part"} continue
        $inst getName
    }]]
    set part_chains [expr {$chains / [llength $partitions]}]
    set flops [lsort -command by_x [scan_flops]]
    set total [llength $flops]

    # Partition chain lengths, as the partition's own stitch wrote them
    set part_lengths {}
    set listing [open $::env(PARTITION_DIR)/scan_chains.txt]
    foreach line [split [read $listing] "\n"] {
        if {[regexp {^chain scan_in\[([0-9]+)\] \S+ ([0-9]+)} $line -> j count]} {
            dict set part_lengths $j $count
        }
    }
    close $listing

    # The strips of a partition's chains go to its chains in the order of
    # the partition pins where their lockup latches stand, so that each
    # segment lies under its latch.
    set strip_of {}
    for {set q 0} {$q < [llength $partitions]} {incr q} {
        set part [$block findInst [lindex $partitions $q]]
        set pin_name [expr {$q < 2 ? "scan_in" : "scan_out"}]
        set order [lsort -real -index 1 [lmap j [lsearch -all [lrepeat $part_chains x] x] {
            list $j [lindex [pin_location [$part findITerm "$pin_name\[$j\]"]] 0]
        }]]
        set strip [expr {$q * $part_chains}]
        foreach entry $order {
            dict set strip_of [expr {$q * $part_chains + [lindex $entry 0]}] $strip
            incr strip
        }
    }

    set lengths {}
    for {set c 0} {$c < $chains} {incr c} {
        set q [expr {$c / $part_chains}]
        set j [expr {$c % $part_chains}]
        set part [$block findInst [lindex $partitions $q]]
        set part_in [$part findITerm "scan_in\[$j\]"]
        set part_out_net [output_net $part "scan_out\[$j\]"]
        set strip [dict get $strip_of $c]
        set first [expr {$strip * $total / $chains}]
        set next [expr {($strip + 1) * $total / $chains}]
        set segment [lrange $flops $first [expr {$next - 1}]]
        # The latch stands under the partition's scan pin, and the segment
        # is walked from there.
        set pin_box [[$part findITerm [expr {$q < 2 ? "scan_in\[$j\]" : "scan_out\[$j\]"}]] getBBox]
        set latch_x [expr {double([$pin_box xMin]) / $dbu}]
        set latch_y [expr {double([[$part getBBox] yMin]) / $dbu - 4}]
        set input_net [[$block findBTerm "scan_in\[$c\]"] getNet]

        if {$q < 2} {
            set segment [lreverse [nearest_walk $segment $latch_x $latch_y]]
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$c"]
            [$latch findITerm CLK] connect [[[lindex $segment end] findITerm CLK] getNet]
            $part_in disconnect
            [$latch findITerm D] connect [stitch $segment $input_net]
            $part_in connect [output_net $latch Q]
            drive_port "scan_out\[$c\]" $part_out_net
            set elements [concat [lmap inst $segment {$inst getName}] \
                                 [list "[$latch getName] DLLx1" "[$part getName] chain $j"]]
        } else {
            set segment [keep_off_end [nearest_walk $segment $latch_x $latch_y]]
            set latch [odb::dbInst_create $block [$db findMaster DHLx1_ASAP7_75t_R] "scan_lockup_$c"]
            [$latch findITerm CLK] connect [[$part findITerm test_clk] getNet]
            [$latch findITerm D] connect $part_out_net
            drive_port "scan_out\[$c\]" [stitch $segment [output_net $latch Q]]
            set elements [concat [list "[$part getName] chain $j" "[$latch getName] DHLx1"] \
                                 [lmap inst $segment {$inst getName}]]
        }

        # The latch starts beside the partition's scan pin, under its south
        # edge; detailed placement finds it a legal site.
        $latch setLocation [$pin_box xMin] [expr {[[$part getBBox] yMin] - 4 * $dbu}]
        $latch setPlacementStatus PLACED

        set length [expr {[llength $segment] + [dict get $part_lengths $j]}]
        lappend lengths $length
        puts $chain_file "chain scan_in\[$c\] scan_out\[$c\] $length"
        foreach element $elements {
            puts $chain_file "  $element"
        }
    }
    global_connect
    set_dont_touch [get_cells scan_lockup_*]
    check_balance $lengths
    puts "scan_stitch: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

close $chain_file
