#!/bin/sh
# ============================================================================
# run.sh : build and run the bench of a write behind a clear of its tile
# ============================================================================

exec sh "$(dirname "$0")/../bench.sh" clear_forward clear_forward_tb "FORWARD PASS"
