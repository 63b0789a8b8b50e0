# Clock trees, early macro branch and hold repair
source $::env(FLOW_SCRIPTS)/common.tcl
read_stage $::env(STAGE_DIR)/scan_chains.odb
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
source $::env(FLOW_SCRIPTS)/macro_branch.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/cts
file mkdir $reports

# Early offset window at the fast corner, in ps
set offset_least 35
set offset_target 42
set offset_most 55

# The earliest or latest rise arrival at a pin in one corner, in ps. The path tags
# carry the corner name, so both corners can stay loaded.
proc rise_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> name] || $name ne $corner} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Pins are kept by name, and found again by a direct lookup.
proc find_pins {names} {
  lmap name $names {sta::find_pin $name}
}

proc earliest {pins corner side} {
  set found ""
  foreach pin [find_pins $pins] {
    set time [rise_arrival $pin $corner $side]
    if {$time ne "" && ($found eq "" || $time < $found)} {
      set found $time
    }
  }
  return $found
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# macros, their clock pins and the registers that feed their inputs
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macros {}
foreach master [lsort -unique $macro_masters] {
  lappend macros {*}[get_cells -filter "ref_name == $master"]
}
set macro_clock_pins [dict create]
set feeding_clock_pins [dict create]
foreach macro $macros {
  set name [get_full_name $macro]
  set data_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict lappend macro_clock_pins $name [get_full_name $pin]
    } else {
      lappend data_pins $pin
    }
  }
  set clock_pins {}
  foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      lappend clock_pins [get_full_name $pin]
    }
  }
  dict set feeding_clock_pins $name [lsort -unique $clock_pins]
}
puts "cts: [llength $macros] macros, [llength [join [dict values $macro_clock_pins]]] macro clock pins"

# The macros leave the clock net before the tree is built and join it again
# afterwards through a branch of their own, so the builder neither balances them
# against the registers nor puts them on its macro tree.
dict for {name pins} $macro_clock_pins {
  foreach pin [find_pins $pins] {
    [sta::sta_to_db_pin $pin] disconnect
  }
}

# register trees
# The builder's own clusters (30 sinks, 50 um) left leaf stages of 75 ps on the
# west boundary registers, so the leaves are kept smaller.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -apply_ndr none -repair_clock_nets

# Registers on tree nets
# The builder can hang a register on a net that also drives clock buffers. The
# global router gives the clock layer range only to clock nets that clock no
# register, so such a net is routed in the signal range like a leaf net. In
# run 035 the net of clkbuf_6_28_0_core_clk_regs carried one register and 14
# leaf buffers: after routing, the register's clock pin read 87.0 ps of slew at
# TT against sign-off's 60 ps, and the leaf buffers' inputs 20 to 86 ps, which
# spread their arrivals over 26 ps at TT. Each such register moves to the net
# of the nearest buffer on the same net that clocks registers, so that a tree
# net drives clock cells only.
set register_nets [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
  dict lappend register_nets [[$iterm getNet] getName] $iterm
}
set moved_registers 0
dict for {name iterms} $register_nets {
  set net [$block findNet $name]
  set targets {}
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [dict exists $register_nets [$output getName]]} {
      lappend targets [list $output {*}[$inst getLocation]]
    }
  }
  if {![llength $targets]} continue
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach target $targets {
      lassign $target output target_x target_y
      set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved_registers
  }
}
puts "cts: $moved_registers registers moved from tree nets to leaf nets"

# Constrain again with the tree in place, so that the port budgets count from
# the registers' mean arrival and the macros lose their planned ideal offset.
unset_clock_latency [find_pins [join [dict values $macro_clock_pins]]]
set ::clock_tree_built 1
constrain_design
set_propagated_clock [all_clocks]
update_arrivals

# Branch taps. Only nets of the ungated core_clk tree qualify, found by walking
# forward from the port through buffers, and never the macro branches' own nets.
proc location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc collect_taps {} {
  global taps
  set taps [tree_taps]
}

