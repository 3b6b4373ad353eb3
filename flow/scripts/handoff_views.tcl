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

# A fault of one view is printed and counted, and the others are still checked
set ::faults 0
proc flag {message} {
  puts "FAIL $message"
  incr ::faults
}

proc compare_names {what names expected} {
  set missing [lmap name [dict keys $expected] {expr {$name in $names ? [continue] : $name}}]
  set extra [lmap name $names {expr {[dict exists $expected $name] ? [continue] : $name}}]
  if {[llength $missing]} {
    flag "$what: [llength $missing] pins of the abstract missing, first [lrange $missing 0 4]"
  }
  if {[llength $extra]} {
    flag "$what: [llength $extra] pins that the abstract lacks, first [lrange $extra 0 4]"
  }
  expr {![llength $missing] && ![llength $extra]}
}

# Clock-pin transition limit of the specification, at SS and held at every corner
set clock_pin_limit_ps 60.0

# A pin's own attribute in Liberty text, ahead of its timing groups
proc pin_attribute {text pin attribute} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "timing()" $text $start]
  set next [string first "pin(" $text [expr {$start + 4}]]
  if {$end < 0 || ($next >= 0 && $next < $end)} {
    set end $next
  }
  if {[regexp "$attribute : (\[^;\]+);" [string range $text $start $end] -> value]} {
    return [string trim $value {" }]
  }
  return ""
}

if {$view eq "abstract"} {
  require_files TECH_LEF ABSTRACT
  require MODELS
  foreach {mode model} $::env(MODELS) {
    if {$mode ni {func shift} || ![file readable $model]} {
      fail "MODELS: '$mode $model' is not a mode and a readable model"
    }
  }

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

  # Clock pins of the abstract
  set abstract_clocks [lsort [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "CLOCK" ? [$mterm getName] : [continue]}
  }]]
  if {![llength $abstract_clocks]} {
    flag "abstract: no pin is marked as a clock"
  } else {
    puts "PASS abstract: clock pins [join $abstract_clocks]"
  }

  # Timing models: one cell, the abstract's pins and directions, clock pins within the limit, and an arc on every
  # input that the block reads in the model's mode
  foreach {mode model} $::env(MODELS) {
    set faults_before $::faults
    set name [file tail $model]
    set before [get_libs -quiet *]
    read_liberty $model
    set library [lindex [lmap lib [get_libs *] {expr {$lib in $before ? [continue] : $lib}}] 0]
    set cells [get_lib_cells -quiet [get_name $library]/*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "delta_prefetcher"} {
      flag "timing model $name: [llength $cells] cells, not delta_prefetcher alone"
      continue
    }
    set pins {}
    set clocks {}
    foreach pin [get_lib_pins [get_name $library]/delta_prefetcher/*] {
      if {![$pin is_bus]} {
        dict set pins [get_name $pin] [get_property $pin direction]
        if {[get_property $pin is_clock]} {
          lappend clocks [get_name $pin]
        }
      }
    }
    compare_names "timing model $name" [dict keys $pins] $order
    dict for {pin direction} $pins {
      if {[dict exists $order $pin] && $direction ne [lindex [dict get $order $pin] 0]} {
        flag "timing model $name: $pin is $direction, the abstract's is [lindex [dict get $order $pin] 0]"
      }
    }

    # Clock pins
    set stream [open $model]
    set text [read $stream]
    close $stream
    if {[lsort $clocks] ne $abstract_clocks} {
      flag "timing model $name: clock pins [lsort $clocks], the abstract's are $abstract_clocks"
    }
    set transitions {}
    foreach clock [lsort $clocks] {
      set transition [pin_attribute $text $clock max_transition]
      if {![string is double -strict $transition]} {
        flag "timing model $name: clock pin $clock has no max_transition"
      } elseif {$transition > $clock_pin_limit_ps} {
        flag "timing model $name: clock pin $clock allows a $transition ps transition, above $clock_pin_limit_ps ps"
      } else {
        lappend transitions "$clock $transition ps"
      }
    }

    # Arcs: a check against each clock that captures from the input in this mode, or an arc from the input
    set arcs [[lindex $cells 0] timing_arc_sets]
    if {![llength $arcs]} {
      flag "timing model $name has no timing arc"
    }
    set related {}
    foreach arc_set $arcs {
      set from [$arc_set from]
      set from [expr {$from in {NULL {}} ? "" : [get_name $from]}]
      dict lappend related [get_name [$arc_set to]] $from
      if {$from ne ""} {
        dict lappend related $from *
      }
    }
    set inputs_file [expr {[info exists ::env(INPUTS_$mode)] ? $::env(INPUTS_$mode) : ""}]
    if {$inputs_file eq "" || ![file readable $inputs_file]} {
      flag "timing model $name: no list of the inputs read in $mode mode"
      continue
    }
    set stream [open $inputs_file]
    set inputs [split [string trim [read $stream]] "\n"]
    close $stream
    set missing {}
    foreach line $inputs {
      set input [lindex $line 0]
      set arcs_in [expr {[dict exists $related $input] ? [dict get $related $input] : {}}]
      foreach clock [lrange $line 1 end] {
        if {$clock ni $arcs_in && "*" ni $arcs_in} {
          lappend missing "$input from $clock"
        }
      }
    }
    if {[llength $missing]} {
      flag "timing model $name: [llength $missing] arcs missing for inputs read in $mode mode, first\
        [lrange $missing 0 4]"
    }
    if {$::faults == $faults_before} {
      puts "PASS timing model $name ($mode): library [get_name $library], cell delta_prefetcher,\
        [dict size $pins] pins as in the abstract, [llength $arcs] timing arc sets, an arc on each of the\
        [llength $inputs] inputs read in $mode mode, clock pins [join $transitions {, }]"
    }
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
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [llength [get_ports -quiet $name]]} {
      lappend drivers [get_ports $name]
    } else {
      fail "SPEF: annotation report line not understood: $line"
    }
  }
  if {$found eq "" || $found != [llength $drivers]} {
    fail "SPEF: the annotation report names [llength $drivers] unannotated drivers and counts '$found'"
  }
  set loaded {}
  foreach driver $drivers {
    if {[llength [get_ports -quiet [get_full_name $driver]]]} {
      set net [get_nets -quiet [get_full_name $driver]]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded [get_full_name $driver]
    }
  }
  if {[llength $loaded]} {
    fail "SPEF: [llength $loaded] drivers with loads are not annotated, first [lrange $loaded 0 4]"
  }
  puts "PASS SPEF: every driver with a load is annotated ([llength $drivers] drivers without a load are not)"

  # The hand-off SDC from its own folder, as the slice would read it
  if {[info exists ::env(INPUTS)]} {
    set inputs_file [file normalize $::env(INPUTS)]
  }
  cd [file dirname [file normalize $::env(SDC)]]
  set ::SIGNOFF_ROLE slow
  read_sdc [file tail $::env(SDC)]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Inputs that this mode's constraints time, each with the clock pins that capture from it
  if {[info exists ::env(INPUTS)]} {
    set clock_ports {}
    foreach clock [all_clocks] {
      dict set clock_ports [get_name $clock] [lmap source [get_property $clock sources] {get_full_name $source}]
    }
    set lines {}
    foreach port [get_ports -filter "direction == input"] {
      set name [get_full_name $port]
      if {[lsearch -exact [concat {*}[dict values $clock_ports]] $name] >= 0} {
        continue
      }
      set captured {}
      foreach path [find_timing_paths -from $port -path_delay min_max -group_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$clock ne "" && [dict exists $clock_ports [get_name $clock]]} {
          lappend captured {*}[dict get $clock_ports [get_name $clock]]
        }
      }
      if {[llength $captured]} {
        lappend lines [join [concat [list $name] [lsort -unique $captured]]]
      }
    }
    set stream [open $inputs_file w]
    puts $stream [join $lines "\n"]
    close $stream
    puts "inputs read in $::env(MODE) mode: [llength $lines], written to [file tail $inputs_file]"
  }
  puts "PASS constraints [file tail $::env(SDC)]: read on the netlist at SS, [llength [all_clocks]] clocks,\
    worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
} else {
  fail "VIEW is $view, not abstract or netlist"
}

if {$::faults} {
  puts "$::faults faults in the views"
  exit 1
}
