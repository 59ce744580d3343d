SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 4

CHECKS_OUT := $(BUILD)/checks
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
BENCH_SRC ?= $(BUILD)/src
SIM_OUT ?= $(BUILD)/sim
CHECK_RTL := $(shell jq -r '.files[]' design.json)
CHECK_BENCH := $(addprefix $(BENCH_SRC)/,$(shell jq -r '.bench.files[]' design.json))
RAM_MODELS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_128x64.v tb/macros/fakeram7_64x256.v
CLOCK_GATE_MODEL := tb/macros/ICGx1_ASAP7_75t_R.v

SYNTH_NETLIST ?= build/flow/results/1_synth.v
CHECK_SYNTH ?= $(SYNTH_NETLIST)
FINAL_DB ?= build/flow/final/amu.odb
CLOCK_DB ?= $(FINAL_DB)
PLACED_DB ?= build/flow/6_global_place.odb
CHAIN_ORDER ?= build/flow/scan_chains.txt
FINAL_NETLIST := $(CHECKS_OUT)/final/amu.v

CHECK_OPENROAD := timeout 1800 openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: checks check-fourstate check-fourstate-rtl check-fourstate-final check-slvt check-scan check-scan-broken check-clock-skew rebank-netlist checks-selftest final-netlist check-handoff-sdc check-handoff-sdc-bad check-views check-views-bad check-swaps leakage-report

CHECKS ?= check-fourstate check-fourstate-final check-slvt check-scan check-clock-skew rebank-netlist check-handoff-sdc check-views check-swaps
CHECKS_JOBS ?= 4

# the checks write to folders of their own, so they run side by side
# -k keeps the rest running after a failed check, which make would not start
checks:
	$(MAKE) --no-print-directory -k -j $(CHECKS_JOBS) -Otarget $(CHECKS)

# cell models
# Icarus takes the kit's own models, which exist only as RVT; the other
# flavours are the same functions under their own names.
$(CHECKS_OUT)/cells/asap7_cells.v:
	mkdir -p $(@D)
	for vt in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v $(KIT_MODELS)/empty.v; \
	done > $@.partial
	mv $@.partial $@

# Verilator reads no UDP, so its models come from the Liberty functions.
# Liberty has no function for the clock gate, whose own model is used.
LIBERTY_TT := $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIBERTY)/asap7sc7p5t_, \
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz))

$(CHECKS_OUT)/cells/asap7_liberty_cells.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(LIBERTY_TT); write_verilog -noattr $@.partial"
	for vt in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS)/empty.v; \
	done >> $@.partial
	mv $@.partial $@

# netlist of the final database, written afresh on every run
# The database is no prerequisite, so that a check run in a copy without the
# layout stages never starts them. A missing database fails the script.
final-netlist:
	DESIGN=$(FINAL_DB) NETLIST=$(FINAL_NETLIST) $(CHECK_OPENROAD) scripts/write_netlist.tcl

# four-state reset
check-fourstate: check-fourstate-rtl $(CHECKS_OUT)/cells/asap7_cells.v $(CHECK_SYNTH)
	scripts/fourstate.sh $(CHECKS_OUT)/fourstate/synth $(CHECK_SYNTH) $(CHECKS_OUT)/cells/asap7_cells.v $(RAM_MODELS)

check-fourstate-rtl:
	scripts/fourstate.sh $(CHECKS_OUT)/fourstate/rtl $(CHECK_RTL) $(RAM_MODELS) $(CLOCK_GATE_MODEL)

check-fourstate-final: $(CHECKS_OUT)/cells/asap7_cells.v final-netlist
	scripts/fourstate.sh $(CHECKS_OUT)/fourstate/final $(FINAL_NETLIST) $(CHECKS_OUT)/cells/asap7_cells.v $(RAM_MODELS)

