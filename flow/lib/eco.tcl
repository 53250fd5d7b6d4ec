source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/lib/router_pin.tcl

# Two rounds: 7_eco repairs the routed database, and 7_eco2 repairs again on the wires that 7_eco left, since
# the full reroute after DRT-1231 moves wires that the first round repaired (run ch-final-6: -6.2 ps setup,
# -6.8 ps hold and 17 slew pins after a first round that had met them on its own wires).
set eco_input [dict get {7_eco 7_route 7_eco2 7_eco} $stage]

# The round repairs on the routed database's own extraction. Where the incremental detailed route stops on a
# pin that it finds no access point for (DRT-1231), the level is routed again in full (flow/lib/reroute.tcl),
# because rerouting the named net alone (a scan enable of every flip-flop) left 95 router violations in the
# closure pass.
set eco_repair 1
set eco_hold_margin 5
set eco_setup_margin 5
set hold_buffer BUFx2_ASAP7_75t_R

# routed parasitics
# Extraction re-encodes the session's wires and drops the router's patches, and a repair routed on top of
# them broke nets it had not touched. The routed database is therefore extracted in a session of its own.
exec openroad -no_init -threads $::env(THREADS) << [join [list \
    "read_db $build_dir/$eco_input.odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
    "write_spef $build_dir/${stage}_input.spef"] "\n"] >@ stdout 2>@ stderr

# both corners, setup at SS and hold at FF
define_corners SS FF
foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $build_dir/$eco_input.odb
set ::clock_tree_built 1
read_constraints func
source flow/$level/route.tcl
restrict_cells
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer

# the kit has one set of extraction rules, so one file serves every corner
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/${stage}_input.spef
}

proc report_corners {when} {
    global build_dir stage
    set figures {}
    foreach corner {SS FF} {
        lappend figures [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]
    }
    puts [format "stage %s: %s setup SS %.1f tns %.1f hold %.1f, FF %.1f tns %.1f hold %.1f" $stage $when {*}$figures]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${stage}_$when.limits.rpt
    report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build_dir/reports/${stage}_$when.hold_ff.rpt
}

report_corners routed
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# pins of every net, to find the nets that the round changes
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# repair round
# Only cells that repair adds or resizes move, and only the nets whose pins change are routed again.
# clock regions brought to their target on this extraction (flow/lib/clock_tree.tcl, retrim_region_pads), in
# the rounds that the level lists (the first alone unless it says otherwise). A later round first counts the
# regions outside their windows without changing anything, and opens only for those or for repair.
if {![info exists region_retrim_stages]} {
    set region_retrim_stages {7_eco}
}
set region_retrim [expr {[lsearch -exact $region_retrim_stages $stage] >= 0 && [llength [info procs eco_clock_regions]] > 0}]
if {$region_retrim && $stage ne "7_eco"} {
    set ::clock_retrim_dry 1
    set ::clock_retrim_outside 0
    eco_clock_regions
    set ::clock_retrim_dry 0
    puts "stage $stage: clock regions outside their windows $::clock_retrim_outside"
    set region_retrim [expr {$::clock_retrim_outside > 0}]
}

