# Floorplan and scan targets on a placed database
source $::env(FLOW_SCRIPTS)/common.tcl
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults {}
proc um {value} { ord::dbu_to_microns $value }

# outline and utilisation
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.4) > 0.02} {
  lappend faults "core is [format %.3f $aspect] times taller than wide, not 1.4"
}

# The outline derived at RTL freeze, within one site and one row
if {abs($core_width - 222.8) > 0.054 || abs($core_height - 311.9) > 0.27} {
  lappend faults [format "core is %.2f by %.2f um, not the derived 222.8 by 311.9 um" $core_width $core_height]
}
set used 0.0
set cells 0
set slvt 0
set macros {}
# Fill and decap cells are left out, so that a filled layout reads as placed.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
}
set utilisation [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "utilisation %.1f%%, %d cells, SLVT %.1f%%" $utilisation $cells [expr {100.0 * $slvt / max($cells, 1)}]]
# Placement is held to 50% within 1.5 points. The tree, repair and ECO cells
# add about 2.5 points after placement (46.1% to 48.7% in run 023), so the
# final layout passes UTILISATION_BAND to allow for them.
lassign [expr {[info exists ::env(UTILISATION_BAND)] ? $::env(UTILISATION_BAND) : {48.5 51.5}}] least most
if {$utilisation < $least || $utilisation > $most} {
  lappend faults [format "utilisation %.1f%% is outside %s to %s%%" $utilisation $least $most]
}
if {$slvt > 0.32 * $cells} {
  lappend faults "SLVT is $slvt of $cells cells, over 32%"
}

# Halos: no row and no placement within 2 um of a macro. Cells are checked once
# they are legalized, since global placement may still overlap the blockages.
set halo [ord::microns_to_dbu 2.0]
proc inside_halo {box macro halo} {
  set keepout [$macro getBBox]
  expr {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo}
}
foreach macro $macros {
  foreach row [$block getRows] {
    if {[inside_halo [$row getBBox] $macro $halo]} {
      lappend faults "row [$row getName] lies within the halo of [$macro getName]"
    }
  }
  set box [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft]} continue
    if {[$area xMin] <= max([$box xMin] - $halo, [$core xMin]) && [$area yMin] <= max([$box yMin] - $halo, [$core yMin]) &&
        [$area xMax] >= min([$box xMax] + $halo, [$core xMax]) && [$area yMax] >= min([$box yMax] + $halo, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults "no placement blockage covers the halo of [$macro getName]"
  }
}
if {[info exists ::env(CHECK_LEGAL_CELLS)] && $::env(CHECK_LEGAL_CELLS)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    foreach macro $macros {
      if {[inside_halo [$inst getBBox] $macro $halo]} {
        lappend faults "[$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}

# Macro pins face the logic: read-return buffers west, write buffers east,
# tracker arrays toward the channel in the middle of the tracker column.
set tracker_edges {}
set read_west {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[[$macro getMaster] getName] ne "fakeram7_64x256"} {
    lappend tracker_edges [$box xMin] [$box xMax]
  } elseif {[string match *read_buffer* [$macro getName]]} {
    lappend read_west [$box xMin]
  }
}
if {![llength $tracker_edges] || ![llength $read_west]} {
  error "no tracker arrays or no read-return buffers found"
}
set tracker_middle [expr {([tcl::mathfunc::min {*}$tracker_edges] + [tcl::mathfunc::max {*}$tracker_edges]) / 2}]
set west_column_edge [expr {[tcl::mathfunc::min {*}$read_west] - $halo}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  switch -regexp [[$macro getMaster] getName] {
    fakeram7_64x256 {
      set east [string match *write_buffer* $name]
    }
    default {
      set east [expr {([$box xMin] + [$box xMax]) / 2 < $tracker_middle}]
    }
  }
  # The kit's macros have their pins on the west edge in R0.
  set orient [expr {$east ? "MY" : "R0"}]
  if {[$macro getOrient] ne $orient} {
    lappend faults "macro $name is [$macro getOrient], not $orient with its pins facing [expr {$east ? "east" : "west"}]"
  }
}

# pin sides and layers
set die [$block getDieArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set member_low {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if {$box eq ""} {
    lappend faults "port $name has no pin"
    continue
  }
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {[regexp {^cxl(\d)_} $name -> port]} {
    set want west
    set layers {M4 M6}
    if {($port == 0) != ($y > $middle)} {
      lappend faults "port $name is in the wrong half of the west edge"
    }
  } elseif {[regexp {^mem(\d)_} $name -> member]} {
    set want east
    set layers {M4 M6}
    dict lappend member_low $member $y
  } else {
    set want south
    set layers {M5}
    if {$x > $west_column_edge} {
      lappend faults "port $name is not under the west column"
    }
  }
  if {$side ne $want || $layer ni $layers} {
    lappend faults "port $name is on the $side edge on $layer, not the $want edge on $layers"
  }
}
foreach upper {0 1 2} {
  set lower [expr {$upper + 1}]
  if {[dict exists $member_low $upper] && [dict exists $member_low $lower] &&
      [tcl::mathfunc::min {*}[dict get $member_low $upper]] < [tcl::mathfunc::max {*}[dict get $member_low $lower]]} {
    lappend faults "member $upper pins are not all north of member $lower"
  }
}

# routing layers: M7 is the top routing layer, and the flow routes on M2 to M7
set top ""
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { set top [$layer getName] }
}
if {$top ne "M7"} {
  lappend faults "top routing layer is $top"
}
set route_settings [read [open $::env(PLATFORM_DIR)/fastroute.tcl]]
set clock_settings [read [open $::env(FLOW_SCRIPTS)/routing_layers.tcl]]
if {![regexp {set_routing_layers -signal M2-M7} $route_settings] || ![regexp {\nset_routing_layers -clock M4-M5} $clock_settings]} {
  lappend faults "routing layers are not M2-M7 for signals and M4-M5 for clock trunks"
}

# Scan: every flop is an SDFH with SE on scan_en. The reset synchronizers'
# DFFASRHQN flops are the only exception, because no scan flop has an
# asynchronous reset. After routing the enable passes through chains of more
# than 32 repair buffers.
proc driven_by_port {net port} {
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![driven_by_port $net scan_en]} {
      lappend faults "scan flop [$inst getName] has SE off scan_en"
    }
  } elseif {[regexp {^(DFF|SDFL)} $master] && ![string match DFFASRHQN* $master]} {
    lappend faults "flop [$inst getName] is a $master without scan"
  }
}
puts "scan flops $scan_flops"
if {!$scan_flops} {
  lappend faults "no scan flops"
}

