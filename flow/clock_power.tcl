set timing_corners {slow SS}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(DB)
set ::clock_tree_built 1
set sdc_file [file join [file dirname [info script]] .. constraints flow.sdc]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# switching activity
set pins [get_pins -hierarchical *]
set input_ports [all_inputs]
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
    # the sign-off power check writes the workload's activity as one line for each pin and port, with its
    # transitions per second and its duty; the names have no backslashes and a dot in place of the pin divider
    set file [open $::env(ACTIVITY)]
    set entries 0
    set other_lines 0
    while {[gets $file line] >= 0} {
        if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            set workload([subst -nocommands -novariables $name]) [list $density $duty]
            incr entries
        } else {
            incr other_lines
        }
    }
    close $file
    if {$entries == 0} { error "no pin activity in $::env(ACTIVITY)" }

    set seconds_per_unit [sta::time_ui_sta 1]
    set pins_set 0
    foreach pin $pins {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists workload($name)]} {
            lassign $workload($name) density duty
            set_power_activity -pins $pin -density [expr {$density * $seconds_per_unit}] -duty $duty
            incr pins_set
        }
    }
    # a clock port keeps its clock's activity
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set ports_set 0
    foreach port $input_ports {
        if {[get_full_name $port] in $clock_ports} continue
        set name [string map {\\ {} / .} [get_full_name $port]]
        if {[info exists workload($name)]} {
            lassign $workload($name) density duty
            set_power_activity -input_ports $port -density [expr {$density * $seconds_per_unit}] -duty $duty
            incr ports_set
        }
    }
    # another layout's activity names only part of the pins, since each layout's repair renames its cells
    if {$pins_set < 0.95 * [llength $pins]} {
        error "the workload's activity names only $pins_set of [llength $pins] pins of this database"
    }
    set other_ports [expr {[llength $input_ports] - [llength $clock_ports]}]
    set activity_lines [list \
        "workload, from [file normalize $::env(ACTIVITY)]" \
        "$entries pins and ports in the file ($other_lines other lines not read)" \
        "$pins_set of [llength $pins] pins and $ports_set of $other_ports input ports other than the clock ports set from it"]
} else {
    # the test controls and the resets are held as in the workload
    set_power_activity -input_ports [get_ports {scan_en test_mode}] -activity 0 -duty 0
    set_power_activity -input_ports [get_ports {rst_n hresetn}] -activity 0 -duty 1
    set activity_lines [list \
        "vectorless, no workload activity given" \
        "clocks at their periods in the constraints, scan_en and test_mode held low, rst_n and hresetn held high" \
        "every other input at the default of 0.1 transitions per clk period and a duty of 0.5, propagated through the logic"]
}

# power groups
with_output_to_variable power_text { report_power -digits 5 }
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_text -> internal switching leakage total]} {
        error "no $group line in report_power"
    }
    set group_mw($group) [lmap watts [list $internal $switching $leakage $total] { expr {1e3 * $watts} }]
}
set total_mw [lindex $group_mw(Total) 3]

# the memories' allowance of the sign-off configuration, which the block's power figure adds to each instance
set design [file rootname [file tail $::env(REV_FILE)]]
set limits_file [file join [file dirname [info script]] .. signoff $design.limits.toml]
set file [open $limits_file]
set limits [read $file]
close $file
if {![regexp -line {^macro_mw\s*=\s*\{(.*)\}\s*$} $limits -> allowance_text]} {
    error "no macro_mw in $limits_file"
}
set allowance_mw 0.0
set allowance_terms {}
foreach term [split $allowance_text ,] {
    if {![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $term -> master milliwatts]} {
        error "unread macro_mw term '$term' in $limits_file"
    }
    set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
    set allowance_mw [expr {$allowance_mw + $count * $milliwatts}]
    lappend allowance_terms "$count $master at $milliwatts mW"
}
set block_mw [expr {$total_mw + $allowance_mw}]

# clock tree cells: every output pin in a clock network, so the gates count with the buffers
set tree_cells {}
set mixed_cells {}
foreach inst [get_cells *] {
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set clock_names {}
    set clock_outputs 0
    foreach pin $outputs {
        if {[sta::is_clock $pin]} {
            incr clock_outputs
            lappend clock_names {*}[lmap clock [get_property $pin clocks] { get_name $clock }]
        }
    }
    if {$clock_outputs == 0} continue
    if {$clock_outputs < [llength $outputs]} {
        lappend mixed_cells [get_full_name $inst]
        continue
    }
    set master [get_property $inst ref_name]
    switch -regexp -- $master {
        {^(BUF|HB|INV)} { set kind buffer }
        {^ICG} { set kind gate }
        default { set kind other }
    }
    set tree_kind([get_full_name $inst]) $kind
    lappend tree_cells [list $inst [join [lsort -unique $clock_names] " and "] $kind $master]
}

# a buffer lies behind a gate where a gate drives it or the buffer that drives it
proc clock_driver {inst} {
    set inputs [lmap pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        expr {[sta::is_clock $pin] ? $pin : [continue]}
    }]
    if {[llength $inputs] != 1} { error "[get_full_name $inst] has [llength $inputs] clock inputs" }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects [lindex $inputs 0]] -filter "direction == output"]
    if {[llength $drivers] == 0} { return "" }
    get_cells -of_objects [lindex $drivers 0]
}
proc behind_gate {inst} {
    global tree_kind behind
    set name [get_full_name $inst]
    if {![info exists behind($name)]} {
        set driver [clock_driver $inst]
        if {$driver eq ""} {
            set behind($name) 0
        } elseif {![info exists tree_kind([get_full_name $driver])]} {
            error "$name is driven by [get_full_name $driver], which is no clock tree cell"
        } elseif {$tree_kind([get_full_name $driver]) eq "gate"} {
            set behind($name) 1
        } else {
            set behind($name) [behind_gate $driver]
        }
    }
    return $behind($name)
}

