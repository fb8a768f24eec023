# Clock gates whose enable an input port reaches in the functional mode
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(VIEWS_DIR)/${master}_TT_1p8V_25C.lib
}
read_verilog $::env(NETLIST)
link_design faience_rro
read_sdc $::env(SDC)

set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] {
  lappend gate_pins [get_pins [get_full_name $gate]/GATE]
}
if {![llength $gate_pins]} {
  puts "FAIL port gates: the netlist holds no clock gate"
  exit 1
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Every input with a load must start a timing path, or the search proves nothing. Inputs that
# the mode holds constant (scan_en, test_mode) and inputs without a cell load (scan_in before
# stitching, the byte lanes of the AXI4-Lite addresses) start none.
set failed 0
array set reached {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    continue
  }
  if {![llength [sta::net_load_pins [get_nets $name]]]} {
    continue
  }

  if {![llength [find_timing_paths -from $port -group_path_count 1]]} {
    puts "FAIL port gates: no timing path starts at $name"
    set failed 1
  }

  set paths [find_timing_paths -from $port -to $gate_pins -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set gate [file dirname [file dirname [get_full_name [$path pin]]]]
    lappend reached($gate) $name
  }
}

foreach gate [lsort -dictionary [array names reached]] {
  puts "port_gate $gate from [join [lsort -dictionary $reached($gate)] { }]"
}

set count [array size reached]
if {$count || $failed} {
  puts "FAIL port gates: $count of [llength $gate_pins] clock gates take an input port in their enable"
  exit 1
}
puts "PASS port gates: none of [llength $gate_pins] clock gates takes an input port in its enable"
