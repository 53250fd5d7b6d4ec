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
    # A pad takes about 25 ps at SS, so the last one can overshoot by most of that (staging 3's region by
    # 15.5 ps at the clock stage of release 1.1). The last pad takes the size among the trim cells, or is
    # taken out again, whichever lands nearest the target.
    if {$added > 0 && [info exists ::clock_pad_trim_cells]} {
        # the tool appends a number to the name given, so the last pad is found as the loads' driver
        set last ""
        foreach iterm [[[lindex $loads 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set last [$iterm getInst]
            }
        }
        set best [$last getMaster]
        set best_error [expr {abs([mean_arrival $measured] - $target)}]
        foreach name $::clock_pad_trim_cells {
            replace_cell [get_cells [$last getName]] $name
            estimate_parasitics -placement
            set error [expr {abs([mean_arrival $measured] - $target)}]
            if {$error < $best_error} {
                set best [$last getMaster]
                set best_error $error
            }
        }
        replace_cell [get_cells [$last getName]] [$best getName]
        # without the last pad, its loads go back on its input net
        set input [[$last findITerm A] getNet]
        set output [[$last findITerm Y] getNet]
        set moved [net_loads $output]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $input
        }
        estimate_parasitics -placement
        if {abs([mean_arrival $measured] - $target) < $best_error} {
            [$last findITerm A] disconnect
            odb::dbInst_destroy $last
            odb::dbNet_destroy $output
            incr added -1
        } else {
            foreach iterm $moved {
                $iterm disconnect
                $iterm connect $output
            }
        }
        estimate_parasitics -placement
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
    set tapped {}
    foreach pin $pins {
        set tree_buffers [tree_buffers_below [dict get $nets $pin]]
        set box [$pin getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        # Each register-file buffer taps a tree net of its own where one in reach comes within 10 ps of the
        # best tap: with all eight on one net (clknet_3_1_0 in run ch-route-7) that net's buffer took 80 ps
        # against about 42 for its siblings, and the flip-flops below it came late with the register files.
        # Free nets alone, at any error, put two register files 40 ps behind their target and one 25 ps ahead.
        set best ""
        set best_free ""
        foreach candidate $tree_buffers {
            set candidate_box [$candidate getBBox]
            set distance [expr {double(abs([$candidate_box xMin] - $px) + abs([$candidate_box yMin] - $py)) / $units}]
            if {$distance > $reach} continue
            set error [expr {abs([pin_arrival [$candidate findITerm A]] + $buffer_delay - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $candidate
                set best_error $error
            }
            set tap_net [[[$candidate findITerm A] getNet] getName]
            if {[lsearch -exact $tapped $tap_net] < 0 && ($best_free eq "" || $error < $best_free_error)} {
                set best_free $candidate
                set best_free_error $error
            }
        }
        if {$best_free ne "" && $best_free_error <= $best_error + 10} {
            set best $best_free
        }
        if {$best eq ""} {
            error "clock tree: no tree buffer within $reach um of [pin_name $pin]"
        }
        set buffer [odb::dbInst_create $block [$db findMaster $cell] clock_register_file_$index]
        set macro_box [[$pin getInst] getBBox]
        set x [expr {double($px < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 3 * $units : [$macro_box xMax] + 3 * $units) / $units}]
        place_cell_near $buffer $x [expr {double($py) / $units}]
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        lappend tapped [[[$best findITerm A] getNet] getName]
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

# leaves across a macro
# The tree builder clusters sinks by distance alone, so a leaf can hold flip-flops on both sides of a macro.
# Its net then routes round the macro on the low layers that leaf nets get, and the far flip-flops come late
# with a slow edge. Each such leaf is cut at the macro: the flip-flops on the side away from the leaf buffer
# get a buffer of the same cell, driven from the leaf's own input net, so the two leaves stay at one tree
# level, and the parent net crosses the macro on the clock layers above it. Returns the number of leaves cut.
proc split_leaves_across_macros {halo prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$db getDbuPerMicron]
    set pad [expr {int(round($halo * $units))}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set cut 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        set other 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(SDFH|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            } else {
                incr other
            }
        }
        if {$driver eq "" || $other > 0 || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [location_of $driver] driver_x driver_y
        foreach macro $macros {
            set box [$macro getBBox]
            set x0 [expr {[$box xMin] - $pad}]
            set x1 [expr {[$box xMax] + $pad}]
            set y0 [expr {[$box yMin] - $pad}]
            set y1 [expr {[$box yMax] + $pad}]
            # sinks beside the macro, west and east of it within its rows, or south and north within its columns
            set groups {west {} east {} south {} north {}}
            foreach sink $sinks {
                lassign [location_of [$sink getInst]] x y
                if {$y > $y0 && $y < $y1} {
                    if {$x <= $x0} { dict lappend groups west $sink }
                    if {$x >= $x1} { dict lappend groups east $sink }
                }
                if {$x > $x0 && $x < $x1} {
                    if {$y <= $y0} { dict lappend groups south $sink }
                    if {$y >= $y1} { dict lappend groups north $sink }
                }
            }
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            if {[llength [dict get $groups west]] > 0 && [llength [dict get $groups east]] > 0} {
                set horizontal 1
                set far_side [expr {$driver_x <= $cx ? "east" : "west"}]
            } elseif {[llength [dict get $groups south]] > 0 && [llength [dict get $groups north]] > 0} {
                set horizontal 0
                set far_side [expr {$driver_y <= $cy ? "north" : "south"}]
            } else {
                continue
            }
            set far [dict get $groups $far_side]
            # the far flip-flops, and every other sink on their side of the macro's centre, move to a new leaf
            set moving {}
            lassign [location_of [[lindex $far 0] getInst]] fx fy
            foreach sink $sinks {
                lassign [location_of [$sink getInst]] x y
                if {($horizontal && ($x - $cx) * ($fx - $cx) > 0) || (!$horizontal && ($y - $cy) * ($fy - $cy) > 0)} {
                    lappend moving $sink
                }
            }
            if {[llength $moving] == 0 || [llength $moving] == [llength $sinks]} continue
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $moving {
                lassign [location_of [$sink getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set buffer [odb::dbInst_create $block [$driver getMaster] ${prefix}_$cut]
            set leaf [odb::dbNet_create $block ${prefix}_net_$cut]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect [[$driver findITerm A] getNet]
            [$buffer findITerm Y] connect $leaf
            foreach sink $moving {
                $sink disconnect
                $sink connect $leaf
            }
            place_cell_near $buffer [expr {$sum_x / [llength $moving] / $units}] [expr {$sum_y / [llength $moving] / $units}]
            puts [format "clock tree: leaf [$net getName] cut at [$macro getName], %d of %d flip-flops to ${prefix}_$cut" \
                [llength $moving] [llength $sinks]]
            incr cut
            break
        }
    }
    return $cut
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a tree's root in two. The tree builder hangs one root buffer on net and drives the whole first
# level from it; the loads west of the root move to a second buffer of the same cell on net, and each root
# stands halfway between the old root and the centre of its own loads, so that neither half's run starts
# on the far side of the other. Returns the new buffer, or "" when there was nothing to split.
proc split_tree_root {net name} {
    set block [ord::get_db_block]
    set units [[$block getDataBase] getDbuPerMicron]
    set roots {}
    foreach iterm [net_loads $net] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend roots [$iterm getInst]
        }
    }
    if {[llength $roots] != 1} {
        error "split_tree_root: [llength $roots] buffers on [$net getName], expected the tree's one root"
    }
    set root [lindex $roots 0]
    set root_net [[$root findITerm Y] getNet]
    lassign [location_of $root] root_x root_y
    set sides {west {} east {}}
    foreach iterm [net_loads $root_net] {
        lassign [location_of [$iterm getInst]] x y
        dict lappend sides [expr {$x < $root_x ? "west" : "east"}] $iterm
    }
    if {[llength [dict get $sides west]] == 0 || [llength [dict get $sides east]] == 0} {
        return ""
    }
    set west [odb::dbInst_create $block [$root getMaster] $name]
    set west_net [odb::dbNet_create $block ${name}_net]
    $west_net setSigType CLOCK
    [$west findITerm A] connect $net
    [$west findITerm Y] connect $west_net
    foreach iterm [dict get $sides west] {
        $iterm disconnect
        $iterm connect $west_net
    }
    foreach {side buffer} [list east $root west $west] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [dict get $sides $side] {
            lassign [location_of [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength [dict get $sides $side]]
        set x [expr {($root_x + $sum_x / $count) / 2.0 / $units}]
        set y [expr {($root_y + $sum_y / $count) / 2.0 / $units}]
        place_cell_near $buffer $x $y
        puts [format "clock tree: root %s for the %s half, %d loads, at (%.1f, %.1f)" [$buffer getName] $side $count $x $y]
    }
    return $west
}

# Leaf buffers of a tree: each buffer whose loads are all flip-flop clock pins, below a parent net whose
# name matches pattern. A dict by buffer name of inst, parent net, place (dbu) and mean flip-flop arrival.
proc tree_leaves {pattern} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set flops {}
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend flops $iterm
            } else {
                incr other
            }
        }
        if {$driver eq "" || $other > 0 || [llength $flops] == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
        set parent [[$driver findITerm A] getNet]
        if {$parent eq "NULL" || ![string match $pattern [$parent getName]]} continue
        lassign [location_of $driver] x y
        dict set leaves [$driver getName] [dict create inst $driver parent $parent x $x y $y mean [mean_arrival $flops]]
    }
    return $leaves
}

# Early subtrees padded to the late ones on global routes.
# Each unit is a tree buffer whose input takes the pads; its subtree's mean arrival is measured on the current
# parasitics, the target is the sink-weighted quantile of those means unless given, and a unit gets as many
# pads as its lead holds, the last one when the lead left over is at least threshold of a pad (one half
# rounds; one pads only where a whole pad fits). The caller routes the new nets (between global_route -start_incremental
# and -end_incremental) and estimates again. Returns a list of unit and pad pairs, the last pad of each unit.
proc pad_early_subtrees {units quantile pad_delay cell prefix {threshold 0.5} {target ""}} {
    set block [ord::get_db_block]
    set means {}
    foreach unit $units {
        set sinks [sinks_below [[$unit findITerm Y] getNet]]
        lappend means [list $unit [mean_arrival $sinks] [llength $sinks]]
    }
    set means [lsort -real -index 1 $means]
    if {$target eq ""} {
        set total [tcl::mathop::+ {*}[lmap entry $means {lindex $entry 2}]]
        set count 0
        foreach entry $means {
            incr count [lindex $entry 2]
            set target [lindex $entry 1]
            if {$count >= $quantile * $total} break
        }
    }
    set ::subtree_target $target
    set pads {}
    set index 0
    foreach entry $means {
        lassign $entry unit mean
        set needed [expr {int(floor(($target - $mean) / $pad_delay + 1.0 - $threshold))}]
        set input [$unit findITerm A]
        set units_per_um [[$block getDataBase] getDbuPerMicron]
        lassign [location_of $unit] x y
        set pad ""
        # cells and nets by the database, since insert_buffer needs the detailed placer's grid, which a
        # routing session has not built (it stopped on a division by zero there)
        for {set k 0} {$k < $needed} {incr k} {
            set pad [odb::dbInst_create $block [[$block getDataBase] findMaster $cell] ${prefix}_$index]
            set net [odb::dbNet_create $block ${prefix}_net_$index]
            $net setSigType CLOCK
            [$pad findITerm A] connect [$input getNet]
            $input disconnect
            $input connect $net
            [$pad findITerm Y] connect $net
            place_cell_near $pad [expr {double($x) / $units_per_um - 1.0 - $k}] [expr {double($y) / $units_per_um}]
            incr index
        }
        if {$pad ne ""} {
            lappend pads [list $unit $pad]
            puts [format "clock tree: %s at %.1f ps, %d pads towards %.1f" [$unit getName] $mean $needed $target]
        }
    }
    return $pads
}

# The last pad of each unit takes the size among cells that brings its subtree nearest the target: on
# global routes of the partition, one pad before a level-5 buffer took 11 ps more or less by its size alone
# (BUFx12f 10.8 ps, BUFx4 21.9 ps). Every pad takes one size at a time and the parasitics are estimated once
# a size, since a pad's size moves its own subtree alone, bar the small load that it puts on its parent. Sizes
# change by the resizer's replace_cell: swapped by the database, the repair that followed stopped on an
# inconsistent parasitics state (EST-0104).
proc trim_subtree_pads {pads target cells} {
    set db [ord::get_db]
    set best {}
    foreach pair $pads {
        lassign $pair unit pad
        dict set best [$pad getName] [list [$pad getMaster] 1e9]
    }
    foreach name $cells {
        set master [$db findMaster $name]
        foreach pair $pads {
            replace_cell [get_cells [[lindex $pair 1] getName]] $name
        }
        estimate_parasitics -global_routing
        foreach pair $pads {
            lassign $pair unit pad
            set error [expr {abs([mean_arrival [sinks_below [[$unit findITerm Y] getNet]]] - $target)}]
            if {$error < [lindex [dict get $best [$pad getName]] 1]} {
                dict set best [$pad getName] [list $master $error]
            }
        }
    }
    foreach pair $pads {
        lassign $pair unit pad
        replace_cell [get_cells [$pad getName]] [[lindex [dict get $best [$pad getName]] 0] getName]
    }
    estimate_parasitics -global_routing
}

# Flip-flops that the tree builder hung straight on a branch net, beside its buffers, arrive a leaf early:
# each one a whole pad or more ahead of target gets as many pads as fit. Nets are the tree's nets whose name
# matches pattern. Returns the number of pads; the caller routes them.
proc pad_early_branch_flops {pattern target pad_delay cell prefix} {
    set block [ord::get_db_block]
    set db [$block getDataBase]
    set units_per_um [$db getDbuPerMicron]
    set flops {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match $pattern [$net getName]]} continue
        set buffers 0
        set here {}
        foreach iterm [net_loads $net] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(SDFH|DFF)} $master]} {
                lappend here $iterm
            } elseif {[string match BUF* $master]} {
                incr buffers
            }
        }
        if {$buffers > 0} {
            lappend flops {*}$here
        }
    }
    set index 0
    foreach iterm $flops {
        set arrival [pin_arrival $iterm]
        set needed [expr {int(floor(($target - $arrival) / $pad_delay))}]
        lassign [location_of [$iterm getInst]] x y
        for {set k 0} {$k < $needed} {incr k} {
            set pad [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$index]
            set net [odb::dbNet_create $block ${prefix}_net_$index]
            $net setSigType CLOCK
            [$pad findITerm A] connect [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            [$pad findITerm Y] connect $net
            place_cell_near $pad [expr {double($x) / $units_per_um - 1.0 - $k}] [expr {double($y) / $units_per_um}]
            incr index
        }
        if {$needed > 0} {
            puts [format "clock tree: %s on a branch net at %.1f ps, %d pads towards %.1f" [pin_name $iterm] $arrival $needed $target]
        }
    }
    return $index
}

