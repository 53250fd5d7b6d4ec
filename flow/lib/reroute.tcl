source flow/lib/common.tcl
source flow/lib/router_pin.tcl

# An ECO round whose incremental detailed route stopped on DRT-1231 is routed again here, in a session of its
# own, on the round's placed database and its own guides. The marker that the round left (flow/lib/eco.tcl)
# names the nets whose wires go, one a line; a line "*" destroys every signal wire.
# Named nets first: on the top of the 8332b62 run, the first round's route stopped on DRT-1231 at
# u_output.skid_entry0[208]/SE; in a session of its own with only that pin's net (a 43-pin scan enable leaf)
# destroyed, the same placement routed to 0 violations in five iterations, and the wires of every other net,
# the trunk's among them, stayed as the round had read them. The full reroute routed the trunk's spine centre
# net again (26.8 to 32.7 fF) and moved T1 to the upper branch from 47.1 to 56.2 ps (runs/clock-balance.rst).
# Retried in the failed session instead, the named nets' route started from 20,598 violations and stalled at
# 95 (runs/eco-stage.rst), which is why each try has a session of its own.
set marker_file $build_dir/$stage.reroute
set marker [open $marker_file]
set nets [lsearch -all -inline -not [split [string trim [read $marker]] "\n"] ""]
close $marker
set full [expr {"*" in $nets}]
# named tries before the full reroute
set named_tries 3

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

proc write_marker {lines} {
    global marker_file
    set marker [open $marker_file w]
    puts $marker [join $lines "\n"]
    close $marker
}

set block [ord::get_db_block]
set destroyed 0
if {$full} {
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
} else {
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "reroute: no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "stage $stage: wires of [llength $nets] named nets ([join $nets {, }]) destroyed, $destroyed had wires; incremental detailed route on the round's own guides in a session of its own"
}

# The round's guides stay: the database holds the guides of its incremental global route, on which its
# repair was judged. A new global route moved the partition from -17.8 ps to -18.3 ps setup and from +3.3 ps
# to -4.3 ps hold at FF, where the round had repaired to +5.0 ps on its own estimate (run ch-eco-14).
set failed [catch {tee -variable route_log [list detailed_route -output_drc $build_dir/reports/$stage.drc.rpt \
    -droute_end_iter 64 -verbose 1]} message]
if {$failed} {
    if {$full || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
        error "detailed route: $message"
    }
    # another pin: its net joins the named ones, or every wire goes after the last named try
    set pin_net [pin_net_name $pin]
    if {[llength $nets] < $named_tries && $pin_net ni $nets} {
        puts "stage $stage: DRT-1231 at $pin (net $pin_net), routed again with its net's wires destroyed too"
        write_marker [concat $nets [list $pin_net]]
    } else {
        puts "stage $stage: DRT-1231 at $pin (net $pin_net), routed again in full"
        write_marker [list "*"]
    }
    exit
}

set violations 0
set report [open $build_dir/reports/$stage.drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
puts "stage $stage: router violations $violations"

if {$violations > 0} {
    # named nets that leave violations are routed again in full; a full reroute that leaves violations
    # drops the round, and the routed database stands
    if {!$full} {
        puts "stage $stage: routed again in full"
        write_marker [list "*"]
        exit
    }
    puts "stage $stage: round dropped, the routed database stands"
    file copy -force $build_dir/7_route.odb $build_dir/$stage.odb
    file delete $marker_file
    exit
}
save_stage
file delete $marker_file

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
