# ============================================================================
# statistics.sby : proofs of the ECO 1 counters, smtbmc on z3
# ============================================================================
# Run by eco/eco1/prove.sh, which copies this file, both checks and the
# patched rtl/statistics.sv and rtl/register_file.sv into one folder.

[tasks]
counters
read

[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
counters: read -formal statistics.sv statistics_check.sv
counters: prep -top statistics_check
read: read -formal register_file.sv register_read_check.sv
read: prep -top register_read_check

[files]
statistics.sv
statistics_check.sv
register_file.sv
register_read_check.sv
