# The project's own checks beside sign-off, included by the Makefile
# Each prints one PASS or FAIL line per item and fails when an input is missing.

.PHONY: xcheck scan-check spare-check flat-timing clock-report clock-split clock-skew ir-sum bus-plan spec-tables spare-table

# Four-state simulation of the RTL top: no unknown control output after reset
XCHECK_RTL ?= rtl
xcheck:
	scripts/xcheck.sh $(XCHECK_RTL)

# Scan shift through every chain of a level's scan-inserted netlist (a .v, or an .odb that is exported)
SCAN_SOURCE ?= $(BUILD)/$(LAST).v
PARTITION_SCAN_SOURCE ?= $(BUILD_ROOT)/$(PARTITION)/6_final.v
SCAN_PARTITION = $(if $(filter $(PARTITION),$(BLOCK)),,--partition $(PARTITION_SCAN_SOURCE))
scan-check:
	python3 scripts/scan_check.py --top $(BLOCK) --netlist $(SCAN_SOURCE) $(SCAN_PARTITION)

# Spare groups of both levels' last stage: each whole, tied, held and on a chain, with their tables
SPARE_OUT ?= $(BUILD_ROOT)/checks/spares
spare-check:
	@mkdir -p $(SPARE_OUT)
	@status=0; \
	for level in $(PARTITION):6_final sync_bank:7_eco; do \
		block=$${level%%:*}; stage=$${level#*:}; log=$(SPARE_OUT)/$$block.log; \
		BLOCK=$$block BUILD_DIR=$(BUILD_ROOT)/$$block DB=$(BUILD_ROOT)/$$block/$$stage.odb TABLE=$(SPARE_OUT)/$$block.rst RUN_NAME="$(RUN_NAME)" \
			$(OPENROAD) scripts/spare_check.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|NOTE) ' $$log || { echo "FAIL spares/$$block no report, see $$log"; status=1; }; \
	done; \
	exit $$status

# Flat timing and the flat clock report, on each level's final netlist and extracted parasitics
# FLAT_ESTIMATE=1 runs on placement estimates of ESTIMATE_STAGE instead, and says so on every line.
FLAT_STAGE ?= 6_final
TOP_STAGE ?= 7_eco
FLAT_ESTIMATE ?= 0
ESTIMATE_STAGE ?= 3_place
FLAT_SESSION = BUILD_ROOT=$(BUILD_ROOT) FLAT_STAGE=$(FLAT_STAGE) TOP_STAGE=$(TOP_STAGE) FLAT_ESTIMATE=$(FLAT_ESTIMATE) ESTIMATE_STAGE=$(ESTIMATE_STAGE)
flat-timing: $(BUILD_ROOT)/sram/$(SRAM).lib
	$(FLAT_SESSION) scripts/flat_checks.sh timing
clock-report: $(BUILD_ROOT)/sram/$(SRAM).lib
	$(FLAT_SESSION) scripts/flat_checks.sh clock
# The clock report's arrivals split by part of the tree (trunk, balance, taps, leaves, partition trees, useful
# skew), with each register's parts in build/checks/flat/split/clock_split_CORNER.tsv
clock-split: $(BUILD_ROOT)/sram/$(SRAM).lib
	$(FLAT_SESSION) scripts/flat_checks.sh split
# The skew between the core_clk and reg_clk pins that the crossings allow, both ways, at every corner
clock-skew: $(BUILD_ROOT)/sram/$(SRAM).lib
	$(FLAT_SESSION) scripts/flat_checks.sh skew

# IR drop of both levels added per rail, and both levels' utilisation at the floorplan
ir-sum:
	python3 scripts/ir_sum.py --reports $(BUILD_ROOT)/signoff --build-root $(BUILD_ROOT)