# threshold voltage share
check-slvt: $(FINAL_DB)
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; DESIGN=$(FINAL_DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl 2>&1 \
	  | grep -v "^\[\(INFO\|WARNING\)" | tee $(CHECKS_OUT)/slvt_share.log

# scan shift through every chain
check-scan: $(CHECKS_OUT)/cells/asap7_cells.v final-netlist
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(CHAIN_ORDER) \
	  --cells $(CHECKS_OUT)/cells/asap7_cells.v --models $(RAM_MODELS) --out $(CHECKS_OUT)/scan

# clock arrivals after the tree
check-clock-skew: $(CLOCK_DB)
	mkdir -p $(CHECKS_OUT)/clock_skew
	set -o pipefail; for corner in ss ff; do \
	  DESIGN=$(CLOCK_DB) CORNER=$$corner $(CHECK_OPENROAD) scripts/clock_skew.tcl 2>&1 \
	    | grep -v "^\[\(INFO\|WARNING\)" | tee $(CHECKS_OUT)/clock_skew/$$corner.log || exit 1; \
	done

# threshold swaps of the leakage stage against its start: nothing but LVT
# cells off the clock network taking their RVT twins
SWAP_START ?= build/flow/13_eco.odb
SWAP_DB ?= build/flow/14_leakage.odb
SWAP_OUT ?= $(CHECKS_OUT)/swaps

check-swaps:
	mkdir -p $(SWAP_OUT)
	set -o pipefail; START=$(SWAP_START) RESULT=$(SWAP_DB) $(CHECK_OPENROAD) scripts/check_swaps.tcl 2>&1 \
	  | grep -v "^\[\(INFO\|WARNING\)" | tee $(SWAP_OUT)/check.log

# standard-cell leakage by threshold class and group at TT, SS and FF, with
# the cells binned by their setup slack at SS; a report, not a check
# (make leakage-report LEAKAGE_DB=build/flow/13_eco.odb for the start); with
# SIGNOFF_POWER naming a sign-off run's power/instances.tsv, its leakage of
# the same cells is split alike
LEAKAGE_DB ?= build/flow/14_leakage.odb
LEAKAGE_SPEF ?= build/flow/eco/eco.spef
LEAKAGE_OUT ?= $(CHECKS_OUT)/leakage/$(basename $(notdir $(LEAKAGE_DB))).txt

leakage-report:
	mkdir -p $(dir $(LEAKAGE_OUT))
	set -o pipefail; DESIGN=$(LEAKAGE_DB) SPEF=$(LEAKAGE_SPEF) OUT=$(LEAKAGE_OUT) $(if $(SIGNOFF_POWER),SIGNOFF_POWER=$(SIGNOFF_POWER)) \
	  timeout 5400 openroad -no_init -no_splash -threads $(THREADS) -exit scripts/leakage_report.tcl 2>&1 \
	  | grep -v "^\[\(INFO\|WARNING\)" | tee $(basename $(LEAKAGE_OUT)).log

# rebank proof on the final netlist
# A gate-level run of the workload takes about a second, so every rebank run
# is repeated on the netlist.
rebank-netlist: $(SIM_OUT)/old_bank/Vamu_tb $(CHECKS_OUT)/cells/asap7_liberty_cells.v final-netlist
	mkdir -p $(CHECKS_OUT)/rebank
	verilator --binary --timing -Wno-fatal -j $(THREADS) --timescale 1ns/1ps --top-module amu_tb \
	  -Mdir $(CHECKS_OUT)/rebank/obj $(firstword $(CHECK_RTL)) $(CHECK_BENCH) $(FINAL_NETLIST) \
	  $(CHECKS_OUT)/cells/asap7_liberty_cells.v $(RAM_MODELS) $(CLOCK_GATE_MODEL) > $(CHECKS_OUT)/rebank/build.log 2>&1 \
	  || (grep -m 10 %Error $(CHECKS_OUT)/rebank/build.log; exit 1)
	@set -e; for run in workload random_1 bypass; do \
	  case $$run in \
	    workload) arguments="+test=workload" ;; \
	    random_1) arguments="+test=random +seed=1" ;; \
	    bypass) arguments="+test=bypass" ;; \
	  esac; \
	  timeout 600 $(SIM_OUT)/old_bank/Vamu_tb $$arguments +stream +period_ns=1.25 > $(CHECKS_OUT)/rebank/old_bank_$$run.log; \
	  timeout 600 $(CHECKS_OUT)/rebank/obj/Vamu_tb $$arguments +stream +period_ns=1.25 > $(CHECKS_OUT)/rebank/netlist_$$run.log; \
	  grep -q '^BENCH PASS' $(CHECKS_OUT)/rebank/old_bank_$$run.log; \
	  grep -q '^BENCH PASS' $(CHECKS_OUT)/rebank/netlist_$$run.log; \
	  echo "$$run ($$arguments):"; \
	  python3 scripts/compare_streams.py $(CHECKS_OUT)/rebank/old_bank_$$run.log $(CHECKS_OUT)/rebank/netlist_$$run.log; \
	done

