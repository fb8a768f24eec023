# Clock trees, SRAM clock pins, then setup and hold repair with the tree's port budgets

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

open_late_stage $::build/place.odb 0
require_constrained

set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree builder would put the SRAMs on a macro tree of their own and clock them well before
# the flops that read them. Their clock pins are taken off the tree and later joined to the
# leaf nearest each pin, so that they are balanced against the surrounding registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::sram_masters} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins held off the tree"

# The RTL instantiates every clock gate at drive 1, which cannot drive a gated branch of a
# hundred registers at the slow corner without a slew of several nanoseconds ahead of the tree
# below it. Every gate is taken at drive 4 before the tree is built.
set gate_strong [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
    $inst swapMaster $gate_strong
    incr gates
  }
}
puts "cts: $gates clock gates taken at drive 4"

# The tree builder puts the clock gates and the free registers on trees of their own. In the
# column floorplan, building one tree for both (-no_insertion_delay) took setup after repair
# from -0.77 to -0.08 ns. In the row floorplan it works the other way: the free registers sat
# 1.2 ns ahead of the gated ones and setup after repair was -1.65 ns, against -0.58 ns with
# two trees, for 2,148 hold buffers instead of 6.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -apply_ndr none -dont_use_dummy_load

# Nearest leaf for each SRAM clock pin: a tree buffer of the pin's old clock that drives
# register clock pins directly.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *clkbuf* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![string match *clkinv* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves_of {}
foreach {iterm root} $sram_clocks {
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [leaf_nets $root]
  }
  lassign [$iterm getAvgXY] - x y
  set best ""
  foreach net [dict get $leaves_of $root] {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] - dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect [lindex $best 1]
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[lindex $best 1] getName] [um [lindex $best 0]]]
}

# constraints again, now with the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)

# The builder's delay buffers balance the branches with its own latency model, which at the slow
# corner left branches up to 1.8 ns apart and put a chain of seven clkbuf_16 ahead of the free
# registers. They are taken out, and the branches are balanced from timing further down.
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)delaybuf_[0-9]+_} [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "cts: $removed delay buffers of the builder removed"

# The core_clk pin drove the tree's root 1,170 um away without a buffer, which cost 0.9 ns and
# a 1.3 ns slew into the root at the slow corner. A clkbuf_16 at the pin drives that wire now.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set pin_box [$port getBBox]
set core [$block getCoreArea]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] core_clk_port_buffer]
$buffer setLocation [$pin_box xCenter] [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
$buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block core_clk_port_buffer]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $root_net

# Sizes and branch delays are judged at legal places. The builder places some buffers on top of
# an SRAM, for example the two top buffers of lite_clk's register tree over D2, and legalization
# can take them to opposite sides of the SRAM, 700 um apart.
detailed_placement -max_displacement {1000 200}

