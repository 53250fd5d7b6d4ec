# global routing
set clock_min_layer M4
set route_adjustment 0.25
set route_hold_margin 5
# setup margin of the repair on global routes; the top's routed extraction has read within a few ps of it
# (top-route-13 +5.8 ps on global routes, +4.7 ps after its ECO rounds)
set route_setup_margin 5
set route_repair_rounds 2

# clock balance on global routes (flow/lib/route.tcl), within the output region: its 16 branches, each behind
# a pad of about 25 ps set at the clock stage on the placement estimate, spread from 389.4 to 418.5 ps
# extracted, and the region's flip-flops from 364.0 to 428.6 ps (release 1.1, make clock-levels). The
# branches are padded towards the 80th percentile of their means on global routes, each last pad trimmed to
# the size that lands nearest, and then the flip-flops that hang straight on branch nets (364.0 and 377.7 ps
# in release 1.1, against branch means of 403 and 418 ps). On global routes of release 1.1's clock stage that
# took the region from 373.6-446.7 ps to 421.4-443.2 ps; leaf pads found no leaf a whole pad early there.
set clock_balance {patterns {*output_clock} quantile 0.8 pad_delay 25
    cell BUFx4_ASAP7_75t_L prefix clock_balance branch_flops *output_clock*
    trim {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}

# clock regions at the first ECO round (flow/lib/eco.tcl)
# The staging regions, the ungated flip-flops and axi_clk's registers are brought to region R's planned
# 390 ps on the routed database's extraction, by whole pads and the last pad's size, with the middle of each
# region's arrivals on the target: the estimates that the clock and route stages balance on put the staging
# regions 3 ps early against the extraction (runs top-clock-10, top-route-10), and staging 3's flip-flops
# read 398.7 to 412.6 ps once routed. Re-timed on that routed database's wires, the pads put each of those
# regions' middle at 390.3 to 391.2 ps (run record of region R). axi_clk follows the output region's
# middle, as it follows that region's mean at the clock stage. The partitions' flip-flops are not moved here.
# The output region has no pad chain below its gate, whose net drives three tree roots, so its pads stand
# ahead of the gate, in trunk segment T3. Left to T3's clock-stage pad and the branch pads, which balance on
# the placement estimate, the region read 353.7 to 389.3 ps on the routed extraction (722 of 2,955 early)
# and T3 68.5 ps against 80 +/- 10 (scratch top on the derated views, run top-final-10; release 1.2: 351.9 to
# 394.6 ps and 69.7 ps). Both were low by the same pad: a pad of about 18 ps ahead of the gate puts the
# region at 372 to 407 ps and T3 at 86 ps. T3 is held 2 ps inside its plan, at 88 ps.
set region_target 390
set region_pad_cell BUFx4_ASAP7_75t_L
set region_pad_delay 25
set region_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# trunk segment T3, from the spine centre to the output gate, planned at 80 +/- 10 ps
set output_segment_limit 88

# The partitions are brought to the same target ahead of their clock pins, each branch point first (T1,
# planned at 45 +/- 10 ps, held at 53) and then each band tap (T2, 35 +/- 10, held at 43), with the middle
# of each partition's flip-flops at its pin's arrival plus the middle of its own flip-flops' arrivals from
# its pin (written with its view). The trunk is padded at
# the clock stage alone, on the placement estimate, and routing alone moved a pair of partitions: on the
# scratch top of 4574b67 T1 to the lower branch read 39.5 ps where release 1.3 read 48.0 ps on the same
# clock-stage trunk, and partitions 2 and 3 came 12 ps earlier, 103 and 110 flip-flops below 365 ps (run
# record of the clock balance). Each tap also feeds its staging gate, whose region is retrimmed after.
set branch_segment_limit 53
set tap_segment_limit 43
# what a band tap's size is left to add after the branch buffer's size (6 ps of its range of about 12)
set tap_reach 6
# sizes that a band tap's buffer may take for the step under half a pad
set tap_trim_cells {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Both ECO rounds bring the regions, the partitions' pins and the register files to their targets, each
# only where it lies outside its window less a margin: the first on the routed database, the second on the
# first round's wires, since the first round's reroute moved what it had trimmed (release 1.5: the lower taps
# read 175.6 and 175.9 ps against 175.6 and the routed pins came about 4 ps later, which took partitions 2
# and 3 up to 415.3 ps). The second round leaves the branch buffers' sizes as the first round set them, since
# a new size there reroutes the spine centre's net and every segment on it.
set region_retrim_stages {7_eco 7_eco2}
# region R's window, 390 +/- 25 ps for flip-flops and 365 +/- 25 ps for register-file clock pins
set region_window 25
set region_margin 4
set register_file_target 365
set register_file_reach 40
# sizes that a register file's clock buffer may take: the clock stage's BUFx8 and stronger, since a BUFx3
# chosen by size alone gave its register file a 109 ps clock edge (scratch round on release 1.5's database)
set register_file_trim_cells {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The partitions' pins take what the partition's own spread leaves of the window, each side, less this margin.
set partition_margin 1.5
proc eco_trunk_partitions {branches} {
    global region_target region_pad_cell region_pad_delay region_trim_cells branch_segment_limit tap_segment_limit
    global tap_trim_cells tap_reach region_window partition_margin
    set block [ord::get_db_block]
    set file [open build/tcx_ch/$::abstract_dir/tcx_ch.insertion_spread]
    set spread [string trim [read $file]]
    close $file
    if {[llength $spread] != 2 || ![string is double -strict [lindex $spread 0]] || ![string is double -strict [lindex $spread 1]]} {
        error "clock regions: no partition spread in build/tcx_ch/$::abstract_dir/tcx_ch.insertion_spread"
    }
    set pin_target [expr {$region_target - ([lindex $spread 0] + [lindex $spread 1]) / 2.0}]
    set room [expr {$region_window - ([lindex $spread 1] - [lindex $spread 0]) / 2.0}]
    set centre [[$block findInst trunk_centre] findITerm Y]
    # the trunk's buffers are kept from repair; their inputs move onto the new pads here
    set kept [get_cells {trunk_branch_upper trunk_branch_lower trunk_tap0 trunk_tap1 trunk_tap2 trunk_tap3}]
    unset_dont_touch $kept
    foreach {branch channels} {trunk_branch_upper {0 1} trunk_branch_lower {2 3}} {
        set pins [lmap channel $channels {[$block findInst u_ch$channel] findITerm core_clk}]
        set inst [$block findInst $branch]
        if {[inside_window "partitions $channels" $pins $pin_target $room $partition_margin] || $::clock_retrim_dry} continue
        if {$branches} {
            # The branch buffer's size first, for what the taps' sizes would not reach: its new size reroutes
            # the spine centre's net, which the other branch, T3 and the ungated tree share.
            retrim_buffer_size "partitions $channels" $inst $pins [expr {$pin_target - $tap_reach}] $tap_trim_cells $centre \
                [$inst findITerm Y] $branch_segment_limit
            retrim_gate_pads "partitions $channels" [$inst findITerm A] $pins $pin_target $region_pad_cell $region_pad_delay \
                $region_trim_cells ${branch}_pad $centre $branch_segment_limit [$inst findITerm Y]
        }
        foreach channel $channels {
            set tap [$block findInst trunk_tap$channel]
            set pin [[$block findInst u_ch$channel] findITerm core_clk]
            if {[inside_window "partition $channel" [list $pin] $pin_target $room $partition_margin]} continue
            retrim_gate_pads "partition $channel" [$tap findITerm A] [list $pin] $pin_target $region_pad_cell $region_pad_delay \
                $region_trim_cells trunk_tap${channel}_pad [$inst findITerm Y] $tap_segment_limit $pin
            # what is left under half a pad goes to the tap buffer's size
            retrim_buffer_size "partition $channel" $tap [list $pin] $pin_target $tap_trim_cells [$inst findITerm Y] $pin \
                $tap_segment_limit
        }
    }
    set_dont_touch $kept
}

proc eco_clock_regions {} {
    global region_target region_pad_cell region_pad_delay region_trim_cells output_segment_limit region_window region_margin
    global register_file_target register_file_reach register_file_trim_cells
    set block [ord::get_db_block]
    eco_trunk_partitions [expr {$::stage eq "7_eco"}]
    set regions [list [list ungated [$block findNet trunk_ungated_net] clock_pad_ungated]]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_([a-z0-9]+)_gate} [$inst getName] -> region]} {
            lappend regions [list $region [[$inst findITerm GCLK] getNet] clock_pad_$region]
        }
    }
    foreach region $regions {
        if {[lindex $region 1] eq "NULL"} {
            error "clock regions: no net for region [lindex $region 0]"
        }
    }
    retrim_region_pads $regions $region_target $region_pad_cell $region_pad_delay $region_trim_cells $region_window \
        $region_margin
    set gate [$block findInst u_output_gate.u_icg]
    set output [[$gate findITerm GCLK] getNet]
    retrim_gate_pads output [$gate findITerm CLK] [sinks_below $output] $region_target $region_pad_cell $region_pad_delay \
        $region_trim_cells trunk_east_pad [[$block findInst trunk_centre] findITerm Y] $output_segment_limit "" \
        $region_window $region_margin
    retrim_region_pads [list [list axi [[$block findBTerm axi_clk] getNet] clock_pad_axi]] \
        [mid_arrival [sinks_below $output]] $region_pad_cell $region_pad_delay $region_trim_cells $region_window \
        $region_margin
    retrim_register_files $register_file_target $region_window $region_margin $register_file_reach $register_file_trim_cells \
        clock_register_file
}
