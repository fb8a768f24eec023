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

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# sky130_fd_sc_hd__dfrtp_1 becomes sky130_fd_sc_hd__sdfrtp_1, and edfxtp (with its data enable)
# becomes sedfxtp. Where that scan cell has five inputs at drive 1, the drive-2 cell is taken.
proc scan_master {master} {
  global db
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [$master getName] -> base drive]} {
    return NULL
  }
  set scan [$db findMaster sky130_fd_sc_hd__s${base}_$drive]
  if {$scan eq "NULL"} {
    error "[$master getName] has no scan equivalent"
  }
  if {$drive == 1 && [input_count $scan] >= 5} {
    set stronger [$db findMaster sky130_fd_sc_hd__s${base}_[setting scan five_input_drive]]
    if {$stronger ne "NULL"} {
      set scan $stronger
    }
  }
  return $scan
}

set swapped {}
foreach inst [$block getInsts] {
  set scan [scan_master [$inst getMaster]]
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
