# Release 2.0 with laypnr: the 1.125 GHz grade's own layout

FAST_PNR := $(FAST)/pnr
FAST_SPARES_PNR := $(FAST_SPARES)/pnr
FAST_SPARES_ENV = $(FAST_ENV) LAYOUT_SDC=$(PNR_SDC) LAYOUT_DIR=$(FAST_SPARES_PNR) LAYOUT_HOOKS=tools/pnr_hooks.tcl ECO_START_DIR=$(FAST_PNR)

# Synthesize and lay out the grade's copy in its own folder, with the 1.x stages
fast-synth: $(FAST)/design.json
	@$(FAST_MAKE) synth

fast-place: $(FAST)/design.json $(FAST_PINS)
	@$(FAST_MAKE) place

fast-cts: fast-place
	@$(FAST_MAKE) cts

fast-final: fast-place
	@$(FAST_MAKE) final

# Place the spare cells on the finished layout, as on release 1.1's
$(FAST_PNR)/6_final.odb: fast-final ;

$(FAST_SPARES_PNR)/spares_start.odb: $(FAST_PNR)/6_final.odb
	@mkdir -p $(@D)
	@ln -sfn $$(realpath -m --relative-to=$(FAST_SPARES_PNR) $<) $@

$(eval $(call layout_eco_stage,fast,$(FAST_SPARES_PNR),$(FAST_SPARES_ENV),spares_1_place,flow/spares_place.tcl,spares_start,$(FAST_PNR)/scan_chains.txt flow/settings_fast.tcl))
$(eval $(call layout_eco_stage,fast,$(FAST_SPARES_PNR),$(FAST_SPARES_ENV),5_3_eco,flow/spares_repair.tcl,spares_1_place,flow/settings_fast.tcl))

# Finish the layout with the spares and write its views with the 1.x steps
FAST_LAYOUT_MAKE = $(FAST_SPARES_MAKE) -o $(FAST_SPARES_PNR)/5_3_eco.odb

fast-layout: $(FAST_SPARES_PNR)/5_3_eco.odb fast-synth
	@$(FAST_LAYOUT_MAKE) final handoff

# Report the worst path of each class at the slow corner, after the tree and on the finished layout
FAST_REPORT = --eval 'report-classes: ; @$$(PNR_BACK_ENV) REPORT_STAGE=$$(STAGE) $$(PNR) -exit scripts/report_classes.tcl > $$(PNR_DIR)/$$(STAGE)_classes.log 2>&1 && grep -A30 "^class " $$(PNR_DIR)/$$(STAGE)_classes.log | grep -v "^wrote"'

fast-classes: fast-final
	@$(FAST_MAKE) $(FAST_REPORT) report-classes STAGE=4_cts
	@$(FAST_MAKE) $(FAST_REPORT) report-classes STAGE=6_final

.PHONY: fast-synth fast-place fast-cts fast-final fast-layout fast-classes

# The project's own checks and planted cases on the grade's finished layout
fast-checks: fast-layout fast-pnr-check
	@$(FAST_LAYOUT_MAKE) layout-checks spares-check feeds-check xcheck

fast-cases: fast-layout fast-pnr-check-case fast-spares-pclk-case fast-seeds-case releases-md5-case
	@$(FAST_LAYOUT_MAKE) layout-cases spares-check-case xcheck-case reopen-case staging-hold-case overrun-set-case overrun-reset-case

# See the spare check fail a pclk spare register moved to a gated pclk leaf
FAST_SPARES_CASE := tests/cases/check_spares_fast_faults.tcl

fast-spares-pclk-case: fast-layout scripts/check_spares.tcl $(FAST_SPARES_CASE)
	@$(FAST_SPARES_ENV) CHECK_FAULTS=$(FAST_SPARES_CASE) $(PNR) -exit scripts/check_spares.tcl > $(FAST_SPARES_PNR)/6_spares_pclk_case.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_spares|spares fault)' $(FAST_SPARES_PNR)/6_spares_pclk_case.log; \
	  test $$status -ne 0 || { echo "fast-spares-pclk-case: the check passed a pclk spare register on a gated leaf" >&2; exit 1; }; \
	  grep -q '^FAIL pclk_leaves:' $(FAST_SPARES_PNR)/6_spares_pclk_case.log || { echo "fast-spares-pclk-case: the check missed the gated leaf" >&2; exit 1; }; \
	  test $$(grep -c '^FAIL' $(FAST_SPARES_PNR)/6_spares_pclk_case.log) -eq 1 || { echo "fast-spares-pclk-case: an item failed that no fault was planted for" >&2; exit 1; }; \
	  echo "fast-spares-pclk-case: the check failed the pclk spare register on a gated leaf, as it should"

# Prove the grade's final netlist equal to its RTL
fast-equivalence: fast-layout
	@$(FAST_LAYOUT_MAKE) equivalence EQ_NETLIST=$(FAST_SPARES_PNR)/6_final.v

# Draw the grade's layout with the spares marked, with the open tool
fast-picture: fast-layout flow/eco1_picture.tcl
	@echo "fast: picture, log in $(FAST_SPARES_PNR)/fast_picture.log"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(FAST_SPARES_PNR) LAYOUT_PICTURE_HEIGHT=500 LAYOUT_PICTURE_NAME=fast \
	  $(PNR_OPENROAD) -threads 8 -gui -exit flow/eco1_picture.tcl > $(FAST_SPARES_PNR)/fast_picture.log 2>&1 || { tail -30 $(FAST_SPARES_PNR)/fast_picture.log; exit 1; }
	@grep "Marked" $(FAST_SPARES_PNR)/fast_picture.log

.PHONY: fast-checks fast-cases fast-spares-pclk-case fast-equivalence fast-picture
