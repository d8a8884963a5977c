# ==============================================================================
# eco_cones.tcl : fan-in cones of changed registers
# ==============================================================================
# Reads the netlist synthesized from the changed RTL and writes, for each
# register named in ECO_REGISTERS, the combinational gates between its D pin
# and the nearest register outputs, macro outputs and input ports. Gate and
# net names are those of the new netlist. The ECO stage copies the cones into
# the routed database, where only register, macro and port names match.

set out $::env(ECO_CONES)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------
set registers {}
foreach pattern $::env(ECO_REGISTERS) {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
      incr found
    }
  }
  if {$found == 0} {
    utl::error FLW 930 "no register matches $pattern"
  }
}

# ------------------------------------------------------------------------------
# Cone walk
# ------------------------------------------------------------------------------
# A net is named by its driver: a cone gate's net by its own name, a register
# or macro output as inst:pin, an input port as port:name. Buffers are
# passed through.
set gates   [dict create]
set visited [dict create]
set lines   {}

proc net_ref {net} {
  global gates visited lines
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 931 "net [$net getName] has no driver"
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return [list pin [$inst getName] [[$driver getMTerm] getName]]
  }

  # Buffers are left to the layout, which has its own
  if {[string match BUF* [$master getName]]} {
    return [net_ref [[$inst findITerm A] getNet]]
  }
  if {![dict exists $visited [$inst getName]]} {
    dict set visited [$inst getName] 1
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set mterm [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        lappend pins [list $mterm [list net [$pin_net getName]]]
      } else {
        lappend pins [list $mterm [net_ref $pin_net]]
      }
    }
    lappend lines [list gate [$inst getName] [$master getName] $pins]
  }
  return [list net [$net getName]]
}

foreach register $registers {
  set d_net [[$register findITerm D] getNet]
  lappend lines [list register [$register getName] [[$register getMaster] getName] [net_ref $d_net]]
}

# ------------------------------------------------------------------------------
# Cone file
# ------------------------------------------------------------------------------
set file [open $out w]
puts $file "# cones of [llength $registers] registers from $::env(ECO_NETLIST)"
foreach line $lines {
  puts $file $line
}
close $file
utl::info FLW 932 "[llength $registers] registers, [expr {[llength $lines] - [llength $registers]}] gates written to $out"