# Grid share: a track counts as used where a supply strap leaves no room for a
# minimum-width wire at minimum spacing.
set shares {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
  lassign [expr {$horizontal ? [list [$core yMin] [$core yMax]] : [list [$core xMin] [$core xMax]]}] low high
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        set along [expr {$horizontal ? [$shape getDX] : [$shape getDY]}]
        if {$along < ($horizontal ? [$core dx] : [$core dy]) / 2} continue
        if {$horizontal} {
          lappend straps [list [$shape yMin] [$shape yMax]]
        } else {
          lappend straps [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  set minimum [$layer getWidth]
  set total 0
  set blocked 0
  for {set index 0} {$index < $count} {incr index} {
    set track [expr {$origin + $index * $step}]
    if {$track < $low || $track > $high} continue
    incr total
    foreach strap $straps {
      lassign $strap from to
      set spacing [$layer getSpacing [expr {$to - $from}] [expr {$high - $low}]]
      if {$track + $minimum / 2 + $spacing > $from && $track - $minimum / 2 - $spacing < $to} {
        incr blocked
        break
      }
    }
  }
  set share [expr {100.0 * $blocked / max($total, 1)}]
  puts [format "grid share %s: %d of %d tracks, %.1f%%" $layer_name $blocked $total $share]
  if {!$total || ![llength $straps]} {
    lappend faults "no tracks or no straps on $layer_name"
  } elseif {$share > 30.0} {
    lappend faults [format "grid uses %.1f%% of the %s tracks over the core" $share $layer_name]
  }
}

# at most eight faults of each kind
set shown {}
foreach fault $faults {
  set kind [lrange $fault 0 1]
  dict incr shown $kind
  if {[dict get $shown $kind] <= 8} { puts "FAIL $fault" }
}
if {[llength $faults]} {
  puts "floorplan check: FAIL ([llength $faults] faults)"
  exit 1
}
puts "floorplan check: PASS"
