# ============================================================================
# make_bad.tcl : one scan flop with its scan enable tied low
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

set design_db [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/final.odb"}]
set bad_db    $::env(BAD_DB)
set chain_file [expr {[info exists ::env(OWN_CHAINS)] ? $::env(OWN_CHAINS) : "$flow_dir/scan_chains.txt"}]
set chain     7
set position  100

read_db $design_db
set block [ord::get_db_block]

# Flop at the given position of the chain
set file [open $chain_file]
set current -1
set count 0
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    set count 0
  } elseif {[regexp {^  (\S+)$} $line -> name] && $current == $chain} {
    incr count
    if {$count == $position} {
      set flop [$block findInst $name]
    }
  }
}
close $file

# Tie cell output, or a new tie cell where the design has none
set tie_net ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set tie_net [[$inst findITerm L] getNet]
    break
  }
}
if {$tie_net eq "" || $tie_net eq "NULL"} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] bad_tie]
  set tie_net [odb::dbNet_create $block bad_tie_low]
  [$tie findITerm L] connect $tie_net
}

set enable [$flop findITerm SE]
$enable disconnect
$enable connect $tie_net
puts "[$flop getName]/SE tied low, chain $chain position $position"

file mkdir [file dirname $bad_db]
write_db $bad_db