set tree_keys {}
set tree_pin_origins {}
foreach entry $tree_cells {
    lassign $entry inst key kind master
    if {$key ni $tree_keys} {
        lappend tree_keys $key
        foreach place {ahead gates behind other} {
            set cells($key,$place) 0
            set place_mw($key,$place) 0.0
        }
        set tree_mw($key) {0 0 0 0}
        set other_masters($key) {}
    }
    switch $kind {
        buffer { set place [expr {[behind_gate $inst] ? "behind" : "ahead"}] }
        gate { set place gates }
        other {
            set place other
            lappend other_masters($key) $master
        }
    }
    incr cells($key,$place)
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set tree_mw($key) [lmap sum $tree_mw($key) watts $power { expr {$sum + 1e3 * $watts} }]
    set place_mw($key,$place) [expr {$place_mw($key,$place) + 1e3 * [lindex $power 3]}]
    foreach pin [get_pins -quiet -of_objects $inst] {
        dict incr tree_pin_origins [lindex [get_property $pin activity] 2]
    }
}
foreach clock_name {clk hclk} {
    if {$clock_name ni $tree_keys} { error "no clock tree cell of $clock_name found" }
}
set tree_sum {0 0 0 0}
foreach key $tree_keys {
    set tree_sum [lmap sum $tree_sum part $tree_mw($key) { expr {$sum + $part} }]
}

# report
set report [open $::env(REPORT) w]
puts $report "database $::env(DB)"
puts $report "parasitics $::env(SPEF)"
puts $report "corner SS alone, constraints [file normalize $sdc_file] with propagated clocks"
puts $report "activity [lindex $activity_lines 0]"
foreach line [lrange $activity_lines 1 end] { puts $report "  $line" }
puts $report ""

puts $report "power at SS (report_power)"
puts $report [string trimright $power_text]
puts $report ""
puts $report [format "report_power total %.3f mW: internal %.3f, switching %.3f, leakage %.3f" \
    $total_mw {*}[lrange $group_mw(Total) 0 2]]
puts $report [format "memory allowance %.3f mW (power.macro_mw of %s: %s)" \
    $allowance_mw [file tail $limits_file] [join $allowance_terms ", "]]
puts $report [format "block power %.3f mW, report_power's total with the memory allowance" $block_mw]
puts $report ""

puts $report "clock tree"
puts $report "  counted: every cell whose output pins are all in a clock network (buffers, inverters and clock gates),"
puts $report "  with its internal and leakage power and the switching power of the net that it drives"
puts $report "  not counted: the clock pins of registers and memories (in Sequential and Macro), and the nets from the"
puts $report "  clock ports to the first buffer, which the chip's driver charges"
puts $report [format "%-14s %6s %6s %6s %5s %11s %12s %10s %9s %8s %8s" clock ahead gates behind other \
    internal_mw switching_mw leakage_mw total_mw "% total" "% block"]
foreach key [concat $tree_keys [list all]] {
    if {$key eq "all"} {
        set counts [lmap place {ahead gates behind other} {
            tcl::mathop::+ {*}[lmap tree_key $tree_keys { set cells($tree_key,$place) }]
        }]
        set powers $tree_sum
    } else {
        set counts [lmap place {ahead gates behind other} { set cells($key,$place) }]
        set powers $tree_mw($key)
    }
    set tree_total [lindex $powers 3]
    puts $report [format "%-14s %6d %6d %6d %5d %11.3f %12.3f %10.3f %9.3f %8.2f %8.2f" [string map {" " _} $key] \
        {*}$counts {*}$powers [expr {100.0 * $tree_total / $total_mw}] [expr {100.0 * $tree_total / $block_mw}]]
}
foreach key $tree_keys {
    if {[llength $other_masters($key)]} {
        puts $report "  other cells of $key: [lsort -unique $other_masters($key)]"
    }
}
set clock_group [lindex $group_mw(Clock) 3]
puts $report [format "Clock group of report_power %.3f mW, clock tree cells %.3f mW, difference %.3f mW" \
    $clock_group [lindex $tree_sum 3] [expr {$clock_group - [lindex $tree_sum 3]}]]
puts $report "cells with some but not all outputs in a clock network: [llength $mixed_cells] [lrange $mixed_cells 0 9]"
puts $report "activity of the clock tree's pins by its source: $tree_pin_origins"
puts $report ""

puts $report "clock tree by place, total mW: buffers and inverters ahead of the gates, the gates, those behind a gate"
puts $report [format "%-14s %9s %9s %9s %9s" clock ahead gates behind other]
foreach key $tree_keys {
    puts $report [format "%-14s %9.3f %9.3f %9.3f %9.3f" [string map {" " _} $key] \
        {*}[lmap place {ahead gates behind other} { set place_mw($key,$place) }]]
}
puts $report ""
foreach clock_name {clk hclk} {
    with_output_to_variable net_text { report_net -digits 3 [get_nets $clock_name] }
    if {![regexp -line {^\s*Total capacitance:\s*(\S+)} $net_text -> capacitance]} {
        error "no capacitance of net $clock_name"
    }
    puts $report "port net $clock_name: $capacitance fF, left out"
}
close $report
