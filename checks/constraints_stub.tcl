# Reads an SDC of the project in plain tclsh, with the timing commands replaced by ones that print what they set,
# one line each, fields separated by '|':
#   clock|NAME|PERIOD  uncertainty|CLOCK|setup or hold|VALUE  input or output|CLOCK|max, min or both|VALUE|PORT
#   load|VALUE|PORT  max_delay|port or clock|FROM|TO CLOCKS (kind:name, comma separated, empty for all)|VALUE
# PORT is a pattern of get_ports, or @inputs and @outputs for all_inputs and all_outputs. The sign-off tool's
# procedures are not read: a port budget's reference register does not change its value.
set clocks {}
proc emit {args} { puts [join $args "|"] }
rename source tcl_source
proc source {file} {
    if {[string match /opt/signoff/* $file]} { return }
    uplevel #0 [list tcl_source $file]
}
proc get_ports {args} { lmap pattern [lindex $args end] { list port $pattern } }
proc all_inputs {args} { list {port @inputs} }
proc all_outputs {args} { list {port @outputs} }
proc get_clocks {args} { lmap name [lindex $args end] { list clock $name } }
proc all_clocks {} { lmap name [dict keys $::clocks] { list clock $name } }
proc get_lib_cells {args} { return {} }
proc get_property {object property} { dict get $::clocks [lindex $object 0 1] $property }
proc at_mean_arrival {clock} { list -clock $clock }
proc option {arguments name} {
    set at [lsearch -exact $arguments $name]
    expr {$at < 0 ? "" : [lindex $arguments $at+1]}
}
proc create_clock {args} {
    set name [option $args -name]
    dict set ::clocks $name period [option $args -period]
    emit clock $name [option $args -period]
}
proc set_clock_uncertainty {args} {
    foreach clock [lindex $args end] {
        emit uncertainty [lindex $clock 1] [expr {"-setup" in $args ? "setup" : "hold"}] [lindex $args end-1]
    }
}
proc port_delay {kind arguments} {
    set clock ""; set side both; set value ""; set objects ""
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -clock { set clock [lindex $arguments [incr i]] }
            -reference_pin { incr i }
            -max { set side max }
            -min { set side min }
            -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
            default { if {$value eq ""} { set value $word } else { set objects $word } }
        }
    }
    foreach object $objects { emit $kind $clock $side $value [lindex $object 1] }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc set_load {value objects} { foreach object $objects { emit load $value [lindex $object 1] } }
proc set_max_delay {args} {
    set from {}; set to {}; set value ""
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -from { set from [lindex $args [incr i]] }
            -to { set to [lindex $args [incr i]] }
            -ignore_clock_latency {}
            default { set value $word }
        }
    }
    set to [join [lmap object $to { join $object : }] ,]
    foreach object $from { emit max_delay [lindex $object 0] [lindex $object 1] $to $value }
}
foreach command {set_driving_cell set_max_transition set_timing_derate set_false_path set_case_analysis
                 set_propagated_clock set_clock_groups} {
    proc $command {args} {}
}
source [lindex $argv 0]
