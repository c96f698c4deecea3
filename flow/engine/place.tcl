source [file dirname [info script]]/../common.tcl

read_stage grid
read_sdc $::env(SDC)
set_wire_values

# constraints
# An unconstrained endpoint, an unclocked register or a loop stops the flow here.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
  > $reports_dir/constraints.rpt
set constraint_report [read [open $reports_dir/constraints.rpt]]
if {[regexp {Warning: There (?:is|are) \d+} $constraint_report]} {
  error "constraints: gaps listed in $reports_dir/constraints.rpt"
}

set_routing_layers -signal Metal2-Metal5

# global placement
# Timing drives it: the memory outputs and the lane accumulators have little slack to
# spare for wire.
global_placement -timing_driven -density 0.65

if {[split_env SCAN_STITCH_TCL] ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# clock gates beside their registers
# Global placement leaves a gate between its enable logic and its registers, and the tree
# builder hangs the gated branch from wherever the gate stands. Each gate moves to the
# centroid of its registers before legalizing.
set clock [get_clocks core_clk]
set gate_moves {}
foreach group [clock_groups $clock [register_clock_pins $clock]] {
  lassign $group gate parent sinks
  if {$gate eq "ungated" || $sinks eq {}} {
    continue
  }
  lassign [sink_centroid $sinks] x y
  lassign [inst_centre $gate] old_x old_y
  set box [$gate getBBox]
  $gate setLocation [expr {[dbu $x] - [$box getDX] / 2}] [expr {[dbu $y] - [$box getDY] / 2}]
  lappend gate_moves [list $gate [llength $sinks] $x $y [expr {hypot($old_x - $x, $old_y - $y)}]]
}

# detailed placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

set gate_report [open $reports_dir/clock_gates.rpt w]
puts $gate_report "gate sinks centroid_x_um centroid_y_um before_um after_um"
foreach move $gate_moves {
  lassign $move gate sinks x y before
  lassign [inst_centre $gate] gate_x gate_y
  puts $gate_report [format "%s %d %.1f %.1f %.1f %.1f" [$gate getName] $sinks $x $y $before [expr {hypot($gate_x - $x, $gate_y - $y)}]]
}
close $gate_report
puts "clock gates: [llength $gate_moves] moved to their registers, see $reports_dir/clock_gates.rpt"

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports_dir/place_timing.rpt
report_checks -path_delay min -digits 3 >> $reports_dir/place_timing.rpt
report_tns -digits 3 >> $reports_dir/place_timing.rpt
report_wns -digits 3 >> $reports_dir/place_timing.rpt
report_worst_slack -max -digits 3 >> $reports_dir/place_timing.rpt
report_design_area >> $reports_dir/place_timing.rpt
report_worst_slack -max -digits 3

save_stage placed
