source flow/lib/common.tcl

# both corners, setup at SS and hold at FF
define_corners SS FF
foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $build_dir/${stage}_placed.odb
set ::clock_tree_built 1
read_constraints func
source flow/$level/route.tcl
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer

# every signal wire again
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "stage $stage: wires of $destroyed nets destroyed, detailed route on the round's own guides in a session of its own"

# The round's guides stay: the database holds the guides of its incremental global route, on which its
# repair was judged. A new global route moved the partition from -17.8 ps to -18.3 ps setup and from +3.3 ps
# to -4.3 ps hold at FF, where the round had repaired to +5.0 ps on its own estimate (run ch-eco-14).
detailed_route -output_drc $build_dir/reports/$stage.drc.rpt -droute_end_iter 64 -verbose 1

set violations 0
set report [open $build_dir/reports/$stage.drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
puts "stage $stage: router violations $violations"

# a round that leaves router violations is dropped, and the routed database stands
if {$violations > 0} {
    puts "stage $stage: round dropped, the routed database stands"
    file copy -force $build_dir/7_route.odb $build_dir/$stage.odb
    exit
}
save_stage

# figures on the wires as written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$stage.spef
}
puts [format "stage %s: repaired setup SS %.1f tns %.1f hold %.1f, FF hold %.1f" $stage [sta::worst_slack -max -corner SS] \
    [sta::total_negative_slack -max -corner SS] [sta::worst_slack -min -corner SS] [sta::worst_slack -min -corner FF]]
report_stage
