set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc pass {message} {
    puts "ok: $message"
}

# targets of the specification
set target_utilization 0.53
set utilization_tolerance 0.005
set channel_limit 12.0
set chain_limit 800
set top_layers {tcx_ch M6 tcx M7}

if {[catch {
    set level $::env(LEVEL)
    set database $::env(DB)
    set platform_dir $::env(PLATFORM_DIR)
    set hard_blocks {}
    source flow/$level/setup.tcl
    if {[info exists ::env(OVERRIDE)] && $::env(OVERRIDE) ne ""} {
        source $::env(OVERRIDE)
    }
    read_db $database
} message]} {
    puts "CHECK FLOORPLAN FAIL: cannot start: $message"
    exit 1
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / $::units}]
}

if {[catch {

# starting utilization
# cells and macros of the synthesized netlist over the core, as recorded at floorplan
if {abs($utilization - $target_utilization) > 1e-9} {
    fail "flow setting utilization is $utilization, the target is $target_utilization"
}
set cell_area [odb::dbDoubleProperty_find $block synthesized_cell_area]
set macro_area [odb::dbDoubleProperty_find $block synthesized_macro_area]
if {$cell_area eq "NULL" || $macro_area eq "NULL"} {
    fail "the database records no synthesized area"
} else {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set start [expr {([$cell_area getValue] + [$macro_area getValue]) / $core_area}]
    if {abs($start - $target_utilization) > $utilization_tolerance} {
        fail [format "starting utilization %.2f%% is not within %.1f points of %.0f%%" [expr {100 * $start}] [expr {100 * $utilization_tolerance}] [expr {100 * $target_utilization}]]
    } else {
        pass [format "starting utilization %.2f%%" [expr {100 * $start}]]
    }
}

# routing layers
set allowed [dict get $top_layers $level]
if {$max_layer ne $allowed || $supply_pin_layer ne $allowed} {
    fail "flow routes to $max_layer with supply pins on $supply_pin_layer, the level allows $allowed"
}
set tech [$block getTech]
set limit [[$tech findLayer $allowed] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                incr high
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                incr high
            }
        }
    }
}
if {$high} {
    fail "$high supply wires or pins lie above $allowed"
} else {
    pass "no supply wire or pin above $allowed"
}
set supply_pins 0
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr supply_pins
                if {[[$box getTechLayer] getName] ne $allowed} {
                    fail "$net pin on [[$box getTechLayer] getName], expected $allowed"
                }
            }
        }
    }
}
if {!$supply_pins} {
    fail "no supply pins"
}

# only the top's M7 straps and their vias to the partitions' M6 pins may cross a partition
set crossing {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    set part [$inst getBBox]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                    set allowed_here M6
                } else {
                    set layer [[$box getTechLayer] getName]
                    set allowed_here M7
                }
                if {$layer ne $allowed_here && [$box xMin] < [$part xMax] && [$part xMin] < [$box xMax] && [$box yMin] < [$part yMax] && [$part yMin] < [$box yMax]} {
                    dict incr crossing $layer
                }
            }
        }
    }
}
if {[dict size $crossing]} {
    fail "top supply crosses a partition below M7: $crossing"
} elseif {[llength $hard_blocks]} {
    pass "top supply crosses the partitions on M7 only"
}

# sign-off's IR solver feeds each partition's current into the middle of each of its M6 rails, so that
# middle must lie halfway between a VSS and a VDD M7 strap (within 0.1 um), not beside one net's strap
set strap_tolerance 0.1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    set part [$inst getBBox]
    set middle [expr {([$part xMin] + [$part xMax]) / 2.0 / $units}]
    set nearest {}
    foreach name {VDD VSS} {
        set best ""
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                if {[$box yMax] < [$part yMin] || [$box yMin] > [$part yMax]} continue
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $units - $middle)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                }
            }
        }
        dict set nearest $name $best
    }
    if {[dict get $nearest VDD] eq "" || [dict get $nearest VSS] eq ""} {
        fail "[$inst getName]: no M7 strap of both supplies crosses it"
    } elseif {abs([dict get $nearest VDD] - [dict get $nearest VSS]) > 2 * $strap_tolerance} {
        fail [format "[$inst getName]: middle %.3f um from the nearest VDD M7 strap and %.3f um from the nearest VSS one" \
            [dict get $nearest VDD] [dict get $nearest VSS]]
    } else {
        pass [format "[$inst getName]: middle %.3f um from VDD and %.3f um from VSS M7 straps" [dict get $nearest VDD] [dict get $nearest VSS]]
    }
}

# macros and their halos
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {int(round($macro_halo * $units))}]
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {[$blocked xMin] <= $x1 && [$blocked yMin] <= $y1 && [$blocked xMax] >= $x2 && [$blocked yMax] >= $y2 && ![$blockage isSoft]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "[$inst getName] has no placement blockage over its halo"
    }
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x2 && $x1 < [$other_box xMax] && [$other_box yMin] < $y2 && $y1 < [$other_box yMax]} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders cells inside the halo of [$inst getName]"
    }
}
pass "[llength $macros] macros checked for halos"

