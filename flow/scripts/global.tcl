# Timing-driven global placement and design repair

source [file dirname [info script]]/common.tcl

open_stage $::build/pdn.odb

require_constrained

proc row_boxes {} {
  return [lmap row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

proc on_rows {rows x y width} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x + $width <= $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The nearest point of each row segment that holds a cell of this width
proc row_points {rows x y width} {
  set points {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < $width} {
      continue
    }
    lappend points [list [expr {min(max($x, $x0), $x1 - $width)}] $y0]
  }
  return $points
}

# Half-perimeter of a net's other pins together with one point
proc net_length_with {boxes x y} {
  set total 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
  }
  return $total
}

proc move_off_row_cells {} {
  set rows [row_boxes]
  set moved 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    if {[on_rows $rows $x $y $width]} {
      continue
    }

    # bounding boxes of each signal net's other pins
    set boxes {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] ox oy
          lappend xs $ox
          lappend ys $oy
        }
      }
      foreach port [$net getBTerms] {
        lassign [$port getFirstPinLocation] - px py
        lappend xs $px
        lappend ys $py
      }
      if {[llength $xs]} {
        lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
          [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      }
    }

    # The distance moved counts beside the nets' length, which is blind to the macros, so that a
    # point across an SRAM wins only where the nets gain more than the move.
    set best {}
    set best_cost 0
    foreach place [row_points $rows $x $y $width] {
      lassign $place px py
      set cost [expr {[net_length_with $boxes $px $py] + abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $place
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      incr kept
      continue
    }
    $inst setLocation {*}$best
    incr moved
  }
  puts "off-row cells: $moved moved onto a row, $kept left to the legalizer"
}

# channels between macros where cells would crowd the pins
set blockage_density [setting placement soft_blockage_density]
if {$blockage_density > 0} {
  foreach {name box} [plan_regions] {
    if {[regexp {^(north|south)_gap[0-9]$} $name]} {
      create_blockage -region $box -max_density [expr {round(100 * $blockage_density)}] -soft
    }
  }
}

# Synthesis leaves one tie cell for each constant of a module, whose net can then reach several
# macros across the block. Each load gets a tie of its own, which the placer puts beside it.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

set placeable 0.0
set placed 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set placeable [expr {$placeable + [um [$box dx]] * [um [$box dy]]}]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "place: cells %.0f um2 in %.0f um2 of rows (%.1f%%)" $placed $placeable [expr {100.0 * $placed / $placeable}]]

set placement_options [list -timing_driven -density [setting placement density]]
if {![setting placement keep_timing_buffers]} {
  lappend placement_options -keep_resize_below_overflow 0
}
if {[setting placement routability_driven]} {
  lappend placement_options -routability_driven
  if {[setting placement routability_use_grt]} {
    set_global_routing_layer_adjustment [join [setting routing signal_layers] -] 0.2
    lappend placement_options -routability_use_grt
  }
}

# unit seeds
# With seeds in the settings, each unit named there is moved as a whole into its planned area
# after the initial placement, and Nesterov placement starts from there, so each unit grows from
# beside the SRAM faces that it uses instead of from one clump at the core centre. The flow runs
# without them (runs/place_10_unit_seeds.rst).
set seeds [setting placement unit_seeds]
if {[llength $seeds]} {
  global_placement -skip_nesterov_place
  set regions [plan_regions]
  set seed_density [setting placement seed_density]
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set chosen ""
    foreach seed $seeds {
      set prefix [dict get $seed prefix]
      if {[string first $prefix $name] == 0 && [string length $prefix] > [string length $chosen]} {
        set chosen $prefix
      }
    }
    if {$chosen ne ""} {
      dict lappend members $chosen $inst
    }
  }
  foreach seed $seeds {
    set prefix [dict get $seed prefix]
    if {![dict exists $members $prefix]} {
      error "unit seed $prefix matches no cell"
    }
    set cells [dict get $members $prefix]
    lassign [dict get $regions [dict get $seed region]] region_x0 region_y0 region_x1 region_y1
    lassign [dict get $seed part] from_x from_y to_x to_y
    set x0 [expr {$region_x0 + $from_x * ($region_x1 - $region_x0)}]
    set x1 [expr {$region_x0 + $to_x * ($region_x1 - $region_x0)}]
    set y0 [expr {$region_y0 + $from_y * ($region_y1 - $region_y0)}]
    set y1 [expr {$region_y0 + $to_y * ($region_y1 - $region_y0)}]

    # The seed is shrunk about the centre of its part until its cells would fill the rows there
    # at the seed density. A seed that starts spread below the placer's first timing-driven
    # overflow makes it repair and keep buffers on the seed's long nets.
    set area 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set scale [expr {min(1.0, sqrt($area / $seed_density / (($x1 - $x0) * ($y1 - $y0))))}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set half_width [expr {$scale * ($x1 - $x0) / 2}]
    set half_height [expr {$scale * ($y1 - $y0) / 2}]
    lassign [list [expr {$centre_x - $half_width}] [expr {$centre_x + $half_width}]] x0 x1
    lassign [list [expr {$centre_y - $half_height}] [expr {$centre_y + $half_height}]] y0 y1

    # The unit's spread in the initial placement, from its 5th to its 95th percentile, is scaled
    # onto the seed, so that its own arrangement survives the move.
    set count [llength $cells]
    set xs [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 1}]]
    set low [expr {$count / 20}]
    set high [expr {$count - 1 - $count / 20}]
    set spread_x [um [lindex $xs $low]]
    set spread_y [um [lindex $ys $low]]
    set width [expr {max(1.0, [um [lindex $xs $high]] - $spread_x)}]
    set height [expr {max(1.0, [um [lindex $ys $high]] - $spread_y)}]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set x [expr {min($x1, max($x0, $x0 + ($x1 - $x0) * ([um $x] - $spread_x) / $width))}]
      set y [expr {min($y1, max($y0, $y0 + ($y1 - $y0) * ([um $y] - $spread_y) / $height))}]
      $inst setLocation [dbu $x] [dbu $y]
    }
    puts [format "seed: %-40s %6d cells, %.0f um2, at x %.1f to %.1f, y %.1f to %.1f" \
      $prefix $count $area $x0 $x1 $y0 $y1]
  }

  lappend placement_options -skip_initial_place \
    -init_density_penalty [setting placement seed_density_penalty]
}
# The timing-driven placer's repair may not buffer the net between the two stages of a
# synchronizer: that adds delay inside the metastability window, and scan stitching needs the
# first stage to drive the second directly. Synchronizers are the sync_2ff instances of the
# synthesized netlist.
set synchronizer_nets {}
set synchronizers {}
set netlist [open $::build/synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\sync_2ff\$faience_rro\.(\S+)} $line -> path]} {
    lappend synchronizers $path
  }
}
close $netlist
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {/ . \\ {}} [$inst getName]]
  foreach path $synchronizers {
    if {[string first $path.stage1\$ $name] == 0} {
      set net [[$inst findITerm Q] getNet]
      $net setDoNotTouch 1
      lappend synchronizer_nets $net
    }
  }
}
if {![llength $synchronizers] || [llength $synchronizer_nets] != [llength $synchronizers]} {
  error "[llength $synchronizers] synchronizers in $::build/synth.v, but [llength $synchronizer_nets] first stages found"
}
puts "global: [llength $synchronizer_nets] synchronizer nets kept from repair"

