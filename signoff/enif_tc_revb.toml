include = "signoff/enif_tc_revb.limits.toml"
design = "design_revb.json"
patience = 3.0

# The frozen check compares with revision A's final database, or with a kept copy of the one
# that revision B was built from (-D reva=PATH) once revision A has moved on.
[vars]
reva = "build/flow/results/asap7/enif_tc/base/6_final.odb"

# Revision B's flow variant holds the synthesized patched RTL and the database that the ECO
# makes from revision A's routed one.
[files]
synth = "build/flow/results/asap7/enif_tc/revb/1_2_yosys.v"
odb = "build/flow/results/asap7/enif_tc/revb/6_final.odb"
gds = "build/flow/results/asap7/enif_tc/revb/6_final.gds"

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

# FROZEN
# t_replay is the one flop that the shared issue adds. It joins the leaf of stage T's lane 0
# clock gate beside t_collide, so that leaf gains a sink and nothing else on the tree may change.
[frozen]
start = "$reva"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["stage_t.t_replay*"]
reason = "revision B adds the flop t_replay as one more sink on the existing leaf that clocks t_collide, with no clock cell added or moved"

# GOALS
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1500

[[goal]]
figure = "bench_cycles_saved_per_identical_pair"
min = 1
max = 1

# Both measured streams, each in a run of its own
[[goal]]
figure = "bench_min_cycles_saved_per_identical_pair"
min = 1

[[goal]]
figure = "bench_max_cycles_saved_per_identical_pair"
max = 1

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 8

# OWN CHECK SEEN TO FAIL
# The frozen table has no item for macros or the power grid alone, so scripts/check_frozen.py
# compares them with revision A's database.
[[fault]]
name = "macro_moved"
build = "openroad -no_splash -exit tests/faults/revb_macro_moved.tcl"
command = "make frozen-check"
says = "frozen macros and grid FAIL"
needs = ["build/flow/results/asap7/enif_tc/base/6_final.odb", "build/flow/results/asap7/enif_tc/revb/6_final.odb"]
