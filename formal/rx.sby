# The receiver's waiting frame end (formal/rx_wait_props.sv). wait proves the
# properties by k-induction, wait_reach shows a frame end waiting with one
# free entry, and wait_bad runs them on a receiver that lets a line start in
# beside a waiting frame end (the room_one fault of make frame-end-mutants),
# where they must fail.
[tasks]
wait
wait_reach
wait_bad

[options]
wait: mode prove
wait: depth 12
wait_reach: mode cover
wait_reach: depth 30
wait_bad: mode bmc
wait_bad: depth 30

[engines]
smtbmc z3

[script]
wait:       read_slang --top vsb_csi_rx vsb_csi_rx.sv rx_wait_props.sv
wait_reach: read_slang --top vsb_csi_rx vsb_csi_rx.sv rx_wait_props.sv
wait_bad:   read_slang --top vsb_csi_rx vsb_csi_rx_room_one.sv rx_wait_props.sv
prep -top vsb_csi_rx
async2sync

[files]
rx_wait_props.sv
--pycode-begin--
import os
if task == "wait_bad":
    mutants = os.environ.get("PROOF_MUTANTS", "../build/proofs/mutants")
    output(f"{mutants}/room_one/vsb_csi_rx_room_one.sv")
else:
    output("../rtl/vsb_csi_rx.sv")
--pycode-end--