if {$eco_repair && ($setup < 0 || $hold < 0 || $limits > 0 || $region_retrim)} {
    set block [ord::get_db_block]
    remove_fillers

    foreach inst [$block getInsts] {
        set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            set routed([$net getName]) [net_pins $net]
        }
    }

    global_route -start_incremental

    if {$region_retrim} {
        eco_clock_regions
        report_corners retrimmed
    }

    # A tie net that repair left shared gets a cell for each load again. Splitting places every tie cell
    # anew (310 in the closure pass), so it runs only where a tie cell drives more than one pin.
    foreach tie_port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
        lassign [split $tie_port /] tie_master tie_pin
        set shared 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $tie_master} {
                set net [[$inst findITerm $tie_pin] getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] > 2} {
                    incr shared
                }
            }
        }
        puts "stage $stage: $tie_master cells with shared loads $shared"
        if {$shared > 0} {
            repair_tie_fanout -separation 0.5 $tie_port
        }
    }
    # slew and capacitance keep a 10% margin, because the nets that the round reroutes come out longer than
    # their guides: without it the first round on the rebuilt partition left eight pins at 322 to 329 ps
    repair_design -slew_margin 10 -cap_margin 10
    free_slvt
    # Repair sees the nets that it makes without parasitics (EST-0027), so setup keeps a margin for their
    # wires. Without it the round ended 1.4 ps short once extracted.
    # Setup is repaired by sizing alone. A cloned gate or a new buffer splits a net into nets that repair
    # sees without wires: on the partition with the balanced tree, four clones on the reset's fanout read
    # +5.2 ps in the round and -32.4 ps once routed and extracted (a clone at 102.6 ps behind a 20-load
    # net); sized alone, the same round ended at -2.5 ps and the second at +2.9 ps (runs ch-eco-12, ch-eco-13,
    # ch-eco2-13).
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning \
        -skip_buffering
    # hold repair may not spend setup slack; what it leaves gets a buffer ahead of the pin below
    repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning -skip_buffering

    # endpoints that hold repair gives up on (RSZ-0064) get a buffer ahead of the pin
    # Name the buffers, because insert_buffer crashes (signal 11) when it has to make up a name.
    if {[sta::worst_slack -min] < 0} {
        set count 0
        foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
            set pin [$path_end pin]
            if {[string first / [get_full_name $pin]] >= 0} {
                incr count
                insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -buffer_name eco_hold_$count \
                    -net_name eco_hold_$count
            }
        }
        puts "stage $stage: hold buffers ahead of $count endpoints"
    }
    restrict_cells

    # unchanged cells stay where they are
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists placed($name)] && $placed($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists placed($name)]} {
            incr added
        } elseif {[lindex $placed($name) 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    set removed [expr {[array size placed] + $added - [llength [$block getInsts]]}]

    set changed_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![info exists routed($name)] || $routed($name) ne [net_pins $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed_nets
        }
    }
    puts "stage $stage: cells added $added resized $resized removed $removed, nets routed again $changed_nets"

    # rows filled before the detailed route, as in the route stage
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect

    global_route -end_incremental -allow_congestion
    write_db $build_dir/${stage}_placed.odb

    # The incremental router can stop on a pin of an untouched net that it finds no access point for
    # (DRT-1231): a worker that holds a wire of the net over the pin finds none of the pin's access points in
    # its route box. The level is then routed again on the round's own guides in a session of its own that
    # make starts on the marker left here, first with the wires of that pin's net destroyed and, if that
    # fails, with every signal wire destroyed (flow/lib/reroute.tcl): routed again in this session, after
    # the failed run, the same placement came out with 367 router violations twice, with and without filled
    # rows, and a session started from here would hold this one's memory as well.
    set failed [catch {tee -variable route_log [list detailed_route -output_drc $build_dir/reports/$stage.drc.rpt \
        -droute_end_iter 64 -verbose 1]} message]
    if {$failed} {
        if {![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
            error "detailed route: $message"
        }
        # The second round is not routed again in full, which would move the first round's wires once more:
        # it is dropped and the first round's database stands.
        if {$stage ne "7_eco"} {
            puts "stage $stage: DRT-1231 at $pin, round dropped, $eco_input stands"
            file copy -force $build_dir/$eco_input.odb $build_dir/$stage.odb
            exit
        }
        # the marker names the pin's net, whose wires the reroute step destroys first (flow/lib/reroute.tcl)
        set pin_net [pin_net_name $pin]
        puts "stage $stage: DRT-1231 at $pin (net $pin_net), routed again in a session of its own"
        set marker [open $build_dir/$stage.reroute w]
        puts $marker $pin_net
        close $marker
        exit
    }

    set violations 0
    if {[file exists $build_dir/reports/$stage.drc.rpt]} {
        set report [open $build_dir/reports/$stage.drc.rpt]
        foreach line [split [read $report] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $report
    }
    puts "stage $stage: router violations $violations"

    # a round that leaves router violations is dropped, and the routed database stands
    if {$violations > 0} {
        puts "stage $stage: round dropped, $eco_input stands"
        file copy -force $build_dir/$eco_input.odb $build_dir/$stage.odb
        exit
    }

}
save_stage

# figures on the wires as written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$stage.spef
}
report_corners repaired
report_stage
