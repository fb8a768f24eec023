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

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -apply_ndr none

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
