# Outline, macros, pins and rows
source $::env(FLOW_SCRIPTS)/common.tcl

read_lef $platform/asap7_tech_7m.lef
foreach flavour {L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
read_verilog $::env(STAGE_DIR)/synth.v
link_design $::env(DESIGN_TOP)
constrain_design

# Outline, 1.4 times taller than wide, with the width from the flow settings
set core_width $::env(CORE_WIDTH)
set core_height [expr {1.4 * $core_width}]
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_y}]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]

# macros by master, in natural name order
proc macros_of {master {pattern .*}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -nocase $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Macro origins go down onto the site grid in x and the M4 track pitch in y, so
# that the macros' M4 pins lie on tracks.
proc place_at {name x y orient} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Columns from the west, in core coordinates. The buffer columns are the macro
# width plus a 2 um halo each side, and the tracker macros sit flush with the
# tracker column's outer edges so that their pins face the logic channel. The
# three logic columns (32, 25 and 26 um at a 195 um core) share out whatever
# width the macro columns leave.
set halo 2.0
set buffer_column 37.3
set tracker_macros [expr {2 * (16.72 + $halo)}]
set logic_scale [expr {($core_width - 2 * $buffer_column - $tracker_macros) / (32.0 + 24.96 + 26.0)}]
set read_column [expr {32.0 * $logic_scale}]
set tracker_column [expr {$read_column + $buffer_column}]
set write_column [expr {$tracker_column + $tracker_macros + 24.96 * $logic_scale}]
set buffer_height 46.8
set payload_width 16.72
set payload_height 21.6
set tag_width 8.36
set tag_height 28.0

# Buffers: port 0 pair at the north edge, port 1 pair at the south edge, beat 0 above beat 1.
# Read-return pins face west to the egress, write buffer pins face east to the members.
set read_buffers [macros_of fakeram7_64x256 read_buffer]
set write_buffers [macros_of fakeram7_64x256 write_buffer]
if {[llength $read_buffers] != 4 || [llength $write_buffers] != 4} {
  error "expected four read-return and four write buffer macros, found $read_buffers and $write_buffers"
}
# Stacked macros stand one halo apart, since their pins all face one side and
# nothing is placed between them. At the derived outline the corridor between
# the tracker stacks was 82 um tall with two halos between macros, and global
# routing overflowed at its ends on M4 (run 024); one halo makes it 97 um.
set pair_rows [list \
  [expr {$core_top - $buffer_height}] \
  [expr {$core_top - 2 * $buffer_height - $halo}] \
  [expr {$core_y + $buffer_height + $halo}] \
  $core_y]
foreach read $read_buffers write $write_buffers y $pair_rows {
  place_at $read [expr {$core_x + $read_column + $halo}] $y R0
  place_at $write [expr {$core_x + $write_column + $halo}] $y MY
}

# Tracker: banks 0 to 3 in the west half, 4 to 7 in the east half, north to south,
# each with its tag array above its payload array. The banks stack in two
# groups, at the north and south edges like the buffer pairs, so that the
# middle of every macro column stays open for the west-east wires. Spread
# evenly, the banks stood in the open stretch of the read-return buffer column,
# and global routing overflowed over bank 1's tag array (run 013).
set tags [macros_of fakeregfile_64x64]
set payloads [macros_of fakeram7_128x64]
if {[llength $tags] != [llength $payloads] || [llength $tags] % 2} {
  error "tag and payload arrays do not pair up: $tags $payloads"
}
set per_side [expr {[llength $tags] / 2}]
set bank_height [expr {$tag_height + $halo + $payload_height}]
set bank_pitch [expr {$bank_height + $halo}]
set north_rows [expr {($per_side + 1) / 2}]
set bank 0
foreach tag $tags payload $payloads {
  set side [expr {$bank / $per_side}]
  set row [expr {$bank % $per_side}]
  if {$row < $north_rows} {
    set top [expr {$core_top - $row * $bank_pitch}]
  } else {
    set top [expr {$core_y + ($per_side - $row) * $bank_pitch - $halo}]
  }
  if {$side == 0} {
    set x [expr {$core_x + $tracker_column}]
    place_at $tag $x [expr {$top - $tag_height}] MY
    place_at $payload $x [expr {$top - $bank_height}] MY
  } else {
    set x [expr {$core_x + $write_column}]
    place_at $tag [expr {$x - $tag_width}] [expr {$top - $tag_height}] R0
    place_at $payload [expr {$x - $payload_width}] [expr {$top - $bank_height}] R0
  }
  incr bank
}

# Halos. Rows are cut around each macro, and a hard blockage over the same area
# keeps the global placer out of it too.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([ord::dbu_to_microns [$box xMin]] - $halo, $core_x)}] \
    [expr {max([ord::dbu_to_microns [$box yMin]] - $halo, $core_y)}] \
    [expr {min([ord::dbu_to_microns [$box xMax]] + $halo, $core_x + $core_width)}] \
    [expr {min([ord::dbu_to_microns [$box yMax]] + $halo, $core_top)}]]
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins. Each group is spread evenly over its span of the edge, alternating between
# the two layers of that edge, and snapped to the layer's tracks.
proc snap_to_track {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[$grid getTechLayer] getDirection] eq "HORIZONTAL"} {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  }
  set dbu [ord::microns_to_dbu $value]
  return [ord::dbu_to_microns [expr {$origin + round(double($dbu - $origin) / $step) * $step}]]
}

proc place_edge {names edge from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [snap_to_track $layer [expr {$from + ($index + 0.5) * $step}]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + 0.15}] $along]; set size [list 0.3 $width] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.15}] $along]; set size [list 0.3 $width] }
      south { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + 0.15}]]; set size [list $width 0.3] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc ports_matching {args} {
  set all [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {$term getName}]]
  set names {}
  foreach pattern $args {
    foreach name $all {
      if {[string match $pattern $name] && $name ni $names} { lappend names $name }
    }
  }
  return $names
}

# CXL ports on the west edge, port 0 in the north half, each grouped by channel from the north
set mid [expr {$core_y + $core_height / 2}]
foreach port {0 1} from [list $core_top $mid] to [list $mid $core_y] {
  set names [ports_matching cxl${port}_m2s_req_* cxl${port}_m2s_rwd_* cxl${port}_s2m_ndr_* cxl${port}_s2m_drs_*]
  place_edge $names west $from $to {M4 M6}
}

# members on the east edge in member order from the north
set quarter [expr {$core_height / 4}]
foreach member {0 1 2 3} {
  set from [expr {$core_top - $member * $quarter}]
  place_edge [ports_matching mem${member}_req_* mem${member}_rsp_*] east $from [expr {$from - $quarter}] {M4 M6}
}

# AHB, scan, clocks and resets on the south edge under the west column
set names [ports_matching ahb_* fabric_clk fabric_rst_n core_clk core_rst_n scan_en test_mode scan_in* scan_out*]
place_edge $names south $core_x [expr {$core_x + $read_column}] {M5}

set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

write_stage floorplan