# Clock buffers below the clock ports, as {depth name}
proc tree_buffers {} {
  set block [ord::get_db_block]
  set found {}
  foreach port {core_clk lite_clk rx_clk} {
    set pending [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net depth
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        if {[string match *clkbuf* $master]} {
          lappend found [list $depth [$inst getName]]
        } elseif {![string match *dlclkp* $master]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $found
}

proc load_slew {name} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Every tree buffer takes the smallest clkbuf whose loads see at most 0.23 ns at the slow corner,
# which is about 150 ps at tt_025C_1v80. A swap drops the estimated wire of every net that the
# cell touches, so the wire is estimated again before each depth, from the leaves up.
set slew_limit 0.23
set by_depth {}
foreach item [tree_buffers] {
  dict lappend by_depth {*}$item
}
set sizes {}
foreach depth [lsort -integer -decreasing [dict keys $by_depth]] {
  estimate_parasitics -placement
  foreach name [dict get $by_depth $depth] {
    set inst [get_cells $name]
    set chosen 16
    foreach size {1 2 4 8 16} {
      replace_cell $inst sky130_fd_sc_hd__clkbuf_$size
      if {[load_slew $name] <= $slew_limit} {
        set chosen $size
        break
      }
    }
    if {$chosen == 16} {
      replace_cell $inst sky130_fd_sc_hd__clkbuf_16
    }
    dict incr sizes $chosen
  }
}
estimate_parasitics -placement
set over 0
foreach item [tree_buffers] {
  if {[load_slew [lindex $item 1]] > $slew_limit} {
    incr over
  }
}
puts "cts: tree buffers by drive [lsort -stride 2 -integer $sizes], $over above $slew_limit ns even at drive 16"

# A branch is a clock gate with its registers, or a register tree below its top buffer.
proc branch_head {db_inst} {
  set net [[$db_inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      return [$driver findITerm CLK]
    }
    if {[string match clkbuf_regs_* [$driver getName]]} {
      return [$driver findITerm A]
    }
    if {![string match *clkbuf* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# {head {mean count}} at the slow corner
proc branch_means {clock} {
  estimate_parasitics -placement
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {![dict exists $corners $::slow_corner]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[$db_inst findITerm CLK] eq "NULL"} {
      continue
    }
    set head [branch_head $db_inst]
    if {$head ne ""} {
      dict lappend times $head [expr {[dict get $corners $::slow_corner] * 1e9}]
    }
  }
  set means {}
  dict for {head values} $times {
    dict set means $head [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  return $means
}

# A chain of the given cells between a branch head's pin and its net, placed at the pin
proc delay_head {iterm masters prefix} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] - x y
  set existing [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}_*]]
  $iterm disconnect
  set end $net
  set index $existing
  foreach master $masters {
    set name ${prefix}_$index
    incr index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block $name]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $end
    [$buffer findITerm X] connect $next
    set end $next
  }
  $iterm connect $end
}

# Early branches are delayed at their head until their mean reaches the clock's 90th
# percentile, so the few latest branches set no target for the rest. The first round takes a
# clkdlybuf4s50_1 for each whole 0.8 ns, and every round then adds clkbuf_2 cells by the delay
# that each branch gained per cell in the round before.
proc balance_branches {clock} {
  set means [branch_means $clock]
  set weighted {}
  dict for {head item} $means {
    lassign $item mean count
    lappend weighted {*}[lrepeat $count $mean]
  }
  set weighted [lsort -real $weighted]
  set target [lindex $weighted [expr {int(0.9 * ([llength $weighted] - 1))}]]
  puts [format "cts: %s %d branches, means from %.3f to %.3f ns, target %.3f" $clock [dict size $means] \
    [lindex $weighted 0] [lindex $weighted end] $target]
  set steps {}
  for {set round 0} {$round < 4} {incr round} {
    set added 0
    set pending {}
    dict for {head item} $means {
      set early [expr {$target - [lindex $item 0]}]
      set masters {}
      if {$round == 0} {
        set slow [expr {int($early / 0.8)}]
        set masters [lrepeat $slow sky130_fd_sc_hd__clkdlybuf4s50_1]
        set early [expr {$early - 0.8 * $slow}]
      }
      set step [expr {[dict exists $steps $head] ? [dict get $steps $head] : 0.2}]
      if {$early > 0.6 * $step} {
        lappend masters {*}[lrepeat [expr {min(4, max(1, int(round($early / $step))))}] sky130_fd_sc_hd__clkbuf_2]
      }
      if {[llength $masters]} {
        delay_head $head $masters ${clock}_branch_delay
        if {$round > 0} {
          dict set pending $head [list [lindex $item 0] [llength $masters]]
        }
        incr added [llength $masters]
      }
    }
    if {!$added} {
      break
    }
    set means [branch_means $clock]
    dict for {head item} $pending {
      lassign $item before count
      set gained [expr {([lindex [dict get $means $head] 0] - $before) / $count}]
      if {$gained > 0.02} {
        dict set steps $head $gained
      }
    }
    set values [lmap item [dict values $means] {lindex $item 0}]
    puts [format "cts: %s round %d, %d cells, means from %.3f to %.3f ns" $clock $round $added \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

foreach clock {core_clk rx_clk lite_clk} {
  balance_branches $clock
}

# lite_clk is core_clk divided outside the block with edges aligned at the pins, and every path
# between them is timed as a single-cycle path. The core tree is much deeper, because it has
# hundreds of gated branches balanced against each other, so lite_clk gets a chain of clock
# buffers after its port until both mean register arrivals agree at the slow corner. In shift
# mode the tester drives rx_clk in phase with core_clk as well, and the functional paths into the
# reset and FIFO synchronizers are then timed for hold across the domains, so rx_clk is balanced
# the same way.
# Functional timing does not see it, because port budgets count from each clock's own mean.
proc clock_offset {clock} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival core_clk $::slow_corner] - [mean_clock_arrival $clock $::slow_corner]}]
}

# A chain of clkbuf_8 right after the driver of a clock net, which then drives all old loads
proc lengthen_net {net count prefix {only {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set loads {}
  set place ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set place [lrange [$iterm getAvgXY] 1 2]
    } else {
      lappend loads $iterm
    }
  }
  # A port net's chain stands at the pin. Placed at the first load, it followed whichever load
  # came first, and on lite_clk, whose two trees start 700 um apart, the rounds alternated between
  # them and left every link of the chain 700 um long.
  if {$place eq "" && [llength [$net getBTerms]]} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set core [$block getCoreArea]
    set place [list [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}] \
      [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]]
  }
  if {$place eq ""} {
    set place [lrange [[lindex $loads 0] getAvgXY] 1 2]
  }
  # Given some of the loads, only they move behind the chain, which stands at their centre.
  if {[llength $only]} {
    set loads $only
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - pin_x pin_y
      set sum_x [expr {$sum_x + $pin_x}]
      set sum_y [expr {$sum_y + $pin_y}]
    }
    set place [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  }
  lassign $place x y
  set existing [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}_*]]
  set end $net
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_[expr {$existing + $i}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block $name]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $end
    [$buffer findITerm X] connect $next
    set end $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $end
  }
}

