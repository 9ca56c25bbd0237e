# ============================================================================
# views_timing.tcl : the block's own port timing for the views check
# ============================================================================
# Run once for each corner, in a session of its own, after flow/views.tcl has
# written 6_final_view.sdc. Each input starts at zero on the ideal edge of its
# clock and each output ends at zero, so that a slack reads as the figure
# that a parent takes from the view. scripts/views_check.py compares them.

foreach var {CORNERS QME_VIEWS_TIMING} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "views_timing: $var is not set" }
}
if {[llength $::env(CORNERS)] != 1} { error "views_timing: CORNERS must name one corner" }
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_view.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The views leave clock uncertainty to the parent.
set_clock_uncertainty 0 [all_clocks]

set inputs {
  ev_valid[0]      clk
  ev_queue[3]      clk
  map_req_valid    clk
  map_req_queue[5] clk
  jtag_tdi         tck
  jtag_tms         tck
}
set outputs {
  rdr_valid[0]     clk
  rdr_notice_valid clk
  lnk_valid[0]     clk
  lnk_addr[0]      clk
  jtag_tdo         tck
}

# Outputs keep the SDC's load, because a set_load after read_spef does not
# reach the reduced parasitics the same way.
set loads [dict create]
set sdc [open $::env(RESULTS_DIR)/6_final_view.sdc]
while {[gets $sdc line] >= 0} {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load name]} { dict set loads $name $load }
}
close $sdc

set out [open $::env(QME_VIEWS_TIMING) w]
puts $out "port,clock,edge,check,rf,derated,load,ps"
proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }
proc clock_port {clock} { get_full_name [lindex [get_property $clock sources] 0] }

proc time_ports {out derated} {
  global inputs outputs loads

  # Setup from the single-cycle setup slack, hold from the hold slack
  foreach {name clock_name} $inputs {
    set port [get_ports $name]
    set clock [get_clocks $clock_name]
    set_input_delay 0 -clock $clock $port
    foreach rf {rise fall} {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -${rf}_from $port -rise_to $clock -path_delay $delay -group_path_count 1]
        if {[llength $ends] != 1} { error "views_timing: $name $rf has [llength $ends] $check paths to $clock_name" }
        set slack [[lindex $ends 0] slack]
        set value [expr {$check eq "setup" ? [$clock period] - $slack : -$slack}]
        puts $out [join [list $name [clock_port $clock] rise $check $rf $derated "" [ps $value]] ,]
      }
    }
    unset_input_delay -clock $clock $port
  }

  # Clock to output from the arrival, late and early
  foreach {name clock_name} $outputs {
    set port [get_ports $name]
    set clock [get_clocks $clock_name]
    if {![dict exists $loads $name]} { error "views_timing: the SDC gives $name no load" }
    set_output_delay 0 -clock $clock $port
    foreach edge {rise fall} {
      foreach rf {rise fall} {
        foreach {check delay} {late max early min} {
          foreach end [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay $delay -group_path_count 1] {
            set value [expr {[$end data_arrival_time] - [$clock time $edge]}]
            puts $out [join [list $name [clock_port $clock] $edge $check $rf $derated [dict get $loads $name] [ps $value]] ,]
          }
        }
      }
    }
  }
}

time_ports $out 1
unset_timing_derate
time_ports $out 0
close $out
puts "views_timing: $::env(QME_VIEWS_TIMING) written"
