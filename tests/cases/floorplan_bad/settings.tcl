# ============================================================================
# settings.tcl : routing layers outside the signal range
# ============================================================================

set_routing_layers -signal M1-M8 -clock M4-M7
