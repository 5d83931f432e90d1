# ECO 2 with laypnr, on the routed 1.2 layout

ECO2_PNR := $(ECO2)/pnr
ECO2_PNR_ENV = LAYOUT_SDC=$(PNR_SDC) LAYOUT_DIR=$(ECO2_PNR) LAYOUT_HOOKS=tools/pnr_hooks.tcl ECO_START_DIR=$(SPARES_PNR)

# Start from the routed 1.2 layout, under a name of the stage's own folder
$(SPARES_PNR)/6_final.odb: spares-layout ;

$(ECO2_PNR)/eco2_start.odb: $(SPARES_PNR)/6_final.odb
	@mkdir -p $(@D)
	@ln -sfn $$(realpath -m --relative-to=$(ECO2_PNR) $<) $@

$(eval $(call layout_eco_stage,eco2,$(ECO2_PNR),$(ECO2_PNR_ENV),eco2_1_edit,flow/eco2_edit.tcl,eco2_start,scripts/spare_cover.tcl $(SPARES_PNR)/scan_chains.txt))
$(eval $(call layout_eco_stage,eco2,$(ECO2_PNR),$(ECO2_PNR_ENV),5_3_eco,flow/eco2_repair.tcl,eco2_1_edit,))

# Finish the layout and write its views with the 1.0 steps, in the stage's folder
ECO2_LAYOUT_MAKE = $(ECO2_MAKE) -o $(ECO2_PNR)/5_3_eco.odb

eco2-layout: $(ECO2_PNR)/5_3_eco.odb eco2-synth
	@$(ECO2_LAYOUT_MAKE) final handoff

eco2-checks: eco2-layout
	@$(ECO2_LAYOUT_MAKE) layout-checks spares-check feeds-check xcheck SPARES_PENDING_PREFIX=eco2

eco2-cases: eco2-layout eco2-pending-case
	@$(ECO2_LAYOUT_MAKE) layout-cases spares-check-case xcheck-case reopen-case staging-hold-case SPARES_PENDING_PREFIX=eco2

# The spare check fails each listed row of release 1.3 on the 1.2 layout, which misses none of them
eco2-pending-case: spares-layout
	@mkdir -p $(ECO2)
	@$(SPARES_LAYOUT_MAKE) spares-check SPARES_PENDING_PREFIX=eco2 > $(ECO2)/pending_case.log 2>&1; status=$$?; \
	  grep "^FAIL" $(ECO2)/pending_case.log; \
	  test $$status -ne 0 || { echo "eco2-pending-case: the check passed rows that nothing fails" >&2; exit 1; }; \
	  rows=$$(grep -c '^eco2_' signoff/pending); failed=$$(grep -c '^FAIL pending: ' $(ECO2)/pending_case.log); \
	  test $$rows -gt 0 && test $$failed -eq $$rows && test $$(grep -c '^FAIL' $(ECO2)/pending_case.log) -eq $$rows || \
	    { echo "eco2-pending-case: $$failed of $$rows listed rows failed" >&2; exit 1; }; \
	  echo "eco2-pending-case: the check failed the $$rows listed rows on the 1.2 layout, as it should"

eco2-equivalence: eco2-layout
	@$(ECO2_LAYOUT_MAKE) equivalence EQ_NETLIST=$(ECO2_PNR)/6_final.v EQ_REGISTER_MAP=$(ECO2_PNR)/eco2_registers.txt

# Prove the edited netlist before routing, while the stage is worked on
eco2-edit-equivalence: $(ECO2_PNR)/eco2_1_edit.odb eco2-synth
	@$(ECO2_MAKE) equivalence EQ_NETLIST=$(ECO2_PNR)/eco2_1_edit.v EQ_REGISTER_MAP=$(ECO2_PNR)/eco2_registers.txt

# Draw the layout with the used spares marked, with the open tool
eco2-picture: eco2-layout flow/eco1_picture.tcl
	@echo "eco2: picture, log in $(ECO2_PNR)/eco2_picture.log"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(ECO2_PNR) LAYOUT_PICTURE_HEIGHT=500 LAYOUT_PICTURE_NAME=eco2 LAYOUT_PICTURE_NETS='eco2_*' \
	  $(PNR_OPENROAD) -threads 8 -gui -exit flow/eco1_picture.tcl > $(ECO2_PNR)/eco2_picture.log 2>&1 || { tail -30 $(ECO2_PNR)/eco2_picture.log; exit 1; }
	@grep "Marked\|Highlighted" $(ECO2_PNR)/eco2_picture.log

.PHONY: eco2-pending-case eco2-layout eco2-checks eco2-cases eco2-equivalence eco2-edit-equivalence eco2-picture
