LEVEL ?= port_scheduler
THREADS ?= 4
PYTHON ?= python3

# setting
# BINS selects the bins a class: 64 is the release's, 128 the derivative's,
# which builds into build/128/ from designs/LEVEL_128.json (the same RTL with
# its defines) and flow/LEVEL/bins128.tcl (the release's settings, then its own)
BINS ?= 64
ifeq ($(BINS),64)
VARIANT :=
BUILD_ROOT := build
LEVEL_CONFIG := flow/$(LEVEL)/config.tcl
else ifeq ($(BINS),128)
VARIANT := _128
BUILD_ROOT := build/128
LEVEL_CONFIG := flow/$(LEVEL)/bins128.tcl
else
$(error BINS=$(BINS): the settings are 64 (release) and 128 (derivative))
endif
BUILD ?= $(BUILD_ROOT)/$(LEVEL)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
STAMP := $(PYTHON) flow/stamp.py

RTL_FILES ?= $(shell $(PYTHON) flow/files.py $(LEVEL)$(VARIANT))
RTL_DEFINES := $(shell $(PYTHON) flow/files.py --defines $(LEVEL)$(VARIANT))
DESIGN_JSON := $(wildcard designs/$(LEVEL)$(VARIANT).json)
level_script = $(wildcard flow/$(LEVEL)/$(1).tcl)
# every settings file that the level reads
LEVEL_SETTINGS := $(sort flow/$(LEVEL)/config.tcl $(LEVEL_CONFIG))
SYNTH_SCRIPT := $(or $(call level_script,synth),flow/synth.tcl)
SDC ?= $(or $(wildcard constraints/$(LEVEL)$(VARIANT).flow.sdc),$(wildcard constraints/$(LEVEL).flow.sdc),constraints/$(LEVEL).func.sdc)

export LEVEL THREADS BUILD RTL_FILES SDC LEVEL_CONFIG RTL_DEFINES BINS BUILD_ROOT VARIANT
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
run_openroad = mkdir -p $(LOGS) && $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log > /dev/null \
  || { tail -20 $(LOGS)/$(2).log; exit 1; }
picture = klayout -zz -r flow/picture.py -rd boxes=$(BUILD)/$(1).boxes -rd image=$(REPORTS)/$(1).png -rd width=720 -rd height=600

.PHONY: synth floorplan scan pdn place stitch cts global_route route gds clean-level FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
stitch: $(BUILD)/6_1_stitch.odb
cts: $(BUILD)/6_2_cts.odb
global_route: $(BUILD)/6_3_global_route.odb
route: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# a top's hardened blocks: its floorplan reads their abstracts, and timing
# from placement on reads their Liberty views
BLOCK_LEFS_upstream_shaper = $(BUILD)/views/port_scheduler.lef
BLOCK_LIBS_upstream_shaper = $(BUILD)/views/port_scheduler_slow.lib $(BUILD)/views/port_scheduler_fast.lib
# and its stitching extends every chain through their chains
BLOCK_CHAINS_upstream_shaper = $(BUILD_ROOT)/port_scheduler/reports/scan_chains.tsv
BLOCK_LEFS := $(BLOCK_LEFS_$(LEVEL))
BLOCK_CHAINS := $(BLOCK_CHAINS_$(LEVEL))
BLOCK_LIBS := $(BLOCK_LIBS_$(LEVEL))

# stamps
# a stage runs again when the content of an input changes, since a fresh
# checkout gives every file a new date
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl $(LEVEL_SETTINGS) $(call level_script,synth)

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/common.tcl flow/floorplan.tcl $(LEVEL_SETTINGS) $(call level_script,floorplan) $(BLOCK_LEFS)

$(STAMPS)/scan: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl flow/scan.tcl $(LEVEL_SETTINGS) $(call level_script,scan)

$(STAMPS)/pdn: $(BUILD)/3_scan.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl flow/pdn.tcl $(LEVEL_SETTINGS) $(call level_script,pdn)

$(STAMPS)/place: $(BUILD)/4_pdn.odb FORCE
	@$(STAMP) $@ $< $(SDC) flow/common.tcl flow/place.tcl flow/picture.py $(LEVEL_SETTINGS) $(call level_script,place) $(BLOCK_LIBS)

$(STAMPS)/stitch: $(BUILD)/5_place.odb FORCE
	@$(STAMP) $@ $< $(SDC) flow/common.tcl flow/stitch.tcl flow/picture.py $(LEVEL_SETTINGS) $(call level_script,stitch) $(BLOCK_LIBS) \
	  $(BLOCK_CHAINS)

$(STAMPS)/cts: $(BUILD)/6_1_stitch.odb FORCE
	@$(STAMP) $@ $< $(SDC) flow/common.tcl flow/cts.tcl flow/picture.py $(LEVEL_SETTINGS) $(call level_script,cts) $(BLOCK_LIBS)