# Bus plan figures of the routed top, timed on the same inputs as flat timing, whose reports it also reads
# FLAT_ESTIMATE=1 takes the netlists and estimated parasitics that flat timing exported from ESTIMATE_STAGE.
# RUN_NAME and RUN_COMMIT, when given, are printed with the database.
FLAT_REPORTS ?= $(or $(FLAT_OUT),build/checks/flat)/timing
BUS_PLAN_OUT ?= $(BUILD_ROOT)/reports/bus_plan
ifeq ($(FLAT_ESTIMATE),1)
BUS_PLAN_ODB = $(BUILD_ROOT)/sync_bank/$(ESTIMATE_STAGE).odb
BUS_PLAN_TOP = $(FLAT_REPORTS)/sync_bank
BUS_PLAN_PARTITION = $(FLAT_REPORTS)/$(PARTITION)
BUS_PLAN_SPEF_CORNER =
else
BUS_PLAN_ODB = $(BUILD_ROOT)/sync_bank/$(TOP_STAGE).odb
BUS_PLAN_TOP = $(BUILD_ROOT)/sync_bank/$(TOP_STAGE)
BUS_PLAN_PARTITION = $(BUILD_ROOT)/$(PARTITION)/$(FLAT_STAGE)
BUS_PLAN_SPEF_CORNER = _$$corner
endif
BUS_PLAN_SESSION = TOP=sync_bank PARTITION=$(PARTITION) OUT=$(BUS_PLAN_OUT) ODB=$(BUS_PLAN_ODB) FLAT_ESTIMATE=$(FLAT_ESTIMATE)
bus-plan: $(BUILD_ROOT)/sram/$(SRAM).lib
	@rm -rf $(BUS_PLAN_OUT) && mkdir -p $(BUS_PLAN_OUT)
	@status=0; \
	for session in "func ss_100C_1v60" "func ff_n40C_1v95" "shift ss_100C_1v60" "shift ff_n40C_1v95"; do \
		set -- $$session; mode=$$1; corner=$$2; log=$(BUS_PLAN_OUT)/timing_$${mode}_$$corner.log; \
		$(BUS_PLAN_SESSION) STEP=timing MODE=$$mode CORNER=$$corner SRAM_LIBERTY=$< \
			TOP_NETLIST=$(BUS_PLAN_TOP).v TOP_SPEF=$(BUS_PLAN_TOP)$(BUS_PLAN_SPEF_CORNER).spef \
			PARTITION_NETLIST=$(BUS_PLAN_PARTITION).v PARTITION_SPEF=$(BUS_PLAN_PARTITION)$(BUS_PLAN_SPEF_CORNER).spef \
			sta -no_init -exit scripts/bus_plan.tcl > $$log 2>&1; \
		session_status=$$?; \
		grep -E '^(PASS|FAIL|NOTE) ' $$log; \
		[ $$session_status -eq 0 ] || status=1; \
		grep -qE '^FAIL ' $$log || [ $$session_status -eq 0 ] || echo "FAIL session/$$mode/$$corner sta ended with status $$session_status before its report, see $$log"; \
	done; \
	log=$(BUS_PLAN_OUT)/layout.log; \
	$(BUS_PLAN_SESSION) STEP=layout TIMING=$(BUS_PLAN_OUT) FLAT_REPORTS=$(FLAT_REPORTS) RUN_NAME="$(RUN_NAME)" RUN_COMMIT="$(RUN_COMMIT)" \
		$(OPENROAD) scripts/bus_plan.tcl > $$log 2>&1; \
	session_status=$$?; \
	grep -E '^(PASS|FAIL|NOTE) ' $$log; \
	[ $$session_status -eq 0 ] || status=1; \
	grep -qE '^FAIL ' $$log || [ $$session_status -eq 0 ] || echo "FAIL session/layout openroad ended with status $$session_status before its report, see $$log"; \
	exit $$status

# The integration notes' spare group tables, after make spare-check: RUN_NAME names the run
spare-table:
	@[ -n "$(RUN_NAME)" ] || { echo "spare-table: RUN_NAME is not set"; exit 1; }
	$(MAKE) --no-print-directory spare-check RUN_NAME="$(RUN_NAME)"
	cp $(SPARE_OUT)/$(PARTITION).rst doc/spares_$(PARTITION).rst
	cp $(SPARE_OUT)/sync_bank.rst doc/spares_sync_bank.rst

# The specification's as-built tables, after make flat-timing and make bus-plan: RUN_NAME names the run
spec-tables:
	@[ -n "$(RUN_NAME)" ] || { echo "spec-tables: RUN_NAME is not set"; exit 1; }
	python3 scripts/bus_plan_table.py --plan $(BUS_PLAN_OUT) --out doc/bus_plan_built.rst
	python3 scripts/budget_table.py --flat $(FLAT_REPORTS) --run "$(RUN_NAME)" --out doc/port_budgets_built.rst
