source [file dirname [info script]]/common.tcl

read_stage floorplan

# flop swap
# Each register becomes its scan twin, with the test enable on scan_en. Until the chains
# are stitched after global placement, the scan data input takes the register's own
# output, so that shift mode holds every register.
array set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![info exists scan_twin($old_master)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set new_inst [odb::dbInst_create $block [$db findMaster $scan_twin($old_master)] $name]
  foreach {pin net} $connections {
    [$new_inst findITerm $pin] connect $net
  }
  set output [[$new_inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_hold]
    [$new_inst findITerm Q] connect $output
  }
  [$new_inst findITerm SCD] connect $output
  [$new_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped registers swapped to scan twins"

# Chain stitching by location needs a first global placement, so the place stage runs it
# from the script named in SCAN_STITCH_TCL.

save_stage scan
