source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design sstb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# outline
set outline [list 0 0 $die_width 0 $die_width $die_height $notch_x $die_height $notch_x $notch_y 0 $notch_y]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# memories
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    lsort -dictionary $names
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# the two macros of a block buffer row share their write enable
set buffer_rows {}
foreach name [instances_of fakeram7_64x256] {
    set enable [[[[ord::get_db_block] findInst $name] findITerm we_in] getNet]
    dict lappend buffer_rows [$enable getName] $name
}
if {[dict size $buffer_rows] != 2 || [lsort -unique [lmap row [dict values $buffer_rows] { llength $row }]] ne "2"} {
    error "expected two block buffer rows of two fakeram7_64x256, found $buffer_rows"
}

# block buffer straddles the upper arm's south boundary, each row's pair facing its own channel
# it stands as high as the arm's clearance allows, so that the filter rows below get a wide gap
lassign [master_size fakeram7_64x256] buffer_width buffer_height
set buffer_y [expr {floor(($die_height - $arm_clearance - $buffer_height) / 2.16) * 2.16}]
set x [snap $buffer_west 0.432]
foreach row [lsort -dictionary [dict values $buffer_rows]] {
    lassign $row west east
    place_macro -macro_name $west -location [list $x $buffer_y] -orientation MY
    set x [snap [expr {$x + $buffer_width + $buffer_channel}] 0.432]
    place_macro -macro_name $east -location [list $x $buffer_y] -orientation R0
    set x [snap [expr {$x + $buffer_width + $macro_halo}] 0.432]
}

# filter banks: one row for each set, a bank's two sets stacked in one column, and the columns of
# banks 2j and 2j+1 mirrored around the channel that holds their queues
# a bank's memories are told apart by their generate indices, bank first and set second
lassign [master_size fakeram_256x64] bank_width bank_height
set banks {}
foreach name [instances_of fakeram_256x64] {
    set indices [lmap {match index} [regexp -all -inline {\[(\d+)\\?\]} $name] { set index }]
    if {[llength $indices] != 2} { error "no bank and set index in $name" }
    dict set banks {*}$indices $name
}
if {[dict size $banks] != 8} { error "expected 8 filter banks of two sets, found [dict size $banks]" }
set filter_west $notch_x
set filter_east [snap $filter_east 0.432]
set pair_width [expr {2 * $bank_width + $filter_channel}]
set pair_step [snap [expr {($filter_east - $filter_west - $pair_width) / 3}] 0.432]

# the set 1 row goes as high as the block buffer allows; the gap between the rows carries the drain buses east
set row_step [expr {floor(($buffer_y - $macro_halo - $bank_height) / 2.16) * 2.16}]
dict for {bank sets} $banks {
    set x [expr {$filter_west + ($bank / 2) * $pair_step}]
    set orientation MY
    if {$bank % 2} {
        set x [snap [expr {$x + $bank_width + $filter_channel}] 0.432]
        set orientation R0
        # the last bank's queues are placed in the output writer, so its pins face east to reach them
        # without crossing the macro
        if {$bank == [dict size $banks] - 1} { set orientation MY }
    }
    dict for {set_index name} $sets {
        place_macro -macro_name $name -location [list $x [expr {$set_index * $row_step}]] -orientation $orientation
    }
}

# index memories in the foot, the ping-pong pair facing a shared channel and the top-level index facing the logic
lassign [master_size fakeram_256x128] index_width index_height
set index [instances_of fakeram_256x128]
if {[llength $index] != 3} { error "expected 3 fakeram_256x128, found [llength $index]" }
set index_y [snap [expr {$notch_y - $index_height - $macro_halo - 1.08}] 2.16]
place_macro -macro_name [lindex $index 0] -location [list 0 $index_y] -orientation MY
set x [snap [expr {$index_width + $index_channel}] 0.432]
place_macro -macro_name [lindex $index 1] -location [list $x $index_y] -orientation R0
set x [snap [expr {$x + $index_width + $macro_halo}] 0.432]
place_macro -macro_name [lindex $index 2] -location [list $x $index_y] -orientation MY

# pins
# record input on the notch's east-facing inner edge, output stream on the east edge, the rest on the south edge
proc bus_bits {port width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$port\[$i\]" }
    return $bits
}

