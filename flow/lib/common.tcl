set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
set build_dir build/$level
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

source flow/$level/setup.tcl

# partition views: the top places against views of the partition's clock stage, and builds its tree and
# routes against those of the routed partition
set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "abstract"}]

# libraries
# flops and clock buffers come from the first flavour, so LVT leads
proc liberty_files {corner} {
    global platform_dir
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    # the register file has a typical view only; the sdc derates it by 10%
    lappend files $platform_dir/lib/NLDM/fakeregfile_128x64.lib
    foreach block $::hard_blocks {
        lappend files build/$block/$::abstract_dir/${block}_$corner.lib
    }
    return $files
}

proc read_libraries {corner} {
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
}

proc read_physical_views {} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
    foreach block $::hard_blocks {
        read_lef build/$block/$::abstract_dir/$block.lef
    }
}

proc read_constraints {mode} {
    global level
    read_sdc constraints/$level.$mode.sdc
    # scan_en never toggles in function, and sign-off holds it there by case analysis. The flow keeps it
    # free so that its nets are buffered and its hold is repaired, and leaves its setup to scan shift.
    if {$mode eq "func"} {
        set_false_path -setup -from [get_ports scan_en]
    }

    # Scan shift holds the capture inputs from 0 ps, where function mode allows 250, and the top sees the
    # partition's capture flops behind its whole rx tree. Hold is repaired to 0 ps against the rx clock pin, so
    # that one repair covers both modes at both levels.
    if {$mode eq "func" && ![info exists ::abstract_view]} {
        foreach {clock ports} $::scan_hold_inputs {
            set_input_delay -clock $clock -min 0 [get_ports $ports]
        }
    }
    # Allowance on the partitions' views, in the flow's own timing only (sign-off reads the constraints as
    # written). The view's clock-to-output arcs read below flat timing: on the top built on the derated views
    # (run top-final-10) the worst flat path, u_ch0/resync_ack into the arbiter, read +4.1 ps at the top and
    # +0.1 ps flat, 3.1 ps of it on the view's 357 ps arc and the rest on the net that it drives. The top's
    # repair therefore derates the views' delay arcs by 2% beyond the level's 5% late derate.
    if {$mode eq "func" && [llength $::hard_blocks] > 0 && ![info exists ::abstract_view]} {
        foreach block $::hard_blocks {
            set_timing_derate -cell_delay -late $::view_allowance_late [get_lib_cells */$block]
        }
    }
    source $::platform_dir/setRC.tcl
}
# late derate of the partitions' view arcs in the top's flow (read_constraints)
set view_allowance_late 1.07

# a stage starts from the database of the one before
proc open_stage {previous {corner SS}} {
    global build_dir
    read_libraries $corner
    read_db $build_dir/$previous.odb
    read_constraints func
}

proc save_stage {} {
    global build_dir stage
    write_db $build_dir/$stage.odb
}

# pins by edge, as the level's setup lists them
# north pins stay east of any hardened partition, over the logic they serve
proc place_level_pins {} {
    set block [ord::get_db_block]
    set units [[$block getDataBase] getDbuPerMicron]
    set die [$block getDieArea]
    set east_of_blocks 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::hard_blocks} {
            set east_of_blocks [expr {max($east_of_blocks, [[$inst getBBox] xMax])}]
        }
    }
    # pins fixed by place_pin stay out of the constraints, since the pin placer misplaces other pins when a
    # constraint lists one that is already fixed (PPL-0092, PPL-0107)
    set fixed {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] in {FIRM LOCKED COVER}} {
                lappend fixed [$bterm getName]
            }
        }
    }
    foreach {side patterns} $::pin_sides {
        set region $side:*
        if {$side eq "top" && $east_of_blocks > 0} {
            set region [format "top:%.3f-%.3f" [expr {double($east_of_blocks) / $units}] [expr {double([$die xMax]) / $units}]]
        }
        set names {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name ni $fixed && [lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
                lappend names $name
            }
        }
        if {[llength $names] > 0} {
            set_io_pin_constraint -region $region -pin_names $names
        }
    }
    place_pins -hor_layers [lindex $::pin_layers 0] -ver_layers [lindex $::pin_layers 1] -min_distance 2 -min_distance_in_tracks
}

# pins on the south edge near given x positions, in um, kept apart from each other and from the pins
# already there
proc place_south_pins {requests {spacing 0.576}} {
    set block [ord::get_db_block]
    set units [[$block getDataBase] getDbuPerMicron]
    set die [$block getDieArea]
    set moving [lmap request $requests {lindex $request 0}]
    set fixed {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $moving} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box yMin] == [$die yMin] && [$bpin getPlacementStatus] ne "NONE"} {
                lappend fixed [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
            }
        }
    }
    set low [expr {double([$die xMin]) / $units + 1.0}]
    set high [expr {double([$die xMax]) / $units - 1.0}]
    set previous -1e9
    foreach request [lsort -real -index 1 $requests] {
        lassign $request name wanted
        set x [expr {min($high, max($low, $wanted, $previous + $spacing))}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach other $fixed {
                if {abs($x - $other) < $spacing} {
                    set x [expr {$other + $spacing}]
                    set moved 1
                }
            }
        }
        place_pin -pin_name $name -layer [lindex $::pin_layers 1] -location [list $x 0.1] -pin_size {0.024 0.2} \
            -force_to_die_boundary
        set previous $x
    }
}

# a cell on the row and site nearest a point, in um
proc place_cell_near {inst x y} {
    set block [ord::get_db_block]
    set units [[$block getDataBase] getDbuPerMicron]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs([$box yMin] - $y * $units)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set column [expr {int(round(($x * $units - [$box xMin]) / double($site)))}]
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
    $inst setPlacementStatus PLACED
}

# cells kept out of synthesis and of placement repair
# ICG stays out so that no repair resizes or replaces the clock gates, and SLVT is freed for timing repair only
proc restrict_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_SL}
}

proc free_slvt {} {
    unset_dont_use {*_ASAP7_75t_SL}
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
}

proc area_figures {} {
    set block [ord::get_db_block]
    set units [[$block getDataBase] getDbuPerMicron]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ne "CORE_WELLTAP"} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [expr {double([[$block getCoreArea] area]) / $units / $units}]
    return [list cells $count cell_area $cells macro_area $macros core_area $core]
}

# figures for the run records, one line a stage
proc report_stage {} {
    global build_dir stage
    set figures [area_figures]
    set core_area [expr {max([dict get $figures core_area], 1e-9)}]
    set utilization [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures macro_area]) / $core_area}]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set tns [sta::total_negative_slack -max]
    set line [format "stage %s: cells %d cell_area %.1f macro_area %.1f core_area %.1f utilization %.1f%% wns %.1f tns %.1f hold %.1f" \
        $stage [dict get $figures cells] [dict get $figures cell_area] [dict get $figures macro_area] [dict get $figures core_area] \
        $utilization $setup $tns $hold]
    puts $line
    set summary [open $build_dir/reports/$stage.summary w]
    puts $summary $line
    close $summary
    report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/$stage.endpoints.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/$stage.hold.rpt
}
