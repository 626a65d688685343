#!/bin/sh
# ============================================================================
# expect.sh : every altered target fails the floorplan check
# ============================================================================

log=$1
status=0
for item in utilization macro_entry_ram_2 keep_outs pin_sides sample_pin_order routing_layers scan_chains spare_cells; do
  if grep -Eq "^ +$item +FAIL" "$log"; then
    echo "  $item fails on the altered design"
  else
    echo "  $item passes on the altered design"
    status=1
  fi
done
exit $status
