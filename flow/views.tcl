# Hand-off views from the final database
set step $::env(VIEWS_STEP)

# A corner session keeps only its own corner of common.tcl. With both loaded,
# write_timing_model takes the latest clock-to-output delay over both, and in
# a fast session the slow corner, which has no parasitics, is often the later
# one (up to 86 ps too slow at FF in run 023).
if {$step in {slow fast}} {
  rename define_corners define_every_corner
  proc define_corners {args} {
    define_every_corner $::env(VIEWS_STEP)
  }
  rename read_liberty read_every_liberty
  proc read_liberty {args} {
    if {[lindex $args [lsearch -exact $args -corner]+1] eq $::env(VIEWS_STEP)} {
      read_every_liberty {*}$args
    }
  }
}
source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
set out $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# abstract and netlist
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract.lef

  # The abstract's obstructions end at the last shape, 2.3 um short of the top
  # edge in run 023, and they cover the implant layers too. They are replaced by
  # the die outline on every routing layer, since the block owns M1 to M7 over
  # its whole area.
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    format %.3f [expr {double($value) / $units}]
  }]
  set source [open $out/abstract.lef]
  set lef [open $out/foggia_brg.lef w]
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq "OBS"} break
    puts $lef $line
  }
  close $source
  puts $lef "  OBS"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $lef "    LAYER [$layer getName] ;"
      puts $lef "      RECT $outline ;"
    }
  }
  puts $lef "  END"
  puts $lef "END $::env(DESIGN_TOP)"
  puts $lef "END LIBRARY"
  close $lef
  file delete $out/abstract.lef

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/foggia_brg.v
  exit
}

# Hand-off constraints, one mode a session. The reference registers of the port
# budgets are chosen on the extracted parasitics of both corners, so the
# parasitics are read before the constraints.
if {$step in {func shift}} {
  foreach corner {slow fast} {
    read_spef -corner $corner $out/foggia_brg_$corner.spef
  }
  if {$step eq "shift"} {
    set ::env(FLOW_SDC) $::env(SHIFT_SDC)
  }
  constrain_design
  write_sdc -no_timestamp $out/foggia_brg_$step.sdc
  exit
}

# Parasitics and timing model, one corner a session. The model is written
# without set_driving_cell, because write_timing_model would add the input
# driver to every arc, the clock port's too (about 25 ps). It is written
# without set_load too, because the output load would be counted twice in
# every clock-to-output table (27 ps at SS in run 023).
set corner $step
set model_sdc $out/model_$corner.sdc
set sdc_in [open $::env(FLOW_SDC)]
set sdc_out [open $model_sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*(set_driving_cell|set_load) } $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/foggia_brg_$corner.spef
read_spef -corner $corner $out/foggia_brg_$corner.spef

set ::env(FLOW_SDC) $model_sdc
constrain_design
set_propagated_clock [all_clocks]
set model $out/foggia_brg_$corner.lib
write_timing_model -scene $corner -library_name foggia_brg_$corner -cell_name $::env(DESIGN_TOP) $model

set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> supply]} {
  error "views: $model has no nom_voltage"
}

# write_timing_model lists the supply ports as data inputs. They are turned
# into pg_pin groups, each with its voltage.
set voltages ""
foreach port [$block getBTerms] {
  set type [$port getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set voltage [expr {$type eq "POWER" ? $supply : 0}]
  set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltages "  voltage_map ($name, $voltage);\n"
  set group "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $role;\n    \}"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $group text]} {
    error "views: $model has no pin $name"
  }
}
if {![regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1$voltages" text]} {
  error "views: $model has no nom_voltage"
}
set file [open $model w]
puts -nonewline $file $text
close $file

source $::env(FLOW_SCRIPTS)/views_min_model.tcl
