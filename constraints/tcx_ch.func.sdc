set mode func
source constraints/tcx_ch.sdc
