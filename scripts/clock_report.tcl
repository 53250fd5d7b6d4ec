set misses 0
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

suppress_msg 198 1212

if {[catch {
    set mode [setting MODE func]
    set corner [setting CORNER SS]
    set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
    set top_netlist [setting TOP_NETLIST]
    set partition_netlist [setting PARTITION_NETLIST]
    set top_spef [setting TOP_SPEF]
    set partition_spef [setting PARTITION_SPEF]
    set without_parasitics [setting WITHOUT_PARASITICS 0]
    set extra_sdc [setting FLAT_SDC]
    set trunk_plan [setting TRUNK_PLAN flow/tcx/trunk_plan.tcl]
    set report_file [setting REPORT build/flat/clock_${corner}.rpt]
    set report_only [setting REPORT_ONLY 0]
    set output_gate [setting OUTPUT_GATE u_output_gate.u_icg]

    set inputs [list $top_netlist $partition_netlist constraints/tcx.$mode.sdc $trunk_plan {*}$extra_sdc]
    if {$without_parasitics} {
        if {$top_spef ne "" || $partition_spef ne ""} {
            error "WITHOUT_PARASITICS=1 is set together with a SPEF file"
        }
    } else {
        lappend inputs $top_spef $partition_spef
    }
    foreach file $inputs {
        if {$file eq ""} {
            error "an input is not set (TOP_NETLIST, PARTITION_NETLIST, TRUNK_PLAN, TOP_SPEF and PARTITION_SPEF are needed, or WITHOUT_PARASITICS=1 in place of the SPEF files)"
        }
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # trunk plan
    source $trunk_plan
    if {![info exists trunk_segments] || [llength $trunk_segments] == 0 || [llength $trunk_segments] % 2} {
        error "$trunk_plan sets no trunk_segments list of name and entry pairs"
    }
    foreach {segment entry} $trunk_segments {
        if {[catch {dict size $entry}] || ![dict exists $entry from] || ![dict exists $entry to]} {
            error "trunk segment $segment needs from and to"
        }
        if {[dict get $entry to] ne "sinks" && ![dict exists $entry plan]} {
            error "trunk segment $segment has no planned latency"
        }
    }

    file mkdir [file dirname $report_file]
    set report [open $report_file w]

    # libraries and netlists
    # the same cells as the flow reads, and the register file, but never the partition abstract
    # FF has two releases of SIMPLE_RVT. Both are read, as the flow reads them, and the newer one, read last, is linked.
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] {
                read_liberty $file
            }
        }
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
    read_verilog $partition_netlist
    read_verilog $top_netlist
    if {![link_design tcx]} {
        error "tcx does not link"
    }

    set partitions [get_cells -filter "ref_name == tcx_ch" *]
    if {[llength $partitions] != 4} {
        error "found [llength $partitions] instances of tcx_ch, expected 4"
    }
    if {$without_parasitics} {
        puts "note: no parasitics were read (WITHOUT_PARASITICS=1), so wire delays are zero"
    } else {
        read_spef $top_spef
        foreach partition $partitions {
            read_spef -path [get_full_name $partition] $partition_spef
        }
    }

    set ::clock_tree_built 1
    read_sdc constraints/tcx.$mode.sdc
    foreach file $extra_sdc {
        read_sdc $file
    }
} message]} {
    puts "FAIL: cannot start: $message"
    puts "CLOCK REPORT FAIL"
    exit 1
}

# clock network tracing
# Each clock pin is followed back through buffers, inverters and clock gates to its port. The chain of pins is
# kept for every driver, so the trunk segments and the gated share read from the same trace.
array set driver_of_net {}
array set chain_of {}
proc driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        error "[get_full_name $pin] is not connected"
    }
    set key [get_full_name $net]
    if {[info exists ::driver_of_net($key)]} {
        return $::driver_of_net($key)
    }
    set found ""
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_top_level_port] && [get_property $other direction] eq "input"} {
            set found $other
        } elseif {[$other is_leaf] && [$other is_driver]} {
            set found $other
        }
    }
    $iterator finish
    if {$found eq ""} {
        error "no driver for [get_full_name $pin]"
    }
    set ::driver_of_net($key) $found
    return $found
}

