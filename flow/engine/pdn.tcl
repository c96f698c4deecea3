source [file dirname [info script]]/../common.tcl

read_stage scan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on Metal1, horizontal Metal5 straps every ten rows, placed between rails, and
# vertical TopMetal1 straps, which also form the engine's supply pins. The TopMetal1 pitch
# is set by the turned memories below.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 33.6 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# upright memories
# Their supply bars are vertical Metal4, so horizontal Metal5 straps cross every bar,
# four of each net over the supply and array halves.
define_pdn_grid -name upright_memories -macro -orient {R0 MX MY R180} -cells {RM_IHPSG13_.*} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid upright_memories -layer Metal5 -width 2.2 -pitch 14.0 -offset 4.0
add_pdn_connect -grid upright_memories -layers {Metal4 Metal5}
add_pdn_connect -grid upright_memories -layers {Metal5 TopMetal1}

# turned memories
# Turned a quarter, the bars lie parallel to Metal5 and split into a supply half and an
# array half, the narrower 38.8 um wide. The core's TopMetal1 straps cross them, at a
# pitch that puts at least one strap of each net over either half, and get via stacks
# down to every bar.
define_pdn_grid -name turned_memories -macro -orient {R90 R270 MXR90 MYR90} -cells {RM_IHPSG13_.*} \
  -halo 2.0 -grid_over_boundary
add_pdn_connect -grid turned_memories -layers {Metal4 TopMetal1}

pdngen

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
