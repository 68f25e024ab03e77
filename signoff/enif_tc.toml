include = "signoff/enif_tc.limits.toml"
design = "design.json"
patience = 3.0

[files]
synth = "build/flow/results/asap7/enif_tc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/enif_tc/base/6_final.odb"
gds = "build/flow/results/asap7/enif_tc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enif_tc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enif_tc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan and global placement"

# Scan ports are timed in shift mode, where scan_en is held at 1; in func they carry the request
# budget so that nothing on them is left unconstrained.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["core_reset_sync.stage", "ring_reset_sync.stage"]
reason = "each raw reset clears only its own two-flop reset synchronizer, which asserts at once and releases two edges after the pin"

[[crossing]]
scheme = "synchroniser"
from = ["cdc.mode_request", "cdc.invalidate_request", "cdc.snapshot_request", "ring_regs.control_count_enable"]
reason = "four-phase requests and the count enable bit, each a single ring-domain flop, enter the core through their own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cdc.mode_ack", "cdc.invalidate_ack", "cdc.snapshot_ack", "cdc.modes_loaded"]
reason = "four-phase acknowledges and modes_loaded, each a single core-domain flop, enter the ring through their own two-flop synchronizer; an acknowledge falls only after its request, in a core reset too, so the ring never takes one raised for an earlier request"

[[crossing]]
scheme = "qualified"
from = ["cdc.hold_slot", "cdc.hold_mode", "cdc.clear_mask"]
reason = "ring holding registers load only while their request is low and stay stable while it is high; the core loads from them only while the synchronized request is high and its acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["cdc.snapshot_counts"]
reason = "the counter snapshot loads only while the snapshot acknowledge is low and stays stable while it is high, which a core reset keeps until the request falls; the ring loads it only when the synchronized acknowledge completes the handshake"

# OWN CHECKS SEEN TO FAIL
[[fault]]
name = "chain_cut"
build = "openroad -no_splash -exit tests/faults/cut_chain.tcl"
command = "make scan-shift"
says = "chain 7 is broken"
needs = ["build/flow/results/asap7/enif_tc/base/6_final.odb", "build/flow/results/asap7/enif_tc/base/scan_chains.txt"]

[[fault]]
patch = "tests/faults/modes_loaded_no_reset.patch"
command = "make reset-xcheck"
says = "UNKNOWN req_ready"

[[fault]]
name = "slvt_swap"
build = "openroad -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make measure MEASURE_FLAGS='--only slvt'"
says = "failed: slvt_share_pct"
needs = ["build/flow/results/asap7/enif_tc/base/6_final.odb"]

[[fault]]
name = "insertion_slow"
build = "openroad -no_splash -exit tests/faults/insertion_slow.tcl"
command = "make measure MEASURE_FLAGS='--only clock'"
says = "failed: clock_insertion_ps"
needs = ["build/flow/results/asap7/enif_tc/base/6_final.odb", "build/flow/results/asap7/enif_tc/base/6_final.spef"]

[[fault]]
name = "outline_release_1_1"
build = "openroad -no_splash -exit tests/faults/outline_release_1_1.tcl"
command = "make measure MEASURE_FLAGS='--only utilization'"
says = "failed: utilization_pct"
needs = ["build/flow/results/asap7/enif_tc/base/6_final.odb"]

[[fault]]
name = "hold_flood"
build = "openroad -no_splash -exit tests/faults/hold_flood.tcl"
command = "make hold-cells"
says = "failed: hold_cells"
needs = ["build/flow/results/asap7/enif_tc/base/6_final.odb"]
