# Sign-off settings of the top level shared by both speed grades: files, structure,
# macros, crossings, inserted ports and planted faults. Each grade's configuration includes this file with
# the specification's limits of that grade.
design = "designs/rpe_top.json"

[files]
synth = "build/rpe_top/synth.v"
def = "build/rpe_top/final/rpe_top.def"
gds = "build/rpe_top/final/rpe_top.gds"

# PORT BUDGETS
# Shift keeps the functional port budgets, so the source, interleaver and
# AHB-Lite paths stay timed at the shift clock too.
[[timing.port]]
name = "src_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# hresetn is released on an hclk edge and keeps the AHB-Lite budget.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.25]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave answers every transfer with zero wait states and an OKAY response"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "src_data[46]", "src_data[47]"]
reason = "only word accesses are defined, so the byte address, size and the sequential bit of htrans are not needed; no register is wider than 16 bits; the source word's two top flag bits are reserved"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "rpe_part"
lef = "build/rpe_part/views/rpe_part.lef"
gds = "build/rpe_part/final/rpe_part.gds"
lib = { slow = "build/rpe_part/views/rpe_part_SS.lib", typical = "build/rpe_part/views/rpe_part_TT.lib", fast = "build/rpe_part/views/rpe_part_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized by two flops before any use"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.snapshot_request", "u_cdc.config_ack", "u_cdc.snapshot_ack", "u_cdc.core_live"]
reason = "the toggles of the configuration and snapshot handshakes and the core's alive flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_transfer"]
to = ["u_cdc.core_config"]
reason = "the transfer word loads only with hresetn high, in the hclk cycle in which its request toggles, and holds until the acknowledge returns; the core copy loads only on a toggle seen through its synchronizer with the live flag set; after a core reset the acknowledge follows the request until the flag is set; a fabric reset keeps the request but for a fall to 0 while the fabric side does not see the live flag and the synchronized acknowledge reads 0, which a request at 1 meets only after a core reset cleared the acknowledge, so the core is not live and follows the fall before its flag is set; so no reset, alone or overlapping the other at any time, lets the core load the word while it changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.clear_hold"]
to = ["u_cdc.error_clear"]
reason = "the error-clear flag loads only with hresetn high, in the hclk cycle in which the snapshot request toggles, holds until the next request, and is taken only on the synchronized request; a fabric reset keeps it with the request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.fills", "u_counters.holes", "u_counters.snapshot_error"]
to = ["u_ahb.ahb_hrdata"]
reason = "the snapshot bank and its error bit have no reset and load only on the snapshot strobe, while the request is in flight; the read mux passes them only with the synchronized live flag high, no request in flight and a snapshot sent since the flag last fell, so neither reset lets a read sample them while they change (asserted in rpe_top)"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# FAULTS
# Planted faults of STATUS bit 3 (release 1.2) and of the snapshot handshake across resets
# (release 1.4). The first two of release 1.4 are its change undone, the acknowledge's
# reset of release 1.3 and the lost request left unsent; the others are mutants of each
# new term. Without the acknowledge's clear, only a four-state run shows the toggles
# unknown after power-up, so that one fails the reset check.
[[fault]]
patch = "tests/cases/faults/core_live_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/core_live_unsynchronized.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/core_live_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/core_live_write_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/snapshot_ack_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/snapshot_repeat.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/snapshot_pending_toggles.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/snapshot_request_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/snapshot_clear_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/snapshot_lost_live.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/snapshot_ack_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/snapshot_ack_no_clear.patch"
command = "checks/reset_xsim"
says = "UNKNOWN"

# An unsynchronized request is a fault of the crossing's structure, which the bench cannot
# see. The synthesized netlist of the faulty RTL, written as an unplaced DEF, stands in for
# the layout, as the crossing check needs only the netlist.
[[fault]]
patch = "tests/cases/faults/snapshot_unsynchronized.patch"
build = "make build/rpe_top/reference.def && mkdir -p build/rpe_top/final && cp build/rpe_top/reference.def build/rpe_top/final/rpe_top.def"
fails = "crossings:synchroniser/u_cdc.config_request"

# The output stage's skid entry loads every accepted beat from release 2.1, so a skid
# that never loads, or one that loads over a held beat, must fail the bench.
[[fault]]
patch = "tests/cases/faults/skid_loads_never.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/skid_loads_always.patch"
fails = "bench"

# Release 2.2's mends at the reset and clock-domain boundaries, each undone. A bank that a
# core reset clears trips the bank assertions in rpe_top; a read mux with no gate is a fault
# of the crossing's structure, judged on the synthesized netlist as above.
[[fault]]
patch = "tests/cases/faults/snapshot_merge_never.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ready_reset_copy_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/config_request_withdrawn.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/config_request_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bank_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bank_read_ungated.patch"
build = "make build/rpe_top/reference.def && mkdir -p build/rpe_top/final && cp build/rpe_top/reference.def build/rpe_top/final/rpe_top.def"
fails = "crossings:qualified/u_counters.fills"