# pins from the port to a clock pin, with the kind of every stage
proc chain {pin} {
    set driver_pin [driver $pin]
    set name [get_full_name $driver_pin]
    set ::pin_object($name) $driver_pin
    set ::pin_object([get_full_name $pin]) $pin
    if {![info exists ::chain_of($name)]} {
        if {[$driver_pin is_top_level_port]} {
            set ::chain_of($name) [list $name port]
        } else {
            set instance [get_cells -of_objects $driver_pin]
            set master [get_property $instance ref_name]
            set library_cell [get_lib_cells -quiet */$master]
            if {[string match ICG* $master]} {
                set input [get_pins -of_objects $instance -filter "lib_pin_name == CLK"]
                set kind gate
            } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
                set input [get_pins -of_objects $instance -filter "direction == input"]
                set kind buffer
            } else {
                set ::chain_of($name) [list $name "stop at $master"]
                return [concat $::chain_of($name) [list [get_full_name $pin] sink]]
            }
            set ::chain_of($name) [concat [chain $input] [list [get_full_name $input] $kind $name $kind]]
        }
    }
    return [concat $::chain_of($name) [list [get_full_name $pin] sink]]
}

# a pin of a partition instance stands for the leaf pins that it feeds inside
proc leaf_pins {pins} {
    set leaves {}
    foreach pin $pins {
        if {![$pin is_hierarchical]} {
            lappend leaves $pin
            continue
        }
        set inside "[get_full_name [get_cells -of_objects $pin]]/"
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {[$other is_leaf] && [$other is_load] && [string first $inside [get_full_name $other]] == 0} {
                lappend leaves $other
            }
        }
        $iterator finish
    }
    return $leaves
}

proc arrival {name} {
    if {[llength [get_ports -quiet $name]] == 1} {
        return 0.0
    }
    set value [get_property $::pin_object($name) arrival_max_rise]
    if {$value eq "" || ![string is double $value]} {
        error "no arrival at $name"
    }
    return $value
}

proc region {name} {
    if {[regexp {^(u_ch[0-9]+)/} $name -> partition]} {
        return $partition
    }
    return top
}

# report tables
proc table {title header rows} {
    puts $::report ""
    puts $::report $title
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set format ""
    foreach width $widths {
        append format "%-${width}s  "
    }
    puts $::report [string trimright [format $format {*}$header]]
    foreach row $rows {
        puts $::report [string trimright [format $format {*}$row]]
    }
}
proc verdict {good} {
    if {$good} {
        return pass
    }
    incr ::misses
    return MISS
}
proc ps {value} {
    return [format %.1f $value]
}
proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {[catch {

puts $report "clock report of tcx, mode $mode, corner $corner"
puts $report "top netlist $top_netlist"
puts $report "partition netlist $partition_netlist"
if {$without_parasitics} {
    puts $report "parasitics: NONE READ, wire delays are zero and every figure below is optimistic"
} else {
    puts $report "parasitics $top_spef, and $partition_spef for each partition"
}
puts $report "trunk plan $trunk_plan"
puts $report "Arrivals are the latest rising arrival at each pin, with the constraints' 5% OCV, in ps from the clock port."
puts $report "Skew is the spread of arrivals (latest less earliest) over the sinks named."

# core_clk sinks
set flops {}
set rams {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne "fakeregfile_128x64" && ![string match ICG* $master]} {
        lappend flops $pin
    }
}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
        lappend rams $pin
    }
}
if {[llength $flops] == 0 || [llength $rams] == 0} {
    error "found [llength $flops] core_clk flip-flops and [llength $rams] register-file clock pins"
}

set sink_file [file rootname $report_file].sinks
set sinks [open $sink_file w]
puts $sinks "sink kind region gated arrival"
array set arrivals_in {}
set all_arrivals {}
set flop_arrivals {}
set ram_arrivals {}
set gated 0
set stopped {}
array set gate_of {}
foreach kind {flop ram} pins [list $flops $rams] {
    foreach pin $pins {
        set name [get_full_name $pin]
        set path [chain $pin]
        if {[lindex $path 0] ne "core_clk"} {
            lappend stopped "$name: [lindex $path 1]"
        }
        set behind_gate ""
        foreach {stage stage_kind} $path {
            if {$stage_kind eq "gate" && [string match */GCLK $stage]} {
                set behind_gate [string range $stage 0 end-5]
            }
        }
        set value [arrival $name]
        set place [region $name]
        lappend arrivals_in($place) $value
        lappend all_arrivals $value
        if {$kind eq "flop"} {
            lappend flop_arrivals $value
            if {$behind_gate ne ""} {
                incr gated
            }
        } else {
            lappend ram_arrivals $value
        }
        set gate_of($name) $behind_gate
        puts $sinks [format "%s %s %s %s %.1f" $name $kind $place [expr {$behind_gate eq "" ? "-" : $behind_gate}] $value]
    }
}
close $sinks
if {[llength $stopped] > 0} {
    fail "[llength $stopped] core_clk sinks are not traced back to the core_clk port, first [lindex $stopped 0]"
}

