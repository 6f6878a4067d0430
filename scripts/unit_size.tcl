yosys -import

set build $::env(FLOW_BUILD)/size
if {[info exists ::env(SIZE_BUILD)]} {
  set build $::env(SIZE_BUILD)
}
file mkdir $build

# KIT CELLS AND MACROS
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIB)] {
  read_liberty -lib $lib
}

# ELABORATION
# Every instance stays a module of its own, named after its path, so each unit
# can be counted apart. The other steps are those of flow/synth.tcl.
set slang_args [list --top vsb --keep-hierarchy]
if {[info exists ::env(NUM_BANKS)] && $::env(NUM_BANKS) ne ""} {
  lappend slang_args -G NUM_BANKS=$::env(NUM_BANKS)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top vsb

# COARSE SYNTHESIS
synth -top vsb -noabc -run :fine
chformal -remove
delete {t:$print}
opt -purge

# FINE SYNTHESIS
synth -top vsb -noabc -run fine:check

# REGISTER NAMES
splitnets -driver
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# FLOPS
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# LOGIC MAPPING
setundef -zero
set liberty {}
foreach lib $::env(SS_LIBS) {
  lappend liberty -liberty $lib
}
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$::env(VT_FIRST)"
puts $file "set_load 3.9"
close $file
abc {*}$liberty {*}$dont_use -D $::env(SYNTH_PERIOD_PS) -constr $constraints

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(PASS_BUFFER)
opt_clean -purge

# CHECKS
tee -o $build/check.txt check -mapped -assert
tee -o $build/stat.txt stat {*}$liberty -liberty $::env(MACRO_LIB)

# COUNTS PER UNIT
# Kit cells and macros are counted in each module, and a module's cells go to
# the instance of vsb above it, or to vsb itself.
proc count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count $selection] -> number
  return $number
}

set modules {}
foreach line [split [tee -q -s result.string ls] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend modules $name
  }
}

set units {}
foreach module $modules {
  set unit vsb
  regexp {^[^$]+\$vsb\.(u_\w+|g_rx\[\d+\]\.u_rx)} $module -> unit
  yosys cd $module
  set cells [expr {[count t:*_ASAP7_75t_*] + [count t:fakeram*]}]
  set flops [count t:DFF*]
  set macros [count t:fakeram*]
  set instances [count {t:*$vsb.*}]
  if {[count t:*] != $cells + $instances} {
    error "$module holds cells that are neither kit cells, macros nor units"
  }
  yosys cd
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 0]
  }
  lassign [dict get $units $unit] sum_cells sum_flops sum_macros
  dict set units $unit [list [expr {$sum_cells + $cells}] [expr {$sum_flops + $flops}] \
    [expr {$sum_macros + $macros}]]
}

set file [open $build/units.txt w]
puts $file [format "%-14s %8s %8s %8s" unit cells flops macros]
set totals [list 0 0 0]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells flops macros
  puts $file [format "%-14s %8d %8d %8d" $unit $cells $flops $macros]
  set totals [list [expr {[lindex $totals 0] + $cells}] [expr {[lindex $totals 1] + $flops}] \
    [expr {[lindex $totals 2] + $macros}]]
}
puts $file [format "%-14s %8d %8d %8d" total {*}$totals]
close $file
