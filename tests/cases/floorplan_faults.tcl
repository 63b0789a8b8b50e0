# Placed database with one floorplan or scan fault, for scripts/check_floorplan.tcl
read_db $::env(STAGE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set fault $::env(FAULT)

switch $fault {
  slvt {
    # Two of every five standard cells move to their SLVT twin, about 40%.
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      if {[incr index] % 5 >= 2} continue
      if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} continue
      set slvt [$db findMaster $twin]
      if {$slvt eq "NULL"} {
        error "no SLVT twin for [$master getName]"
      }
      $inst swapMaster $slvt
    }
  }

  grid {
    # One more VDD strap halfway between every two VDD straps on M6 and M7,
    # as if the strap pitch had been halved.
    set extra [odb::dbSWire_create [$block findNet VDD] ROUTED]
    foreach layer_name {M6 M7} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set straps {}
      foreach swire [[$block findNet VDD] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
          if {$horizontal && [$shape getDX] > [$core dx] / 2} {
            lappend straps [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]]
          } elseif {!$horizontal && [$shape getDY] > [$core dy] / 2} {
            lappend straps [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
          }
        }
      }
      set straps [lsort -integer -index 0 $straps]
      set added 0
      foreach strap [lrange $straps 0 end-1] next [lrange $straps 1 end] {
        lassign $strap low high from to
        set shift [expr {([lindex $next 0] - $low) / 2}]
        set low [expr {$low + $shift}]
        set high [expr {$high + $shift}]
        if {$horizontal} {
          odb::dbSBox_create $extra $layer $from $low $to $high STRIPE
        } else {
          odb::dbSBox_create $extra $layer $low $from $high $to STRIPE
        }
        incr added
      }
      puts "added $added VDD straps on $layer_name"
    }
  }

  utilization {
    # Core shrunk by 3% each way about its centre, so the aspect ratio holds
    # and the utilisation moves from about 50% to 53%.
    set scale 0.97
    set margin_x [expr {round((1 - $scale) * [$core dx] / 2)}]
    set margin_y [expr {round((1 - $scale) * [$core dy] / 2)}]
    $block setCoreArea [odb::Rect x [expr {[$core xMin] + $margin_x}] [expr {[$core yMin] + $margin_y}] \
      [expr {[$core xMax] - $margin_x}] [expr {[$core yMax] - $margin_y}]]
  }

  outline {
    # Core grown by 1% each way, within the utilisation band and at the same
    # aspect ratio, so that only the outline is wrong.
    $block setCoreArea [odb::Rect x [$core xMin] [$core yMin] \
      [expr {[$core xMax] + round(0.01 * [$core dx])}] [expr {[$core yMax] + round(0.01 * [$core dy])}]]
  }

  scan {
    # Three scan flops go back to plain flops on the same D, CLK and QN nets.
    set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
    set swapped 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      set location [$inst getLocation]
      set orient [$inst getOrient]
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $plain $name]
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus PLACED
      dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
      }
      if {[incr swapped] == 3} break
    }
  }

  scan_enable {
    # SE of three scan flops tied low instead of driven from scan_en.
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_enable_tie]
    set low [odb::dbNet_create $block scan_enable_low]
    [$tie findITerm L] connect $low
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set enable [$inst findITerm SE]
      $enable disconnect
      $enable connect $low
      if {[incr moved] == 3} break
    }
  }

  pin_side {
    # One west port pin moved to the east edge at the same height.
    set term [$block findBTerm {cxl0_m2s_req_addr[14]}]
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [list [$box yMin] [$box yMax] [$box getDX]] low high width
    odb::dbBPin_destroy $pin
    set die [$block getDieArea]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high
    $pin setPlacementStatus PLACED
  }

  default {
    error "unknown FAULT $fault"
  }
}

write_db $::env(OUT_DB)
