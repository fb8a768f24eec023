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

# The tree builder balances each gate's subtree against the free registers. In the column
# floorplan, leaving that out (-no_insertion_delay) took setup after repair from -0.77 to
# -0.08 ns. In the row floorplan it works the other way: without balancing, the free registers
# sat 1.2 ns ahead of the gated ones and setup after repair was -1.65 ns, against -0.58 ns with
# it, for 2,148 hold buffers instead of 6.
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

# lite_clk is core_clk divided outside the block with edges aligned at the pins, and every path
# between them is timed as a single-cycle path. The core tree is much deeper, because its delay
# buffers balance the gated branches, so lite_clk gets a chain of clock buffers after its port
# until both mean register arrivals agree at the slow corner.
proc clock_offset {} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival core_clk $::slow_corner] - [mean_clock_arrival lite_clk $::slow_corner]}]
}

proc lengthen_clock {port count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set net [[$block findBTerm $port] getNet]
  set end $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
    }
  }
  set existing [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${port}_balance_*]]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  for {set i 0} {$i < $count} {incr i} {
    set name ${port}_balance_[expr {$existing + $i}]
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

set offset [clock_offset]
puts [format "cts: core_clk registers %.3f ns after lite_clk's at %s" $offset $::slow_corner]
if {$offset > 0.1} {
  set trial [expr {max(1, int($offset / 0.3))}]
  lengthen_clock lite_clk $trial
  set left [clock_offset]
  set step [expr {($offset - $left) / $trial}]
  set more [expr {int(round($left / $step))}]
  if {$more > 0} {
    lengthen_clock lite_clk $more
  }
  puts [format "cts: %d buffers of %.3f ns on lite_clk, %.3f ns left" [expr {$trial + $more}] $step [clock_offset]]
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