# pins sit on the tracks, their outer end on the edge; inward is +1 or -1 along x or y
proc place_column {ports edge inward bottom top} {
    set x [expr {$edge + $inward * 0.042}]
    set step [expr {($top - $bottom) / [llength $ports]}]
    set y [expr {$bottom + $step / 2}]
    foreach port $ports {
        set track [expr {0.012 + [snap [expr {$y - 0.012}] 0.048]}]
        place_pin -pin_name $port -layer M4 -location [list $x $track] -pin_size {0.084 0.024}
        set y [expr {$y + $step}]
    }
}

proc place_row {ports edge inward left right} {
    set y [expr {$edge + $inward * 0.042}]
    set step [expr {($right - $left) / [llength $ports]}]
    set x [expr {$left + $step / 2}]
    foreach port $ports {
        set track [expr {0.012 + [snap [expr {$x - 0.012}] 0.048]}]
        place_pin -pin_name $port -layer M5 -location [list $track $y] -pin_size {0.024 0.084}
        set x [expr {$x + $step}]
    }
}

# the handshake pins sit in the middle of their edge, since their nets reach registers along all of it
proc middle_of {bus handshake} {
    set half [expr {[llength $bus] / 2}]
    concat [lrange $bus 0 [expr {$half - 1}]] $handshake [lrange $bus $half end]
}

set record_pins [middle_of [concat rec_last [bus_bits rec_bytes 7] [bus_bits rec_sop_valid 2] \
    [bus_bits rec_sop_pos 12] [bus_bits rec_data 512]] {rec_ready rec_valid}]
place_column $record_pins $notch_x 1 [expr {$notch_y + 1.08}] [expr {$die_height - 1.08}]

set stream_pins [middle_of [concat out_last [bus_bits out_kind 3] [bus_bits out_bytes 7] \
    [bus_bits out_offset 32] [bus_bits out_data 512]] {out_ready out_valid}]
place_column $stream_pins $die_width -1 1.08 [expr {$die_height - 1.08}]

set south_pins [concat hclk hresetn hsel [bus_bits haddr 12] [bus_bits htrans 2] hwrite [bus_bits hsize 3] \
    [bus_bits hwdata 32] hready hreadyout hresp [bus_bits hrdata 32] irq \
    test_mode scan_en [bus_bits scan_in 8] [bus_bits scan_out 8] rst_n]
place_row $south_pins 0 1 2.16 [expr {$notch_x - 2.16}]

# the core clock enters the south edge where the farthest registers, at the northeast corner and at the
# foot's west end, are about equally far
place_row clk 0 1 [expr {$clock_pin_x - 0.5}] [expr {$clock_pin_x + 0.5}]

# rows, taps and keep-outs
# no rows within the halo of a memory; a soft blockage keeps the placer off the strip in front of its pins,
# where repair later puts the hold buffers of the memory inputs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        set east [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - 0.432}]
        set west [expr {$east - 6.048}]
    } else {
        set west [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + 0.432}]
        set east [expr {$west + 6.048}]
    }
    create_blockage -region [list $west $bottom $east $top] -soft
}

# the foot's top rail lies on the notch edge and is trimmed with it, so the foot's last row takes no cells
set foot_top_row [list 0 [expr {$notch_y - 0.27}] $notch_x $notch_y]
create_blockage -region $foot_top_row
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} continue
    lassign [$inst getLocation] x y
    if {$x < [ord::microns_to_dbu $notch_x] && $y == [ord::microns_to_dbu [lindex $foot_top_row 1]]} {
        odb::dbInst_destroy $inst
    }
}

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps are the block's supply pins, which the chip's M8 straps reach
# each rail's M7 straps repeat every 10.8 um, half the M8 pitch: at 21.6 um the M7 run from a feed point to
# the nearest M6 crossing carried 2 mA and set most of the drop at the filter memories
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 arrays stand closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# the memories' M4 rails join the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# scan flops
# every rising-edge flop without a reset becomes its SDFH twin, with SE on scan_en and SI left for stitching
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(S?L)$} $master -> size flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

set out_dir $::env(OUT_DIR)
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
set mix_report $out_dir/floorplan_cells.rpt
source [file join [file dirname [info script]] cell_mix.tcl]
