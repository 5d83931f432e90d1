# Layout with laypnr, from the placed design to the hand-off views

PNR ?= laypnr
PNR_DIR ?= $(BUILD)/pnr
PNR_SDC ?= constraints/func.sdc
ECO_FROM ?= 5_2_route
PNR_BACK_ENV = LAYOUT_SDC=$(PNR_SDC) LAYOUT_DIR=$(PNR_DIR) LAYOUT_HOOKS=tools/pnr_hooks.tcl \
  ECO_FROM=$(ECO_FROM) $(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(ECO_SPEF_DIR))
PNR_BACK_COMMON = flow/settings.tcl flow/late_settings.tcl $(LAYOUT_SETTINGS) tools/pnr_hooks.tcl $(SDC_FILES)
FINAL_DIR := $(BUILD)/final
HANDOFF_DIR := $(BUILD)/handoff
SIM ?= poppy

# Run one stage script on the checkpoint before it, with its log and run time beside its own
# $(1) checkpoint, $(2) script, $(3) checkpoint before
define pnr_back_stage
$(PNR_DIR)/$(1).odb: $(2) $(PNR_DIR)/$(3).odb $(PNR_BACK_COMMON)
	@echo "pnr: $(1) from $(2), log in $(PNR_DIR)/$(1).log"
	@start=$$$$(date +%s); \
	  $(PNR_BACK_ENV) $(PNR) -exit $(2) > $(PNR_DIR)/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }; \
	  echo "pnr: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(PNR_DIR)/$(1).time
endef

$(eval $(call pnr_back_stage,4_cts,flow/cts.tcl,3_place))
$(eval $(call pnr_back_stage,5_1_grt,flow/groute.tcl,4_cts))
$(eval $(call pnr_back_stage,5_2_route,flow/droute.tcl,5_1_grt))
$(eval $(call pnr_back_stage,5_3_eco,flow/eco.tcl,$(ECO_FROM)))
$(eval $(call pnr_back_stage,6_final,flow/finish.tcl,5_3_eco))

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb

# Merge the cell layouts into the routed design with KLayout
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def scripts/merge_gds.py
	@echo "pnr: merging $@, log in $(PNR_DIR)/6_gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --black-box 'fakeram*' --out $@ \
	  > $(PNR_DIR)/6_gds.log 2>&1 || { tail -30 $(PNR_DIR)/6_gds.log; exit 1; }
	@tail -2 $(PNR_DIR)/6_gds.log

# Draw the routed design small, for the README
$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_final.def flow/picture.tcl
	@echo "pnr: routed picture, log in $(PNR_DIR)/6_picture.log"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(PNR_DIR) LAYOUT_PICTURE_STAGE=6_final LAYOUT_PICTURE_HEIGHT=500 \
	  $(PNR_OPENROAD) -threads 8 -gui -exit flow/picture.tcl > $(PNR_DIR)/6_picture.log 2>&1 || { tail -30 $(PNR_DIR)/6_picture.log; exit 1; }
	@test -s $@ || { echo "pnr: no picture written" >&2; exit 1; }

# Put the final layout where sign-off reads it
$(FINAL_DIR)/$(TOP).def: $(PNR_DIR)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(FINAL_DIR)/$(TOP).gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Write each corner's views in a session of its own
# The model writer grades the checks but not the delays, so every table is
# brought to graded timing at its corners afterwards, from figures that the
# session times there.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(PNR_DIR)/6_final.odb flow/views.tcl scripts/derate_model.py $(PNR_BACK_COMMON)
	@echo "pnr: $* corner views, log in $(PNR_DIR)/views_$*.log"
	@start=$$(date +%s); \
	  $(PNR_BACK_ENV) VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_DIR) $(PNR) -exit flow/views.tcl \
	    > $(PNR_DIR)/views_$*.log 2>&1 || { tail -30 $(PNR_DIR)/views_$*.log; exit 1; }; \
	  echo "pnr: $* corner views took $$(( $$(date +%s) - start )) s" | tee $(PNR_DIR)/views_$*.time
	@python3 scripts/derate_model.py --model $(PNR_DIR)/$(TOP)_$*.model.lib \
	  --points $(PNR_DIR)/$(TOP)_$*.points.tsv --out $@

