# the flow stages live in flow/flow.mk; this file holds verification and the top-level targets

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

# The bench under tb/ stays as locked. Its reference model and tests gain the
# patches of tests/bench in a copy under build/src, whose design file the
# sign-off configuration reads.
BENCH_SRC := $(BUILD)/src
BENCH_PATCHES := tests/bench/counter_clear_model.patch tests/bench/counter_clear.patch tests/bench/core_reset_pulse.patch tests/bench/refusal_pulse.patch
DESIGN_JSON := $(BENCH_SRC)/design.json
SIM_OUT ?= $(BUILD)/sim
RTL_FILES := $(shell jq -r '.files[]' design.json)
BENCH_FILES := $(addprefix $(BENCH_SRC)/,$(shell jq -r '.bench.files[]' design.json))
MACRO_MODELS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_128x64.v tb/macros/fakeram7_64x256.v tb/macros/ICGx1_ASAP7_75t_R.v
VERILATOR := verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module amu_tb

.PHONY: all ci ci-lane-function ci-lane-layout ci-function bench-sources sim rebank rebank-selftest model lane-test check-lanes csr-test signoff clean

all: ci

-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk

# patched bench
bench-sources: $(DESIGN_JSON)

$(DESIGN_JSON): design.json $(BENCH_PATCHES) $(shell find tb -type f)
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	set -e; for patch in $(BENCH_PATCHES); do \
	  patch -p1 -d $(BENCH_SRC) --no-backup-if-mismatch -s -f < $$patch; done
	jq '.bench.files |= map("$(BENCH_SRC)/" + .) | .model |= "$(BENCH_SRC)/" + .' design.json > $@.partial
	mv $@.partial $@

$(BENCH_FILES): $(DESIGN_JSON) ;

# bench on the rtl, every run
sim: $(SIM_OUT)/rebanked/Vamu_tb
	@set -e; jq -r '.bench.plusargs[]' design.json | while read -r args; do \
	  echo "== $$args"; $< $$args +period_ns=1.25 +verilator+quiet | grep -E "^(BENCH|FIGURE)|Error" ; done

# rebank proof: the same bench on the old bank and on the rebanked rtl
OLD_BANK_FILES := $(filter-out %/amu_data_bank.sv,$(RTL_FILES)) tb/old_bank/amu_data_bank.sv tb/macros/fakeram7_256x256.v
REBANK_RUNS := workload random_1 bypass

$(SIM_OUT)/rebanked/Vamu_tb: $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS)
	mkdir -p $(@D)
	$(VERILATOR) -Mdir $(@D) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)

$(SIM_OUT)/old_bank/Vamu_tb: $(OLD_BANK_FILES) $(BENCH_FILES) $(MACRO_MODELS)
	mkdir -p $(@D)
	$(VERILATOR) -Mdir $(@D) $(OLD_BANK_FILES) $(MACRO_MODELS) $(BENCH_FILES)

rebank: $(SIM_OUT)/rebanked/Vamu_tb $(SIM_OUT)/old_bank/Vamu_tb
	@set -e; for variant in old_bank rebanked; do \
	  $(SIM_OUT)/$$variant/Vamu_tb +test=workload +stream +period_ns=1.25 > $(SIM_OUT)/$$variant/workload.log; \
	  $(SIM_OUT)/$$variant/Vamu_tb +test=random +seed=1 +stream +period_ns=1.25 > $(SIM_OUT)/$$variant/random_1.log; \
	  $(SIM_OUT)/$$variant/Vamu_tb +test=bypass +stream +period_ns=1.25 > $(SIM_OUT)/$$variant/bypass.log; \
	  done
	@set -e; for run in $(REBANK_RUNS); do \
	  grep -q '^BENCH PASS' $(SIM_OUT)/old_bank/$$run.log; \
	  grep -q '^BENCH PASS' $(SIM_OUT)/rebanked/$$run.log; \
	  python3 scripts/compare_streams.py $(SIM_OUT)/old_bank/$$run.log $(SIM_OUT)/rebanked/$$run.log; \
	  done

