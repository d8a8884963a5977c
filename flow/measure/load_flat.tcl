# ==============================================================================
# load_flat.tcl : both levels linked flat with extracted parasitics
# ==============================================================================

set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# judge KEY OK TEXT: a miss is open only while signoff/pending lists its key.
proc judge {key ok text} {
  if {$ok} {
    puts "PASS $text"
  } elseif {$key in $::pending} {
    puts "OPEN $text, listed as $key"
  } else {
    fail "$text, not listed as $key"
  }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach name {MEASURE_TOP MEASURE_MODE MEASURE_CORNER MEASURE_LIBS MEASURE_NETLISTS MEASURE_SPEF MEASURE_SDC MEASURE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set top          $::env(MEASURE_TOP)
set mode         $::env(MEASURE_MODE)
set corner       $::env(MEASURE_CORNER)
set out          $::env(MEASURE_OUT)
set block        [expr {[info exists ::env(MEASURE_BLOCK)] ? $::env(MEASURE_BLOCK) : ""}]
set block_spef   [expr {[info exists ::env(MEASURE_BLOCK_SPEF)] ? $::env(MEASURE_BLOCK_SPEF) : ""}]
set pending_file [expr {[info exists ::env(MEASURE_PENDING)] ? $::env(MEASURE_PENDING) : "signoff/pending"}]

set inputs [concat $::env(MEASURE_LIBS) $::env(MEASURE_NETLISTS) $::env(MEASURE_SPEF) $block_spef $::env(MEASURE_SDC)]
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}
file mkdir $out

set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} {
      lappend pending $key
    }
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------
define_corners $corner
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(MEASURE_NETLISTS) {
  read_verilog $netlist
}

# Without LEF the linker would turn a cell missing from every library, or a
# block whose netlist was not read, into an empty box that is never timed.
if {![link_design -no_black_boxes $top]} {
  puts "FAIL $top does not link: a cell or module is in no Liberty file or netlist"
  exit 1
}

set engines {}
if {$block ne "" && $block ne $top} {
  set engines [lsort [lmap cell [get_cells -quiet -filter "ref_name == $block" *] { get_full_name $cell }]]
  if {![llength $engines]} {
    puts "FAIL $top holds no instance of $block"
    exit 1
  }
}
if {[llength $engines]} {
  puts "linked $top with [llength $engines] instances of $block: $engines"
}

# An engine read from its netlist needs its parasitics. One read as a timing
# model needs none.
set engine_models {}
foreach engine $engines {
  if {![get_property [get_cells $engine] is_hierarchical]} {
    lappend engine_models $engine
  }
}
if {[llength $engines] > [llength $engine_models] && $block_spef eq ""} {
  puts "FAIL $block has no parasitics (MEASURE_BLOCK_SPEF)"
  exit 1
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
proc read_parasitics {} {
  read_spef $::env(MEASURE_SPEF)
  foreach engine $::engines {
    if {$engine ni $::engine_models} {
      read_spef -path $engine $::block_spef
    }
  }
}
read_parasitics

# The layout flow exports SCAN_EN_FREE, which leaves scan_en free. The
# sign-off modes hold it by case analysis.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1

# The top's port budgets count from the mean clock arrival at the top's own
# registers, as its sign-off counts them with the engines as blocks. Flat, the
# constraints' helper would take the mean over the engines' registers as well,
# which outnumber the top's sixteen to one, so the constraints are read with a
# reference register chosen among the top's registers alone.
proc top_mean_arrival {clock} {
  set found [::clock_arrival::sinks $clock]
  set ranked {}
  dict for {corner pins} $found {
    set own [dict filter $pins script {pin time} {
      expr {![string match u_engine* [get_full_name $pin]]}
    }]
    set mean [::clock_arrival::mean $own]
    dict for {pin time} $own {
      lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
    }
  }
  if {![llength $ranked]} {
    return [list -clock $clock]
  }
  return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}
set source [open $::env(MEASURE_SDC)]
set text [read $source]
close $source
set flat_sdc $::env(MEASURE_OUT)/flat_[file tail $::env(MEASURE_SDC)]
set sink [open $flat_sdc w]
puts $sink [string map {{[at_mean_arrival } {[top_mean_arrival }} $text]
close $sink
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only. The top's constraints name none, since
# none stands at the top, so their 10% derate is applied here, to the views
# that were read. A flat run without them stops.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late  1.10 -cell_delay $srams
} elseif {[llength $engines] > [llength $engine_models]} {
  puts "FAIL no SRAM view among the libraries"
  exit 1
}

# The constraints set port loads after the parasitics were read, and a load
# set so is timed wrongly until the parasitics are read again.
read_parasitics

# Every driver with a load must carry parasitics. An unloaded output, such as
# the carry output of a full adder, has no wire to extract.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    fail "unannotated driver $name not found in the design"
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    continue
  }
  set loaded [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      set loaded 1
      break
    }
  }
  if {$loaded} {
    lappend bare $name
  }
}
if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  puts "drivers without parasitics: $unannotated, of them with loads: [llength $bare]"
} else {
  fail "parasitic annotation report not understood"
}
if {[llength $bare]} {
  fail "[llength $bare] loaded drivers have no parasitics, first [lrange $bare 0 9]"
}