$(HANDOFF_DIR)/$(TOP).gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Check the hand-off views against the final layout, graded timing and each other
VIEWS_CHECK = scripts/check_views.py --top $(TOP) --def $(FINAL_DIR)/$(TOP).def \
  --tech-lef $(firstword $(KIT_LEFS)) --models $(PNR_DIR)
VIEWS_CASE_DIR := $(BUILD)/views_case

handoff-check: handoff $(FINAL_DIR)/$(TOP).def scripts/check_views.py
	@$(PYTHON_EXE) $(VIEWS_CHECK) --dir $(HANDOFF_DIR) --python-gds

# Link the hand-off views into a case folder, all but the one planted there
# $(1) case, $(2) planted view
define views_case_folder
rm -rf $(VIEWS_CASE_DIR)/$(1) && mkdir -p $(VIEWS_CASE_DIR)/$(1) && \
  for view in $(abspath $(HANDOFF_DIR))/*; do ln -s $$view $(VIEWS_CASE_DIR)/$(1)/; done && \
  rm $(VIEWS_CASE_DIR)/$(1)/$(2)
endef

# Run the check on a case folder and expect it to fail the named item
# $(1) case, $(2) item, $(3) what was planted
define views_case_check
python3 $(VIEWS_CHECK) --dir $(VIEWS_CASE_DIR)/$(1) > $(VIEWS_CASE_DIR)/$(1)/check.log 2>&1; \
  grep -E '^FAIL' $(VIEWS_CASE_DIR)/$(1)/check.log; \
  grep -q '^FAIL $(2):' $(VIEWS_CASE_DIR)/$(1)/check.log || { echo "handoff-check-case: the check passed $(3)" >&2; exit 1; }; \
  echo "handoff-check-case: the check failed $(3), as it should"
endef

# See the check fail on a fast model with the slow corner's delays, on a slow
# model graded from figures 2 ps short, on a fast SPEF cut off after 100,000
# nets, and on an abstract with an M8 obstruction and VDD on M8
handoff-check-case: handoff $(FINAL_DIR)/$(TOP).def scripts/check_views.py scripts/derate_model.py
	@$(call views_case_folder,slow_delays,$(TOP)_fast.lib)
	@sed 's/^library ($(TOP)_slow)/library ($(TOP)_fast)/' $(HANDOFF_DIR)/$(TOP)_slow.lib \
	  > $(VIEWS_CASE_DIR)/slow_delays/$(TOP)_fast.lib
	@$(call views_case_check,slow_delays,liberty/corners,a fast model with slow delays)
	@$(call views_case_folder,short_grade,$(TOP)_slow.lib)
	@awk -F'\t' -v OFS='\t' '!/^#/ && $$8 != "none" { $$8 = sprintf("%.3f", $$8 + ($$3 == "early" ? 2 : -2)) } 1' \
	  $(PNR_DIR)/$(TOP)_slow.points.tsv > $(VIEWS_CASE_DIR)/short_grade/short.points.tsv
	@python3 scripts/derate_model.py --model $(PNR_DIR)/$(TOP)_slow.model.lib \
	  --points $(VIEWS_CASE_DIR)/short_grade/short.points.tsv --out $(VIEWS_CASE_DIR)/short_grade/$(TOP)_slow.lib > /dev/null
	@$(call views_case_check,short_grade,liberty/slow/optimism,a slow model graded 2 ps short)
	@$(call views_case_folder,cut_spef,$(TOP)_fast.spef)
	@awk '/^\*D_NET/ && ++nets > 100000 { exit } 1' $(HANDOFF_DIR)/$(TOP)_fast.spef > $(VIEWS_CASE_DIR)/cut_spef/$(TOP)_fast.spef
	@$(call views_case_check,cut_spef,spef/fast/nets,a fast SPEF cut off)
	@$(call views_case_folder,high_lef,$(TOP).lef)
	@sed -e '/^  OBS/a\    LAYER M8 ;' -e '/^  OBS/a\      RECT  0 0 10 10 ;' -e '/^  PIN VDD/,/^  END VDD/s/LAYER M7/LAYER M8/' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(VIEWS_CASE_DIR)/high_lef/$(TOP).lef
	@$(call views_case_check,high_lef,lef/layers,an abstract with M8 shapes)
	@grep -q '^FAIL lef/supplies:' $(VIEWS_CASE_DIR)/high_lef/check.log || \
	  { echo "handoff-check-case: the check passed VDD on M8" >&2; exit 1; }

# Measure the clock tree at each corner, and see the check fail on a tree with known faults
CLOCK_CASE := tests/cases/check_clock_faults.tcl

clock-check: $(PNR_DIR)/6_final.odb scripts/check_clock.tcl
	@status=0; for corner in slow fast; do \
	  $(PNR_BACK_ENV) CLOCK_CHECK_CORNER=$$corner $(PNR) -exit scripts/check_clock.tcl \
	    > $(PNR_DIR)/6_clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  |check_clock)' $(PNR_DIR)/6_clock_$$corner.log; \
	done; exit $$status

clock-check-case: $(PNR_DIR)/6_final.odb scripts/check_clock.tcl $(CLOCK_CASE)
	@$(PNR_BACK_ENV) CHECK_FAULTS=$(CLOCK_CASE) $(PNR) -exit scripts/check_clock.tcl > $(PNR_DIR)/6_clock_case.log 2>&1; \
	  grep -E '^(FAIL|check_clock)' $(PNR_DIR)/6_clock_case.log; \
	  for item in sinks trunk_layers skew/clk insertion/clk; do \
	    grep -q "^FAIL $$item" $(PNR_DIR)/6_clock_case.log || { echo "clock-check-case: $$item passed a faulty tree" >&2; exit 1; }; \
	  done; \
	  echo "clock-check-case: the check failed the faulty tree, as it should"

# Hold the SLVT share to its target, and see the check fail on a layout with too many
SLVT_CASE := tests/cases/check_slvt_faults.tcl

slvt-check: $(PNR_DIR)/6_final.odb scripts/check_slvt.tcl
	@$(PNR_BACK_ENV) $(PNR) -exit scripts/check_slvt.tcl > $(PNR_DIR)/6_slvt.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_slvt)' $(PNR_DIR)/6_slvt.log; exit $$status

slvt-check-case: $(PNR_DIR)/6_final.odb scripts/check_slvt.tcl $(SLVT_CASE)
	@$(PNR_BACK_ENV) CHECK_FAULTS=$(SLVT_CASE) $(PNR) -exit scripts/check_slvt.tcl > $(PNR_DIR)/6_slvt_case.log 2>&1; \
	  grep -E '^(FAIL|check_slvt)' $(PNR_DIR)/6_slvt_case.log; \
	  grep -q '^FAIL slvt_share' $(PNR_DIR)/6_slvt_case.log || { echo "slvt-check-case: the check passed a layout over the share" >&2; exit 1; }; \
	  echo "slvt-check-case: the check failed the layout over the share, as it should"

# Hold the spare cells to their cover, ties and dont_touch, and see the check fail on a layout with faults planted
SPARES_CASE := tests/cases/check_spares_faults.tcl

spares-check: $(PNR_DIR)/6_final.odb scripts/check_spares.tcl
	@$(PNR_BACK_ENV) $(if $(SPARES_PENDING_PREFIX),SPARES_PENDING_PREFIX=$(SPARES_PENDING_PREFIX)) $(PNR) -exit scripts/check_spares.tcl > $(PNR_DIR)/6_spares.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|  |check_spares)' $(PNR_DIR)/6_spares.log; exit $$status

spares-check-case: $(PNR_DIR)/6_final.odb scripts/check_spares.tcl $(SPARES_CASE)
	@$(PNR_BACK_ENV) $(if $(SPARES_PENDING_PREFIX),SPARES_PENDING_PREFIX=$(SPARES_PENDING_PREFIX)) CHECK_FAULTS=$(SPARES_CASE) $(PNR) -exit scripts/check_spares.tcl > $(PNR_DIR)/6_spares_case.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|  |check_spares|spares fault)' $(PNR_DIR)/6_spares_case.log; \
	  test $$status -ne 0 || { echo "spares-check-case: the check passed a layout with planted faults" >&2; exit 1; }; \
	  for item in gate_cover tie_inputs dont_touch register_loads; do \
	    grep -q "^FAIL $$item:" $(PNR_DIR)/6_spares_case.log || { echo "spares-check-case: the check missed the $$item fault" >&2; exit 1; }; \
	  done; \
	  test $$(grep -c '^FAIL' $(PNR_DIR)/6_spares_case.log) -eq 4 || { echo "spares-check-case: an item failed that no fault was planted for" >&2; exit 1; }; \
	  echo "spares-check-case: the check failed the deleted cluster, the open input, the cleared dont_touch and the loaded register, as it should"

# Shift random bits through every scan chain of the final netlist in the simulator
# The kit models only its RVT cells, so the other flavours are copies under
# their own names. Scan flops come from the bench writer, clock gates and
# SRAMs from the project's own models.
SCAN_DIR := $(PNR_DIR)/scan_shift
SCAN_CASE := tests/cases/scan_shift_break.tcl
SCAN_MODELS = $(abspath $(wildcard model/sram/*.v model/cells/*.v))
SCAN_SIM = $(SIM) sim --threads 4 --top scan_shift_tb --seed 1 scan_shift_tb.sv scan_cells.v kit_cells.v $(SCAN_MODELS)

$(SCAN_DIR)/kit_cells.v: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
	@mkdir -p $(@D)
	@for flavour in R L SL; do \
	  for group in AO INVBUF OA SIMPLE; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_TT_*.v; \
	  done; \
	done > $@

$(SCAN_DIR)/scan_shift_tb.sv: $(PNR_DIR)/6_final.v $(PNR_DIR)/scan_chains.txt scripts/scan_shift_bench.tcl
	@mkdir -p $(@D)
	@tclsh scripts/scan_shift_bench.tcl $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/6_final.v $(TOP) $(@D)

scan-check: $(SCAN_DIR)/scan_shift_tb.sv $(SCAN_DIR)/kit_cells.v
	@echo "scan-check: shifting through every chain of $(PNR_DIR)/6_final.v"
	@cd $(SCAN_DIR) && $(SCAN_SIM) $(abspath $(PNR_DIR)/6_final.v) > scan_shift.log 2>&1; status=$$?; \
	  grep -E '(PASS|FAIL|scan_shift)' scan_shift.log; exit $$status

scan-check-case: $(SCAN_DIR)/scan_shift_tb.sv $(SCAN_DIR)/kit_cells.v $(SCAN_CASE)
	@tclsh $(SCAN_CASE) $(PNR_DIR)/6_final.v $(PNR_DIR)/scan_chains.txt $(SCAN_DIR)/broken.v
	@cd $(SCAN_DIR) && $(SCAN_SIM) broken.v > scan_shift_case.log 2>&1; \
	  grep -E 'FAIL' scan_shift_case.log; \
	  grep -q 'FAIL chain 5 ' scan_shift_case.log || { echo "scan-check-case: the simulation passed a broken chain" >&2; exit 1; }; \
	  echo "scan-check-case: the simulation failed the broken chain, as it should"

# Stage targets
# The placement's make include names some of these as stand-ins, so each one
# here has a recipe of its own to take their place.
cts: $(PNR_DIR)/4_cts.odb
	@echo "layout: $@ is built"
route: $(PNR_DIR)/5_2_route.odb
	@echo "layout: $@ is built"
eco: $(PNR_DIR)/5_3_eco.odb
	@echo "layout: $@ is built"
finish: $(PNR_DIR)/6_final.odb $(FINAL_DIR)/$(TOP).def
	@echo "layout: $@ is built"
gds: $(FINAL_DIR)/$(TOP).gds
	@echo "layout: $@ is built"
final: finish gds
	@echo "layout: $@ is built"
handoff: $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_DIR)/$(TOP).gds
	@echo "layout: $@ views are in $(HANDOFF_DIR)"
layout-checks: clock-check slvt-check scan-check handoff-check
layout-cases: clock-check-case slvt-check-case scan-check-case handoff-check-case

.PHONY: cts route eco finish gds final handoff layout-checks layout-cases
.PHONY: spares-check spares-check-case handoff-check handoff-check-case clock-check clock-check-case slvt-check slvt-check-case scan-check scan-check-case
