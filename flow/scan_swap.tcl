source flow/load.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every plain flop becomes the scan flop of the same flavour, under the same name.
# SDFH has only QN, as DFFHQN does, so data keeps its sense. SI and SE stay open
# until the chains are stitched after placement.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} continue
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr count
}

set left {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  utl::error FLW 22 "[llength $left] flops have no scan twin, the first [lindex $left 0]"
}
utl::info FLW 23 "$count flops swapped to scan flops"

write_db $build/scan_swap.odb
