# ============================================================================
#  flow_reference.tcl   Port delay references for two-corner layout timing
# ============================================================================

# The layout times the slow and fast corners in one session, and no register
# sits at the mean clock arrival of both (in run top-j the best one was 30 ps
# early at the fast corner, and every event input took hold buffers for it).
# Sign-off times each corner alone, against that corner's mean. So the
# layout's maximum delays count from the register nearest the slow corner's
# mean and its minimum delays from the one nearest the fast corner's. Where
# the arrival helper gives no latencies by corner, both take its common
# reference.
proc at_corner_mean {clock corner} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        return [at_mean_arrival $clock]
    }
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner]} {
        return [at_mean_arrival $clock]
    }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set best ""
    set best_offset 0
    dict for {pin time} $pins {
        set offset [expr {abs($time - $mean)}]
        if {$best eq "" || $offset < $best_offset} {
            set best $pin
            set best_offset $offset
        }
    }
    list -clock $clock -reference_pin $best
}