$(STAMPS)/global_route: $(BUILD)/6_2_cts.odb FORCE
	@$(STAMP) $@ $< $(SDC) flow/common.tcl flow/global_route.tcl flow/picture.py $(LEVEL_SETTINGS) $(call level_script,global_route) $(BLOCK_LIBS)

$(STAMPS)/route: $(BUILD)/6_3_global_route.odb FORCE
	@$(STAMP) $@ $< $(SDC) flow/common.tcl flow/route.tcl flow/clock_trunks.tcl $(LEVEL_SETTINGS) $(BLOCK_LIBS)

$(STAMPS)/finish: $(BUILD)/6_4_route.odb FORCE
	@$(STAMP) $@ $< $(SDC) flow/common.tcl flow/finish.tcl flow/eco.tcl flow/eco_setup.tcl flow/eco_slew.tcl flow/extract.tcl \
	  flow/clock_trunks.tcl flow/clock_layers.py flow/picture.py $(LEVEL_SETTINGS) $(BLOCK_LIBS)

# hardened blocks whose routed GDS replaces their abstract in a level's GDS
GDS_BLOCKS_upstream_shaper = $(BUILD)/views/port_scheduler.lef:$(PARTITION_BUILD)/6_final.gds
GDS_BLOCKS ?= $(GDS_BLOCKS_$(LEVEL))

$(STAMPS)/gds: $(BUILD)/6_final.def FORCE
	@$(STAMP) $@ $< flow/gds.py $(subst :, ,$(GDS_BLOCKS))

# stages
$(BUILD)/1_synth.v: $(STAMPS)/synth
	mkdir -p $(LOGS)
	yosys -c $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS)/1_synth.log > /dev/null || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	cat $(REPORTS)/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_openroad,floorplan,2_floorplan)
	cat $(REPORTS)/floorplan.txt

$(BUILD)/3_scan.odb: $(STAMPS)/scan
	$(call run_openroad,scan,3_scan)
	cat $(REPORTS)/scan.txt

$(BUILD)/4_pdn.odb: $(STAMPS)/pdn
	$(call run_openroad,pdn,4_pdn)
	cat $(REPORTS)/pdn.txt

$(BUILD)/5_place.odb: $(STAMPS)/place
	$(call run_openroad,place,5_place)
	klayout -zz -r flow/picture.py -rd boxes=$(BUILD)/5_place.boxes -rd image=$(REPORTS)/5_place.png \
	  -rd width=720 -rd height=600
	cat $(REPORTS)/5_place_setup.txt $(REPORTS)/5_place_utilization.txt

$(BUILD)/6_1_stitch.odb: $(STAMPS)/stitch
	$(call run_openroad,stitch,6_1_stitch)
	$(call picture,6_1_stitch)
	cat $(REPORTS)/stitch.txt $(REPORTS)/6_1_stitch_utilization.txt

$(BUILD)/6_2_cts.odb: $(STAMPS)/cts
	$(call run_openroad,cts,6_2_cts)
	$(call picture,6_2_cts)
	cat $(REPORTS)/6_2_cts_setup.txt $(REPORTS)/6_2_cts_hold.txt $(REPORTS)/6_2_cts_utilization.txt

$(BUILD)/6_3_global_route.odb: $(STAMPS)/global_route
	$(call run_openroad,global_route,6_3_global_route)
	$(call picture,6_3_global_route)
	cat $(REPORTS)/6_3_global_route_setup.txt $(REPORTS)/6_3_global_route_hold.txt

# detailed routing and the clock trunks, then the last repairs, fill and the
# routed database with its DEF from one session
$(BUILD)/6_4_route.odb: $(STAMPS)/route
	$(call run_openroad,route,6_4_route)

$(BUILD)/6_final.def: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(STAMPS)/finish
	$(call run_openroad,finish,6_5_finish)
	$(call picture,6_4_route)
	$(PYTHON) flow/clock_layers.py $(BUILD)/6_final.def $(REPORTS)/6_4_clock_layers.txt
	cat $(REPORTS)/6_4_route.txt $(REPORTS)/6_4_route_setup.txt $(REPORTS)/6_4_route_hold.txt

$(BUILD)/6_final.gds: $(STAMPS)/gds
	mkdir -p $(LOGS)
	GDS_BLOCKS="$(GDS_BLOCKS)" $$PYTHON_EXE flow/gds.py $(BUILD)/6_final.def $(BUILD)/6_final.tmp.gds $(LEVEL) $(REPORTS)/6_final.png 2>&1 \
	  | tee $(LOGS)/6_final_gds.log
	mv $(BUILD)/6_final.tmp.gds $@

clean-level:
	rm -rf $(BUILD)/1_synth.v $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.gds $(STAMPS)

