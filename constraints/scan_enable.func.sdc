# scan enable in function
# scan_en never toggles in function, so sign-off's function mode holds it low. The flow reads the mode's
# constraints without this file and keeps scan_en free, so that its nets are buffered and its hold repaired.
set_case_analysis 0 [get_ports scan_en]