# Subtree units of a tree: the buffers that drive its leaf buffers.
proc leaf_parents {pattern} {
    set units {}
    dict for {name leaf} [tree_leaves $pattern] {
        foreach iterm [[dict get $leaf parent] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend units [$iterm getInst]
            }
        }
    }
    set units [lsort -unique $units]
    # a unit with another below it would pad that subtree twice
    set nested {}
    foreach unit $units {
        foreach below [tree_buffers_below [[$unit findITerm Y] getNet]] {
            if {$below in $units} {
                lappend nested $unit
                break
            }
        }
    }
    return [lmap unit $units {expr {$unit in $nested ? [continue] : $unit}}]
}

# Regions brought to a target arrival on the routed database's extraction (the top's ECO rounds).
# The clock stage pads each region below its gate on the placement estimate, and global routes estimate the
# top's region trees no better: on one routed top, the output region read 24 ps later on the estimate than
# once extracted while the staging regions read 3 ps earlier (runs top-clock-10, top-route-10), so regions
# that the clock stage had balanced ended 40 ps apart. Here each region's pad chain, the pads in a row
# below its net whose names start with its prefix, grows or shrinks by whole pads until the middle of the
# region's flip-flop arrivals (halfway between the earliest and the latest, which is what a window around
# the target needs; a mean put the ungated region's one far flip-flop outside) lies within half a pad of
# the target, and the last pad then takes the size of the trim cells that lands nearest. New pads and the
# nets that they make have no extracted wires until the round routes them; they stand beside the cell that
# they drive or follow, so their nets are short, and the loads that move onto a new pad keep the wire delay
# and slew that they read before (wire_reading). Each region is a list of name, net and prefix; returns the
# number of pads added less those removed.
#
# With a window (the top's regions), a region whose earliest and latest flip-flops lie inside the target
# plus or minus the window, less the margin, is left as it is, so that a second round on the first round's
# wires touches only what routing moved out. A region outside it
#  - starts a chain below its gate when it has none: the output region's gate drives three tree roots, and
#    with no chain below it and no room in trunk segment T3 ahead of it, release 1.5 left the region 361.2
#    to 385.0 ps (243 early). One pad beside the gate drives the three roots' net, as the clock stage's
#    own region pad does (pad_loads), and counts in region R, not in T3;
#  - takes one pad more, with the last pad's size, when whole pads and sizes alone leave it early: staging 0's middle lay 11.0 ps below 390 ps, inside half a pad, and its last pad had no
#    slower size, so its 31.4 ps spread left 68 flip-flops early (release 1.5). The pad stays where it
#    lands the middle nearer the target.
# Without a window (the partition's ungated flip-flops, centred on the gated ones' middle) a region is
# always trimmed, and a region without a chain is left as it is.
proc region_chain {net prefix} {
    set chain {}
    while {1} {
        set loads [net_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match ${prefix}_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $chain
}

# halfway between a set's earliest and latest arrival, which a window check centres on
proc mid_arrival {iterms} {
    lassign [arrival_spread $iterms] earliest latest
    return [expr {($earliest + $latest) / 2.0}]
}

# whether every arrival of a set lies inside target +/- (window - margin); a dry round (::clock_retrim_dry)
# counts the sets outside in ::clock_retrim_outside and changes nothing
set ::clock_retrim_dry 0
set ::clock_retrim_outside 0
set ::clock_retrim_changes 0
proc inside_window {name iterms target window margin} {
    lassign [arrival_spread $iterms] earliest latest
    set inside [expr {$earliest >= $target - $window + $margin && $latest <= $target + $window - $margin}]
    if {!$inside} {
        incr ::clock_retrim_outside
    }
    puts [format "clock tree: region %s %.1f to %.1f ps against %.1f +/- %.1f (margin %.1f): %s" $name $earliest $latest \
        $target $window $margin [expr {$inside ? "inside, left as it is" : "outside"}]]
    return $inside
}

# a cell or net name that the block does not hold yet: the name itself, or the name with a round's suffix,
# since a later ECO round adds pads to chains that an earlier round named
proc free_name {name} {
    set block [ord::get_db_block]
    set candidate $name
    set round 2
    while {[$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL"} {
        set candidate ${name}_r$round
        incr round
    }
    return $candidate
}

# the driving cell of a net, or ""
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the output pin that drives a net, or "" for a port
proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# extracted wire capacitance of a net at the slow corner, in fF
proc net_wire_cap {net} {
    if {[info exists ::lumped_wire_cap([$net getName])]} {
        return $::lumped_wire_cap([$net getName])
    }
    return [expr {[sta::Net_wire_capacitance [get_nets [$net getName]] [sta::find_scene SS] max] * 1e15}]
}
# a lumped wire load on a net that has no extracted wires yet, kept so that a later split reads it
proc set_lumped_wire_cap {net cap} {
    set ::lumped_wire_cap([$net getName]) $cap
    set_load $cap [get_nets [$net getName]]
}

# The routed wire of a net as the timer reduces it for its driver: the pi model and each load's Elmore delay,
# for both edges at both extremes, or {} where the timer holds none. A cell that takes the driver's place
# beside it is read on the same wire once the model is put on its output pin.
proc wire_model {driver loads} {
    set pin [get_pins [pin_name $driver]]
    set model {}
    foreach rf {rise fall} {
        foreach min_max {max min} {
            set pi [sta::find_pi_elmore $pin $rf $min_max]
            if {[llength $pi] != 3} {
                return {}
            }
            dict set model pi $rf $min_max $pi
            foreach load $loads {
                set elmore [sta::find_elmore $pin [get_pins [pin_name $load]] $rf $min_max]
                if {$elmore eq ""} {
                    return {}
                }
                dict set model elmore [pin_name $load] $rf $min_max $elmore
            }
        }
    }
    return $model
}
proc apply_wire_model {model driver} {
    set pin [get_pins [pin_name $driver]]
    dict for {rf by_min_max} [dict get $model pi] {
        dict for {min_max pi} $by_min_max {
            sta::set_pi_model_cmd $pin $rf $min_max {*}$pi
        }
    }
    dict for {load by_rf} [dict get $model elmore] {
        dict for {rf by_min_max} $by_rf {
            dict for {min_max elmore} $by_min_max {
                sta::set_elmore_cmd $pin [get_pins $load] $rf $min_max $elmore
            }
        }
    }
}

# A pad after the chain's last pad, or after the region's gate when the chain is empty, driving what that
# cell drove.
# With readings, the pad and the cell before it each get a new net, the routed net that they split is
# removed, and the pad's output takes that net's wire model (wire_model). Kept on the cell before the pad,
# the extracted wire went on loading that cell: a BUFx12f pad after the output gate read as adding 20.9 ps
# to the region, where it added 0.7 ps once routed (the gate sped up by 15.8 ps on the short net; region at
# 394.4 ps read, 373.9 ps routed, scratch round on release 1.5's database). With the wire model on the pad
# the same pad read 372.8 ps, the gate's output 188.1 ps (188.5 routed) and the three roots within 1.6 ps
# of their routed arrivals; a lumped load of the wire's capacitance read 381.8 ps. Where the timer holds no
# model for the net, the pad takes the lumped load and each moved load its wire delay and slew.
# Without readings, as the partition's ungated chain is trimmed, the loads move onto a new net and are read
# at the new pad's output.
proc region_add_pad {net prefix chain cell index {readings 1}} {
    set block [ord::get_db_block]
    set db [$block getDataBase]
    set units [$db getDbuPerMicron]
    if {[llength $chain] > 0} {
        set near [lindex $chain end]
        set from_net [[$near findITerm Y] getNet]
    } else {
        set near [net_driver $net]
        set from_net $net
    }
    set moved [net_loads $from_net]
    if {$near eq ""} {
        # a port drives the net: the pad stands beside its first load
        set near [[lindex $moved 0] getInst]
    }
    set driver [net_driver_iterm $from_net]
    set split [expr {$readings && $driver ne "" && [llength [$from_net getBTerms]] == 0}]
    set model [expr {$split ? [wire_model $driver $moved] : {}}]
    set wires [lmap iterm $moved {expr {$readings && $model eq {} ? [wire_reading $iterm] : {}}}]
    set wire_cap [expr {$split && $model eq {} ? [net_wire_cap $from_net] : 0.0}]
    set pad [odb::dbInst_create $block [$db findMaster $cell] [free_name ${prefix}_eco_$index]]
    set pad_net [odb::dbNet_create $block [free_name ${prefix}_eco_net_$index]]
    $pad_net setSigType CLOCK
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $pad_net
    }
    if {$split} {
        set input_net [odb::dbNet_create $block [free_name ${prefix}_eco_in_$index]]
        $input_net setSigType CLOCK
        $driver disconnect
        $driver connect $input_net
        odb::dbNet_destroy $from_net
        [$pad findITerm A] connect $input_net
    } else {
        [$pad findITerm A] connect $from_net
    }
    [$pad findITerm Y] connect $pad_net
    lassign [location_of $near] x y
    place_cell_near $pad [expr {double($x) / $units - 1.0}] [expr {double($y) / $units}]
    if {$split && $model ne {}} {
        apply_wire_model $model [$pad findITerm Y]
    } elseif {$split} {
        set_lumped_wire_cap $pad_net $wire_cap
    }
    foreach iterm $moved reading $wires {
        assign_wire_reading $reading $iterm [$pad findITerm Y]
    }
    incr ::clock_retrim_changes
    return $pad
}

# The chain's last pad taken out, its loads back on the cell before it. With readings, they share a new net
# whose driver takes the pad's wire model (the pad stood beside it), or else both old nets' wire capacitance
# with each load keeping its wire reading.
proc region_remove_pad {last {readings 1}} {
    set block [ord::get_db_block]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    set moved [net_loads $output]
    set driver [net_driver_iterm $input]
    set split [expr {$readings && $driver ne "" && [llength [$input getBTerms]] == 0 && [llength [net_loads $input]] == 1}]
    set model [expr {$split ? [wire_model [$last findITerm Y] $moved] : {}}]
    set wires [lmap iterm $moved {expr {$readings && $model eq {} ? [wire_reading $iterm] : {}}}]
    set wire_cap [expr {$split && $model eq {} ? [net_wire_cap $input] + [net_wire_cap $output] : 0.0}]
    foreach iterm $moved {
        $iterm disconnect
    }
    [$last findITerm A] disconnect
    [$last findITerm Y] disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    if {$split} {
        set name [$input getName]
        $driver disconnect
        odb::dbNet_destroy $input
        set input [odb::dbNet_create $block $name]
        $input setSigType CLOCK
        $driver connect $input
    }
    foreach iterm $moved {
        $iterm connect $input
    }
    if {$split && $model ne {}} {
        apply_wire_model $model $driver
    } elseif {$split} {
        set_lumped_wire_cap $input $wire_cap
    }
    if {$driver ne ""} {
        foreach iterm $moved reading $wires {
            assign_wire_reading $reading $iterm $driver
        }
    }
    incr ::clock_retrim_changes
}

# the last pads take the trim cell that lands the middle nearest the target; returns the error left
proc trim_last_pads {pads sinks target trim_cells} {
    set start [[[lindex $pads 0] getMaster] getName]
    set best $start
    set best_error [expr {abs([mid_arrival $sinks] - $target)}]
    foreach trim $trim_cells {
        foreach pad $pads {
            replace_cell [get_cells [$pad getName]] $trim
        }
        set error [expr {abs([mid_arrival $sinks] - $target)}]
        if {$error < $best_error} {
            set best $trim
            set best_error $error
        }
    }
    foreach pad $pads {
        replace_cell [get_cells [$pad getName]] $best
    }
    if {$best ne $start} {
        incr ::clock_retrim_changes
    }
    return $best_error
}

# a new last pad and the pad before it (none where the new pad follows the gate) take the pair of trim cells
# that lands the middle nearest the target, a finer step than the last pad's size alone; returns the error left
proc trim_pad_pair {prior pad sinks target trim_cells} {
    if {$prior eq ""} {
        return [trim_last_pads [list $pad] $sinks $target $trim_cells]
    }
    set best [list [[$prior getMaster] getName] [[$pad getMaster] getName]]
    set best_error [expr {abs([mid_arrival $sinks] - $target)}]
    foreach first $trim_cells {
        replace_cell [get_cells [$prior getName]] $first
        foreach second $trim_cells {
            replace_cell [get_cells [$pad getName]] $second
            set error [expr {abs([mid_arrival $sinks] - $target)}]
            if {$error < $best_error} {
                set best [list $first $second]
                set best_error $error
            }
        }
    }
    replace_cell [get_cells [$prior getName]] [lindex $best 0]
    replace_cell [get_cells [$pad getName]] [lindex $best 1]
    incr ::clock_retrim_changes
    return $best_error
}

proc retrim_region_pads {regions target cell pad_delay trim_cells {window ""} {margin 0}} {
    set change 0
    foreach region $regions {
        lassign $region name net prefix
        set sinks [sinks_below $net]
        if {$window ne "" && [inside_window $name $sinks $target $window $margin]} {
            continue
        }
        if {$::clock_retrim_dry} {
            continue
        }
        # the region's net is found again from its driver after each pad, since a split replaces it
        set driver [net_driver_iterm $net]
        set before [mid_arrival $sinks]
        set added 0
        set removed 0
        set last_pads {}
        # With a window, the chain's last pad first takes the size that lands nearest: a size is read on the
        # routed wires, a new pad on estimates (region_add_pad).
        if {$window ne ""} {
            set chain [region_chain $net $prefix]
            if {[llength $chain] > 0} {
                trim_last_pads [list [lindex $chain end]] $sinks $target $trim_cells
            }
        }
        while {[mid_arrival $sinks] < $target - $pad_delay / 2.0 && $added < 4} {
            set chain [region_chain $net $prefix]
            if {[llength $chain] == 0 && $window eq ""} break
            set last_pads [list [region_add_pad $net $prefix $chain $cell $added [expr {$window ne ""}]]]
            incr added
            if {$driver ne ""} {
                set net [$driver getNet]
            }
        }
        while {[mid_arrival $sinks] > $target + $pad_delay / 2.0 && $removed < 4} {
            set chain [region_chain $net $prefix]
            if {[llength $chain] == 0} break
            region_remove_pad [lindex $chain end] [expr {$window ne ""}]
            set last_pads {}
            incr removed
            if {$driver ne ""} {
                set net [$driver getNet]
            }
        }
        if {[llength $last_pads] == 0 && ($window eq "" || $added > 0 || $removed > 0)} {
            set chain [region_chain $net $prefix]
            if {[llength $chain] > 0} {
                set last_pads [list [lindex $chain end]]
            }
        }
        set error [expr {abs([mid_arrival $sinks] - $target)}]
        if {[llength $last_pads] > 0} {
            set error [trim_last_pads $last_pads $sinks $target $trim_cells]
        }
        if {$added > 0 || $removed > 0} {
            puts [format "clock tree: region %s at %.1f ps by whole pads (%d added, %d removed) and the last pad's size" \
                $name [mid_arrival $sinks] $added $removed]
        }
        # one pad more with the last pad's size, where the window is still missed early
        if {$window ne ""} {
            lassign [arrival_spread $sinks] earliest latest
            if {$earliest < $target - $window + $margin && [mid_arrival $sinks] < $target} {
                set changes $::clock_retrim_changes
                set chain [region_chain $net $prefix]
                set prior [expr {[llength $chain] > 0 ? [lindex $chain end] : ""}]
                set prior_master [expr {$prior ne "" ? [[$prior getMaster] getName] : ""}]
                set pad [region_add_pad $net $prefix $chain $cell $added]
                if {$driver ne ""} {
                    set net [$driver getNet]
                }
                set more_error [trim_pad_pair $prior $pad $sinks $target $trim_cells]
                if {$more_error < $error} {
                    incr added
                    set error $more_error
                } else {
                    region_remove_pad $pad
                    if {$driver ne ""} {
                        set net [$driver getNet]
                    }
                    if {$prior ne ""} {
                        replace_cell [get_cells [$prior getName]] $prior_master
                    }
                    set ::clock_retrim_changes $changes
                }
            }
        }
        lassign [arrival_spread $sinks] earliest latest
        puts [format "clock tree: region %s at %.1f ps, %d pads added and %d removed, now %.1f ps (%.1f to %.1f) against %.1f" \
            $name $before $added $removed [mid_arrival $sinks] $earliest $latest $target]
        if {[llength [region_chain $net $prefix]] == 0 && $added == 0} {
            puts "clock tree: region $name has no pad chain and is left as it is"
        }
        incr change [expr {$added - $removed}]
    }
    return $change
}

# The extracted parasitics of a net name its pins. A pad whose input takes a load pin's place on such a net
# is read by the timer at the driver's arrival and slew, with the wire between left out, and so is the load
# pin when it goes back on the net: a pad ahead of the lower branch point, read as adding 12.1 ps to T1, added
# 29.7 ps once routed, and the lower partitions, their staging regions and the output gate's pad were
# trimmed on that early figure (run record of the clock balance, make signoff of 8332b62). The pin that
# takes the place gets the wire delay and slew that the load pin read before, at the slow corner.
proc wire_reading {iterm} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [pin_name $other]
        }
    }
    if {$driver eq ""} {
        return {}
    }
    set pin [get_pins [pin_name $iterm]]
    set delay [expr {[pin_arrival $iterm] - [get_property [get_pins $driver] arrival_max_rise]}]
    return [list $driver $delay [get_property $pin slew_max]]
}
# The reading goes on from the net's driver as read, or from a new driver where the pin moved onto one.
proc assign_wire_reading {reading iterm {new_driver ""}} {
    if {[llength $reading] != 3} {
        return
    }
    lassign $reading driver delay slew
    if {$new_driver ne ""} {
        set driver [pin_name $new_driver]
    }
    set pin [get_pins [pin_name $iterm]]
    set_assigned_delay -scene SS -net -from [get_pins $driver] -to $pin [expr {max(0.0, $delay)}]
    set_assigned_transition -scene SS $slew $pin
}

