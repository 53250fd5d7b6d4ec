source flow/lib/common.tcl

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

read_libraries SS
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# constraints
# each sdc must read without a warning, and a name that matches nothing warns
proc read_checked {file} {
    if {[catch {tee -quiet -variable text "read_sdc $file"} message]} {
        fail "$file: $message"
        return
    }
    foreach line [split $text "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
            fail "$file: $line"
        }
    }
}
read_checked constraints/$level.func.sdc
if {[info exists ::env(EXTRA_SDC)]} {
    read_checked $::env(EXTRA_SDC)
}

# unconstrained endpoints, in function
# scan shift is left to sign-off, because OpenSTA stops the clock at a gate whose test enable is held high
source $platform_dir/setRC.tcl
estimate_parasitics -placement
tee -quiet -variable text "check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks"
foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
        fail "check_setup: $line"
    }
}
read_checked constraints/$level.scan.sdc

# macros
# inside the core, on the manufacturing grid, fixed in place, with no macro, cell or row inside another's halo
set core [$block getCoreArea]
set grid [expr {int(round([[$block getTech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "no macros found"
}
set halo [expr {int(round($macro_halo * $units))}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid at $x $y"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [lindex $keepout 2] && [lindex $keepout 0] < [$row_box xMax] && [$row_box yMin] < [lindex $keepout 3] && [lindex $keepout 1] < [$row_box yMax]} {
            fail "row [$row getName] enters the halo of $name"
        }
    }
}
if {[catch {tee -quiet -variable text "check_placement -verbose"} message]} {
    fail "check_placement: $message"
}

# supplies
# every supply pin on its net, and each net a connected grid with its block pins
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
if {$open > 10} {
    fail "$open supply pins in all are on no supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "CI FLOW CHECK FAIL: [llength $failures] failures on $level $stage"
    exit 1
}
puts "CI FLOW CHECK PASS: $level $stage"