collect_taps
puts "cts: [llength $taps] tap nets in the core_clk tree"

# Clusters: macros in one column (centres within 10 um in x) are taken two at a
# time from the north, which pairs each tag array with its payload array and
# each buffer macro with its beat twin.
set columns {}
foreach macro $macros {
  set inst [sta::sta_to_db_inst $macro]
  set box [$inst getBBox]
  lappend columns [list $macro [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}
set columns [lsort -integer -index 1 $columns]
set clusters {}
set column {}
set last_x ""
set column_gap [ord::microns_to_dbu 10]
foreach entry [concat $columns [list {end 0 0}]] {
  lassign $entry macro x y
  if {$last_x ne "" && ($macro eq "end" || $x - $last_x > $column_gap)} {
    set column [lsort -integer -decreasing -index 2 $column]
    for {set index 0} {$index < [llength $column]} {incr index 2} {
      lappend clusters [lmap item [lrange $column $index [expr {$index + 1}]] {lindex $item 0}]
    }
    set column {}
  }
  lappend column $entry
  set last_x $x
}

# One BUFx12 per cluster, at the centre of its clock pins
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set branches {}
set index 0
foreach cluster $clusters {
  set sum_x 0
  set sum_y 0
  set pins {}
  set registers {}
  foreach macro $cluster {
    set name [get_full_name $macro]
    lappend pins {*}[dict get $macro_clock_pins $name]
    lappend registers {*}[dict get $feeding_clock_pins $name]
  }
  set net [odb::dbNet_create $block core_clk_macro_$index]
  $net setSigType CLOCK
  foreach pin [find_pins $pins] {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm connect $net
    lassign [location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set buffer [odb::dbInst_create $block $buffer_master core_clk_macro_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  set launch [odb::dbInst_create $block $buffer_master core_clk_macro_launch_$index]
  $launch setLocation $x $y
  $launch setPlacementStatus PLACED
  set wire [odb::dbNet_create $block core_clk_macro_wire_$index]
  $wire setSigType CLOCK
  [$launch findITerm Y] connect $wire
  [$buffer findITerm A] connect $wire
  lappend branches [dict create index $index x $x y $y \
    pins $pins registers [lsort -unique $registers] head $launch cells [list $launch] delays 0 tap ""]
  incr index
}
global_connect

# Tap choice. Taps near a macro column are mostly late leaf nets, so the search
# widens until a tree net within 25 ps before the goal turns up. A launch
# BUFx12 sits beside the tap, so that the wire to the cluster loads the tree net
# with one input only. A branch outside the window moves to the tap whose
# arrival makes up the difference, and one above it with no later tap gets a
# BUFx2 in front of the launch buffer.
proc tap_candidates {x y goal} {
  global taps
  foreach reach {40 80 120 200 320} {
    set limit [ord::microns_to_dbu $reach]
    set near {}
    set early 0
    foreach tap $taps {
      lassign $tap net time tap_x tap_y
      if {abs($tap_x - $x) + abs($tap_y - $y) <= $limit} {
        lappend near $tap
        if {$time <= $goal && $time >= $goal - 25} {
          incr early
        }
      }
    }
    if {$early} break
  }
  return [lsort -real -decreasing -index 1 $near]
}

proc connect_tap {branch tap} {
  lassign $tap net time x y
  foreach cell [dict get $branch cells] {
    $cell setLocation $x $y
  }
  set input [[dict get $branch head] findITerm A]
  $input disconnect
  $input connect $net
  lay_repeaters [dict get $branch index]
}

proc branch_offset {branch} {
  set latest ""
  foreach pin [find_pins [dict get $branch pins]] {
    set time [rise_arrival $pin fast min]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  return [expr {[earliest [dict get $branch registers] fast min] - $latest}]
}

proc add_delay {branch} {
  set block [ord::get_db_block]
  set name core_clk_macro_delay_[dict get $branch index]_[dict get $branch delays]
  set head [dict get $branch head]
  set tap_net [[$head findITerm A] getNet]
  set delay [odb::dbInst_create $block $::delay_master $name]
  lassign [$head getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  [$delay findITerm Y] connect $net
  [$delay findITerm A] connect $tap_net
  dict set branch head $delay
  dict lappend branch cells $delay
  dict incr branch delays
  return $branch
}

set updated {}
foreach branch $branches {
  set goal [expr {[earliest [dict get $branch registers] fast min] - $offset_target - 40}]
  set candidates [tap_candidates [dict get $branch x] [dict get $branch y] $goal]
  set choice [lindex $candidates end]
  foreach tap $candidates {
    if {[lindex $tap 1] <= $goal} {
      set choice $tap
      break
    }
  }
  connect_tap $branch $choice
  dict set branch tap [lindex $choice 0]
  lappend updated $branch
}
set branches $updated
global_connect

proc adjust_branches {rounds} {
  global branches offset_least offset_most offset_target
  for {set round 0} {$round < $rounds} {incr round} {
    update_arrivals
    collect_taps
    set changed 0
    set updated {}
    foreach branch $branches {
      set offset [branch_offset $branch]
      if {$offset >= $offset_least && $offset <= $offset_most} {
        lappend updated $branch
        continue
      }
      set head [dict get $branch head]
      set tap_time [rise_arrival [get_pins [$head getName]/A] fast min]
      set goal [expr {$tap_time + $offset - $offset_target}]
      set candidates [tap_candidates [dict get $branch x] [dict get $branch y] $goal]
      set choice [lindex $candidates end]
      foreach candidate $candidates {
        if {[lindex $candidate 1] <= $goal} {
          set choice $candidate
          break
        }
      }
      if {[lindex $choice 0] ne [dict get $branch tap]} {
        dict set branch tap [lindex $choice 0]
        connect_tap $branch $choice
        incr changed
      } elseif {$offset > $offset_most && [dict get $branch delays] < 10} {
        set branch [add_delay $branch]
        incr changed
      }
      lappend updated $branch
    }
    set branches $updated
    puts "cts: branch round $round, $changed branches changed"
    if {!$changed} break
  }
}

adjust_branches 12

# Port registers
# The port budgets count from the mean clock arrival of the registers, so the
# registers on port paths must sit near that mean at every corner. The tree
# leaves them up to 100 ps off at SS, late on the far edges and early where a
# gate's subtree is short. The driver of each of their clock nets (a leaf
# buffer or a clock gate) moves to the tree net whose arrival makes up its
# registers' mean offset. A tree net takes at most four such moves. Only nets
# that drive no register qualify. The global router keeps a net with register
# loads in the signal layers. Member 3's response gate, moved onto such a net,
# sat behind a leaf stage of 99 ps at FF after routing, so its registers were
# clocked 107 ps after the mean and failed hold at their inputs (run 024).
set port_inputs [get_ports -filter "direction == input" {cxl* mem*}]
set port_outputs [get_ports -filter "direction == output" {cxl* mem*}]
set port_cells [concat \
  [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]]
set port_clock_pins {}
foreach cell $port_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
    lappend port_clock_pins [get_full_name $pin]
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
set register_clock_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend register_clock_pins [get_full_name $pin]
}
puts "cts: [llength $port_clock_pins] port registers of [llength $register_clock_pins] on core_clk"

# Midway between the early and late arrival at the slow corner, as the port
# budgets take it.
proc slow_arrival {pin} {
  expr {([rise_arrival $pin slow min] + [rise_arrival $pin slow max]) / 2}
}

proc tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match core_clk_macro_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      lappend queue $next
      set leaf 0
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && ![regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf} {
        lappend found [list $next [slow_arrival [get_pins [$inst getName]/Y]] {*}[location $output]]
      }
    }
  }
  return $found
}

# Nets below a driver, which it must never be moved onto
proc nets_below {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      lappend found [$net getName]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $found
}

# The wire from a tree net to a moved driver adds its Elmore delay on M5
# (19.3 ohm and 0.172 fF a micron, so 0.00166 ps per square micron) and about
# 0.05 ps a micron for the driving buffer.
set wire_square 0.00166
set wire_linear 0.05
# Each round measures, keeps the best assignment seen, then moves. Moves load
# the tree and shift the mean, so the last round can be worse than an earlier
# one, and the best assignment is put back at the end.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# A buffer that drives other clock buffers or gates never moves, since its
# whole subtree would go with it. In run 030 a port register on the net of
# clkbuf_6_28_0_core_clk_regs took that level-6 buffer onto a later net, and
# the 14 leaf nets below it were clocked about 90 ps after their neighbours at
# FF, so 273 endpoints failed hold there after routing.
proc drives_tree {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A buffer below a clock gate never leaves the gate's net, because that would
# clock its registers ungated. The gate moves instead, with all its registers.
proc movable_driver {inst} {
  set cell $inst
  while {![regexp {^ICG} [[$cell getMaster] getName]]} {
    set input [clock_input $cell]
    if {$input eq ""} {
      return $inst
    }
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL"} {
      return $inst
    }
    set cell [$source getInst]
    if {![regexp {^(BUF|ICG)} [[$cell getMaster] getName]]} {
      return $inst
    }
  }
  return $cell
}

set tap_loads [dict create]
set best_worst ""
set best_inputs {}
for {set round 0} {$round <= 6} {incr round} {
  update_arrivals
  set sum 0.0
  foreach pin [find_pins $register_clock_pins] {
    set sum [expr {$sum + [slow_arrival $pin]}]
  }
  set mean [expr {$sum / [llength $register_clock_pins]}]
  set offsets [dict create]
  foreach pin [find_pins $port_clock_pins] {
    set driver [movable_driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]]
    if {![regexp {^ICG} [[$driver getMaster] getName]] && [drives_tree $driver]} continue
    dict lappend offsets [$driver getName] [expr {[slow_arrival $pin] - $mean}]
  }
  set nets [tree_nets]
  set moved 0
  set worst 0.0
  set outside 0
  dict for {name values} $offsets {
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > 40} {
      incr outside
    }
  }
  if {$best_worst eq "" || $worst < $best_worst} {
    set best_worst $worst
    set best_inputs {}
    dict for {name values} $offsets {
      set input [clock_input [$block findInst $name]]
      lappend best_inputs $name [[$input getNet] getName]
    }
  }
  if {$round == 6} break
  dict for {name values} $offsets {
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {abs($offset) <= 20} continue
    set driver [$block findInst $name]
    set input [clock_input $driver]
    if {$input eq ""} continue
    set goal [expr {[slow_arrival [get_pins [$driver getName]/[[$input getMTerm] getName]]] - $offset}]
    lassign [location $input] x y
    set below [nets_below $driver]
    set best ""
    foreach reach {40 80 120} {
      set limit [ord::microns_to_dbu $reach]
      foreach candidate $nets {
        lassign $candidate net time tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $limit || [$net getName] in $below} continue
        if {[dict exists $tap_loads [$net getName]] && [dict get $tap_loads [$net getName]] >= 4} continue
        set length [ord::dbu_to_microns $distance]
        set miss [expr {abs($time + $wire_square * $length * $length + $wire_linear * $length - $goal)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $net]
        }
      }
      if {$best ne "" && [lindex $best 0] <= 15} break
    }
    if {$best eq "" || [lindex $best 1] eq [$input getNet] || [lindex $best 0] > abs($offset) / 2} continue
    $input disconnect
    $input connect [lindex $best 1]
    dict incr tap_loads [[lindex $best 1] getName]
    incr moved
  }
  puts "cts: port round $round, mean [format %.1f $mean] ps, worst port net [format %.1f $worst] ps, $outside of [dict size $offsets] over 40 ps, $moved drivers moved"
  if {!$moved} break
}
foreach {name net} $best_inputs {
  set input [clock_input [$block findInst $name]]
  if {[[$input getNet] getName] ne $net} {
    $input disconnect
    $input connect [$block findNet $net]
  }
}
puts "cts: port registers kept at the best round, worst port net [format %.1f $best_worst] ps"

