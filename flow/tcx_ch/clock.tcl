# clock layers and wire estimate
# The trunk stays on M5 and M6, where the router otherwise took the band's west branches round the register
# files on M4 with M2 and M3 jogs. The estimate takes the per-micron R and C extracted from routed trunks on
# M6 across and M5 along, where the platform's M5 figure was too slow for the long runs on M6.
set clock_min_layer M5
set clock_wire_rc {-h_resistance 0.0118 -h_capacitance 0.139 -v_resistance 0.0169 -v_capacitance 0.156}
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock {*}$clock_wire_rc
estimate_parasitics -placement

# tree settings
# The tree is built of SLVT cells. In LVT the flip-flops landed 255 ps after the partition's clock pin, where
# the trunk plan gives region R 220 ps.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_tree_options {-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -distance_between_buffers 80}
set clock_gate_cell ICGx5_ASAP7_75t_SL
set clock_pad_buffer BUFx4_ASAP7_75t_SL
set clock_pad_step 15
set clock_insertion 220
set register_file_lead 25
set register_file_reach 40
set register_file_buffer BUFx8_ASAP7_75t_SL
set register_file_buffer_delay 45
set hold_margin 10

set block [ord::get_db_block]
set db [ord::get_db]

# register files come off the clock before the tree, and join it a buffer ahead of their flip-flops
set register_file_pins [register_file_clock_pins]
set register_file_nets [pin_nets $register_file_pins]
detach_pins $register_file_pins

# clock gate
# the gate drives the whole band from the east edge, so it takes a stronger cell than the wrapper's
set gate [lindex [get_cells -hierarchical *u_icg] 0]
set gate [$block findInst [get_full_name $gate]]
$gate swapMaster [$db findMaster $clock_gate_cell]

# ungated flip-flops
# They hang on a buffer of their own beside the gate. Left on the port net, the tree builder would buffer
# the gate's input as a macro sink and delay the whole band behind it.
set port_net [[$block findBTerm core_clk] getNet]
set ungated {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend ungated $iterm
    }
}
set ungated_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_ungated]
set gate_box [$gate getBBox]
set units [$db getDbuPerMicron]
place_cell_near $ungated_buffer [expr {double([$gate_box xMin]) / $units - 2.0}] [expr {double([$gate_box yMin]) / $units}]
[$ungated_buffer findITerm A] connect $port_net
set ungated_net [odb::dbNet_create $block clock_ungated_net]
$ungated_net setSigType CLOCK
[$ungated_buffer findITerm Y] connect $ungated_net
foreach iterm $ungated {
    $iterm disconnect
    $iterm connect $ungated_net
}

# scan hops out of the ungated flip-flops
# Their clock is balanced to the band's mean at SS, and the cell-heavy pad ahead of them runs about 40 ps
# early at FF, so the next flip-flop of the chain needs hold delay. Each such scan input gets a buffer of its
# own, so that hold repair lengthens that hop alone and not the net that also drives the clock gate's enable
# and the active output (hold buffers there once took 180 ps of that output's setup).
estimate_parasitics -placement
set hop 0
foreach iterm $ungated {
    set driver [[$iterm getInst] findITerm QN]
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    set scan_inputs {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
            lappend scan_inputs [pin_name $load]
        }
    }
    if {[llength $scan_inputs] > 0 && [llength [$net getITerms]] > [llength $scan_inputs] + 1} {
        insert_buffer -load_pins [get_pins $scan_inputs] -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name scan_hop_$hop -net_name scan_hop_net_$hop
        incr hop
    }
}
puts "clock tree: $hop scan hops out of ungated flip-flops buffered"

# trees below the gate, beside it, and on rx_clk
set gated_net [[$gate findITerm GCLK] getNet]
set rx_net [[$block findBTerm rx_clk] getNet]
unset_dont_use [concat $clock_buffers $clock_root_buffer]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -clk_nets [list [$gated_net getName] [$ungated_net getName] [$rx_net getName]] {*}$clock_tree_options

# the tree's root
# The tree builder stands its one root buffer at the band's centre, among the dictionary's register files,
# and its run to the west half crosses both banks, where their M5 and M6 tracks are taken by the
# dictionary's nets: on the routed partition of release 1.1 the west half's level-3 buffers were clocked
# 13 ps after the east half's (run record of region R). Each half gets a root of its own, halfway toward its
# loads, so that the long run belongs to the gate's net and each root drives a short one; on global routes
# this took the spread of the flip-flops from 63 to 47 ps.
if {$clock_tree_balance} {
    split_tree_root $gated_net clock_root_west
}

# leaves across a register file
# One leaf that held flip-flops on both sides of a register file routed round it and gave 109.7 ps of
# clock slew at TT and a tail 55 ps behind the flip-flops' mean on extracted wires (run record of the
# clock skew); such leaves are cut at the macro.
restrict_cells
puts "clock tree: [split_leaves_across_macros $macro_halo clock_leaf_split] leaves cut at register files"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion
# the ungated flip-flops are delayed to the band's mean, and the whole tree to the planned insertion
set gated_sinks [sinks_below $gated_net]
pad_loads [net_loads $ungated_net] [sinks_below $ungated_net] [mean_arrival $gated_sinks] $clock_pad_buffer clock_pad_ungated
set core_sinks [clock_sink_pins core_clk]
pad_loads [net_loads $port_net] $core_sinks $clock_insertion $clock_pad_buffer clock_pad_core

# register files
set flop_mean [mean_arrival $core_sinks]
attach_register_file_clocks $register_file_pins $register_file_nets [expr {$flop_mean - $register_file_lead}] $register_file_reach \
    $register_file_buffer $register_file_buffer_delay

lassign [arrival_spread $core_sinks] earliest latest
puts [format "clock tree: core_clk flip-flops %.1f to %.1f ps, mean %.1f" $earliest $latest $flop_mean]
lassign [arrival_spread [clock_sink_pins rx_clk]] earliest latest
puts [format "clock tree: rx_clk flip-flops %.1f to %.1f ps" $earliest $latest]
