# ============================================================================
# ir.tcl : static drop of both rails from the bumps
# ============================================================================

foreach var {QME_IR_DB QME_IR_OUT QME_FLOORPLAN_DIR} {
  if {![info exists ::env($var)]} { error "ir: $var is not set" }
}
file mkdir $::env(QME_IR_OUT)

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $lib }
read_db $::env(QME_IR_DB)
set sdc [expr {[info exists ::env(QME_IR_SDC)] ? $::env(QME_IR_SDC) : "$::env(QME_ROOT)/flow/sdc/func.sdc"}]
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
read_sdc $sdc
source $::env(QME_ROOT)/flow/layer_rc.tcl
source $::env(QME_ROOT)/flow/supply_rc.tcl
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {[info exists ::env(QME_IR_SPEF)]} {
  read_spef $::env(QME_IR_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------
# With a VCD from a simulation of the netlist, its activity gives the power.
# Without one, every input toggles at 0.2 of the clock rate, which is the
# full event rate with all slots open, and the figures are estimates. A
# global activity crashes this build's power report. The macros take the
# figures of the limits file.
if {[info exists ::env(QME_IR_VCD)]} {
  if {![file exists $::env(QME_IR_VCD)]} { error "ir: $::env(QME_IR_VCD) is missing" }
  read_vcd -scope $::env(QME_IR_SCOPE) $::env(QME_IR_VCD)
  set basis "activity of [file tail $::env(QME_IR_VCD)]"
} else {
  set activity 0.2
  if {!$::clock_tree_built} {
    set_clock_transition 30 [all_clocks]
  }
  set_power_activity -input -activity $activity -duty 0.5
  set basis "estimate, input activity $activity"
}

set limits [open $::env(QME_ROOT)/signoff/qme.limits.toml]
set macro_mw {}
set limit_pct ""
set section ""
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} { continue }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([0-9.]+)} $line -> name value]} {
    dict set macro_mw $name $value
  }
  if {$section eq "limits"} { regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit_pct }
}
if {$limit_pct eq ""} { error "ir: no ir_drop_pct in the limits" }
close $limits

# Liberty gives a macro's pin power only, so the limits figure for its array
# is added to it, as sign-off does.
set macro_total 0.0
set macro_list [open $::env(QME_IR_OUT)/macros.csv w]
puts $macro_list "instance,master,liberty_mw,figure_mw"
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} { continue }
  if {![dict exists $macro_mw $master]} { error "ir: no power for macro $master in the limits" }
  set liberty_w [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  set figure_mw [dict get $macro_mw $master]
  set watts [expr {$liberty_w + $figure_mw * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  puts $macro_list [format "%s,%s,%.4f,%.4f" [$inst getName] $master [expr {$liberty_w * 1e3}] $figure_mw]
  set macro_total [expr {$macro_total + $watts}]
}
close $macro_list

report_power > $::env(QME_IR_OUT)/power.rpt
set report [open $::env(QME_IR_OUT)/power.rpt]
set total_w ""
set liberty_macro_w ""
while {[gets $report line] >= 0} {
  regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> liberty_macro_w
  regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total_w
}
close $report
if {$total_w eq "" || $liberty_macro_w eq ""} { error "ir: no Total or Macro line in power.rpt" }

# The macros' Liberty power is already in macro_total.
set cells_w [expr {$total_w - $liberty_macro_w}]

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------
set out [open $::env(QME_IR_OUT)/ir_summary.txt w]
set over {}
puts $out [format "cells %.2f mW (%s), macros %.2f mW" [expr {$cells_w * 1e3}] $basis [expr {$macro_total * 1e3}]]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(QME_FLOORPLAN_DIR)/bumps_$net.loc \
    -voltage_file $::env(QME_IR_OUT)/$net.voltage.csv -error_file $::env(QME_IR_OUT)/$net.errors.txt

  # Worst cell terminal against the rail's own level
  set csv [open $::env(QME_IR_OUT)/$net.voltage.csv]
  gets $csv
  set worst 0.0
  set where ""
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $csv
  set percent [expr {100.0 * $worst / 0.7}]
  puts $out [format "%s drop %.1f mV, %.2f%% of 0.7 V, limit %.1f%%: %s at %s" $net [expr {$worst * 1e3}] \
    $percent $limit_pct [expr {$percent <= $limit_pct ? "within" : "over"}] $where]
  if {$percent > $limit_pct} { lappend over $net }
}
close $out
puts [exec cat $::env(QME_IR_OUT)/ir_summary.txt]
if {[llength $over] > 0} { error "ir: drop over the limit on $over" }
