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

set_routing_layers -signal Metal2-TopMetal1

# global placement
# Timing drives it: the ports, the band buses and the reorder macros have long wires
# to pay for.
global_placement -timing_driven -density 0.65

if {[split_env SCAN_STITCH_TCL] ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# detailed placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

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
