# Filler cells in every free site

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

open_late_stage $::build/route.odb

# Plain fill only: decap cells placed after routing can break spacing to the wires above them.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
foreach net [list [setting power nets power] [setting power nets ground]] {
  check_power_grid -net $net
}

save_stage $::build/fill.odb
