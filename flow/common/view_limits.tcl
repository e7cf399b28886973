# Slew limits of a timing view's inputs

# Slew limit of each input of a level: the lowest limit among the cell pins that it drives
# write_timing_model gives a level's inputs no max_transition, so the level above would judge the wires into them
# against no limit, although a standard cell with its limit stands behind each. An input that drives no cell pin
# takes the lowest limit of the others, so that the level above judges every pin, and so does each input named in
# unchecked: OpenSTA checks no slew on an ideal clock's network, so a placed level's clock inputs show no limit.
# Returns a dict from the input's name to the limit in the libraries' time unit; any other input whose loads show
# no limit stops the run.
proc input_slew_limits {{unchecked {}}} {
  set limits [dict create]
  set unloaded {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {$name in $unchecked} {
      lappend unloaded $name
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "input $name has no net"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getName]
      }
    }
    if {![llength $loads]} {
      lappend unloaded $name
      continue
    }
    utl::redirectStringBegin
    sta::report_slew_checks [sta::find_net [$net getName]] [expr {[llength $loads] + 8}] 0 1 [sta::scenes] max
    set report [utl::redirectStringEnd]
    set limit ""
    set found 0
    foreach {- pin value} [regexp -all -inline {Pin (\S+) [\^v]\s*\n\s*max slew\s+([-0-9.]+)} $report] {
      if {$pin in $loads} {
        incr found
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
    }
    if {$found != [llength $loads]} {
      error "input $name: slew limits of $found of its [llength $loads] loads in\n$report"
    }
    dict set limits $name $limit
  }
  if {![dict size $limits]} {
    error "no input drives a cell pin"
  }
  set lowest [tcl::mathfunc::min {*}[dict values $limits]]
  foreach name $unloaded {
    dict set limits $name $lowest
  }
  puts "Input slew limits: [expr {[dict size $limits] - [llength $unloaded]}] inputs from their loads,\
    [llength $unloaded] unloaded or unchecked at $lowest"
  return $limits
}

# Give each input pin of a written timing view its slew limit
proc add_input_slew_limits {lib_file limits} {
  set stream [open $lib_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set time_units [regexp -all -inline -line {^\s*time_unit\s*:.*$} [join $lines "\n"]]
  if {[llength $time_units] != 1 || ![regexp {"1ps"} [lindex $time_units 0]]} {
    error "$lib_file: time unit $time_units, expected 1ps"
  }
  set kept {}
  set pin ""
  set given 0
  foreach line $lines {
    lappend kept $line
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
      if {![dict exists $limits $pin]} {
        error "$lib_file: input $pin has no slew limit"
      }
      lappend kept "${indent}max_transition : [dict get $limits $pin];"
      incr given
    }
    set pin ""
  }
  if {$given != [dict size $limits]} {
    error "$lib_file: gave $given inputs a slew limit, expected [dict size $limits]"
  }
  set stream [open $lib_file w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
}