# Buffers go in at most four at a time, each round sized by the delay that the last one gave,
# and the loop stops within half a buffer of the core mean.
proc balance_to_core {clock} {
  set offset [clock_offset $clock]
  puts [format "cts: core_clk registers %.3f ns after %s's at %s" $offset $clock $::slow_corner]
  set step 0.2
  set total 0
  for {set round 0} {$round < 12 && $offset > $step / 2} {incr round} {
    set count [expr {min(4, max(1, int(0.5 * $offset / $step)))}]
    lengthen_net [[[ord::get_db_block] findBTerm $clock] getNet] $count ${clock}_balance
    incr total $count
    set left [clock_offset $clock]
    if {$left < $offset} {
      set step [expr {($offset - $left) / $count}]
    }
    puts [format "cts: %d more on %s, %.3f ns left" $count $clock $left]
    set offset $left
  }
  puts [format "cts: %d buffers on %s, last %.3f ns each, %.3f ns left" $total $clock $step $offset]
}

# The balanced port's own net is the chain's first net, so a second round lengthens after the
# first chain's input and keeps it in one piece.
balance_to_core lite_clk
balance_to_core rx_clk

# Registers that an input port reaches or that reach an output port, by clock
proc port_registers {} {
  set registers {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set instance [[[$path_end vertex] pin] instance]
    dict set registers [get_full_name $instance] $instance
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
    set instance [[lindex [[$path_end path] pins] 0] instance]
    dict set registers [get_full_name $instance] $instance
  }
  return $registers
}

# {instance ns} at the slow corner for the port registers of one clock
proc port_register_arrivals {clock registers} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name] && [dict exists $corners $::slow_corner]} {
      dict set arrivals $name [expr {[dict get $corners $::slow_corner] * 1e9}]
    }
  }
  return $arrivals
}

# The clock net that a register's branch hangs from: the output of the clock gate above it, or
# its leaf net if it has none
proc branch_net {instance} {
  set net [[[sta::sta_to_db_inst $instance] findITerm CLK] getNet]
  set leaf $net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $leaf
    }
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      return $net
    }
    if {![string match *clkbuf* $master] && ![string match *clkinv* $master]} {
      return $leaf
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc head_is_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Port registers must lie within 0.5 ns of their clock's mean at the slow corner. A branch whose
# port registers sit early is lengthened at its head, and the rest of the branch moves with it.
# The bound of 0.25 ns leaves room for the route.
proc align_port_registers {clock registers bound} {
  estimate_parasitics -placement
  set arrivals [port_register_arrivals $clock $registers]
  if {![llength $arrivals]} {
    return 0
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set branches {}
  set members {}
  dict for {name arrival} $arrivals {
    set instance [dict get $registers $name]
    set head [branch_net $instance]
    dict lappend branches $head $arrival
    dict lappend members $head [[sta::sta_to_db_inst $instance] findITerm CLK]
  }
  set moved 0
  dict for {net times} $branches {
    set early [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$early > $bound} {
      set count [expr {int(round($early / 0.25))}]
      # A gate's branch moves as a whole. A tree net without a gate can also drive buffers and
      # other registers across the block, so there only the port registers move.
      if {[head_is_gate $net]} {
        lengthen_net $net $count port_align
      } else {
        lengthen_net $net $count port_align [dict get $members $net]
      }
      incr moved
      puts [format "cts: %s, %d port registers %.3f ns early, %d buffers" [$net getName] \
        [llength $times] $early $count]
    }
  }
  set values [dict values $arrivals]
  puts [format "cts: %s port registers %d, mean %.3f, from %.3f to %.3f ns, %d branches lengthened" \
    $clock [dict size $arrivals] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $moved]
  return $moved
}

estimate_parasitics -placement
set port_names [port_registers]
foreach clock {core_clk lite_clk rx_clk} {
  if {[align_port_registers $clock $port_names 0.25]} {
    align_port_registers $clock $port_names 0.25
  }
}

# and once more, so that port budgets count from the balanced trees
read_constraints $::env(SDC)
require_constrained

estimate_parasitics -placement
report_clock_skew
report_corner_slack tree
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# setup at the slow corner first, then hold at the fast one with margin for routing
repair_timing -setup -repair_tns 50 -max_passes 20 -verbose
repair_timing -hold -hold_margin 0.1 -verbose

if {[catch {detailed_placement -max_displacement {1000 200}} message]} {
  save_stage $::build/cts_failed.odb
  error $message
}
check_placement -verbose
global_connect
foreach net [list [setting power nets power] [setting power nets ground]] {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_clock_skew
report_corner_slack cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage $::build/cts.odb
