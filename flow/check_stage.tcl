# ==============================================================================
# check_stage.tcl : slack of a placed stage against the pending list
# ==============================================================================
# tclsh flow/check_stage.tcl LEVEL STAGE TIMING_REPORT [PENDING]
# Exits 1 when setup or hold slack is negative and signoff/pending has no row
# LEVEL_STAGE_setup or LEVEL_STAGE_hold, or when the report cannot be read.

lassign $argv level stage report pending
if {$pending eq ""} {
  set pending signoff/pending
}

set listed {}
if {[file exists $pending]} {
  set channel [open $pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} {
      lappend listed $key
    }
  }
  close $channel
}

if {[catch {open $report} channel]} {
  puts "FAIL $level: no timing report $report"
  exit 1
}
set text [read $channel]
close $channel

set failed 0
foreach {kind pattern} {setup {worst slack max (\S+)} hold {worst slack min (\S+)}} {
  if {![regexp $pattern $text -> slack] || ![string is double -strict $slack]} {
    puts "FAIL $level: no $kind slack in $report"
    set failed 1
    continue
  }
  set key ${level}_${stage}_$kind
  if {$slack >= 0} {
    puts "PASS $level: $kind slack $slack ps"
  } elseif {$key in $listed} {
    puts "OPEN $level: $kind slack $slack ps, listed as $key"
  } else {
    puts "FAIL $level: $kind slack $slack ps, not listed in $pending"
    set failed 1
  }
}
exit $failed
