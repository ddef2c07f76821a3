# neighbours' abstracts and the corner's netlist, made from the block's own pins

proc write_standin {path name width height pins} {
    set lef [open $path w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
    foreach pin $pins {
        lassign $pin pin_name direction layer x0 y0 x1 y1
        puts $lef "  PIN $pin_name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
        puts $lef "        RECT $x0 $y0 $x1 $y1 ;\n    END\n  END $pin_name"
    }
    puts $lef "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $height ;"
    }
    puts $lef "  END\nEND $name\n\nEND LIBRARY"
    close $lef
}

proc opposite {direction} {
    dict get {INPUT OUTPUT OUTPUT INPUT INOUT INOUT} $direction
}

# a neighbour's pins mirror the block's about the middle of the channel, at the neighbour's own origin
proc facing_pins {mterms axis dx dy} {
    set pins {}
    foreach mterm $mterms {
        lassign [pin_shape $mterm] layer x0 y0 x1 y1
        lappend pins [list [$mterm getName] [opposite [$mterm getIoType]] $layer \
            [format %.3f [expr {2 * $axis - $x1 + $dx}]] [format %.3f [expr {$y0 + $dy}]] \
            [format %.3f [expr {2 * $axis - $x0 + $dx}]] [format %.3f [expr {$y1 + $dy}]]]
    }
    return $pins
}

# buses by their base name, with the width that the highest bit gives
proc buses_of {mterms} {
    set buses {}
    foreach mterm $mterms {
        set name [$mterm getName]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            set width [expr {$bit + 1}]
            if {![dict exists $buses $base] || [dict get $buses $base width] < $width} {
                dict set buses $base width $width
            }
        } else {
            set base $name
            dict set buses $base width 0
        }
        dict set buses $base direction [string tolower [$mterm getIoType]]
    }
    return $buses
}

proc declaration {kind base width} {
    if {$width == 0} { return "  $kind $base;" }
    return "  $kind \[[expr {$width - 1}]:0\] $base;"
}

proc connections {buses} {
    join [lmap base [lsort [dict keys $buses]] { string cat ".$base" "($base)" }] ", "
}

proc write_corner_netlist {path top_mterms block_mterms merge_mterms writer_mterms} {
    set top [buses_of $top_mterms]
    set inner [dict merge [buses_of $merge_mterms] [buses_of $writer_mterms]]
    set netlist [open $path w]
    puts $netlist "module corner ([join [lsort [dict keys $top]] {, }]);"
    dict for {base bus} $top {
        puts $netlist [declaration [dict get $bus direction] $base [dict get $bus width]]
    }
    dict for {base bus} $inner {
        puts $netlist [declaration wire $base [dict get $bus width]]
    }
    puts $netlist "  sstb u_sstb ([connections [buses_of $block_mterms]]);"
    puts $netlist "  merge_engine u_merge ([connections [buses_of $merge_mterms]]);"
    puts $netlist "  dma_writer u_writer ([connections [buses_of $writer_mterms]]);"
    puts $netlist "endmodule"
    close $netlist
}
