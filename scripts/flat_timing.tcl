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
    set report_file [setting REPORT build/flat/flat_${mode}_${corner}.rpt]
    set path_count [setting PATH_COUNT 5]

    if {$mode ni {func scan}} {
        error "MODE is $mode, not func or scan"
    }
    set inputs [list $top_netlist $partition_netlist constraints/tcx.$mode.sdc {*}$extra_sdc]
    if {$without_parasitics} {
        if {$top_spef ne "" || $partition_spef ne ""} {
            error "WITHOUT_PARASITICS=1 is set together with a SPEF file"
        }
    } else {
        lappend inputs $top_spef $partition_spef
    }
    foreach file $inputs {
        if {$file eq ""} {
            error "an input is not set (TOP_NETLIST, PARTITION_NETLIST, TOP_SPEF and PARTITION_SPEF are needed, or WITHOUT_PARASITICS=1 in place of the SPEF files)"
        }
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report "flat timing of tcx, mode $mode, corner $corner"
    puts $report "top netlist $top_netlist"
    puts $report "partition netlist $partition_netlist"

    # libraries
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

    # netlists
    read_verilog $partition_netlist
    read_verilog $top_netlist
    if {![link_design tcx]} {
        error "tcx does not link"
    }
} message]} {
    puts "FAIL: cannot start: $message"
    puts "FLAT TIMING FAIL"
    exit 1
}