# hand-off constraints against the flow's
# Each mode is timed twice on the final database, with the flow sdc and with
# the hand-off sdc, and every figure must agree.
HANDOFF_SDC_DIR ?= build/flow/final
HANDOFF_SPEF ?= build/flow/final/amu.spef
HANDOFF_MODES ?= func shift
HANDOFF_OUT ?= $(CHECKS_OUT)/handoff_sdc
HANDOFF_TIMER = DESIGN=$(FINAL_DB) SPEF=$(HANDOFF_SPEF) $(CHECK_OPENROAD) scripts/check_handoff_sdc.tcl

check-handoff-sdc:
	mkdir -p $(HANDOFF_OUT)
	set -o pipefail; for mode in $(HANDOFF_MODES); do \
	  sdc=$(HANDOFF_SDC_DIR)/amu_$$mode.sdc; \
	  test -f $$sdc || { echo "FAIL: $$sdc does not exist"; exit 1; }; \
	  if grep -nE '^\s*source\b|/opt/|(^|[[:space:]{"])/' $$sdc; then \
	    echo "FAIL: $$sdc sources a file or names an absolute path"; exit 1; fi; \
	  MODE=$$mode SDC=flow/sdc/amu_$$mode.sdc FIGURES=$(HANDOFF_OUT)/flow_$$mode.txt $(HANDOFF_TIMER) 2>&1 \
	    | grep -v "^\[\(INFO\|WARNING\)" | tee $(HANDOFF_OUT)/flow_$$mode.log || exit 1; \
	  MODE=$$mode SDC=$$sdc FIGURES=$(HANDOFF_OUT)/handoff_$$mode.txt REFERENCE=$(HANDOFF_OUT)/flow_$$mode.txt \
	    $(HANDOFF_TIMER) 2>&1 | grep -v "^\[\(INFO\|WARNING\)" | tee $(HANDOFF_OUT)/handoff_$$mode.log || exit 1; \
	done

# the comparison must fail on a hand-off sdc with the setup budget of rsp_ready dropped
check-handoff-sdc-bad:
	mkdir -p $(HANDOFF_OUT)/bad
	sed '0,/^set_input_delay .*-max .*rsp_ready/{//d}' $(HANDOFF_SDC_DIR)/amu_func.sdc > $(HANDOFF_OUT)/bad/amu_func.sdc
	! cmp -s $(HANDOFF_SDC_DIR)/amu_func.sdc $(HANDOFF_OUT)/bad/amu_func.sdc
	! $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_MODES=func HANDOFF_SDC_DIR=$(HANDOFF_OUT)/bad \
	  HANDOFF_OUT=$(HANDOFF_OUT)/bad > $(HANDOFF_OUT)/bad/check.log 2>&1
	grep "^FAIL" $(HANDOFF_OUT)/bad/check.log
	grep -q "^FAIL: setup_slack_port rsp_ready is" $(HANDOFF_OUT)/bad/check.log

