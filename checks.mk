# Pothosa-PRS checks beside sign-off, each with its bad inputs in tests/cases

CHECKS  ?= build/checks
PYTHON  ?= python3
RUN_TCL ?= openroad -no_init -exit
BUILD   ?= build/prs
FINAL_STAGE ?= 8_eco
FINAL_DB    ?= $(BUILD)/$(FINAL_STAGE)

.PHONY: checks checks-database checks-bad check-scan check-scan-bad check-reset-x check-reset-x-bad \
        check-size check-size-bad check-macro-hold check-macro-hold-bad check-views check-views-bad

checks: checks-database check-views
checks-database: check-scan check-reset-x check-size check-macro-hold
checks-bad: check-scan-bad check-reset-x-bad check-size-bad check-macro-hold-bad check-views-bad

# $(call reject,CHECK,CASES,COMMAND) passes when COMMAND fails on every case
# ($$case) with "FAIL <expect>:", the reason that the case names.
define reject
	@test -n "$(strip $(2))" || { echo "$(1): FAIL no bad cases in tests/cases"; exit 1; }; \
	status=0; mkdir -p $(CHECKS); \
	for case in $(2); do \
	  log=$(CHECKS)/$$(basename $$case .json).log; \
	  expect=$$($(PYTHON) -c "import json,sys; print(json.load(open(sys.argv[1]))['expect'])" $$case); \
	  if $(3) > $$log 2>&1; then \
	    echo "$(1): $$case accepted, but must be rejected for $$expect"; status=1; \
	  elif grep -q "^FAIL $$expect:" $$log; then \
	    echo "$(1): $$case rejected: $$(grep -m1 "^FAIL $$expect:" $$log)"; \
	  else \
	    echo "$(1): $$case rejected, but not for $$expect:"; tail -5 $$log; status=1; \
	  fi; \
	done; exit $$status
endef

# Scan shift through every chain, on the netlist of the placed database or,
# with SCAN_STAGE=final, of the final one. SCAN_NETLIST takes a netlist as it is.
SCAN_STAGE   ?= place
SCAN_DB      ?= $(if $(filter final,$(SCAN_STAGE)),$(FINAL_DB).odb,$(BUILD)/4_place.odb)
SCAN_NETLIST ?=
SCAN_CHAINS  ?= $(BUILD)/scan_chains.json
SCAN_SIM     ?= icarus
SCAN_SOURCE   = $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--db $(SCAN_DB))

check-scan:
	$(PYTHON) scripts/check_scan.py $(SCAN_SOURCE) --chains $(SCAN_CHAINS) \
	  --simulator $(SCAN_SIM) --work $(CHECKS)/scan

check-scan-bad:
	$(call reject,check-scan,$(wildcard tests/cases/scan_bad_*.json),\
	  $(PYTHON) scripts/check_scan.py $(SCAN_SOURCE) --chains $(SCAN_CHAINS) \
	  --simulator $(SCAN_SIM) --work $(CHECKS)/scan_$$(basename $$case .json) --case $$case)

# Four-state reset simulation of the RTL
RESET_X_DESIGN ?= design.json

check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --design $(RESET_X_DESIGN) --work $(CHECKS)/reset_x

check-reset-x-bad:
	$(call reject,check-reset-x,$(wildcard tests/cases/reset_x_bad_*.json),\
	  $(PYTHON) scripts/check_reset_x.py --work $(CHECKS)/$$(basename $$case .json) --case $$case)

# Placed cell count, floorplan utilization and SLVT share
SIZE_FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
SIZE_PLACED_DB    ?= $(if $(filter final,$(SCAN_STAGE)),$(FINAL_DB).odb,$(BUILD)/4_place.odb)

check-size:
	@mkdir -p $(CHECKS)
	@for stage in floorplan placed; do \
	  case $$stage in floorplan) db=$(SIZE_FLOORPLAN_DB);; placed) db=$(SIZE_PLACED_DB);; esac; \
	  json=$(CHECKS)/size_$$stage.json; rm -f $$json; \
	  test -f $$db || { echo "check-size: FAIL no database $$db"; exit 1; }; \
	  SIZE_DB=$$db SIZE_JSON=$$json $(RUN_TCL) flow/facts_size.tcl > $(CHECKS)/size_$$stage.log 2>&1 \
	    || { tail -5 $(CHECKS)/size_$$stage.log; echo "check-size: FAIL openroad could not read $$db"; exit 1; }; \
	done
	$(PYTHON) scripts/check_size.py --floorplan $(CHECKS)/size_floorplan.json --placed $(CHECKS)/size_placed.json

check-size-bad:
	$(call reject,check-size,$(wildcard tests/cases/size_bad_*.json),\
	  $(PYTHON) scripts/check_size.py --case $$case)

# Hold at the macro inputs at FF once the clock tree is built, or with
# SCAN_STAGE=final on the final database and its extracted parasitics
HOLD_DB   ?= $(if $(filter final,$(SCAN_STAGE)),$(FINAL_DB).odb,$(BUILD)/5_1_cts.odb)
HOLD_SPEF ?= $(if $(filter final,$(SCAN_STAGE)),$(FINAL_DB).spef)

check-macro-hold:
	$(PYTHON) scripts/check_macro_hold.py --db $(HOLD_DB) $(if $(HOLD_SPEF),--spef $(HOLD_SPEF)) --work $(CHECKS)

check-macro-hold-bad:
	$(call reject,check-macro-hold,$(wildcard tests/cases/macro_hold_bad_*.json),\
	  $(PYTHON) scripts/check_macro_hold.py --case $$case --work $(CHECKS))

# Hand-off views against the netlist and the pin plan, each read once
check-views:
	$(PYTHON) scripts/check_views.py --views $(VIEWS)

check-views-bad:
	$(call reject,check-views,$(wildcard tests/cases/views_bad_*.json),\
	  $(PYTHON) scripts/check_views.py --views $(VIEWS) --case $$case)
