# clock layers and wire estimate
set clock_min_layer M4
set clock_wire_rc {-layer M5}
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock {*}$clock_wire_rc
estimate_parasitics -placement

# tree settings
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_tree_options {-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -distance_between_buffers 80}
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_step 15
# the last pad of each chain takes the size of these that lands nearest its target (pad_loads)
set clock_pad_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set register_file_lead 25
set register_file_reach 40
set register_file_buffer BUFx8_ASAP7_75t_L
set register_file_buffer_delay 65
set hold_margin 10
# the output region's tree root is split in this many roots
set output_root_count 3

# trunk
set trunk_root_buffer BUFx24_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
# The spine centre's buffer is the one SLVT cell of the trunk. It takes the root's 116 um run with an input
# edge of 58 ps and drives the branch, east and ungated buffers: in LVT it took 41.5 ps of T0's 99.4 ps on
# the flow's extraction of a routed scratch build, and sign-off read T0 2.6 ps above the flow's figure
# (103.0 ps, run top-final-7). Re-timed on the same wires, the SLVT cell gave T0 91.4 ps; larger or smaller
# LVT cells gave 98.8 to 107.1 ps (run record of region R). The partition's tree is SLVT for the same reason.
set trunk_centre_buffer BUFx16f_ASAP7_75t_SL
# The upper branch's buffer is two sizes smaller. The lower partitions' flip-flops read 4.2 ps later than the
# upper ones (377.3 against 373.1 ps at the earliest, flat, sign-off's extraction of top-final-7 with the
# balanced partition), so with both pairs inside 390 +/- 25 the lower pair's latest flip-flops left the
# upper pair's earliest 3.4 ps of room, less than the SLVT centre takes off T0. A BUFx10 there delays the
# upper pair by 3.6 ps (re-timed on top-route-10's wires; T1 upper 51.4 ps against 45 +/- 10).
set trunk_upper_buffer BUFx10_ASAP7_75t_L
set trunk_t0 90
set trunk_t1 45
set trunk_t2 35
set trunk_t3 80

# the top's regions land where the partitions' flip-flops do, a band tap plus the partition's own tree
set insertion_file [open build/tcx_ch/$abstract_dir/tcx_ch.insertion]
set partition_insertion [string trim [read $insertion_file]]
close $insertion_file

set block [ord::get_db_block]
set db [ord::get_db]
set units [$db getDbuPerMicron]

# register files come off the clock before the tree, and join it a buffer ahead of their flip-flops
set register_file_pins [register_file_clock_pins]
set register_file_nets [pin_nets $register_file_pins]
detach_pins $register_file_pins

# region gates take a stronger cell than the wrapper's, since each drives the root of its region's tree
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster $clock_gate_cell]
    }
}

# trunk ends
set port_net [[$block findBTerm core_clk] getNet]
set direct {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend direct $iterm
    }
}
set partition_pins {}
set staging_gates {}
set output_gate ""
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "tcx_ch"} {
        regexp {u_ch([0-3])} [$inst getName] -> channel
        dict set partition_pins $channel $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        if {[regexp {staging([0-3])} [$inst getName] -> channel]} {
            dict set staging_gates $channel $iterm
        } elseif {[string match *output* [$inst getName]]} {
            set output_gate $iterm
        }
    }
}
if {[dict size $partition_pins] != 4 || [dict size $staging_gates] != 4 || $output_gate eq ""} {
    error "clock trunk: expected four partitions, four staging gates and an output gate on core_clk"
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::units}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::units}]]
}

proc trunk_buffer {name cell x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    place_cell_near $inst $x $y
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# trunk geometry
# the spine runs south from the core_clk pin between the partition column and the staging macros
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set spine_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $units}]
set die [$block getDieArea]
set centre_y [expr {double([$die yMin] + [$die yMax]) / 2 / $units}]
set tap_y {}
foreach channel {0 1 2 3} {
    dict set tap_y $channel [lindex [pin_center [dict get $partition_pins $channel]] 1]
}
set upper_y [expr {([dict get $tap_y 0] + [dict get $tap_y 1]) / 2}]
set lower_y [expr {([dict get $tap_y 2] + [dict get $tap_y 3]) / 2}]
lassign [pin_center $output_gate] output_x output_y