# every check must fail on its bad input
checks-selftest: $(CHECKS_OUT)/cells/asap7_cells.v $(PLACED_DB)
	mkdir -p $(CHECKS_OUT)/selftest
	! scripts/fourstate.sh $(CHECKS_OUT)/selftest/fourstate \
	  $(filter-out rtl/amu_reset_sync.sv,$(CHECK_RTL)) tests/cases/checks/amu_reset_sync_unreset.sv \
	  $(RAM_MODELS) $(CLOCK_GATE_MODEL) > $(CHECKS_OUT)/selftest/fourstate.log
	grep -q "^FOURSTATE ERROR .*power-up: rsp_valid = x" $(CHECKS_OUT)/selftest/fourstate.log
	! DESIGN=tests/cases/checks/slvt_heavy.v TOP=slvt_heavy $(CHECK_OPENROAD) scripts/slvt_share.tcl \
	  > $(CHECKS_OUT)/selftest/slvt_share.log 2>&1
	grep -q "^FAIL: SLVT share 50.00% is above 25.0%" $(CHECKS_OUT)/selftest/slvt_share.log
	! python3 scripts/scan_shift.py --netlist tests/cases/checks/scan_broken.v \
	  --chains tests/cases/checks/scan_broken_chains.txt --cells $(CHECKS_OUT)/cells/asap7_cells.v \
	  --out $(CHECKS_OUT)/selftest/scan > $(CHECKS_OUT)/selftest/scan_shift.log
	grep -q "^FAIL: chain 5: u_chain5_flop2 at position 2 does not take SI from u_chain5_flop1" $(CHECKS_OUT)/selftest/scan_shift.log
	grep -q "^FAIL: chain 5: scan_out\[5\] is" $(CHECKS_OUT)/selftest/scan_shift.log
	! DESIGN=$(CHECKS_OUT)/selftest/missing.odb CORNER=ss $(CHECK_OPENROAD) scripts/clock_skew.tcl \
	  > $(CHECKS_OUT)/selftest/clock_skew.log 2>&1
	grep -q "^FAIL: .*missing.odb does not exist" $(CHECKS_OUT)/selftest/clock_skew.log
	! DESIGN=$(PLACED_DB) CORNER=ss $(CHECK_OPENROAD) scripts/clock_skew.tcl \
	  > $(CHECKS_OUT)/selftest/clock_skew_untreed.log 2>&1
	grep -q "^FAIL: clk drives .* pins straight from its port" $(CHECKS_OUT)/selftest/clock_skew_untreed.log
	@echo "PASS: every check failed on its bad input"

# the shift must also fail on the real netlist with one chain cut
check-scan-broken: $(CHECKS_OUT)/cells/asap7_cells.v
	mkdir -p $(CHECKS_OUT)/selftest/broken
	DESIGN=$(FINAL_DB) CHAIN_ORDER=$(CHAIN_ORDER) NETLIST=$(CHECKS_OUT)/selftest/broken/amu.v \
	  $(CHECK_OPENROAD) tests/cases/checks/break_chain.tcl
	! python3 scripts/scan_shift.py --netlist $(CHECKS_OUT)/selftest/broken/amu.v --chains $(CHAIN_ORDER) \
	  --cells $(CHECKS_OUT)/cells/asap7_cells.v --models $(RAM_MODELS) --out $(CHECKS_OUT)/selftest/broken \
	  > $(CHECKS_OUT)/selftest/broken/scan_shift.log
	grep "^FAIL" $(CHECKS_OUT)/selftest/broken/scan_shift.log
	grep -q "^FAIL: chain 3: .* does not take SI from" $(CHECKS_OUT)/selftest/broken/scan_shift.log
	grep -q "^FAIL: chain 3: scan_out\[3\] is" $(CHECKS_OUT)/selftest/broken/scan_shift.log

# hand-off views read back
# Each view is read by the tool that an integrator uses and compared with the
# final database: the timing models against flat timing of the final netlist
# with the extracted parasitics, the abstract against the database's outline
# and pins, and both netlists linked against the kit and the macros.
VIEWS_DIR ?= build/flow/final
VIEWS_OUT ?= $(CHECKS_OUT)/views
VIEW_CORNERS ?= slow typical fast
VIEW_MODES ?= func shift
VIEW_STA := timeout 1800 sta -no_init -no_splash -exit
VIEW_FILTER := grep -v "^\(Warning\|\[INFO\|\[WARNING\)"

