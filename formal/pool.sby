[tasks]
in_line
push
room_clear
in_line_bad
push_bad

[options]
mode prove
depth 1
in_line_bad: mode bmc
in_line_bad: depth 10
push_bad: mode bmc
push_bad: depth 10
room_clear: mode bmc
room_clear: depth 16

[engines]
~room_clear: smtbmc yices
room_clear: abc bmc3

[script]
in_line:     read_slang -G MUTATION="in_line" --top pool_miter vsb_sram.sv vsb_pool_xbar.sv vsb_pool.sv vsb_pool_mutant.sv fakeram_256x64_box.v pool_miter.sv
in_line_bad: read_slang -G MUTATION="in_line" --top pool_miter vsb_sram.sv vsb_pool_xbar.sv vsb_pool.sv vsb_pool_mutant.sv fakeram_256x64_box.v pool_miter.sv
push:        read_slang -G MUTATION="push" --top pool_miter vsb_sram.sv vsb_pool_xbar.sv vsb_pool.sv vsb_pool_mutant.sv fakeram_256x64_box.v pool_miter.sv
push_bad:    read_slang -G MUTATION="push" --top pool_miter vsb_sram.sv vsb_pool_xbar.sv vsb_pool.sv vsb_pool_mutant.sv fakeram_256x64_box.v pool_miter.sv
room_clear:  read_slang -G MUTATION="room_clear" --top pool_miter vsb_sram.sv vsb_pool_xbar.sv vsb_pool.sv vsb_pool_mutant.sv fakeram_256x64_box.v pool_miter.sv
chformal -remove a:src=*vsb_pool*
setundef -undriven -anyseq w:*.u_macro.rd_out
setundef -undriven -zero
prep -top pool_miter

[files]
../rtl/vsb_sram.sv
../rtl/vsb_pool_xbar.sv
../rtl/vsb_pool.sv
fakeram_256x64_box.v
pool_miter.sv
--pycode-begin--
import os
mutation = {
    "in_line": "in_line",
    "push": "push",
    "room_clear": "room_clear",
    "in_line_bad": "skip",
    "push_bad": "read_ptr",
}[task]
mutants = os.environ.get("PROOF_MUTANTS", "../build/proofs/mutants")
output(f"{mutants}/{mutation}/vsb_pool_mutant.sv")
--pycode-end--
