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

# One round of delay cells: each shift-path endpoint under the margin gets
# one, made by the insert command, which is called with the pin and a name
# of its own. Returns the number of cells made.
proc shift_delay_round {margin round prefix insert} {
  set pins [scan_hold_pins $margin]
  puts "shift delay round $round: [llength $pins] shift-path endpoints under [format %.1f $margin] ps"
  foreach pin $pins {
    {*}$insert $pin ${prefix}_[incr ::qme_shift_delays($prefix)]
  }
  return [llength $pins]
}
