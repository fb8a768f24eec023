# Scan chains stitched by placement, with lockup latches between clock domains

source [file dirname [info script]]/common.tcl

open_stage $::build/global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [setting scan chains]
set lockup_master [$db findMaster [setting scan lockup_latch]]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]

# clock of each scan flop
# A clock pin is traced back through buffers and clock gates to its port. An inverter on the way
# stops the stitch, as a CLK_N pin does below, because the chains take rising-edge flops only.
set clock_of_net {}
proc clock_port {net} {
  global clock_of_net
  if {$net eq "NULL"} {
    error "a scan flop has no clock net"
  }
  set start $net
  set visited {}
  while {![dict exists $clock_of_net [$net getName]]} {
    lappend visited $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      dict set clock_of_net [$net getName] [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$start getName] has neither a port nor a driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$start getName] is driven by [$inst getName] ($master)"
    }
  }
  set port [dict get $clock_of_net [$net getName]]
  foreach net $visited {
    dict set clock_of_net [$net getName] $port
  }
  return $port
}

# Synchronizers are the sync_2ff instances of the synthesized netlist. Their paths are compared
# with dots for the hierarchy separators and without escapes.
proc plain_name {name} {
  return [string map {/ . \\ {}} $name]
}

set synchronizers {}
set netlist [open $::build/synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\sync_2ff\$faience_rro\.(\S+)} $line -> path]} {
    lappend synchronizers $path
  }
}
close $netlist
if {![llength $synchronizers]} {
  error "$::build/synth.v has no sync_2ff module, so the synchronizers cannot be found"
}

set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  if {[$inst findITerm CLK_N] ne "NULL"} {
    error "[$inst getName] is a falling-edge scan flop, and the chains take rising-edge flops only"
  }
  lappend flops $inst
  set name [plain_name [$inst getName]]
  foreach path $synchronizers {
    if {[string first $path.stage1\$ $name] == 0} {
      lappend first_stages $inst
    }
  }
}
if {[llength $first_stages] != [llength $synchronizers]} {
  error "[llength $synchronizers] synchronizers in the netlist, but [llength $first_stages] first stages among the scan flops"
}

set domain {}
set count_of_domain {}
foreach inst $flops {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict set domain [$inst getName] $clock
  dict incr count_of_domain $clock
}
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $count_of_domain] 0]
dict for {clock count} $count_of_domain {
  puts "stitch: $count scan flops on $clock"
}

# units of the chains
# A synchronizer's first stage is followed by its own second stage, so no chain ends on it
# and its output feeds nothing but that flop.
set second_of {}
foreach inst $first_stages {
  set output [[$inst findITerm Q] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL"} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    error "synchronizer stage [$inst getName] drives [llength $loads] scan flops"
  }
  dict set second_of [$inst getName] [lindex $loads 0]
}

# A lockup latch is a real load in functional mode. The crossing check lets a synchronizer's
# first stage, or a flop that a reset port clears directly, feed nothing but its next stage, so
# a latch never takes its data from one of those.
proc port_driven {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
        set next [[$iterm getInst] findITerm A]
      }
    }
    if {$next eq "NULL"} {
      return 0
    }
    set net [$next getNet]
  }
  return 0
}

set seconds [dict values $second_of]
set launchers {}
foreach inst $flops {
  set safe 1
  if {$inst in $first_stages} {
    set safe 0
  } elseif {$inst ni $seconds} {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [port_driven [$iterm getNet]]} {
        set safe 0
      }
    }
  }
  dict set launchers [$inst getName] $safe
}

set units {}
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of [$inst getName]]} {
    lappend members [dict get $second_of [$inst getName]]
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set tail [lindex $members end]
  lappend units [list $x $y [dict get $domain [$inst getName]] $members [dict get $launchers [$tail getName]]]
}

