# Hold view of the timing model: early clock-to-output delays
#
# write_timing_model writes the late clock-to-output delay only, and a
# Liberty arc holds one delay for both analyses, so hold at the chip's
# capture registers would be judged on late data. The hold view is the same
# model with each clock-to-output table lowered by the difference between
# the late and the early arrival at the port, both taken as the model saw
# them (no derate, no external load).
unset_timing_derate
sta::find_requireds
set spread {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set arrivals {}
  foreach vertex [[sta::get_port_pin $port] vertices] {
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[lindex $tag 1] ne $corner || [string match "* input *" $tag]} {
            continue
          }
          set key [list [lindex $tag 3] [lindex $tag 4] $edge $side]
          set time [$path arrival]
          if {![dict exists $arrivals $key]} {
            dict set arrivals $key $time
          } elseif {$side eq "max"} {
            dict set arrivals $key [expr {max($time, [dict get $arrivals $key])}]
          } else {
            dict set arrivals $key [expr {min($time, [dict get $arrivals $key])}]
          }
        }
        $paths finish
      }
    }
  }
  dict for {key late} $arrivals {
    lassign $key clock clock_edge edge side
    set early_key [list $clock $clock_edge $edge min]
    if {$side eq "max" && [dict exists $arrivals $early_key]} {
      dict set spread $name $clock $clock_edge $edge \
        [expr {($late - [dict get $arrivals $early_key]) * 1e12}]
    }
  }
}

set file [open $model]
set lines [split [read $file] \n]
close $file
set hold_model [file rootname $model]_min.lib
set file [open $hold_model w]
set pin ""
set clock ""
set clock_edge ""
set table ""
set lowered 0
foreach line $lines {
  if {[regexp {^\s*library\s*\(\s*"?(\w+?)"?\s*\)} $line -> library]} {
    set line "library (${library}_min) \{"
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set clock ""
  } elseif {[regexp {^\s*timing\s*\(} $line]} {
    set clock ""
    set clock_edge ""
  } elseif {[regexp {related_pin\s*:\s*"?(\w+)"?} $line -> clock]} {
  } elseif {[regexp {timing_type\s*:\s*(rising|falling)_edge} $line -> direction]} {
    set clock_edge [expr {$direction eq "rising" ? "^" : "v"}]
  } elseif {$clock_edge ne "" && [regexp {^\s*cell_(rise|fall)\s*\(} $line -> table]} {
  } elseif {$table ne "" && [regexp {^(\s*values\s*\(\s*")([^"]*)(".*)$} $line -> head values tail]} {
    if {![dict exists $spread $pin $clock $clock_edge $table]} {
      error "views: no early arrival at $pin from $clock $clock_edge ($table)"
    }
    set shift [dict get $spread $pin $clock $clock_edge $table]
    set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $shift}]}]
    set line "$head[join $values ,]$tail"
    set table ""
    incr lowered
  } elseif {[regexp {^\s*(rise|fall)_transition\s*\(} $line]} {
    set table ""
  }
  puts $file $line
}
close $file
puts "views: $hold_model written, $lowered clock-to-output tables lowered"
