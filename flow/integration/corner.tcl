set platform $::env(FLOW_HOME)/platforms/asap7
set revision $::env(REVISION)
set views_dir $::env(VIEWS_DIR)
set abstract $::env(ABSTRACT)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source [file join [file dirname [info script]] standins.tcl]

# results as ok or FAIL lines, and any FAIL ends the run with status 1
set failures {}
proc result {name passed text} {
    if {$passed} {
        puts "ok   $name: $text"
    } else {
        puts "FAIL $name: $text"
        lappend ::failures $name
    }
}

proc microns {dbu} { format %.3f [ord::dbu_to_microns $dbu] }

proc pin_shape {mterm} {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# block views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $abstract
set block_master [[ord::get_db] findMaster sstb]
if {$block_master eq "NULL"} { error "$abstract has no macro sstb" }
set block_width [microns [$block_master getWidth]]
set block_height [microns [$block_master getHeight]]
puts "abstract: $abstract, sstb $block_width by $block_height um"

define_corners SS TT FF
foreach corner {SS TT FF} {
    read_liberty -corner $corner $views_dir/${revision}_$corner.lib
}

# block pins by edge, the notch edge lying inside the outline
set south {}
set east {}
set notch {}
set supply {}
foreach mterm [$block_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply $mterm
        continue
    }
    lassign [pin_shape $mterm] layer x0 y0 x1 y1
    if {$y0 == 0} {
        lappend south $mterm
    } elseif {$x1 == $block_width} {
        lappend east $mterm
    } else {
        lappend notch $mterm
    }
}
set notch_x [tcl::mathfunc::min {*}[lmap mterm $notch { lindex [pin_shape $mterm] 1 }]]
puts "block pins: [llength $south] south, [llength $east] east, [llength $notch] on the notch edge at x $notch_x,\
    supply [lmap mterm $supply { $mterm getName }]"

# every signal pin of the abstract has a port in each corner's model
foreach corner {SS TT FF} {
    set model [[sta::find_liberty ${revision}_$corner] find_liberty_cell sstb]
    set absent [lmap mterm [concat $south $east $notch] {
        if {[$model find_liberty_port [$mterm getName]] ne "NULL"} continue
        $mterm getName
    }]
    set found [expr {[llength $south] + [llength $east] + [llength $notch] - [llength $absent]}]
    set text "$found of the abstract's signal pins in ${revision}_$corner"
    if {[llength $absent]} { append text ", not [lrange $absent 0 9]" }
    result model-pins-$corner [expr {[llength $absent] == 0}] $text
}

# chip corner
# the abstract's outline is the block's bounding box, so the notch's south edge is taken from the integration notes
set notch_south 131.76
set channel 4.32
set block_x 0
set block_y 10.8
# the writer's east edge stays where A0 puts it, so it grows by the strip that B0 gives up
set a0_width 435.888
set writer_width [expr {$a0_width - $block_width + 40.176}]
set die_east [expr {$block_x + $a0_width + $channel + 40.176}]
set die_north [expr {$block_y + $block_height}]

set merge_x $block_x
set merge_y [expr {$block_y + $notch_south + $channel}]
set merge_width [expr {$notch_x - $channel}]
set merge_height [expr {$block_height - $notch_south - $channel}]
set writer_x [expr {$block_x + $block_width + $channel}]

set merge_pins [facing_pins $notch [expr {$notch_x - $channel / 2}] 0 [expr {-$notch_south - $channel}]]
set writer_pins [facing_pins $east [expr {$block_width + $channel / 2}] [expr {-$block_width - $channel}] 0]
write_standin $out_dir/merge_engine.lef merge_engine $merge_width $merge_height $merge_pins
write_standin $out_dir/dma_writer.lef dma_writer $writer_width $block_height $writer_pins
read_lef $out_dir/merge_engine.lef
read_lef $out_dir/dma_writer.lef
set merge_master [[ord::get_db] findMaster merge_engine]
set writer_master [[ord::get_db] findMaster dma_writer]

