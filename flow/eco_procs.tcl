# ============================================================================
# eco_procs.tcl : timing views shared by the ECO sessions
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

proc report_mode {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Shift runs clk at 10 ns, so only its hold is read here.
proc report_shift {label} {
  shift_case_values 1
  puts "eco: $label"
  report_worst_slack -min
  shift_case_values 0
}

proc worst_hold {} {
  set slack [worst_slack -min]
  shift_case_values 1
  set shift_slack [worst_slack -min]
  shift_case_values 0
  return [expr {min($slack, $shift_slack)}]
}

# The functional SDC, with its derates, against the built tree. The routed
# stage's written SDC has none and read 160 ps of setup better than sign-off
# on r08.
proc read_functional_view {spef} {
  set ::clock_tree_built 1
  read_sdc $::env(QME_SDC)
  set_propagated_clock [all_clocks]
  foreach corner [sta::scenes] { read_spef -corner $corner $spef }
}
