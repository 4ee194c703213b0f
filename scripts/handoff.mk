# Hand-off views of both levels, included by the Makefile

.PHONY: handoff integration-tables scan-table

HANDOFF_STAGES = $(PARTITION):6_final sync_bank:7_eco

# Views of both levels, then the copies and manifest in BUILD_ROOT/handoff; RUN_NAME names the run in the manifest
handoff:
	@$(MAKE) --no-print-directory BLOCK=$(PARTITION) views
	@$(MAKE) --no-print-directory BLOCK=sync_bank gds abstract
	CORNERS="$(CORNERS)" OPENROAD="$(OPENROAD)" RUN_NAME="$(RUN_NAME)" scripts/handoff.sh $(BUILD_ROOT) $(HANDOFF_STAGES)

# Pin and supply feed tables of the integration notes, from the top's database and its sign-off run
PIN_TABLE_DB ?= $(BUILD_ROOT)/sync_bank/7_eco.odb
FEED_SIGNOFF ?= $(BUILD_ROOT)/signoff/sync_bank
integration-tables:
	DB=$(PIN_TABLE_DB) OUT=doc/sync_bank_pins.rst $(OPENROAD) scripts/pin_table.tcl
	python3 scripts/supply_feeds.py --signoff $(FEED_SIGNOFF) --out doc/sync_bank_feeds.rst

# Scan chain table of the integration notes, from a scan check of the top's netlists and its sign-off timing: RUN_NAME names the run
SCAN_TABLE_OUT ?= $(BUILD_ROOT)/checks/scan_table
SCAN_TABLE_SIGNOFF ?= $(FEED_SIGNOFF)
SCAN_TABLE_NETLISTS = --netlist $(BUILD_ROOT)/sync_bank/7_eco.v --partition $(BUILD_ROOT)/$(PARTITION)/6_final.v
scan-table:
	@[ -n "$(RUN_NAME)" ] || { echo "scan-table: RUN_NAME is not set"; exit 1; }
	@mkdir -p $(SCAN_TABLE_OUT)
	python3 scripts/scan_check.py --top sync_bank $(SCAN_TABLE_NETLISTS) --out $(SCAN_TABLE_OUT) > $(SCAN_TABLE_OUT)/scan_check.log; \
		status=$$?; cat $(SCAN_TABLE_OUT)/scan_check.log; exit $$status
	python3 scripts/scan_table.py --log $(SCAN_TABLE_OUT)/scan_check.log $(SCAN_TABLE_NETLISTS) \
		--timing $(SCAN_TABLE_SIGNOFF)/timing/func/ss_100C_1v60/sta.tsv --work $(SCAN_TABLE_OUT) \
		--run "$(RUN_NAME)" --out doc/sync_bank_scan.rst
