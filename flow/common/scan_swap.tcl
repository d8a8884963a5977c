# ==============================================================================
# scan_swap.tcl : replace plain flip-flops by scan flip-flops
# ==============================================================================
# Each DFFHQNxN becomes the SDFHxN of the same threshold flavour, under the
# same name and in the same placement group, with its scan enable on the
# scan_en port. Scan inputs are joined later by scan_stitch.tcl. Instances
# that match SCAN_EXCLUDE stay plain.

set block [ord::get_db_block]
set db    [ord::get_db]

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 910 "no scan flop for [[$inst getMaster] getName]"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $master $name]
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} {
    $group addInst $scan
  }

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en_net
  incr swapped
}

utl::info FLW 911 "scan swap: $swapped flops replaced, $kept kept plain"