# macro orientation
# facing is read from the pins: a west-facing macro has its signal pins on its west edge
proc facing {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    return [expr {$west > $east ? "west" : "east"}]
}
proc expect_macros {pattern count orient side} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || ![string match $pattern [$inst getName]]} continue
        incr found
        if {[$inst getOrient] ne $orient || [facing $inst] ne $side} {
            fail "[$inst getName] is [$inst getOrient] facing [facing $inst], expected $orient facing $side"
        }
    }
    if {$found != $count} {
        fail "$found macros match $pattern, expected $count"
    } else {
        pass "$count macros $pattern $orient facing $side"
    }
}
if {$level eq "tcx_ch"} {
    expect_macros [dict get $bank_macros 0] 2 R0 west
    expect_macros [dict get $bank_macros 1] 2 MY east
} else {
    foreach channel {0 1 2 3} {
        expect_macros "*staging$channel.u_ram*" 4 R0 west
    }
}

# pin sides
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
# the last pattern that matches a pin gives its edge
if {$level eq "tcx_ch"} {
    set sides {
        {^rx_} west
        {^(out_|cfg_|evt_|resync|active$|core_clk$|core_rst$)} east
        {^(scan_|test_mode$)} south
        {^scan_(in|out)\[[0-3]\]$} west
        {^scan_(in|out)\[([4-9]|1[01])\]$} east
    }
} else {
    set sides {
        {^(rx_clk|rx[0-3]_)} west
        {^rec_} east
        {^(s_axi_|ts_|core_clk$|axi_clk$|core_rst_n$|axi_rst_n$)} north
        {^(scan_|test_mode$)} south
        {^scan_(in|out)\[(0|1|2|3|12|13|14|15|24|25|26|27|36|37|38|39)\]$} west
    }
}
set misplaced 0
set unassigned 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set expected $side
        }
    }
    if {$expected eq ""} {
        incr unassigned
        fail "pin $name has no side in the plan"
        continue
    }
    if {[edge_of $bterm] ne $expected} {
        incr misplaced
        if {$misplaced <= 10} {
            fail "pin $name is on the [edge_of $bterm] edge, expected $expected"
        }
    }
}
if {$misplaced == 0 && $unassigned == 0} {
    pass "[llength [$block getBTerms]] pins on their edges"
} elseif {$misplaced > 10} {
    fail "$misplaced pins in all off their edges"
}

# outline and partition channels
if {$level eq "tcx"} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    if {abs($ratio - 2.0) > 0.002} {
        fail [format "outline is %.3f to 1, expected 2 to 1" $ratio]
    } else {
        pass [format "outline %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
    }
    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "tcx_ch"} {
            lappend partitions [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [$inst getName]]
        }
    }
    set partitions [lsort -integer -decreasing -index 0 $partitions]
    if {[llength $partitions] != 4 || [lindex $partitions 0 2] ne "u_ch0" || [lindex $partitions 3 2] ne "u_ch3"} {
        fail "partitions are not a column with u_ch0 north and u_ch3 south: $partitions"
    }
    for {set index 1} {$index < [llength $partitions]} {incr index} {
        set channel [um [expr {[lindex $partitions [expr {$index - 1}] 0] - [lindex $partitions $index 1]}]]
        if {$channel > $channel_limit || $channel < 0} {
            fail [format "channel above [lindex $partitions $index 2] is %.2f um, limit %.1f" $channel $channel_limit]
        } else {
            pass [format "channel above [lindex $partitions $index 2] %.2f um" $channel]
        }
    }
    if {$partition_channel > $channel_limit} {
        fail "flow setting partition_channel is $partition_channel um, limit $channel_limit"
    }
}

# clock gates
# every gate of the RTL is still an ICG, fixed where the floorplan put it
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
        if {[$inst getPlacementStatus] ne "FIRM"} {
            fail "clock gate [$inst getName] is [$inst getPlacementStatus], not fixed by the floorplan"
        }
    }
}
set planned_gates [expr {$level eq "tcx_ch" ? 1 : 5}]
if {$gates != $planned_gates} {
    fail "$gates clock gates, the plan has $planned_gates"
} else {
    pass "$gates clock gates kept"
}

# scan flops
# every flop but the reset synchronizers' is a scan flop with SE on scan_en, and each clock's planned chains can hold them
# the port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
    global roots
    if {[info exists roots($net)]} {
        return $roots($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                    set root [clock_root [$input getNet]]
                }
            }
        }
    }
    set roots($net) $root
    return $root
}
if {$level eq "tcx_ch"} {
    set chains {rx_clk 4 core_clk 8}
} else {
    set chains {core_clk 7 axi_clk 1}
}
set plain {}
set enable_open 0
array set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [clock_root $net] ne "scan_en"} {
            incr enable_open
        }
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        incr flops($clock)
    } elseif {[regexp {^DFF} $master] && ![string match *DFFASR* $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    fail "[llength $plain] flops are not scan flops, first [lindex $plain 0]"
}
if {$enable_open} {
    fail "$enable_open scan flops have SE off scan_en"
}
foreach clock [array names flops] {
    if {![dict exists $chains $clock]} {
        fail "$flops($clock) scan flops on $clock, which has no chain"
        continue
    }
    set count [dict get $chains $clock]
    set length [expr {int(ceil(double($flops($clock)) / $count))}]
    if {$length > $chain_limit} {
        fail "$clock: $flops($clock) scan flops need chains of $length, limit $chain_limit"
    } else {
        pass "$clock: $flops($clock) scan flops, $length a chain over $count chains"
    }
}

} message]} {
    fail "check stopped: $message"
}

if {[llength $failures]} {
    puts "CHECK FLOORPLAN FAIL: $level, [llength $failures] failures"
    exit 1
}
puts "CHECK FLOORPLAN PASS: $level"
