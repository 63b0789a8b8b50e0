# Macro clock branches: the tap nets of the core_clk tree, and the repeaters
# on a branch's wire from its launch buffer to its branch buffer. Sourced by
# the clock tree stage and the ECO, which define rise_arrival.

# Nets of the ungated core_clk tree, found by walking forward from the port
# through buffers and never through the macro branches' own cells, as
# {net arrival x y} with the FF early rise arrival at the driver's output.
proc tree_taps {} {
  set taps {}
  set queue [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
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
      set box [$output getBBox]
      lappend taps [list $next [rise_arrival [get_pins [$inst getName]/Y] fast min] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $taps
}

# Repeaters on the branch wire. Unbuffered, a wire of 110 to 200 um from the
# tap to the cluster came out 16 ps later or 20 ps earlier after routing than
# its estimate at FF (run 024: read_buffer1 and read_buffer0), and those two
# ended 26 and 88 ps ahead against the window of 35 to 55 ps. The wire is cut
# into pieces of at most 50 um by BUFx12 repeaters along an L from the launch
# buffer to the branch buffer, so that a piece's wire delay is small whatever
# its layers. The repeaters are laid again whenever the launch moves, and
# their names are added to moved_cells, which the ECO legalizes.
set repeater_reach 50.0
set moved_cells {}

proc branch_repeaters {index} {
  set block [ord::get_db_block]
  set found {}
  set net [[[$block findInst core_clk_macro_launch_$index] findITerm Y] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp "^core_clk_macro_buffer_${index}_r\\d+$" [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend found $next
    set net [[$next findITerm Y] getNet]
  }
  return $found
}

proc lay_repeaters {index} {
  set block [ord::get_db_block]
  set launch [$block findInst core_clk_macro_launch_$index]
  set buffer [$block findInst core_clk_macro_buffer_$index]
  set wire [[$launch findITerm Y] getNet]
  foreach repeater [branch_repeaters $index] {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign [$launch getLocation] from_x from_y
  lassign [$buffer getLocation] to_x to_y
  set across [expr {$to_x - $from_x}]
  set along [expr {$to_y - $from_y}]
  set length [expr {abs($across) + abs($along)}]
  set count [expr {max(0, int(ceil([ord::dbu_to_microns $length] / $::repeater_reach)) - 1)}]
  set source $wire
  for {set step 0} {$step < $count} {incr step} {
    set distance [expr {$length * ($step + 1) / ($count + 1)}]
    if {$distance <= abs($across)} {
      set x [expr {$from_x + ($across < 0 ? -$distance : $distance)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($along < 0 ? -1 : 1) * ($distance - abs($across))}]
    }
    set name core_clk_macro_buffer_${index}_r$step
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    lappend ::moved_cells $name
    [$repeater findITerm A] connect $source
    set source [odb::dbNet_create $block core_clk_macro_wire_${index}_r$step]
    $source setSigType CLOCK
    [$repeater findITerm Y] connect $source
  }
  $input connect $source
}

