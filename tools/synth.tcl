# gatesyn script for one level in one kit; tools.mk sets the SYNTH_ variables

proc optional_env {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [string trim $::env($name)]
}

set kit $::env(SYNTH_KIT)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out $out/reports

set_thread_count $::env(SYNTH_THREADS)

# views
switch $kit {
  ihp {
    set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach memory {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
      read_liberty $kit_dir/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
      read_lef $kit_dir/sg13g2_sram/lef/$memory.lef
    }
    read_lef -tech $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set clock_gate_cell sg13g2_slgcp_1

    # Scan twins come in after the floorplan, so synthesis takes no scan cell. Delay cells,
    # three-state drivers and the inferred clock gate have no place in the core logic.
    set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold
      sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*}
    # No pad library is read here, but pads stay barred so that one read later cannot
    # serve as buffers.
    set_dont_use -quiet {sg13g2_IOPad*}
    set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
  }
  sky130 {
    set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
    read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    # The memory has a typical view only; the constraints derate it.
    read_liberty $kit_dir/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
    read_lef -tech $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
    read_lef $kit_dir/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
    set clock_gate_cell sky130_fd_sc_hd__sdlclkp_1

    set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf*
      sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
      sky130_fd_sc_hd__ebuf* sky130_fd_sc_hd__einv*}
    set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

    # No layout follows this netlist, so it keeps its own buffer trees and port buffers.
    set_layout_estimate -no_port_buffers -figures {hand_over 0 pin_trees 4}
  }
  default {
    error "SYNTH_KIT is ihp or sky130, not $kit"
  }
}

# hardened blocks
foreach lib [optional_env SYNTH_BLOCK_LIBS] {
  read_liberty $lib
}

# register policy
# Until the outline is frozen every register of the RTL keeps its name and its polarity,
# and constant or equal ones stay, so that the layout is proved register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set rtl_options [list -top $top]
foreach parameter [optional_env SYNTH_PARAMETERS] {
  lappend rtl_options -parameter $parameter
}
foreach box [optional_env SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# A count by unit keeps every module's border.
set keep_units [expr {[optional_env SYNTH_KEEP_HIERARCHY] ne ""}]
if {$keep_units} {
  set_keep_hierarchy -all
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The wrappers' clock gates stay as written, also where an enable is constant.
set gates {}
foreach cell [get_cells -hierarchical -quiet *u_cell] {
  if {[get_property $cell ref_name] eq $clock_gate_cell} {
    lappend gates $cell
  }
}
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# results
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
if {$keep_units} {
  report_cell_usage > $out/reports/cells_by_module.txt
}
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 -digits 3 > $out/reports/paths.txt
report_check_types > $out/reports/electrical.txt
report_memories > $out/reports/memories.txt
report_self_check > $out/reports/self_check.txt
write_register_record $out/reports/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
