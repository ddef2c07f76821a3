# boundary path classes, the same at the block and at a top that holds its timing model
# the resets are left out, since they enter synchronizers and their crossings are bounded by set_max_delay
set boundary_classes {
    record_inputs {from {rec_valid rec_data[*] rec_bytes[*] rec_sop_valid[*] rec_sop_pos[*] rec_last}}
    rec_ready {to {rec_ready}}
    stream_outputs {to {out_valid out_data[*] out_bytes[*] out_offset[*] out_kind[*] out_last}}
    out_ready {from {out_ready}}
    control_inputs {from {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}}
    control_outputs {to {hreadyout hresp hrdata[*]}}
}

proc clock_latency_at {pin side} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set found {}
    foreach clock {clk hclk} {
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            lappend found [expr {$side eq "early" ? $early : $late}]
        }
    }
    if {[llength $found] != 1} { error "no single clock arrival at [get_full_name $pin]: $text" }
    return [lindex $found 0]
}

# a register's pin, or a clock port
proc launched_by_clock {end} {
    set start [get_full_name [get_property $end startpoint]]
    expr {[string first / $start] >= 0 || $start in {clk hclk}}
}

# worst slack of each class and side, and the clock arrival range at the class's registers
proc report_boundary_classes {file_name registers} {
    global boundary_classes
    set out [open $file_name w]
    dict for {class spec} $boundary_classes {
        lassign $spec direction patterns
        set ports [get_ports $patterns]
        if {![llength $ports]} { error "class $class matches no port" }
        foreach side {max min} {
            set ends [find_timing_paths -$direction $ports -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 4]
            # inputs end at register checks and outputs start at a register, or at a clock pin where the block
            # is a model, so that the reset's and test_mode's arcs through the block stay out
            if {$direction eq "from"} {
                set ends [lmap end $ends { expr {[$end is_check] ? $end : [continue]} }]
            } else {
                set ends [lmap end $ends { expr {[launched_by_clock $end] ? $end : [continue]} }]
            }
            if {![llength $ends]} { error "class $class has no $side path" }
            set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
            set line [format "class %s %s slack %.2f paths %d" $class $side $worst [llength $ends]]
            if {$registers} {
                # a reference register inside the block shares its tree with the launching register, which a
                # chip's register does not, so the credit is kept apart
                set bare [tcl::mathfunc::min {*}[lmap end $ends {
                    expr {[get_property $end slack] - abs([$end crpr]) * 1e12}
                }]]
                append line [format " without_crpr %.2f" $bare]
                # inputs are captured early for setup and late for hold; outputs launch the other way round
                set clock_side [expr {($side eq "max") == ($direction eq "from") ? "early" : "late"}]
                set arrivals {}
                foreach end $ends {
                    if {$direction eq "from"} {
                        lappend arrivals [expr {[$end target_clk_delay] * 1e12}]
                    } else {
                        set cell [get_cells -of_objects [get_property $end startpoint]]
                        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                            if {[sta::is_clock $pin]} { lappend arrivals [clock_latency_at $pin $clock_side] }
                        }
                    }
                }
                append line [format " clock %s %s_min %.2f %s_max %.2f" [get_name [$end endpoint_clock]] \
                    $clock_side [tcl::mathfunc::min {*}$arrivals] $clock_side [tcl::mathfunc::max {*}$arrivals]]
            }
            puts $out $line
        }
    }
    close $out
}
