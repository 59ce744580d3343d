# release 1.2: a functional ECO on the routed database of release 1.1
# rtl/, tb/, tests/ and flow/ stay as released; every change to them is a
# patch in eco/ that is applied to a copy under build/eco/src

ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch eco/csr_test.patch)
ECO_DESIGN := $(ECO_OUT)/design.json
ECO_RTL_FILES = $(shell jq -r '.files[]' $(ECO_DESIGN))
ECO_BENCH_FILES = $(shell jq -r '.bench.files[]' $(ECO_DESIGN))

.PHONY: eco-sources eco-sim eco-csr-test eco-synth

# patched copy
eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): design.json eco/design.jq $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/csr/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/csr $(ECO_SRC)/tests/
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s -f < $$patch; done
	jq -f eco/design.jq design.json > $@.partial
	mv $@.partial $@

# bench on the patched rtl, every run
$(ECO_OUT)/sim/Vamu_tb: $(ECO_DESIGN) $(MACRO_MODELS)
	mkdir -p $(@D)
	$(VERILATOR) -Mdir $(@D) $(ECO_RTL_FILES) $(MACRO_MODELS) $(ECO_BENCH_FILES)

eco-sim: $(ECO_OUT)/sim/Vamu_tb
	@set -e; jq -r '.bench.plusargs[]' $(ECO_DESIGN) | while read -r args; do \
	  echo "== $$args"; $< $$args +period_ns=1.25 +verilator+quiet | grep -E "^(BENCH|FIGURE)|Error" ; done

# unit test of the patched register block
$(ECO_OUT)/unit/csr/Vamu_csr_tb: $(ECO_DESIGN)
	mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY --top-module amu_csr_tb -Mdir $(@D) \
	  $(addprefix $(ECO_SRC)/,rtl/amu_sync.sv rtl/amu_reset_sync.sv rtl/amu_csr.sv tests/csr/amu_csr_tb.sv)

eco-csr-test: $(ECO_OUT)/unit/csr/Vamu_csr_tb
	$< +verilator+quiet | tee $(ECO_OUT)/unit/csr/run.log | tail -2
	@tail -1 $(ECO_OUT)/unit/csr/run.log | grep -q ' 0 failed'

# synthesis of the patched rtl
# The flow's own script and settings, in a work folder of its own, and only
# after release 1.1's netlist exists, so that neither run overwrites the other.
ECO_SYNTH_NETLIST := $(ECO_OUT)/results/1_synth.v
ECO_ORFS_RESULTS := $(ECO_OUT)/orfs/results/asap7/amu/base

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(SYNTH_NETLIST) $(ECO_DESIGN) $(PLATFORM_COPY)/config.mk flow/config.mk $(FLOW_SDC)
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_OUT)/orfs AMU_RTL="$(abspath $(filter $(ECO_SRC)/rtl/%,$(ECO_RTL_FILES)))" synth
	mkdir -p $(dir $@)
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@
	grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area' $(ECO_OUT)/orfs/reports/asap7/amu/base/synth_stat.txt