if {[catch {

# partitions and cells without timing
# taps, fill and decaps have no liberty view and are expected as black boxes
set partitions [get_cells -filter "ref_name == tcx_ch" *]
if {[llength $partitions] != 4} {
    fail "found [llength $partitions] instances of tcx_ch, expected 4"
}
set physical_only {TAPCELL_* FILLER* DECAP*}
set masters {}
foreach cell [get_cells -hierarchical *] {
    dict incr masters [get_property $cell ref_name]
}
set leaf_count 0
foreach {master count} $masters {
    if {$master eq "tcx_ch"} {
        continue
    }
    set physical 0
    foreach pattern $physical_only {
        if {[string match $pattern $master]} {
            set physical 1
        }
    }
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        if {!$physical} {
            fail "$count instances of $master have no liberty view"
        }
    } else {
        incr leaf_count $count
    }
}
foreach partition $partitions {
    set inside [llength [get_cells -quiet [get_full_name $partition]/*]]
    if {$inside < 1000} {
        fail "[get_full_name $partition] holds $inside cells, so the partition netlist was not linked in"
    }
}
puts $report "timed cells $leaf_count in [llength $partitions] partitions and the top"

# parasitics
if {$without_parasitics} {
    puts $report "parasitics: NONE READ, wire delays are zero and every figure below is optimistic"
    puts "note: no parasitics were read (WITHOUT_PARASITICS=1), so wire delays are zero"
} else {
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $partition_spef
    }
    puts $report "parasitics $top_spef, and $partition_spef for each partition"
}

# constraints
set ::clock_tree_built 1
read_sdc constraints/tcx.$mode.sdc
foreach file $extra_sdc {
    read_sdc $file
    puts $report "extra constraints $file"
}
# Sign-off holds scan_en low in function (an inserted port), so the flat run does the same. Without it the
# scan enable tree reaches every scan flop within one core cycle.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# With test_mode held at 1, the timer passes no clock edge through an ICG whose SE is constant, which would
# leave every gated flip-flop untimed in scan shift. The flat run lets test_mode go free there, so that both
# of its values are timed.
if {$mode eq "scan"} {
    unset_case_analysis [get_ports test_mode]
    puts $report "scan: test_mode left free, so that clocks pass the gates"
}
puts $report ""

# unconstrained endpoints, clocks and loops
set scratch [file rootname $report_file].check_setup
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $scratch
set channel [open $scratch]
set lines [split [string trim [read $channel]] "\n"]
close $channel
file delete $scratch
if {[llength $lines] > 0} {
    fail "check_setup is not clean: [lindex $lines 0]"
    puts $report "check_setup:"
    foreach line $lines {
        puts $report "  $line"
    }
    puts $report ""
} else {
    puts "ok: check_setup is clean"
}

# every net annotated
# A driver without loads (a dummy clock load, an unused input) has no net in the SPEF, and a tie cell's net
# can join several partition ports that the top then drives apart. Neither carries a transition, so both are
# left out and counted. Every other unannotated driver fails.
proc driver_kind {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
            return tie
        }
        set net [get_nets -quiet -of_objects $pin]
        set own 1
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            return loaded
        }
        set own 0
    } else {
        return loaded
    }
    if {$net eq "" || $net eq "NULL"} {
        return unloaded
    }
    if {[llength [get_pins -quiet -of_objects $net]] > $own} {
        return loaded
    }
    return unloaded
}

if {!$without_parasitics} {
    set scratch [file rootname $report_file].annotation
    report_parasitic_annotation -report_unannotated > $scratch
    set channel [open $scratch]
    set text [read $channel]
    close $channel
    set found 0
    set unannotated {}
    set left_out {tie 0 unloaded 0}
    set more 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
            incr found
            set kind [expr {$partial ne "" ? "partial" : "none"}]
        } elseif {[string trim $line] ne ""} {
            if {$found == 0} {
                fail "unexpected line in the parasitic annotation report: $line"
            } elseif {[llength $unannotated] >= 100} {
                set more 1
            } else {
                set driver [string trim $line]
                set category [driver_kind $driver]
                if {$category eq "loaded"} {
                    lappend unannotated "$driver ($kind)"
                } else {
                    dict incr left_out $category
                }
            }
        }
    }
    if {$found != 2} {
        fail "the parasitic annotation report could not be read"
    } elseif {[llength $unannotated] > 0} {
        fail "[expr {$more ? "at least " : ""}][llength $unannotated] drivers with loads lack parasitics, first [lindex $unannotated 0]"
        set channel [open $scratch w]
        puts $channel [join $unannotated "\n"]
        close $channel
        puts $report "drivers without parasitics are listed in $scratch"
    } else {
        file delete $scratch
        set line "every driver is annotated but [dict get $left_out unloaded] without loads and [dict get $left_out tie] tie cells"
        puts "ok: $line"
        puts $report $line
    }
}

# slack by path group
proc slack_figures {ends} {
    set worst ""
    set total 0.0
    set count 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    return [list $worst $total $count]
}
proc figure {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.1f $value]
}

set limit 1000000
set groups {}
foreach group [sta::path_group_names] {
    if {$group ne "unconstrained"} {
        lappend groups $group
    }
}
set rows {}
foreach group $groups {
    set row [list $group]
    foreach delay {max min} {
        set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
        lassign [slack_figures $ends] worst total count
        if {$worst eq ""} {
            lassign [slack_figures [find_timing_paths -path_group [list $group] -path_delay $delay]] worst
        }
        lappend row $worst $total $count
    }
    lappend rows $row
}

# paths across a partition boundary
# a path through any pin of a partition instance leaves or enters it
set boundary [get_pins -of_objects $partitions]
set row [list "partition boundary"]
foreach delay {max min} {
    set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
    lassign [slack_figures $ends] worst total count
    if {$worst eq ""} {
        lassign [slack_figures [find_timing_paths -through $boundary -path_delay $delay]] worst
    }
    if {$worst eq ""} {
        fail "no timed path crosses a partition boundary in $delay analysis"
    }
    lappend row $worst $total $count
}
lappend rows $row

set format "%-20s %10s %12s %8s %10s %12s %8s"
set header [format $format "path group" "setup wns" "setup tns" "failing" "hold wns" "hold tns" "failing"]
puts $report $header
puts $header
foreach row $rows {
    lassign $row group setup_worst setup_total setup_count hold_worst hold_total hold_count
    set line [format $format $group [figure $setup_worst] [figure $setup_total] $setup_count [figure $hold_worst] [figure $hold_total] $hold_count]
    puts $report $line
    puts $line
    if {$setup_count > 0} {
        fail "$group: $setup_count setup endpoints fail, worst [figure $setup_worst] ps"
    }
    if {$hold_count > 0} {
        fail "$group: $hold_count hold endpoints fail, worst [figure $hold_worst] ps"
    }
}
puts $report ""
puts "worst setup [figure [sta::worst_slack -max]] ps, worst hold [figure [sta::worst_slack -min]] ps"
close $report

# worst paths
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count $path_count -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -through $boundary -path_delay max -group_path_count $path_count -fields {hier} -digits 1 >> $report_file
report_checks -through $boundary -path_delay min -group_path_count $path_count -fields {hier} -digits 1 >> $report_file
puts "report $report_file"

} message]} {
    fail "flat timing stopped: $message"
}

if {$without_parasitics} {
    puts "note: no parasitics were read"
}
if {[llength $failures] > 0} {
    puts "FLAT TIMING FAIL ([llength $failures] failures)"
    exit 1
}
puts "FLAT TIMING PASS"
exit 0
