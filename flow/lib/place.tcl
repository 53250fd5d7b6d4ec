source flow/lib/common.tcl

open_stage 4_grid
restrict_cells
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# pins follow a first placement, then the timing-driven placement follows the pins
global_placement -skip_io -density $place_density
place_level_pins
global_placement -timing_driven -density $place_density
source flow/lib/stitch.tcl

# one tie cell for every constant pin
# synthesis leaves one tie net of each kind for the whole level, which would cross the whole outline
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L

# repair and legalization
estimate_parasitics -placement
source flow/$level/eco.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
global_connect
report_stage
save_stage
