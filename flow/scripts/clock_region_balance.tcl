# Region trees balanced at their taps
# The tree builder balances each region's tree on its own, so a region with few registers, such as one that holds
# mostly macros, gets a shallower tree and clocks early. A buffer between such a tap and its tree delays the whole
# region by one stage.

set block [ord::get_db_block]
set stage_ps 15

proc region_register_pins {net} {
  set pins {}
  foreach inst [load_insts $net] {
    if {[is_clock_buffer $inst] || [is_clock_gate $inst]} {
      lappend pins {*}[region_register_pins [clock_output $inst]]
    } elseif {[is_clock_sink $inst] && ![[$inst getMaster] isBlock]} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set region_pins [dict create]
foreach tap_net $::clock_tap_nets {
  dict set region_pins $tap_net [region_register_pins $tap_net]
}

set_propagated_clock [all_clocks]
set delays 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {tap_net pins} $region_pins {
    dict set means $tap_net [mean_arrival $pins]
  }
  set sorted [lsort -real [dict values $means]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set added 0
  dict for {tap_net mean} $means {
    if {$mean >= $median - $stage_ps} {
      continue
    }
    set tap [driver_inst $tap_net]
    set delay [place_buffer clock_tap_delay_[incr delays] BUFx12f_ASAP7_75t_L {*}[$tap getLocation]]
    set delay_net [clock_net_create clock_tap_delay_${delays}_out]
    foreach iterm [$tap_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $delay_net
      }
    }
    [$delay findITerm A] connect $tap_net
    [$delay findITerm Y] connect $delay_net
    utl::info FLW 518 [format "%s: registers at %.1f ps against a median of %.1f, one stage added" \
      [$tap_net getName] $mean $median]
    incr added
  }
  if {$added == 0} {
    break
  }
}
dict for {tap_net mean} $means {
  utl::info FLW 519 [format "%s: mean register latency %.1f ps over %d registers" [$tap_net getName] $mean \
    [llength [dict get $region_pins $tap_net]]]
}
