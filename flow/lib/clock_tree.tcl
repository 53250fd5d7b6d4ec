# procedures shared by the levels' clock tree scripts

# clock pins of the register files, taken off the clock before the tree is built
proc register_file_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            foreach name {wclk rclk} {
                lappend pins [$inst findITerm $name]
            }
        }
    }
    return $pins
}

# each pin's clock net, kept so that the pin joins its own gated tree again
proc pin_nets {iterms} {
    set nets {}
    foreach iterm $iterms {
        dict set nets $iterm [$iterm getNet]
    }
    return $nets
}

proc detach_pins {iterms} {
    foreach iterm $iterms {
        $iterm disconnect
    }
}

# buffers of the tree below a net, without crossing a clock gate
proc tree_buffers_below {net} {
    set buffers {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $buffers
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {iterm} {
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {$arrival eq ""} {
        error "clock tree: no clock arrives at [pin_name $iterm]"
    }
    return $arrival
}

# clock pins of the flip-flops that a clock port reaches
proc clock_sink_pins {port} {
    return [sinks_below [[[ord::get_db_block] findBTerm $port] getNet]]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival $iterm]}]
    }
    return [expr {$sum / max(1, [llength $iterms])}]
}

proc arrival_spread {iterms} {
    set arrivals {}
    foreach iterm $iterms {
        lappend arrivals [pin_arrival $iterm]
    }
    set arrivals [lsort -real $arrivals]
    return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# flip-flop clock pins below a clock net, through buffers and gates
proc sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        # dummy loads of the tree builder drive nothing
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDFH|DFF)} $master]} {
                lappend sinks $iterm
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $sinks
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Delay buffers go in one at a time ahead of the given loads, until the mean arrival at the measured pins
# reaches the target within half a stage. A stage that is already late gets none.
proc pad_loads {loads measured target cell prefix} {
    set block [ord::get_db_block]
    set units [[$block getDataBase] getDbuPerMicron]
    set added 0
    while {[mean_arrival $measured] < $target - $::clock_pad_step / 2 && $added < 40} {
        set net [[lindex $loads 0] getNet]
        set x 0.0
        set y 0.0
        foreach iterm $loads {
            set box [$iterm getBBox]
            set x [expr {$x + double([$box xMin] + [$box xMax]) / 2 / $units / [llength $loads]}]
            set y [expr {$y + double([$box yMin] + [$box yMax]) / 2 / $units / [llength $loads]}]
        }
        set pins [get_pins [lmap iterm $loads {pin_name $iterm}]]
        insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $cell -location [list $x $y] \
            -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
        estimate_parasitics -placement
        incr added
    }
    puts [format "clock tree: %s padded by %d buffers, at %.1f ps against %.1f" $prefix $added [mean_arrival $measured] $target]
    return $added
}

# Each register-file clock pin gets a buffer of its own beside the macro, because the pin's 25 fF would slow
# any leaf that it joined. The buffer's input taps the tree net whose arrival, plus the buffer, lies closest
# to the target among the nets of the pin's own tree within reach, so the macro stays behind its own gate.
proc attach_register_file_clocks {pins nets target reach cell buffer_delay} {
    set block [ord::get_db_block]
    set db [$block getDataBase]
    set units [$db getDbuPerMicron]
    set index 0
    foreach pin $pins {
        set tree_buffers [tree_buffers_below [dict get $nets $pin]]
        set box [$pin getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach candidate $tree_buffers {
            set candidate_box [$candidate getBBox]
            set distance [expr {double(abs([$candidate_box xMin] - $px) + abs([$candidate_box yMin] - $py)) / $units}]
            if {$distance > $reach} continue
            set error [expr {abs([pin_arrival [$candidate findITerm A]] + $buffer_delay - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $candidate
                set best_error $error
            }
        }
        if {$best eq ""} {
            error "clock tree: no tree buffer within $reach um of [pin_name $pin]"
        }
        set buffer [odb::dbInst_create $block [$db findMaster $cell] clock_register_file_$index]
        set macro_box [[$pin getInst] getBBox]
        set x [expr {double($px < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 3 * $units : [$macro_box xMax] + 3 * $units) / $units}]
        place_cell_near $buffer $x [expr {double($py) / $units}]
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        set net [odb::dbNet_create $block clock_register_file_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        incr index
    }
    estimate_parasitics -placement
    foreach pin $pins {
        puts [format "clock tree: %s at %.1f ps against %.1f" [pin_name $pin] [pin_arrival $pin] $target]
    }
}
