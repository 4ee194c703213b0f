# Niverville-SYNC implementation flow: make BLOCK=correlator place, make BLOCK=sync_bank place

BLOCK ?= correlator
PARTITION = correlator
BUILD_ROOT ?= build
BUILD = $(BUILD_ROOT)/$(BLOCK)
STAMPS = $(BUILD)/stamps
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

YOSYS = yosys -q
OPENROAD = openroad -no_init -exit -threads 4
SESSION = BLOCK=$(BLOCK) BUILD_DIR=$(BUILD)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn global_place place abstract check-floorplan ci-place ci-checks ci cases cases-check FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
global_place: $(BUILD)/3_global_place.odb
place: $(BUILD)/3_place.odb

# Stage inputs
# A stage reruns when the content of its inputs changes, never on file dates alone: the build folder
# outlives the checkout, whose files are all new after each clone.
KIT = flow/lib/kit.tcl flow/$(BLOCK)/setup.tcl
SESSION_TCL = $(KIT) flow/lib/openroad.tcl
SDC = constraints/$(BLOCK)_func.sdc /opt/signoff/sdc.tcl
SYNTH_INPUTS = $(KIT) flow/stages/synth.tcl rtl/*.v rtl/*.vh
FLOORPLAN_INPUTS = $(SESSION_TCL) $(SDC) flow/stages/floorplan.tcl flow/$(BLOCK)/floorplan.tcl
PDN_INPUTS = $(SESSION_TCL) flow/stages/pdn.tcl flow/$(BLOCK)/pdn.tcl
GLOBAL_PLACE_INPUTS = $(SESSION_TCL) $(SDC) flow/stages/global_place.tcl
PLACE_INPUTS = $(SESSION_TCL) $(SDC) flow/stages/place.tcl
ABSTRACT_INPUTS = $(SESSION_TCL) $(SDC) flow/stages/abstract.tcl

content_hash = $(shell sha256sum $(sort $(wildcard $(1))) /dev/null | sha256sum | cut -c1-32)

define stamp_rule
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@echo $(call content_hash,$(2)) | cmp -s - $$@ || echo $(call content_hash,$(2)) > $$@
endef
$(eval $(call stamp_rule,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp_rule,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp_rule,pdn,$(PDN_INPUTS)))
$(eval $(call stamp_rule,global_place,$(GLOBAL_PLACE_INPUTS)))
$(eval $(call stamp_rule,place,$(PLACE_INPUTS)))
$(eval $(call stamp_rule,abstract,$(ABSTRACT_INPUTS)))

# One openroad session: script, log name, extra environment
define run_openroad
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(BLOCK): $(2)"
	@start=$$(date +%s); \
	if $(SESSION) $(3) $(OPENROAD) flow/stages/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1; then \
		echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/runtime.txt; \
		tail -n 1 $(BUILD)/reports/$(2).txt 2>/dev/null || true; \
	else \
		tail -n 20 $(BUILD)/logs/$(2).log; echo "$(BLOCK): $(2) failed, see $(BUILD)/logs/$(2).log"; exit 1; \
	fi
endef

# Partition and SRAM views used by the top
ifneq ($(BLOCK),$(PARTITION))
MACRO_VIEWS = $(BUILD_ROOT)/$(PARTITION)/$(PARTITION).lef \
	$(foreach corner,$(CORNERS),$(BUILD_ROOT)/$(PARTITION)/$(PARTITION)_$(corner).lib) \
	$(BUILD_ROOT)/sram/$(SRAM).lef $(BUILD_ROOT)/sram/$(SRAM).lib
SYNTH_VIEWS = $(BUILD_ROOT)/sram/$(SRAM).lib
$(BUILD_ROOT)/$(PARTITION)/%: FORCE
	@$(MAKE) --no-print-directory BLOCK=$(PARTITION) $@
endif

# The SRAM views get two run-time edits. The 0.04 ns limit on addr0, addr1 and wmask0, which no cell
# meets, is dropped so that repair works to the SDC's limit; each input pin gets a gate area so that
# antenna repair protects it.
$(BUILD_ROOT)/sram/$(SRAM).lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@
$(BUILD_ROOT)/sram/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Synthesis
# The netlist is replaced only when it changes, so an edit elsewhere in rtl/ stops here.
$(BUILD)/1_synth.done: $(STAMPS)/synth $(SYNTH_VIEWS)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(BLOCK): 1_synth"
	@start=$$(date +%s); \
	$(SESSION) $(YOSYS) -l $(BUILD)/logs/1_synth.log -c flow/stages/synth.tcl || exit 1; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/runtime.txt
	@if cmp -s $(BUILD)/1_synth.new.v $(BUILD)/1_synth.v; then rm $(BUILD)/1_synth.new.v; \
	else mv $(BUILD)/1_synth.new.v $(BUILD)/1_synth.v; fi
	@grep "cells$$" $(BUILD)/synth_stat.txt | tail -n 1
	@touch $@
$(BUILD)/1_synth.v: $(BUILD)/1_synth.done ;

# Floorplan, power grid and placement
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan $(BUILD)/1_synth.v $(MACRO_VIEWS)
	$(call run_openroad,floorplan,2_floorplan)
$(BUILD)/2_pdn.odb: $(STAMPS)/pdn $(BUILD)/2_floorplan.odb
	$(call run_openroad,pdn,2_pdn)
$(BUILD)/3_global_place.odb: $(STAMPS)/global_place $(BUILD)/2_pdn.odb
	$(call run_openroad,global_place,3_global_place)
$(BUILD)/3_place.odb: $(STAMPS)/place $(BUILD)/3_global_place.odb
	$(call run_openroad,place,3_place)

# Abstract views of the partition, one session a corner
# The views come from the placed database until the partition is routed.
ABSTRACT_SOURCE = 3_place
abstract: $(BUILD)/$(BLOCK).lef $(foreach corner,$(CORNERS),$(BUILD)/$(BLOCK)_$(corner).lib)
$(BUILD)/$(BLOCK).lef: $(STAMPS)/abstract $(BUILD)/$(ABSTRACT_SOURCE).odb
	$(call run_openroad,abstract,abstract_lef,VIEW=lef SOURCE=$(ABSTRACT_SOURCE))
$(BUILD)/$(BLOCK)_%.lib: $(STAMPS)/abstract $(BUILD)/$(ABSTRACT_SOURCE).odb
	$(call run_openroad,abstract,abstract_$*,VIEW=liberty CORNER=$* SOURCE=$(ABSTRACT_SOURCE))

# Floorplan and scan targets on the placed database
DB ?= $(BUILD)/3_place.odb
check-floorplan:
	$(SESSION) DB=$(DB) $(OPENROAD) scripts/check_floorplan.tcl

# CI: the partition through global placement, then its constraint, macro and supply checks
ci-place:
	@$(MAKE) --no-print-directory BLOCK=$(PARTITION) global_place
	$(MAKE) --no-print-directory BLOCK=$(PARTITION) ci-checks
ci-checks:
	$(call run_openroad,ci_checks,ci_checks,SOURCE=3_global_place)

# Testbench cases from the reference model
cases:
	python3 model/make_cases.py --out tests/cases
cases-check:
	@rm -rf $(BUILD_ROOT)/cases && mkdir -p $(BUILD_ROOT)/cases
	python3 model/make_cases.py --out $(BUILD_ROOT)/cases
	diff -r tests/cases $(BUILD_ROOT)/cases

# Every landing
ci:
	scripts/ci.sh

FORCE:
