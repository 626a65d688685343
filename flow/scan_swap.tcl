# ============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 101 "The block has no scan_en port."
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# scan_replace does not work on ASAP7, and odb cannot swap masters whose pin
# lists differ, so every DFFHQNxN is rebuilt as an SDFHxN of the same drive
# and flavor under its own name. SDFH has QN only, so every chain inverts at
# each stage.

set swapped   [dict create]
set unscanned {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master_name]
        && ![[$inst getMaster] isBlock] && ![string match SDF* $master_name]} {
      lappend unscanned "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 102 "No scan flop SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]."
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]

  $inst rename "$name.plain"
  if {$module eq "NULL" || $module eq [$block getTopModule]} {
    set scan_inst [odb::dbInst_create $block $scan_master $name]
  } else {
    set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  }
  odb::dbInst_destroy $inst

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en

  dict incr swapped [$scan_master getName]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total 0
dict for {master count} $swapped {
  puts [format "  %-24s %6d" $master $count]
  incr total $count
}
utl::info FLW 103 "Swapped $total flops to scan flops."

if {[llength $unscanned] > 0} {
  foreach entry [lrange $unscanned 0 19] {
    puts "  $entry"
  }
  utl::error FLW 104 "[llength $unscanned] sequential cells have no scan twin."
}

# Clock gates take scan_en on their test enable in the RTL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_en getName]} {
      utl::error FLW 105 "Clock gate [$inst getName] has its test enable off scan_en."
    }
  }
}

# supplies of the new scan flops
global_connect

write_db $flow_dir/3_1_scan.odb
