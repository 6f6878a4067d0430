[tasks]
update
update_bad
update_settled
snapshot
snapshot_allowed
snapshot_allowed_bad
snapshot_core_reset

[options]
mode prove
depth 20
update_settled: mode bmc
update_settled: depth 240
snapshot_allowed: depth 24
snapshot_allowed_bad: mode bmc
snapshot_allowed_bad: depth 120
snapshot_core_reset: mode cover
snapshot_core_reset: depth 110
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal step_delay.v
update:               read_slang --top ring_miter vsb_sync.sv vsb_ring.sv vsb_ring_mutant.sv ring_miter.sv
update_bad:           read_slang --top ring_miter vsb_sync.sv vsb_ring.sv vsb_ring_mutant.sv ring_miter.sv
update_settled:       read_slang -D SETTLED --top ring_miter vsb_sync.sv vsb_ring.sv vsb_ring_mutant.sv ring_miter.sv
snapshot:             read_slang --top ring_miter vsb_sync.sv vsb_ring.sv vsb_ring_mutant.sv ring_miter.sv
snapshot_allowed:     read_slang -D ALLOWANCE -D INVARIANTS --top ring_miter vsb_sync.sv vsb_ring.sv vsb_ring_mutant.sv ring_miter.sv
snapshot_allowed_bad: read_slang -D ALLOWANCE --top ring_miter vsb_sync.sv vsb_ring.sv vsb_ring_mutant.sv ring_miter.sv
snapshot_core_reset:  read_slang -D ALLOWANCE -D CORE_RESET --top ring_miter vsb_sync.sv vsb_ring.sv vsb_ring_mutant.sv ring_miter.sv
chformal -remove a:src=*vsb_ring*
prep -top ring_miter
flatten
zinit -all
setundef -undriven -zero

[files]
../rtl/vsb_sync.sv
../rtl/vsb_ring.sv
ring_miter.sv
step_delay.v
--pycode-begin--
import os
mutation = {
    "update": "update",
    "update_settled": "update",
    "update_bad": "execute",
    "snapshot": "core_snapshot",
    "snapshot_allowed": "core_snapshot",
    "snapshot_allowed_bad": "core_load",
    "snapshot_core_reset": "core_snapshot",
}[task]
mutants = os.environ.get("PROOF_MUTANTS", "../build/proofs/mutants")
output(f"{mutants}/{mutation}/vsb_ring_mutant.sv")
--pycode-end--
