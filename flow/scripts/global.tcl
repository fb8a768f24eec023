# Timing-driven global placement and design repair

source [file dirname [info script]]/common.tcl

open_stage $::build/pdn.odb

require_constrained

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
if {[setting placement routability_driven]} {
  lappend placement_options -routability_driven
}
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

save_stage $::build/global.odb
