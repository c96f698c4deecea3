source [file dirname [info script]]/../common.tcl

# One corner a session: with several loaded, the fast view takes the slow clock-to-output,
# which would hide hold misses at the chip.
set corner $::env(VIEW_CORNER)
read_views $corner
read_db $results_dir/final.odb

# The chip times the block with its own drivers, so the model leaves the port drivers
# out. scan_en stays free, as in the engine's views, so that the model holds the shift
# arcs beside the functional ones.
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

write_timing_model -library_name vamos_canceller_$corner $results_dir/vamos_canceller_$corner.lib

if {$corner eq "slow"} {
  # abstract
  # The keep-out is the one region that the floorplan obstructs on the lower layers. The
  # abstract leaves it open on those layers, so that the chip can place and wire its
  # process monitor there, and states the block's outline without it on the OVERLAP
  # layer. TopMetal1 carries signals and straps over the whole block. TopMetal2 carries
  # only the supply straps, which are the block's supply pins.
  set block [ord::get_db_block]
  set keepout_layers {}
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepout_layers [[$box getTechLayer] getName]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$keepout ne {} && $keepout ne $corners} {
      error "abstract: obstructions cover more than one region"
    }
    set keepout $corners
  }
  set die [$block getDieArea]
  if {$keepout eq {} || [lindex $keepout 2] != [$die xMax] || [lindex $keepout 3] != [$die yMax]} {
    error "abstract: no keep-out in the north-east corner"
  }
  lassign [lmap value $keepout { microns $value }] keepout_x keepout_y
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set open_rects [list \
    [format "RECT  0 0 %g %g ;" $width $keepout_y] \
    [format "RECT  0 %g %g %g ;" $keepout_y $keepout_x $height]]

  write_abstract_lef -bloat_occupied_layers $results_dir/vamos_canceller_full.lef
  set lef_in [open $results_dir/vamos_canceller_full.lef]
  set lef_out [open $results_dir/vamos_canceller.lef w]
  set in_obstruction 0
  set layer {}
  set opened {}
  foreach line [split [read $lef_in] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      puts $lef_out "    LAYER OVERLAP ;"
      foreach rect $open_rects {
        puts $lef_out "     $rect"
      }
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq "TopMetal2"} {
        continue
      }
    } elseif {$in_obstruction && [regexp {^\s*RECT\s} $line]} {
      if {$layer eq "TopMetal2"} {
        continue
      }
      if {$layer in $keepout_layers} {
        if {$layer ni $opened} {
          foreach rect $open_rects {
            puts $lef_out "     $rect"
          }
          lappend opened $layer
        }
        continue
      }
    }
    puts $lef_out $line
  }
  close $lef_in
  close $lef_out
  file delete $results_dir/vamos_canceller_full.lef
}
