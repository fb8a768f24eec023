# Legalization, supply and placement checks, and placed timing

source [file dirname [info script]]/common.tcl

open_stage $::build/stitch.odb

# conb_1 beside some cells breaks the kit's npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {detailed_placement -max_displacement {1000 200}} message]} {
  save_stage $::build/place_failed.odb
  error $message
}
check_placement -verbose
global_connect
foreach net [list [setting power nets power] [setting power nets ground]] {
  check_power_grid -net $net
}

save_stage $::build/place.odb
write_def $::build/place.def
# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
foreach group {core_clk lite_clk rx_clk} {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts "timing: $group wns $worst tns [format %.3f $total] failing endpoints $failing of [llength $paths]"
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
