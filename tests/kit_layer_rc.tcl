# Layer RC and LEF capacitance of the installed kit against the updated one in KIT_DIR

if {![info exists ::env(KIT_DIR)]} {
  puts "FAIL KIT_DIR is not set"
  exit 1
}
source flow/scripts/common.tcl
source flow/scripts/corners.tcl
set kit [file normalize $::env(KIT_DIR)]
if {[file normalize $::tech_lef] ne "$kit/sky130_fd_sc_hd.tlef" || [file normalize $::rcx_rules_dir] ne $kit} {
  puts "FAIL the flow reads $::tech_lef and $::rcx_rules_dir, not the kit in $kit"
  exit 1
}
puts "kit: the flow reads $::tech_lef and the rules in $::rcx_rules_dir"

# set_wire_rc needs a linked design, and a wire from input to output is enough
read_lef $::tech_lef
define_corners $::slow_corner $::fast_corner
file mkdir $::build/kit_cases
set netlist [open $::build/kit_cases/layer_rc.v w]
puts $netlist "module layer_rc (input a, output y);\n  assign y = a;\nendmodule"
close $netlist
read_verilog $::build/kit_cases/layer_rc.v
link_design layer_rc
set installed_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set moved_layers {met1 met2 met3}
set failures 0

proc compare {label was now expected} {
  set ratio [expr {$now / $was}]
  set verdict [expr {abs($ratio - $expected) < 1e-6 ? "PASS" : "FAIL"}]
  puts [format "%s %s: %.6g -> %.6g, %.4f times (expected %.2f)" $verdict $label $was $now $ratio $expected]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

# estimates of the flow, from the installed rules and then from the kit's, with the neighbours
# that set_routing_corners counts
foreach {corner rc neighbours} [list $::slow_corner max 2 $::fast_corner min 1] {
  puts "installed rules, $corner:"
  set before [set_corner_rc $corner $installed_rules/rules.openrcx.sky130A.$rc.calibre $neighbours]
  puts "kit rules, $corner:"
  set after [set_corner_rc $corner $::rcx_rules_dir/rules.openrcx.sky130A.$rc.calibre $neighbours]
  foreach layer {met1 met2 met3 met4 met5} {
    lassign [dict get $before $layer] resistance capacitance
    lassign [dict get $after $layer] new_resistance new_capacitance
    compare "rc $corner $layer capacitance" $capacitance $new_capacitance [expr {$layer in $moved_layers ? 1.12 : 1.0}]
    compare "rc $corner $layer resistance" $resistance $new_resistance 1.0
  }
}

# the technology LEF as the flow reads it, against the installed one in a database of its own
set installed_db [odb::dbDatabase_create]
odb::read_lef $installed_db $::platform/lef/sky130_fd_sc_hd.tlef
foreach layer {li1 met1 met2 met3 met4 met5} {
  set was [[$installed_db getTech] findLayer $layer]
  set now [[ord::get_db_tech] findLayer $layer]
  set expected [expr {$layer in $moved_layers ? 1.12 : 1.0}]
  compare "lef $layer area capacitance" [$was getCapacitance] [$now getCapacitance] $expected
  compare "lef $layer edge capacitance" [$was getEdgeCapacitance] [$now getEdgeCapacitance] $expected
  compare "lef $layer resistance" [$was getResistance] [$now getResistance] 1.0
}

puts "kit: $failures figures off"
if {$failures} {
  exit 1
}
