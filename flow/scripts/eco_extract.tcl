# The frozen database on the updated kit: parasitics by its rules and the figures before the ECO

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/kit.tcl

open_kit_stage $::env(FROZEN_ODB)

# Extraction drops the router's patches, so this session writes no database.
define_process_corner -ext_model_index 0 X
foreach rc {max min} {
  extract_parasitics -ext_model_file $::rcx_rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $::build/frozen_$rc.spef
}
read_spef -corner $::slow_corner $::build/frozen_max.spef
read_spef -corner $::fast_corner $::build/frozen_min.spef

report_kit_figures frozen
