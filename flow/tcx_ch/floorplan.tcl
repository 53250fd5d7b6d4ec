set units [[ord::get_db] getDbuPerMicron]
set row_height 0.27
set site_width 0.054
set ram [[ord::get_db] findMaster fakeregfile_128x64]
set ram_width [expr {double([$ram getWidth]) / $units}]
set ram_height [expr {double([$ram getHeight]) / $units}]

# outline
# The band is one macro tall with its halos and a routing margin above and below, through which the
# datapath passes the dictionary on M2 and M4. The width takes the rest of the area at the starting utilization.
set rows [expr {int(ceil(($ram_height + 2 * $macro_halo + 2 * $macro_routing_margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set needed [expr {([dict get $synthesized cell_area] + [dict get $synthesized macro_area]) / $utilization}]
set core_width [expr {ceil($needed / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# dictionary macros
# bank 0 faces west toward its compare logic, bank 1 is mirrored to face east toward its own;
# each second macro of a bank faces a logic channel, and the two banks stand back to back
set macros {}
foreach bank {0 1} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match [dict get $bank_macros $bank] [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 2} {
        error "bank $bank: expected 2 macros, found [llength $found]"
    }
    dict set macros $bank [lsort $found]
}

set gap [expr {2 * $macro_halo + $macro_channel}]
set group_width [expr {4 * $ram_width + 2 * $gap + 2 * $macro_halo}]
set x [expr {$die_margin + $dictionary_center * $core_width - $group_width / 2}]
set y [expr {$die_margin + ($core_height - $ram_height) / 2}]
foreach name [dict get $macros 0] {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set x [expr {$x + $ram_width + $gap}]
}
set x [expr {$x - $gap + 2 * $macro_halo}]
foreach name [dict get $macros 1] {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    set x [expr {$x + $ram_width + $gap}]
}

# macro halos
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {int(round($macro_halo * $units))}]
        set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        $inst setPlacementStatus FIRM
    }
}

# clock entry
# core_clk enters half way up the east edge, where the top's trunk taps the band, and the gate sits beside it
set clock_y [expr {$die_margin + $core_height / 2}]
place_pin -pin_name core_clk -layer [lindex $pin_layers 0] -location [list [expr {$die_width - 0.1}] $clock_y] \
    -pin_size {0.2 0.024} -force_to_die_boundary
set gate_x [expr {$die_margin + $core_width - $gate_offset}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        place_cell_near $inst $gate_x $clock_y
    }
}

# ungated registers
# Every register clocked straight from the core_clk port (the gate enable, the capture enable, the flush
# request, the resync acknowledgement and the two core-side synchronizers) is placed in a column beside the
# gate and fixed with it after the taps. Left to the placer, they follow the logic that they feed to the
# west and stretch the active and resync_ack outputs and the gate enable.
set ungated {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        lappend ungated [$inst getName]
    }
}
set register_x [expr {$gate_x - 2 * $gate_offset}]
set row [expr {int(($clock_y - $die_margin) / $row_height) - [llength $ungated] / 2}]
foreach name [lsort $ungated] {
    place_cell_near [$block findInst $name] $register_x [expr {$die_margin + $row * $row_height}]
    incr row
}
puts "ungated registers: [llength $ungated] beside the gate"

# pins
# rx pins face the die's west pins, partition outputs face the staging to the east, scan goes south
place_level_pins
