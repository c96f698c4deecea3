source [file dirname [info script]]/../common.tcl

# One corner a session: with several loaded, the fast view takes the slow clock-to-output,
# which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
read_views $corner
read_db $results_dir/final.odb

# The top times the block with its own drivers, so the model leaves the port drivers
# out. scan_en stays free, so that the view holds the shift arcs beside the functional
# ones and serves both modes at the top.
set sdc_in [open $::env(SDC)]
set sdc_out [open $results_dir/final_views_$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {[string match "*set_driving_cell*" $line] || [regexp {^\s*set_case_analysis\s.*scan_en} $line]} {
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $results_dir/final_views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/parasitics/final_$corner.spef

write_timing_model -library_name vamos_engine_$corner $results_dir/vamos_engine_$corner.lib

# abstract
# The engine uses TopMetal1 only for its supply straps, which the abstract holds as pins,
# so the blanket obstruction on that layer is dropped and the top can route between them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/vamos_engine_full.lef
  set lef_in [open $results_dir/vamos_engine_full.lef]
  set lef_out [open $results_dir/vamos_engine.lef w]
  set in_obstruction 0
  set skip 0
  foreach line [split [read $lef_in] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skip 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "TopMetal1"}]
    }
    if {!$skip} {
      puts $lef_out $line
    }
  }
  close $lef_in
  close $lef_out
  file delete $results_dir/vamos_engine_full.lef
}
