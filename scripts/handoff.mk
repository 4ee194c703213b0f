# Hand-off views of both levels, included by the Makefile

.PHONY: handoff integration-tables

HANDOFF_STAGES = $(PARTITION):6_final sync_bank:7_eco

# Views of both levels, then the copies and manifest in BUILD_ROOT/handoff
handoff:
	@$(MAKE) --no-print-directory BLOCK=$(PARTITION) views
	@$(MAKE) --no-print-directory BLOCK=sync_bank gds abstract
	CORNERS="$(CORNERS)" OPENROAD="$(OPENROAD)" scripts/handoff.sh $(BUILD_ROOT) $(HANDOFF_STAGES)

# Pin and supply feed tables of the integration notes, from the top's database and its sign-off run
PIN_TABLE_DB ?= $(BUILD_ROOT)/sync_bank/7_eco.odb
FEED_SIGNOFF ?= $(BUILD_ROOT)/signoff/sync_bank
integration-tables:
	DB=$(PIN_TABLE_DB) OUT=doc/sync_bank_pins.rst $(OPENROAD) scripts/pin_table.tcl
	python3 scripts/supply_feeds.py --signoff $(FEED_SIGNOFF) --out doc/sync_bank_feeds.rst