write_corner_netlist $out_dir/corner.v $south [concat $south $east $notch] [$merge_master getMTerms] [$writer_master getMTerms]
read_verilog $out_dir/corner.v
link_design corner

# floorplan
initialize_floorplan -die_area [list 0 0 $die_east $die_north] -core_area [list 0 0 $die_east $die_north] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

place_inst -name u_sstb -location [list $block_x $block_y] -status FIRM
place_inst -name u_merge -location [list $merge_x $merge_y] -status FIRM
place_inst -name u_writer -location [list $writer_x $block_y] -status FIRM
set block [ord::get_db_block]
foreach name {u_sstb u_merge u_writer} {
    set box [[$block findInst $name] getBBox]
    puts "placed $name: ([microns [$box xMin]] [microns [$box yMin]]) to ([microns [$box xMax]] [microns [$box yMax]])"
}

# the south pins become the corner's ports, straight below the block's
foreach mterm $south {
    lassign [pin_shape $mterm] layer x0 y0 x1 y1
    place_pin -pin_name [$mterm getName] -layer $layer -location [list [expr {$block_x + ($x0 + $x1) / 2}] 0.042] \
        -pin_size [list [expr {$x1 - $x0}] 0.084]
}

# obstructions of the block
proc obstructed_layers {master} {
    lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1 && [microns [$box yMax]] > $y0 && [microns [$box yMin]] < $y1}
}

set layers [obstructed_layers $block_master]
puts "obstructions of sstb: $layers"
set upper [lmap layer {M8 M9 Pad} { if {$layer in $layers} { set layer } else continue }]
result upper-layers-free [expr {[llength $upper] == 0}] "obstructions of the block on [expr {[llength $upper] ? $upper : {no layer}}] above M7"

set notch_box [list 0 $notch_south $notch_x $block_height]
set in_notch [lsort -unique [lmap box [$block_master getObstructions] {
    if {![overlaps $box {*}$notch_box]} continue
    [$box getTechLayer] getName
}]]
set routing_in_notch [lmap layer $in_notch { if {[regexp {^M\d$} $layer]} { set layer } else continue }]
result notch-free [expr {[llength $routing_in_notch] == 0}] \
    "obstructions of the block inside the notch on [expr {[llength $routing_in_notch] ? $routing_in_notch : {no routing layer}}]"

# chip straps on M8, one for each rail every 21.6 um from the block's south edge
set strap_pitch 21.6
set strap_width 1.0
set strap_center {VDD 5.4 VSS 16.2}

add_global_connection -net VDD -inst_pattern {^u_sstb$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_sstb$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name chip -voltage_domains CORE
dict for {net center} $strap_center {
    add_pdn_stripe -grid chip -layer M8 -width $strap_width -pitch $strap_pitch \
        -offset [expr {$block_y + $center}] -nets $net -extend_to_boundary
}
define_pdn_grid -name block -macro -instances u_sstb -voltage_domains CORE -halo 0
add_pdn_connect -grid block -layers {M7 M8}
if {[catch {pdngen} message]} {
    result supply-grid 0 $message
} else {
    result supply-grid 1 "M8 straps drawn"
}

# M8-to-M7 vias of each rail against the crossings of its straps
set block_inst [$block findInst u_sstb]
foreach net {VDD VSS} {
    set pin_straps {}
    set mterm [$block_master findMTerm $net]
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M7"} continue
                lappend pin_straps [list [expr {$block_x + [microns [$box xMin]]}] [expr {$block_y + [microns [$box yMin]]}] \
                    [expr {$block_x + [microns [$box xMax]]}] [expr {$block_y + [microns [$box yMax]]}]]
            }
        }
    }
    set expected {}
    foreach strap $pin_straps {
        lassign $strap x0 y0 x1 y1
        for {set y [expr {$block_y + [dict get $strap_center $net]}]} {$y <= $die_north} {set y [expr {$y + $strap_pitch}]} {
            if {$y - $strap_width / 2 >= $y0 && $y + $strap_width / 2 <= $y1} {
                lappend expected [format "%.3f %.3f" [expr {($x0 + $x1) / 2}] $y]
            }
        }
    }

    set strap_count 0
    set vias {}
    set net_object [$block findNet $net]
    if {$net_object ne "NULL"} {
        foreach swire [$net_object getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} { set via [$sbox getTechVia] }
                    if {[[$via getBottomLayer] getName] ne "M7"} continue
                    lassign [$sbox getViaXY] x y
                    lappend vias [format "%.3f %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                } elseif {[[$sbox getTechLayer] getName] eq "M8"} {
                    incr strap_count
                }
            }
        }
    }
    set missing [lmap point $expected { if {$point in $vias} continue; set point }]
    set stray [lmap point $vias { if {$point in $expected} continue; set point }]
    puts "$net: [llength $pin_straps] M7 pin shapes, $strap_count M8 strap pieces, [llength $vias] M7-M8 vias,\
        [llength $expected] crossings"
    if {[llength $missing]} { puts "$net: crossings without a via, first [lrange $missing 0 4]" }
    result [string tolower $net]-pins [expr {[llength $pin_straps] > 0}] "[llength $pin_straps] M7 shapes in the abstract"
    result [string tolower $net]-connections [expr {[llength $expected] > 0 && [llength $missing] == 0 && [llength $stray] == 0}] \
        "[llength $vias] M7-M8 vias at [llength $expected] crossings of $strap_count M8 straps, [llength $missing] missing, [llength $stray] elsewhere"
}