# partition views for the top
# the top reads port_scheduler as a hardened block: an abstract LEF from the
# partition's latest database and, once it is placed, a Liberty view for each
# corner, every corner in a session of its own
PARTITION_BUILD ?= $(BUILD_ROOT)/port_scheduler
PARTITION_DB = $(firstword $(wildcard $(PARTITION_BUILD)/6_final.odb $(PARTITION_BUILD)/5_place.odb) \
  $(PARTITION_BUILD)/2_floorplan.odb)
VIEWS := $(PARTITION_BUILD)/views
TOP_BUILD ?= $(BUILD_ROOT)/upstream_shaper
TOP_VIEWS := $(TOP_BUILD)/views
abstract = PARTITION=port_scheduler PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=constraints/port_scheduler.func.sdc \
  VIEWS=$(VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 CORNER=$(1) \
  $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(VIEWS)/abstract_$(1).log > /dev/null || { tail -20 $(VIEWS)/abstract_$(1).log; exit 1; }

.PHONY: views
views:
	mkdir -p $(VIEWS)
	$(call abstract,lef)
	$(if $(findstring 2_floorplan,$(PARTITION_DB)),,$(foreach corner,slow fast typ,$(call abstract,$(corner));))
	mkdir -p $(TOP_VIEWS)
	cp $(VIEWS)/port_scheduler.lef $(TOP_VIEWS)/
	for lib in $(VIEWS)/port_scheduler_*.lib; do if [ -f $$lib ]; then cp $$lib $(TOP_VIEWS)/; fi; done
	ls -l $(VIEWS)

# own checks
.PHONY: rules scan-sim reset-sim flat-timing targets exceptions
rules:
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/rules.py $(BUILD)/6_final.odb | tee $(REPORTS)/rules.txt

scan-sim:
	bash scripts/scan_shift.sh $(LEVEL)

reset-sim:
	bash scripts/reset_sim.sh

flat-timing:
	bash scripts/flat_timing.sh

targets:
	$(PYTHON) scripts/targets.py $(LEVEL)

# endpoints under each timing exception of each mode, from the routed database
exceptions:
	bash scripts/exception_report.sh $(or $(DATABASE),$(BUILD)/6_final.odb)

# strict antenna deck on the merged GDS, for the nets across a partition's edge
.PHONY: antenna-strict
antenna-strict:
	OUT=$(BUILD)/antenna_strict REPORT=$(REPORTS)/antenna_strict.txt bash scripts/antenna_strict.sh $(LEVEL) $(BUILD)/6_final.gds

# models and self-tests
.PHONY: model selftest
model:
	bash scripts/model.sh

selftest:
	bash scripts/selftest.sh

# whole rebuild and sign-off of both levels, of the release or with BINS=128
# of the derivative
# every step runs even after a failure, so that one pass shows all misses;
# the target fails at the end if any step failed. The partition's sign-off
# runs beside the top's flow, which needs only the partition's views, and
# the top's sign-off runs beside the own checks, and flat timing reads
# both levels' sign-off netlists and parasitics. each sub-make derives its
# own build folder, netlist list and constraints from its level, so the
# values that this make exports for the partition are unset first.
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff
.PHONY: signoff floorplan-check
floorplan-check:
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/check_floorplan.py $(LEVEL) $(BUILD)/6_1_stitch.odb | tee $(REPORTS)/check_floorplan.txt

signoff:
	unset BUILD RTL_FILES SDC LEVEL_CONFIG RTL_DEFINES; \
	status=0; \
	$(MAKE) gds LEVEL=port_scheduler || status=1; \
	$(MAKE) views || status=1; \
	signoff run signoff/port_scheduler$(VARIANT).toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/port_scheduler$(VARIANT) \
	  > $(BUILD_ROOT)/signoff_port_scheduler$(VARIANT).log 2>&1 & partition_signoff=$$!; \
	$(MAKE) gds LEVEL=upstream_shaper || status=1; \
	wait $$partition_signoff || status=1; \
	tail -3 $(BUILD_ROOT)/signoff_port_scheduler$(VARIANT).log; \
	signoff run signoff/upstream_shaper$(VARIANT).toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/upstream_shaper$(VARIANT) \
	  > $(BUILD_ROOT)/signoff_upstream_shaper$(VARIANT).log 2>&1 & top_signoff=$$!; \
	for level in port_scheduler upstream_shaper; do \
	  $(MAKE) rules LEVEL=$$level || status=1; \
	  $(MAKE) floorplan-check LEVEL=$$level || status=1; \
	  $(MAKE) scan-sim LEVEL=$$level || status=1; \
	done; \
	$(MAKE) targets LEVEL=upstream_shaper || status=1; \
	$(MAKE) antenna-strict LEVEL=upstream_shaper || status=1; \
	$(MAKE) reset-sim || status=1; \
	wait $$top_signoff || status=1; \
	tail -3 $(BUILD_ROOT)/signoff_upstream_shaper$(VARIANT).log; \
	$(MAKE) flat-timing || status=1; \
	exit $$status
include flow/handoff.mk
