# hand-off views
# each level's views go to HANDOFF/LEVEL from its routed database and are read
# back once. the top's timing model takes the partition's, so the partition
# comes first. keep to make -j2 at most: the top's sessions take several GB.
# with BINS=128 the derivative's views go to build/128/handoff
PARTITION_BUILD ?= $(BUILD_ROOT)/port_scheduler
TOP_BUILD ?= $(BUILD_ROOT)/upstream_shaper
HANDOFF ?= $(BUILD_ROOT)/handoff
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit
comma := ,

# LEVEL, its build folder, the partition's views it needs, the checks' options
define handoff_level
$(HANDOFF_STAMPS)/$(1).layout: $(3) FORCE
	@$$(STAMP) $$@ $(2)/6_final.odb $(2)/6_final.def $(2)/6_final.gds flow/handoff.tcl scripts/handoff_lef.py \
	  scripts/rules.py $(3)

$(HANDOFF_STAMPS)/$(1).timing: FORCE
	@$$(STAMP) $$@ flow/handoff_timing.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc)

# database, DEF, GDS, netlists, parasitics, pin order and abstract come from one session
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/$(1).nominal.spef $(HANDOFF)/$(1)/$(1).pins: \
  $(HANDOFF)/$(1)/$(1).lef
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_STAMPS)/$(1).layout
	mkdir -p $(HANDOFF)/$(1)/logs
	cp $(2)/6_final.odb $(HANDOFF)/$(1)/$(1).odb
	cp $(2)/6_final.def $(HANDOFF)/$(1)/$(1).def
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	LEVEL=$(1) DATABASE=$(HANDOFF)/$(1)/$(1).odb OUT=$(HANDOFF)/$(1) $(HANDOFF_OPENROAD) flow/handoff.tcl \
	  > $(HANDOFF)/$(1)/logs/views.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/logs/views.log; exit 1; }
	$(PYTHON) scripts/handoff_lef.py $(HANDOFF)/$(1)/$(1).odb $(HANDOFF)/$(1)/$(1).abstract.lef $$@.tmp $(3) \
	  2>&1 | tee $(HANDOFF)/$(1)/logs/lef.log | grep -v -e swig -e 'dbBox::getBox' -e '^$$$$'
	rm $(HANDOFF)/$(1)/$(1).abstract.lef
	mv $$@.tmp $$@

# timing model of each corner in a session of its own, from the functional constraints
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib): $(HANDOFF)/$(1)/$(1)_%.lib: \
  $(HANDOFF)/$(1)/$(1).lef $(HANDOFF_STAMPS)/$(1).timing $(if $(3),$(dir $(3))port_scheduler_%.lib)
	LEVEL=$(1) DATABASE=$(HANDOFF)/$(1)/$(1).odb SPEF=$(HANDOFF)/$(1)/$(1).nominal.spef CORNER=$$* \
	  SDC=constraints/$(1).func.sdc WRITE_LIB=$$@.tmp BLOCK_LIBS=$(dir $(3)) $(HANDOFF_OPENROAD) flow/handoff_timing.tcl \
	  > $(HANDOFF)/$(1)/logs/liberty_$$*.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/logs/liberty_$$*.log; exit 1; }
	mv $$@.tmp $$@

# standalone constraints of each mode, written by OpenSTA at the slow corner with the helper's reference registers
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc): $(HANDOFF)/$(1)/$(1).%.sdc: \
  $(HANDOFF)/$(1)/$(1).lef $(HANDOFF_STAMPS)/$(1).timing $(if $(3),$(dir $(3))port_scheduler_slow.lib)
	LEVEL=$(1) DATABASE=$(HANDOFF)/$(1)/$(1).odb SPEF=$(HANDOFF)/$(1)/$(1).nominal.spef CORNER=slow \
	  SDC=constraints/$(1).$$*.sdc WRITE_SDC=$$@.tmp BLOCK_LIBS=$(dir $(3)) $(HANDOFF_OPENROAD) flow/handoff_timing.tcl \
	  > $(HANDOFF)/$(1)/logs/sdc_$$*.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/logs/sdc_$$*.log; exit 1; }
	mv $$@.tmp $$@

# rule report: violations are reported, a rule that can't be judged stops the hand-off
$(HANDOFF)/$(1)/$(1).rules.txt: $(HANDOFF)/$(1)/$(1).lef
	$(PYTHON) scripts/rules.py $(HANDOFF)/$(1)/$(1).odb 2>&1 | grep -v -e swig -e 'dbBox::getBox' -e '^$$$$' > $$@.tmp || true
	cat $$@.tmp
	grep -qE '^rules: (PASS|FAIL), violations [0-9]+ [0-9]+ [0-9]+, trunk share' $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF)/$(1)/readback.txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).rules.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc) \
  scripts/handoff_check.py flow/handoff_readback.tcl
	$(PYTHON) scripts/handoff_check.py $(1) $(HANDOFF)/$(1) $(4) 2>&1 | grep -v -e swig -e 'dbBox::getBox' -e '^$$$$' \
	  | tee $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call handoff_level,port_scheduler,$(PARTITION_BUILD),,))
$(eval $(call handoff_level,upstream_shaper,$(TOP_BUILD),$(HANDOFF)/port_scheduler/port_scheduler.lef,\
  --partition $(HANDOFF)/port_scheduler --reference-libs $(TOP_BUILD)/views \
  --only files$(comma)lef$(comma)pins$(comma)netlist$(comma)parasitics$(comma)gds$(comma)liberty$(comma)sdc$(comma)blocks$(comma)clocks$(comma)rules))

# clock arrival at the top's port registers, both levels flat from their netlists and parasitics
$(foreach corner,slow fast,$(HANDOFF)/upstream_shaper/upstream_shaper.clocks_$(corner).tsv): \
  $(HANDOFF)/upstream_shaper/upstream_shaper.clocks_%.tsv: $(HANDOFF)/upstream_shaper/upstream_shaper.lef \
  $(HANDOFF)/port_scheduler/port_scheduler.lef flow/handoff_clocks.tcl $(HANDOFF_STAMPS)/upstream_shaper.timing
	TOP=upstream_shaper PARTITION=port_scheduler CORNER=$* SDC=constraints/upstream_shaper.func.sdc \
	  TOP_NETLIST=$(HANDOFF)/upstream_shaper/upstream_shaper.v TOP_SPEF=$(HANDOFF)/upstream_shaper/upstream_shaper.nominal.spef \
	  PARTITION_NETLIST=$(HANDOFF)/port_scheduler/port_scheduler.v \
	  PARTITION_SPEF=$(HANDOFF)/port_scheduler/port_scheduler.nominal.spef OUT=$@.tmp \
	  sta -no_init -exit flow/handoff_clocks.tcl > $(HANDOFF)/upstream_shaper/logs/clocks_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/upstream_shaper/logs/clocks_$*.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF)/upstream_shaper/readback.txt: $(foreach corner,slow fast,$(HANDOFF)/upstream_shaper/upstream_shaper.clocks_$(corner).tsv)

.PHONY: handoff handoff-selftest
handoff: $(HANDOFF)/port_scheduler/readback.txt $(HANDOFF)/upstream_shaper/readback.txt
	du -b $(HANDOFF)/port_scheduler/port_scheduler* $(HANDOFF)/upstream_shaper/upstream_shaper*

# the read-back checks on views broken on purpose, each of which must fail
handoff-selftest: $(HANDOFF)/port_scheduler/readback.txt
	bash tests/cases/handoff_broken_views.sh $(HANDOFF)/port_scheduler $(HANDOFF)/selftest
