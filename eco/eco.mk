# release 1.2: a functional ECO on the routed database of release 1.1
# rtl/, tb/, tests/ and flow/ stay as released; every change to them is a
# patch in eco/ that is applied to a copy under build/eco/src

ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/csr_test.patch
ECO_DESIGN := $(ECO_OUT)/design.json
ECO_RTL_FILES = $(shell jq -r '.files[]' $(ECO_DESIGN))

.PHONY: eco-sources eco-sim eco-csr-test eco-synth

# patched copy
eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): design.json eco/design.jq $(ECO_PATCHES) $(shell find rtl tb tests/csr tests/lane -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/csr tests/lane $(ECO_SRC)/tests/
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s -f < $$patch; done
	jq -f eco/design.jq design.json > $@.partial
	mv $@.partial $@

# bench on the patched rtl, every run, and the rebank proof on it; the
# top-level targets with the patched copy's design file
ECO_SOURCES := DESIGN_JSON=$(ECO_DESIGN) SIM_OUT=$(ECO_OUT)/sim

.PHONY: eco-rebank

eco-sim eco-rebank: eco-%: $(ECO_DESIGN)
	$(MAKE) --no-print-directory $* $(ECO_SOURCES)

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

# patch
# the registers whose function changed, the new ones and their cones, found
# by function between the two netlists and copied into the routed database
# of release 1.1 before fill
ECO_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT,\
	$(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_$(if $(filter INVBUF,$(group)),220122,211120).lib.gz))
ECO_LOGS := $(ECO_OUT)/logs

define eco_stage
	mkdir -p $(ECO_LOGS)
	set -o pipefail; openroad -no_init -no_splash -threads $(or $(2),$(FLOW_THREADS)) -exit eco/$(1).tcl 2>&1 | tee $(ECO_LOGS)/$(1).log
endef

# a stage's timing at each corner in a session of its own, SS first
define eco_corner_stage
	mkdir -p $(ECO_LOGS)
	set -o pipefail; for corner in slow typical fast; do \
	  CORNER=$$corner openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/$(1).tcl 2>&1 \
	    | tee $(ECO_LOGS)/$(1)_$$corner.log || exit 1; \
	done
endef

.PHONY: eco-patch

$(ECO_OUT)/patch_cones.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) eco/patch_cones.py
	mkdir -p $(ECO_OUT)/reports
	python3 eco/patch_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
	  --out $@ --report $(ECO_OUT)/reports/patch_cones.rpt

# start nets that only gain pins keep their wires, and the port nets theirs
# cut at the repeaters, in a session of their own on the patched database
eco-patch: $(ECO_OUT)/15_patch.odb

$(ECO_OUT)/15_patch.odb $(ECO_OUT)/15_patch.def $(ECO_OUT)/patch_nets.txt $(ECO_OUT)/scan_chains.txt \
		$(ECO_OUT)/kept_wires.txt &: \
		$(FLOW_OUT)/14_leakage.odb $(FLOW_OUT)/eco/eco.spef $(ECO_OUT)/patch_cones.tcl $(FLOW_OUT)/scan_chains.txt \
		$(ECO_OUT)/protected_nets.txt \
		eco/patch.tcl eco/port_repeaters.tcl eco/kept_wires.tcl eco/wires.tcl eco/guard.tcl flow/load.tcl $(FLOW_SDC)
	$(call eco_stage,patch)
	$(call eco_stage,kept_wires)

# start figures, from which every floor of the stage comes, and the nets of
# the tightest start paths, which the route keeps away from
ECO_START_FIGURES := $(foreach corner,slow typical fast,$(ECO_OUT)/start_figures_$(corner).tcl)

$(ECO_START_FIGURES) $(ECO_OUT)/protected_nets.txt $(ECO_OUT)/clock_nets.txt &: $(FLOW_OUT)/14_leakage.odb $(FLOW_OUT)/eco/eco.spef \
		eco/floors.tcl eco/timing.tcl flow/load.tcl $(FLOW_SDC)
	$(call eco_corner_stage,floors)

