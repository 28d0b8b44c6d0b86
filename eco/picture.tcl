# ============================================================================
#  picture.tcl   Close view of the halt ECO's gates on the routed top
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [split $::env(ADDITIONAL_LEFS)] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $::env(RESULTS_DIR)/final.def

# A window of 6 um round the new gates, which are highlighted with the
# nets that the ECO routed again. Other nets are left out.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match u_score.eco_* [$inst getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    error "picture: no ECO gate in $::env(RESULTS_DIR)/final.def"
}
set xs {}
set ys {}
foreach inst $gates {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin 6.0
set area [list [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - $margin}] \
               [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - $margin}] \
               [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + $margin}] \
               [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + $margin}]]
set nets [split $::env(ECO_NETS)]
set image $::env(IMAGE)

gui::show "
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    foreach inst {[lmap inst $gates {$inst getName}]} {
        select -type Inst -name \$inst -highlight 0
    }
    foreach net {$nets} {
        select -type Net -name \$net -highlight 1
    }
    save_image -area {$area} -resolution 0.01 $image
" false
