include = "signoff/amu.limits.toml"
design = "build/src/design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final/amu.odb"
gds = "build/flow/final/amu.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/amu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/amu_shift.sdc"]

# macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
to = ["u_core_reset_sync.*", "u_csr_reset_sync.*"]
modes = ["func"]
reason = "each reset pin clears its own domain's reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_csr.u_core_reset_to_csr.stage1"]
modes = ["func"]
reason = "the register side reads the core reset pin only through the plain two-flop synchronizer u_csr.u_core_reset_to_csr, so every decision there takes one sampled copy of it"

# register block crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.copy_busy", "u_csr.copy_toggle", "u_csr.snapshot_toggle"]
to = ["u_csr.u_sync_to_core.stage1"]
reason = "copy and snapshot requests cross to clk as levels and toggles through the two-flop synchronizer u_csr.u_sync_to_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cfg_valid", "u_csr.copy_seen", "u_csr.snapshot_seen"]
to = ["u_csr.u_sync_to_csr.stage1"]
reason = "the core's answers cross to csr_clk as levels and toggles through the two-flop synchronizer u_csr.u_sync_to_csr"

[[crossing]]
scheme = "qualified"
from = ["u_csr.copy_enable", "u_csr.copy_chain_limit", "u_csr.copy_restart"]
to = ["u_csr.cfg_enable", "u_csr.cfg_chain_limit", "u_csr.cfg_restart"]
reason = "the copy registers are loaded when copy_toggle flips and hold until the core answers, and the core loads them only on the flip seen at the output of u_csr.u_sync_to_core"

[[crossing]]
scheme = "qualified"
from = ["u_csr.retry_snapshot", "u_csr.error_snapshot", "u_csr.disabled_snapshot", "u_csr.drop_snapshot"]
to = ["u_csr.csr_rdata"]
reason = "the snapshot is taken when snapshot_toggle arrives in the core and is read into csr_rdata only after the answer returns through u_csr.u_sync_to_csr, when it is still"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.flush_request"]
to = ["u_csr.u_flush_to_core.stage1"]
reason = "the flush request crosses to clk as a level through its own two-flop synchronizer u_csr.u_flush_to_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_flush.busy", "u_csr.flush_taken"]
to = ["u_csr.u_flush_to_csr.stage1"]
reason = "the flush answer and the engine's busy flip-flop cross to csr_clk as levels through the two-flop synchronizer u_csr.u_flush_to_csr"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.clear_request"]
to = ["u_csr.u_clear_to_core.stage1"]
reason = "the counter clear request crosses to clk as a level through its own two-flop synchronizer u_csr.u_clear_to_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.clear_taken"]
to = ["u_csr.u_clear_to_csr.stage1"]
reason = "the answer to the counter clear crosses to csr_clk as a level through the two-flop synchronizer u_csr.u_clear_to_csr"

[[crossing]]
scheme = "qualified"
from = ["u_csr.clear_select"]
to = ["u_csr.retry_count", "u_csr.error_count", "u_csr.disabled_count", "u_csr.drop_count"]
reason = "the counter select is loaded when the write starts, before the clear request rises, and holds until the answer has returned, and the core reads it only at the edge that the synchronized request opens"

# ports without a function in this netlist
[[allow]]
what = "constant_output"
names = ["csr_rdata[16]", "csr_rdata[17]", "csr_rdata[18]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[22]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "every register is at most 16 bits wide, so the upper read data bits are tied low"

[[allow]]
what = "constant_output"
names = ["rsp_status[2]"]
reason = "status codes 4 to 7 are never sent"

[[allow]]
what = "unread_input"
names = ["csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the writable registers hold at most six bits, so the upper write data bits are not read"

# release 1.1: the leakage stage swaps thresholds on the routed database of
# the ECO stage, which stays on disk as the start, and changes no wire
[frozen]
start = "build/flow/13_eco.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# committed views
[[rebuilt]]
committed = "doc/pins.csv"
built = "build/flow/final/pins.csv"

# own checks, each against a planted fault
# scan shift: a flop halfway along chain 3 takes SI from its own D net
[[fault]]
name = "broken_scan_chain"
build = "env DESIGN=build/flow/final/amu.odb CHAIN_ORDER=build/flow/scan_chains.txt NETLIST=build/checks/selftest/broken/amu.v BROKEN_DB=build/flow/final/amu.odb openroad -no_init -no_splash -exit tests/cases/checks/break_chain.tcl"
command = "make check-scan"
says = "does not take SI from"
needs = ["build/flow/final/amu.odb", "build/flow/scan_chains.txt"]

# four-state reset: the reset synchronizers lose their asynchronous clear
[[fault]]
name = "reset_sync_unreset"
patch = "tests/faults/reset_sync_unreset.patch"
command = "make check-fourstate-rtl"
says = "power-up: rsp_valid = x"

# rebank comparison: beats compared without their cycle
[[fault]]
name = "stream_cycle_ignored"
patch = "tests/faults/compare_streams_no_cycle.patch"
command = "make rebank-selftest"
says = "streams one cycle apart compared equal"

# threshold swaps: the guard of the leakage stage (proc swap_faults), run by
# make check-swaps on the stage's database damaged in four ways
[[fault]]
name = "swapped_macro_clock_buffer"
build = "env KIND=clock openroad -no_init -no_splash -exit tests/cases/checks/bad_swap.tcl"
command = "make check-swaps"
says = "FAIL: clock network cell macro_clock_buffer_"
needs = ["build/flow/13_eco.odb", "build/flow/14_leakage.odb"]

[[fault]]
name = "resized_cell"
build = "env KIND=resize openroad -no_init -no_splash -exit tests/cases/checks/bad_swap.tcl"
command = "make check-swaps"
says = "resized from BUFx2_ASAP7_75t_"
needs = ["build/flow/13_eco.odb", "build/flow/14_leakage.odb"]

[[fault]]
name = "moved_cell"
build = "env KIND=move openroad -no_init -no_splash -exit tests/cases/checks/bad_swap.tcl"
command = "make check-swaps"
says = "moved from"
needs = ["build/flow/13_eco.odb", "build/flow/14_leakage.odb"]

[[fault]]
name = "added_cell"
build = "env KIND=add openroad -no_init -no_splash -exit tests/cases/checks/bad_swap.tcl"
command = "make check-swaps"
says = "cell bad_swap_added_buffer (BUFx2_ASAP7_75t_R) was added"
needs = ["build/flow/13_eco.odb", "build/flow/14_leakage.odb"]