# insertion and skew
set rows {}
set insertion [tcl::mathfunc::max {*}$all_arrivals]
lappend rows [list "largest insertion, every sink" [ps $insertion] "<= 595" [verdict [expr {$insertion <= 595}]]]
foreach place [concat top [lsort [lmap partition $partitions {get_full_name $partition}]]] {
    if {![info exists arrivals_in($place)]} {
        fail "no core_clk sinks found in $place"
        continue
    }
    set skew [spread $arrivals_in($place)]
    lappend rows [list "skew within $place ([llength $arrivals_in($place)] sinks)" [ps $skew] "<= 80" [verdict [expr {$skew <= 80}]]]
}
set skew [spread $all_arrivals]
lappend rows [list "skew block-wide, macros included" [ps $skew] "<= 100" [verdict [expr {$skew <= 100}]]]
set offset [expr {[mean $flop_arrivals] - [mean $ram_arrivals]}]
lappend rows [list "register files ahead of flip-flops, mean" [ps $offset] "25 +/- 25" [verdict [expr {abs($offset - 25) <= 25}]]]
table "core_clk ([llength $flops] flip-flops, [llength $rams] register-file clock pins)" {item measured limit result} $rows
puts $report "The mean offset is held to the 25 ps tolerance that the plan gives each sink, since no separate limit is set."

# gated share
set share [expr {100.0 * $gated / [llength $flops]}]
table "core_clk flip-flops behind a clock gate" {item measured limit result} [list \
    [list "gated flip-flops" "$gated of [llength $flops]" "" ""] \
    [list "gated share" [format %.2f%% $share] ">= 90%" [verdict [expr {$share >= 90}]]]]

# rx clocks
set rows {}
foreach channel {0 1 2 3} {
    set values {}
    foreach pin [all_registers -clock rx_clk$channel -clock_pins] {
        set ::pin_object([get_full_name $pin]) $pin
        lappend values [arrival [get_full_name $pin]]
    }
    if {[llength $values] == 0} {
        fail "rx_clk$channel reaches no register"
        continue
    }
    set insertion [tcl::mathfunc::max {*}$values]
    set skew [spread $values]
    lappend rows [list rx_clk$channel [llength $values] [ps $insertion] "<= 350" [verdict [expr {$insertion <= 350}]] [ps $skew] "<= 80" [verdict [expr {$skew <= 80}]]]
}
table "rx clocks" {clock sinks insertion limit result skew limit result} $rows

# axi_clk against the output region
set axi_values {}
foreach pin [all_registers -clock axi_clk -clock_pins] {
    set ::pin_object([get_full_name $pin]) $pin
    lappend axi_values [arrival [get_full_name $pin]]
}
set region_values {}
foreach pin $flops {
    if {$gate_of([get_full_name $pin]) eq $output_gate} {
        lappend region_values [arrival [get_full_name $pin]]
    }
}
if {[llength $axi_values] == 0 || [llength $region_values] == 0} {
    fail "found [llength $axi_values] axi_clk sinks and [llength $region_values] core_clk sinks behind $output_gate"
} else {
    set axi_mean [mean $axi_values]
    set region_mean [mean $region_values]
    set offset [expr {$axi_mean - $region_mean}]
    table "axi_clk against the output region ($output_gate)" {item measured limit result} [list \
        [list "axi_clk insertion, [llength $axi_values] sinks" [ps [tcl::mathfunc::max {*}$axi_values]] "<= 595" [verdict [expr {[tcl::mathfunc::max {*}$axi_values] <= 595}]]] \
        [list "axi_clk mean arrival" [ps $axi_mean] "" ""] \
        [list "output region core_clk mean arrival, [llength $region_values] sinks" [ps $region_mean] "" ""] \
        [list "offset, axi_clk less core_clk" [ps $offset] "0 +/- 25" [verdict [expr {abs($offset) <= 25}]]]]
    puts $report "axi_clk is held to the core_clk insertion limit, and its offset to the 25 ps sink tolerance."
}

