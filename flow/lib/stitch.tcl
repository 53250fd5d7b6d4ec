# scan chains by location
# Each clock's scan pins sit on the edge that the level's setup names for it (scan_sides), and both ends of
# each of its chains lie at that edge, where its scan pins are then placed.
# - left or right: the clock's scan flops are cut into as many horizontal bands as it has chains, with equal
#   counts, north first, and a chain runs away from the edge through the north half of its band and back
#   through the south half. A partition's chains end so beside the logic of the level above that reaches
#   them, instead of behind the partition.
# - bottom: the flops are cut into vertical strips, and a chain runs north through the west half of its
#   strip and back south through the east half.
# SDFH has only QN, so every flop of a chain inverts the bit that it passes on.

proc trace_clock_sinks {block port} {
    set sinks {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $inst
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $sinks
}

# the net on the logic side of a port, past any port buffer
proc inner_net {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set other [expr {[[$iterm getMTerm] getName] eq "A" ? "Y" : "A"}]
            return [[$inst findITerm $other] getNet]
        }
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts band direction} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$direction * ($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    # lsort is stable, so the key sort goes first and the band sort second
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# up the west half of a strip, down the east half
proc u_order {strip band} {
    set by_x [lsort -integer -index 0 [lmap inst $strip {list [lindex [location $inst] 0] $inst}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
    return [concat [serpentine $west $band 1] [serpentine $east $band -1]]
}

# columns of the given width in x, taken in the given x direction, each walked in the other y direction from
# the one before
proc snake {insts band direction} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set column [expr {$direction * ($x / $band)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    # lsort is stable, so the key sort goes first and the column sort second
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# away from the pin edge through the north half of a band, back through the south half
proc h_order {band_insts width side} {
    set by_y [lsort -integer -decreasing -index 0 [lmap inst $band_insts {list [lindex [location $inst] 1] $inst}]]
    set half [expr {[llength $by_y] / 2}]
    set north [lmap item [lrange $by_y 0 [expr {$half - 1}]] {lindex $item 1}]
    set south [lmap item [lrange $by_y $half end] {lindex $item 1}]
    set away [expr {$side eq "left" ? 1 : -1}]
    return [concat [snake $north $width $away] [snake $south $width [expr {-$away}]]]
}

# pins on the west (left) or east (right) edge near given y positions, in um, each on a free track of the
# horizontal pin layer at least two tracks from every other pin on that edge
proc place_side_pins {side requests} {
    set block [ord::get_db_block]
    set units [[$block getDataBase] getDbuPerMicron]
    set die [$block getDieArea]
    set layer_name [lindex $::pin_layers 0]
    set layer [[[$block getDataBase] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "side pins: no track grid on $layer_name"
    }
    set tracks [lsort -integer [$grid getGridY]]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set spacing [expr {2 * $pitch}]
    set edge_x [expr {$side eq "left" ? [$die xMin] : [$die xMax]}]
    set moving [lmap request $requests {lindex $request 0}]
    set taken {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $moving} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {([$box xMin] == $edge_x || [$box xMax] == $edge_x) && [$bpin getPlacementStatus] ne "NONE"} {
                lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set low [expr {[$die yMin] + $units}]
    set high [expr {[$die yMax] - $units}]
    set usable [lmap track $tracks {expr {$track >= $low && $track <= $high ? $track : [continue]}}]
    foreach request [lsort -real -index 1 $requests] {
        lassign $request name wanted
        set wanted [expr {int(round($wanted * $units))}]
        set best ""
        foreach track $usable {
            set clear 1
            foreach other $taken {
                if {abs($track - $other) < $spacing} {
                    set clear 0
                    break
                }
            }
            if {$clear && ($best eq "" || abs($track - $wanted) < abs($best - $wanted))} {
                set best $track
            }
        }
        if {$best eq ""} {
            error "side pins: no free $layer_name track on the $side edge for $name"
        }
        set x [expr {$side eq "left" ? double([$die xMin]) / $units + 0.1 : double([$die xMax]) / $units - 0.1}]
        place_pin -pin_name $name -layer $layer_name -location [list $x [expr {double($best) / $units}]] \
            -pin_size {0.2 0.024} -force_to_die_boundary
        lappend taken $best
    }
}

# a port buffer beside the scan pin where stitching met none
# an output buffer takes its input from the given net, else from the port's present driver
proc add_port_buffer {block port {source ""}} {
    set db [$block getDataBase]
    set units [$db getDbuPerMicron]
    set net [$port getNet]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_port_buffer_*]]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_port_buffer_$index]
    set box [[lindex [$port getBPins] 0] getBBox]
    place_cell_near $buffer [expr {double([$box xMin]) / $units}] [expr {double([$box yMax]) / $units + 1.0}]
    if {[$port getIoType] eq "INPUT"} {
        set inner [odb::dbNet_create $block scan_port_net_$index]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } elseif {$source ne ""} {
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
    } else {
        set inner [odb::dbNet_create $block scan_port_net_$index]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $inner
            }
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    puts "scan: port buffer added at [$port getName]"
    return $buffer
}

# the port buffer of a scan pin moves beside the pin, just inside the core
proc move_port_buffer {block port} {
    set units [[$block getDataBase] getDbuPerMicron]
    set die [$block getDieArea]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
    set x [expr {min(max($x, double([$die xMin]) / $units + 1.5), double([$die xMax]) / $units - 2.0)}]
    set y [expr {min(max($y, double([$die yMin]) / $units + 1.5), double([$die yMax]) / $units - 2.0)}]
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            place_cell_near $inst $x $y
        }
    }
}

set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]
set band [expr {int(round($scan_band * $units))}]
set chain_report [open $build_dir/reports/scan_chains.txt w]
set longest 0
set side_pins {}

foreach {clock bits} $scan_chains {
    set flops [trace_clock_sinks $block $clock]
    set count [llength $flops]
    set chains [llength $bits]

    set side [dict get $scan_sides $clock]
    set axis [expr {$side eq "bottom" ? 0 : 1}]
    set by_axis {}
    foreach inst $flops {
        lappend by_axis [list [lindex [location $inst] $axis] $inst]
    }
    if {$side eq "bottom"} {
        # strips west to east, and the chains' input bits by the x of their pins
        set by_axis [lsort -integer -index 0 $by_axis]
        set pins_by_x {}
        foreach bit $bits {
            set pin [lindex [[$block findBTerm "scan_in\[$bit\]"] getBPins] 0]
            lappend pins_by_x [list [[$pin getBBox] xMin] $bit]
        }
        set chain_bits [lmap item [lsort -integer -index 0 $pins_by_x] {lindex $item 1}]
    } else {
        # bands north to south, and the chains' input bits in the setup's order
        set by_axis [lsort -integer -decreasing -index 0 $by_axis]
        set chain_bits $bits
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members {}
        foreach item [lrange $by_axis $first $last] {
            lappend members [lindex $item 1]
        }
        if {$side eq "bottom"} {
            set order [u_order $members $band]
        } else {
            set order [h_order $members $band $side]
        }

        # a chain never ends on a synchronizer's first stage
        set end [expr {[llength $order] - 1}]
        for {set index $end} {$index >= 0} {incr index -1} {
            if {![string match *sync_stage1* [[lindex $order $index] getName]]} break
        }
        if {$index < 0} {
            error "scan: chain of $clock holds only synchronizer first stages"
        }
        if {$index != $end} {
            set keep [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend order $keep
        }

        # chain wiring
        set bit [lindex $chain_bits $chain]
        set input_port [$block findBTerm "scan_in\[$bit\]"]
        if {[inner_net $block "scan_in\[$bit\]"] eq [$input_port getNet]} {
            add_port_buffer $block $input_port
        }
        set previous [inner_net $block "scan_in\[$bit\]"]
        foreach inst $order {
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # the port buffer moves from the tie net to the last flop
        set last_flop [lindex $order end]
        set chain_end [[$last_flop findITerm QN] getNet]
        set port [$block findBTerm "scan_out\[$bit\]"]
        set port_net [$port getNet]
        set moved 0
        foreach iterm [$port_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set tie_net [[$inst findITerm A] getNet]
                [$inst findITerm A] disconnect
                [$inst findITerm A] connect $chain_end
                set moved 1
            }
        }
        # a port on a shared constant net leaves it for a net of its own, since other constant ports stay there
        if {!$moved} {
            set tie_net $port_net
            $port disconnect
            $port connect [odb::dbNet_create $block "scan_out_net_$bit"]
            add_port_buffer $block $port $chain_end
        }

        # scan pins on the clock's edge, level with the chain's two ends
        set along [expr {$side eq "bottom" ? 0 : 1}]
        dict lappend side_pins $side [list "scan_in\[$bit\]" [expr {double([lindex [location [lindex $order 0]] $along]) / $units}]]
        dict lappend side_pins $side [list "scan_out\[$bit\]" [expr {double([lindex [location $last_flop] $along]) / $units}]]

        # a tie left without loads goes
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }

        set length [llength $order]
        set longest [expr {max($longest, $length)}]
        puts $chain_report "chain $bit $clock $length"
        foreach inst $order {
            puts $chain_report "  [$inst getName]"
        }
        puts "scan: chain $bit on $clock, $length flops, ends on [$last_flop getName]"
    }
}
close $chain_report

dict for {side requests} $side_pins {
    if {$side eq "bottom"} {
        place_south_pins $requests
    } else {
        place_side_pins $side $requests
    }
    foreach request $requests {
        move_port_buffer $block [$block findBTerm [lindex $request 0]]
    }
}

# A net that keeps a port's name after its port moved to a chain's end would be joined to the port by the
# netlist writer, which shorts the old tie to the chain. Such a net takes another name.
foreach bterm [$block getBTerms] {
    set named [$block findNet [$bterm getName]]
    if {$named ne "NULL" && $named ne [$bterm getNet]} {
        $named rename "[$bterm getName]_detached"
    }
}

# every scan flop is on a chain
set stitched 0
foreach {clock bits} $scan_chains {
    incr stitched [llength [trace_clock_sinks $block $clock]]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    error "scan: $scan_flops scan flops, but only $stitched on the chains' clocks"
}
if {$longest > $scan_chain_limit} {
    error "scan: longest chain $longest flops, over the limit of $scan_chain_limit"
}
puts "scan: $scan_flops flops on [expr {[llength [join [dict values $scan_chains]]]}] chains, longest $longest"
