# ============================================================================
# clock_report.tcl : clock tree figures of one corner
# ============================================================================

foreach var {QME_CLOCK_DB QME_CLOCK_SPEF QME_CLOCK_OUT CORNERS} {
  if {![info exists ::env($var)]} { error "clock_report: $var is not set" }
}
set corner_names {slow SS fast FF}
if {[llength $::env(CORNERS)] != 1 || ![dict exists $corner_names $::env(CORNERS)]} {
  error "clock_report: CORNERS must be exactly one of slow, fast (got '$::env(CORNERS)')"
}
set corner_label [dict get $corner_names $::env(CORNERS)]
# QME_CLOCK_SPEF = placement estimates the wires from placement, for a
# database from before routing; any other value names a SPEF file.
set estimated [expr {$::env(QME_CLOCK_SPEF) eq "placement"}]
set files [list $::env(QME_CLOCK_DB)]
if {!$estimated} { lappend files $::env(QME_CLOCK_SPEF) }
foreach file $files {
  if {![file readable $file]} { error "clock_report: $file is missing" }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# One corner only, because with both loaded the arrivals of the two mix.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(QME_CLOCK_DB)
if {$estimated} {
  source $::env(QME_ROOT)/flow/layer_rc.tcl
  estimate_parasitics -placement
}
read_sdc $::env(QME_ROOT)/flow/sdc/func.sdc
# Propagated before the estimate, which gives an ideal clock's nets no wires.
set_propagated_clock [all_clocks]
if {$estimated} {
  estimate_parasitics -placement
} else {
  read_spef $::env(QME_CLOCK_SPEF)
}

# Delays are reported without the SDC's derates, as a parent sees them.
unset_timing_derate

file mkdir [file dirname $::env(QME_CLOCK_OUT)]
set out [open $::env(QME_CLOCK_OUT) w]
proc say {text} {
  puts $::out $text
  puts $text
}
say "Clock tree of [file tail $::env(QME_CLOCK_DB)] at $corner_label ($::env(CORNERS)), written by flow/clock_report.tcl"
say "Parasitics [expr {$estimated ? "estimated from placement" : [file tail $::env(QME_CLOCK_SPEF)]}], propagated clocks, no derates, times in ps"

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc stats {values} {
  if {[llength $values] == 0} { return "-" }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [format "%7.1f %7.1f %7.1f %6d" [lindex $sorted 0] [expr {$sum / [llength $values]}] \
    [lindex $sorted end] [llength $values]]
}

proc spread {values} {
  if {[llength $values] == 0} { return 0.0 }
  set sorted [lsort -real $values]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

proc cell_kind {cell} {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match ICG* $name]} { return gate }
  if {[string match BUF* $name]} { return buffer }
  if {[string match INV* $name] || [string match CKINV* $name]} { return inverter }
  if {[$master isSequential]} { return register }
  return logic
}

proc clock_names {pin} {
  set names {}
  foreach carried [get_property $pin clocks] {
    if {$carried ne "NULL"} { lappend names [get_name $carried] }
  }
  return $names
}

proc histogram {counts} {
  set line ""
  foreach key [lsort -integer [dict keys $counts]] { append line [format " %d:%d" $key [dict get $counts $key]] }
  return [string trim $line]
}