check-views:
	mkdir -p $(VIEWS_OUT)
	set -o pipefail; DESIGN=$(FINAL_DB) OUT=$(VIEWS_OUT) $(CHECK_OPENROAD) scripts/check_views_database.tcl 2>&1 \
	  | $(VIEW_FILTER) | tee $(VIEWS_OUT)/database.log
	@set -o pipefail; status=0; \
	FINAL=$(VIEWS_DIR) OUT=$(VIEWS_OUT) $(CHECK_OPENROAD) scripts/check_views_abstract.tcl 2>&1 \
	  | $(VIEW_FILTER) | tee $(VIEWS_OUT)/abstract.log || status=1; \
	NETLIST=$(VIEWS_DIR)/amu.v OUT=$(VIEWS_OUT) $(VIEW_STA) scripts/check_views_netlist.tcl 2>&1 \
	  | $(VIEW_FILTER) | tee $(VIEWS_OUT)/netlist.log || status=1; \
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  out=$(VIEWS_OUT)/$${corner}_$$mode; \
	  SIDE=flat CORNER=$$corner MODE=$$mode SDC=$(VIEWS_DIR)/amu_$$mode.sdc NETLIST=$(VIEWS_OUT)/flat.v FINAL=$(VIEWS_DIR) \
	    OUT=$$out $(VIEW_STA) scripts/check_views_timing.tcl 2>&1 | $(VIEW_FILTER) > $$out.flat.log || { cat $$out.flat.log; status=1; continue; }; \
	  SIDE=model CORNER=$$corner MODE=$$mode SDC=$(VIEWS_DIR)/amu_$$mode.sdc LIBERTY=$(VIEWS_DIR)/amu_$$corner$$(test $$mode = shift && echo _shift).lib \
	    OUT=$$out $(VIEW_STA) scripts/check_views_timing.tcl 2>&1 | $(VIEW_FILTER) > $$out.model.log \
	    || { status=1; grep -q "^ROW" $$out.model.log || cat $$out.model.log; }; \
	  grep -h "^FAIL" $$out.model.log; \
	done; done; \
	{ echo "corner mode check model_ps flat_ps difference_ps"; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  grep -h "^ROW" $(VIEWS_OUT)/$${corner}_$$mode.model.log | cut -d" " -f2-; done; done; } \
	  | column -t | tee $(VIEWS_OUT)/timing.txt; \
	grep -h -m 1 "^BOUNDS" $(VIEWS_OUT)/slow_func.model.log | cut -d" " -f2-; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL"; else echo "check-views: PASS"; fi; \
	exit $$status

# each part must fail on a bad copy of its view
# The copies are made from the views under VIEWS_DIR and timed against the
# flat figures of the last check-views run: the slow view with the arc of
# mwr_valid 50 ps later and 10 ps earlier, one beyond each bound, the abstract
# with req_valid moved by 0.1 um, and each netlist with one cell renamed.
VIEWS_BAD := $(VIEWS_OUT)/bad