# A region whose gate drives several tree roots has no pad chain below the gate, so its pads stand ahead of
# the gate, in the trunk segment that ends there. Pads go in one at a time ahead of the gate's clock pin
# until the middle of the region's flip-flop arrivals lies within half a pad of the target, and the last pad
# (or, with none added, the chain's last pad ahead of the gate) then takes the size of the trim cells that
# lands nearest. No pad or size may take the segment from segment_start to segment_end (the gate's clock
# pin unless named) past segment_limit. New pads stand beside the gate and have no extracted wires until
# the round routes them. With a window, sinks already inside the target plus or minus the window, less the
# margin, are left as they are (inside_window). Returns the number of pads added.
proc retrim_gate_pads {name gate_pin sinks target cell pad_delay trim_cells prefix segment_start segment_limit
        {segment_end ""} {window ""} {margin 0}} {
    if {$window ne "" && [inside_window $name $sinks $target $window $margin]} {
        return 0
    }
    if {$::clock_retrim_dry} {
        return 0
    }
    set block [ord::get_db_block]
    set db [$block getDataBase]
    set units [$db getDbuPerMicron]
    set gate [$gate_pin getInst]
    if {$segment_end eq ""} {
        set segment_end $gate_pin
    }
    set segment [expr {[pin_arrival $segment_end] - [pin_arrival $segment_start]}]
    set before [mid_arrival $sinks]
    set added 0
    set last ""
    while {[mid_arrival $sinks] < $target - $pad_delay / 2.0 && $added < 4} {
        set prior [mid_arrival $sinks]
        set from_net [$gate_pin getNet]
        set reading [wire_reading $gate_pin]
        set pad [odb::dbInst_create $block [$db findMaster $cell] [free_name ${prefix}_eco_$added]]
        set pad_net [odb::dbNet_create $block [free_name ${prefix}_eco_net_$added]]
        $pad_net setSigType CLOCK
        $gate_pin disconnect
        $gate_pin connect $pad_net
        [$pad findITerm A] connect $from_net
        [$pad findITerm Y] connect $pad_net
        lassign [location_of $gate] x y
        place_cell_near $pad [expr {double($x) / $units - 1.0}] [expr {double($y) / $units}]
        assign_wire_reading $reading [$pad findITerm A]
        if {[pin_arrival $segment_end] - [pin_arrival $segment_start] > $segment_limit} {
            # the segment would pass its limit: the pad takes the trim cell that lands nearest the target
            # within it, or comes out again
            set fits ""
            set fit_error ""
            foreach trim $trim_cells {
                replace_cell [get_cells [$pad getName]] $trim
                set error [expr {abs([mid_arrival $sinks] - $target)}]
                if {[pin_arrival $segment_end] - [pin_arrival $segment_start] <= $segment_limit
                        && ($fit_error eq "" || $error < $fit_error)} {
                    set fits $trim
                    set fit_error $error
                }
            }
            if {$fits ne "" && $fit_error < abs($prior - $target)} {
                replace_cell [get_cells [$pad getName]] $fits
                set last $pad
                incr added
                break
            }
            $gate_pin disconnect
            [$pad findITerm A] disconnect
            [$pad findITerm Y] disconnect
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            $gate_pin connect $from_net
            assign_wire_reading $reading $gate_pin
            break
        }
        set last $pad
        incr added
    }
    if {$last eq ""} {
        set driver ""
        foreach iterm [[$gate_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match ${prefix}* [$driver getName]]} {
            set last $driver
        }
    }
    incr ::clock_retrim_changes $added
    if {$last ne ""} {
        set best [[$last getMaster] getName]
        set start $best
        set best_error [expr {abs([mid_arrival $sinks] - $target)}]
        foreach trim $trim_cells {
            replace_cell [get_cells [$last getName]] $trim
            set error [expr {abs([mid_arrival $sinks] - $target)}]
            if {$error < $best_error && [pin_arrival $segment_end] - [pin_arrival $segment_start] <= $segment_limit} {
                set best $trim
                set best_error $error
            }
        }
        replace_cell [get_cells [$last getName]] $best
        if {$best ne $start} {
            incr ::clock_retrim_changes
        }
    }
    lassign [arrival_spread $sinks] earliest latest
    puts [format "clock tree: region %s at %.1f ps, %d pads added ahead of its gate, now %.1f ps (%.1f to %.1f) against %.1f; segment to the gate %.1f ps, now %.1f (limit %.1f)" \
        $name $before $added [mid_arrival $sinks] $earliest $latest $target $segment \
        [expr {[pin_arrival $segment_end] - [pin_arrival $segment_start]}] $segment_limit]
    return $added
}

