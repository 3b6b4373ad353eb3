# Routed block and its parasitics at one or more corners, for the hand-off's timing sessions

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "environment variable $name is not set"
    }
  }
}

proc require_files {args} {
  foreach name $args {
    require $name
    foreach path $::env($name) {
      if {![file readable $path]} {
        fail "$name: cannot read $path"
      }
    }
  }
}

# Every corner gets its own libraries and the one extraction, as sign-off times the block
proc load_layout {corners} {
  require_files LEFS DEF SPEF
  foreach corner $corners {
    require_files LIBERTY_$corner
  }
  suppress_message STA 1212
  suppress_message STA 1010
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty $::env(LIBERTY_$corner) {
      read_liberty -corner $corner $liberty
    }
  }
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
}

# The name of an object handle, or the word itself
proc object_name {word} {
  if {![regexp {^_[0-9a-f]+_p_\w+$} $word]} {
    return $word
  }
  foreach command {get_full_name get_name} {
    if {![catch {$command $word} name]} {
      return $name
    }
  }
  return $word
}

proc words_as_read {words} {
  set shown {}
  foreach word $words {
    set names [lmap item $word {object_name $item}]
    lappend shown [expr {[llength $names] == 1 ? [lindex $names 0] : "{[join $names]}"}]
  }
  join $shown
}

# Each derate and port delay as the constraints set it, with the values and objects of this session
set ::recorded {}
proc record_constraints {} {
  foreach command {set_timing_derate set_input_delay set_output_delay} {
    rename ::$command ::real_$command
    proc ::$command {args} [format {
      lappend ::recorded [list %1$s $args [words_as_read $args]]
      uplevel 1 [list ::real_%1$s {*}$args]
    } $command]
  }
}

# Answers of sign-off's at_mean_arrival, by clock. The SDC sources sign-off's procedures again, which defines them
# anew, so the wrapper is put back after every source.
set ::references {}
proc wrap_references {args} {
  if {[info procs ::at_mean_arrival] eq "" || [string first ::references [info body ::at_mean_arrival]] >= 0} {
    return
  }
  catch {rename ::real_at_mean_arrival {}}
  rename ::at_mean_arrival ::real_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [::real_at_mean_arrival $clock]
    dict set ::references $clock $words
    return $words
  }
}

proc record_references {} {
  wrap_references
  trace add execution source leave wrap_references
}
