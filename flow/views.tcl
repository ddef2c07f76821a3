# Hand-off views of the routed database that sign-off judges: final.odb with final.spef, its extraction by
# flow/final.tcl. Each session writes one kind, named by VIEW, into VIEWS_DIR:
#   SS, TT or FF  the timing model of that corner, from VIEW_SDC, the constraints without port drivers
#   abstract      the LEF abstract, whose obstructions flow/abstract_lef.py then bounds to the routing layers and
#                 the outline
#   mode          the constraints of the sign-off mode VIEW_MODE, read from the files VIEW_MODE_SDC, as they
#                 resolve on this layout, so that they stand without the project's own Tcl; one mode a session,
#                 since the tool times only the first mode of a session at the corners
set view $::env(VIEW)
set started [clock milliseconds]
if {$view in {SS TT FF}} {
    # one corner a session, since a view written with several corners loaded takes the slow delays
    set timing_corners [list view $view]
} elseif {$view eq "mode"} {
    # the corners of the final stage, so that each port budget counts from the register nearest the mean clock
    # arrival at every corner, as in final.sdc
    set timing_corners {slow SS typical TT fast FF}
} elseif {$view ne "abstract"} {
    error "VIEW is SS, TT, FF, abstract or mode, not $view"
}
source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(OUT_DIR)
set views_dir $::env(VIEWS_DIR)
set name [file rootname [file tail $::env(REV_FILE)]]
read_db $out_dir/final.odb
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
set ::clock_tree_built 1

proc written {file} {
    puts [format "view %s: %s written in %.1f s" $::view $file [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

if {$view eq "abstract"} {
    # the block's supply pins are its M7 straps, which the chip's M8 straps reach (doc/integration.rst); the
    # database's VDD and VSS pins also hold the M1 and M2 rails and the M5 and M6 straps, which stay inside the
    # block under its obstructions, so they leave the pins of this session's copy (the database is not written)
    set supply_pin_layer M7
    set block [ord::get_db_block]
    foreach supply {VDD VSS} {
        foreach bpin [[$block findBTerm $supply] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} { odb::dbBox_destroy $box }
            }
        }
    }
    # every layer in use is blocked over the whole outline, as the kit's memories block theirs; the tool blocks
    # more layers and more area than that, which flow/abstract_lef.py takes back
    write_abstract_lef -bloat_occupied_layers $views_dir/$name.tool.lef
    written $views_dir/$name.tool.lef
} elseif {$view eq "mode"} {
    # the parasitics come first, so that the registers nearest the mean arrival are found on the extracted tree
    read_spef $out_dir/final.spef
    set mode $::env(VIEW_MODE)
    set_mode $mode
    foreach file $::env(VIEW_MODE_SDC) { read_sdc $file }
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $views_dir/${name}_$mode.sdc
    written $views_dir/${name}_$mode.sdc
} else {
    read_spef $out_dir/final.spef
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    # the model's checks come out derated but its clock-to-output and clock tree delays do not, so a chip that
    # exempts the model from its own derates would read them 5% short; flow/model_derates.py scales them by the
    # session's derates. No port arc passes a memory, so the memories' own derate is not needed there
    set raw_model $out_dir/views_${view}_raw.lib
    write_timing_model -corner view -library_name ${name}_$view -cell_name sstb $raw_model
    write_sdc $out_dir/views_$view.sdc
    exec python3 [file join [file dirname [info script]] model_derates.py] --sdc $out_dir/views_$view.sdc \
        --raw $raw_model --out $views_dir/${name}_$view.lib >@ stdout
    written $views_dir/${name}_$view.lib
    # beside the model, the arrival from which the port budgets count: each clock's mean arrival at its registers,
    # which the model's clock tree paths bracket, and the register nearest it that the constraints name, with its
    # early and late arrival (constraints/interfaces.sdc, at_mean_arrival)
    set arrivals [open $views_dir/${name}_${view}_clocks.txt w]
    puts $arrivals "# clock, mean arrival at its registers (ps), register nearest the mean, its early and late arrival (ps)"
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set pin [lindex [at_mean_arrival $clock] end]
        with_output_to_variable text [list report_arrival -scene view -digits 3 $pin]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        puts $arrivals [format "%s %.3f %s %.3f %.3f" $clock [mean_clock_arrival $clock] [get_full_name $pin] $early $late]
    }
    close $arrivals
    written $views_dir/${name}_${view}_clocks.txt
}
