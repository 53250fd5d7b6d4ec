source flow/lib/common.tcl

set db_dir $::env(DB_DIR)/$level
set out_dir $::env(OUT_DIR)/$level
set view $::env(VIEW)
file mkdir $out_dir

# abstract, netlists and parasitics
# extraction drops the router's patches from the database in memory, so it comes after the abstract and the netlists
if {$view eq "layout"} {
    read_db $db_dir/8_final.odb
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/$level.v
    write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $out_dir/${level}_pg.v

    # the kit has one set of extraction rules, so one file serves the SS, TT and FF corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$level.spef
    exit
}

# timing sessions
# hardened partitions are read from their own hand-off views
proc read_handoff_libraries {corner} {
    set blocks $::hard_blocks
    set ::hard_blocks {}
    read_libraries $corner
    set ::hard_blocks $blocks
    foreach block $blocks {
        read_liberty $::env(OUT_DIR)/$block/${block}_$corner.lib
    }
}

# timing model, one corner a session
# constraints are read as for the partition abstract, without drivers and derates
if {$view eq "lib"} {
    set corner $::env(CORNER)
    read_handoff_libraries $corner
    read_db $db_dir/8_final.odb
    set ::abstract_view 1
    set ::clock_tree_built 1
    read_constraints func
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    read_spef $out_dir/$level.spef
    write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
    # the setup and hold arcs take the level's own derate, as the partition view that the top reads
    source flow/lib/view_derate.tcl
    apply_view_derate $out_dir/${level}_$corner.lib $corner
    exit
}

# constraints of one mode, flattened from the files that sign-off reads
# sign-off's sdc.tcl is replaced by the reference registers that it picks on this layout at SS, so that the
# file reads without it and keeps every comment
proc flatten {file channel} {
    set source [open $file]
    foreach line [split [read -nonewline $source] \n] {
        if {![regexp {^\s*source\s+(\S+)\s*$} $line -> included]} {
            puts $channel $line
        } elseif {$included eq "/opt/signoff/sdc.tcl"} {
            puts $channel "# port budgets are taken at the register nearest the mean arrival of each clock, and at the port"
            puts $channel "# for a clock that reaches no register of this level"
            puts $channel "proc at_mean_arrival {clock} {"
            puts $channel "    set pins [list $::reference_pins]"
            puts $channel "    if {!\[dict exists \$pins \$clock\]} {"
            puts $channel "        return \[list -clock \$clock\]"
            puts $channel "    }"
            puts $channel "    return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$pins \$clock\]\]\]"
            puts $channel "}"
        } else {
            flatten $included $channel
        }
    }
    close $source
}

if {$view eq "sdc"} {
    set mode $::env(MODE)
    set files $::env(SDC_FILES)
    if {![llength $files]} {
        error "no constraint files for mode $mode"
    }
    read_handoff_libraries SS
    read_db $db_dir/8_final.odb
    read_spef $out_dir/$level.spef
    set ::clock_tree_built 1
    foreach file $files {
        read_sdc $file
    }

    set reference_pins {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        regexp {^([^,]+),(.*)$} $key -> clock pin
        if {[dict exists $reference_pins $clock] && [dict get $reference_pins $clock] ne $pin} {
            error "two reference registers for $clock"
        }
        dict set reference_pins $clock $pin
    }

    set channel [open $out_dir/$level.$mode.sdc w]
    puts $channel "# clocks are propagated on the routed layout"
    puts $channel "set ::clock_tree_built 1"
    foreach file $files {
        flatten $file $channel
    }
    close $channel
    exit
}

error "unknown view $view"
