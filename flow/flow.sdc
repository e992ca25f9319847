# ==============================================================================
# flow.sdc
# Functional constraints with the test controls left free
# ==============================================================================

# Stricter than the functional mode in two places (see common.sdc): the hold
# checks of the clk and tck crossings stay in, and every input's minimum
# delay is input_hold_margin (ps) below zero.
set flow_constraints  1
set input_hold_margin 20
source constraints/func.sdc

# Scan enable is released so that hold repair sees the shift paths. The
# sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
