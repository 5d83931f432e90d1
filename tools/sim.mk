# Simulation with Poppy, and with Verilator as the sign-off command builds the bench

# SIM_ROOT names a patched copy of the sources, with a slash at its end
SIM_ROOT ?=
SIM_DIR := $(BUILD)/sim
SIM_SOURCES := $(wildcard $(SIM_ROOT)rtl/*.v) $(wildcard $(SIM_ROOT)model/sram/*.v) $(wildcard $(SIM_ROOT)model/cells/*.v) $(SIM_ROOT)model/rtx_model.sv
SIM_HEADERS := $(wildcard $(SIM_ROOT)rtl/*.vh) $(wildcard $(SIM_ROOT)tb/*.svh)
SIM_BENCH := $(filter-out $(SIM_ROOT)tb/rtx_xcheck_tb.sv,$(wildcard $(SIM_ROOT)tb/*.sv))
SIM_PERIOD := $(shell jq -r '.clocks[0].period_ns' $(DESIGN))
SIM_THREADS := 4

.PHONY: sim sim-verilator xcheck xcheck-case reopen-case staging-hold-case overrun-set-case overrun-reset-case

# Each run is named as the sign-off command names it, from the bench's plusargs
# in design.json, and passes when the last line it prints is BENCH PASS.
define sim_check_runs
status=0; \
jq -r '.bench.plusargs[]' $(DESIGN) > $(SIM_DIR)/$(1)_runs.txt; \
while read -r args; do \
  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
  log=$(SIM_DIR)/$(1)_$$name.log; \
  start=$$(date +%s%N); \
  $(2) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
  seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.2f", ns / 1e9 }'); \
  last=$$(grep -v '^poppy: ' $$log | grep -v '^- ' | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
    printf '%s: %-24s pass  %6s s  %s\n' $(1) "$$name" $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
  else \
    printf '%s: %-24s FAIL  %6s s  see %s\n' $(1) "$$name" $$seconds $$log; \
    grep -m 3 "BENCH FAIL" $$log; \
    status=1; \
  fi; \
done < $(SIM_DIR)/$(1)_runs.txt; \
exit $$status
endef

$(SIM_DIR)/rtx_tb.f: $(SIM_SOURCES) $(SIM_BENCH) $(SIM_HEADERS) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+$(SIM_ROOT)rtl +incdir+$(SIM_ROOT)tb +incdir+$(SIM_ROOT)model $(SIM_SOURCES) $(SIM_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIM_DIR)/rtx_xcheck_tb.f: $(SIM_SOURCES) $(SIM_ROOT)tb/rtx_xcheck_tb.sv FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+$(SIM_ROOT)rtl $(filter-out $(SIM_ROOT)model/rtx_model.sv,$(SIM_SOURCES)) $(SIM_ROOT)tb/rtx_xcheck_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# All runs in the simulator, four-state
sim: $(SIM_DIR)/rtx_tb.f
	@echo "sim: bench runs in Poppy, logs in $(SIM_DIR)"
	@$(call sim_check_runs,poppy,poppy sim -f $(SIM_DIR)/rtx_tb.f --top rtx_tb --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS))

# All runs in Verilator, built as the sign-off command builds the bench
$(SIM_DIR)/verilator/rtx_tb: $(SIM_DIR)/rtx_tb.f $(SIM_SOURCES) $(SIM_BENCH) $(SIM_HEADERS)
	@echo "sim: building the bench with Verilator, log in $(SIM_DIR)/verilator_build.log"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -j $(SIM_THREADS) --top-module rtx_tb -Mdir $(SIM_DIR)/verilator -o rtx_tb -f $< \
	  > $(SIM_DIR)/verilator_build.log 2>&1 || { grep -A3 '%Error' $(SIM_DIR)/verilator_build.log | head -40; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/rtx_tb
	@echo "sim: bench runs in Verilator, logs in $(SIM_DIR)"
	@$(call sim_check_runs,verilator,$(SIM_DIR)/verilator/rtx_tb)

# Short four-state run: no control output is unknown once reset has acted
xcheck: $(SIM_DIR)/rtx_xcheck_tb.f
	@echo "xcheck: four-state reset check in Poppy, log in $(SIM_DIR)/xcheck.log"
	@poppy sim -f $(SIM_DIR)/rtx_xcheck_tb.f --top rtx_xcheck_tb --timescale 1ns/1ps --threads 1 \
	  +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/xcheck.log 2>&1 < /dev/null; \
	last=$$(grep -v '^poppy: ' $(SIM_DIR)/xcheck.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "xcheck: pass"; \
	else grep -m 5 "BENCH FAIL\|error" $(SIM_DIR)/xcheck.log; echo "xcheck: FAIL"; exit 1; fi

# See the four-state check fail on a copy whose fch_valid register has no reset
XCHECK_CASE_DIR := $(SIM_DIR)/xcheck_case

xcheck-case: $(SIM_DIR)/rtx_xcheck_tb.f
	@rm -rf $(XCHECK_CASE_DIR) && mkdir -p $(XCHECK_CASE_DIR)
	@sed "s/fch_valid <= 1'b0;/fch_valid <= fch_valid;/" $(SIM_ROOT)rtl/rtx_fetch_queue.v > $(XCHECK_CASE_DIR)/rtx_fetch_queue.v
	@grep -q 'fch_valid <= fch_valid;' $(XCHECK_CASE_DIR)/rtx_fetch_queue.v || { echo "xcheck-case: the fault was not planted" >&2; exit 1; }
	@sed 's|^$(SIM_ROOT)rtl/rtx_fetch_queue.v$$|$(XCHECK_CASE_DIR)/rtx_fetch_queue.v|' $< > $(XCHECK_CASE_DIR)/rtx_xcheck_tb.f
	@grep -q '^$(XCHECK_CASE_DIR)/rtx_fetch_queue.v$$' $(XCHECK_CASE_DIR)/rtx_xcheck_tb.f || { echo "xcheck-case: the copy is not in the file list" >&2; exit 1; }
	@poppy sim -f $(XCHECK_CASE_DIR)/rtx_xcheck_tb.f --top rtx_xcheck_tb --timescale 1ns/1ps --threads 1 \
	  +period_ns=$(SIM_PERIOD) > $(XCHECK_CASE_DIR)/xcheck.log 2>&1 < /dev/null; \
	last=$$(grep -v '^poppy: ' $(XCHECK_CASE_DIR)/xcheck.log | tail -n 1); \
	grep -m 3 "BENCH FAIL\|error" $(XCHECK_CASE_DIR)/xcheck.log; \
	if [ "$$last" = "BENCH PASS" ]; then echo "xcheck-case: the check passed a register without reset" >&2; exit 1; fi; \
	echo "xcheck-case: the check failed the register without reset, as it should"

# Run a planted bench case in Poppy and expect the bench to fail with a given message
# $(1) target, $(2) case folder, $(3) file list, $(4) plusargs, $(5) expected failure, $(6) what was planted
define bench_case
@echo "$(1): $(4) with $(6) in Poppy, log in $(2)"
@poppy sim -f $(3) --top rtx_tb --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) \
  $(4) +period_ns=$(SIM_PERIOD) > $(2)/bench.log 2>&1 < /dev/null; \
log=$(2)/bench.log; \
grep -m 3 "BENCH FAIL\|first differing byte" $$log; \
if grep -q "^BENCH FAIL: cycle [0-9]*: $(5)" $$log; then \
  echo "$(1): the bench failed $(6), as it should"; \
elif grep -q "^BENCH PASS" $$log; then echo "$(1): the bench passed $(6)" >&2; exit 1; \
else echo "$(1): the run ended without the expected failure, see $$log" >&2; exit 1; fi
endef

# See the reopen check fail when an ACK of the earlier Open releases the new Open's first completion
REOPEN_CASE_DIR := $(SIM_DIR)/reopen_case

reopen-case: $(SIM_DIR)/rtx_tb.f
	@rm -rf $(REOPEN_CASE_DIR) && mkdir -p $(REOPEN_CASE_DIR)
	$(call bench_case,reopen-case,$(REOPEN_CASE_DIR),$<,+test=review +plant=stale_release,completion conn [0-9]* cookie [0-9a-f]* of Open [0-9]* released by a request of Open,the planted stale release)

# See a payload run fail when the staging SRAM loses its read data while idle
STAGING_CASE_DIR := $(SIM_DIR)/staging_case
STAGING_CASE_MODEL := tests/cases/sram_64x256_unheld.v

staging-hold-case: $(SIM_DIR)/rtx_tb.f
	@rm -rf $(STAGING_CASE_DIR) && mkdir -p $(STAGING_CASE_DIR)
	@sed 's|^$(SIM_ROOT)rtl/rtx_sram_64x256.v$$|$(STAGING_CASE_MODEL)|' $< > $(STAGING_CASE_DIR)/rtx_tb.f
	@grep -q '^$(STAGING_CASE_MODEL)$$' $(STAGING_CASE_DIR)/rtx_tb.f || { echo "staging-hold-case: the planted model is not in the file list" >&2; exit 1; }
	$(call bench_case,staging-hold-case,$(STAGING_CASE_DIR),$(STAGING_CASE_DIR)/rtx_tb.f,+test=framer,framed beat differs from the model,the staging SRAM that loses its read data)

# See the overrun checks fail on a flag set by the full ring alone, and on a
# flag that an APB reset clears; both only on a patched copy that has the flag
OVERRUN_SET_CASE_DIR := $(SIM_DIR)/overrun_set_case
OVERRUN_RESET_CASE_DIR := $(SIM_DIR)/overrun_reset_case

overrun-set-case: $(SIM_DIR)/rtx_tb.f
	@rm -rf $(OVERRUN_SET_CASE_DIR) && mkdir -p $(OVERRUN_SET_CASE_DIR)
	@sed 's/else if (cpl_app_valid && append_full)$$/else if (append_full)/' $(SIM_ROOT)rtl/rtx_holdback.v > $(OVERRUN_SET_CASE_DIR)/rtx_holdback.v
	@! cmp -s $(SIM_ROOT)rtl/rtx_holdback.v $(OVERRUN_SET_CASE_DIR)/rtx_holdback.v || { echo "overrun-set-case: no set term to plant the fault in" >&2; exit 1; }
	@sed 's|^$(SIM_ROOT)rtl/rtx_holdback.v$$|$(OVERRUN_SET_CASE_DIR)/rtx_holdback.v|' $< > $(OVERRUN_SET_CASE_DIR)/rtx_tb.f
	$(call bench_case,overrun-set-case,$(OVERRUN_SET_CASE_DIR),$(OVERRUN_SET_CASE_DIR)/rtx_tb.f,+test=directed +case=legal_eight,conn [0-9]* with eight completions: CMD reads overrun 1,the flag set by a full ring with no completion offered)

overrun-reset-case: $(SIM_DIR)/rtx_tb.f
	@rm -rf $(OVERRUN_RESET_CASE_DIR) && mkdir -p $(OVERRUN_RESET_CASE_DIR)
	@sed -e '/^  assign busy = cmd_req || ack_seen;$$/a\
  reg overrun_cleared;\
  always @(posedge pclk) if (prst) overrun_cleared <= overrun_seen; else if (core_in_reset) overrun_cleared <= 1'"'"'b0;' \
	  -e 's/{29.d0, overrun_seen, aborted, busy}/{29'"'"'d0, overrun_seen \&\& !overrun_cleared, aborted, busy}/' \
	  $(SIM_ROOT)rtl/rtx_apb_regs.v > $(OVERRUN_RESET_CASE_DIR)/rtx_apb_regs.v
	@grep -q 'overrun_seen && !overrun_cleared' $(OVERRUN_RESET_CASE_DIR)/rtx_apb_regs.v || { echo "overrun-reset-case: no overrun bit to plant the fault in" >&2; exit 1; }
	@sed 's|^$(SIM_ROOT)rtl/rtx_apb_regs.v$$|$(OVERRUN_RESET_CASE_DIR)/rtx_apb_regs.v|' $< > $(OVERRUN_RESET_CASE_DIR)/rtx_tb.f
	$(call bench_case,overrun-reset-case,$(OVERRUN_RESET_CASE_DIR),$(OVERRUN_RESET_CASE_DIR)/rtx_tb.f,+test=apb_reset +case=overrun_flag,after an APB reset: CMD reads overrun 0,the overrun bit cleared by an APB reset)

# See the CRC and APB reset checks fail on each of the repair's mends taken out again
# Each case applies one of the sign-off command's planted faults from
# tests/faults to a copy of the file that it names, in the repair's copy.
# $(1) target, $(2) fault, $(3) file, $(4) plusargs, $(5) expected failure, $(6) what was planted
define repair_case
$(1): $(SIM_DIR)/rtx_tb.f tests/faults/$(2).patch
	@rm -rf $(SIM_DIR)/$(2)_case && mkdir -p $(SIM_DIR)/$(2)_case/rtl
	@cp $(SIM_ROOT)rtl/$(3) $(SIM_DIR)/$(2)_case/rtl/
	@patch -s -p3 -d $(SIM_DIR)/$(2)_case < tests/faults/$(2).patch
	@! cmp -s $(SIM_ROOT)rtl/$(3) $(SIM_DIR)/$(2)_case/rtl/$(3) || { echo "$(1): the fault was not planted" >&2; exit 1; }
	@sed 's|^$(SIM_ROOT)rtl/$(3)$$$$|$(SIM_DIR)/$(2)_case/rtl/$(3)|' $$< > $(SIM_DIR)/$(2)_case/rtx_tb.f
	@grep -q '^$(SIM_DIR)/$(2)_case/rtl/$(3)$$$$' $(SIM_DIR)/$(2)_case/rtx_tb.f || { echo "$(1): the copy is not in the file list" >&2; exit 1; }
	$$(call bench_case,$(1),$(SIM_DIR)/$(2)_case,$(SIM_DIR)/$(2)_case/rtx_tb.f,$(4),$(5),$(6))
endef

$(eval $(call repair_case,crc-order-case,crc_byte_order,rtx_framer_output.v,+test=directed,worked FPDU A: framed bytes,the CRC field sent most significant byte first))
$(eval $(call repair_case,crc-marker-case,crc_markers,rtx_framer_output.v,+test=directed,worked FPDU B: framed bytes,the CRC that leaves out the markers))
$(eval $(call repair_case,apb-clear-case,apb_reset_clear,rtx_apb_regs.v,+test=apb_reset +case=double_reset,double APB reset.* expected the new word,the command data cleared on the edge that drops the request))

.PHONY: crc-order-case crc-marker-case apb-clear-case
