# CROSSING SKEW AFTER THE ROUNDS
# The tree step's leaf swaps can stop with the clk_core/clk_half crossing
# above its limit, when the latest clk_half leaf has no faster twin and the
# earliest clk_core leaf no slower one (R16: 92.9 ps, then 87.1 ps after 7
# swaps, 86.6 ps at sign-off). The core tree then sat at 352 ps, low in its
# 350 +- 30 ps window, while the divided trees sat at 404 and 413 ps. The
# tree step runs again on the rounds' database, and such a core tree is then
# slowed level by level from its root, each buffer swapped for its slower
# twin, while the spread falls. A level that would take the core mean past
# its window is left as it was, and the next one tried. The twins keep the
# wiring as routed.
source flow/eco_tree.tcl

# The core tree may rise to 5 ps below its window's top here, not the tree
# step's 10. In R17 the rounds left the crossing at 97 ps, and the level that
# brings it to 75 ps takes the core mean to 370.5 ps. Sign-off read the core
# mean within 0.4 ps of this estimate in R16.
set raise_margin 5.0
set raise_before [mean_arrival clk_core]
set raise_mean $raise_before
set raise_swaps 0
foreach level [tree_levels [$block findNet clk_core_tree]] {
  if {$spread <= $limit} break
  set undo {}
  foreach inst $level {
    set twin [leaf_twin_of $inst -1]
    if {$twin eq ""} continue
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  if {![llength $undo]} continue
  lassign [crossing_spread] new_spread
  set new_mean [mean_arrival clk_core]
  set fits [expr {$new_mean <= $core_target + $window - $raise_margin}]
  if {!$fits || $new_spread >= $spread} {
    foreach entry $undo {
      lassign $entry inst master
      $inst swapMaster $master
    }
    if {$fits} break
    continue
  }
  incr raise_swaps [llength $undo]
  set raise_mean $new_mean
  set spread $new_spread
}
utl::info FLW 156 [format "clk_core: mean arrival %.1f ps, then %.1f ps after %d buffers slowed, crossing spread %.1f ps" \
  $raise_before $raise_mean $raise_swaps $spread]
if {$spread > 80} {
  utl::error FLW 157 [format "clk_core/clk_half crossing spread %.1f ps is above 80 ps" $spread]
}

write_db $::env(ECO_OUT)
