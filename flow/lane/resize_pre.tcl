# ============================================================================
# resize_pre.tcl  Scan enable freed for placement repair
# ============================================================================

# The functional SDC holds scan_en at 0, which left its 3,980 loads on one
# unbuffered net (46 ns of slew at sign-off). It is freed here, where
# repair_design builds the enable's buffer tree.
unset_case_analysis [get_ports scan_en]

# Sign-off holds scan_en constant in both modes (0 in func, 1 in shift), so
# it times no path from it, and the flow leaves its setup untimed too.
set_false_path -setup -from [get_ports scan_en]
