# Hand-off views of a routed database at one corner and in one mode

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set corner $::env(VIEW_CORNER)
set mode [file rootname [file tail $::env(SDC)]]
set folder $::env(VIEW_FOLDER)
file mkdir $folder

# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
read_liberty $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $::sram_masters {
  read_liberty $::env(VIEWS_DIR)/${master}_TT_1p8V_25C.lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)

# mode constraints with the port budgets resolved on this layout
if {$corner eq $::slow_corner} {
  write_sdc -no_timestamp $folder/faience_rro_$mode.sdc
}

if {$mode eq "func"} {
  # The model would count the SDC's clock port driver and the clock's source latency into every
  # arc, which the chip's own timing adds again. set_drive leaves a driving cell in place (about
  # 1.3 ns of clock-to-output at the slow corner), so the cell itself is cleared.
  set clock_ports [get_ports {core_clk lite_clk rx_clk}]
  foreach port $clock_ports {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  }
  set_drive 0 $clock_ports
  set_clock_latency -source 0 [all_clocks]

  # The arcs do not follow the edge at the clock pins, so they are taken at 150 ps, the slew
  # that sign-off allows at a clock pin.
  set_input_transition 0.15 $clock_ports
  write_timing_model -library_name $::env(VIEW_DESIGN)_$corner -cell_name faience_rro \
    $folder/faience_rro_$corner.lib
}

# abstract and netlist
if {$mode eq "func" && $corner eq $::slow_corner} {
  write_abstract_lef -bloat_occupied_layers $folder/faience_rro.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $folder/faience_rro.v
}
