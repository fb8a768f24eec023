# Detailed route, with one more round of antenna repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

open_late_stage $::build/grt.odb
if {![grt::have_routes]} {
  error "grt.odb holds no global route"
}

# The router counts its iterations from 0 and stops after the one numbered -droute_end_iter.
set iterations $::env(ROUTE_ITERATIONS)
set markers $::build/reports/route_drc.rpt
set route_options [list -droute_end_iter [expr {$iterations - 1}] -or_seed 1 -output_drc $markers -verbose 1]

detailed_route {*}$route_options
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations after at most $iterations iterations"

# Diodes for what the longer wires broke, and a reroute of the nets they touched. A route that
# still has violations is not repaired, because its wires are not final.
if {!$violations && [check_antennas]} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3
  check_placement -verbose
  detailed_route {*}$route_options
  set violations [drt::detailed_route_num_drvs]
  puts "route: $violations router violations after antenna repair"
}
set antennas [check_antennas -report_file $::build/reports/route_antennas.rpt]
puts "route: $antennas nets break the antenna rules"

global_connect
save_stage $::build/route.odb

if {($violations || $antennas) && !$::env(ALLOW_ROUTING_FAULTS)} {
  error "detailed route leaves $violations violations and $antennas antenna nets"
}