global_placement {*}$placement_options

# The detailed placer reads a partial blockage as a hard one, so the blockages go once the
# global placer has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Each descriptor bank's write registers go to the band at the mouth of the channel west of the
# bank, spread over a grid there, before repair and legalization. A region for them made the
# global placer diverge (GPL-0304), and left free the placer put them at the strip end.
set region_height [setting macros write_register_region]
set block [ord::get_db_block]
set regions [plan_regions]
lassign [dict get $regions band] - band_y0 - band_y1
foreach row {north south} {
  set labels [west_to_east $regions [dict get [setting macros rows] $row]]
  foreach label $labels index [lsearch -all $labels *] {
    if {![string match D? $label]} {
      continue
    }
    lassign [dict get $regions ${row}_gap$index] x0 - x1 -
    set y0 [expr {$row eq "north" ? $band_y1 - $region_height : $band_y0}]
    set bank [string index $label 1]
    set members {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match "*descriptor_store/g_bank\\\[$bank\\\].bank_*" $name] ||
          [string match "*descriptor_store/g_bank\\\[$bank\\\].u_bank_gate/*" $name]} {
        lappend members $inst
      }
    }
    if {![llength $members]} {
      error "no write register of $label found"
    }
    set columns 6
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {$region_height / ceil(double([llength $members]) / $columns)}]
    foreach inst $members position [lsearch -all $members *] {
      set x [expr {$x0 + $step_x * ($position % $columns + 0.25)}]
      set y [expr {$y0 + $step_y * ($position / $columns)}]
      $inst setLocation [dbu $x] [dbu $y]
    }
    puts [format "write registers of %s: %d cells at x %.2f to %.2f, y %.2f to %.2f" $label \
      [llength $members] $x0 $x1 $y0 [expr {$y0 + $region_height}]]
  }
}

# Every data port gets a buffer of its own beside its pin. buffer_ports leaves out the clocks
# and the inputs under case analysis (scan_en and test_mode, which the stitch stage buffers),
# and it must be given the cell, or it takes a clock delay buffer.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

estimate_parasitics -placement
repair_design

# Setup repair on the placement estimate, in functional mode, before legalization. Without it
# the placed core_clk paths missed by 1.2 ns (runs/place_6_freeze.rst).
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10

# Functional mode holds scan_en and test_mode constant, and the resizer leaves constant nets
# unrepaired, so their buffer trees are built with the case analysis lifted. The next stage
# reads the constraints afresh.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

# Off-row cells to the side of their nets
# Repair puts buffers on the Steiner points of nets that the placer drew straight over an SRAM,
# and legalization then takes the nearest free site, often in the channel across the macro.
# Each cell that stands off the rows is moved first to the row point where its nets and its move
# together are shortest.
if {[setting placement snap_off_row_cells]} {
  move_off_row_cells
}

foreach net $synchronizer_nets {
  $net setDoNotTouch 0
}

save_stage $::build/global.odb
