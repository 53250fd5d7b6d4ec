source flow/lib/common.tcl

open_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# flop swap
# every DFFHQN becomes the SDFH of its drive and flavour, with SE on scan_en. Until the chains are
# stitched by location, SI takes the flop's own QN, which loads QN as the chain will.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_QN]
    }
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]

    # a flop that the floorplan placed keeps its place
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus $status
    }
    foreach pin {D CLK QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped"

# the reset synchronizers' flops have no scan twin and stay off the chains
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan: $left flops left without scan"

report_stage
save_stage
