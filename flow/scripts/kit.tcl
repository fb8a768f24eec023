# The updated kit for the ECO stages, sourced after corners.tcl

if {![info exists ::env(KIT_DIR)]} {
  error "the ECO stages need KIT_DIR, the folder that make kit writes"
}

# The database keeps the technology that it was made with, whose layer RC the platform's
# set_layer_rc calls have since overwritten, and a second read_lef -tech only adds another
# technology beside it. So the updated LEF's layer RC is copied onto the database's own layers.
proc read_kit_layer_rc {lef} {
  set tech [ord::get_db_tech]
  set channel [open $lef]
  set layer ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s+(\S+)} $line]} {
      set layer ""
    } elseif {$layer ne ""} {
      foreach {pattern quantity} {
        {^\s*CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;} Capacitance
        {^\s*EDGECAPACITANCE\s+(\S+)\s*;} EdgeCapacitance
        {^\s*RESISTANCE\s+RPERSQ\s+(\S+)\s*;} Resistance
      } {
        if {[regexp $pattern $line -> value]} {
          set old [$layer get$quantity]
          $layer set$quantity $value
          # The database holds single precision, so equal figures differ in the last digits.
          if {abs($value - $old) > 1e-6 * abs($old)} {
            puts [format "kit: %s %s %.6g -> %.6g" [$layer getName] $quantity $old $value]
          }
        }
      }
    }
  }
  close $channel
}

# The do-not-use cells come from common.tcl, and open_late_stage keeps them out of repair.
proc open_kit_stage {input} {
  open_late_stage $input
  read_kit_layer_rc $::tech_lef
  set ::banned_cells $::kit_dont_use
  if {![llength $::banned_cells]} {
    error "the kit in $::env(KIT_DIR) has no do-not-use cell"
  }
  foreach cell $::banned_cells {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
      error "do-not-use cell $cell is not in the library"
    }
  }
  puts "kit: [llength $::banned_cells] cells do-not-use, rules from $::rcx_rules_dir"
}

# Standard cells as the ECO counts them: every cell of the kit but fill, decap, tap and
# antenna diodes, which carry no logic
proc standard_cell {master} {
  set name [$master getName]
  return [expr {[string match sky130_fd_sc_hd__* $name] &&
    ![regexp {__(fill|decap|tapvpwrvgnd|diode|fakediode)_} $name]}]
}

# Instance name to master name, over the standard cells
proc standard_cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[standard_cell $master]} {
      dict set masters [$inst getName] [$master getName]
    }
  }
  return $masters
}

proc banned_instance_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::banned_cells} {
      incr count
    }
  }
  return $count
}

# Slack by clock group, the slew and capacitance misses and the banned instances
proc report_kit_figures {label} {
  report_corner_slack $label
  puts "$label: max slew violations [sta::max_slew_violation_count]"
  puts "$label: max capacitance violations [sta::max_capacitance_violation_count]"
  puts "$label: banned instances [banned_instance_count]"
  report_check_types -max_slew -max_capacitance -violators > $::build/reports/${label}_electrical.rpt
}
