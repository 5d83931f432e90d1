# Spare cells with laypnr, on the routed ECO 1 layout

SPARES_PNR := $(SPARES)/pnr
SPARES_PNR_ENV = LAYOUT_SDC=$(PNR_SDC) LAYOUT_DIR=$(SPARES_PNR) LAYOUT_HOOKS=tools/pnr_hooks.tcl ECO_START_DIR=$(ECO1_PNR)

# Start from the routed ECO 1 layout, under a name of the stage's own folder
# The ECO's layout is finished by a make of its own, which runs each time and
# leaves the file's date alone when nothing changed.
$(ECO1_PNR)/6_final.odb: eco1-layout ;

$(SPARES_PNR)/spares_start.odb: $(ECO1_PNR)/6_final.odb
	@mkdir -p $(@D)
	@ln -sfn $$(realpath -m --relative-to=$(SPARES_PNR) $<) $@

$(eval $(call layout_eco_stage,spares,$(SPARES_PNR),$(SPARES_PNR_ENV),spares_1_place,flow/spares_place.tcl,spares_start,$(ECO1_PNR)/scan_chains.txt))
$(eval $(call layout_eco_stage,spares,$(SPARES_PNR),$(SPARES_PNR_ENV),5_3_eco,flow/spares_repair.tcl,spares_1_place,))

# Finish the layout and write its views with the 1.0 steps, in the stage's folder
SPARES_LAYOUT_MAKE = $(SPARES_MAKE) -o $(SPARES_PNR)/5_3_eco.odb

spares-layout: $(SPARES_PNR)/5_3_eco.odb eco1-synth
	@$(SPARES_LAYOUT_MAKE) final handoff

spares-checks: spares-layout
	@$(SPARES_LAYOUT_MAKE) layout-checks spares-check feeds-check xcheck

spares-cases: spares-layout
	@$(SPARES_LAYOUT_MAKE) layout-cases spares-check-case xcheck-case reopen-case staging-hold-case

spares-equivalence: spares-layout
	@$(SPARES_LAYOUT_MAKE) equivalence EQ_NETLIST=$(SPARES_PNR)/6_final.v

# Draw the layout with the spares marked, with the open tool
spares-picture: spares-layout flow/eco1_picture.tcl
	@echo "spares: picture, log in $(SPARES_PNR)/spares_picture.log"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(SPARES_PNR) LAYOUT_PICTURE_HEIGHT=500 LAYOUT_PICTURE_NAME=spares \
	  $(PNR_OPENROAD) -threads 8 -gui -exit flow/eco1_picture.tcl > $(SPARES_PNR)/spares_picture.log 2>&1 || { tail -30 $(SPARES_PNR)/spares_picture.log; exit 1; }
	@grep "Marked" $(SPARES_PNR)/spares_picture.log

.PHONY: spares-layout spares-checks spares-cases spares-equivalence spares-picture
