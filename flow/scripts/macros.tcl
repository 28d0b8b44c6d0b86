# ============================================================================
#  macros.tcl   Macro placement by instance query
# ============================================================================
# Coordinates are in microns from the core's lower left corner. West macros
# are mirrored (MY) and east ones stay R0, so the pins of every macro, which
# the views put on one side, face the middle of the block.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set site_width 0.054
set row_height 0.270

# M5 straps of the cell grid (pdn.tcl): pairs of 0.12 um straps 0.192 um
# apart on a 2.7 um pitch in the partition and 5.4 um at the top, the first
# centred 0.3 um from the core edge
set strap_pitch [expr {$::env(DESIGN_NAME) eq "tse_part" ? 2.7 : 5.4}]
set strap_offset 0.300
set strap_step 0.192
set strap_width 0.12

# A strap that covers only the end of a macro's M4 supply pins gets no via
# from the grid builder, so a macro is moved inward by sites until each
# strap either misses its pins or crosses them with room for the via.
proc strap_clear {x width} {
    global core_x strap_pitch strap_offset strap_step strap_width
    set pin_start [expr {$x + 0.048}]
    set pin_end [expr {$x + $width - 0.048}]
    set margin 0.1
    set first [expr {int(floor(($x - $core_x) / $strap_pitch)) - 1}]
    set last [expr {int(ceil(($x + $width - $core_x) / $strap_pitch)) + 1}]
    for {set k $first} {$k <= $last} {incr k} {
        foreach step [list 0 $strap_step] {
            set centre [expr {$core_x + $strap_offset + $k * $strap_pitch + $step}]
            set low [expr {$centre - $strap_width / 2}]
            set high [expr {$centre + $strap_width / 2}]
            foreach end [list $pin_start $pin_end] {
                if {$low < $end + $margin && $high > $end - $margin} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc place_fixed {inst x y orientation} {
    global core_x core_y site_width row_height core_width
    set width [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set inward [expr {$x + $width / 2 < $core_width / 2 ? 1 : -1}]
    set x [expr {round($x / $site_width) * $site_width + $core_x}]
    for {set tries 0} {![strap_clear $x $width]} {incr tries} {
        if {$tries > 20} {
            error "macros: no strap-clear place for [$inst getName]"
        }
        set x [expr {$x + $inward * $site_width}]
    }
    set y [expr {round($y / $row_height) * $row_height + $core_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc macro_size {master} {
    global dbu
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Names from the netlist keep the escapes of their brackets.
proc bracket_indexes {name} {
    set plain [string map {\\ {}} $name]
    lmap {whole index} [regexp -all -inline {\[([0-9]+)\]} $plain] { set index }
}

proc macros_of {master_name} {
    global block
    lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set inst
    }
}

# Pin channel between macros of a row, and the gap between stacked rows;
# both equal two halos, so no row of cells is left inside them.
set channel 4.32
set stack_gap 4.05
set band_gap 6.48

if {$::env(DESIGN_NAME) eq "tse_part"} {

    # ------------------------------------------------------------------------
    #  Partition: level 3 to 5 macros at the band ends, leaves on the north
    # ------------------------------------------------------------------------
    # The lane count is that of the leaf SRAMs. The first half of the lanes,
    # rounded up, uses the west edge and the rest the east edge. Slot 0 is
    # the outer position, against the edge, and lanes rise from west to east
    # along every row.
    set lanes [llength [macros_of fakeram7_256x32]]
    if {$lanes < 2 || $lanes > 7} {
        error "macros: $lanes lanes, outside 2 to 7"
    }
    set west_lanes [expr {($lanes + 1) / 2}]

    proc west {lane} {
        global west_lanes
        expr {$lane < $west_lanes}
    }

    # Position of a lane along its edge, counted from the edge
    proc outward {lane} {
        global west_lanes lanes
        expr {[west $lane] ? $lane : $lanes - 1 - $lane}
    }

    proc slot_x {lane slot width} {
        global core_width channel
        set offset [expr {$slot * ($width + $channel)}]
        if {[west $lane]} {
            return $offset
        }
        return [expr {$core_width - $width - $offset}]
    }

    set leaf_height [lindex [macro_size [[lindex [macros_of fakeram7_256x32] 0] getMaster]] 1]
    set small_height [lindex [macro_size [[lindex [macros_of fakeram7_64x28] 0] getMaster]] 1]
    set level3_height [lindex [macro_size [[lindex [macros_of fakeram_32x46] 0] getMaster]] 1]
    set block_height [expr {$west_lanes * $small_height + ($west_lanes - 1) * $stack_gap}]

    set leaf_y [expr {$core_height - $leaf_height}]
    set level5_y [expr {$leaf_y - $band_gap - $block_height}]
    set level4_y [expr {$level5_y - $band_gap - $block_height}]
    set level3_y [expr {$level4_y - $band_gap - $level3_height}]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        lassign [macro_size $master] width height
        set indexes [bracket_indexes $name]
        set lane [lindex $indexes 0]
        set orientation [expr {[west $lane] ? "MY" : "R0"}]
        set row [outward $lane]

        switch -glob -- [$master getName],$name {
            fakeram7_256x32,* {
                place_fixed $inst [slot_x $lane $row $width] $leaf_y $orientation
            }
            fakeram_32x46,* {
                place_fixed $inst [slot_x $lane $row $width] $level3_y $orientation
            }
            fakeram7_64x28,*u_level4* {
                set y [expr {$level4_y + $row * ($small_height + $stack_gap)}]
                place_fixed $inst [slot_x $lane 0 $width] $y $orientation
            }
            fakeram7_64x28,*u_level5* {
                set half [lindex $indexes end]
                set y [expr {$level5_y + $row * ($small_height + $stack_gap)}]
                place_fixed $inst [slot_x $lane $half $width] $y $orientation
            }
            default {
                error "macros: no place for $name ([$master getName])"
            }
        }
    }

} else {

    # ------------------------------------------------------------------------
    #  Top: partitions along the north edge, SRAM columns at the sides
    # ------------------------------------------------------------------------
    set column_width $::env(TOP_COLUMN_WIDTH)
    set partition_gap $::env(PARTITION_GAP)
    set sram_inset 2.70

    # The east column stands against the core's side, so that the channel
    # between its pins and the partition is 9.2 um wide instead of 6.5. It
    # sends its read data down that channel to the south strip, and global
    # routing ran a read data net through the partition's edge. The west
    # column keeps its inset as a corridor for the west edge's pins.
    set east_inset 0.0

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        lassign [macro_size $master] width height

        switch -glob -- [$master getName],$name {
            tse_part,* {
                regexp {u_part([0-3])} $name -> part
                set x [expr {$column_width + $partition_gap + $part * ($width + $partition_gap)}]
                set x [expr {round($x / $site_width) * $site_width + $core_x}]
                set y [expr {round(($core_height - $height) / $row_height) * $row_height + $core_y}]
                place_macro -macro_name $name -location [list $x $y] -orientation R0
                $inst setPlacementStatus FIRM
            }
            fakeram_256x128,* {
                set memory [lindex [bracket_indexes $name] 0]
                set row [expr {$memory % 2}]
                if {$memory < 2} {
                    set y [expr {$sram_inset + $row * ($height + $stack_gap)}]
                    place_fixed $inst $sram_inset $y MY
                } else {
                    # The bias SRAM takes the bottom of the east column.
                    set y [expr {$sram_inset + 42.0 + $stack_gap + $row * ($height + $stack_gap)}]
                    place_fixed $inst [expr {$core_width - $east_inset - $width}] $y R0
                }
            }
            fakeram_256x64,* {
                place_fixed $inst [expr {$core_width - $east_inset - $width}] $sram_inset R0
            }
            default {
                error "macros: no place for $name ([$master getName])"
            }
        }
    }

    # The top's M7 runs over the partitions, whose own layers end at M6. Along
    # the two partition edges that face the SRAM columns, global routing ran
    # column nets down M7 just inside the edge and then turned them where no
    # lower layer is free, which left congestion markers on edges of no
    # capacity. M7 is kept clear over the outer 1.5 um of those edges.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set edge_clearance [expr {round(1.5 * $dbu)}]
    set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
                        [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "tse_part" ? $inst : [continue]}}]]
    set layer [[ord::get_db_tech] findLayer M7]
    set first [[lindex $partitions 0] getBBox]
    set last [[lindex $partitions end] getBBox]
    odb::dbObstruction_create $block $layer [$first xMin] [$first yMin] \
        [expr {[$first xMin] + $edge_clearance}] [$first yMax]
    odb::dbObstruction_create $block $layer [expr {[$last xMax] - $edge_clearance}] [$last yMin] \
        [$last xMax] [$last yMax]
}
