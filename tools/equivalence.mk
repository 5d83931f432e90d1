# Equivalence with eqcheck

# The layout's make include sets EQ_NETLIST to the last netlist of its flow,
# and an ECO made with spare registers names their RTL registers in EQ_REGISTER_MAP
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_REGISTER_MAP ?=
EQ_DIR := $(BUILD)/eqcheck

# Layout repair also places RVT cells, so the proof reads every flavour
EQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
             $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
           $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder behind build/ with every input copied one level down.
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in/lib
	@echo "eqcheck: writing the reference from $(words $(RTL_FILES)) RTL files"
	gatesyn ref --top $(TOP) $(addprefix -I ,$(RTL_INCLUDE)) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v \
	  --threads 4 $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@echo "eqcheck: reference findings that the proof must allow for:"
	@grep -E "^(x|z|undriven|latch|full_case|parallel_case) " $(EQ_DIR)/in/ref.findings || true
	@echo "eqcheck: taking scan_out off $(EQ_NETLIST)"
	tclsh tools/remove_port.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	$(if $(EQ_REGISTER_MAP),tclsh tools/rename_registers.tcl $(EQ_DIR)/in/net.v $(SYNTH_NETLIST) $(EQ_REGISTER_MAP))
	cp $(EQ_LIBS) $(EQ_DIR)/in/lib/
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ cat tools/eqcheck.yaml; \
	  printf "liberty_files: ["; \
	  ls $(EQ_DIR)/in/lib | sed "s|.*|'in/lib/&'|" | paste -sd, | sed 's/,/, /g; s/$$/]/'; \
	} > $(EQ_DIR)/job.yaml
	@echo "eqcheck: proving $(EQ_NETLIST) against the RTL"
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved" >&2; exit 1; fi
