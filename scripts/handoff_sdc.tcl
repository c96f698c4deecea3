# One mode's hand-off SDC read back in the timing tool with the hand-off netlist and SPEF

source [file dirname [info script]]/handoff_common.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

foreach lib [split [string trim $::env(HANDOFF_LIBS)]] {
  read_liberty [need $lib]
}
read_verilog [need $::env(HANDOFF_NETLIST)]
link_design $level
read_spef [need $::env(HANDOFF_SPEF)]

set faults {}
set unannotated [loaded_unannotated]
if {$unannotated > 0} {
  lappend faults "$unannotated drivers have no parasitics in the SPEF"
}

# Every object that the SDC names must be found, and every endpoint constrained.
set ::clock_tree_built 1
with_output_to_variable messages {read_sdc [need $::env(HANDOFF_SDC)]}
set_propagated_clock [all_clocks]
with_output_to_variable setup_messages {check_setup -verbose}
foreach line [split "$messages\n$setup_messages" \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend faults [string trim $line]
  }
}

verdict sdc $faults [format "%s %s, %d clocks, worst setup slack %.3f ns and hold slack %.3f ns at the SPEF's corner" \
  $level $mode [llength [all_clocks]] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
