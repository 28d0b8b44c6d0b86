# ============================================================================
#  read.tcl   Technology, cells and timing libraries of a stage
# ============================================================================
# CORNERS names the timing corners of the stage: slow alone up to placement,
# slow and fast from the clock tree on. A view session reads one corner.

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [split $::env(ADDITIONAL_LEFS)] {
    if {$lef ne ""} { read_lef $lef }
}

# ----------------------------------------------------------------------------
#  Liberty by corner
# ----------------------------------------------------------------------------
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_libs(slow)    LIB_FILES
set corner_libs(fast)    FAST_LIB_FILES
set corner_libs(typical) TYPICAL_LIB_FILES
set corner_macro_libs(slow)    ADDITIONAL_LIBS
set corner_macro_libs(fast)    FAST_ADDITIONAL_LIBS
set corner_macro_libs(typical) TYPICAL_ADDITIONAL_LIBS

# With TIMING_MODES set, each corner's libraries go to a scene of each mode
# once the constraints are read, so the libraries carry no corner here.
set modes [expr {[info exists ::env(TIMING_MODES)] ? $::env(TIMING_MODES) : ""}]
set split_corners [expr {[llength $corners] > 1 && $modes eq ""}]
if {$split_corners} {
    define_corners {*}$corners
}
foreach corner $corners {
    set option [expr {$split_corners ? [list -corner $corner] : {}}]
    set corner_files($corner) {}
    foreach variable [list $corner_libs($corner) $corner_macro_libs($corner)] {
        foreach lib [split $::env($variable)] {
            if {$lib eq ""} continue
            read_liberty {*}$option $lib
            lappend corner_files($corner) $lib
        }
    }
}

set_dont_use [split $::env(DONT_USE_CELLS)]

# Hold repair may take the kit's delay cells, which the dont-use list bars
# with the other xp cells. Each gives the delay of several buffers in little
# more than the area of one.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# ----------------------------------------------------------------------------
#  Constraints and saved stages
# ----------------------------------------------------------------------------
# The layout reads the level's flow constraints, which time the functional
# and test clocks together with test_mode and scan_en free, so that repair
# sees the shift and capture paths too (scan inputs and chain links above
# all). The platform gives M8 and M9 no resistance, which stops the analysis
# of the top's grid; the extraction rules' figures stand in.
#
# Behind a tree the port delays count from the register nearest the mean
# clock arrival, which the constraints pick as they are read, so the wires
# are estimated first. A port delay added to another clock's stays through a
# second reading, so every port delay is taken off before it.
proc read_constraints {} {
    if {$::modes ne ""} {
        read_mode_constraints
        return
    }
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    read_sdc $::env(FLOW_SDC_FILE)
}

# Behind the tree, repair and reports time the sign-off modes themselves,
# each at the slow and fast corners. The merged layout constraints let the
# test clock mux take the arcs of every select state, and their port
# references differ from the modes', so the event inputs were padded for
# hold that no mode asks for (runs/top-x.rst). The scenes are made before
# the constraints are read, so that each mode's port delays count from its
# own registers' mean arrival.
proc read_mode_constraints {} {
    if {[info exists ::mode_scenes]} {
        error "read_constraints: the mode constraints are read once a session"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
    foreach mode $::modes {
        set_mode $mode
    }
    set ::mode_scenes {}
    foreach mode $::modes {
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::corner_files($corner)
            lappend ::mode_scenes ${mode}_$corner
        }
    }
    estimate_parasitics -placement
    foreach mode $::modes {
        read_sdc -mode $mode [string map [list .func. .$mode.] $::env(SDC_FILE)]
    }

    # Commands that name no scene take the functional mode, whose clocks
    # the reports name. Slack figures cover every scene.
    set_mode [lindex $::modes 0]
}

# ----------------------------------------------------------------------------
#  Hooks
# ----------------------------------------------------------------------------
# Steps that a place-and-route program may do better with commands of its
# own. The defaults use OpenROAD's commands; FLOW_HOOKS may replace them.
proc flow_repair_design {} {
    repair_design
}

proc flow_routability {report summary} {
}

proc flow_even_clock_trees {} {
}

proc flow_routed_repair {hold_margin rules} {
}

# Options of the extraction beside its rules, the same for the layout's
# timing, its views and its SPEF files. OpenROAD's own defaults are
# sign-off's.
proc flow_extract_options {} {
    return {}
}

proc flow_extract {rules} {
    extract_parasitics -ext_model_file $rules {*}[flow_extract_options]
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}
