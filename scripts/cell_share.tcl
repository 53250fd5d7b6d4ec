set slvt_limit 32.0

if {[catch {
    set database $::env(DB)
    if {![file readable $database]} {
        error "cannot read $database"
    }
    read_db $database
    if {[info exists ::env(OVERRIDE)] && $::env(OVERRIDE) ne ""} {
        source $::env(OVERRIDE)
    }
} message]} {
    puts "FAIL: cannot start: $message"
    puts "CELL SHARE FAIL"
    exit 1
}

# Taps, fill, decaps, end caps and macros (the register files and, at the top, the partitions) are left out.
# Every other instance counts as a standard cell.
set block [ord::get_db_block]
set excluded {}
set cells 0
set slvt 0
set by_threshold {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        dict incr excluded "macro $name"
    } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
              || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr excluded "physical $name"
    } else {
        incr cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> threshold]} {
            dict incr by_threshold $threshold
        } else {
            dict incr by_threshold other
        }
    }
}
set slvt [expr {[dict exists $by_threshold SL] ? [dict get $by_threshold SL] : 0}]

puts "cell share of [$block getName] in $database"
foreach {label key} {LVT L RVT R SLVT SL "other masters" other} {
    if {[dict exists $by_threshold $key]} {
        puts [format "  %-14s %7d" $label [dict get $by_threshold $key]]
    }
}
puts [format "  %-14s %7d" "standard cells" $cells]
foreach key [lsort [dict keys $excluded]] {
    puts [format "  left out, %s: %d" $key [dict get $excluded $key]]
}

if {$cells == 0} {
    puts "FAIL: no standard cells found"
    puts "CELL SHARE FAIL"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > $slvt_limit} {
    puts [format "FAIL: SLVT share %.2f%% (%d of %d) is above %.0f%%" $share $slvt $cells $slvt_limit]
    puts "CELL SHARE FAIL"
    exit 1
}
puts [format "ok: SLVT share %.2f%% (%d of %d), limit %.0f%%" $share $slvt $cells $slvt_limit]
puts "CELL SHARE PASS"
exit 0
