# ============================================================================
# func_limited.sdc : functional constraints with an unreachable clock slew limit
# ============================================================================

source constraints/func.sdc

# A clock-path limit of 10 ps, which no tree on the kit meets at any corner
set_max_transition 10 -clock_path [all_clocks]
