# Synthesis with gatesyn

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
              $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SYNTH_INPUTS := $(DESIGN) $(RTL_FILES) $(wildcard $(addsuffix /*.vh,$(RTL_INCLUDE))) \
                tools/synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl $(SYNTH_LIBS)

# Stamp the content of every input and the grade's period, and touch the
# stamp only when it changes, so that a checkout or a copy with new dates does
# not synthesize again.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "core period: $(CORE_PERIOD_PS)"; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: gatesyn on $(words $(RTL_FILES)) files, log in $(SYNTH_DIR)/synth.log"
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(TOP) $(RTL_INCLUDE) "$(MACROS)" $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

synth: grade-check $(SYNTH_NETLIST)
