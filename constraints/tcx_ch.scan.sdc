set mode scan
source constraints/tcx_ch.sdc
