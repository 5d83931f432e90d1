# ECO 1 with laypnr, on the routed 1.0 layout

ECO1_PNR := $(ECO1)/pnr
ECO1_PNR_ENV = LAYOUT_SDC=$(PNR_SDC) LAYOUT_DIR=$(ECO1_PNR) LAYOUT_HOOKS=tools/pnr_hooks.tcl ECO_START_DIR=$(PNR_DIR)

# Start from the routed 1.0 layout, under a name of the ECO's own folder
$(ECO1_PNR)/eco1_start.odb: $(PNR_DIR)/6_final.odb
	@mkdir -p $(@D)
	@ln -sfn $$(realpath -m --relative-to=$(ECO1_PNR) $<) $@

# Run one ECO stage script on the checkpoint before it
# The finished layout is removed, since the second make below is told that
# the routed ECO is up to date and would not finish it again otherwise.
# $(1) label, $(2) folder, $(3) environment, $(4) checkpoint, $(5) script,
# $(6) checkpoint before, $(7) other inputs
define layout_eco_stage
$(2)/$(4).odb: $(5) flow/eco1_steps.tcl $(2)/$(6).odb $(7) $(PNR_BACK_COMMON)
	@echo "$(1): $(4) from $(5), log in $(2)/$(4).log"
	@rm -f $(2)/6_final.odb
	@start=$$$$(date +%s); \
	  $(3) $(PNR) -exit $(5) > $(2)/$(4).log 2>&1 || { tail -30 $(2)/$(4).log; exit 1; }; \
	  echo "$(1): $(4) took $$$$(( $$$$(date +%s) - start )) s" | tee $(2)/$(4).time
endef

$(eval $(call layout_eco_stage,eco1,$(ECO1_PNR),$(ECO1_PNR_ENV),eco1_1_edit,flow/eco1_edit.tcl,eco1_start,$(PNR_DIR)/scan_chains.txt))
$(eval $(call layout_eco_stage,eco1,$(ECO1_PNR),$(ECO1_PNR_ENV),5_3_eco,flow/eco1_repair.tcl,eco1_1_edit,))

# Finish the ECO's layout and write its views with the 1.0 steps, in the ECO's folder
# The routed ECO takes the place of 1.0's timing ECO there, so make is told
# not to rebuild it from stages that the ECO's folder does not hold.
ECO1_LAYOUT_MAKE = $(ECO1_MAKE) -o $(ECO1_PNR)/5_3_eco.odb

eco1-layout: $(ECO1_PNR)/5_3_eco.odb eco1-synth
	@$(ECO1_LAYOUT_MAKE) final handoff

eco1-checks: eco1-layout
	@$(ECO1_LAYOUT_MAKE) layout-checks feeds-check xcheck

eco1-cases: eco1-layout
	@$(ECO1_LAYOUT_MAKE) layout-cases xcheck-case reopen-case staging-hold-case

eco1-equivalence: eco1-layout
	@$(ECO1_LAYOUT_MAKE) equivalence EQ_NETLIST=$(ECO1_PNR)/6_final.v

# Draw the ECO's layout with the added cells marked, with the open tool
eco1-picture: eco1-layout flow/eco1_picture.tcl
	@echo "eco1: picture, log in $(ECO1_PNR)/eco1_picture.log"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(ECO1_PNR) LAYOUT_PICTURE_HEIGHT=500 \
	  $(PNR_OPENROAD) -threads 8 -gui -exit flow/eco1_picture.tcl > $(ECO1_PNR)/eco1_picture.log 2>&1 || { tail -30 $(ECO1_PNR)/eco1_picture.log; exit 1; }
	@grep "Marked" $(ECO1_PNR)/eco1_picture.log

.PHONY: eco1-layout eco1-checks eco1-cases eco1-equivalence eco1-picture
