read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# placement density
# standard cells are under a pixel at this scale, so the picture shows them as density, in which macros
# and partitions count as full
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild

# picture
set options {}
foreach {control value} {
    Nets/Power false
    Nets/Ground false
    Instances/Physical/* false
    Instances/StdCells/* false
    Misc/Scale\ bar true
    Heat\ Maps/Placement\ Density true
} {
    lappend options -display_option [list $control $value]
}
set width [expr {[$die dx] > 4 * [$die dy] ? 1400 : 1000}]
save_image -width $width {*}$options $::env(OUT)

# congestion estimate
# RUDY is filled in only once a picture has drawn it, and is judged outside the macros, whose obstructions
# leave no capacity under them
save_image -width 200 -display_option {Heat\ Maps/Estimated\ Congestion\ (RUDY) true} $::env(CONGESTION).png
file delete $::env(CONGESTION).png
gui::dump_heatmap RUDY $::env(CONGESTION)

set units [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]
    }
}

set bins 0
set over 0
set peak {0 0 0}
set table [open $::env(CONGESTION)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set inside 0
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set inside 1
            break
        }
    }
    if {$inside} continue
    incr bins
    if {$value > 100} {
        incr over
    }
    if {$value > [lindex $peak 0]} {
        set peak [list $value $x $y]
    }
}
close $table
puts [format "congestion: %d of %d bins outside macros over 100%%, peak %.0f%% at (%.1f, %.1f) um" \
    $over $bins {*}$peak]
