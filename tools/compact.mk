# Release 3.0 with laypnr: the compact outline's own layout

COMPACT_PNR := $(COMPACT)/pnr
COMPACT_SPARES_PNR := $(COMPACT_SPARES)/pnr
COMPACT_SPARES_ENV = $(COMPACT_ENV) LAYOUT_SDC=$(PNR_SDC) LAYOUT_DIR=$(COMPACT_SPARES_PNR) LAYOUT_HOOKS=tools/pnr_hooks.tcl ECO_START_DIR=$(COMPACT_PNR)

# The pin order comes from release 1.3's final layout, built first unless another file is named
compact-pins: $(if $(filter $(ECO2)/%,$(COMPACT_PIN_ORDER)),eco2-layout)
	@test -s $(COMPACT_PIN_ORDER) || { echo "compact: no pin order file $(COMPACT_PIN_ORDER)" >&2; exit 1; }

# Lay out the netlist of COMPACT_SOURCE, ECO 2's unless named, in the compact outline, in its own folder, with the 1.x stages
compact-place: $(COMPACT_SYNTH) compact-pins
	@$(COMPACT_MAKE) place

compact-cts: compact-place
	@$(COMPACT_MAKE) cts

compact-final: compact-place
	@$(COMPACT_MAKE) final

# Place the spare cells on the finished layout, with release 2.0's spare settings
$(COMPACT_PNR)/6_final.odb: compact-final ;

$(COMPACT_SPARES_PNR)/spares_start.odb: $(COMPACT_PNR)/6_final.odb
	@mkdir -p $(@D)
	@ln -sfn $$(realpath -m --relative-to=$(COMPACT_SPARES_PNR) $<) $@

$(eval $(call layout_eco_stage,compact,$(COMPACT_SPARES_PNR),$(COMPACT_SPARES_ENV),spares_1_place,flow/spares_place.tcl,spares_start,$(COMPACT_PNR)/scan_chains.txt $(COMPACT_SETTINGS)))
$(eval $(call layout_eco_stage,compact,$(COMPACT_SPARES_PNR),$(COMPACT_SPARES_ENV),5_3_eco,flow/spares_repair.tcl,spares_1_place,$(COMPACT_SETTINGS)))

# Finish the layout with the spares and write its views with the 1.x steps
COMPACT_LAYOUT_MAKE = $(COMPACT_SPARES_MAKE) -o $(COMPACT_SPARES_PNR)/5_3_eco.odb

compact-layout: $(COMPACT_SPARES_PNR)/5_3_eco.odb $(COMPACT_SYNTH)
	@$(COMPACT_LAYOUT_MAKE) final handoff

# Write the feed points of the compact die into the committed list
compact-feeds: compact-layout
	@$(COMPACT_LAYOUT_MAKE) feeds

# A floorplan trial: placement, the clock tree with its repair and global
# routing, and the worst path of each class at the slow corner after the tree
compact-trial: compact-place
	@$(COMPACT_MAKE) $(COMPACT_PNR)/5_1_grt.odb
	@$(COMPACT_MAKE) $(FAST_REPORT) report-classes STAGE=4_cts

.PHONY: compact-pins compact-place compact-cts compact-final compact-layout compact-feeds compact-trial

# Draw a globally routed stage's congestion with the open tool, from the stage's DEF
compact-congestion: compact-trial flow/write_stage_def.tcl flow/congestion_picture.tcl
	@$(COMPACT_ENV) LAYOUT_DIR=$(COMPACT_PNR) LAYOUT_PICTURE_STAGE=5_1_grt $(PNR) -exit flow/write_stage_def.tcl \
	  > $(COMPACT_PNR)/5_1_grt_def.log 2>&1 || { tail -30 $(COMPACT_PNR)/5_1_grt_def.log; exit 1; }
	@QT_QPA_PLATFORM=offscreen $(COMPACT_ENV) LAYOUT_DIR=$(COMPACT_PNR) LAYOUT_PICTURE_STAGE=5_1_grt LAYOUT_PICTURE_HEIGHT=500 \
	  $(PNR_OPENROAD) -threads 4 -gui -exit flow/congestion_picture.tcl > $(COMPACT_PNR)/5_1_congestion_picture.log 2>&1 || \
	  { tail -30 $(COMPACT_PNR)/5_1_congestion_picture.log; exit 1; }
	@test -s $(COMPACT_PNR)/5_1_grt_congestion.png || { echo "compact: no congestion picture written" >&2; exit 1; }
	@echo "compact: congestion map in $(COMPACT_PNR)/5_1_grt_congestion.png"

# Worst path of each class at the slow corner on the finished layout
compact-classes: compact-layout
	@$(COMPACT_LAYOUT_MAKE) $(FAST_REPORT) report-classes STAGE=6_final

.PHONY: compact-congestion compact-classes

# The project's own checks and planted cases on the compact layout
compact-checks: compact-layout compact-pnr-check
	@$(COMPACT_LAYOUT_MAKE) layout-checks spares-check feeds-check xcheck

compact-cases: compact-layout compact-pnr-check-case compact-spares-pclk-case compact-lef-compare-case releases-md5-case
	@$(COMPACT_LAYOUT_MAKE) layout-cases spares-check-case xcheck-case reopen-case staging-hold-case overrun-set-case overrun-reset-case

