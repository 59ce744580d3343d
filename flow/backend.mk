FINAL := $(FLOW_OUT)/final
# timing models: one a corner in func mode, and one a corner in shift mode
MODEL_VIEWS := slow typical fast slow_shift typical_shift fast_shift
FINAL_VIEWS := $(FINAL)/amu.v $(FINAL)/amu_physical.v $(FINAL)/amu.lef \
	$(foreach view,$(MODEL_VIEWS),$(FINAL)/amu_$(view).lib $(FINAL)/amu_$(view)_min.lib) \
	$(FINAL)/amu_func.sdc $(FINAL)/amu_shift.sdc

define view
	mkdir -p $(FLOW_LOGS)
	set -o pipefail; VIEW=$(1) $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_LOGS)/views_$(1).log
endef

.PHONY: chains cts route eco eco-parasitics leakage gds views pin-table signoff-run

# scan chains
chains: $(FLOW_OUT)/9_chains.odb

$(FLOW_OUT)/9_chains.odb: $(FLOW_OUT)/8_place.odb flow/scan_chains.tcl flow/load.tcl
	$(call stage,scan_chains)

# clock tree
cts: $(FLOW_OUT)/10_cts.odb

$(FLOW_OUT)/10_cts.odb: $(FLOW_OUT)/9_chains.odb flow/cts.tcl $(FLOW_SDC)
	$(call stage,cts)

# routing
route: $(FLOW_OUT)/12_detail_route.odb

$(FLOW_OUT)/11_global_route.odb: $(FLOW_OUT)/10_cts.odb flow/global_route.tcl $(FLOW_SDC)
	$(call stage,global_route)

# the router alone runs on more threads; every other stage keeps FLOW_THREADS,
# because results repeat only at a fixed thread count
$(FLOW_OUT)/12_detail_route.odb: $(FLOW_OUT)/11_global_route.odb flow/detail_route.tcl
	$(call stage,detail_route,$(ROUTE_THREADS))

# post-route repair on extracted parasitics
eco: $(FLOW_OUT)/13_eco.odb

$(FLOW_OUT)/eco/routed.spef: $(FLOW_OUT)/12_detail_route.odb flow/eco_extract.tcl
	$(call stage,eco_extract)

# The stage writes its database and then, in the same session, the
# parasitics of that database (eco/eco.spef), which the leakage stage reads;
# both are targets of the one recipe.
$(FLOW_OUT)/13_eco.odb $(FLOW_OUT)/eco/eco.spef &: $(FLOW_OUT)/12_detail_route.odb $(FLOW_OUT)/eco/routed.spef flow/eco.tcl flow/load.tcl $(FLOW_SDC)
	$(call stage,eco,$(ROUTE_THREADS))

eco-parasitics: $(FLOW_OUT)/eco/eco.spef

# leakage recovery: LVT cells off the clock network take their RVT twins
# where the slack allows, on the routed database with its wires unchanged.
# 13_eco.odb stays as it is, as the start that [frozen] compares with.
leakage: $(FLOW_OUT)/14_leakage.odb

$(FLOW_OUT)/14_leakage.odb: $(FLOW_OUT)/13_eco.odb $(FLOW_OUT)/eco/eco.spef flow/leakage.tcl flow/swap_rules.tcl flow/load.tcl $(FLOW_SDC)
	$(call stage,leakage)

# fill and final database
$(FINAL)/amu.odb $(FINAL)/amu.def $(FINAL)/amu.spef: $(FLOW_OUT)/14_leakage.odb flow/finish.tcl $(FLOW_SDC)
	$(call stage,finish)

# gds
# the technology file lists its LEF files relative to the DEF's folder. The
# fakeram macros have no layout in the kit and stay empty cells.
gds: $(FINAL)/amu.gds

$(FINAL)/klayout.lyt: $(PLATFORM_COPY)/config.mk
	mkdir -p $(FINAL)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_COPY)/KLayout/asap7.lyt \
		--output $@ \
		--lef-files $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
			$(PLATFORM_COPY)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(PLATFORM_COPY)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
			$(PLATFORM_COPY)/lef/fakeram7_64x256.lef \
			$(PLATFORM_COPY)/lef/fakeram7_128x64.lef \
			$(PLATFORM_COPY)/lef/fakeram_256x64.lef \
		--reference-dir $(FINAL)

$(FINAL)/amu.gds: $(FINAL)/amu.def $(FINAL)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
		-rd design_name=amu \
		-rd in_def=$(FINAL)/amu.def \
		-rd in_files="$(PLATFORM_COPY)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_COPY)/gds/asap7sc7p5t_28_R_220121a.gds" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(FINAL)/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/gds.log

# hand-off views
# each timing model is written in a session of its own
views: $(FINAL_VIEWS)

$(FINAL)/amu.v $(FINAL)/amu_physical.v $(FINAL)/amu.lef: $(FINAL)/amu.odb flow/views.tcl
	$(call view,common)

$(FINAL)/amu_%.lib: $(FINAL)/amu.odb $(FINAL)/amu.spef flow/views.tcl $(FLOW_SDC)
	$(call view,$*)

# the minimum view is written in the session of its corner
$(foreach view,$(MODEL_VIEWS),$(FINAL)/amu_$(view)_min.lib): $(FINAL)/amu_%_min.lib: $(FINAL)/amu_%.lib ;

# each mode's constraints as the timer took them, in a session of their own
$(FINAL)/amu_%.sdc: $(FINAL)/amu.odb $(FINAL)/amu.spef flow/handoff_sdc.tcl flow/load.tcl flow/sdc/amu_%.sdc
	mkdir -p $(FLOW_LOGS)
	set -o pipefail; MODE=$* $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(FLOW_LOGS)/views_sdc_$*.log

# pin table
PIN_DB ?= $(FINAL)/amu.odb
PIN_TABLE ?= $(FINAL)/pins.csv

pin-table:
	DESIGN=$(PIN_DB) TABLE=$(PIN_TABLE) $(OPENROAD) scripts/pin_table.tcl

# sign-off on the final layout
SIGNOFF_JOBS ?= 14

SIGNOFF_FLAGS ?=

signoff-run: $(SYNTH_NETLIST) $(FINAL)/amu.odb $(FINAL)/amu.gds $(DESIGN_JSON) pin-table
	signoff run signoff/amu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(FLOW_OUT)/signoff
