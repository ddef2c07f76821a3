# arrival of a clock's rising edge at a pin, midway between early and late
proc clock_arrival {pin clock_name corner_name} {
    set head "($clock_name ^) r "
    with_output_to_variable text [list report_arrival -scene $corner_name -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock_name at [get_full_name $pin] ($corner_name)"
    }
    expr {($early + $late) / 2.0}
}
