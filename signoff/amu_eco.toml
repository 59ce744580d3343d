include = ["signoff/amu.limits.toml", "signoff/amu_eco_frozen.toml"]
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/results/1_synth.v"
odb = "build/eco/final/amu.odb"
gds = "build/eco/final/amu.gds"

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
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own domain's reset synchronizer"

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
to = ["u_csr.cfg_enable", "u_csr.cfg_chain_limit", "u_csr.cfg_generation"]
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

# release 1.2: the [frozen] table, with the patch's cells and nets named, is
# written by eco/frozen_except.py from the patch stage's lists

# committed views
[[rebuilt]]
committed = "doc/pins.csv"
built = "build/eco/final/pins.csv"

[[rebuilt]]
committed = "signoff/amu_eco_frozen.toml"
built = "build/eco/amu_eco_frozen.toml"

# own checks, each against a planted fault
# scan shift: a flop halfway along chain 3 takes SI from its own D net
[[fault]]
name = "broken_scan_chain"
build = "env DESIGN=build/eco/final/amu.odb CHAIN_ORDER=build/eco/scan_chains.txt NETLIST=build/eco/checks/selftest/broken/amu.v BROKEN_DB=build/eco/final/amu.odb openroad -no_init -no_splash -exit tests/cases/checks/break_chain.tcl"
command = "make check-scan FINAL_DB=build/eco/final/amu.odb CHAIN_ORDER=build/eco/scan_chains.txt CHECKS_OUT=build/eco/checks"
says = "does not take SI from"
needs = ["build/eco/final/amu.odb", "build/eco/scan_chains.txt"]

# four-state reset on the patched rtl: the reset synchronizers lose their
# asynchronous clear
[[fault]]
name = "reset_sync_unreset"
patch = "tests/faults/reset_sync_unreset.patch"
command = "make eco-check-fourstate-rtl"
says = "power-up: rsp_valid = x"

# rebank comparison: beats compared without their cycle
[[fault]]
name = "stream_cycle_ignored"
patch = "tests/faults/compare_streams_no_cycle.patch"
command = "make rebank-selftest"
says = "streams one cycle apart compared equal"

# the ECO stage's guard (proc guard_patch), run by make check-eco-guard on
# the final database damaged in three ways
[[fault]]
name = "moved_start_cell"
build = "env KIND=move openroad -no_init -no_splash -exit tests/cases/eco/bad_patch.tcl"
command = "make check-eco-guard"
says = "changed outside the patch"
needs = ["build/flow/14_leakage.odb", "build/eco/final/amu.odb", "build/eco/patch_cells.txt", "build/eco/patch_nets.txt", "build/eco/removed_nets.txt"]

[[fault]]
name = "swapped_start_cell"
build = "env KIND=master openroad -no_init -no_splash -exit tests/cases/eco/bad_patch.tcl"
command = "make check-eco-guard"
says = "changed outside the patch"
needs = ["build/flow/14_leakage.odb", "build/eco/final/amu.odb", "build/eco/patch_cells.txt", "build/eco/patch_nets.txt", "build/eco/removed_nets.txt"]

[[fault]]
name = "moved_held_wire"
build = "env KIND=wire openroad -no_init -no_splash -exit tests/cases/eco/bad_patch.tcl"
command = "make check-eco-guard"
says = "changed outside the patch"
needs = ["build/flow/14_leakage.odb", "build/eco/final/amu.odb", "build/eco/patch_cells.txt", "build/eco/patch_nets.txt", "build/eco/removed_nets.txt"]

# kept wires: a port net's cut drawn off the window that the stage recorded,
# caught by the stage's own comparison of the pieces with the old wire
[[fault]]
name = "kept_wire_cut_shifted"
patch = "tests/faults/kept_wire_cut_shifted.patch"
command = "openroad -no_init -no_splash -exit eco/kept_wires.tcl"
says = "differ from the old wire less the window"
needs = ["build/eco/15_cones.odb", "build/eco/kept_nets.txt"]

# port drive: the start's ports, three of them over 320 ps, in place of the
# final database's
[[fault]]
name = "ports_without_repeaters"
build = "cp build/flow/14_leakage.odb build/eco/final/amu.odb && cp build/flow/eco/eco.spef build/eco/final/amu.spef"
command = "make check-port-drive PORT_DRIVE_PINS="
says = "output ports and 0 listed pins over 320.0 ps"
needs = ["build/flow/14_leakage.odb", "build/flow/eco/eco.spef", "build/eco/final/amu.odb", "build/eco/final/amu.spef",
  "build/platform/lib/NLDM/*"]
