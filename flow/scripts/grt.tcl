# Global route on met1 to met4, repair on its parasitics, antenna repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

open_late_stage $::build/shift_hold.odb
require_constrained

# functional timing after the shift-mode hold repair
estimate_parasitics -placement
report_corner_slack shift_hold
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The stock adjustment of 0.2 on every signal layer. Capacity trials set ROUTING_ADJUSTMENT, or
# single layers over it with LAYER_ADJUSTMENTS.
set_global_routing_layer_adjustment [join [setting routing signal_layers] -] $::env(ROUTING_ADJUSTMENT)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
  puts "grt: adjustment $adjustment on $layer"
}

set congestion $::build/reports/grt_congestion.rpt
file delete $congestion
# 100 rip-up rounds instead of 30 took 9% off the overflow after the tree.
global_route -congestion_iterations 100 -allow_congestion -verbose -congestion_report_file $congestion

# FastRoute writes the report only where gcells overflow. A trial run on a netlist that is
# known not to route goes on, so that the later stages can be proved on it.
proc overflow_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return [expr {$count ? $count : [file size $file] > 0}]
}

proc require_no_overflow {file} {
  set markers [overflow_markers $file]
  puts "grt: $markers overflow markers in $file"
  if {$markers && !$::env(ALLOW_ROUTING_FAULTS)} {
    save_stage $::build/grt_failed.odb
    error "global route overflows"
  }
}
require_no_overflow $congestion

# Repair on the global route's parasitics, each followed by legalization and a reroute of the
# nets that moved. An overflowing route is not repaired, because its detours are not the wires
# that the design will have, and sizing to them took longer than the route itself.
if {![overflow_markers $congestion]} {
  estimate_parasitics -global_routing
  report_corner_slack routed
  repair_design
  global_route -start_incremental
  detailed_placement -max_displacement {1000 200}
  global_route -end_incremental

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 50 -max_passes 10 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  global_route -start_incremental
  detailed_placement -max_displacement {1000 200}
  global_route -end_incremental -congestion_report_file $congestion
  require_no_overflow $congestion
}

# Antennas, including the SRAM inputs that the run-time LEFs give a gate area. A margin of 30%
# leaves room for the detailed route's longer wires. An overflowing route is not repaired: the
# diodes for its 1,696 nets found no room in pocket E1 (DPL-0036), jumpers alone left the route
# unusable for parasitics (EST-0005), and those wires will change anyway.
if {![overflow_markers $congestion]} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
}
check_placement -verbose
check_antennas -report_file $::build/reports/grt_antennas.rpt

save_stage $::build/grt.odb

estimate_parasitics -global_routing
report_clock_skew
report_corner_slack grt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
