# counts that the flow gate reads: one name and one number a line
set block [ord::get_db_block]
set checks [open $out_dir/final_checks.rpt w]

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set file [open $out_dir/final_setup.rpt w]
puts $file $text
close $file
set unconstrained 0
if {[regexp {(\d+) unconstrained endpoints?} $text -> count]} { set unconstrained $count }
puts $checks "unconstrained_endpoints $unconstrained"
set unclocked 0
if {[regexp {(\d+) (?:register|sequential)[^\n]*(?:no clock|unclocked)} $text -> count]} { set unclocked $count }
puts $checks "unclocked_registers $unclocked"

# macros inside the core, on the grid, facing N or FN, and apart from each other
set die [$block getDieArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "illegal macro: [$inst getName] outside the die"
        incr illegal
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "illegal macro: [$inst getName] faces [$inst getOrient]"
        incr illegal
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "illegal macro: [$inst getName] is [$inst getPlacementStatus]"
        incr illegal
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "illegal macro: [$inst getName] overlaps [$other getName]"
            incr illegal
        }
    }
    lappend macros $inst
}
puts $checks "macros [llength $macros]"
puts $checks "illegal_macros $illegal"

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
        incr unrouted
    }
}
puts $checks "unrouted_nets $unrouted"
close $checks
