# ============================================================================
# handoff_timing.tcl : timing reports of one mode at one corner
# ============================================================================

foreach var {QME_TIMING_DB QME_TIMING_SPEF QME_TIMING_MODE QME_TIMING_OUT CORNERS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "handoff_timing: $var is not set" }
}

# Run once for each corner, in a session of its own, because with both
# corners loaded the fast corner takes the slow corner's delays.
set corner $::env(CORNERS)
set checks [dict create slow {setup hold} fast {hold}]
if {![dict exists $checks $corner]} { error "handoff_timing: CORNERS must be slow or fast, not '$corner'" }
set corner_name [dict get {slow SS fast FF} $corner]

set mode $::env(QME_TIMING_MODE)
set sdc_dir $::env(QME_ROOT)/flow/sdc
set sdc $sdc_dir/$mode.sdc
if {![file exists $sdc]} {
  set modes [lmap file [lsort [glob -nocomplain -directory $sdc_dir *.sdc]] { file rootname [file tail $file] }]
  error "handoff_timing: unknown mode '$mode', the modes are [join $modes {, }]"
}
foreach var {QME_TIMING_DB QME_TIMING_SPEF} {
  if {![file isfile $::env($var)] || [file size $::env($var)] == 0} {
    error "handoff_timing: $::env($var) is missing or empty"
  }
}
set out_dir [file normalize $::env(QME_TIMING_OUT)]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design at one corner, with the extracted parasitics
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libs $::env([string toupper $corner]_LIB_FILES)
foreach lib $libs { read_liberty $lib }
read_db $::env(QME_TIMING_DB)

# The SDC takes its port budgets from the mean clock arrival at the
# registers, so the parasitics are read ahead of it.
read_spef $::env(QME_TIMING_SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode, with each exception's place in the SDC
# ----------------------------------------------------------------------------
# The flow leaves scan_en free in the functional SDC; the hand-off times the
# mode as signed off, with scan_en and scan_in held.
set ::env(QME_SCAN_EN_FREE) 0
set ::clock_tree_built 1

# The exceptions are traced rather than wrapped, because the timer reads
# the caller's frames for its own messages.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path
                        set_case_analysis set_disable_timing set_clock_groups}
set exceptions {}
proc record_exception {command_string operation} {
  set site {"" 0}
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      set site [list [dict get $frame file] [dict get $frame line]]
      break
    }
  }
  lappend ::exceptions [list {*}$site [lindex $command_string 0] [lrange $command_string 1 end]]
}
foreach command $exception_commands { trace add execution $command enter record_exception }
source $sdc
foreach command $exception_commands { trace remove execution $command enter record_exception }
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Report sections
# ----------------------------------------------------------------------------
proc ps {seconds} { format %.2f [sta::time_sta_ui $seconds] }

proc object_name {word} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} { return $word }
  if {$type eq "Clock"} { return [get_property $word name] }
  return [get_full_name $word]
}

proc readable {arguments} {
  set words {}
  foreach argument $arguments {
    if {[llength $argument] > 1 && [regexp {^_[0-9a-f]+_p_} [lindex $argument 0]]} {
      set names [lmap word $argument { object_name $word }]
      if {[llength $names] > 3} { set names [list {*}[lrange $names 0 2] "... ([llength $names] objects)"] }
      lappend words "{[join $names { }]}"
    } else {
      lappend words [object_name $argument]
    }
  }
  join $words " "
}

# Slack of every timed endpoint, by path group and by capture clock
proc summary {side} {
  set rows {}
  set total {}
  set by_clock {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} { continue }
    set ends [sta::find_timing_paths -path_delay $side -path_group [list $group] \
                -group_path_count 100000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} { continue }
    set slacks {}
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      set clock [$end target_clk]
      set clock [expr {$clock eq "NULL" ? "unclocked" : [get_property $clock name]}]
      set slack [$end slack]
      dict set slacks $pin $slack
      foreach {table key} [list total $pin by_clock [list $clock $pin]] {
        if {![dict exists [set $table] {*}$key] || $slack < [dict get [set $table] {*}$key]} {
          dict set $table {*}$key $slack
        }
      }
    }
    lappend rows [list group $group $slacks]
  }
  if {[dict size $total] == 0} { error "handoff_timing: no timed endpoint for $side delay" }
  dict for {clock slacks} $by_clock { lappend rows [list clock $clock $slacks] }
  lappend rows [list all "" $total]

  set lines [list [format "  %-7s %-16s %9s %10s %11s %8s" Kind Name Endpoints "WNS (ps)" "TNS (ps)" Failing]]
  foreach row $rows {
    lassign $row kind name slacks
    set values [dict values $slacks]
    set worst [tcl::mathfunc::min {*}$values]
    set negative {}
    foreach value $values { if {$value < 0} { lappend negative $value } }
    set tns [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}]
    lappend lines [format "  %-7s %-16s %9d %10s %11s %8d" $kind $name [llength $values] \
                     [ps $worst] [ps $tns] [llength $negative]]
  }
  return [join $lines \n]
}

