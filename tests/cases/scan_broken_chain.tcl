read_db $::env(DB)
set block [ord::get_db_block]

# chain 5 from the stitch report
set report [open $::env(CHAINS)]
set flops {}
set inside 0
while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> bit]} {
        set inside [expr {$bit == 5}]
    } elseif {$inside} {
        lappend flops [string trim $line]
    }
}
close $report
if {[llength $flops] == 0} {
    error "no chain 5 in $::env(CHAINS)"
}

# the middle flop takes its scan input from its own D net, which cuts the chain in two
set inst [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
if {$inst eq "NULL"} {
    error "middle flop of chain 5 not found"
}
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$inst findITerm D] getNet]
puts "[$inst getName] takes SI from its D net"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
