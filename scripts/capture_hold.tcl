# hold delay on the partition's capture inputs, against the 0 ps minimum input delay that the flow repairs to
source flow/lib/common.tcl

set corner $::env(CORNER)
set report_file $::env(REPORT)
foreach file [list $build_dir/8_final.odb $build_dir/8_final.spef] {
    if {![file readable $file]} {
        puts "CAPTURE HOLD FAIL: cannot read $file"
        exit 1
    }
}

read_libraries $corner
read_db $build_dir/8_final.odb
set ::clock_tree_built 1
read_constraints func
read_spef $build_dir/8_final.spef

# one path an input: delay from the pin to the flip-flop, and the clock arrival plus hold time there
set rows {}
foreach port [get_ports {rx_data[*] rx_flags[*] rx_valid}] {
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "CAPTURE HOLD FAIL: no hold path from [get_full_name $port]"
        exit 1
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set slack [get_property $path slack]
    lappend rows [list [get_full_name $port] $delay [expr {$delay - $slack}] $slack]
}

proc spread {rows column} {
    set values [lsort -real [lmap row $rows {lindex $row $column}]]
    return [format "%.1f to %.1f (median %.1f)" [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
}
set report [open $report_file w]
puts $report "capture inputs of tcx_ch at $corner, 0 ps minimum input delay at the rx_clk pin"
puts $report "inputs                          [llength $rows]"
puts $report "delay, pin to flip-flop (ps)    [spread $rows 1]"
puts $report "clock arrival plus hold (ps)    [spread $rows 2]"
puts $report "hold slack (ps)                 [spread $rows 3]"
puts $report ""
puts $report "least slack"
foreach row [lrange [lsort -real -index 3 $rows] 0 4] {
    puts $report [format "%-16s %8.1f %8.1f %8.1f" {*}$row]
}
close $report
puts "CAPTURE HOLD REPORT $report_file"
