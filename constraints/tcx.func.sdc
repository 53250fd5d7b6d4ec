set mode func
source constraints/tcx.sdc