check-views-bad:
	test -f $(VIEWS_OUT)/database.txt -a -f $(VIEWS_OUT)/slow_func/flat.txt -a -f $(VIEWS_OUT)/slow_func/model.txt
	set -e; for shift in 50 -10; do \
	  bad=$(VIEWS_BAD)/timing_$$shift; mkdir -p $$bad; \
	  awk -v shift=$$shift '/pin\("mwr_valid"\)/ {inside = 1} inside && /cell_(rise|fall)\(/ {delay = 1} \
	    inside && delay && /^ *values\(/ { \
	      match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); \
	      line = sprintf("%.5f", values[1] + shift); for (i = 2; i <= count; i++) line = line sprintf(",%.5f", values[i] + shift); \
	      $$0 = substr($$0, 1, RSTART) line substr($$0, RSTART + RLENGTH - 1); delay = 0} \
	    inside && /^    }$$/ {inside = 0} {print}' $(VIEWS_DIR)/amu_slow.lib > $$bad/amu_slow.lib; \
	  ! cmp -s $(VIEWS_DIR)/amu_slow.lib $$bad/amu_slow.lib; \
	  cp $(VIEWS_OUT)/slow_func/flat.txt $$bad/; \
	  ! SIDE=model CORNER=slow MODE=func SDC=$(VIEWS_DIR)/amu_func.sdc LIBERTY=$$bad/amu_slow.lib \
	    MIN_LIBERTY=$(VIEWS_DIR)/amu_slow_min.lib OUT=$$bad $(VIEW_STA) scripts/check_views_timing.tcl > $$bad.log 2>&1; \
	  grep "^FAIL" $$bad.log; \
	  grep -q "^FAIL: slow func setup_out slack is .* on the model" $$bad.log; \
	  awk -v shift=$$shift '$$1 == "setup_out" {slack[FILENAME] = $$2} END {moved = slack[ARGV[1]] - slack[ARGV[2]]; \
	    printf "setup_out moved by %.2f ps\n", moved; exit !(moved > shift - 1 && moved < shift + 1)}' \
	    $(VIEWS_OUT)/slow_func/model.txt $$bad/model.txt; \
	done
	mkdir -p $(VIEWS_BAD)/abstract
	cp $(VIEWS_OUT)/database.txt $(VIEWS_BAD)/abstract/
	awk '/^ *PIN req_valid$$/ {inside = 1} inside && /^ *RECT / && !moved {$$2 += 0.1; $$4 += 0.1; $$0 = "        " $$0; moved = 1} \
	  {print}' $(VIEWS_DIR)/amu.lef > $(VIEWS_BAD)/amu.lef
	! cmp -s $(VIEWS_DIR)/amu.lef $(VIEWS_BAD)/amu.lef
	! ABSTRACT=$(VIEWS_BAD)/amu.lef FINAL=$(VIEWS_DIR) OUT=$(VIEWS_BAD)/abstract $(CHECK_OPENROAD) scripts/check_views_abstract.tcl \
	  > $(VIEWS_BAD)/abstract.log 2>&1
	grep "^FAIL" $(VIEWS_BAD)/abstract.log
	grep -q "^FAIL: pin req_valid is " $(VIEWS_BAD)/abstract.log
	test $$(grep -c "^FAIL: pin" $(VIEWS_BAD)/abstract.log) -eq 1
	sed '0,/ TAPCELL_ASAP7_75t_L / s// TAPCELL_ASAP7_75t_X /' $(VIEWS_DIR)/amu_physical.v > $(VIEWS_BAD)/amu_physical.v
	! ABSTRACT=$(VIEWS_DIR)/amu.lef PHYSICAL=$(VIEWS_BAD)/amu_physical.v FINAL=$(VIEWS_DIR) OUT=$(VIEWS_BAD)/abstract \
	  $(CHECK_OPENROAD) scripts/check_views_abstract.tcl > $(VIEWS_BAD)/physical.log 2>&1
	grep "^FAIL" $(VIEWS_BAD)/physical.log
	grep -q "^FAIL: .*TAPCELL_ASAP7_75t_X" $(VIEWS_BAD)/physical.log
	mkdir -p $(VIEWS_BAD)/netlist
	cp $(VIEWS_OUT)/database.txt $(VIEWS_BAD)/netlist/
	sed '0,/ BUFx2_ASAP7_75t_R / s// BUFx2_ASAP7_75t_X /' $(VIEWS_DIR)/amu.v > $(VIEWS_BAD)/amu.v
	! NETLIST=$(VIEWS_BAD)/amu.v OUT=$(VIEWS_BAD)/netlist $(VIEW_STA) scripts/check_views_netlist.tcl > $(VIEWS_BAD)/netlist.log 2>&1
	grep "^FAIL" $(VIEWS_BAD)/netlist.log
	grep -q "^FAIL: .* uses BUFx2_ASAP7_75t_X in 1 instances, and no library has it" $(VIEWS_BAD)/netlist.log
	@echo "PASS: every part of check-views failed on its bad view"