# T0: pin to spine centre
set root_net [trunk_buffer trunk_root $trunk_root_buffer $spine_x [expr {double([$port_box yMin]) / $units - 2.0}] $port_net]
set centre_net [trunk_buffer trunk_centre $trunk_centre_buffer $spine_x $centre_y $root_net]
# The root's 116 um run to the spine centre extracted at 1.9 kohm and 17.9 fF, and left the centre buffer an
# input edge of 72 ps (estimate), so T0 came to 105.5 ps against 90 (run top-final-5). A repeater halfway made
# it longer (121 ps at the clock stage). The run takes three times the width on M5 to M7 instead, which cuts
# its resistance, with the wider spacing below, which keeps its neighbours' coupling down. The width is an odd
# multiple of each layer's minimum, since the deck forbids even ones (M4.W.3 to M7.W.3): at twice the width,
# as first built, sign-off's DRC found two M4.W.3 markers on this net (run top-final-7); M4, where the run only
# reaches its buffers' pins, keeps the default width. The spacing is the LEF's for a wire above the minimum
# width on M4 to M7 (its spacing tables step from the minimum to 0.072 um at any wider wire): at twice the
# minimum spacing (0.048 and 0.064 um), as first built at three times the width, the router's own check
# passed and sign-off's routing check found one M5 spacing violation between this net and a repair net
# (run top-final-8).
create_ndr -name trunk_t0_rule -width {M5 0.072 M6 0.096 M7 0.096} -spacing {M5 0.072 M6 0.072 M7 0.072}
assign_ndr -ndr trunk_t0_rule -net [$root_net getName]

# T1: spine centre to the branch points between bands 0 and 1, and 2 and 3
set upper_net [trunk_buffer trunk_branch_upper $trunk_upper_buffer $spine_x $upper_y $centre_net]
set lower_net [trunk_buffer trunk_branch_lower $trunk_buffer $spine_x $lower_y $centre_net]

# T2: branch points to the band taps, each feeding its partition and its staging gate
foreach channel {0 1 2 3} {
    set branch [expr {$channel < 2 ? $upper_net : $lower_net}]
    set tap_net [trunk_buffer trunk_tap$channel $trunk_buffer $spine_x [dict get $tap_y $channel] $branch]
    move_loads [list [dict get $partition_pins $channel] [dict get $staging_gates $channel]] $tap_net
}

# T3: spine centre to the output gate
set east_net [trunk_buffer trunk_east $trunk_buffer [expr {($spine_x + $output_x) / 2}] $centre_y $centre_net]
move_loads [list $output_gate] $east_net

# ungated flip-flops hang on a net of their own from the spine centre
set ungated_net [trunk_buffer trunk_ungated $trunk_buffer $spine_x [expr {$centre_y + 2.0}] $centre_net]
move_loads $direct $ungated_net


