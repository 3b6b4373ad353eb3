# Hand-off views opened in a fresh session: the abstract with the pin order and the timing models, or the netlist
# with the kit's libraries, its SPEF and one mode's SDC
source [file join [file dirname [info script]] handoff_load.tcl]

require VIEW PINS
set view $::env(VIEW)

# Signal pins of the pin-order file: {name {direction edge layer position}}
proc read_pin_order {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set stream [open $path]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set lines [lsearch -all -inline -not -regexp $lines {^#}]
  if {[lindex $lines 0] ne "order,name,direction,edge,layer,position_um"} {
    fail "[file tail $path]: header is not order,name,direction,edge,layer,position_um"
  }
  set pins {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "[file tail $path]: line not understood: $line"
    }
    dict set pins [lindex $fields 1] [lrange $fields 2 5]
  }
  if {![dict size $pins]} {
    fail "[file tail $path] lists no pin"
  }
  return $pins
}
set order [read_pin_order $::env(PINS)]

proc compare_names {what names expected} {
  set missing [lmap name [dict keys $expected] {expr {$name in $names ? [continue] : $name}}]
  set extra [lmap name $names {expr {[dict exists $expected $name] ? [continue] : $name}}]
  if {[llength $missing]} {
    fail "$what: [llength $missing] pins of the abstract missing, first [lrange $missing 0 4]"
  }
  if {[llength $extra]} {
    fail "$what: [llength $extra] pins that the abstract lacks, first [lrange $extra 0 4]"
  }
}

if {$view eq "abstract"} {
  require_files TECH_LEF ABSTRACT MODELS

  # Abstract: a block with every signal pin of the pin order, on its edge, layer and place
  read_lef $::env(TECH_LEF)
  read_lef $::env(ABSTRACT)
  set master [[ord::get_db] findMaster delta_prefetcher]
  if {$master eq "NULL"} {
    fail "[file tail $::env(ABSTRACT)] holds no macro delta_prefetcher"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master getType] ne "BLOCK"} {
    fail "delta_prefetcher is of class [$master getType], not BLOCK"
  }
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      continue
    }
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] != 1} {
      fail "pin $name has [llength $boxes] shapes, not one"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] == 0} {
      set edge W
    } elseif {[$box xMax] == [$master getWidth]} {
      set edge E
    } elseif {[$box yMin] == 0} {
      set edge S
    } elseif {[$box yMax] == [$master getHeight]} {
      set edge N
    } else {
      set edge inside
    }
    set position [expr {$edge in {W E} ? $y : $x}]
    dict set signals $name [list [string tolower [$mterm getIoType]] $edge $layer $position]
  }
  compare_names "pin order" [dict keys $signals] $order
  set moved {}
  dict for {name expected} $order {
    lassign [dict get $signals $name] direction edge layer position
    lassign $expected want_direction want_edge want_layer want_position
    if {$direction ne $want_direction || $edge ne $want_edge || $layer ne $want_layer ||
        abs($position - $want_position) > 0.0005} {
      lappend moved "$name ([dict get $signals $name] against $expected)"
    }
  }
  if {[llength $moved]} {
    fail "abstract: [llength $moved] pins differ from the pin order, first [lindex $moved 0]"
  }
  puts [format "PASS abstract: class BLOCK, %.3f x %.3f um, %d signal pins as in the pin order, supply pins %s" \
    $width $height [dict size $signals] [join [lsort $supplies]]]

  # Timing models: one cell, the abstract's pins and directions
  foreach model $::env(MODELS) {
    set before [get_libs -quiet *]
    read_liberty $model
    set library [lindex [lmap lib [get_libs *] {expr {$lib in $before ? [continue] : $lib}}] 0]
    set cells [get_lib_cells -quiet [get_name $library]/*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "delta_prefetcher"} {
      fail "timing model [file tail $model]: [llength $cells] cells, not delta_prefetcher alone"
    }
    set pins {}
    foreach pin [get_lib_pins [get_name $library]/delta_prefetcher/*] {
      if {![$pin is_bus]} {
        dict set pins [get_name $pin] [get_property $pin direction]
      }
    }
    compare_names "timing model [file tail $model]" [dict keys $pins] $order
    dict for {name direction} $pins {
      if {$direction ne [lindex [dict get $order $name] 0]} {
        set expected [lindex [dict get $order $name] 0]
        fail "timing model [file tail $model]: $name is $direction, the abstract's is $expected"
      }
    }
    set arcs [llength [[lindex $cells 0] timing_arc_sets]]
    if {!$arcs} {
      fail "timing model [file tail $model] has no timing arc"
    }
    puts "PASS timing model [file tail $model]: library [get_name $library], cell delta_prefetcher,\
      [dict size $pins] pins as in the abstract, $arcs timing arc sets"
  }
} elseif {$view eq "netlist"} {
  require_files LEFS LIBERTY NETLIST SPEF SDC
  require MODE

  # Netlist linked with the kit's cells and the macros, then its parasitics and constraints
  suppress_message STA 1212
  suppress_message STA 1010
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
  }
  read_verilog $::env(NETLIST)
  link_design delta_prefetcher
  set ports [lmap port [get_ports *] {get_full_name $port}]
  set ports [lmap port $ports {expr {$port in {VDD VSS} ? [continue] : $port}}]
  compare_names "netlist" $ports $order
  puts "PASS netlist: [llength [get_cells *]] instances, [llength $ports] signal ports as in the abstract"

  read_spef $::env(SPEF)
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set drivers {}
  set found ""
  foreach line [split [string trim $annotation] "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set found $count
    } elseif {[regexp {^Found 0 partially unannotated drivers\.$} $line]} {
      continue
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [llength [get_pins -quiet $name]]} {
      lappend drivers [get_pins $name]
    } else {
      fail "SPEF: annotation report line not understood: $line"
    }
  }
  if {$found eq "" || $found != [llength $drivers]} {
    fail "SPEF: the annotation report names [llength $drivers] unannotated drivers and counts '$found'"
  }
  set loaded {}
  foreach driver $drivers {
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded [get_full_name $driver]
    }
  }
  if {[llength $loaded]} {
    fail "SPEF: [llength $loaded] drivers with loads are not annotated, first [lrange $loaded 0 4]"
  }
  puts "PASS SPEF: every driver with a load is annotated ([llength $drivers] drivers without a load are not)"

  # The hand-off SDC from its own folder, as the slice would read it
  cd [file dirname [file normalize $::env(SDC)]]
  set ::SIGNOFF_ROLE slow
  read_sdc [file tail $::env(SDC)]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "PASS constraints [file tail $::env(SDC)]: read on the netlist at SS, [llength [all_clocks]] clocks,\
    worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
} else {
  fail "VIEW is $view, not abstract or netlist"
}
