# Flat timing across the hierarchy
# usage: MODE=func|shift VIEW=slow|fast TOP_NETLIST=... SLICE_NETLIST=... TOP_SPEF=... SLICE_SPEF=... \
#   sta -no_init -exit scripts/flat_timing.tcl
# One mode and one corner per session, because read_sdc adds to the constraints already loaded.

proc say {text} {
  puts "flat_timing: $::env(MODE) $::env(VIEW): $text"
  flush stdout
}

proc fail {text} {
  say "FAIL $text"
  exit 1
}

proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc run {} {
  foreach name {MODE VIEW TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  set mode $::env(MODE)
  set corner_view $::env(VIEW)
  foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
    if {![file isfile $::env($name)]} {
      fail "$::env($name) does not exist"
    }
  }

  # Collect the SRAM masters of both levels
  set ::env(THREADS) 1
  set ::env(LEVEL) tce_slice
  set ::env(BUILD_DIR) build/tce_slice
  source flow/common/settings.tcl
  set sram_masters $macro_masters
  set ::env(LEVEL) tce_top
  set ::env(BUILD_DIR) build/tce_top
  source flow/common/settings.tcl
  source flow/common/test_mode.tcl
  lappend sram_masters {*}$macro_masters
  set slice_sram_masters [lrange $sram_masters 0 end-[llength $macro_masters]]

  # Read the cells of this corner and the SRAMs
  # The SRAMs have a typical view only, so their figures are estimates at every corner. The slice is read
  # from its netlist, never from its Liberty view.
  # The flow settings loop over the corners with a variable of their own, so this one has another name.
  if {![dict exists $corner_libs $corner_view]} {
    fail "no cell views for corner $corner_view"
  }
  foreach lib [dict get $corner_libs $corner_view] {
    read_liberty $lib
  }
  foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
  }
  say "read [llength [dict get $corner_libs $corner_view]] cell libraries and [llength $sram_masters] SRAM views"

  # Link the two netlists
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design tce_top
  set slices [get_cells -quiet u_slice*]
  if {[llength $slices] != 4} {
    fail "expected four slice copies, found [llength $slices]"
  }
  foreach slice $slices {
    if {[get_property $slice is_hierarchical] != 1} {
      fail "[get_full_name $slice] is not linked to the slice netlist"
    }
  }
  set leaf_count [llength [get_cells -hierarchical -quiet *]]
  say "linked tce_top with four slice netlists, $leaf_count instances"

  # Read the constraints of the mode
  # The top's SDC names top ports and leaf pins alone. The slice's SRAM margin comes from the slice's own
  # SDC, because those macros lie inside the slice netlist here.
  set sdc constraints/tce_top_$mode.sdc
  if {![file isfile $sdc]} {
    fail "$sdc does not exist"
  }
  # The port budgets count from the registers' mean clock arrival, which the SDC takes from the built tree.
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$mode eq "shift"} {
    release_clock_gate_overrides $clock_gate_overrides
  }
  set slice_srams {}
  foreach master $slice_sram_masters {
    lappend slice_srams */$master
  }
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells $slice_srams]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells $slice_srams]
  set_propagated_clock [all_clocks]

  # Annotate both levels' extraction
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
  set annotation [captured report_parasitic_annotation]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "unparsed annotation report: $annotation"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "unparsed annotation report: $annotation"
  }
  say "parasitics: $unannotated unannotated and $partial partially annotated drivers"

  # Leave out drivers of nets without loads, such as the tree's dummy loads
  set missing 0
  if {$unannotated > 0} {
    foreach name [lrange [split [captured report_parasitic_annotation -report_unannotated] "\n"] 1 end] {
      set name [string trim $name]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        incr missing
        say "no parasitics on the net of $name"
      }
    }
  }
  say "drivers with loads but no parasitics: $missing"

  # Judge setup and hold
  set failed 0
  foreach {check delay} {setup max hold min} {
    set text [captured report_worst_slack -$delay -digits 1]
    if {![regexp {worst slack (?:max |min )?(-?[\d.]+)} $text -> worst]} {
      fail "no $check path was timed: $text"
    }
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]
    set violating [llength $paths]
    say [format "%s worst slack %.1f ps, %d violating endpoints" $check $worst $violating]
    if {$violating > 0} {
      set failed 1
      report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end
      report_checks -path_delay $delay -fields {slew cap} -digits 1
    }
  }
  # Count the endpoints that nothing times
  set text [captured check_setup -unconstrained_endpoints -verbose]
  set reported 0
  regexp {There are (\d+) unconstrained endpoints} $text -> reported
  set untimed {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend untimed $pin
    }
  }
  if {[llength $untimed] != $reported} {
    fail "check_setup counted $reported unconstrained endpoints but listed [llength $untimed]"
  }
  say "unconstrained endpoints: $reported"

  # Leave out the chains' scan inputs in the functional mode
  # scan_en is held at 0 there, which turns off the scan flops' SI checks, and the shift mode times those pins.
  if {$mode eq "func"} {
    set scan_inputs {}
    set others {}
    foreach name $untimed {
      set enable [get_pins -quiet [string map {[ \\[ ] \\]} [regsub {/SI$} $name /SE]]]
      if {[string match */SI $name] && [llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "0"} {
        lappend scan_inputs $name
      } else {
        lappend others $name
      }
    }
    set untimed $others
    say "scan inputs untimed while their scan enable is 0: [llength $scan_inputs]"
  }
  if {[llength $untimed] > 0} {
    set failed 1
    puts [join [lrange $untimed 0 20] "\n"]
    say "FAIL [llength $untimed] endpoints are not timed"
  }
  if {$missing > 0} {
    set failed 1
    say "FAIL $missing drivers with loads have no parasitics"
  }
  if {$failed} {
    say "FAIL"
    exit 1
  }
  say "PASS"
}

if {[catch run message]} {
  puts "flat_timing: FAIL could not run: $message"
  exit 1
}
exit 0
