# cell count, area and threshold mix of the logic, taps and memories apart
set counts {cells 0 slvt 0 flops 0 scan 0 buffers 0}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    dict incr counts cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDFH* $name]} { dict incr counts scan }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
set report [open $mix_report w]
dict for {key value} $counts { puts $report "$key $value" }
puts $report [format "area_um2 %.1f" $area]
puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $report
