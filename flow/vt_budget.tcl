# the SLVT cells with the most slack go back to their LVT twins until SLVT is within its share of the cells;
# twins have the same footprint, so nothing moves
set slvt_share 0.27
# the clock tree keeps its cells, whose delays the balancing has counted on
set logic {}
set fast {}
set fast_clock 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $master]} continue
    # spare cells count in neither the share nor its base
    if {[string match spare_* [get_full_name $cell]]} continue
    lappend logic $cell
    if {![string match *_ASAP7_75t_SL $master]} continue
    set clock_cell 0
    foreach iterm [[[ord::get_db_block] findInst [get_full_name $cell]] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
    }
    if {$clock_cell} { incr fast_clock } else { lappend fast $cell }
}
set excess [expr {[llength $fast] + $fast_clock - int($slvt_share * [llength $logic])}]
if {$excess > 0} {
    set ranked {}
    foreach cell $fast {
        set slack 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "INF" && $pin_slack < $slack} { set slack $pin_slack }
        }
        lappend ranked [list $slack $cell]
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        set cell [lindex $item 1]
        regsub {_SL$} [get_property $cell ref_name] {_L} twin
        replace_cell $cell [get_lib_cells */$twin]
    }
    puts "threshold budget: $excess SLVT cells back to LVT"
}