# A finer step than a pad: a trunk buffer takes the size among cells that puts the middle of the sinks'
# arrivals nearest the target, with the segment from segment_start to segment_end held within
# segment_limit. Returns the cell chosen.
proc retrim_buffer_size {name inst sinks target cells segment_start segment_end segment_limit} {
    set before [mid_arrival $sinks]
    set best [[$inst getMaster] getName]
    set cells_before [list $best]
    set best_error [expr {abs($before - $target)}]
    foreach cell $cells {
        replace_cell [get_cells [$inst getName]] $cell
        set error [expr {abs([mid_arrival $sinks] - $target)}]
        if {$error < $best_error && [pin_arrival $segment_end] - [pin_arrival $segment_start] <= $segment_limit} {
            set best $cell
            set best_error $error
        }
    }
    replace_cell [get_cells [$inst getName]] $best
    if {$best ne [lindex $cells_before 0]} {
        incr ::clock_retrim_changes
    }
    puts [format "clock tree: region %s at %.1f ps, %s takes %s, now %.1f ps against %.1f; segment %.1f ps (limit %.1f)" \
        $name $before [$inst getName] $best [mid_arrival $sinks] $target \
        [expr {[pin_arrival $segment_end] - [pin_arrival $segment_start]}] $segment_limit]
    return $best
}

