# ============================================================================
# eco_hold.tcl : timing ECO on the routed database
# ============================================================================

foreach var {QME_ECO_SOURCE QME_ROOT QME_SDC QME_ECO_SETUP_MARGIN QME_ECO_HOLD_MARGIN} {
  if {![info exists ::env($var)]} { error "eco: $var is not set" }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(QME_ROOT)/flow/eco_procs.tcl
read_db $::env(QME_ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# ----------------------------------------------------------------------------
# Extracted view
# ----------------------------------------------------------------------------
# extract_parasitics alone left the slow corner with pin loads only (5 fF on
# the clk port net against 32 fF extracted), so the wires are written out and
# read back into each corner. The extractor also drops the wires' pin-access
# patches, so this session's database is never written.
set spef $::env(RESULTS_DIR)/eco_extracted.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_functional_view $spef

report_mode "before, functional"
report_shift "before, shift case values"

# ----------------------------------------------------------------------------
# Setup: threshold-voltage swaps only
# ----------------------------------------------------------------------------
# A swap keeps the cell's footprint and pins, so placement and wires stand.
# Outside the global router's incremental mode a swap crashed OpenROAD in
# GlobalRouter::addDirtyNet.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }

repair_timing -setup -setup_margin $::env(QME_ECO_SETUP_MARGIN) -sequence vt_swap -verbose

report_mode "after the setup swaps, functional"

# ----------------------------------------------------------------------------
# Hold: slower threshold voltage on the short paths
# ----------------------------------------------------------------------------
# A hold miss of a few ps is mended by the next slower Vt of a cell on the
# data path, which keeps placement and wires. A swap is kept only when its
# endpoint gains and setup stays at or above the floor, so the hold session
# with its new buffers and detailed route runs only for what is left.
set setup_floor [expr {min($::env(QME_ECO_SETUP_MARGIN), [worst_slack -max])}]
set hold_swapped [hold_swaps $::env(QME_ECO_HOLD_MARGIN) $setup_floor 0]
shift_case_values 1
set shift_swapped [hold_swaps $::env(QME_ECO_HOLD_MARGIN) $setup_floor 1]
shift_case_values 0

# Shift-case swaps are timed there for hold only, so they are undone as a
# group if functional setup fell under the floor.
if {[worst_slack -max] < $setup_floor} {
  puts "eco: functional setup under the floor after the shift-case swaps, undone"
  for {set index [expr {[llength $shift_swapped] - 2}]} {$index >= 0} {incr index -2} {
    replace_cell {*}[lrange $shift_swapped $index [expr {$index + 1}]]
  }
  set shift_swapped {}
}
puts "eco: [expr {([llength $hold_swapped] + [llength $shift_swapped]) / 2}] cells swapped to a slower threshold voltage for hold"

set swaps $::env(RESULTS_DIR)/eco_swaps.txt
set listing [open $swaps w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name was added by the setup repair"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new} { continue }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco: $name changed footprint from [$old getName] to [$new getName]"
  }
  puts $listing "$name [$old getName] [$new getName]"
  incr swapped
}
close $listing
puts "eco: $swapped cells swapped in all"

# Swaps can leave some nets with estimated wires in place of the extracted
# ones, so the extracted view is read again before the figures that decide
# the hold session.
read_extracted $spef
report_mode "after all swaps, functional"
report_shift "after the swaps, shift case values"
set hold [worst_hold]
puts "eco: worst hold slack [format %.2f $hold] ps, functional and shift case values"
set scan_pins [scan_hold_pins $::env(QME_ECO_SCAN_HOLD_MARGIN)]
puts "eco: [llength $scan_pins] shift-path endpoints under [format %.1f $::env(QME_ECO_SCAN_HOLD_MARGIN)] ps"

# ----------------------------------------------------------------------------
# Swaps onto the routed database, hold repair in a session of its own
# ----------------------------------------------------------------------------
exec $::env(OPENROAD_EXE) -python -exit $::env(QME_ROOT)/flow/eco_apply.py \
  $::env(QME_ECO_SOURCE)/6_final.odb $swaps $::env(RESULTS_DIR)/6_1_fill.odb >@ stdout 2>@ stderr

# The routed database takes new cells only for a hold miss, because the
# incremental detailed route of a routed block of this size stopped with
# DRT-1231 on pins of untouched nets (r13). Shift paths get their delay cells
# after global routing.
if {$hold < 0} {
  set ::env(QME_ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(QME_ROOT)/flow/eco_hold_repair.tcl >@ stdout 2>@ stderr
}
