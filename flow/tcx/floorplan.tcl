set db [ord::get_db]
set units [$db getDbuPerMicron]
set row_height 0.27
set site_width 0.054
set partition [$db findMaster tcx_ch]
set partition_width [expr {double([$partition getWidth]) / $units}]
set partition_height [expr {double([$partition getHeight]) / $units}]
set ram [$db findMaster fakeregfile_128x64]
set ram_width [expr {double([$ram getWidth]) / $units}]
set ram_height [expr {double([$ram getHeight]) / $units}]

# outline
# twice as wide as tall, with the core holding cells, macros and partitions at the starting utilization
set needed [expr {([dict get $synthesized cell_area] + [dict get $synthesized macro_area]) / $utilization}]
set margin $die_margin
set height [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $needed))) / 4}]
set column [expr {4 * $partition_height + 3 * $partition_channel}]
if {$height - 2 * $margin < $column + 2 * $macro_halo} {
    puts "outline: raised to fit the partition column of $column um"
    set height [expr {$column + 2 * $macro_halo + 2 * $margin}]
}
set core_height [expr {ceil(($height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# partitions
# a column on the west edge, ch0 north, with a strip for the rx port buffers between die and partitions.
# Sign-off's IR solver feeds each partition's current into the middle of each of its M6 supply rails, so
# the drop it reads there grows with the M6 run from that point to the nearest M7 strap of the same net.
# With the partitions' middle 0.9 um from a VDD strap and 0.14 um from a VSS strap, it read 1.82% on VDD
# and 0.4% on VSS at that point (run top-final-4). The strip is widened until the partitions' middle lies
# halfway between a VSS strap and the VDD strap east of it (grid stage: VSS first, 0.768 um apart).
set strap_middle [expr {$margin + $top_strap_offset + $top_strap_pair / 2}]
set partition_x [expr {$margin + $buffer_strip}]
set partition_x [expr {$partition_x + fmod($strap_middle - $partition_x - $partition_width / 2 + 100 * $top_strap_pitch, $top_strap_pitch)}]
set column_top [expr {$margin + ($core_height + $column) / 2}]
foreach channel {0 1 2 3} {
    set y [expr {$column_top - ($channel + 1) * $partition_height - $channel * $partition_channel}]
    place_macro -macro_name u_ch$channel -location [list $partition_x $y] -orientation R0
}

# staging macros
# Each channel's four macros sit in a row in its band east of the spine, pins facing west. A register file
# draws its supply through the M5 straps that cross its M4 pins, and at a pitch of 19.16 um every other
# macro was crossed by one VDD strap where its neighbours had two; the first of them dropped 2.04% in
# sign-off. Each macro therefore sits centred on a pair of straps, at a pitch of whole M7 strap pitches,
# so that every macro meets its straps alike. The grid lays its first M5 strap 0.432 um inside the core.
set strap_base [expr {$margin + 0.432}]
set strap_pair [expr {$strap_pitch + 0.12}]
if {$ram_width < $strap_pair + 0.4} {
    error "staging: a register file of $ram_width um cannot hold two straps $strap_pitch um apart"
}
set gap [expr {2 * $macro_halo + $macro_channel}]
set ram_pitch [expr {ceil(($ram_width + $gap) / $top_strap_pitch) * $top_strap_pitch}]
proc on_strap_pair {x} {
    upvar strap_base base strap_pitch pitch ram_width width strap_pair pair
    set inset [expr {($width - $pair) / 2.0}]
    set k [expr {ceil(($x + $inset - $base) / $pitch - 1e-6)}]
    return [expr {round(($base + $k * $pitch - $inset) / 0.054) * 0.054}]
}
foreach channel {0 1 2 3} {
    set band [[$block findInst u_ch$channel] getBBox]
    set x [on_strap_pair [expr {double([$band xMax]) / $units + $spine_width}]]
    set y [expr {(double([$band yMin]) / $units) + ($partition_height - $ram_height) / 2}]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match "*staging$channel.u_ram*" [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != 4} {
        error "staging $channel: expected 4 macros, found [llength $names]"
    }
    foreach name [lsort $names] {
        place_macro -macro_name $name -location [list $x $y] -orientation R0
        set x [expr {$x + $ram_pitch}]
    }
}

# macro halos
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {int(round($macro_halo * $units))}]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        $inst setPlacementStatus FIRM
    }
}

# rx pins
# each die pin sits level with the partition pin it feeds, so the capture streams run straight across the strip
foreach channel {0 1 2 3} {
    set inst [$block findInst u_ch$channel]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^rx_(clk|rst_n|data|flags|valid)(\[[0-9]+\])?$} $pin -> kind bit]} {
            continue
        }
        set port [expr {$kind eq "clk" ? "rx_clk$channel" : "rx${channel}_$kind$bit"}]
        set box [$iterm getBBox]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
        place_pin -pin_name $port -layer [lindex $pin_layers 0] -location [list 0.1 $y] -pin_size {0.2 0.024} -force_to_die_boundary
    }
}

# clock trunk
# core_clk enters from the north over the spine, each staging gate sits on the spine in its band, and the
# output gate at the west side of the output region
set spine_x [expr {$partition_x + $partition_width + $spine_width / 2}]
place_pin -pin_name core_clk -layer [lindex $pin_layers 1] -location [list $spine_x [expr {$die_height - 0.1}]] \
    -pin_size {0.024 0.2} -force_to_die_boundary
set output_x 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set output_x [expr {max($output_x, double([[$inst getBBox] xMax]) / $units + 2 * $macro_halo)}]
    }
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {staging([0-3])} [$inst getName] -> channel]} {
        set band [[$block findInst u_ch$channel] getBBox]
        place_cell_near $inst $spine_x [expr {double([$band yMin] + [$band yMax]) / 2 / $units}]
    } elseif {[string match *output* [$inst getName]]} {
        place_cell_near $inst $output_x [expr {$margin + $core_height / 2}]
    }
}

# record pins
# rec_data runs down the east edge, clear of the corners, with the bits of both slots that the arbiter builds from the same
# staging bits side by side, so that the output registers and the arbiter spread over the die's height
set record_pins {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend record_pins "rec_data\[$bit\]" "rec_data\[[expr {$bit + 256}]\]"
    if {$bit == 127} {
        lappend record_pins rec_valid rec_ready
    }
}
set pitch [expr {($core_height - 20.0) / [llength $record_pins]}]
set y [expr {$margin + $core_height - 10.0 - $pitch / 2}]
foreach pin $record_pins {
    place_pin -pin_name $pin -layer [lindex $pin_layers 0] -location [list [expr {$die_width - 0.1}] $y] \
        -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# partition scan pins
# A scan pin that only passes a partition's chain through sits level with that partition pin on the west
# edge when the partition has it on its west edge (the rx chains, beside the rx pins), and otherwise on the
# south edge below it (the core chains, which end at the partition's east edge facing the spine).
set requests {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] ne $partition} continue
        set box [$iterm getBBox]
        if {[$box xMin] <= [[$inst getBBox] xMin]} {
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
            place_pin -pin_name [$bterm getName] -layer [lindex $pin_layers 0] -location [list 0.1 $y] \
                -pin_size {0.2 0.024} -force_to_die_boundary
        } else {
            lappend requests [list [$bterm getName] [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]]
        }
    }
}
place_south_pins $requests

place_level_pins
