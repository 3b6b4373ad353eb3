# Hand-off constraints against the committed ones: every SDC stands alone, and the slacks of each session agree
# usage: tclsh handoff_compare.tcl TOLERANCE_PS HANDOFF.sdc... COMMITTED.slacks HANDOFF.slacks...

proc fail {message} {
  puts "FAIL hand-off constraints: $message"
  exit 1
}

set tolerance [lindex $argv 0]
if {![string is double -strict $tolerance]} {
  fail "the first argument is the tolerance in ps, not '$tolerance'"
}
set sdcs [lsearch -all -inline -glob [lrange $argv 1 end] *.sdc]
set pairs [lsearch -all -inline -glob [lrange $argv 1 end] *.slacks]
if {![llength $sdcs] || ![llength $pairs] || [llength $pairs] % 2} {
  fail "expected hand-off SDCs and pairs of committed and hand-off slack files, got: [lrange $argv 1 end]"
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set stream [open $path]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  return $lines
}

# Standing alone: no call on sign-off's procedures, the tree flag or a file of any other folder
foreach sdc $sdcs {
  set number 0
  foreach line [read_lines $sdc] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^\s*(source|read_sdc|include)\s} $line] ||
        [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|clock_tree_built|/opt/} $line]} {
      fail "$sdc:$number reads or calls on something outside the hand-off: [string trim $line]"
    }
  }
  puts "[file tail $sdc]: reads no other file and calls on no sign-off procedure"
}

proc slacks {path} {
  set found {}
  foreach line [read_lines $path] {
    if {[catch {llength $line} count] || $count != 3} {
      fail "$path: line not understood: $line"
    }
    lassign $line check key value
    if {$check ni {setup hold} || !([string is double -strict $value] || $value eq "none")} {
      fail "$path: line not understood: $line"
    }
    dict set found [list $check $key] $value
  }
  if {![dict exists $found {setup all}] || ![dict exists $found {hold all}]} {
    fail "$path has no worst setup or hold slack"
  }
  return $found
}

# Slacks, session by session
set largest 0.0
set compared 0
set row "  %-5s %10s %10s %8s  %s"
foreach {committed handoff} $pairs {
  set before [slacks $committed]
  set after [slacks $handoff]
  set session [regsub {^committed_} [file rootname [file tail $committed]] ""]
  puts ""
  puts "$session: committed [file tail $committed], hand-off [file tail $handoff]"
  puts [format $row Check "Committed" "Hand-off" "Diff" Paths]
  if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
    fail "$session: the two SDCs set different port groups"
  }
  dict for {key value} $before {
    set other [dict get $after $key]
    if {$value eq "none" || $other eq "none"} {
      set difference [expr {$value eq $other ? "-" : "one side unconstrained"}]
    } else {
      set difference [format %.3f [expr {$other - $value}]]
      set largest [expr {max($largest, abs($difference))}]
    }
    set shown [lmap slack [list $value $other] {expr {$slack eq "none" ? $slack : [format %.3f $slack]}}]
    puts [format $row [lindex $key 0] {*}$shown $difference [lindex $key 1]]
    if {$difference eq "one side unconstrained" || ($difference ne "-" && abs($difference) > $tolerance)} {
      fail "$session: [join $key] slack differs by $difference ps ($value committed, $other hand-off)"
    }
    incr compared
  }
}
puts ""
puts [format "PASS hand-off constraints: %d slacks in %d sessions agree within %g ps, at most %.3f ps apart" \
  $compared [expr {[llength $pairs] / 2}] $tolerance $largest]