# Register-file clock pins brought to their target on the routed database's extraction (the top's ECO
# rounds). The clock stage taps each pin's buffer onto the tree net that lands nearest on the placement
# estimate, and staging 2's pins came out on two branches about 50 ps apart from that stage on (u_ram0 wclk
# at 340.4 ps, the other seven at 389.7 to 397.6 ps against 365 +/- 25, release 1.5). Here each pin outside
# the target plus or minus the window, less the margin, has its buffer's input moved onto the net of its own
# region's tree (below the same gate, within reach of the pin) that lands it nearest, the buffer keeping its
# delay as read, and the buffer then takes the size of the trim cells that lands nearest. The moved input
# has no extracted wire until the round routes it. Returns the number of buffers changed.
proc retrim_register_files {target window margin reach trim_cells prefix} {
    set block [ord::get_db_block]
    set units [[$block getDataBase] getDbuPerMicron]
    set changed 0
    foreach buffer [$block getInsts] {
        if {![string match ${prefix}_* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
        set loads [net_loads [[$buffer findITerm Y] getNet]]
        if {[llength $loads] != 1} {
            error "clock tree: register-file buffer [$buffer getName] drives [llength $loads] pins"
        }
        set pin [lindex $loads 0]
        if {[inside_window [pin_name $pin] [list $pin] $target $window $margin] || $::clock_retrim_dry} continue
        # the region's net: up the buffers from the buffer's input to the net that a clock gate drives
        set region_net [[$buffer findITerm A] getNet]
        while {1} {
            set driver [net_driver $region_net]
            if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} break
            set region_net [[$driver findITerm A] getNet]
        }
        set box [$pin getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set delay [expr {[pin_arrival $pin] - [pin_arrival [$buffer findITerm A]]}]
        set before [pin_arrival $pin]
        # As at the clock stage, a net that no other register-file buffer taps is taken where one lands within
        # 10 ps of the best, since several buffers on one tree net slow every flip-flop below it.
        set tapped {}
        foreach other [$block getInsts] {
            if {$other ne $buffer && [string match ${prefix}_* [$other getName]]} {
                lappend tapped [[[$other findITerm A] getNet] getName]
            }
        }
        # Only nets that drive buffers alone are taken: a leaf net's far end came 22 ps after its driver with a
        # 75 ps edge, and two buffers moved onto one read 370 ps and routed at 405 ps (scratch round on
        # release 1.5's database). A net is in reach where one of its buffer inputs, register-file buffers'
        # included, stands within reach of the pin: staging 2's root net passed 25 um from u_ram3, at two
        # other register files' buffers, while its tree buffers stood 59 um away or more, and u_ram3's pins
        # stayed on a net 22 ps behind its driver at 402 ps (scratch second round of 24c6342). The moved
        # input is read with the wire delay and slew of that nearest buffer input.
        set nearest {}
        foreach candidate [tree_buffers_below $region_net] {
            if {$candidate eq $buffer} continue
            set candidate_net [[$candidate findITerm A] getNet]
            set candidate_box [$candidate getBBox]
            set distance [expr {double(abs([$candidate_box xMin] - $px) + abs([$candidate_box yMin] - $py)) / $units}]
            if {$distance > $reach} continue
            set name [$candidate_net getName]
            if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 1]} {
                dict set nearest $name [list $candidate $distance]
            }
        }
        set best ""
        set best_error [expr {abs($before - $target)}]
        set best_free ""
        dict for {name entry} $nearest {
            set candidate [lindex $entry 0]
            set candidate_net [[$candidate findITerm A] getNet]
            set leaf 0
            foreach load [net_loads $candidate_net] {
                if {[regexp {^(SDFH|DFF)} [[[$load getInst] getMaster] getName]]} {
                    set leaf 1
                }
            }
            if {$leaf} continue
            set error [expr {abs([pin_arrival [$candidate findITerm A]] + $delay - $target)}]
            if {$error < $best_error} {
                set best $candidate
                set best_error $error
            }
            if {[lsearch -exact $tapped $name] < 0 && ($best_free eq "" || $error < $best_free_error)} {
                set best_free $candidate
                set best_free_error $error
            }
        }
        if {$best_free ne "" && $best_free_error <= $best_error + 10} {
            set best $best_free
        }
        set input [$buffer findITerm A]
        set best_net [$input getNet]
        if {$best ne "" && [[$best findITerm A] getNet] ne $best_net} {
            set best_net [[$best findITerm A] getNet]
            set proxy [wire_reading [$best findITerm A]]
            $input disconnect
            $input connect $best_net
            assign_wire_reading $proxy $input
            incr ::clock_retrim_changes
        }
        set start [[$buffer getMaster] getName]
        set best $start
        set best_error [expr {abs([pin_arrival $pin] - $target)}]
        foreach trim $trim_cells {
            replace_cell [get_cells [$buffer getName]] $trim
            set error [expr {abs([pin_arrival $pin] - $target)}]
            if {$error < $best_error} {
                set best $trim
                set best_error $error
            }
        }
        replace_cell [get_cells [$buffer getName]] $best
        if {$best ne $start} {
            incr ::clock_retrim_changes
        }
        puts [format "clock tree: register file %s at %.1f ps, %s taps %s and takes %s, now %.1f ps against %.1f" \
            [pin_name $pin] $before [$buffer getName] [$best_net getName] $best [pin_arrival $pin] $target]
        incr changed
    }
    return $changed
}
