# ============================================================================
# shift_procs.tcl : shift-mode case values and shift-path endpoints
# ============================================================================

# With scan_mode at 0 clock_mux passes tck, so the paths into the TAP data
# registers are timed on clk only with the shift mode's case values.
proc shift_case_values {on} {
  if {$on} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports jtag_trst_n]
  } else {
    set_case_analysis 0 [get_ports scan_mode]
    unset_case_analysis [get_ports jtag_trst_n]
  }
}

# Shift-path endpoints under the margin with the shift case values: scan
# inputs and enables of the scan flops, and the lockup latches' data pins.
# Each is given as its pin, its slack in ps and its start pin, read before
# the case values change, because that frees the path ends.
proc shift_path_ends {margin} {
  shift_case_values 1
  set ends [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin]
  set shift_ends {}
  foreach path_end $ends {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} { continue }
    set port [get_property $pin lib_pin_name]
    set cell [[[$pin instance] cell] name]
    if {$port in {SI SE} || ([string match DLL* $cell] && $port eq "D")} {
      set start [get_full_name [[[$path_end path] start_path] pin]]
      lappend shift_ends [list [get_full_name $pin] [sta::time_sta_ui [$path_end slack]] $start]
    }
  }
  shift_case_values 0
  return $shift_ends
}

proc scan_hold_pins {margin} {
  set pins {}
  foreach end [shift_path_ends $margin] {
    lappend pins [lindex $end 0]
  }
  return $pins
}

# Macro input pins under the hold margin in the view as it stands, less
# those whose setup slack is under the floor, since a delay cell takes setup
# from them. Both are filtered from one search each, as for the shift paths:
# a search to the macro pins themselves, or their slack read from the pins,
# stopped the timer with an assertion.
proc macro_hold_pins {margin setup_floor} {
  set inputs {}
  foreach inst [get_cells -hierarchical *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { continue }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} { dict set inputs [get_full_name $pin] 1 }
    }
  }
  set tight {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $setup_floor] {
    dict set tight [get_full_name [$path_end pin]] 1
  }
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin] {
    set name [get_full_name [$path_end pin]]
    if {[dict exists $inputs $name] && ![dict exists $tight $name]} { lappend pins $name }
  }
  return $pins
}

# One round of delay cells: each pin gets one, made by the insert command,
# which is called with the pin and a name of its own. Returns the number of
# cells made.
proc delay_round {label pins round prefix insert} {
  puts "$label delay round $round: [llength $pins] endpoints under the margin"
  foreach pin $pins {
    {*}$insert $pin ${prefix}_[incr ::qme_delay_cells($prefix)]
  }
  return [llength $pins]
}