if {[llength [$port_net getITerms]] != 1} {
    error "clock trunk: core_clk port net keeps [expr {[llength [$port_net getITerms]] - 1}] loads besides the root buffer"
}
# supplies first, because global_connect leaves dont_touch cells alone
global_connect
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# region trees
# only the listed nets get trees, so the trunk keeps its buffers
set region_nets [list [$ungated_net getName] [[[$block findBTerm axi_clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend region_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $region_nets {*}$clock_tree_options
set_propagated_clock [all_clocks]

# output region: branch buffers back among their loads
# The output region's flip-flops lie in the gaps between the staging macros' rows and east of them. The tree
# builder put branch points of its tree on the macros and moved those buffers off them as far as the spine,
# so branches ran 60 um west and 100 um back east: the region's flip-flops spread from 360 to 462 ps at the
# tree stage and from 310 to 432 ps extracted, and its output registers missed the 50 ps port-register
# spread by 22 ps (run top-final-4). Each buffer of the region's tree, deepest first, is moved to the middle
# of its loads, or onto its nearest load where that middle lies on a macro; legalisation follows.
proc macro_at {x y} {
    foreach box $::macro_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
proc centre_tree_buffers {net} {
    set levels {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set level {}
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                    lappend level $inst
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $level] > 0} {
            lappend levels $level
        }
        set nets $next
    }
    set moved 0
    foreach level [lreverse $levels] {
        foreach inst $level {
            # dummy loads of the tree builder drive nothing
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} continue
            set loads [net_loads $net]
            if {[llength $loads] == 0} continue
            set points [lmap iterm $loads {pin_center $iterm}]
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            if {[macro_at $x $y]} {
                lassign [lindex [lsort -real -index 2 [lmap point $points {
                    list {*}$point [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                }]] 0] x y
            }
            lassign [pin_center [$inst findITerm A]] old_x old_y
            if {hypot($x - $old_x, $y - $old_y) > 10.0} {
                incr moved
            }
            set box [$inst getBBox]
            $inst setLocation [expr {int(round($x * $::units - [$box getDX] / 2.0))}] [expr {int(round($y * $::units - [$box getDY] / 2.0))}]
        }
    }
    return $moved
}
set macro_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_keepouts [list [expr {double([$box xMin]) / $units - $macro_halo}] [expr {double([$box yMin]) / $units - $macro_halo}] \
            [expr {double([$box xMax]) / $units + $macro_halo}] [expr {double([$box yMax]) / $units + $macro_halo}]]
    }
}
set output_clock_net [[[$output_gate getInst] findITerm GCLK] getNet]
puts "clock tree: [centre_tree_buffers $output_clock_net] output region buffers moved over 10 um to the middle of their loads"

# The tree's root net then fans out to its branch buffers across the whole region, and its far branches
# came 70 ps after its near ones at the tree stage. The root is split into compact groups of branches, each
# root at the middle of its group, and the branches are padded to the latest one once the tree is measured.
proc kmeans_groups {points count} {
    # points: list of {x y item}; deterministic start from points spread along y, then x
    set sorted [lsort -real -index 1 [lsort -real -index 0 $points]]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set point [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
        lappend centres [lrange $point 0 1]
    }
    for {set round 0} {$round < 25} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance ""
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set moved 0
        for {set k 0} {$k < $count} {incr k} {
            set members [lindex $groups $k]
            if {[llength $members] == 0} continue
            set sx 0.0
            set sy 0.0
            foreach point $members {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            set centre [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
            if {$centre ne [lindex $centres $k]} {
                set moved 1
            }
            lset centres $k $centre
        }
        if {!$moved} break
    }
    return $groups
}

set output_roots [net_loads $output_clock_net]
if {[llength $output_roots] != 1} {
    error "clock tree: the output gate drives [llength $output_roots] loads, expected the tree's root alone"
}
set output_root [[lindex $output_roots 0] getInst]
set branch_points {}
foreach iterm [net_loads [[$output_root findITerm Y] getNet]] {
    lassign [pin_center $iterm] x y
    lappend branch_points [list $x $y $iterm]
}
set root_index 0
foreach members [kmeans_groups $branch_points $output_root_count] {
    if {[llength $members] == 0} continue
    if {$root_index == 0} {
        set root $output_root
    } else {
        set root [odb::dbInst_create $block [$output_root getMaster] output_root$root_index]
        [$root findITerm A] connect $output_clock_net
        set root_net [odb::dbNet_create $block output_root${root_index}_net]
        $root_net setSigType CLOCK
        [$root findITerm Y] connect $root_net
        move_loads [lmap point $members {lindex $point 2}] $root_net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    if {[macro_at $x $y]} {
        lassign [lindex [lsort -real -index 3 [lmap point $members {
            list {*}$point [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        }]] 0] x y
    }
    set box [$root getBBox]
    $root setLocation [expr {int(round($x * $units - [$box getDX] / 2.0))}] [expr {int(round($y * $units - [$box getDY] / 2.0))}]
    $root setPlacementStatus PLACED
    puts [format "clock tree: output root %d at (%.1f, %.1f) drives %d branches" $root_index $x $y [llength $members]]
    incr root_index
}
global_connect
detailed_placement
estimate_parasitics -placement

# ungated leaves
# The ungated flip-flops sit beside their gates along the spine, and the tree builder strings one leaf over
# them for up to 160 um, which slews past the 60 ps clock limit at TT. Each load of such a leaf gets a
# buffer of its own beside it. Short leaves get the same: with buffers on the long leaves alone, the
# flip-flops left on the tree builder's level-3 buffers came a leaf buffer earlier than the rest (349 to 356
# ps against 378 to 405 ps extracted, run top-route-10), and sign-off put 37 of the 103 outside region R
# (run top-final-7). With a buffer on every load, every ungated flip-flop sits one buffer below its leaf,
# and the region's pads then bring their mean to the target.
set leaf_reach 0.0
set leaf_buffers 0
foreach buffer [tree_buffers_below $ungated_net] {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set box [$net getTermBBox]
    if {double([$box dx] + [$box dy]) / $units <= $leaf_reach} continue
    foreach iterm [net_loads $net] {
        if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
        set load_box [$iterm getBBox]
        insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [pin_name $iterm]] -buffer_cell $clock_pad_buffer \
            -location [list [expr {double([$load_box xMin]) / $units}] [expr {double([$load_box yMin]) / $units}]] \
            -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_net_$leaf_buffers
        incr leaf_buffers
    }
}
estimate_parasitics -placement
puts "clock tree: $leaf_buffers ungated loads buffered on their leaves"

# trunk segments
# each segment that comes out shorter than planned is padded ahead of its loads. A segment's target counts
# from the arrival at its own start, since the plan gives each segment a latency: counted from the port,
# as first written, the output gate's pad took the T0 that the estimate overstated (110.4 ps against 99.4
# extracted) out of T3, which sign-off then read at 63.8 ps against 80 +/- 10 (run top-final-8).
proc segment_start {name} {
    return [pin_arrival [[[ord::get_db_block] findInst $name] findITerm Y]]
}
pad_loads [list [[$block findInst trunk_centre] findITerm A]] [list [[$block findInst trunk_centre] findITerm Y]] \
    $trunk_t0 $clock_pad_buffer trunk_t0_pad
foreach name {trunk_branch_upper trunk_branch_lower} {
    set inst [$block findInst $name]
    pad_loads [list [$inst findITerm A]] [list [$inst findITerm Y]] [expr {[segment_start trunk_centre] + $trunk_t1}] \
        $clock_pad_buffer ${name}_pad
}
foreach channel {0 1 2 3} {
    set loads [list [dict get $partition_pins $channel] [dict get $staging_gates $channel]]
    set branch [expr {$channel < 2 ? "trunk_branch_upper" : "trunk_branch_lower"}]
    pad_loads $loads $loads [expr {[segment_start $branch] + $trunk_t2}] $clock_pad_buffer trunk_tap${channel}_pad
}
pad_loads [list $output_gate] [list $output_gate] [expr {[segment_start trunk_centre] + $trunk_t3}] $clock_pad_buffer \
    trunk_east_pad

# output branches
# each branch below the output roots is padded until its flip-flops' mean comes within a pad of the latest
set output_branches {}
foreach root [net_loads $output_clock_net] {
    foreach iterm [net_loads [[[$root getInst] findITerm Y] getNet]] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend output_branches [$iterm getInst]
        }
    }
}
set latest_branch 0.0
foreach branch $output_branches {
    set latest_branch [expr {max($latest_branch, [mean_arrival [sinks_below [[$branch findITerm Y] getNet]]])}]
}
set padded 0
foreach branch $output_branches {
    incr padded [pad_loads [list [$branch findITerm A]] [sinks_below [[$branch findITerm Y] getNet]] $latest_branch \
        $clock_pad_buffer [$branch getName]_pad]
}
puts [format "clock tree: %d output branches padded by %d buffers towards %.1f ps" [llength $output_branches] $padded $latest_branch]

# regions
# each region is delayed below its gate until its flip-flops sit where the partitions' do, the band taps'
# measured arrival plus the partition's own tree
set clock_insertion [expr {[mean_arrival [dict values $partition_pins]] + $partition_insertion}]
puts [format "clock tree: regions balanced to %.1f ps" $clock_insertion]
set regions [list ungated $ungated_net axi [[$block findBTerm axi_clk] getNet]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        regexp {^u_([a-z0-9]+)_gate} [$inst getName] -> region
        lappend regions $region [[$inst findITerm GCLK] getNet]
    }
}
# axi_clk is balanced to the output region's core_clk flip-flops, which its registers talk to, not to the
# regions' target: the output region's mean sits a branch later than the target, since its branches are
# padded to the latest one, and at the target axi_clk came 35.3 ps ahead of it (run top-final-5).
foreach {region net} $regions {
    if {$region eq "axi"} continue
    pad_loads [net_loads $net] [sinks_below $net] $clock_insertion $clock_pad_buffer clock_pad_$region
}
set axi_net [[$block findBTerm axi_clk] getNet]
pad_loads [net_loads $axi_net] [sinks_below $axi_net] [mean_arrival [sinks_below $output_clock_net]] $clock_pad_buffer clock_pad_axi


set all_sinks {}
foreach {region net} $regions {
    lappend all_sinks {*}[sinks_below $net]
}

# register files
set flop_mean [mean_arrival [sinks_below [[$block findBTerm core_clk] getNet]]]
attach_register_file_clocks $register_file_pins $register_file_nets [expr {$flop_mean - $register_file_lead}] $register_file_reach \
    $register_file_buffer $register_file_buffer_delay

foreach {region net} $regions {
    lassign [arrival_spread [sinks_below $net]] earliest latest
    puts [format "clock tree: %s flip-flops %.1f to %.1f ps" $region $earliest $latest]
}