# slices
# The flops are cut into vertical slices of equal flop count, west to east, one for each
# chain. A chain climbs the west half of its slice and comes back down the east half, so it
# starts and ends near the south edge, where the scan pins are.
set units [lsort -real -index 0 $units]
set total [llength $flops]
set slices {}
set slice {}
set taken 0
foreach unit $units {
  lappend slice $unit
  incr taken [llength [lindex $unit 3]]
  if {$taken >= round(double([llength $slices] + 1) * $total / $chain_count)} {
    lappend slices $slice
    set slice {}
  }
}
if {[llength $slice]} {
  lappend slices $slice
}
if {[llength $slices] != $chain_count} {
  error "[llength $slices] slices for $chain_count chains"
}

# The flops of another domain in a slice must include one that can end their run. Where none
# can, they join the nearest slice that has one.
foreach clock [dict keys $count_of_domain] {
  if {$clock eq $main_domain} {
    continue
  }
  set enders {}
  for {set index 0} {$index < $chain_count} {incr index} {
    foreach unit [lindex $slices $index] {
      if {[lindex $unit 2] eq $clock && [lindex $unit 4]} {
        lappend enders $index
        break
      }
    }
  }
  for {set index 0} {$index < $chain_count} {incr index} {
    set slice [lindex $slices $index]
    set moving [lmap unit $slice {expr {[lindex $unit 2] eq $clock ? $unit : [continue]}}]
    if {![llength $moving] || $index in $enders} {
      continue
    }
    if {![llength $enders]} {
      error "no flop on $clock can end a run before a lockup latch"
    }
    set target [lindex [lsort -integer -index 1 [lmap ender $enders {list $ender [expr {abs($ender - $index)}]}]] 0 0]
    lset slices $index [lmap unit $slice {expr {[lindex $unit 2] eq $clock ? [continue] : $unit}}]
    lset slices $target [concat [lindex $slices $target] $moving]
    puts "stitch: [llength $moving] units on $clock move from slice $index to slice $target"
  }
}

set row_box [[lindex [$block getRows] 0] getBBox]
set band [expr {2 * [um [$row_box dy]]}]
proc path_key {unit middle band} {
  lassign $unit x y
  set row [expr {int(floor($y / $band))}]
  set along [expr {$row % 2 ? -$x : $x}]
  if {$x < $middle} {
    return [list 0 $row $along]
  }
  return [list 1 [expr {-$row}] [expr {-$along}]]
}

