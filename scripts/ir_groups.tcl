# ============================================================================
#  ir_groups.tcl   Power and static IR drop of one level by current group
# ============================================================================
# The level is read as scripts/shift_ir.tcl reads it, with the activity of
# the peak window. Each instance falls into one group: SRAMs (macros),
# partitions (the top's hardened blocks), clock trees (cells that drive a
# clock net, the clock gates among them), registers (other sequential
# cells) and logic (the rest). Two power sets are compared, the peak's from
# the activity and the sign-off's from its instance report, and with SOLVE
# set the grid is solved for each set with all groups and with each group
# alone.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set results [open $::env(RESULTS) w]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Activity of the peak window
# ----------------------------------------------------------------------------
set activity [dict create]
set stream [open $::env(ACTIVITY)]
while {[gets $stream line] >= 0} {
    lassign $line name density duty
    dict set activity $name [list $density $duty]
}
close $stream
set annotated 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} continue
    lassign [dict get $activity $name] density duty
    foreach pin [sta::net_pins $net] {
        sta::set_power_pin_activity $pin $density $duty
        incr annotated
    }
}
puts $results "ANNOTATED $annotated"

# ----------------------------------------------------------------------------
#  Groups
# ----------------------------------------------------------------------------
# Fixed powers of SRAMs and blocks in each set, in watts, by master name
foreach basis {peak workload} {
    set fixed_$basis [dict create]
    foreach {name watts} $::env(FIXED_[string toupper $basis]) {
        dict set fixed_$basis $name $watts
    }
}

proc group_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [expr {[string match fakeram* [$master getName]] ? "srams" : "partitions"}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return clock
        }
    }
    if {[$master isSequential] || [regexp {^ICG} [$master getName]]} {
        return [expr {[regexp {^ICG} [$master getName]] ? "clock" : "registers"}]
    }
    return logic
}

# Own power of each instance with the peak's activity, which the grid
# analysis adds to any power set on it
set scene [lindex [sta::scenes] 0]
set groups {srams partitions clock registers logic}
set own [dict create]
set peak [dict create]
set member [dict create]
set counts [dict create]
foreach group $groups {
    dict set counts $group 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set group [group_of $inst]
    dict set member $name $group
    dict incr counts $group
    set master [[$inst getMaster] getName]
    set watts [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
    dict set own $name $watts
    if {[dict exists $fixed_peak $master]} {
        set watts [expr {$watts + [dict get $fixed_peak $master]}]
    }
    dict set peak $name $watts
}
foreach group $groups {
    puts $results "COUNT $group [dict get $counts $group]"
}

# The level's total as func-ir reports it, which also holds the switching
# power of nets that the level's input ports drive, on no instance
with_output_to_variable power_report {
    report_power -digits 6
}
if {[regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]} {
    puts $results "TOTAL $total"
    set instances 0.0
    dict for {name watts} $own {
        set instances [expr {$instances + $watts}]
    }
    puts $results [format "INSTANCES %.9g" $instances]
} else {
    puts $results "ERROR no total in report_power"
}

# The sign-off's instance powers, by names without escapes, to which the
# SRAMs and blocks add their fixed figures as in the sign-off's IR check
set reported [dict create]
set stream [open $::env(WORKLOAD)]
gets $stream header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    puts $results "ERROR header of $::env(WORKLOAD): $header"
}
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set reported [lindex $fields 0] [lindex $fields end]
}
close $stream
set workload [dict create]
set missing 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set plain [string map {\\ {}} $name]
    if {[dict exists $reported $plain]} {
        set watts [dict get $reported $plain]
    } else {
        incr missing
        set watts 0.0
    }
    if {[dict exists $fixed_workload $master]} {
        set watts [expr {$watts + [dict get $fixed_workload $master]}]
    }
    dict set workload $name $watts
}
puts $results "MISSING $missing"

foreach basis {peak workload} {
    set sums [dict create]
    foreach group $groups {
        dict set sums $group 0.0
    }
    dict for {name watts} [set $basis] {
        if {[dict exists $member $name]} {
            dict set sums [dict get $member $name] [expr {[dict get $sums [dict get $member $name]] + $watts}]
        }
    }
    foreach group $groups {
        puts $results [format "POWER %s %s %.9g" $basis $group [dict get $sums $group]]
    }
}
flush $results

# ----------------------------------------------------------------------------
#  Grid by group
# ----------------------------------------------------------------------------
# Each solve sets every instance to its power in the set if it belongs to
# the group, else to none, less its own power. Only settings that change
# from the solve before are made again.
if {$::env(SOLVE) ne ""} {
    set applied [dict create]
    foreach basis {peak workload} {
        foreach group [concat all $groups] {
            if {$group ne "all" && [dict get $counts $group] == 0} continue
            dict for {name watts} [set $basis] {
                set wanted [expr {($group eq "all" || [dict get $member $name] eq $group) ? $watts : 0.0}]
                set extra [expr {$wanted - [dict get $own $name]}]
                set before [expr {[dict exists $applied $name] ? [dict get $applied $name] : 0.0}]
                if {$extra != $before} {
                    set_pdnsim_inst_power -inst $name -power $extra
                    dict set applied $name $extra
                }
            }
            foreach net {VDD VSS} {
                set source_option {}
                if {$::env(VSRC_$net) ne ""} {
                    set source_option [list -vsrc $::env(VSRC_$net)]
                }
                puts "ir_groups: solve $basis $group $net"
                analyze_power_grid -net $net {*}$source_option \
                    -voltage_file $::env(OUTPUT)/$basis.$group.$net.voltage.csv
                puts $results "SOLVED $basis $group $net"
                flush $results
            }
        }
    }
}
close $results
puts "ir_groups: done"
