# ============================================================================
# make_bad.tcl : clock pin of tag_ram left off the tree
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

set design_db [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/final.odb"}]
set bad_db    $::env(BAD_DB)

read_db $design_db
set sram [[ord::get_db_block] findInst tag_ram.macro]
if {$sram eq "NULL"} {
  utl::error FLW 578 "No tag_ram.macro in $design_db."
}
set clock_pin [$sram findITerm clk]
puts "tag_ram.macro/clk taken off [[$clock_pin getNet] getName]"
$clock_pin disconnect

file mkdir [file dirname $bad_db]
write_db $bad_db