proc worst_paths {side file} {
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance input_pin net fanout} > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  if {[regexp -all {(?n)^Startpoint:} $text] == 0} { error "handoff_timing: no path in the $side delay report" }
  return [string trimright $text]
}

# Exceptions as read, each with the comment above it in the SDC
proc source_text {file line} {
  if {$file eq "" || ![file readable $file]} { return [list "(not from a file)" ""] }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set text ""
  for {set at [expr {$line - 1}]} {$at < [llength $lines]} {incr at} {
    set part [string trim [lindex $lines $at]]
    if {[string index $part end] ne "\\"} { append text $part; break }
    append text [string range $part 0 end-1]
  }
  set comment {}
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    set part [string trim [lindex $lines $at]]
    if {![string match "#*" $part] || [regexp {^#[-=#\s]*$} $part]} { break }
    set comment [linsert $comment 0 [string trim [string trimleft $part #]]]
  }
  if {![llength $comment] && [regexp {;\s*#\s*(.*)$} $text -> trailing]} { set comment [list $trailing] }
  return [list $text [join $comment " "]]
}

proc exception_list {} {
  set sites {}
  foreach exception $::exceptions {
    lassign $exception file line command arguments
    dict lappend sites [list $file $line $command] $arguments
  }
  if {[dict size $sites] == 0} { error "handoff_timing: no exception was read from the SDC" }
  set lines {}
  dict for {site calls} $sites {
    lassign $site file line command
    lassign [source_text $file $line] text reason
    lappend lines "  [file tail $file]:$line  $text"
    lappend lines [wrap "Reason:  [expr {$reason eq "" ? "no comment above it" : $reason}]" 6]
    foreach arguments [lrange $calls 0 3] { lappend lines [wrap "Applied: $command [readable $arguments]" 6] }
    if {[llength $calls] > 4} { lappend lines "      Applied: [expr {[llength $calls] - 4}] more times" }
    lappend lines ""
  }
  return [string trimright [join $lines \n]]
}

proc wrap {text indent} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 78 - $indent} {
      lappend lines $line
      set line "         $word"
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  lappend lines $line
  join [lmap line $lines { string cat [string repeat " " $indent] $line }] \n
}

# ----------------------------------------------------------------------------
# One report for each check
# ----------------------------------------------------------------------------
set exception_text [exception_list]
set lib_lines {}
set line ""
foreach lib $libs {
  set name [regsub {_nldm_\d+\.lib(\.gz)?$|\.lib$} [file tail $lib] {}]
  if {[string length "$line $name"] > 64} { lappend lib_lines $line; set line "" }
  set line [string trim "$line $name"]
}
lappend lib_lines $line

foreach check [dict get $checks $corner] {
  set side [dict get {setup max hold min} $check]
  set title [dict get {setup "Setup and recovery" hold "Hold and removal"} $check]
  set summary_text [summary $side]
  set paths_text [worst_paths $side $out_dir/.${mode}_${check}.paths]

  set report $out_dir/${mode}_${check}_[string tolower $corner_name].rpt
  set channel [open $report w]
  puts $channel [string repeat = 78]
  puts $channel "$title of qme, mode $mode, corner $corner_name"
  puts $channel "Generated by flow/handoff_timing.tcl"
  puts $channel [string repeat = 78]
  puts $channel [format "%-12s %s" Database $::env(QME_TIMING_DB)]
  puts $channel [format "%-12s %s" Parasitics $::env(QME_TIMING_SPEF)]
  puts $channel [format "%-12s %s" Constraints "flow/sdc/$mode.sdc as signed off (QME_SCAN_EN_FREE = 0)"]
  puts $channel [format "%-12s %s" Libraries [join $lib_lines "\n             "]]
  puts $channel [format "%-12s %s" Clocks "propagated, one corner in the session"]
  puts $channel [format "%-12s %s" Units "ps, fF"]
  puts $channel ""
  puts $channel [string repeat - 78]
  puts $channel "1 Summary"
  puts $channel [string repeat - 78]
  puts $channel "Worst slack of every timed endpoint, in each path group and for each"
  puts $channel "capture clock. TNS adds the negative slacks, and an endpoint counts once"
  puts $channel "in every row that it belongs to."
  puts $channel ""
  puts $channel $summary_text
  puts $channel ""
  puts $channel [string repeat - 78]
  puts $channel "2 Worst 20 paths of each path group"
  puts $channel [string repeat - 78]
  puts $channel $paths_text
  puts $channel ""
  puts $channel [string repeat - 78]
  puts $channel "3 Exceptions of flow/sdc/$mode.sdc"
  puts $channel [string repeat - 78]
  puts $channel "Every exception and case analysis as the mode applies it, with the comment"
  puts $channel "above it in the SDC as its reason."
  puts $channel ""
  puts $channel $exception_text
  close $channel
  puts "handoff_timing: wrote $report"
}
