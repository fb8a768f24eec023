# Kit-update ECO on the frozen routed database, up to the global route of the nets it changed

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/kit.tcl

open_kit_stage $::env(FROZEN_ODB)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_spef -corner $::slow_corner $::build/frozen_max.spef
read_spef -corner $::fast_corner $::build/frozen_min.spef

set block [ord::get_db_block]
set db [ord::get_db]
set frozen_masters [standard_cell_masters]
set standard_cells [dict size $frozen_masters]
set limit_pct [setting eco change_limit_pct]
puts "eco: $standard_cells standard cells in the frozen database, [banned_instance_count] banned"

# Added, removed and resized standard cells between two name-to-master maps
proc changes_between {before after} {
  set added 0
  set removed 0
  set resized 0
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $master} {
      incr resized
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  return [list $added $removed $resized]
}

proc report_changes {step before} {
  set now [standard_cell_masters]
  lassign [changes_between $before $now] added removed resized
  lassign [changes_between $::frozen_masters $now] total_added total_removed total_resized
  set total [expr {$total_added + $total_removed + $total_resized}]
  puts [format "eco: %s added %d removed %d resized %d; since the frozen database %d changes, %.2f%% of %d (limit %s%%)" \
    $step $added $removed $resized $total [expr {100.0 * $total / $::standard_cells}] $::standard_cells $::limit_pct]
  return $now
}

# place, orientation and master of every instance, and the pins of every signal net
set frozen_places [dict create]
foreach inst [$block getInsts] {
  dict set frozen_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set frozen_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set frozen_pins [$net getName] [net_pins $net]
  }
}

remove_fillers

# the layer adjustment of the frozen global route, so that the rerouted nets see its capacity
set_global_routing_layer_adjustment [join [setting routing signal_layers] -] $::env(ROUTING_ADJUSTMENT)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Banned cells. Each takes the lowest allowed drive of its own function. The dlymetal6s
# family has no allowed drive, so each delay cell becomes the allowed buffer nearest to it in
# delay at tt_025C_1v80, and hold repair mends the difference.
# a222oi_1 has no larger drive at all: it keeps its name as an a21oi_1 whose third input is an
# a22o_1 of the first two pairs, which makes two changed instances.
set delay_twins {
  sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlygate4sd1_1
  sky130_fd_sc_hd__dlymetal6s6s_1 sky130_fd_sc_hd__clkdlybuf4s25_1
}

proc allowed_twin {master_name} {
  if {[dict exists $::delay_twins $master_name]} {
    return [$::db findMaster [dict get $::delay_twins $master_name]]
  }
  regexp {^(.*)_([0-9]+)$} $master_name -> base drive
  foreach candidate {0 1 2 4 8 12 16} {
    set name ${base}_$candidate
    if {$candidate > $drive && $name ni $::banned_cells} {
      set twin [$::db findMaster $name]
      if {$twin ne "NULL"} {
        return $twin
      }
    }
  }
  error "$master_name has no allowed cell of the same function"
}

proc rebuild_a222oi {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set pairs [odb::dbInst_create $block [$::db findMaster sky130_fd_sc_hd__a22o_1] ${name}_pairs]
  set output [odb::dbInst_create $block [$::db findMaster sky130_fd_sc_hd__a21oi_1] $name]
  set inner [odb::dbNet_create $block ${name}_pairs_or]
  foreach pin {A1 A2 B1 B2} {
    [$pairs findITerm $pin] connect [dict get $nets $pin]
  }
  [$pairs findITerm X] connect $inner
  [$output findITerm A1] connect [dict get $nets C1]
  [$output findITerm A2] connect [dict get $nets C2]
  [$output findITerm B1] connect $inner
  [$output findITerm Y] connect [dict get $nets Y]
  foreach cell [list $pairs $output] {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
}

set step_start [standard_cell_masters]
set replaced [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $::banned_cells} {
    continue
  }
  if {$master_name eq "sky130_fd_sc_hd__a222oi_1"} {
    rebuild_a222oi $inst
    dict incr replaced "$master_name -> a21oi_1 and a22o_1"
  } else {
    set twin [allowed_twin $master_name]
    $inst swapMaster $twin
    dict incr replaced "$master_name -> [$twin getName]"
  }
}
dict for {change count} $replaced {
  puts "eco: replaced $count: $change"
}
global_connect
set step_start [report_changes "banned cells" $step_start]

# Repair on the updated capacitance. Every net that the repair leaves untouched keeps its
# extracted parasitics, and the resizer estimates the ones it changes.
report_kit_figures replaced
repair_design
set step_start [report_changes "repair_design" $step_start]
repair_timing -setup -repair_tns 50 -max_passes [setting eco setup_passes] -verbose
set step_start [report_changes "setup repair" $step_start]
repair_timing -hold -hold_margin [setting eco hold_margin] -max_buffer_percent [setting eco hold_buffer_pct] -verbose
set step_start [report_changes "hold repair" $step_start]

# Only new and resized cells may move, so every other cell is locked while they are
# legalized.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_places $name] && [lindex [dict get $frozen_places $name] 3] eq [[$inst getMaster] getName]} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set report $::build/reports/eco_placement.rpt
if {[catch {detailed_placement -max_displacement [setting eco max_displacement] -report_file_name $report} message]} {
  puts "eco: legalization within [setting eco max_displacement] um failed ($message), retried within [setting eco retry_displacement] um"
  if {[catch {detailed_placement -max_displacement [setting eco retry_displacement] -report_file_name $report} message]} {
    # A few new cells can find no gap at all among the locked ones in a full region. Frozen
    # logic cells may then step aside, while the tree and the registers stay where they are.
    set freed 0
    foreach {inst status} $held {
      set master [$inst getMaster]
      if {[$master isSequential] || [regexp {clkbuf|clkinv|dlclkp|clkdlybuf|tapvpwrvgnd} [$master getName]]} {
        continue
      }
      set drives_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set drives_clock 1
        }
      }
      if {!$drives_clock} {
        $inst setPlacementStatus PLACED
        incr freed
      }
    }
    puts "eco: legalization failed again ($message), retried with $freed frozen logic cells free to move"
    detailed_placement -max_displacement [setting eco retry_displacement] -report_file_name $report
  }
}
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_places $name] &&
      [lrange [dict get $frozen_places $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco: $moved frozen instances moved"

# A net whose pins changed or moved loses its detailed wires, so that the router takes it
# from the new guides. The others keep theirs.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
      if {![dict exists $frozen_places [$inst getName]] || [dict get $frozen_places [$inst getName]] ne $place} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets lose their wires for the reroute"

set congestion $::build/reports/eco_congestion.rpt
file delete $congestion
if {$::env(ALLOW_ROUTING_FAULTS)} {
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
} else {
  global_route -end_incremental -congestion_report_file $congestion
}

report_changes "the ECO" $frozen_masters
puts "eco: [banned_instance_count] banned instances left"
save_stage $::build/grt.odb
