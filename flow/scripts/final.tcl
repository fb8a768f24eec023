# Final database, DEF and netlist, extracted parasitics per corner and the closing reports

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

open_late_stage $::build/fill.odb
require_constrained

global_connect
foreach net [list [setting power nets power] [setting power nets ground]] {
  check_power_grid -net $net
}

# The clock tree stage gives its balance buffers and their output nets the same names, and a
# Verilog netlist cannot hold a net and an instance of one name, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances of the same name"

# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage $::build/final.odb
write_def $::build/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::build/final.v

# one extraction for each rule set, as sign-off takes them
define_process_corner -ext_model_index 0 X
foreach rc {max nom min} {
  extract_parasitics -ext_model_file $::rcx_rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $::build/final_$rc.spef
}
read_spef -corner $::slow_corner $::build/final_max.spef
read_spef -corner $::fast_corner $::build/final_min.spef

report_clock_skew
report_corner_slack final

# hold at the slow corner and setup at the fast one, which sign-off checks as well
foreach {corner delay} [list $::slow_corner min $::fast_corner max] {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set failing [llength [lsearch -all -not [lmap path $paths {expr {[get_property $path slack] < 0}}] 0]]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts "final: $delay $corner wns $worst failing $failing of [llength $paths]"
}
report_checks -path_delay max -scenes $::slow_corner -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -scenes $::fast_corner -group_path_count 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "final: [check_antennas] nets break the antenna rules"
report_design_area
