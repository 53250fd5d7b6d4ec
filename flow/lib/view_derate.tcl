# Derate losses of a written timing view
#
# The view's check arcs with the level's own derate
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
            # the last clock port seen comes first
            set ports [expr {[dict exists $related $pin] ? [dict get $related $pin] : {}}]
            dict set related $pin [linsert [lsearch -all -inline -not -exact $ports $clock_port] 0 $clock_port]
        }
    }
    close $file
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] $clock
        }
    }
    # An input whose delay the constraints set from a reference register (sign-off's at_mean_arrival) takes a
    # new delay only for that same clock (/opt/signoff/sdc.tcl refuses any other), so an input with setup
    # arcs to several clocks tries each of them; one that takes none stops the view.
    set inputs {}
    dict for {name clock_ports} $related {
        if {[llength [get_ports -quiet $name]] != 1 || [get_property [get_ports $name] direction] ne "input"} continue
        set taken 0
        set refusals {}
        foreach clock_port $clock_ports {
            if {![dict exists $clocks $clock_port]} continue
            if {[catch {set_input_delay 0 -clock [dict get $clocks $clock_port] [get_ports $name]} message]} {
                lappend refusals $message
                continue
            }
            set taken 1
            break
        }
        if {$taken} {
            lappend inputs $name
        } elseif {[llength $refusals] > 0} {
            error "view derate: input $name takes no input delay from the clocks of its setup arcs ($clock_ports): [lindex $refusals 0]"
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

# the levels' own derates, as their constraints set them
set view_derate_early 0.95
set view_derate_late 1.05

# adds the level's derate losses to a written view and reports them; the input delays are set anew, so this
# comes after the view is written
proc apply_view_derate {lib corner} {
    set losses [derate_losses $lib]
    set changed [add_derate_losses $lib $losses]
    set worst {0.0 0.0}
    dict for {name loss} $losses {
        set worst [list [expr {max([lindex $worst 0], [lindex $loss 0])}] [expr {max([lindex $worst 1], [lindex $loss 1])}]]
    }
    puts [format "view %s: derate losses added to %d values of %d inputs, at most %.1f ps setup and %.1f ps hold" $corner \
        $changed [dict size $losses] {*}$worst]
    if {[dict size $losses] == 0} {
        error "view: no input with a setup arc in $lib"
    }
}
