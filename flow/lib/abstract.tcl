source flow/lib/common.tcl

set corner $::env(CORNER)
set source $::env(SOURCE)
file mkdir $build_dir/$abstract_dir

if {$::env(VIEW) eq "lef"} {
    read_db $build_dir/$source.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/$abstract_dir/$level.lef
    exit
}

# one corner a session, so each view keeps its own clock-to-output
read_libraries $corner
read_db $build_dir/$source.odb
set ::abstract_view 1
set ::clock_tree_built 1
read_constraints func
# The top derates every instance, the partition included, so the view is written without derates; its
# check arcs then take the level's derate below.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[file exists $build_dir/$source.spef]} {
    read_spef $build_dir/$source.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/$abstract_dir/${level}_$corner.lib

# The view's check arcs with the partition's own derate
# write_timing_model leaves set_timing_derate out (a view written with the derate on had the same arcs to
# the last digit), and the top's derate scales the view's delay arcs but not its setup and hold arcs, which
# are checks. The top's sign-off then read +28.1 ps at u_ch3/core_rst where flat timing read -13.3 ps (run
# record Flat timing: the core reset into partition 3's packer). Each input's setup and hold arcs therefore
# take what the level's derate costs that input's worst slack: its slack without the derate less its slack
# with it, with the input counted from its clock port's edge so that the derate moves only the paths inside
# (the input delays are set anew, so this comes after the view is written).
proc derate_losses {lib} {
    # each input's clock port, from its setup arc in the view
    set related {}
    set file [open $lib]
    set pin ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock_port] && $pin ne ""} {
            dict set related $pin $clock_port
        }
    }
    close $file
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] $clock
        }
    }
    set inputs {}
    dict for {name clock_port} $related {
        if {[dict exists $clocks $clock_port] && [llength [get_ports -quiet $name]] == 1
                && [get_property [get_ports $name] direction] eq "input"} {
            set_input_delay 0 -clock [dict get $clocks $clock_port] [get_ports $name]
            lappend inputs $name
        }
    }
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach name $inputs {
        set port [get_ports $name]
        set nominal($name) [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    set_timing_derate -early $::view_derate_early
    set_timing_derate -late $::view_derate_late
    set losses {}
    foreach name $inputs {
        set port [get_ports $name]
        lassign $nominal($name) setup hold
        set loss {}
        foreach before [list $setup $hold] after [list [get_property $port slack_max] [get_property $port slack_min]] {
            if {[string is double -strict $before] && [string is double -strict $after] && abs($before) < 1e6 && abs($after) < 1e6} {
                lappend loss [expr {max(0.0, $before - $after)}]
            } else {
                lappend loss 0.0
            }
        }
        dict set losses $name $loss
    }
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    return $losses
}

# adds each input's losses to the values of its setup and hold arcs in a written view
proc add_derate_losses {lib losses} {
    set file [open $lib]
    set lines [split [read $file] "\n"]
    close $file
    set pin ""
    set type ""
    set in_values 0
    set changed 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set type ""
        } elseif {[regexp {timing_type\s*:\s*([a-z_]+)} $line -> found]} {
            set type $found
        }
        if {[string match *values(* $line]} {
            set in_values 1
        }
        if {$in_values && $type in {setup_rising hold_rising} && [dict exists $losses $pin]} {
            set loss [lindex [dict get $losses $pin] [expr {$type eq "setup_rising" ? 0 : 1}]]
            if {$loss > 0} {
                set rewritten ""
                set rest $line
                while {[regexp -indices {"([^"]*)"} $rest whole inner]} {
                    append rewritten [string range $rest 0 [lindex $whole 0]]
                    set numbers [lmap value [split [string range $rest {*}$inner] ,] {
                        format %.5f [expr {[string trim $value] + $loss}]
                    }]
                    append rewritten [join $numbers ", "] "\""
                    set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
                }
                set line $rewritten$rest
                incr changed
            }
        }
        if {[string match *)* $line] && $in_values && [string match *\;* $line]} {
            set in_values 0
        }
        lappend out $line
    }
    set file [open $lib w]
    puts -nonewline $file [join $out "\n"]
    close $file
    return $changed
}

# the level's own derates, as its constraints set them
set view_derate_early 0.95
set view_derate_late 1.05
set view_lib $build_dir/$abstract_dir/${level}_$corner.lib
set losses [derate_losses $view_lib]
set changed [add_derate_losses $view_lib $losses]
set worst {0.0 0.0}
dict for {name loss} $losses {
    set worst [list [expr {max([lindex $worst 0], [lindex $loss 0])}] [expr {max([lindex $worst 1], [lindex $loss 1])}]]
}
puts [format "abstract %s: derate losses added to %d values of %d inputs, at most %.1f ps setup and %.1f ps hold" $corner \
    $changed [dict size $losses] {*}$worst]
if {[dict size $losses] == 0} {
    error "abstract: no input with a setup arc in $view_lib"
}

# the mean insertion of the flip-flops, which the top's regions are balanced to
if {$corner eq "SS"} {
    source flow/lib/clock_tree.tcl
    set insertion [open $build_dir/$abstract_dir/$level.insertion w]
    puts $insertion [format "%.1f" [mean_arrival [clock_sink_pins core_clk]]]
    close $insertion
}
