# Scan flop swap; the chains are stitched by location after global placement

source [file dirname [info script]]/common.tcl

# The swap takes the synthesized netlist or any database, placed or not.
set input [expr {[info exists ::env(SCAN_INPUT)] ? $::env(SCAN_INPUT) : "$::build/pins.odb"}]
if {[file extension $input] eq ".v"} {
  read_physical_libraries
  read_libraries
  read_verilog $input
  link_design faience_rro
} else {
  read_db $input
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped {}
foreach inst [$block getInsts] {
  set scan [scan_twin [$inst getMaster]]
  if {$scan eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $scan $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  [$replacement findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $replacement setOrient $orientation
    $replacement setLocation {*}$location
    $replacement setPlacementStatus $status
  }
  dict incr swapped [$scan getName]
}

dict for {master count} $swapped {
  puts [format "scan: %5d %s" $count $master]
}
puts "scan: [tcl::mathop::+ {*}[dict values $swapped]] flops swapped, scan inputs left open for stitching"

save_stage $::build/scan.odb