# See the spare check fail a pclk spare register moved to a gated pclk leaf
compact-spares-pclk-case: compact-layout scripts/check_spares.tcl $(FAST_SPARES_CASE)
	@$(COMPACT_SPARES_ENV) CHECK_FAULTS=$(FAST_SPARES_CASE) $(PNR) -exit scripts/check_spares.tcl > $(COMPACT_SPARES_PNR)/6_spares_pclk_case.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_spares|spares fault)' $(COMPACT_SPARES_PNR)/6_spares_pclk_case.log; \
	  test $$status -ne 0 || { echo "compact-spares-pclk-case: the check passed a pclk spare register on a gated leaf" >&2; exit 1; }; \
	  grep -q '^FAIL pclk_leaves:' $(COMPACT_SPARES_PNR)/6_spares_pclk_case.log || { echo "compact-spares-pclk-case: the check missed the gated leaf" >&2; exit 1; }; \
	  test $$(grep -c '^FAIL' $(COMPACT_SPARES_PNR)/6_spares_pclk_case.log) -eq 1 || { echo "compact-spares-pclk-case: an item failed that no fault was planted for" >&2; exit 1; }; \
	  echo "compact-spares-pclk-case: the check failed the pclk spare register on a gated leaf, as it should"

# Prove the compact layout's final netlist equal to release 1.3's RTL
compact-equivalence: compact-layout
	@$(COMPACT_LAYOUT_MAKE) equivalence EQ_NETLIST=$(COMPACT_SPARES_PNR)/6_final.v

# Draw the compact layout with the spares marked, with the open tool
compact-picture: compact-layout flow/eco1_picture.tcl
	@echo "compact: picture, log in $(COMPACT_SPARES_PNR)/compact_picture.log"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(COMPACT_SPARES_PNR) LAYOUT_PICTURE_HEIGHT=500 LAYOUT_PICTURE_NAME=compact \
	  $(PNR_OPENROAD) -threads 8 -gui -exit flow/eco1_picture.tcl > $(COMPACT_SPARES_PNR)/compact_picture.log 2>&1 || { tail -30 $(COMPACT_SPARES_PNR)/compact_picture.log; exit 1; }
	@grep "Marked" $(COMPACT_SPARES_PNR)/compact_picture.log

# Compare the abstract with release 1.3's: the same pins, layers, sizes, edges and order, in a new outline
compact-lef-compare: eco2-layout compact-layout scripts/lef_compare.py
	@python3 scripts/lef_compare.py --order --before $(ECO2)/handoff/$(TOP).lef --after $(COMPACT_SPARES)/handoff/$(TOP).lef

# See the comparison fail on the compact abstract with two neighbouring ACK pins swapped
COMPACT_LEF_CASE := $(COMPACT)/lef_case

compact-lef-compare-case: eco2-layout compact-layout scripts/lef_compare.py
	@mkdir -p $(COMPACT_LEF_CASE)
	@awk '$$1 == "PIN" { name = $$2 } name == "ack_conn[0]" && $$1 == "RECT" { a = $$0 } name == "ack_conn[1]" && $$1 == "RECT" { b = $$0 } { lines[NR] = $$0; pins[NR] = name } \
	  END { if (a == "" || b == "") exit 1; for (i = 1; i <= NR; i++) { line = lines[i]; if (pins[i] == "ack_conn[0]" && line == a) line = b; else if (pins[i] == "ack_conn[1]" && line == b) line = a; print line } }' \
	  $(COMPACT_SPARES)/handoff/$(TOP).lef > $(COMPACT_LEF_CASE)/swapped.lef || { echo "compact-lef-compare-case: no shapes of ack_conn[0] and ack_conn[1] to swap" >&2; exit 1; }
	@if python3 scripts/lef_compare.py --order --before $(ECO2)/handoff/$(TOP).lef --after $(COMPACT_LEF_CASE)/swapped.lef > $(COMPACT_LEF_CASE)/swapped.log 2>&1; then \
	  cat $(COMPACT_LEF_CASE)/swapped.log; echo "compact-lef-compare-case: the comparison passed swapped pins" >&2; exit 1; \
	fi
	@grep -A2 "FAIL pin_order" $(COMPACT_LEF_CASE)/swapped.log
	@grep -q "FAIL pin_order" $(COMPACT_LEF_CASE)/swapped.log || { echo "compact-lef-compare-case: the comparison failed, but not on the order" >&2; exit 1; }
	@echo "compact-lef-compare-case: the comparison failed the swapped pins, as it should"

.PHONY: compact-checks compact-cases compact-spares-pclk-case compact-equivalence compact-picture compact-lef-compare compact-lef-compare-case

# Hold the compact layout to its floorplan, and see each check fail on its planted fault
COMPACT_PNR_CHECKS = $(PNR_CHECKS) outline pin_order
COMPACT_PNR_FAULTS := tests/cases/check_floorplan_compact_faults.tcl

compact-pnr-check: compact-place

compact-pnr-check-case: compact-place $(COMPACT_PNR_FAULTS)
	@$(COMPACT_MAKE) pnr-check-case PNR_CHECKS="$(COMPACT_PNR_CHECKS)" PNR_FAULTS=$(COMPACT_PNR_FAULTS)

.PHONY: compact-pnr-check compact-pnr-check-case
