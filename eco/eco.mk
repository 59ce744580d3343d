# release 1.2: a functional ECO on the routed database of release 1.1
# rtl/, tb/, tests/ and flow/ stay as released; every change to them is a
# patch in eco/ that is applied to a copy under build/eco/src

ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch eco/csr_test.patch)
ECO_DESIGN := $(ECO_OUT)/design.json
ECO_RTL_FILES = $(shell jq -r '.files[]' $(ECO_DESIGN))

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

.PHONY: eco-patch

$(ECO_OUT)/patch_cones.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) eco/patch_cones.py
	mkdir -p $(ECO_OUT)/reports
	python3 eco/patch_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
	  --out $@ --report $(ECO_OUT)/reports/patch_cones.rpt

eco-patch: $(ECO_OUT)/15_patch.odb

$(ECO_OUT)/15_patch.odb $(ECO_OUT)/patch_nets.txt $(ECO_OUT)/scan_chains.txt &: $(FLOW_OUT)/14_leakage.odb \
		$(ECO_OUT)/patch_cones.tcl $(FLOW_OUT)/scan_chains.txt eco/patch.tcl flow/load.tcl $(FLOW_SDC)
	$(call eco_stage,patch)

# start figures, from which every floor of the stage comes
$(ECO_OUT)/start_figures.tcl: $(FLOW_OUT)/14_leakage.odb $(FLOW_OUT)/eco/eco.spef eco/floors.tcl eco/timing.tcl flow/load.tcl $(FLOW_SDC)
	$(call eco_stage,floors)

# route of the patch's nets alone, every other net held
$(ECO_OUT)/16_route.odb: $(ECO_OUT)/15_patch.odb $(ECO_OUT)/patch_nets.txt eco/route_nets.tcl eco/splice_nets.tcl
	$(call eco_stage,route_nets)

# parasitics in a session of their own
$(ECO_OUT)/route.spef: $(ECO_OUT)/16_route.odb eco/extract.tcl
	$(call eco_stage,extract)

# floors, threshold of the new cells, and the guard against the start
.PHONY: eco-close
eco-close: $(ECO_OUT)/17_eco.odb

$(ECO_OUT)/17_eco.odb: $(ECO_OUT)/16_route.odb $(ECO_OUT)/route.spef $(ECO_OUT)/start_figures.tcl \
		eco/close.tcl eco/timing.tcl flow/load.tcl $(FLOW_SDC)
	$(call eco_stage,close)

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
signoff-eco-run: $(ECO_SYNTH_NETLIST) $(ECO_FINAL)/amu.odb $(ECO_FINAL)/amu.gds eco-pin-table
	signoff run signoff/amu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_OUT)/signoff
