read_db $::env(FLOW_BUILD)/place.odb
set block [ord::get_db_block]

# TURNED MACRO
foreach inst [$block getInsts] {
  if {[string match u_pool.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# PIN ON THE EAST EDGE
set die [$block getDieArea]
foreach bpin [[$block findBTerm csi0_valid] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set height [$box getDY]
  set width [$box getDX]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [expr {[$die yMax] / 2}] \
    [$die xMax] [expr {[$die yMax] / 2 + $height}]
}

# CHAIN CUT AFTER ITS FIRST FLOP
set port_net [[$block findBTerm "scan_in\[0\]"] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
set net [[$buffer findITerm Y] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
set cut [[$first findITerm QN] getNet]
foreach iterm [$cut getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(FLOW_BUILD)/bad_layout.odb
