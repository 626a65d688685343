# ============================================================================
# statistics.sby : proof of the ECO 1 counters, smtbmc on z3
# ============================================================================
# Run by eco/eco1/prove.sh, which copies this file, statistics_check.sv and
# the patched rtl/statistics.sv into one folder.

[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read -formal statistics.sv
read -formal statistics_check.sv
prep -top statistics_check

[files]
statistics.sv
statistics_check.sv
