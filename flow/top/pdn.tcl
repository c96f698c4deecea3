source [file dirname [info script]]/../common.tcl

read_stage scan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# The engines' own TopMetal1 straps are their supply pins. The top's TopMetal1 straps
# must stay off them, so each engine is fenced on that layer while the grid is built.
set engine_fences {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne "vamos_engine"} {
    continue
  }
  set box [$inst getBBox]
  lappend engine_fences [create_obstruction -layer TopMetal1 \
    -region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
}

# core grid
# Rails on Metal1 and vertical TopMetal1 straps at the engine's pitch, which also serve
# the turned reorder macros, then horizontal TopMetal2 straps across the whole die. These
# join the engines' TopMetal1 pins and end on the die edge as the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 33.6 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# engines
define_pdn_grid -name engines -macro -cells {vamos_engine} -halo 0 -grid_over_boundary
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# turned reorder macros
# As in the engine, the TopMetal1 straps cross the turned Metal4 bars and get via stacks.
define_pdn_grid -name turned_memories -macro -orient {R90 R270 MXR90 MYR90} -cells {RM_IHPSG13_.*} \
  -halo 2.0 -grid_over_boundary
add_pdn_connect -grid turned_memories -layers {Metal4 TopMetal1}

pdngen

foreach fence $engine_fences {
  odb::dbObstruction_destroy $fence
}

# every supply pin connected
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports_dir/grid_$net.rpt} message]} {
    puts "grid: $net: $message"
    incr grid_faults
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr grid_faults
    }
  }
}
if {$grid_faults > 0} {
  error "grid: $grid_faults supply faults"
}

save_stage grid
