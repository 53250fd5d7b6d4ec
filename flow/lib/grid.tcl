source flow/lib/common.tcl

open_stage 3_scan

# taps
# rows are cut around every macro by its halo, so no cell lands in a keep-out
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# clock gates and ungated registers
# The floorplan leaves these cells placed, not fixed, beside their clock entry, because tapcell cuts the
# rows around fixed cells. Each is fixed here, clear of any tap that landed on it.
set block [ord::get_db_block]
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] ne "PLACED"} continue
    set box [$cell getBBox]
    foreach tap [$block getInsts] {
        if {[[$tap getMaster] getType] ne "CORE_WELLTAP"} continue
        set tap_box [$tap getBBox]
        if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] < [$box xMax] && [$box xMin] < [$tap_box xMax]} {
            $cell setLocation [$tap_box xMax] [$box yMin]
            set box [$cell getBBox]
        }
    }
    $cell setPlacementStatus FIRM
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the top's M7 straps are the only supply that crosses a partition
if {$supply_pin_layer eq "M7"} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch $top_strap_pitch -offset 1.0
    # vias between M6 and M7 straps need 45 nm between cuts, and pdngen's default array gives 34
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
}

# register files join the M5 straps from their M4 supply pins
define_pdn_grid -name register_files -voltage_domains Core -macro -cells fakeregfile_128x64 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid register_files -layers {M4 M5}

# partitions join the M7 straps from their M6 supply pins
foreach block_name $hard_blocks {
    define_pdn_grid -name $block_name -voltage_domains Core -macro -cells $block_name \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid $block_name -layers {M6 M7} -cut_pitch 0.078
}

pdngen

report_stage
save_stage