# route of the patch's nets alone, in a session of its own from the patched
# DEF with every other net held as special wires, and their wiring spliced
# back into the patched database, checked by the router's checker and
# mended at the corners beside held wires
ECO_ROUTE_THREADS ?= 8

$(ECO_OUT)/16_route.odb: $(ECO_OUT)/15_patch.odb $(ECO_OUT)/patch_nets.txt $(ECO_OUT)/kept_wires.txt $(ECO_OUT)/protected_nets.txt $(ECO_OUT)/clock_nets.txt \
		$(ECO_OUT)/patch_cells.txt \
		eco/route_nets.tcl eco/splice_nets.tcl eco/route_check.tcl eco/mend_corners.tcl eco/wires.tcl eco/guard.tcl
	mkdir -p $(ECO_LOGS)
	set -o pipefail; ECO_DEF=$(ECO_OUT)/15_patch.def ECO_NETS=$(ECO_OUT)/patch_nets.txt ECO_WIRES=$(ECO_OUT)/patch_wires.txt \
	  ECO_PROTECTED=$(ECO_OUT)/protected_nets.txt ECO_CLOCK_NETS=$(ECO_OUT)/clock_nets.txt \
	  ECO_WORK=$(ECO_OUT)/route openroad -no_init -no_splash -threads $(ECO_ROUTE_THREADS) -exit eco/route_nets.tcl 2>&1 \
	  | tee $(ECO_LOGS)/route_nets.log
	set -o pipefail; ECO_PATCHED_DB=$(ECO_OUT)/15_patch.odb ECO_WIRES=$(ECO_OUT)/patch_wires.txt \
	  ECO_ROUTED_DB=$(ECO_OUT)/16_spliced.odb \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/splice_nets.tcl 2>&1 | tee $(ECO_LOGS)/splice_nets.log
	set -o pipefail; ECO_ROUTED_DB=$(ECO_OUT)/16_spliced.odb ECO_NETS=$(ECO_OUT)/patch_nets.txt \
	  ECO_CHECK_REPORT=$(ECO_OUT)/route/check_spliced.rpt \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/route_check.tcl 2>&1 | tee $(ECO_LOGS)/check_spliced.log
	set -o pipefail; ECO_ROUTED_DB=$(ECO_OUT)/16_spliced.odb ECO_NETS=$(ECO_OUT)/patch_nets.txt \
	  ECO_CHECK_REPORT=$(ECO_OUT)/route/check_spliced.rpt ECO_MENDED_DB=$(ECO_OUT)/16_mended.odb \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/mend_corners.tcl 2>&1 | tee $(ECO_LOGS)/mend_corners.log
	set -o pipefail; ECO_ROUTED_DB=$(ECO_OUT)/16_mended.odb ECO_NETS=$(ECO_OUT)/patch_nets.txt ECO_CHECK_STRICT=1 \
	  ECO_CHECK_REPORT=$(ECO_OUT)/route/check_mended.rpt \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/route_check.tcl 2>&1 | tee $(ECO_LOGS)/check_mended.log
	cp $(ECO_OUT)/16_mended.odb $@

# parasitics in a session of their own
$(ECO_OUT)/route.spef: $(ECO_OUT)/16_route.odb eco/extract.tcl
	$(call eco_stage,extract)

# floors, threshold of the new cells, and the guard against the start
.PHONY: eco-close
eco-close: $(ECO_OUT)/17_eco.odb

$(ECO_OUT)/17_eco.odb: $(ECO_OUT)/16_route.odb $(ECO_OUT)/route.spef $(ECO_START_FIGURES) \
		$(FLOW_OUT)/14_leakage.odb eco/close.tcl eco/timing.tcl eco/guard.tcl flow/load.tcl $(FLOW_SDC)
	$(call eco_corner_stage,close)

# fill, final database, GDS and views, by the released scripts on the ECO's
# database
ECO_FINAL := $(ECO_OUT)/final
ECO_VIEWS := $(subst $(FINAL)/,$(ECO_FINAL)/,$(FINAL_VIEWS))

