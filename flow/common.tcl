# kit views, tracks and stage files shared by both levels

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [file normalize [file dirname [info script]]]

# Physical views are the open flow platform's where it has them, the ones that sign-off
# reads. The kit's own technology LEF names a TopVia1 generate rule that the platform's
# lacks, so a grid built on it cannot be read back at sign-off.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set memory_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# cell and memory Liberty names by corner
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

set results_dir $::env(RESULTS_DIR)
set reports_dir $results_dir/reports
file mkdir $results_dir $reports_dir

set_thread_count $::env(THREADS)

proc memory_lef {master} {
  global kit_dir platform_dir
  if {[file exists $platform_dir/lef/$master.lef]} {
    return $platform_dir/lef/$master.lef
  }
  return $kit_dir/sg13g2_sram/lef/$master.lef
}

# Hardened blocks come in through BLOCK_LEFS and BLOCK_LIBS, their slow views.
proc read_views {corner} {
  global kit_dir tech_lef cell_lef memory_masters cell_corner memory_corner
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $memory_masters {
    read_lef [memory_lef $master]
  }
  foreach lef [split_env BLOCK_LEFS] {
    read_lef $lef
  }
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach master $memory_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$memory_corner($corner).lib
  }
  foreach lib [split_env BLOCK_LIBS] {
    read_liberty $lib
  }
}

proc split_env {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [string trim $::env($name)]
}

proc read_stage {name} {
  global results_dir
  read_views slow
  read_db $results_dir/$name.odb
}

proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

# The kit's default tracks miss the cell grid, so Metal1 to Metal5 get the site
# width in x and a tenth of the row height in y.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# supply connections of cells and memories
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# one macro instance whose name holds the given part, such as burst_store_0
proc find_macro {part} {
  set found {}
  foreach inst [macro_instances] {
    if {[string match "*${part}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro named *${part}*, found [llength $found]"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}]
}
