# Niverville-SYNC implementation flow: make BLOCK=correlator final, then make BLOCK=sync_bank final

BLOCK ?= correlator
PARTITION = correlator
BUILD_ROOT ?= build
BUILD = $(BUILD_ROOT)/$(BLOCK)
STAMPS = $(BUILD)/stamps
# The last stage of each level: the top ends on its timing ECO, which leaves a block that meets timing as it is.
LAST = $(if $(filter $(PARTITION),$(BLOCK)),6_final,7_eco)
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

YOSYS = yosys -q
# Runs repeat exactly at a fixed thread count, which every session takes from here.
THREADS ?= 8
OPENROAD = openroad -no_init -exit -threads $(THREADS)
SESSION = BLOCK=$(BLOCK) BUILD_DIR=$(BUILD)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn global_place place cts global_route route final eco gds views abstract picture \
	check-floorplan ci-place ci-checks ci cases cases-check signoff FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
global_place: $(BUILD)/3_global_place.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.odb
eco: $(BUILD)/7_eco.odb
gds: $(BUILD)/$(LAST).gds


# Stage inputs
# A stage reruns when the content of its inputs changes, never on file dates alone: the build folder
# outlives the checkout, whose files are all new after each clone.
KIT = flow/lib/kit.tcl flow/$(BLOCK)/setup.tcl
SESSION_TCL = $(KIT) flow/lib/openroad.tcl
SDC = constraints/$(BLOCK)_func.sdc /opt/signoff/sdc.tcl
SYNTH_INPUTS = $(KIT) flow/stages/synth.tcl rtl/*.v rtl/*.vh
FLOORPLAN_INPUTS = $(SESSION_TCL) $(SDC) flow/lib/scan.tcl flow/stages/floorplan.tcl flow/$(BLOCK)/floorplan.tcl
PDN_INPUTS = $(SESSION_TCL) flow/stages/pdn.tcl flow/$(BLOCK)/pdn.tcl
GLOBAL_PLACE_INPUTS = $(SESSION_TCL) $(SDC) flow/lib/scan.tcl flow/lib/spares.tcl flow/stages/global_place.tcl flow/$(BLOCK)/scan.tcl
PLACE_INPUTS = $(SESSION_TCL) $(SDC) flow/stages/place.tcl
CTS_INPUTS = $(SESSION_TCL) $(SDC) flow/stages/cts.tcl flow/$(BLOCK)/clock.tcl $(TOP_BUDGETS)
GLOBAL_ROUTE_INPUTS = $(SESSION_TCL) $(SDC) flow/stages/global_route.tcl $(TOP_BUDGETS)
ROUTE_INPUTS = $(SESSION_TCL) flow/lib/eco.tcl flow/stages/route.tcl
FINAL_INPUTS = $(SESSION_TCL) $(SDC) flow/stages/final.tcl
ECO_INPUTS = $(SESSION_TCL) $(SDC) flow/lib/eco.tcl flow/stages/eco.tcl flow/stages/eco_route.tcl $(TOP_BUDGETS)
# Rounds of the top's timing ECO. A round's estimate leaves the rerouted nets' wires out, so each later round
# mends what the routed result of the earlier ones shows.
ECO_ROUNDS = 4
GDS_INPUTS = $(KIT) flow/stages/stream.py
ABSTRACT_INPUTS = $(SESSION_TCL) $(SDC) flow/stages/abstract.tcl
# The top's repair stages read the partition's output budgets.
TOP_BUDGETS = $(if $(filter $(PARTITION),$(BLOCK)),,$(PARTITION_BUDGETS))

# A level's views come from its last stage. ABSTRACT_SOURCE=3_place gives the partition views with the same
# outline and pins from the placed one, so that the top's floorplan can be judged without routing the partition.
ABSTRACT_SOURCE ?= $(LAST)

# A stamp also holds its stage's settings from the command line, such as the views' source.
content_hash = $(shell (sha256sum $(sort $(wildcard $(1))) /dev/null; echo "$(2)") | sha256sum | cut -c1-32)

define stamp_rule
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@echo $(call content_hash,$(2),$(3)) | cmp -s - $$@ || echo $(call content_hash,$(2),$(3)) > $$@
endef
$(eval $(call stamp_rule,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp_rule,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp_rule,pdn,$(PDN_INPUTS)))
$(eval $(call stamp_rule,global_place,$(GLOBAL_PLACE_INPUTS)))
$(eval $(call stamp_rule,place,$(PLACE_INPUTS)))
$(eval $(call stamp_rule,cts,$(CTS_INPUTS)))
$(eval $(call stamp_rule,global_route,$(GLOBAL_ROUTE_INPUTS)))
$(eval $(call stamp_rule,route,$(ROUTE_INPUTS)))
$(eval $(call stamp_rule,final,$(FINAL_INPUTS)))
$(eval $(call stamp_rule,eco,$(ECO_INPUTS),rounds=$(ECO_ROUNDS)))
$(eval $(call stamp_rule,gds,$(GDS_INPUTS)))
$(eval $(call stamp_rule,abstract,$(ABSTRACT_INPUTS),$(ABSTRACT_SOURCE)))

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
# The partition's output budgets come with its timing views; the top's repair sessions time its outputs at them.
PARTITION_BUDGETS = $(foreach corner,$(CORNERS),$(BUILD_ROOT)/$(PARTITION)/$(PARTITION)_$(corner).budget)
ifneq ($(BLOCK),$(PARTITION))
MACRO_VIEWS = $(BUILD_ROOT)/$(PARTITION)/$(PARTITION).lef \
	$(foreach corner,$(CORNERS),$(BUILD_ROOT)/$(PARTITION)/$(PARTITION)_$(corner).lib) \
	$(PARTITION_BUDGETS) $(BUILD_ROOT)/sram/$(SRAM).lef $(BUILD_ROOT)/sram/$(SRAM).lib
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

# Clock tree, routing and the final database
$(BUILD)/4_cts.odb: $(STAMPS)/cts $(BUILD)/3_place.odb
	$(call run_openroad,cts,4_cts)
$(BUILD)/5_1_global_route.odb: $(STAMPS)/global_route $(BUILD)/4_cts.odb
	$(call run_openroad,global_route,5_1_global_route)
$(BUILD)/5_2_route.odb: $(STAMPS)/route $(BUILD)/5_1_global_route.odb
	$(call run_openroad,route,5_2_route)
$(BUILD)/6_final.odb: $(STAMPS)/final $(BUILD)/5_2_route.odb
	$(call run_openroad,final,6_final)
$(BUILD)/6_final.def $(BUILD)/6_final.v $(foreach corner,$(CORNERS),$(BUILD)/6_final_$(corner).spef): $(BUILD)/6_final.odb ;
# The ECO edits in one session and routes in others: a route session that meets a pin without an access
# point writes 7_eco_retry.odb and ends with status 3, and the next session starts from that database.
# A second round starts from the first one's 7_eco.odb; its edit session writes no 7_eco_edit.odb when
# there is nothing left to repair, and the rounds end there (ECO_ROUNDS, with the stage's inputs above).
ECO_ROUTE_SESSIONS = 10
$(BUILD)/7_eco.odb: $(STAMPS)/eco $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@rm -f $(BUILD)/7_eco.odb $(BUILD)/logs/7_eco_*.log
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
		rm -f $(BUILD)/7_eco_edit.odb $(BUILD)/7_eco_retry.odb; \
		echo "$(BLOCK): 7_eco_edit round $$round"; \
		start=$$(date +%s); \
		if ! $(SESSION) ECO_ROUND=$$round $(OPENROAD) flow/stages/eco.tcl > $(BUILD)/logs/7_eco_edit_$$round.log 2>&1; then \
			tail -n 20 $(BUILD)/logs/7_eco_edit_$$round.log; \
			echo "$(BLOCK): 7_eco_edit failed, see $(BUILD)/logs/7_eco_edit_$$round.log"; exit 1; \
		fi; \
		echo "7_eco_edit_$$round $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/runtime.txt; \
		[ -f $(BUILD)/7_eco_edit.odb ] || break; \
		input=7_eco_edit; session=1; start=$$(date +%s); \
		while :; do \
			echo "$(BLOCK): 7_eco_route round $$round session $$session"; \
			$(SESSION) ECO_ROUND=$$round ECO_INPUT=$$input $(OPENROAD) flow/stages/eco_route.tcl \
				> $(BUILD)/logs/7_eco_route_$${round}_$$session.log 2>&1; \
			status=$$?; \
			if [ $$status -eq 0 ]; then break; fi; \
			if [ $$status -ne 3 ] || [ $$session -ge $(ECO_ROUTE_SESSIONS) ]; then \
				tail -n 20 $(BUILD)/logs/7_eco_route_$${round}_$$session.log; \
				echo "$(BLOCK): 7_eco_route failed, see $(BUILD)/logs/7_eco_route_$${round}_$$session.log"; exit 1; \
			fi; \
			input=7_eco_retry; session=$$((session + 1)); \
		done; \
		echo "7_eco_route_$$round $$(( $$(date +%s) - start )) s, $$session sessions" >> $(BUILD)/reports/runtime.txt; \
		tail -n 1 $(BUILD)/reports/7_eco.txt; \
	done
	@test -f $(BUILD)/7_eco.odb || { echo "$(BLOCK): no 7_eco.odb after the ECO rounds"; exit 1; }
	@tail -n 1 $(BUILD)/reports/7_eco.txt
$(BUILD)/7_eco.def $(BUILD)/7_eco.v $(foreach corner,$(CORNERS),$(BUILD)/7_eco_$(corner).spef): $(BUILD)/7_eco.odb ;

# GDS, streamed by KLayout from the DEF with the kit's cell layouts and the macros' own
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
KLAYOUT_TECH = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
STREAM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
STREAM_GDS = $(CELL_GDS)
ifneq ($(BLOCK),$(PARTITION))
STREAM_LEF += $(BUILD_ROOT)/sram/$(SRAM).lef $(BUILD_ROOT)/$(PARTITION)/$(PARTITION).lef
STREAM_GDS += $(SRAM_KIT)/gds/$(SRAM).gds $(BUILD_ROOT)/$(PARTITION)/6_final.gds
endif
# The level's GDS is that of its last stage; any stage's DEF can be streamed the same way.
$(BUILD)/%.gds: $(STAMPS)/gds $(BUILD)/%.def $(STREAM_GDS)
	@echo "$(BLOCK): $*.gds"
	@start=$$(date +%s); \
	if klayout -zz -rd design=$(BLOCK) -rd def_file=$(BUILD)/$*.def -rd tech="$(KLAYOUT_TECH)" \
		-rd lef_files="$(STREAM_LEF)" -rd gds_files="$(STREAM_GDS)" -rd out=$@ \
		-r flow/stages/stream.py > $(BUILD)/logs/$*_gds.log 2>&1; then \
		echo "$*_gds $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/runtime.txt; \
		tail -n 1 $(BUILD)/logs/$*_gds.log; \
	else \
		rm -f $@; tail -n 20 $(BUILD)/logs/$*_gds.log; echo "$(BLOCK): $*.gds failed"; exit 1; \
	fi

# Layout picture for the run records
# PICTURE_GDS=build/sync_bank/6_final.gds pictures the routed database before the ECO.
PICTURE_GDS ?= $(BUILD)/$(LAST).gds
picture: $(PICTURE_GDS)
	klayout -zz -rd gds=$< -rd out=runs/$(BLOCK).png -r flow/stages/picture.py

# Abstract views of the partition, one session a corner, and the rest of its hand-off
views: abstract $(BUILD)/$(BLOCK).v $(BUILD)/$(BLOCK).sdc $(BUILD)/$(LAST).gds \
	$(foreach corner,$(CORNERS),$(BUILD)/$(LAST)_$(corner).spef)
$(BUILD)/$(BLOCK).v: $(BUILD)/$(LAST).v
	cp $< $@
$(BUILD)/$(BLOCK).sdc: constraints/$(BLOCK)_func.sdc
	cp $< $@
# Only the partition's views come with output budgets, which the top's repair reads.
ABSTRACT_BUDGETS = $(filter $(PARTITION),$(BLOCK))
abstract: $(BUILD)/$(BLOCK).lef $(foreach corner,$(CORNERS),$(BUILD)/$(BLOCK)_$(corner).lib \
	$(if $(ABSTRACT_BUDGETS),$(BUILD)/$(BLOCK)_$(corner).budget))
$(BUILD)/$(BLOCK).lef: $(STAMPS)/abstract $(BUILD)/$(ABSTRACT_SOURCE).odb
	$(call run_openroad,abstract,abstract_lef,VIEW=lef SOURCE=$(ABSTRACT_SOURCE))
$(BUILD)/$(BLOCK)_%.lib $(if $(ABSTRACT_BUDGETS),$(BUILD)/$(BLOCK)_%.budget): $(STAMPS)/abstract $(BUILD)/$(ABSTRACT_SOURCE).odb
	$(call run_openroad,abstract,abstract_$*,VIEW=liberty CORNER=$* SOURCE=$(ABSTRACT_SOURCE) $(if $(ABSTRACT_BUDGETS),BUDGETS=1))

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

# The project's own checks beside sign-off
include scripts/checks.mk
include scripts/handoff.mk

# Every level to GDS, then sign-off of the partition and the top, and the project's own checks
# Each level's sign-off run goes under BUILD_ROOT/signoff, where the top's run finds the partition's report.
# The partition's sign-off runs beside the top's flow, which only reads the partition's views.
SIGNOFF_ARGS = -D build=$(BUILD_ROOT)
SIGNOFF_JOBS ?= 6
signoff:
	$(MAKE) --no-print-directory BLOCK=$(PARTITION) final views
	@mkdir -p $(BUILD_ROOT)/signoff
	@status=0; \
	( signoff run signoff/$(PARTITION).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff/$(PARTITION) \
		> $(BUILD_ROOT)/signoff/$(PARTITION).log 2>&1; echo $$? > $(BUILD_ROOT)/signoff/$(PARTITION).status ) & \
	$(MAKE) --no-print-directory BLOCK=sync_bank final gds || status=1; \
	wait; \
	cat $(BUILD_ROOT)/signoff/$(PARTITION).log; \
	[ "$$(cat $(BUILD_ROOT)/signoff/$(PARTITION).status)" = 0 ] || status=1; \
	signoff run signoff/sync_bank.toml $(SIGNOFF_ARGS) -j $(THREADS) -D signoff=$(BUILD_ROOT)/signoff --out $(BUILD_ROOT)/signoff/sync_bank || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory BLOCK=$(PARTITION) scan-check || status=1; \
	$(MAKE) --no-print-directory BLOCK=sync_bank scan-check || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory clock-skew || status=1; \
	$(MAKE) --no-print-directory ir-sum || status=1; \
	exit $$status

FORCE:

# Picture of a placed or routed database without the supply grid, the top's units each in a colour of its own
# (islands, rewind engine, history controller, register block, winner select); macros show as outlines
PICTURE_DB ?= $(BUILD)/4_cts.odb
PICTURE_GROUPS = $(if $(filter sync_bank,$(BLOCK)),u_island_0/* u_island_1/* u_island_2/* u_island_3/* u_rewind_engine/* \
	u_history_controller/* u_register_block/* u_winner_select/*)
placed-picture:
	QT_QPA_PLATFORM=offscreen DB=$(PICTURE_DB) OUT=runs/$(BLOCK).png GROUPS="$(PICTURE_GROUPS)" \
		$(OPENROAD:-exit=) -gui flow/stages/placed_picture.tcl
