# A copy of the ECO database with one fault: FAULT=macro moves SRAM B one site east,
# FAULT=banned turns one a221oi_2 back into the banned a221oi_1, and FAULT=share resizes 9% of
# the standard cells from drive 1 to drive 2, beyond the 8% that the ECO may change.
read_db $::env(ODB)
set block [ord::get_db_block]

if {$::env(FAULT) eq "macro"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *bitmap* [$inst getName]]} {
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 460}] $y
      $inst setPlacementStatus $status
      puts "[$inst getName] moved from $x $y to [$inst getLocation]"
      break
    }
  }
} elseif {$::env(FAULT) eq "banned"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__a221oi_2"} {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__a221oi_1]
      puts "[$inst getName] is an a221oi_1 again"
      break
    }
  }
} elseif {$::env(FAULT) eq "share"} {
  set standard 0
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__* $name] && ![regexp {__(fill|decap|tapvpwrvgnd|diode|fakediode)_} $name]} {
      incr standard
      set twin [[ord::get_db] findMaster [regsub {_1$} $name _2]]
      if {[string match *_1 $name] && $twin ne "NULL"} {
        lappend candidates $inst $twin
      }
    }
  }
  set wanted [expr {int(ceil(0.09 * $standard))}]
  foreach {inst twin} [lrange $candidates 0 [expr {2 * $wanted - 1}]] {
    $inst swapMaster $twin
  }
  puts "[expr {min($wanted, [llength $candidates] / 2)}] of $standard standard cells resized"
} else {
  error "unknown fault $::env(FAULT)"
}

write_db $::env(ODB_OUT)
