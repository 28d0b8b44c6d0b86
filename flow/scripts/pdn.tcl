# ============================================================================
#  pdn.tcl   Power grid of the partition and of the top
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set strap_pitch 5.4

if {$::env(DESIGN_NAME) eq "tse_part"} {

    # ------------------------------------------------------------------------
    #  Partition: rails, M5 and M6 straps; M6 straps are the supply pins
    # ------------------------------------------------------------------------
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    # M5 at half the M6 pitch, since the clock buffers' current reaches the
    # thin rails only at the M5 vias
    set rail_strap_pitch [expr {$strap_pitch / 2}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

    # A row that ends at a macro halo runs past the last M5 via, and the SRAM
    # clock buffers sit right there, beside the macros' clock pins. So every
    # halo edge that faces rows gets an M5 pair whose two straps both cross
    # the row ends, unless a regular pair already does. A new strap keeps
    # 0.5 um from the centre of every other one, since the grid builder drops
    # a strap that stands closer to one of the other net.
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_right [expr {double([$core xMax]) / $dbu}]
    set strap_step 0.192

    proc regular_centres {low high} {
        global core_left rail_strap_pitch strap_step
        set centres {}
        set first [expr {int(floor(($low - $core_left - 0.3) / $rail_strap_pitch)) - 1}]
        set last [expr {int(ceil(($high - $core_left - 0.3) / $rail_strap_pitch)) + 1}]
        for {set k $first} {$k <= $last} {incr k} {
            set centre [expr {$core_left + 0.3 + $k * $rail_strap_pitch}]
            lappend centres $centre [expr {$centre + $strap_step}]
        }
        return $centres
    }

    # The first pair's ground strap centre at or past start, moving by
    # direction, that keeps clear of every listed strap
    proc clear_pair {start direction taken} {
        global strap_step
        for {set shift 0.0} {$shift < 1.5} {set shift [expr {$shift + 0.024}]} {
            set ground [expr {$start + $direction * $shift}]
            set clear 1
            foreach centre $taken {
                foreach own [list $ground [expr {$ground + $strap_step}]] {
                    if {abs($own - $centre) < 0.5} {
                        set clear 0
                    }
                }
            }
            if {$clear} {
                return $ground
            }
        }
        error "pdn: no room for a halo-edge pair near $start"
    }

    # Row ends, as the edge and the side on which the rows lie. An edge that
    # faces another macro's halo within a micron faces no rows.
    set halos {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend halos [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                           { expr {double($value) / $dbu} }]
    }
    set halo $::env(MACRO_HALO)
    proc faces_halo {low high bottom top} {
        global halos halo
        foreach box $halos {
            lassign $box x0 y0 x1 y1
            if {$x0 - $halo < $high && $x1 + $halo > $low && $y0 - $halo < $top && $y1 + $halo > $bottom} {
                return 1
            }
        }
        return 0
    }
    set row_ends {}
    foreach box $halos {
        lassign $box x0 y0 x1 y1
        set halo_left [expr {$x0 - $halo}]
        set halo_right [expr {$x1 + $halo}]
        if {$halo_left - $core_left > 1.0 && ![faces_halo [expr {$halo_left - 1.0}] [expr {$halo_left - 0.01}] $y0 $y1]} {
            lappend row_ends [list [format %.3f $halo_left] -1]
        }
        if {$core_right - $halo_right > 1.0 && ![faces_halo [expr {$halo_right + 0.01}] [expr {$halo_right + 1.0}] $y0 $y1]} {
            lappend row_ends [list [format %.3f $halo_right] 1]
        }
    }
    set added {}
    foreach row_end [lsort -unique $row_ends] {
        lassign $row_end edge side
        # Both straps of a pair must lie 0.1 to 0.8 um inside the rows.
        set covered 0
        set regular [regular_centres [expr {$edge - 1.0}] [expr {$edge + 1.0}]]
        foreach {ground power} $regular {
            set inner [expr {$side > 0 ? $ground - $edge : $edge - $power}]
            set outer [expr {$side > 0 ? $power - $edge : $edge - $ground}]
            if {$inner >= 0.1 && $outer <= 0.8} {
                set covered 1
            }
        }
        if {$covered} continue
        set start [expr {$side > 0 ? $edge + 0.2 : $edge - 0.2 - $strap_step}]
        set ground [clear_pair $start $side [concat $regular $added]]
        lappend added $ground [expr {$ground + $strap_step}]
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch \
            -offset [expr {$ground - $core_left}] -number_of_straps 1
    }
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 2.0
    add_pdn_connect -grid sram -layers {M4 M5}

    pdngen

} else {

    # ------------------------------------------------------------------------
    #  Top: cell grid to M6 around the partitions, M7 over everything, M8
    #  and M9 from the bumps
    # ------------------------------------------------------------------------
    # The cell grid's M1 to M6 stop at the partitions' outlines, whose M6
    # straps are their supply pins. M7 crosses those straps.
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set partition [lindex [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tse_part"} continue
        set inst
    }] 0]
    set partition_width [expr {double([[$partition getMaster] getWidth]) / $dbu}]

    # The M9 straps, which the bumps land on, are the top's supply pins.
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

    # Ten M7 pairs to a partition step, so every instance sits under the
    # same M7 straps
    set partition_step [expr {$partition_width + $::env(PARTITION_GAP)}]
    set m7_pitch [expr {$partition_step / 10}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
        -pitch $m7_pitch -offset 1.0

    # Bumps sit on a 50 um pitch from 25 um inside the core, VDD and VSS in
    # a checkerboard. M8 and M9 carry straps of the two nets alternating
    # every 2.5 um, VDD 2.5 um on either side of each bump centre and VSS on
    # the centre and 5 um either side, so every bump lands on straps of its
    # own net. A single pair under each bump row and column dropped 4.1% of
    # the supply on layout top-i, since M8 and M9 are no better than the
    # lower layers in ohms a square. The mesh carries most of the top's drop,
    # and with one 1.6 um strap of each net every 10 um the two levels summed
    # to 3.56% on VDD at 1.25 times peak power. So each net has a strap every
    # 5 um. Straps of 1 um and more need 1 um between them on a long run,
    # which leaves 1.48 um for each. No signal routes on M8 or M9.
    set bump_offset 25.0
    set mesh_pitch 5.0
    set mesh_width 1.48
    foreach layer {M8 M9} {
        add_pdn_stripe -grid core -layer $layer -width $mesh_width \
            -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
            -offset [expr {fmod($bump_offset - 2.5, $mesh_pitch)}] -starts_with POWER
    }

    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # The default cut arrays break V6 and V8 spacing in the deck.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    define_pdn_grid -name partition -voltage_domains CORE -macro -cells {tse_part} -halo 0.0
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

    define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 2.0
    add_pdn_connect -grid sram -layers {M4 M5}

    pdngen
}
