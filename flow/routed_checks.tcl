# counts that the flow gate reads (final_checks.rpt), and the names behind each nonzero count (final_names.rpt)
set block [ord::get_db_block]
set checks [open $out_dir/final_checks.rpt w]
set names [open $out_dir/final_names.rpt w]

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set file [open $out_dir/final_setup.rpt w]
puts $file $text
close $file

# each finding is a warning with its count, then its pins indented by two spaces
set setup_kinds {{unconstrained endpoint} unconstrained_endpoints {unclocked register/latch pin} unclocked_registers}
set setup_counts {unconstrained_endpoints 0 unclocked_registers 0}
set kind ""
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (unconstrained endpoint|unclocked register/latch pin)s?\.$} $line -> count what]} {
        set kind [dict get $setup_kinds $what]
        dict set setup_counts $kind $count
    } elseif {$kind ne "" && [regexp {^  (\S+)$} $line -> name]} {
        puts $names "$kind $name"
    } else {
        set kind ""
    }
}
dict for {kind count} $setup_counts { puts $checks "$kind $count" }

# macros inside the core, on the grid, facing N or FN, and apart from each other
set die [$block getDieArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "illegal macro: [$inst getName] outside the die"
        lappend illegal [$inst getName]
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "illegal macro: [$inst getName] faces [$inst getOrient]"
        lappend illegal [$inst getName]
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "illegal macro: [$inst getName] is [$inst getPlacementStatus]"
        lappend illegal [$inst getName]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "illegal macro: [$inst getName] overlaps [$other getName]"
            lappend illegal [$inst getName]
        }
    }
    lappend macros $inst
}
puts $checks "macros [llength $macros]"
set illegal [lsort -unique $illegal]
puts $checks "illegal_macros [llength $illegal]"
foreach name $illegal { puts $names "illegal_macros $name" }

# every supply pin on its supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            if {$unconnected < 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            puts $names "unconnected_supply_pins [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
puts $checks "unconnected_supply_pins $unconnected"
foreach net_name {VDD VSS} {
    set broken [catch {check_power_grid -net $net_name} message]
    if {$broken} { puts "power grid $net_name: $message" }
    puts $checks "broken_grid_$net_name $broken"
}

# every signal net with a driver and a load has wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 10} { puts "unrouted net: [$net getName]" }
        puts $names "unrouted_nets [$net getName]"
        incr unrouted
    }
}
puts $checks "unrouted_nets $unrouted"
close $checks
close $names
