include = "signoff/rpe_top.limits.toml"
design = "designs/rpe_top.json"

[files]
synth = "build/rpe_top_eco/synth.v"
def = "build/rpe_top_eco/final/rpe_top.def"
gds = "build/rpe_top_eco/final/rpe_top.gds"

# Release 1.4 is release 1.3's routed top with a metal-only patch on its spare cells.
[frozen]
start = "build/rpe_top/final/rpe_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the patch reroutes only the nets whose pins it changed, all of which lay on M1 to M4 before it, on M2 to M4, so the masks from V4 up, which hold the spine's trunks, the clock trunk and the power grid, stay as they were"

# ECO TARGETS
# Release 1.4 changes metal only, and reroutes no net but the 37 whose pins the patch
# changes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 37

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

# The chain ends keep 30% of the functional period in functional mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2525]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2525]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave answers every transfer with zero wait states and an OKAY response"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "src_data[46]", "src_data[47]"]
reason = "only word accesses are defined, so the byte address, size and the sequential bit of htrans are not needed; no register is wider than 16 bits; the source word's two top flag bits are reserved"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_top.shift.sdc"]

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
reason = "the transfer word is held from before its request toggles until the acknowledge returns, and the core copy loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.clear_hold"]
to = ["u_cdc.error_clear"]
reason = "the error-clear flag is held with the snapshot request and taken only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_counters.fills", "u_counters.holes", "u_counters.snapshot_error"]
to = ["u_ahb.ahb_hrdata"]
reason = "the snapshot bank changes only while a snapshot is pending, which STATUS bit 1 shows, and the interface defines a read of it only once that bit is 0; the read mux is not gated by the handshake"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# FAULTS
# The changed RTL is a patch to the frozen RTL, so these faults change that patch, and the
# fixed sources, which the design description names, are made again from it.
# The snapshot case's beat file is over 1 MB, which sign-off copies into a fault's build only
# when a fault names it, so each fault that the bench must catch names it.
[[fault]]
patch = "tests/cases/faults/core_live_stuck.patch"
build = "make fix-sources"
fails = "bench"
needs = ["build/fix/tests/cases/snapshot_reset.out.hex"]

[[fault]]
patch = "tests/cases/faults/core_live_unsynchronized.patch"
build = "make fix-sources"
fails = "bench"
needs = ["build/fix/tests/cases/snapshot_reset.out.hex"]

[[fault]]
patch = "tests/cases/faults/core_live_late.patch"
build = "make fix-sources"
fails = "bench"
needs = ["build/fix/tests/cases/snapshot_reset.out.hex"]

[[fault]]
patch = "tests/cases/faults/core_live_write_phase.patch"
build = "make fix-sources"
fails = "bench"
needs = ["build/fix/tests/cases/snapshot_reset.out.hex"]

# Release 1.4's faults change the snapshot patch in the same way. The first two are the
# acknowledge's reset of release 1.3 and the lost request left unsent; the others are
# mutants of each new term. Without the acknowledge's clear, only a four-state run shows
# the toggles unknown after power-up, so that one fails the reset check.
[[fault]]
patch = "tests/cases/faults/snapshot_ack_reset.patch"
build = "make fix-sources"
fails = "bench"
needs = ["build/fix/tests/cases/snapshot_reset.out.hex"]

[[fault]]
patch = "tests/cases/faults/snapshot_repeat.patch"
build = "make fix-sources"
fails = "bench"
needs = ["build/fix/tests/cases/snapshot_reset.out.hex"]

[[fault]]
patch = "tests/cases/faults/snapshot_pending_toggles.patch"
build = "make fix-sources"
fails = "bench"
needs = ["build/fix/tests/cases/snapshot_reset.out.hex"]

[[fault]]
patch = "tests/cases/faults/snapshot_request_dropped.patch"
build = "make fix-sources"
fails = "bench"
needs = ["build/fix/tests/cases/snapshot_reset.out.hex"]

[[fault]]
patch = "tests/cases/faults/snapshot_clear_reset.patch"
build = "make fix-sources"
fails = "bench"
needs = ["build/fix/tests/cases/snapshot_reset.out.hex"]

[[fault]]
patch = "tests/cases/faults/snapshot_lost_live.patch"
build = "make fix-sources"
fails = "bench"
needs = ["build/fix/tests/cases/snapshot_reset.out.hex"]

[[fault]]
patch = "tests/cases/faults/snapshot_ack_inverted.patch"
build = "make fix-sources"
fails = "bench"
needs = ["build/fix/tests/cases/snapshot_reset.out.hex"]

[[fault]]
patch = "tests/cases/faults/snapshot_ack_no_clear.patch"
build = "make fix-sources"
command = "checks/reset_xsim"
says = "UNKNOWN"

# An unsynchronized request is a fault of the crossing's structure, which the bench cannot
# see. The reference netlist of the faulty RTL stands in for the layout, as the crossing
# check needs only the netlist.
[[fault]]
patch = "tests/cases/faults/snapshot_unsynchronized.patch"
build = "make build/rpe_top_eco/reference.def && mkdir -p build/rpe_top_eco/final && cp build/rpe_top_eco/reference.def build/rpe_top_eco/final/rpe_top.def"
fails = "crossings:synchroniser/u_cdc.config_request"
