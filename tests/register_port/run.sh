#!/bin/sh
# ============================================================================
# run.sh : build and run the register-port bench: flushes against a
#          register-file reset, and the response valids while it is low
# ============================================================================

exec sh "$(dirname "$0")/../bench.sh" register_port flush_reset_tb "REGISTER PORT PASS"
