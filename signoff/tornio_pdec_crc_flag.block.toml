include = [
  "signoff/tornio_pdec.limits.toml",
  "signoff/tornio_pdec.offsets.toml",
  "signoff/tornio_pdec.bumps.toml",
]
# The function of release 1.3: the patched copy and its synthesis
design = "build/eco/crc_flag/design.json"
patience = 4

# The CRC flag ECO's results folder, beside the release's
[vars]
results = "build/flow/results/asap7/tornio_pdec/crc_flag"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# A metal-only change: every cell and fill cell of release 1.2 stays in its
# place, with none added, removed, moved or resized
[frozen]
start = "build/flow/results/asap7/tornio_pdec/spares/6_final.odb"
keep = ["pins", "pin_order", "outline", "base_layers"]
reason = "release 1.3 rewires spare cells of the routed database of release 1.2"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Throughput at a lowered limit, as in release 1.1
[[goal]]
figure = "bench_flip_limit_0_cycles"
max = 2400

[[goal]]
figure = "bench_flip_limit_2_cycles"
max = 7200

# modes
[[mode]]
name = "func"
sdc = ["constraints/tornio_pdec_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tornio_pdec_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tornio_pdec_shift.sdc"]

# macros and their simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, their enables and the 16 chains are inserted after synthesis; scan_out is tied low in the RTL"

# clock-domain crossings of the register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack", "u_regs.core_in_reset", "u_ring_node.req", "u_ring_node.reset_ack"]
reason = "the request, acknowledge, core-in-reset flag and its acknowledge of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_status", "u_regs.ack_rdata", "u_ring_node.req_write", "u_ring_node.req_wdata", "u_ring_node.req_index"]
reason = "access and response data, held while the synchronized request or acknowledge that loads them is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous to clk and enters through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode the tester holds rst_n static during capture, and it bypasses the synchronizer to reach the core registers directly"

# Hand-made faults of the flag, each planted in the patched copy's RTL
[[fault]]
patch = "eco/crc_flag/faults/not_sticky.patch"
fails = "bench"

[[fault]]
patch = "eco/crc_flag/faults/clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/crc_flag/faults/clear_wins.patch"
fails = "bench"