proc path_order {units middle band} {
  set keyed {}
  foreach unit $units {
    lassign [path_key $unit $middle $band] half row along
    lappend keyed [list $half $row $along $unit]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# Each other domain of a slice is one run, placed where the path passes nearest to it and never
# at either end, so that every chain starts and ends on the main clock.
proc slice_order {slice main_domain band} {
  set xs [lsort -real [lmap unit $slice {lindex $unit 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set ordered [path_order $slice $middle $band]
  set main {}
  set runs {}
  foreach unit $ordered {
    if {[lindex $unit 2] eq $main_domain} {
      lappend main $unit
    } else {
      dict lappend runs [lindex $unit 2] [list [llength $main] $unit]
    }
  }
  if {[llength $main] < 2} {
    error "a slice holds [llength $main] flops of $main_domain"
  }
  set inserts {}
  dict for {clock entries} $runs {
    set positions [lsort -integer [lmap entry $entries {lindex $entry 0}]]
    set at [lindex $positions [expr {[llength $positions] / 2}]]
    set at [expr {max(1, min($at, [llength $main] - 1))}]
    set best {}
    for {set candidate 1} {$candidate < [llength $main]} {incr candidate} {
      if {[lindex $main [expr {$candidate - 1}] 4] && ($best eq "" || abs($candidate - $at) < abs($best - $at))} {
        set best $candidate
      }
    }
    if {$best eq ""} {
      error "no flop of $main_domain in a slice can launch a lockup latch"
    }
    set run [lmap entry $entries {lindex $entry 1}]
    for {set last [expr {[llength $run] - 1}]} {$last >= 0 && ![lindex $run $last 4]} {incr last -1} {}
    if {$last < 0} {
      error "no flop of the $clock run can launch a lockup latch"
    }
    set run [concat [lreplace $run $last $last] [list [lindex $run $last]]]
    lappend inserts [list $best $run]
  }
  foreach insert [lsort -integer -decreasing -index 0 $inserts] {
    lassign $insert at run
    set main [linsert $main $at {*}$run]
  }
  return $main
}

# scan ports
# Chains are given to the port pairs from west to east, as the slices lie.
proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set pairs {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no port pair for chain $index"
  }
  set x [expr {[llength [$scan_in getBPins]] ? ([pin_x $scan_in] + [pin_x $scan_out]) / 2 : $index}]
  lappend pairs [list $x $index]
}
set port_order [lmap pair [lsort -real -index 0 $pairs] {lindex $pair 1}]

# The RTL ties every scan output low through a buffer from a tie cell. The buffer stays as the
# port driver and moves onto the chain, and a tie cell left without loads is removed.
proc signal_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
}

proc remove_idle_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    set connected [lmap other [signal_iterms $inst] {expr {[$other getNet] eq "NULL" ? [continue] : $other}}]
    if {[regexp {__conb_} [[$inst getMaster] getName]] && ![llength $connected]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc take_scan_output {bterm chain_end} {
  global block buffer_master
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $chain_end
    remove_idle_tie $tie_net
    return
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    if {![llength [lmap other [signal_iterms $inst] {expr {[$other getNet] eq "NULL" ? [continue] : $other}}]]} {
      odb::dbInst_destroy $inst
    }
  }
  set name "scan_out_buffer_[string map {[ {} ] {}} [$bterm getName]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm X] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

# A buffer beside an input pin takes over every load of the port's net. insert_buffer on these
# nets crashed OpenROAD on the stitched database, so the buffer is made in the database.
proc buffer_input {bterm} {
  global block buffer_master
  set net [$bterm getNet]
  set name "input_buffer_[string map {[ {} ] {}} [$bterm getName]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set buffered [odb::dbNet_create $block $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffered
}

foreach port {scan_en test_mode} {
  buffer_input [$block findBTerm $port]
}

# stitching
set lockups 0
set chain_file [open $::build/scan_chains.txt w]
puts $chain_file "# chain position kind instance clock"
set lengths {}
foreach slice $slices index $port_order {
  set order [slice_order $slice $main_domain $band]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $net
  }
  set net [buffer_input [$block findBTerm "scan_in\[$index\]"]]
  set previous NULL
  set position 0
  foreach unit $order {
    foreach inst [lindex $unit 3] {
      set clock [dict get $domain [$inst getName]]

      # The latch opens while the launching clock is low, so the capturing domain's edge
      # still sees the bit of the previous shift cycle whatever the skew between the two.
      if {$previous ne "NULL" && [dict get $domain [$previous getName]] ne $clock} {
        set name "scan_lockup_${index}_$position"
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $net
        set from [$previous getBBox]
        set to [$inst getBBox]
        $latch setLocation [expr {([$from xMin] + [$to xMin]) / 2}] [expr {([$from yMin] + [$to yMin]) / 2}]
        $latch setPlacementStatus PLACED
        puts $chain_file "$index $position lockup $name [dict get $domain [$previous getName]]"
        incr lockups
      }

      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        error "[$inst getName] is already stitched"
      }
      $scan_data connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
      }
      puts $chain_file "$index $position flop [$inst getName] $clock"
      incr position
      set previous $inst
    }
  }
  take_scan_output [$block findBTerm "scan_out\[$index\]"] $net
  lappend lengths $position
  set first [lindex $order 0 3 0]
  set last [lindex $order end 3 end]
  puts [format "stitch: chain %d, %4d flops, from %s (%.0f, %.0f) to %s (%.0f, %.0f)" $index $position \
    [$first getName] {*}[lrange [lindex $order 0] 0 1] [$last getName] {*}[lrange [lindex $order end] 0 1]]
}
close $chain_file

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "stitch: %d chains of %d to %d flops (%.2f%% apart), %d lockup latches" \
  [llength $lengths] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $lockups]
if {$longest - $shortest > 0.05 * $longest} {
  error "chain lengths differ by more than 5%"
}

# The long nets to the scan ports and across the slices get buffers like any other net.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

save_stage $::build/stitch.odb
