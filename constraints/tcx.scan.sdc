set mode scan
source constraints/tcx.sdc