# Walks the network of one clock forward from a net. Sinks are the clock's
# register and macro clock pins; every other cell whose output carries the
# clock is a tree cell one level further down.
proc walk {net level gate} {
  set sinks_here 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::sinks $name]} {
      dict set ::depth $name $level
      dict set ::sink_gated $name [expr {$gate ne ""}]
      incr sinks_here
      if {$gate ne "" && [cell_kind $cell] eq "register"} { dict incr ::gate_flops $gate }
      continue
    }
    # An output counts only where its net reaches an input: the tree
    # builder's dummy loads have their output on no net, or on one that
    # the network reader keeps for a bare pin.
    set outputs {}
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} { continue }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} { continue }
      if {$::clock in [clock_names $output]} { lappend outputs $net }
    }
    set kind [cell_kind $cell]
    set tree_level [expr {$level + 1}]
    if {[llength $outputs] == 0} {
      if {$kind in {buffer inverter}} { incr ::dummy_loads }
      continue
    }
    dict incr ::level_cells "$tree_level $kind"
    set below $gate
    if {$kind eq "gate"} {
      set below [get_full_name $cell]
      dict set ::gate_flops $below 0
      dict set ::gate_buffers $below 0
    } elseif {$gate ne ""} {
      dict incr ::gate_buffers $gate
    }
    foreach output_net $outputs {
      set driven [walk $output_net $tree_level $below]
      if {$kind in {buffer inverter} && $driven > 0} { dict incr ::leaf_fanout $driven }
    }
  }
  return $sinks_here
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Port registers are registers whose D pin is reached from a data input port
# through logic, or whose output reaches a data output port. The clock, reset
# and scan ports are left out, because scan_en and the chains reach every
# flop.
set other_ports {clk jtag_tck rst_n jtag_trst_n scan_en scan_mode scan_in* scan_out*}
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Traces through logic from each data port, forward from inputs and back
# from outputs, and stops at registers.
proc trace_ports {direction} {
  set found {}
  set seen {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} { continue }
    set other 0
    foreach pattern $::other_ports { if {[string match $pattern [$bterm getName]]} { set other 1 } }
    if {!$other} { lappend nets [$bterm getNet] }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {$direction eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D"} { dict set found [string map {\\ ""} [$inst getName]] 1 }
          continue
        }
        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} { continue }
        dict set seen $inst 1
        foreach other [$inst getITerms] {
          set wanted [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$wanted && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}
set input_registers [trace_ports INPUT]
set output_registers [trace_ports OUTPUT]
set port_registers [dict merge $input_registers $output_registers]
say "Port registers: [dict size $input_registers] from data inputs, [dict size $output_registers] to data outputs"

# ----------------------------------------------------------------------------
# Per clock
# ----------------------------------------------------------------------------
set summary {}
foreach {clock port} {clk clk tck jtag_tck} {
  say ""
  say [string repeat - 76]
  say "Clock $clock (port $port)"
  say [string repeat - 76]

  # Sinks
  set ::sinks {}
  set ::sink_delay {}
  set ::sink_gated {}
  set register_delays {}
  set macro_delays {}
  set port_delays {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    # all_registers ignores the case analysis on the clock mux.
    if {$clock ni [clock_names $pin]} { continue }
    # The earlier of the two edges, so that falling-edge registers count from their own edge.
    set delay [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set cell [get_cells -of_objects $pin]
    set kind [cell_kind $cell]
    dict set ::sinks [get_full_name $pin] $kind
    dict set ::sink_delay [get_full_name $pin] $delay
    if {$kind eq "macro"} {
      lappend macro_delays $delay
    } else {
      lappend register_delays $delay
      if {[dict exists $port_registers [get_full_name $cell]]} { lappend port_delays $delay }
    }
  }
  if {[llength $register_delays] == 0} { error "clock_report: clock $clock has no register sinks" }

  # Insertion delay and skew
  say "Insertion delay from the clock edge at the port, with the SDC's driving cell:"
  say [format "  %-28s %7s %7s %7s %6s" sinks min mean max count]
  say [format "  %-28s %s" "register clock pins" [stats $register_delays]]
  say [format "  %-28s %s" "macro clock pins" [stats $macro_delays]]
  say [format "  %-28s %s" "port register clock pins" [stats $port_delays]]
  set skew [spread $register_delays]
  set port_skew [spread $port_delays]
  say [format "Skew over register clock pins %.1f ps, over port registers %.1f ps" $skew $port_skew]
  say "Port registers: [llength $port_delays] registers whose D pin is reached from a data input port or whose output reaches a data output port (clock, reset and scan ports left out)"

  # Tree structure
  set ::clock $clock
  set ::depth {}
  set ::level_cells {}
  set ::leaf_fanout {}
  set ::gate_flops {}
  set ::gate_buffers {}
  set ::dummy_loads 0
  walk [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]] 0 ""
  if {[dict size $::depth] != [dict size $::sinks]} {
    error "clock_report: the walk from $port reached [dict size $::depth] of [dict size $::sinks] sinks of $clock"
  }
  set depths [dict values $::depth]
  set levels [lsort -integer [lsort -unique [lmap key [dict keys $::level_cells] {lindex $key 0}]]]
  say [format "Tree depth %d to %d cells from the port to a sink" \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  say [format "  %-6s %8s %8s %8s %8s" level buffers inverters gates other]
  set tree_buffers 0
  foreach level $levels {
    set counts {}
    foreach kind {buffer inverter gate logic} {
      set count [expr {[dict exists $::level_cells "$level $kind"] ? [dict get $::level_cells "$level $kind"] : 0}]
      lappend counts $count
      if {$kind in {buffer inverter}} { incr tree_buffers $count }
    }
    say [format "  %-6d %8d %8d %8d %8d" $level {*}$counts]
  }
  say "Tree buffers and inverters $tree_buffers, dummy loads $::dummy_loads"

  # Where the spread comes from: register arrivals behind a clock gate and
  # without one, and by the number of cells from the port.
  set by_class {}
  dict for {name kind} $::sinks {
    if {$kind eq "macro"} { continue }
    set class [expr {[dict get $::sink_gated $name] ? "behind a clock gate" : "no clock gate"}]
    dict lappend by_class $class [dict get $::sink_delay $name]
    dict lappend by_class "depth [dict get $::depth $name]" [dict get $::sink_delay $name]
  }
  say "Register insertion delay by branch:"
  say [format "  %-28s %7s %7s %7s %6s" sinks min mean max count]
  foreach class [lsort [dict keys $by_class]] {
    say [format "  %-28s %s" $class [stats [dict get $by_class $class]]]
  }

  # Buffer placement
  say "Leaf buffers by sinks driven (sinks:buffers): [histogram $::leaf_fanout]"
  set gates [dict size $::gate_flops]
  if {$gates > 0} {
    set by_flops {}
    set small 0
    set small_buffers 0
    set gated_buffers 0
    dict for {gate flops} $::gate_flops {
      dict incr by_flops $flops
      incr gated_buffers [dict get $::gate_buffers $gate]
      if {$flops <= 2} {
        incr small
        incr small_buffers [dict get $::gate_buffers $gate]
      }
    }
    say "Clock gates $gates, buffers below them $gated_buffers"
    say "Clock gates by flops clocked (flops:gates): [histogram $by_flops]"
    say "Clock gates with one or two flops $small, buffers below them $small_buffers"
  }

  lappend summary [format "CLOCK TREE %s %s insertion min/mean/max %s ps macros %s ps skew %.1f ps port-register skew %.1f ps buffers %d depth %d-%d" \
    $clock $corner_label [join [lrange [stats $register_delays] 0 2] /] [join [lrange [stats $macro_delays] 0 2] /] \
    $skew $port_skew $tree_buffers [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

# ----------------------------------------------------------------------------
# Clock network power
# ----------------------------------------------------------------------------
# Activity as flow/ir.tcl takes it: a VCD when one is given, otherwise every
# input toggles at 0.2 of the clock rate.
if {[info exists ::env(QME_CLOCK_VCD)]} {
  if {![file exists $::env(QME_CLOCK_VCD)]} { error "clock_report: $::env(QME_CLOCK_VCD) is missing" }
  read_vcd -scope $::env(QME_CLOCK_SCOPE) $::env(QME_CLOCK_VCD)
  set basis "activity of [file tail $::env(QME_CLOCK_VCD)]"
} else {
  set_power_activity -input -activity 0.2 -duty 0.5
  set basis "estimate, input activity 0.2"
}
set power_file [file rootname $::env(QME_CLOCK_OUT)]_power.rpt
report_power > $power_file
set clock_w ""
set total_w ""
set report [open $power_file]
while {[gets $report line] >= 0} {
  regexp {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> clock_w
  regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total_w
}
close $report
if {$clock_w eq "" || $total_w eq "" || $total_w <= 0} { error "clock_report: no Clock or Total line in $power_file" }
set share [expr {100.0 * $clock_w / $total_w}]
say ""
say [format "Clock network power %.2f mW of %.2f mW, %.1f%% (%s)" [expr {$clock_w * 1e3}] [expr {$total_w * 1e3}] $share $basis]

say ""
foreach line $summary { say [format "%s clock power %.1f%%" $line $share] }
close $out
