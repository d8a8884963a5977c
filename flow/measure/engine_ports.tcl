# ==============================================================================
# engine_ports.tcl : engine port groups and their slack at the top
# ==============================================================================

# Groups by the prefixes of the interface description, split by direction
set port_groups {
  "reset"         {rst_n}
  "input stream"  {in_*}
  "merge pop"     {out_pop}
  "output stream" {out_valid out_data*}
  "configuration" {cfg_*}
  "status"        {sts_*}
  "scan input"    {scan_in* scan_en}
  "scan output"   {scan_out*}
}

# port_pins ENGINE: the engine's pins by group, the clock pin aside. A pin in
# no group fails, so that a new port is not left out of the budgets.
proc port_pins {engine} {
  set found [dict create]
  set stray {}
  foreach pin [get_pins $engine/*] {
    set local [string range [get_full_name $pin] [string length $engine/] end]
    if {$local eq "clk"} {
      continue
    }
    set group ""
    dict for {name patterns} $::port_groups {
      foreach pattern $patterns {
        if {$group eq "" && [string match $pattern $local]} {
          set group $name
        }
      }
    }
    if {$group eq ""} {
      lappend stray $local
      continue
    }
    dict lappend found $group $pin
  }
  if {[llength $stray]} {
    fail "$engine: [llength $stray] pins in no port group, first [lrange $stray 0 4]"
  }
  return $found
}

# group_slack PINS DELAY: worst slack of the paths through the pins and
# whether that path passes an SRAM, or an empty list when none is timed
proc group_slack {pins delay} {
  set worst {}
  foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set sram 0
      foreach pin [[$end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [string match fakeram* [get_property $cell ref_name]]} {
          set sram 1
        }
      }
      set worst [list $slack $sram]
    }
  }
  return $worst
}
