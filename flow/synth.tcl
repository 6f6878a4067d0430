yosys -import

set netlist $::env(NETLIST)
set reports $::env(REPORTS)
set tag [file rootname [file tail $netlist]]
file mkdir $reports

# KIT CELLS AND MACROS
# The wrappers name kit cells, so every library is read as black boxes first.
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIB)] {
  read_liberty -lib $lib
}

# ELABORATION
set slang_args [list --top vsb]
if {[info exists ::env(NUM_BANKS)] && $::env(NUM_BANKS) ne ""} {
  lappend slang_args -G NUM_BANKS=$::env(NUM_BANKS)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top vsb

# COARSE SYNTHESIS
synth -flatten -top vsb -noabc -run :fine
chformal -remove
delete {t:$print}
opt -purge

# FINE SYNTHESIS
# No adder cells: carry chains reach ABC as plain gates, which it maps for delay.
synth -top vsb -noabc -run fine:check

# REGISTER NAMES
# Each flop takes the name of the bit it drives, so equivalence can pair them.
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
set constraints $::env(FLOW_BUILD)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$::env(VT_FIRST)"
puts $file "set_load 3.9" ;# about four gate inputs
close $file
abc {*}$liberty {*}$dont_use -D $::env(SYNTH_PERIOD_PS) -constr $constraints

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(PASS_BUFFER)
opt_clean -purge

# CHECKS AND REPORTS
tee -o $reports/$tag.check.txt check -mapped -assert
tee -o $reports/$tag.stat.txt stat {*}$liberty -liberty $::env(MACRO_LIB)

proc count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count $selection] -> number
  return $number
}
set total [count t:*]
set file [open $reports/$tag.cells.txt w]
puts $file "cells $total"
puts $file "flops [count t:DFF*]"
puts $file "macros [count t:fakeram*]"
puts $file "buffers [count t:BUF*]"
puts $file [format "slvt_pct %.1f" [expr {100.0 * [count t:*_SL] / $total}]]
close $file

write_verilog -noattr -noexpr -nohex -nodec $netlist
