[tasks]
in_line
push
in_line_bad
push_bad

[options]
mode prove
depth 1
in_line_bad: mode bmc
in_line_bad: depth 10
push_bad: mode bmc
push_bad: depth 10

[engines]
smtbmc yices

[script]
in_line:     read_slang -G MUTATION="in_line" --top pool_miter vsb_sram.sv vsb_pool_xbar.sv vsb_pool.sv vsb_pool_mutant.sv fakeram_256x64_box.v pool_miter.sv
in_line_bad: read_slang -G MUTATION="in_line" --top pool_miter vsb_sram.sv vsb_pool_xbar.sv vsb_pool.sv vsb_pool_mutant.sv fakeram_256x64_box.v pool_miter.sv
push:        read_slang -G MUTATION="push" --top pool_miter vsb_sram.sv vsb_pool_xbar.sv vsb_pool.sv vsb_pool_mutant.sv fakeram_256x64_box.v pool_miter.sv
push_bad:    read_slang -G MUTATION="push" --top pool_miter vsb_sram.sv vsb_pool_xbar.sv vsb_pool.sv vsb_pool_mutant.sv fakeram_256x64_box.v pool_miter.sv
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
in_line:     ../build/proofs/mutants/in_line/vsb_pool_mutant.sv
push:        ../build/proofs/mutants/push/vsb_pool_mutant.sv
in_line_bad: ../build/proofs/mutants/skip/vsb_pool_mutant.sv
push_bad:    ../build/proofs/mutants/read_ptr/vsb_pool_mutant.sv
