# Hand-off timing view of one corner (VIEW_CORNER, VIEW_RC), with the abstract and SDC once

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set corner $::env(VIEW_CORNER)
set handoff $::build/handoff
file mkdir $handoff

# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
read_liberty $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $::sram_masters {
  read_liberty $::env(VIEWS_DIR)/${master}_TT_1p8V_25C.lib
}
read_db $::build/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::build/final_$::env(VIEW_RC).spef

if {$corner eq $::slow_corner} {
  write_sdc -no_timestamp $handoff/faience_rro_func.sdc
}

# The model would count the SDC's port driver and the clock's source latency into every arc,
# which the chip's own timing adds again.
set_drive 0 [get_ports {core_clk lite_clk rx_clk}]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name faience_rro_$corner -cell_name faience_rro $handoff/faience_rro_$corner.lib

if {$corner eq $::slow_corner} {
  write_abstract_lef -bloat_occupied_layers $handoff/faience_rro.lef
  file copy -force $::build/final.v $handoff/faience_rro.v
}
file copy -force $::build/final_$::env(VIEW_RC).spef $handoff/faience_rro_$corner.spef