.PHONY: eco-gds eco-views eco-pin-table signoff-eco-run eco-checks

$(ECO_FINAL)/amu.odb $(ECO_FINAL)/amu.def $(ECO_FINAL)/amu.spef &: $(ECO_OUT)/17_eco.odb flow/finish.tcl eco/finish.tcl eco/released.tcl $(FLOW_SDC)
	$(call eco_stage,finish)

eco-gds: $(ECO_FINAL)/amu.gds

$(ECO_FINAL)/klayout.lyt: $(PLATFORM_COPY)/config.mk
	mkdir -p $(ECO_FINAL)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_COPY)/KLayout/asap7.lyt \
		--output $@ \
		--lef-files $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
			$(PLATFORM_COPY)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(PLATFORM_COPY)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
			$(PLATFORM_COPY)/lef/fakeram7_64x256.lef \
			$(PLATFORM_COPY)/lef/fakeram7_128x64.lef \
			$(PLATFORM_COPY)/lef/fakeram_256x64.lef \
		--reference-dir $(ECO_FINAL)

$(ECO_FINAL)/amu.gds: $(ECO_FINAL)/amu.def $(ECO_FINAL)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
		-rd design_name=amu \
		-rd in_def=$(ECO_FINAL)/amu.def \
		-rd in_files="$(PLATFORM_COPY)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_COPY)/gds/asap7sc7p5t_28_R_220121a.gds" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(ECO_FINAL)/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/gds.log

define eco_view
	mkdir -p $(ECO_LOGS)
	set -o pipefail; VIEW=$(1) $(OPENROAD) eco/views.tcl 2>&1 | tee $(ECO_LOGS)/views_$(1).log
endef

eco-views: $(ECO_VIEWS)

$(ECO_FINAL)/amu.v $(ECO_FINAL)/amu_physical.v $(ECO_FINAL)/amu.lef &: $(ECO_FINAL)/amu.odb flow/views.tcl eco/views.tcl eco/released.tcl
	$(call eco_view,common)

$(ECO_FINAL)/amu_%.lib: $(ECO_FINAL)/amu.odb $(ECO_FINAL)/amu.spef flow/views.tcl eco/views.tcl eco/released.tcl $(FLOW_SDC)
	$(call eco_view,$*)

$(foreach view,$(MODEL_VIEWS),$(ECO_FINAL)/amu_$(view)_min.lib): $(ECO_FINAL)/amu_%_min.lib: $(ECO_FINAL)/amu_%.lib ;

$(ECO_FINAL)/amu_%.sdc: $(ECO_FINAL)/amu.odb $(ECO_FINAL)/amu.spef flow/handoff_sdc.tcl flow/load.tcl flow/sdc/amu_%.sdc
	mkdir -p $(ECO_LOGS)
	set -o pipefail; MODE=$* DESIGN=$(ECO_FINAL)/amu.odb SPEF=$(ECO_FINAL)/amu.spef OUTPUT=$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(ECO_LOGS)/views_sdc_$*.log

eco-pin-table:
	$(MAKE) --no-print-directory pin-table PIN_DB=$(ECO_FINAL)/amu.odb PIN_TABLE=$(ECO_FINAL)/pins.csv

# sign-off of release 1.2
signoff-eco-run: $(ECO_SYNTH_NETLIST) $(ECO_FINAL)/amu.odb $(ECO_FINAL)/amu.gds $(ECO_OUT)/amu_eco_frozen.toml eco-pin-table
	signoff run signoff/amu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_OUT)/signoff

# own checks of release 1.2 on the ECO's final database, in a folder of their
# own, with the ECO's chain order, netlist, views, constraints and parasitics
ECO_CHECKS := check-fourstate check-fourstate-final check-slvt check-scan check-clock-skew rebank-netlist \
	check-handoff-sdc check-views check-eco-guard check-port-drive check-eco-floors