# global route of every signal net of the corner
set_routing_layers -signal M2-M7
if {[catch {global_route -verbose} message]} {
    result global-route 0 $message
} else {
    result global-route 1 "routed"
}

# a pin is reached when a guide of its net covers it on its own layer
set reached 0
set unreached {}
foreach iterm [$block_inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set layer [lindex [pin_shape $mterm] 0]
    set box [$iterm getBBox]
    set found 0
    if {$net ne "NULL"} {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne $layer} continue
            set guide_box [$guide getBox]
            if {[$guide_box xMax] >= [$box xMin] && [$guide_box xMin] <= [$box xMax] &&
                [$guide_box yMax] >= [$box yMin] && [$guide_box yMin] <= [$box yMax]} {
                set found 1
                break
            }
        }
    }
    if {$found} { incr reached } else { lappend unreached [$mterm getName] }
}
result signal-pins [expr {[llength $unreached] == 0}] \
    "$reached of [expr {$reached + [llength $unreached]}] reached by a guide[expr {[llength $unreached] ? ", not [lrange $unreached 0 9]" : ""}]"

# detailed route, which tries every pin access
set violations_report $out_dir/route_drc.rpt
detailed_route -droute_end_iter 8 -output_drc $violations_report
set violations {}
set report [open $violations_report]
while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)} $line -> type]} {
        lappend violations $type
    } elseif {[regexp {bbox = .* on Layer (\S+)} $line -> layer]} {
        lset violations end "[lindex $violations end] on $layer"
    }
}
close $report
set kinds [lmap kind [lsort -unique $violations] { string cat "[llength [lsearch -all -exact $violations $kind]] $kind" }]
result detailed-route [expr {[llength $violations] == 0}] "[llength $violations] violations[expr {[llength $kinds] ? " ([join $kinds {, }])" : ""}]"

# the timing model at the corner's ports
create_clock -name clk -period 676 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_input_delay -clock hclk 0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay -clock hclk 0 [get_ports {hreadyout hresp hrdata* irq}]
estimate_parasitics -global_routing
foreach corner {SS TT FF} {
    puts "corner $corner"
    report_checks -corner $corner -path_delay max -format end
    report_checks -corner $corner -path_delay min -format end
}

# the chip's path exceptions on the reset and crossing pins
source [file join [file dirname [info script]] exceptions.tcl]

write_def $out_dir/corner.def
if {[llength $failures]} {
    puts "integration trial of $revision: [llength $failures] failed ([join $failures {, }])"
    exit 1
}
puts "integration trial of $revision: passed"
