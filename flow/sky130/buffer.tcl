# buffer trees of the sky130 reference netlist, which gets no layout

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set cells sky130_fd_sc_hd
set memory sky130_sram_1kbyte_1rw1r_32x256_8
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

set_thread_count $::env(THREADS)

# views
read_lef $kit_dir/$cells/techlef/${cells}__nom.tlef
read_lef $kit_dir/$cells/lef/$cells.lef
read_lef $kit_dir/sky130_sram_macros/lef/$memory.lef
read_liberty $kit_dir/$cells/lib/${cells}__ss_100C_1v60.lib
read_liberty $kit_dir/sky130_sram_macros/lib/${memory}_TT_1p8V_25C.lib

read_verilog $::env(NETLIST)
link_design vamos_canceller
read_sdc $::env(SDC)

# Functional mode holds scan_en at 0, which leaves its net a constant that repair passes
# over. Shift mode needs the same tree, so the hold is lifted for this step alone.
unset_case_analysis [get_ports scan_en]

set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__ebuf* sky130_fd_sc_hd__einv*}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/limits_before.txt

# fanout and load
# No cell is placed, so wires are the Liberty's wire load. Only nets over a limit get a
# tree; clock nets stay ideal for the clock tree of the layout that follows integration.
repair_design

# removal at the AHB reset
# hresetn comes from its port with no minimum delay and reaches the slave's reset pins
# under ideal clocks before their removal time, so hold repair pads its tree.
repair_timing -hold

# one tie cell for each tied pin
foreach pin {HI LO} {
  repair_tie_fanout [get_lib_pins */${cells}__conb_1/$pin]
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/limits_after.txt
report_design_area
write_verilog $::env(BUFFERED)
