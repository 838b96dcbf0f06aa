# ============================================================================
# resize_pre.tcl  Scan enable freed ahead of placement repair
# ============================================================================

# The functional SDC holds scan_en at 0, so nothing would buffer its 1,400
# loads. It is freed here, where repair_design builds its tree, and again
# after the clock tree, where the shift paths from QN to SI get hold repair.
# It stays held through global placement because the timing-driven
# rebuffering stops on a net of that fanout (RSZ-2008).
unset_case_analysis [get_ports scan_en]

# Sign-off holds scan_en constant in both modes (0 in func, 1 in shift), so
# it times no path from it, and the flow leaves its setup untimed too.
set_false_path -setup -from [get_ports scan_en]

# test_mode is held in both modes, so sign-off times no path from it, but it
# reaches the eight partitions and the reset bypass across the die. Freed and
# untimed here, it gets buffered like any other net. Held, it ran unbuffered
# from its pin and left 700 ps of slew at the reset bypass.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
