# insertion delay and skew of each clock at each corner, from the arrival at every register's clock pin;
# the memories are listed apart
source [file join [file dirname [info script]] clock_arrival.tcl]

set report [open $clock_report w]
foreach clock_name {clk hclk} {
    set registers {}
    set memories {}
    foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend memories $pin
        } else {
            lappend registers $pin
        }
    }
    foreach corner_name [dict keys $timing_corners] {
        set arrivals [lmap pin $registers { clock_arrival $pin $clock_name $corner_name }]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $report [format "clock %s corner %s insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f sinks %d" \
            $clock_name [dict get $timing_corners $corner_name] $low $high [expr {$high - $low}] [llength $arrivals]]
        if {[llength $memories]} {
            set arrivals [lmap pin $memories { clock_arrival $pin $clock_name $corner_name }]
            puts $report [format "# memories at %s: %.1f to %.1f ps over %d" [dict get $timing_corners $corner_name] \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
        }
    }
}
close $report
set latency_report [file rootname $clock_report]_latency.rpt
report_clock_latency -digits 1 > $latency_report
report_clock_skew -digits 1 >> $latency_report
report_clock_skew -hold -digits 1 >> $latency_report
