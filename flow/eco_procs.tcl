# ============================================================================
# eco_procs.tcl : timing views shared by the ECO sessions
# ============================================================================

source $::env(QME_ROOT)/flow/shift_procs.tcl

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
# on r08. The SDC takes its port budgets from the mean clock arrival at the
# registers, so the extracted wires are read first, as at sign-off. Read the
# other way round, r16's ECO saw jtag_tms into the TAP state at 4.71 ps or
# more where sign-off reads 4.33 ps, and left it unswapped.
proc read_functional_view {spef} {
  set ::clock_tree_built 1
  read_extracted $spef
  read_sdc $::env(QME_SDC)
  set_propagated_clock [all_clocks]
}

proc read_extracted {spef} {
  foreach corner [sta::scenes] { read_spef -corner $corner $spef }
}

# ----------------------------------------------------------------------------
# Hold swaps
# ----------------------------------------------------------------------------
proc slower_vt {master} {
  if {[regsub {_SL$} $master _L slower]} { return $slower }
  if {[regsub {_L$} $master _R slower]} { return $slower }
  return ""
}

proc endpoint_hold {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return 1e30 }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Cells on the data path of a hold path end, endpoint first. Registers,
# macros and cells on clock nets are left alone.
proc hold_path_cells {path_end} {
  set block [ord::get_db_block]
  set path [$path_end path]
  set start [[$path start_path] pin]
  set cells {}
  foreach pin [$path pins] {
    if {$pin eq $start} { break }
    if {![$pin is_driver] || [$pin is_top_level_port] || [$pin is_hierarchical]} { continue }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} { continue }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { continue }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {!$on_clock} { lappend cells $inst }
  }
  return $cells
}

# Returns the kept swaps as a list of instance name and former master. The
# path ends of one search are freed by the next, so each round reads its
# endpoints and cells before it times anything.
proc hold_swaps {hold_margin setup_floor check_setup_in_case} {
  set kept {}
  set tried 0
  for {set round 0} {$round < 6} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $ends] == 0} { break }
    set work {}
    foreach path_end $ends {
      set names {}
      foreach inst [hold_path_cells $path_end] { lappend names [$inst getName] }
      lappend work [$path_end pin] $names
    }

    set progress 0
    foreach {endpoint names} $work {
      set slack [endpoint_hold $endpoint]
      foreach name $names {
        if {$slack >= $hold_margin || $tried >= 3000} { break }
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        set slower [slower_vt $master]
        if {$slower eq "" || [llength [get_lib_cells -quiet */$slower]] == 0} { continue }
        incr tried
        set worst [worst_slack -min]
        replace_cell $name $slower
        set gained [endpoint_hold $endpoint]
        set setup_ok 1
        if {!$check_setup_in_case} { set setup_ok [expr {[worst_slack -max] >= $setup_floor}] }
        # A slower cell can only lose hold where it also clocks a register,
        # so the worst hold slack must hold as well.
        set hold_ok [expr {[worst_slack -min] >= min($worst, 0) - 0.01}]
        if {$gained > $slack + 0.05 && $setup_ok && $hold_ok} {
          lappend kept $name $master
          set slack $gained
          incr progress
        } else {
          replace_cell $name $master
        }
      }
    }
    puts "eco: hold swap round $round, [expr {[llength $work] / 2}] endpoints under the margin, [expr {[llength $kept] / 2}] swaps kept"
    if {$progress == 0} { break }
  }
  return $kept
}