# the comparison itself must fail on streams that differ
rebank-selftest:
	@if python3 scripts/compare_streams.py tests/cases/rebank/stream_reference.log tests/cases/rebank/stream_one_cycle_late.log; then \
	  echo "FAIL: streams one cycle apart compared equal"; exit 1; fi
	@python3 scripts/compare_streams.py tests/cases/rebank/stream_reference.log tests/cases/rebank/stream_reference.log

model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	bash model/run.sh

# the whole sign-off from a clean checkout: the layout through its leakage
# stage, fill, GDS and views, the signoff command with --record, and the own
# checks on the final database
# the own checks run even when the signoff command fails, and either failure fails the target
signoff: gds views
	status=0; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_FLAGS=--record || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/sim

# unit tests of the register block and the lane
$(BUILD)/unit/csr/Vamu_csr_tb: rtl/amu_sync.sv rtl/amu_reset_sync.sv rtl/amu_csr.sv tests/csr/amu_csr_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY --top-module amu_csr_tb -Mdir $(@D) $^

csr-test: $(BUILD)/unit/csr/Vamu_csr_tb
	$< +verilator+quiet | tee $(BUILD)/unit/csr/run.log | tail -2
	@tail -1 $(BUILD)/unit/csr/run.log | grep -q ' 0 failed'

$(BUILD)/unit/lane/Vamu_lane_tb: rtl/amu_pkg.sv rtl/amu_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_R.v rtl/amu_lane.sv tests/lane/amu_lane_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-LATCH --top-module amu_lane_tb -Mdir $(@D) $^

lane-test: $(BUILD)/unit/lane/Vamu_lane_tb
	$< +verilator+quiet | tee $(BUILD)/unit/lane/run.log | tail -2
	@tail -1 $(BUILD)/unit/lane/run.log | grep -q '^[0-9]* passed, 0 failed$$'

# any lane count but eight must stop elaboration
check-lanes:
	mkdir -p $(BUILD)
	! yosys -p "read_slang --top amu_exec -G LANES=4 $(RTL_FILES) $(MACRO_MODELS)" > $(BUILD)/lanes.log 2>&1
	grep -q "LANES is 4, but only eight lanes are built" $(BUILD)/lanes.log
	yosys -q -p "read_slang --top amu $(RTL_FILES) $(MACRO_MODELS)" > $(BUILD)/lanes_default.log 2>&1

# continuous integration: every step runs, and the last line counts them
# The layout steps and the rest share no build folder, so on a machine with
# enough cores the two lanes run side by side, each step logged to its own file.
CI_LANE_function := ci-function lane-test check-lanes csr-test rebank-selftest rebank
CI_LANE_layout := ci-flow check-fourstate checks-selftest
CI_JOBS ?= $(if $(shell test $$(nproc) -ge 12 && echo wide),2,1)
CI_LOGS := $(BUILD)/ci
# The layout lane is the longer one (synthesis and placement, about 30
# minutes against 16), so the other lane yields the processor to it.
CI_NICE_function := nice -n 10
CI_NICE_layout :=

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-lane-function ci-lane-layout; \
	cat $(CI_LOGS)/*.count | awk '{ passed += $$1; failed += $$2 } \
	  END { printf "%d passed, %d failed\n", passed, failed; exit (NR != 2 || failed > 0) }'

ci-lane-function ci-lane-layout: ci-lane-%:
	@passed=0; failed=0; \
	for step in $(CI_LANE_$*); do \
	  start=$$(date +%s); \
	  if $(CI_NICE_$*) $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then \
	    passed=$$((passed+1)); echo "== $$step: passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed+1)); echo "== $$step: FAILED in $$(( $$(date +%s) - start )) s"; cat $(CI_LOGS)/$$step.log; \
	  fi; \
	  grep -E '^(PASS|FAIL|SIGNOFF) ' $(CI_LOGS)/$$step.log | sed "s/^/   $$step: /"; \
	done; \
	echo "$$passed $$failed" > $(CI_LOGS)/$*.count

ci-function: $(DESIGN_JSON)
	signoff run signoff/amu.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff_function
