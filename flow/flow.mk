FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 12
FLOW_OUT := build/flow
FLOW_LOGS := $(FLOW_OUT)/logs
PLATFORM_COPY := build/platform

ORFS_RESULTS := $(FLOW_OUT)/orfs/results/asap7/amu/base
SYNTH_NETLIST := $(FLOW_OUT)/results/1_synth.v
FLOW_RTL := rtl/amu_pkg.sv $(filter-out rtl/amu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := flow/sdc/amu_func.sdc flow/sdc/amu_shift.sdc

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless it
# comes from the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

define stage
	mkdir -p $(FLOW_LOGS)
	set -o pipefail; openroad -no_init -no_splash -threads $(or $(2),$(FLOW_THREADS)) -exit flow/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log
endef

.PHONY: platform synth floorplan place ci-flow check-flow check-flow-bad early-signoff

# platform
# the run-time copy drops every view of fakeram7_256x256, so a netlist that
# still uses that shape fails to link.
platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk:
	rm -rf $(PLATFORM_COPY)
	mkdir -p $(dir $(PLATFORM_COPY))
	cp -r $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)
	find $(PLATFORM_COPY) -name '*256x256*' -delete
	grep -rl 256x256 $(PLATFORM_COPY); test $$? -eq 1

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(PLATFORM_COPY)/config.mk flow/config.mk $(FLOW_SDC) $(FLOW_RTL)
	$(ORFS) synth
	mkdir -p $(dir $@)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area' $(FLOW_OUT)/orfs/reports/asap7/amu/base/synth_stat.txt

# floorplan
floorplan: $(FLOW_OUT)/5_pdn.odb

$(FLOW_OUT)/1_scan.odb: $(SYNTH_NETLIST) flow/scan.tcl
	$(call stage,scan)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/1_scan.odb flow/floorplan.tcl flow/load.tcl $(FLOW_SDC)
	$(call stage,floorplan)

$(FLOW_OUT)/3_pins.odb: $(FLOW_OUT)/2_floorplan.odb flow/pins.tcl
	$(call stage,pins)

$(FLOW_OUT)/4_tap.odb: $(FLOW_OUT)/3_pins.odb flow/tap.tcl
	$(call stage,tap)

$(FLOW_OUT)/5_pdn.odb: $(FLOW_OUT)/4_tap.odb flow/pdn.tcl
	$(call stage,pdn)

# placement
place: $(FLOW_OUT)/8_place.odb

$(FLOW_OUT)/6_global_place.odb: $(FLOW_OUT)/5_pdn.odb flow/global_place.tcl flow/load.tcl $(FLOW_SDC)
	$(call stage,global_place)

$(FLOW_OUT)/7_resize.odb: $(FLOW_OUT)/6_global_place.odb flow/resize.tcl
	$(call stage,resize)

$(FLOW_OUT)/8_place.odb: $(FLOW_OUT)/7_resize.odb flow/detail_place.tcl
	$(call stage,detail_place)

# checks
check-flow: $(FLOW_OUT)/6_global_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) scripts/port_distance.tcl
	MODE=func $(OPENROAD) scripts/check_constraints.tcl
	MODE=shift $(OPENROAD) scripts/check_constraints.tcl

# the checks must reject a damaged copy of the placed design and a bad SDC
FLOW_BAD := $(FLOW_OUT)/bad
check-flow-bad: $(FLOW_OUT)/6_global_place.odb
	$(OPENROAD) tests/cases/flow/damage_floorplan.tcl
	PLACED_DB=$(FLOW_BAD)/6_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(FLOW_BAD)/check_floorplan.log; test $$? -eq 1
	grep '^FAIL' $(FLOW_BAD)/check_floorplan.log
	grep -q 'is R0, not MY' $(FLOW_BAD)/check_floorplan.log
	grep -q 'overlaps' $(FLOW_BAD)/check_floorplan.log
	grep -q 'south edge order breaks' $(FLOW_BAD)/check_floorplan.log
	grep -q 'is not a scan flop' $(FLOW_BAD)/check_floorplan.log
	grep -q 'request store macros stand 0.000 um apart' $(FLOW_BAD)/check_floorplan.log
	PLACED_DB=$(FLOW_BAD)/6_global_place.odb $(OPENROAD) scripts/port_distance.tcl \
		> $(FLOW_BAD)/port_distance.log; test $$? -eq 1
	grep -q '^FAIL: [0-9]* port registers of mwr lie more than' $(FLOW_BAD)/port_distance.log
	PLACED_DB=$(FLOW_BAD)/6_global_place.odb SDC=tests/cases/flow/unmatched.sdc \
		$(OPENROAD) scripts/check_constraints.tcl > $(FLOW_BAD)/check_constraints.log; test $$? -eq 1
	grep '^FAIL' $(FLOW_BAD)/check_constraints.log
	grep -q 'warnings while reading' $(FLOW_BAD)/check_constraints.log
	grep -q 'unconstrained or unclocked' $(FLOW_BAD)/check_constraints.log
	grep -q 'supply pins are unconnected' $(FLOW_BAD)/check_constraints.log

early-signoff: $(FLOW_OUT)/6_global_place.odb
	signoff run signoff/amu.toml -j $(FLOW_THREADS) --early $(FLOW_OUT)/6_global_place.odb --out $(FLOW_OUT)/signoff_early

ci-flow: check-flow check-flow-bad early-signoff
