[tasks]
update
update_bad
update_settled

[options]
mode prove
depth 20
update_settled: mode bmc
update_settled: depth 240
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top vsb_ring --top vsb_ring_mutant vsb_sync.sv vsb_ring.sv vsb_ring_mutant.sv
chformal -remove
update:         read_verilog -formal -sv ring_miter.sv
update_bad:     read_verilog -formal -sv ring_miter.sv
update_settled: read_verilog -formal -sv -DSETTLED ring_miter.sv
hierarchy -top ring_miter
prep -top ring_miter
flatten
zinit -all
setundef -undriven -zero

[files]
../rtl/vsb_sync.sv
../rtl/vsb_ring.sv
ring_miter.sv
update:         ../build/proofs/mutants/update/vsb_ring_mutant.sv
update_settled: ../build/proofs/mutants/update/vsb_ring_mutant.sv
update_bad:     ../build/proofs/mutants/execute/vsb_ring_mutant.sv
