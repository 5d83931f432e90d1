# Layout with laypnr, from the synthesized netlist to the placed design

PNR := laypnr
PNR_OPENROAD := openroad
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/func.sdc
PNR_ENV := LAYOUT_NETLIST=$(PNR_NETLIST) LAYOUT_SDC=$(PNR_SDC) LAYOUT_DIR=$(PNR_DIR)
# A grade's floorplan takes its pins from the layout that LAYOUT_PINS_DEF names,
# and the compact outline writes them in the order of LAYOUT_PIN_ORDER_DEF's
LAYOUT_PINS_DEF ?=
LAYOUT_PIN_ORDER_DEF ?=
PNR_COMMON := flow/settings.tcl $(LAYOUT_SETTINGS) $(SDC_FILES)

# Run one stage script, its log beside its checkpoint
# $(1) checkpoint, $(2) script, $(3) inputs
define pnr_stage
$(PNR_DIR)/$(1).odb: $(2) $(3) $(PNR_COMMON)
	@mkdir -p $$(@D)
	@echo "pnr: $(1) from $(2), log in $(PNR_DIR)/$(1).log"
	@$(PNR_ENV) $(PNR) -exit $(2) > $(PNR_DIR)/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }
	@! grep -E '$(PNR_UNMATCHED)' $(PNR_DIR)/$(1).log || { echo "pnr: a constraint matches nothing" >&2; exit 1; }
endef

# Warnings of a constraint that names no port, pin, cell, net or clock, or has an empty list
PNR_UNMATCHED := ^\[WARNING STA-[0-9]+\] .*(not found|does nothing|nothing is named)

$(eval $(call pnr_stage,2_1_floorplan,flow/floorplan.tcl,$(PNR_NETLIST) $(LAYOUT_PINS_DEF) $(LAYOUT_PIN_ORDER_DEF)))
$(eval $(call pnr_stage,2_2_pdn,flow/pdn.tcl,$(PNR_DIR)/2_1_floorplan.odb))
$(eval $(call pnr_stage,2_3_scan_swap,flow/scan_swap.tcl,$(PNR_DIR)/2_2_pdn.odb))
$(eval $(call pnr_stage,3_1_global_place,flow/place.tcl,$(PNR_DIR)/2_3_scan_swap.odb))
$(eval $(call pnr_stage,3_place,flow/scan_stitch.tcl,$(PNR_DIR)/3_1_global_place.odb))

$(PNR_DIR)/2_floorplan.def: $(PNR_DIR)/2_3_scan_swap.odb

# Write the placed DEF, netlist and timing and congestion reports
$(PNR_DIR)/3_place.def: $(PNR_DIR)/3_place.odb flow/export_def.tcl
	@echo "pnr: export from flow/export_def.tcl, log in $(PNR_DIR)/3_export.log"
	@$(PNR_ENV) $(PNR) -exit flow/export_def.tcl > $(PNR_DIR)/3_export.log 2>&1 || { tail -30 $(PNR_DIR)/3_export.log; exit 1; }
	@! grep -E '$(PNR_UNMATCHED)' $(PNR_DIR)/3_export.log || { echo "pnr: a constraint matches nothing" >&2; exit 1; }
	@cat $(PNR_DIR)/3_place_summary.rpt

# Draw the placement with the open tool, since laypnr draws none
$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.def flow/picture.tcl
	@echo "pnr: picture, log in $(PNR_DIR)/3_picture.log"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(PNR_DIR) $(PNR_OPENROAD) -threads 8 -gui -exit flow/picture.tcl \
	  > $(PNR_DIR)/3_picture.log 2>&1 || { tail -30 $(PNR_DIR)/3_picture.log; exit 1; }
	@test -s $@ || { echo "pnr: no picture written" >&2; exit 1; }

# Hold the layout to the floorplan and scan targets
pnr-check: $(PNR_DIR)/3_place.def $(PNR_DIR)/2_floorplan.def scripts/check_floorplan.tcl flow/settings.tcl
	@$(PNR_ENV) $(PNR) -exit scripts/check_floorplan.tcl > $(PNR_DIR)/3_check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|  |check_floorplan)' $(PNR_DIR)/3_check.log; exit $$status

# See every check fail on a layout with one planted fault for each
PNR_CHECKS ?= routing_layers aspect_ratio utilization macros keep_outs supplies pin_sides scan_chains
PNR_FAULTS ?= tests/cases/check_floorplan_faults.tcl
pnr-check-case: $(PNR_DIR)/3_place.def $(PNR_DIR)/2_floorplan.def scripts/check_floorplan.tcl $(PNR_FAULTS)
	@$(PNR_ENV) CHECK_FAULTS=$(PNR_FAULTS) $(PNR) -exit scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/3_check_case.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(PNR_DIR)/3_check_case.log; \
	  missed=""; for check in $(PNR_CHECKS); do \
	    grep -q "^FAIL $$check: [0-9]* problems" $(PNR_DIR)/3_check_case.log || missed="$$missed $$check"; \
	  done; \
	  if [ $$status -eq 0 ] || [ -n "$$missed" ] || grep -q 'could not run' $(PNR_DIR)/3_check_case.log; then \
	    echo "pnr-check-case: the check missed planted faults:$$missed" >&2; exit 1; \
	  fi; \
	  echo "pnr-check-case: every check failed on its planted fault"

floorplan: $(PNR_DIR)/2_3_scan_swap.odb
place: $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.png pnr-check

# Sign-off's early run takes the placed DEF
EARLY_INPUT := $(PNR_DIR)/3_place.def
EQ_NETLIST := $(PNR_DIR)/3_place.v

.PHONY: pnr-check pnr-check-case

