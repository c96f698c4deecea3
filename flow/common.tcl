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

# Capacitance by corner
# Sign-off times the slow corner with maximum RC and the fast one with minimum RC, which
# for these one-model rules are the nominal capacitance times 1.12 and 0.88. The flow's
# estimates and extractions scale it alike.
array set cap_factor {slow 1.12 typ 1.0 fast 0.88}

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
  define_corners $corner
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

# Per-cut resistance of each via layer, in ohms, as the technology LEF states it
proc lef_cut_resistances {} {
  global tech_lef
  set in [open $tech_lef]
  set text [read $in]
  close $in
  set found [dict create]
  set layer ""
  set cut 0
  foreach line [split $text \n] {
    set line [regsub {#.*} $line ""]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
      set layer ""
      set cut 0
    }
  }
  foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $found $via]} {
      error "no cut resistance for $via in $tech_lef"
    }
  }
  return $found
}

# The platform's wire values give each via a tenth of the LEF's resistance, and write it
# into the database's cut layers, from which extraction also reads it. Estimates take the
# LEF's values here instead, and extraction sets them again (extract_with_lef_cuts).
proc set_wire_values {} {
  global platform_dir cap_factor
  source $platform_dir/setRC.tcl
  dict for {layer ohms} [lef_cut_resistances] {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }

  # each defined corner's capacitance
  set in [open $platform_dir/setRC.tcl]
  set lines [split [read $in] \n]
  close $in
  set scaled 0
  foreach scene [sta::scenes] {
    set corner [$scene name]
    if {![info exists cap_factor($corner)] || $cap_factor($corner) == 1.0} {
      continue
    }
    foreach line $lines {
      if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*-capacitance\s+)(\S+)(.*)$} $line -> command head value tail]} {
        {*}$command {*}$head [expr {$value * $cap_factor($corner)}] {*}$tail -corner $corner
        incr scaled
      }
    }
  }
  return $scaled
}

# A nominal SPEF copied for one corner, with its capacitance unit scaled
proc write_corner_spef {nominal corner path} {
  global cap_factor
  set in [open $nominal]
  set text [read $in]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $cap_factor($corner) PF" text]} {
    error "no capacitance unit of 1 PF in $nominal"
  }
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

# extraction with the technology LEF's resistance on every cut, as sign-off extracts
proc extract_with_lef_cuts {rules} {
  set tech [ord::get_db_tech]
  set saved [dict create]
  dict for {layer ohms} [lef_cut_resistances] {
    set cut [$tech findLayer $layer]
    dict set saved $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  extract_parasitics -ext_model_file $rules
  dict for {layer value} $saved {
    [$tech findLayer $layer] setResistance $value
  }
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

# clock gates and the registers behind them
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

proc is_clock_gate {inst} {
  global clock_gate_masters
  return [expr {[lsearch -exact $clock_gate_masters [[$inst getMaster] getName]] >= 0}]
}

# clock tree cells: a buffer or an inverter by Liberty
proc is_repeater {inst} {
  global repeater_masters
  set master [[$inst getMaster] getName]
  if {![info exists repeater_masters($master)]} {
    set cell [lindex [get_lib_cells -quiet $master] 0]
    set repeater_masters($master) [expr {$cell ne ""
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $repeater_masters($master)
}

proc clock_gate_pin {gate role} {
  foreach iterm [$gate getITerms] {
    set mterm [$iterm getMTerm]
    if {$role eq "clock" && [$mterm getSigType] eq "CLOCK"} {
      return $iterm
    }
    if {$role eq "enable" && [$mterm getName] eq "GATE"} {
      return $iterm
    }
    if {$role eq "output" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock gates: [$gate getName] has no $role pin"
}

# register clock pins of a clock, as a dict of database terminals
proc register_clock_pins {clock} {
  set pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set pins [sta::sta_to_db_pin $pin] 1
  }
  return $pins
}

# Walks a clock net through buffers and inverters to the register clock pins. A clock
# gate ends the walk, since it starts a group of its own.
proc walk_clock_net {net registers} {
  set sinks {}
  set gates {}
  set others 0
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        lappend gates $inst
      } elseif {[dict exists $registers $iterm]} {
        lappend sinks $iterm
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        incr others
      }
    }
  }
  return [list $sinks $gates $others]
}

# Groups of a clock from its source ports down: {gate parent sinks others} for each gate,
# with the group of the ports first as ungated.
proc clock_groups {clock registers} {
  set block [ord::get_db_block]
  set groups {}
  set pending {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock gates: clock source [get_full_name $source] is no connected port"
    }
    lappend pending [list ungated - [$bterm getNet]]
  }
  while {$pending ne {}} {
    set pending [lassign $pending entry]
    lassign $entry gate parent net
    lassign [walk_clock_net $net $registers] sinks gates others
    lappend groups [list $gate $parent $sinks $others]
    foreach child $gates {
      set out [clock_gate_pin $child output]
      if {[$out getNet] eq "NULL"} {
        error "clock gates: [$child getName] drives nothing"
      }
      lappend pending [list $child $gate [$out getNet]]
    }
  }
  return $groups
}

# centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# centroid of the instances of some terminals, in microns
proc sink_centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