# trunk segments
# a segment with several start pins pairs each end pin with the start pin that lies on its own clock path
set rows {}
set flop_plan 390
set ram_plan 365
set sink_tolerance 25
foreach {segment entry} $trunk_segments {
    set tolerance [expr {[dict exists $entry tolerance] ? [dict get $entry tolerance] : 10}]
    set starts {}
    foreach pattern [dict get $entry from] {
        if {[llength [get_ports -quiet $pattern]] > 0} {
            lappend starts {*}[lmap port [get_ports $pattern] {get_full_name $port}]
        } else {
            set found [leaf_pins [get_pins -quiet $pattern]]
            if {[llength $found] == 0} {
                fail "trunk segment $segment: $pattern matches no pin or port"
            }
            foreach pin $found {
                set ::pin_object([get_full_name $pin]) $pin
                lappend starts [get_full_name $pin]
            }
        }
    }
    if {[dict get $entry to] eq "sinks"} {
        if {[dict exists $entry flop]} {
            set flop_plan [dict get $entry flop]
        }
        if {[dict exists $entry ram]} {
            set ram_plan [dict get $entry ram]
        }
        if {[dict exists $entry tolerance]} {
            set sink_tolerance [dict get $entry tolerance]
        }
        set region_segment $segment
        set region_starts $starts
        continue
    }
    foreach pattern [dict get $entry to] {
        set ends [leaf_pins [get_pins -quiet $pattern]]
        if {[llength $ends] == 0} {
            fail "trunk segment $segment: $pattern matches no pin"
            lappend rows [list $segment "-" $pattern "-" [dict get $entry plan] [verdict 0]]
            continue
        }
        foreach end $ends {
            set end_name [get_full_name $end]
            set start ""
            foreach {stage stage_kind} [chain $end] {
                if {$stage in $starts && $stage ne $end_name} {
                    set start $stage
                }
            }
            if {$start eq ""} {
                lappend rows [list $segment "none on its path" $end_name "-" [dict get $entry plan] [verdict 0]]
                continue
            }
            set latency [expr {[arrival $end_name] - [arrival $start]}]
            set plan [dict get $entry plan]
            lappend rows [list $segment $start $end_name [ps $latency] "$plan +/- $tolerance" [verdict [expr {abs($latency - $plan) <= $tolerance}]]]
        }
    }
}
table "trunk segments" {segment from to measured plan result} $rows

# region segment
# every sink is held to its absolute arrival, and the latency from its own gate is listed beside it
if {![info exists region_segment]} {
    fail "the trunk plan has no region segment (to sinks)"
} else {
    set rows {}
    foreach kind {flop ram} pins [list $flops $rams] plan [list $flop_plan $ram_plan] {
        set groups {}
        foreach pin $pins {
            set name [get_full_name $pin]
            set start ""
            foreach {stage stage_kind} [chain $pin] {
                if {$stage in $region_starts} {
                    set start $stage
                }
            }
            dict lappend groups [expr {$start eq "" ? "(no planned gate)" : $start}] $name
        }
        foreach start [lsort [dict keys $groups]] {
            set values {}
            set wrong 0
            set from_gate {}
            foreach name [dict get $groups $start] {
                set value [arrival $name]
                lappend values $value
                if {abs($value - $plan) > $sink_tolerance} {
                    incr wrong
                }
                if {$start ne "(no planned gate)"} {
                    lappend from_gate [expr {$value - [arrival $start]}]
                }
            }
            set latency [expr {[llength $from_gate] ? "[ps [tcl::mathfunc::min {*}$from_gate]] to [ps [tcl::mathfunc::max {*}$from_gate]]" : "-"}]
            lappend rows [list $region_segment $kind $start [llength $values] "[ps [tcl::mathfunc::min {*}$values]] to [ps [tcl::mathfunc::max {*}$values]]" \
                "$plan +/- $sink_tolerance" $wrong [verdict [expr {$wrong == 0}]] $latency]
        }
    }
    table "region segment, sink arrivals from the core_clk port" {segment sinks gate count arrival plan outside result "from gate"} $rows
}

puts $report ""
puts $report "sink list [file tail $sink_file]"
close $report

} message]} {
    fail "clock report stopped: $message"
}

if {[info exists report_file] && [file exists $report_file]} {
    set channel [open $report_file]
    puts [read $channel]
    close $channel
}
if {$misses > 0} {
    puts "$misses figures miss their plan or limit"
    if {!$report_only} {
        fail "$misses figures miss"
    }
}
if {[llength $failures] > 0} {
    puts "CLOCK REPORT FAIL ([llength $failures] failures)"
    exit 1
}
if {$misses > 0} {
    puts "CLOCK REPORT: $misses misses, reported only (REPORT_ONLY=1)"
} else {
    puts "CLOCK REPORT PASS"
}
exit 0