# Legalizing moves the branch buffers a little, so the offsets are checked again.
detailed_placement
global_connect
adjust_branches 4
detailed_placement
global_connect
update_arrivals

# Clock slew at the registers
# The builder can leave a register far from its net's other sinks. One
# fabric_clk register at the south edge hung 87 um from its driver and read
# 60.0 ps at TT against sign-off's 60 ps, and 67.7 ps at SS (run 023). Register
# clock pins over 50 ps at SS, about 44 ps at TT by the ratio of 1.13 to 1.17
# seen there, get a BUFx12 of their own on each net, halfway between the
# driver and the far registers.
set slew_target 50.0
set slew_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set far [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] <= $slew_target} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend far [[$iterm getNet] getName] $iterm
  }
  if {![dict size $far]} break
  dict for {net_name iterms} $far {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [location $driver] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {($driver_x + $sum_x / [llength $iterms]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $iterms]) / 2}]
    set name clock_slew_buffer_$slew_buffers
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr slew_buffers
  }
  puts "cts: clock slew round $round, [llength [join [dict values $far]]] register clock pins over $slew_target ps at SS on [dict size $far] nets"
  detailed_placement
  global_connect
  update_arrivals
}

# setup repair with the tree in place
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70 -max_passes 4

# Hold repair at the fast corner. The kit's HB delay cells are barred with the
# other weak cells, so they are released for this repair only.
unset_dont_use [get_lib_cells */HB*]
if {[catch {repair_timing -hold -hold_margin 2 -allow_setup_violations -max_buffer_percent 25} message]} {
  puts "cts: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*]

# Reports in functional mode, written before the shift constraints are read
# because a second SDC in one session keeps the first one's port delays.
detailed_placement
global_connect
update_arrivals
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1 > $reports/skew_$corner.txt
  report_clock_latency -scenes $corner -digits 1 > $reports/latency_$corner.txt
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1 > $reports/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1 > $reports/hold_$corner.txt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set table [open $reports/macro_offsets.txt w]
puts $table "macro ff_macro ff_registers ff_offset ss_macro ss_registers ss_offset"
dict for {name pins} $macro_clock_pins {
  set row $name
  foreach {corner side} {fast min slow max} {
    set macro ""
    foreach pin [find_pins $pins] {
      set time [rise_arrival $pin $corner $side]
      if {$macro eq "" || $time > $macro} {
        set macro $time
      }
    }
    set register [earliest [dict get $feeding_clock_pins $name] $corner $side]
    if {$macro eq "" || $register eq ""} {
      error "cts: no $corner arrival at $name or its registers"
    }
    lappend row [format %.1f $macro] [format %.1f $register] [format %.1f [expr {$register - $macro}]]
  }
  puts $table [join $row " "]
}
close $table
puts [exec cat $reports/macro_offsets.txt]

# Shift mode paths (SI from the previous flop) get their own hold repair.
if {[info exists ::env(SHIFT_SDC)]} {
  set ::env(FLOW_SDC) $::env(SHIFT_SDC)
  constrain_design
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  unset_dont_use [get_lib_cells */HB*]
  if {[catch {repair_timing -hold -hold_margin 2 -allow_setup_violations -max_buffer_percent 5} message]} {
    puts "cts: shift hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells */HB*]
  report_worst_slack -min -digits 1
}

detailed_placement
check_placement -verbose
global_connect
write_stage cts
