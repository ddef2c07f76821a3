# the block's budgets and bounds, as its mission constraints resolve them on the layout
set block_sdc $views_dir/${revision}_func.sdc
set handle [open $block_sdc]
set block_lines [split [string map [list "\\\n" " "] [read $handle]] "\n"]
close $handle

set input_budgets [dict create]
set port_bounds [dict create]
set clock_bounds [dict create]
foreach line $block_lines {
    if {[regexp {^set_input_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\] -max .*\[get_ports \{(\w+)\}\]$} $line \
            -> delay clock port]} {
        dict set input_budgets $port [list $clock $delay]
    } elseif {[regexp {^set_max_delay -ignore_clock_latency\s+-from \[get_(ports|clocks) \{(\w+)\}\]\s+-to \[get_clocks \{(\w+)\}\] ([\d.]+)$} \
            $line -> kind from to bound]} {
        dict set [expr {$kind eq "ports" ? "port_bounds" : "clock_bounds"}] "$from $to" $bound
    } elseif {[string match set_max_delay* $line]} {
        error "$block_sdc: unparsed bound: $line"
    }
}
foreach port {hresetn scan_en test_mode} {
    if {![dict exists $input_budgets $port]} { error "$block_sdc: no input delay on $port" }
}
foreach bound {{rst_n clk} {rst_n hclk} {hresetn clk}} {
    if {![dict exists $port_bounds $bound]} { error "$block_sdc: no bound from [join $bound { to }]" }
}

# the chip's budgets at the corner's ports
# the trial's fabric releases rst_n from a register of hclk, so that its path into the core is a crossing
foreach port {hresetn scan_en test_mode} {
    lassign [dict get $input_budgets $port] clock delay
    set_input_delay -clock $clock -max $delay [get_ports $port]
    set_input_delay -clock $clock -min 0 [get_ports $port]
}
set_input_delay -clock hclk 0 [get_ports rst_n]

proc worst_setup {pin clock} {
    set worst {}
    foreach corner {SS TT FF} {
        foreach path_end [find_timing_paths -through [get_pins u_sstb/$pin] -to [get_clocks $clock] -path_delay max \
                -corner $corner] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $corner] }
        }
    }
    return $worst
}

proc slack_text {worst} {
    if {$worst eq ""} { return "no path" }
    format "%+.2f ps (%s)" {*}$worst
}

# reset and crossing paths without and with the chip's exceptions
set crossings {rst_n clk hresetn clk scan_en hclk test_mode hclk}
set without [dict create]
foreach {pin clock} $crossings {
    dict set without $pin [worst_setup $pin $clock]
}

set exceptions_sdc $::env(EXCEPTIONS_SDC)
set sstb_instance u_sstb
read_sdc $exceptions_sdc
puts "exceptions: $exceptions_sdc for $sstb_instance"

foreach {pin clock} $crossings {
    set before [dict get $without $pin]
    set after [worst_setup $pin $clock]
    set text "through u_sstb/$pin to $clock, worst setup slack [slack_text $before] without the exceptions,\
        [slack_text $after] with them"
    if {$before eq "" || [lindex $before 0] >= 0} {
        append text ", so the trial shows nothing"
    }
    result exceptions-$pin [expr {$before ne "" && [lindex $before 0] < 0 && $after ne "" && [lindex $after 0] >= 0}] $text
}

# each bound of the chip against the block's own
write_sdc $out_dir/exceptions.sdc
set handle [open $out_dir/exceptions.sdc]
set chip_lines [split [string map [list "\\\n" " "] [read $handle]] "\n"]
close $handle
set chip_bounds [dict create]
foreach line $chip_lines {
    if {![string match set_max_delay* $line]} continue
    if {![regexp {^set_max_delay -ignore_clock_latency\s+(?:-from \[get_clocks \{(\w+)\}\]\s+)?-through (.*)\s+-to \[get_clocks \{(\w+)\}\] ([\d.]+)$} \
            $line -> from through to bound]} {
        error "$out_dir/exceptions.sdc: unparsed bound: $line"
    }
    foreach {match pin} [regexp -all -inline {u_sstb/(\w+)} $through] {
        dict set chip_bounds "$pin $to" [list $from $bound]
    }
}

set differences {}
dict for {key entry} $chip_bounds {
    lassign $key pin to
    lassign $entry from bound
    if {[dict exists $port_bounds $key]} {
        set expected [dict get $port_bounds $key]
    } elseif {[dict exists $input_budgets $pin] && [dict exists $clock_bounds "[lindex [dict get $input_budgets $pin] 0] $to"]} {
        set launch [lindex [dict get $input_budgets $pin] 0]
        set expected [dict get $clock_bounds "$launch $to"]
        if {$from ne $launch} { lappend differences "$pin to $to from ${from}, not $launch" }
    } else {
        set expected "none"
    }
    if {$expected eq "none" || abs($bound - $expected) > 0.01} {
        lappend differences "$pin to $to [format %g $bound] ps against [expr {$expected eq "none" ? "no bound" : [format %g $expected]}]"
    }
}
dict for {key bound} $port_bounds {
    if {![dict exists $chip_bounds $key]} { lappend differences "[join $key { to }] missing" }
}
set listed [lmap {key entry} $chip_bounds { format "%s %g" [join $key >] [lindex $entry 1] }]
result exceptions-bounds [expr {[llength $differences] == 0}] \
    "[dict size $chip_bounds] bounds against [file tail $block_sdc][expr {[llength $listed] ? " ([join $listed {, }])" : ""}][expr {[llength $differences] ? ", differ: [join $differences {; }]" : ""}]"