ECO_CHECK_SETTINGS := $(ECO_SOURCES) CHECK_SYNTH=$(ECO_SYNTH_NETLIST) FINAL_DB=$(ECO_FINAL)/amu.odb \
	CHECKS_OUT=$(ECO_OUT)/checks CHAIN_ORDER=$(ECO_OUT)/scan_chains.txt VIEWS_DIR=$(ECO_FINAL) \
	HANDOFF_SDC_DIR=$(ECO_FINAL) HANDOFF_SPEF=$(ECO_FINAL)/amu.spef

.PHONY: check-eco-guard check-port-drive eco-port-report eco-check-fourstate-rtl

# the four-state check of the patched rtl, for its planted fault: the
# patched copy is made afresh from rtl/ first
eco-check-fourstate-rtl: $(ECO_DESIGN)
	$(MAKE) --no-print-directory check-fourstate-rtl $(ECO_CHECK_SETTINGS)

eco-checks: $(ECO_DESIGN)
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS) CHECKS="$(ECO_CHECKS)"

# the stage's guard on the final database: no start cell outside the patch
# moved or changed master, and no net outside it changed a wire
GUARD_RESULT ?= $(ECO_FINAL)/amu.odb

check-eco-guard:
	mkdir -p $(ECO_OUT)/checks
	set -o pipefail; START=$(FLOW_OUT)/14_leakage.odb RESULT=$(GUARD_RESULT) \
	  timeout 1800 openroad -no_init -no_splash -threads 4 -exit eco/check_guard.tcl 2>&1 \
	  | grep -v "^\[\(INFO\|WARNING\)" | tee $(ECO_OUT)/checks/guard.log

# the close stage's floors, as it reported them at SS, TT and FF
.PHONY: check-eco-floors
check-eco-floors:
	python3 eco/check_floors.py $(ECO_OUT)/reports

# every output port and every new repeater input within 320 ps at SS, TT and FF
# on the final extraction; eco-port-report writes the same table for the start
PORT_DRIVE_PINS ?= eco12_port_*/A

check-port-drive:
	mkdir -p $(ECO_OUT)/checks
	set -o pipefail; PORT_REPORT_DATABASE=$(ECO_FINAL)/amu.odb PORT_REPORT_PARASITICS=$(ECO_FINAL)/amu.spef \
	  PORT_REPORT_FILE=$(ECO_OUT)/checks/port_report.txt PORT_REPORT_PINS='$(PORT_DRIVE_PINS)' PORT_REPORT_STRICT=1 \
	  timeout 1800 openroad -no_init -no_splash -threads 4 -exit eco/port_report.tcl 2>&1 | grep "FLW-162\|Error"

eco-port-report:
	mkdir -p $(ECO_OUT)/reports
	set -o pipefail; PORT_REPORT_FILE=$(ECO_OUT)/reports/port_report_start.txt \
	  timeout 1800 openroad -no_init -no_splash -threads 4 -exit eco/port_report.tcl 2>&1 | grep "FLW-162\|Error"

# continuous integration of release 1.2: the function checks of its own
# configuration on the patched copy, and the unit tests on that copy
.PHONY: eco-ci-function eco-lane-test

eco-ci-function: $(ECO_DESIGN)
	signoff run signoff/amu_eco.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff_eco_function

$(ECO_OUT)/unit/lane/Vamu_lane_tb: $(ECO_DESIGN)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-LATCH --top-module amu_lane_tb -Mdir $(@D) \
	  $(addprefix $(ECO_SRC)/,rtl/amu_pkg.sv rtl/amu_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_R.v rtl/amu_lane.sv tests/lane/amu_lane_tb.sv)

eco-lane-test: $(ECO_OUT)/unit/lane/Vamu_lane_tb
	$< +verilator+quiet | tee $(ECO_OUT)/unit/lane/run.log | tail -2
	@tail -1 $(ECO_OUT)/unit/lane/run.log | grep -q '^[0-9]* passed, 0 failed$$'

# the sign-off's [frozen] table with the patch's cells and nets named; the
# committed copy in signoff/ must equal it
$(ECO_OUT)/amu_eco_frozen.toml: $(ECO_OUT)/15_patch.odb eco/frozen_except.py
	python3 eco/frozen_except.py --lists $(ECO_OUT) --out $@
