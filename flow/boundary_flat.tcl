# one corner a session, as the views are written
set kit_corner $::env(VIEW_CORNER)
set timing_corners [list flat $kit_corner]
source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(OUT_DIR)
set boundary_dir $::env(BOUNDARY_DIR)
file mkdir $boundary_dir
foreach name {final.v final.spef} {
    if {![file exists $out_dir/$name]} { error "missing $out_dir/$name" }
}
read_verilog $out_dir/final.v
link_design sstb
set ::clock_tree_built 1
# the port budgets take their reference register from the extracted clock tree, as at sign-off, and the
# loads that the constraints set are timed only once the parasitics are read again
read_spef $out_dir/final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef

source [file join [file dirname [info script]] boundary_paths.tcl]
report_boundary_classes $boundary_dir/flat_$kit_corner.txt 1

# constraints as read, and the arrivals at their reference pins, from which the model's top takes its port delays
write_sdc $boundary_dir/flat_$kit_corner.sdc
set sdc [open $boundary_dir/flat_$kit_corner.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc]]]
close $sdc
set out [open $boundary_dir/references_$kit_corner.txt w]
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    puts $out [format "%s early %.4f late %.4f" $name [clock_latency_at $pin early] [clock_latency_at $pin late]]
}
close $out

# every register's clock arrival, against the model's clock tree delays
report_clock_latency -digits 2 > $boundary_dir/flat_${kit_corner}_latency.rpt
