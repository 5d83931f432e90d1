# Rangiora-RTX build

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# A Python with the klayout module, for the GDS merge and the view check
PYTHON_EXE ?= python3

# Design files from design.json, or from a patched copy's
DESIGN ?= design.json
TOP := $(shell jq -r '.top' $(DESIGN))
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN))
RTL_INCLUDE := $(shell jq -r '.inc[]' $(DESIGN))
MACROS := $(shell jq -r '.macros[]' $(DESIGN))
SDC_FILES := $(wildcard constraints/*.sdc)

# Layout stages, filled in by the layout's make include
LAYOUT_STAGES := floorplan place cts route final handoff

.PHONY: eco3-sources eco3-synth signoff-3.0 signoff-eco3-lock eco3-bench-cases fast-sources signoff-1.3 signoff-2.0 signoff-compact-lock signoff-compact-early signoff-fast-lock eco2-bench-cases eco2-sources eco2-synth eco2-lef-compare eco2-masks eco2-masks-case signoff-1.2 signoff-eco2-lock eco1-sources eco1-synth eco1-lef-compare spares-lef-compare spares-table spares-table-check spares-decap spares-routing signoff-1.0 signoff-1.1 signoff-eco1-lock signoff-spares-lock
.PHONY: all ci feeds feeds-check grade grade-check synth equivalence sim signoff signoff-early signoff-lock $(LAYOUT_STAGES) FORCE
.DELETE_ON_ERROR:

all: synth

# Timing grade
# The grade is committed as constraints/grade.sdc beside its writer, so that
# synthesis, layout and sign-off all read the same text from a clean checkout,
# with no build step before the constraints can be read. Every build writes it
# again from the installed kit and stops if the committed copy differs.
$(BUILD)/grade/grade.sdc: flow/grade.tcl design.json FORCE
	tclsh flow/grade.tcl $@ $(MACROS)

grade-check: $(BUILD)/grade/grade.sdc
	@if cmp -s $< constraints/grade.sdc; then \
	  echo "grade: constraints/grade.sdc matches the installed kit"; \
	else \
	  diff $< constraints/grade.sdc; \
	  echo "grade: constraints/grade.sdc is out of date, run make grade" >&2; \
	  exit 1; \
	fi

grade: $(BUILD)/grade/grade.sdc
	cp $< constraints/grade.sdc

# ECO 1: ACK events carry the connection's generation
# The 1.0 sources stay as they are, so that make still builds the 1.0 layout.
# The ECO's RTL, model and testbench are a copy of them with eco/eco1.patch
# applied, and design.json's copy names the patched files.
ECO1 := $(BUILD)/eco1
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_INPUTS := design.json eco/eco1.patch $(sort $(wildcard rtl/* model/*.sv model/*/*.v tb/*))
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) SIM_ROOT=$(ECO1)/ RTL_INCLUDE=$(ECO1)/rtl \
  RTL_FILES="$(addprefix $(ECO1)/,$(RTL_FILES))"

# Release 1.2: spare cells on the routed ECO 1 layout
# The spares change no RTL, so the stage's sub-make reads ECO 1's patched
# sources and synthesized netlist, and keeps its own layout and views.
SPARES := $(BUILD)/spares
SPARES_CONFIG := signoff/$(TOP)_spares.toml
SPARES_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARES) SIM_ROOT=$(ECO1)/ RTL_INCLUDE=$(ECO1)/rtl \
  RTL_FILES="$(addprefix $(ECO1)/,$(RTL_FILES))" SYNTH_DIR=$(ECO1)/synth

# Release 1.3: ECO 2, the completion overrun flag, made with the 1.2 spare cells
# The ECO's sources are ECO 1's copy with eco/eco2.patch applied after it,
# synthesized on their own for the equivalence proofs, and its layout is a
# metal-only stage on the routed 1.2 layout.
ECO2 := $(BUILD)/eco2
ECO2_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_INPUTS := $(ECO1_INPUTS) eco/eco2.patch
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) SIM_ROOT=$(ECO2)/ RTL_INCLUDE=$(ECO2)/rtl \
  RTL_FILES="$(addprefix $(ECO2)/,$(RTL_FILES))"

# Release 2.0: the 1.125 GHz grade
# The grade's sources are ECO 2's copy with grade/fast.patch applied after
# both ECO patches. The patch also gives the copy's design.json the 888 ps
# period, so the copy's bench runs at it. The layout is a new one, built with
# the 1.x stages in 1.3's die and core, with 1.3's pins taken from the 1.0
# floorplan, which every later release kept.
FAST := $(BUILD)/fast
FAST_CONFIG := signoff/$(TOP)_fast.toml
FAST_PERIOD_PS := 888
FAST_INPUTS := $(ECO2_INPUTS) grade/fast.patch
FAST_PINS := $(BUILD)/pnr/2_floorplan.def
FAST_ENV = CORE_PERIOD_PS=$(FAST_PERIOD_PS) LAYOUT_SETTINGS=flow/settings_fast.tcl LAYOUT_PINS_DEF=$(FAST_PINS)
FAST_VARS = DESIGN=$(FAST)/design.json SIM_ROOT=$(FAST)/ LAYOUT_SETTINGS=flow/settings_fast.tcl LAYOUT_PINS_DEF=$(FAST_PINS)
FAST_MAKE = $(FAST_ENV) $(MAKE) --no-print-directory BUILD=$(FAST) $(FAST_VARS)

# The grade's spare cells are placed on its routed layout, as in release 1.2,
# and its finished layout and views are kept under build/fast/spares.
FAST_SPARES := $(FAST)/spares
FAST_SPARES_MAKE = $(FAST_ENV) $(MAKE) --no-print-directory BUILD=$(FAST_SPARES) $(FAST_VARS) SYNTH_DIR=$(FAST)/synth

# Release 3.0: release 1.3's block at 1.0 GHz in the compact outline
# The design is ECO 2's patched copy and its synthesized netlist, as for the
# 1.3 proofs. The layout is a new one, built with the 1.x stages in a core
# sized from 65% utilization, with 1.3's pins written in 1.3's order along
# each edge from 1.3's final DEF, and the spare cells placed on it as in
# release 1.2, with release 2.0's spare settings.
COMPACT ?= $(BUILD)/compact
COMPACT_SOURCE ?= $(ECO2)
COMPACT_SYNTH ?= eco2-synth
COMPACT_SETTINGS ?= flow/settings_compact.tcl
COMPACT_CONFIG := signoff/$(TOP)_compact.toml
COMPACT_PIN_ORDER ?= $(ECO2)/final/$(TOP).def
COMPACT_PINS ?=
COMPACT_ENV = LAYOUT_SETTINGS=$(COMPACT_SETTINGS) LAYOUT_PIN_ORDER_DEF=$(COMPACT_PIN_ORDER) $(if $(COMPACT_PINS),LAYOUT_PINS_DEF=$(COMPACT_PINS))
COMPACT_VARS = SIM_ROOT=$(COMPACT_SOURCE)/ RTL_INCLUDE=$(COMPACT_SOURCE)/rtl RTL_FILES="$(addprefix $(COMPACT_SOURCE)/,$(RTL_FILES))" \
  SYNTH_DIR=$(COMPACT_SOURCE)/synth LAYOUT_SETTINGS=$(COMPACT_SETTINGS) LAYOUT_PIN_ORDER_DEF=$(COMPACT_PIN_ORDER) \
  FEEDS=signoff/$(TOP)_compact.feeds.toml
# A trial may name another folder in COMPACT, which the sub-makes must not take for their own
COMPACT_MAKE = $(COMPACT_ENV) $(MAKE) --no-print-directory BUILD=$(COMPACT) COMPACT=$(COMPACT)/compact $(COMPACT_VARS)
COMPACT_SPARES = $(COMPACT)/spares
COMPACT_SPARES_MAKE = $(COMPACT_ENV) $(MAKE) --no-print-directory BUILD=$(COMPACT_SPARES) COMPACT=$(COMPACT_SPARES)/compact $(COMPACT_VARS)

# Release 3.1: the framer CRC and command register repair in release 3.0's outline
# The repair's sources are ECO 2's copy with eco/eco3.patch applied after
# both ECO patches. Its layout is a new one, built with release 3.0's stages
# and settings from the repair's own netlist, so it takes 3.0's die, core,
# pins and macro places.
ECO3 := $(BUILD)/eco3
ECO3_CONFIG := signoff/$(TOP)_eco3.toml
ECO3_INPUTS := $(ECO2_INPUTS) eco/eco3.patch
ECO3_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3) SIM_ROOT=$(ECO3)/ RTL_INCLUDE=$(ECO3)/rtl \
  RTL_FILES="$(addprefix $(ECO3)/,$(RTL_FILES))"
REPAIR := $(BUILD)/repair
REPAIR_PINS := $(BUILD)/compact/pnr/2_floorplan.def
REPAIR_PNR_CHECKS = $(filter-out utilization,$(PNR_CHECKS)) outline pin_order pin_places
REPAIR_MAKE = $(MAKE) --no-print-directory COMPACT=$(REPAIR) COMPACT_SOURCE=$(ECO3) COMPACT_SYNTH=eco3-synth \
  COMPACT_SETTINGS=flow/settings_repair.tcl COMPACT_PINS=$(REPAIR_PINS) COMPACT_PNR_CHECKS="$(REPAIR_PNR_CHECKS)"

# Tool steps
# The equivalence include comes after the layout's, which may name a later
# netlist for it to prove, and the ECO's include after both, whose stages it
# reads, and the spares' include after the ECO's.
include tools/synth.mk
include $(filter-out tools/synth.mk tools/equivalence.mk tools/eco1.mk tools/spares.mk tools/eco2.mk tools/fast.mk tools/compact.mk,$(wildcard tools/*.mk))
include tools/equivalence.mk
include tools/eco1.mk
include tools/spares.mk
include tools/eco2.mk
include tools/fast.mk
include tools/compact.mk
-include model/protocol/model.mk

# Stand-ins until the simulator's and the layout's make includes exist
ifeq ($(wildcard tools/sim.mk),)
sim:
	@echo "sim: tools/sim.mk is not written yet" >&2
	@exit 1
endif

ifeq ($(wildcard tools/pnr.mk),)
$(LAYOUT_STAGES):
	@echo "$@: tools/pnr.mk is not written yet" >&2
	@exit 1
endif

# Sign-off
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
EARLY_INPUT ?= $(SYNTH_NETLIST)

signoff-lock:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_lock

signoff-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early

# Feed points for static IR drop, on M7 where the top's M8 straps would cross
# Each rail's M8 straps are taken 40 um apart, as the integration notes state.
FEEDS := signoff/$(TOP).feeds.toml
FEED_ARGS := --layer M7 --pitch 40 --first VDD=10 --first VSS=30

$(BUILD)/feeds/$(TOP).feeds.toml: $(BUILD)/final/$(TOP).def scripts/feed_points.py
	@mkdir -p $(@D)
	python3 scripts/feed_points.py --def $< $(FEED_ARGS) --out $@

feeds-check: $(BUILD)/feeds/$(TOP).feeds.toml
	@if cmp -s $< $(FEEDS); then \
	  echo "feeds: $(FEEDS) matches the final layout"; \
	else \
	  diff $< $(FEEDS) | head -20; \
	  echo "feeds: $(FEEDS) is out of date, run make feeds" >&2; \
	  exit 1; \
	fi

feeds: $(BUILD)/feeds/$(TOP).feeds.toml
	cp $< $(FEEDS)

# Copy and patch again only when an input's content changes
$(ECO1)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: inputs changed"; fi

$(ECO1)/design.json: $(ECO1)/inputs.sha256
	@rm -rf $(ECO1)/rtl $(ECO1)/model $(ECO1)/tb
	@cp -r rtl model tb $(ECO1)/
	@patch -s -p1 -d $(ECO1) < eco/eco1.patch
	@jq --arg dir $(ECO1)/ '.files |= map($$dir + .) | .inc |= map($$dir + .) | .model = $$dir + .model | .bench.files |= map($$dir + .) | .bench.inc |= map($$dir + .)' \
	  design.json > $@
	@echo "eco1: patched sources in $(ECO1)"

eco1-sources: $(ECO1)/design.json

$(ECO2)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2: inputs changed"; fi

$(ECO2)/design.json: $(ECO2)/inputs.sha256
	@rm -rf $(ECO2)/rtl $(ECO2)/model $(ECO2)/tb
	@cp -r rtl model tb $(ECO2)/
	@patch -s -p1 -d $(ECO2) < eco/eco1.patch
	@patch -s -p1 -d $(ECO2) < eco/eco2.patch
	@jq --arg dir $(ECO2)/ '.files |= map($$dir + .) | .inc |= map($$dir + .) | .model = $$dir + .model | .bench.files |= map($$dir + .) | .bench.inc |= map($$dir + .)' \
	  design.json > $@
	@echo "eco2: patched sources in $(ECO2)"

eco2-sources: $(ECO2)/design.json

$(ECO3)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO3_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco3: inputs changed"; fi

$(ECO3)/design.json: $(ECO3)/inputs.sha256
	@rm -rf $(ECO3)/rtl $(ECO3)/model $(ECO3)/tb
	@cp -r rtl model tb $(ECO3)/
	@patch -s -p1 -d $(ECO3) < eco/eco1.patch
	@patch -s -p1 -d $(ECO3) < eco/eco2.patch
	@patch -s -p1 -d $(ECO3) < eco/eco3.patch
	@jq --arg dir $(ECO3)/ '.files |= map($$dir + .) | .inc |= map($$dir + .) | .model = $$dir + .model | .bench.files |= map($$dir + .) | .bench.inc |= map($$dir + .)' \
	  design.json > $@
	@echo "eco3: patched sources in $(ECO3)"

eco3-sources: $(ECO3)/design.json

eco3-synth: $(ECO3)/design.json
	@$(ECO3_MAKE) $(ECO3)/synth/$(TOP).v

$(FAST)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FAST_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fast: inputs changed"; fi

$(FAST)/design.json: $(FAST)/inputs.sha256
	@rm -rf $(FAST)/rtl $(FAST)/model $(FAST)/tb
	@cp -r rtl model tb design.json $(FAST)/
	@patch -s -p1 -d $(FAST) < eco/eco1.patch
	@patch -s -p1 -d $(FAST) < eco/eco2.patch
	@patch -s -p1 -d $(FAST) < grade/fast.patch
	@jq --arg dir $(FAST)/ '.files |= map($$dir + .) | .inc |= map($$dir + .) | .model = $$dir + .model | .bench.files |= map($$dir + .) | .bench.inc |= map($$dir + .)' \
	  $@ > $@.new && mv $@.new $@
	@echo "fast: patched sources in $(FAST)"

fast-sources: $(FAST)/design.json

eco2-synth: $(ECO2)/design.json
	@$(ECO2_MAKE) $(ECO2)/synth/$(TOP).v

eco1-synth: $(ECO1)/design.json
	@$(ECO1_MAKE) $(ECO1)/synth/$(TOP).v

# Sign-off of release 1.0 on its own layout, and its own checks
signoff-1.0: final handoff layout-checks layout-cases xcheck xcheck-case reopen-case staging-hold-case feeds-check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_1.0

# Compare the ECO's abstract with the one of release 1.0
# The ECO keeps the outline, pins and supply straps, so the two should be
# equal; a difference is printed for the release record.
eco1-lef-compare: handoff eco1-layout
	@if cmp -s $(BUILD)/handoff/$(TOP).lef $(ECO1)/handoff/$(TOP).lef; then \
	  echo "eco1: the LEF abstract equals the one of release 1.0"; \
	else \
	  diff $(BUILD)/handoff/$(TOP).lef $(ECO1)/handoff/$(TOP).lef | head -20; \
	  echo "eco1: the LEF abstract differs from the one of release 1.0"; \
	fi

# Sign-off of release 1.1, ECO 1 on the 1.0 layout, and the own checks on its layout
# The 1.0 final layout is the frozen check's start.
signoff-1.1: final handoff eco1-layout eco1-checks eco1-cases eco1-equivalence eco1-lef-compare
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_1.1

# Compare the abstract of release 1.2 with the one of release 1.1
spares-lef-compare: eco1-layout spares-layout
	@if cmp -s $(ECO1)/handoff/$(TOP).lef $(SPARES)/handoff/$(TOP).lef; then \
	  echo "spares: the LEF abstract equals the one of release 1.1"; \
	else \
	  diff $(ECO1)/handoff/$(TOP).lef $(SPARES)/handoff/$(TOP).lef | head -20; \
	  echo "spares: the LEF abstract differs from the one of release 1.1"; \
	fi

# Decap taken out for the spares, region by region, against the 1.1 layout
spares-decap: spares-layout scripts/decap_removed.py
	@python3 scripts/decap_removed.py --before $(ECO1)/final/$(TOP).def --after $(SPARES)/final/$(TOP).def \
	  --regions $(SPARES_PNR)/spares_regions.txt --netlists $(PDK_ROOT)/asap7/netlist --libs $(PLATFORM_DIR)/lib/NLDM

# Routed wire against track capacity by region, for the integration notes
spares-routing: spares-layout scripts/routing_use.py
	@python3 scripts/routing_use.py --def $(SPARES)/final/$(TOP).def --tech-lef $(firstword $(KIT_LEFS)) \
	  --regions $(SPARES_PNR)/spares_regions.txt $(foreach macro,$(MACROS),--macro-lef $(PLATFORM_DIR)/lef/$(macro).lef)

# Cluster table of the integration notes, written from the 1.2 layout
SPARES_TABLE := doc/spare_clusters.rst

$(SPARES)/spare_clusters.rst: spares-layout scripts/spares_table.py
	@python3 scripts/spares_table.py --clusters $(SPARES)/pnr/spares_clusters.txt --chains $(SPARES)/pnr/scan_chains.txt \
	  --def $(SPARES)/final/$(TOP).def --out $@

spares-table-check: $(SPARES)/spare_clusters.rst
	@if cmp -s $< $(SPARES_TABLE); then \
	  echo "spares: $(SPARES_TABLE) matches the 1.2 layout"; \
	else \
	  diff $< $(SPARES_TABLE) | head -20; \
	  echo "spares: $(SPARES_TABLE) is out of date, run make spares-table" >&2; \
	  exit 1; \
	fi

spares-table: $(SPARES)/spare_clusters.rst
	cp $< $(SPARES_TABLE)

# Sign-off of release 1.2, the spares on the 1.1 layout, and the own checks on its layout
# The 1.1 final layout is the frozen check's start.
signoff-1.2: final handoff eco1-layout spares-layout spares-checks spares-cases spares-equivalence spares-lef-compare spares-decap spares-routing spares-table-check
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_1.2

# The lock, design and bench checks of ECO 1 and release 1.2, on the patched copy of the sources
signoff-eco1-lock: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_eco1_lock

signoff-spares-lock: eco1-sources
	signoff run $(SPARES_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_spares_lock

# Compare the abstract of release 1.3 with the one of release 1.2
eco2-lef-compare: spares-layout eco2-layout
	@if cmp -s $(SPARES)/handoff/$(TOP).lef $(ECO2)/handoff/$(TOP).lef; then \
	  echo "eco2: the LEF abstract equals the one of release 1.2"; \
	else \
	  diff $(SPARES)/handoff/$(TOP).lef $(ECO2)/handoff/$(TOP).lef | head -20; \
	  echo "eco2: the LEF abstract differs from the one of release 1.2"; \
	fi

# Mask list: the layers that differ between the 1.2 and 1.3 GDS, with their XOR area
# A metal-only change may touch V1 to V6 and M2 to M7; a difference on a
# layer below M2 fails, and so does one on any layer outside that range.
MASK_ARGS = --top $(TOP) --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --threads 4 \
  --allowed V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7 \
  --base well,fin,Gate,Dummy,GCut,Active,Nselect,Pselect,LIG,LISD,V0,M1,SDT,SLVT,LVT,SRAMDRC,SRAMVT,P_SUB

eco2-masks: spares-layout eco2-layout scripts/mask_list.py
	@mkdir -p $(ECO2)/masks
	@$(PYTHON_EXE) scripts/mask_list.py --before $(SPARES)/final/$(TOP).gds --after $(ECO2)/final/$(TOP).gds \
	  $(MASK_ARGS) --out $(ECO2)/masks/mask_list.txt

# The mask list fails a copy of the 1.3 GDS with one cell moved by a site
eco2-masks-case: spares-layout eco2-layout scripts/mask_list.py tests/cases/mask_list_move.py
	@mkdir -p $(ECO2)/masks
	@$(PYTHON_EXE) tests/cases/mask_list_move.py $(ECO2)/final/$(TOP).gds $(TOP) $(ECO2)/masks/moved.gds
	@if $(PYTHON_EXE) scripts/mask_list.py --before $(SPARES)/final/$(TOP).gds --after $(ECO2)/masks/moved.gds \
	    $(MASK_ARGS) --out $(ECO2)/masks/moved_list.txt > $(ECO2)/masks/moved.log 2>&1; then \
	  cat $(ECO2)/masks/moved.log; echo "eco2-masks-case: the mask list passed a moved cell" >&2; exit 1; \
	fi
	@grep "FAIL" $(ECO2)/masks/moved.log | head -5
	@grep -q "a layer below M2" $(ECO2)/masks/moved.log || { echo "eco2-masks-case: the mask list failed, but not on a base layer" >&2; exit 1; }
	@echo "eco2-masks-case: the mask list failed the moved cell on the base layers, as it should"

# Sign-off of release 1.3, ECO 2 on the 1.2 layout, and the own checks on its layout
# The 1.2 final layout is the frozen check's start.
signoff-1.3: final handoff eco1-layout spares-layout eco2-layout eco2-checks eco2-cases eco2-bench-cases eco2-equivalence eco2-lef-compare eco2-masks eco2-masks-case
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_1.3

# Sign-off of release 2.0, the 1.125 GHz grade, and the own checks on its layout
# The grade's frozen check starts from the 1.3 layout, whose ports, pins,
# their order and outline it keeps, so the 1.x releases are built first.
signoff-2.0: releases-md5 fast-layout fast-checks fast-cases fast-equivalence fast-lef-compare fast-lef-compare-case fast-seeds
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_2.0

# Sign-off of release 3.0, the compact outline, and the own checks on its layout
# Its frozen check starts from the 1.3 layout, whose ports and pin order it
# keeps, and the release sums hold the 1.0 to 2.0 layouts, so all of them
# are built first.
signoff-3.0: releases-md5 compact-layout compact-checks compact-cases compact-equivalence compact-lef-compare
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_3.0

# Release 3.1: the repair's layout, its own checks and planted cases
# The layout takes release 3.0's stages with the repair's netlist, its core
# fixed at 3.0's and its pins held to the places of 3.0's floorplan, so 3.0's
# placed layout is built first.
repair-place: compact-place
	@$(REPAIR_MAKE) compact-place

repair-trial: compact-place
	@$(REPAIR_MAKE) compact-trial

repair-congestion: compact-place
	@$(REPAIR_MAKE) compact-congestion

repair-layout: compact-place
	@$(REPAIR_MAKE) compact-layout

repair-classes: repair-layout
	@$(REPAIR_MAKE) compact-classes

repair-picture: repair-layout
	@$(REPAIR_MAKE) compact-picture

repair-checks: repair-layout
	@$(REPAIR_MAKE) compact-checks

repair-cases: repair-layout
	@$(REPAIR_MAKE) compact-cases

# Prove the repair's final netlist equal to its RTL
repair-equivalence: repair-layout
	@$(REPAIR_MAKE) compact-equivalence

# Compare the repair's abstract with release 3.0's: the same pins, in place, and the same outline
repair-lef-compare: compact-layout repair-layout scripts/lef_compare.py
	@python3 scripts/lef_compare.py --before $(COMPACT_SPARES)/handoff/$(TOP).lef --after $(REPAIR)/spares/handoff/$(TOP).lef

.PHONY: repair-place repair-trial repair-congestion repair-layout repair-classes repair-picture repair-checks repair-cases repair-equivalence repair-lef-compare

# Sign-off of release 3.1, the repair, and the own checks on its layout
# Its frozen check starts from release 3.0's layout, whose ports, pins, pin
# order and outline it keeps, and the release sums hold the 1.0 to 3.0
# layouts, so all of them are built first.
signoff: releases-md5 repair-layout repair-checks repair-cases repair-equivalence repair-lef-compare eco3-bench-cases
	signoff run $(ECO3_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff

signoff-eco2-lock: eco2-sources
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_eco2_lock

signoff-eco3-lock: eco3-sources
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_eco3_lock

signoff-fast-lock: fast-sources
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_fast_lock

# Release 3.0's design is ECO 2's copy, whose bench runs in make signoff-eco2-lock
signoff-compact-lock: eco2-sources
	signoff run $(COMPACT_CONFIG) --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_compact_lock

# Release 3.0's constraints and taps on its placed layout
signoff-compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT)/pnr/3_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_compact_early

# The bench's overrun checks fail on planted faults of ECO 2's flag
eco2-bench-cases: eco2-sources
	@$(ECO2_MAKE) overrun-set-case overrun-reset-case

# The bench's CRC and APB reset checks fail on each of the repair's mends taken out again
eco3-bench-cases: eco3-sources
	@$(ECO3_MAKE) crc-order-case crc-marker-case apb-clear-case

# Release 2.0: the grade's bench runs, floorplan checks, abstract and the 1.x layouts

# Run the twelve bench runs and the reset check on the grade's copy
# The copy's design.json gives the 888 ps period, which the sub-make passes
# to every run.
fast-sim: $(FAST)/design.json
	@$(FAST_MAKE) sim

fast-sim-verilator: $(FAST)/design.json
	@$(FAST_MAKE) sim-verilator

fast-xcheck: $(FAST)/design.json
	@$(FAST_MAKE) xcheck

# Seed runs of test=random and test=sameconn in Verilator
FAST_SEEDS ?= 50
FAST_SEED_JOBS := 4
FAST_SEED_LIMIT := 300
FAST_SEED_TESTS := random sameconn
FAST_SEED_BENCH := $(FAST)/sim/verilator/rtx_tb

fast-seeds: $(FAST)/design.json scripts/bench_seeds.sh
	@$(FAST_MAKE) $(FAST_SEED_BENCH)
	@bash scripts/bench_seeds.sh $(FAST_SEED_BENCH) $(FAST)/sim/seeds \
	  "$$(jq -r '.clocks[0].period_ns' $(FAST)/design.json)" $(FAST_SEEDS) $(FAST_SEED_JOBS) $(FAST_SEED_LIMIT) $(FAST_SEED_TESTS)

# See the seed runs fail on a stand-in bench
# Seed 2 prints BENCH FAIL before its BENCH PASS and seed 3 outlasts the
# limit, so exactly two of three runs must fail.
FAST_SEEDS_CASE_DIR := $(FAST)/sim/seeds_case

fast-seeds-case: scripts/bench_seeds.sh
	@rm -rf $(FAST_SEEDS_CASE_DIR) && mkdir -p $(FAST_SEEDS_CASE_DIR)
	@printf '%s\n' '#!/bin/sh' 'case "$$2" in' \
	  '  +seed=2) echo "BENCH FAIL: cycle 10: planted"; echo "BENCH PASS" ;;' \
	  '  +seed=3) sleep 10; echo "BENCH PASS" ;;' \
	  '  *) echo "BENCH PASS" ;;' 'esac' > $(FAST_SEEDS_CASE_DIR)/bench
	@chmod +x $(FAST_SEEDS_CASE_DIR)/bench
	@bash scripts/bench_seeds.sh $(FAST_SEEDS_CASE_DIR)/bench $(FAST_SEEDS_CASE_DIR)/logs 0.888 3 4 2 random \
	  > $(FAST_SEEDS_CASE_DIR)/seeds.log 2>&1; status=$$?; \
	  cat $(FAST_SEEDS_CASE_DIR)/seeds.log; \
	  test $$status -ne 0 || { echo "fast-seeds-case: the seed runs passed a failing bench" >&2; exit 1; }; \
	  test "$$(tail -n 1 $(FAST_SEEDS_CASE_DIR)/seeds.log)" = "1 passed, 2 failed" || \
	    { echo "fast-seeds-case: the seed runs did not fail exactly the two planted seeds" >&2; exit 1; }; \
	  echo "fast-seeds-case: the seed runs failed the two planted seeds, as they should"

.PHONY: fast-sim fast-sim-verilator fast-xcheck fast-seeds fast-seeds-case

# Check items of the grade and its planted faults
# Utilization is only reported on the grade's fixed core, so no fault can fail it.
FAST_PNR_CHECKS = $(filter-out utilization,$(PNR_CHECKS)) outline pin_places
FAST_PNR_FAULTS := tests/cases/check_floorplan_fast_faults.tcl

# Hold the grade's placed layout to its fixed outline and pins
fast-pnr-check: $(FAST)/design.json $(FAST_PINS)
	@$(FAST_MAKE) pnr-check

# See every grade check fail on its planted fault
fast-pnr-check-case: $(FAST)/design.json $(FAST_PINS) $(FAST_PNR_FAULTS)
	@$(FAST_MAKE) pnr-check-case PNR_CHECKS="$(FAST_PNR_CHECKS)" PNR_FAULTS=$(FAST_PNR_FAULTS)

.PHONY: fast-pnr-check fast-pnr-check-case

# Compare the grade's hand-off abstract with release 1.3's
# The obstructions are only listed, because the new layout may change them.
fast-lef-compare: eco2-layout fast-layout scripts/lef_compare.py
	@python3 scripts/lef_compare.py --before $(ECO2)/handoff/$(TOP).lef --after $(FAST_SPARES)/handoff/$(TOP).lef

# See the comparison fail on 1.3's abstract with one pin moved by 0.048 um
FAST_LEF_CASE := $(FAST)/lef_case
FAST_LEF_CASE_PIN := ack_conn[0]

fast-lef-compare-case: eco2-layout scripts/lef_compare.py
	@mkdir -p $(FAST_LEF_CASE)
	@awk -v pin='$(FAST_LEF_CASE_PIN)' '$$1 == "PIN" { name = $$2 } name == pin && $$1 == "RECT" && !moved { $$3 += 0.048; $$5 += 0.048; moved = 1 } { print } END { exit !moved }' \
	  $(ECO2)/handoff/$(TOP).lef > $(FAST_LEF_CASE)/moved.lef || { echo "fast-lef-compare-case: no shape of pin $(FAST_LEF_CASE_PIN) to move" >&2; exit 1; }
	@if python3 scripts/lef_compare.py --before $(ECO2)/handoff/$(TOP).lef --after $(FAST_LEF_CASE)/moved.lef > $(FAST_LEF_CASE)/moved.log 2>&1; then \
	  cat $(FAST_LEF_CASE)/moved.log; echo "fast-lef-compare-case: the comparison passed a moved pin" >&2; exit 1; \
	fi
	@grep -A2 "FAIL pins" $(FAST_LEF_CASE)/moved.log
	@grep -q "FAIL pins" $(FAST_LEF_CASE)/moved.log || { echo "fast-lef-compare-case: the comparison failed, but not on the pins" >&2; exit 1; }
	@echo "fast-lef-compare-case: the comparison failed the moved pin, as it should"

# Hold the final DEFs of releases 1.0 to 3.0 to their released MD5 sums
# The sums and paths stand in one file, read by both targets below. Release
# 3.0 is built with files that so far only 2.0 read (the pins input, the
# spare settings), so 2.0's DEF is held too, and release 3.1 with 3.0's
# stages and settings, so 3.0's is held as well.
RELEASES_MD5 := signoff/releases.md5
RELEASES_MD5_FILES = awk '!/^\#/ { print $$2 }' $(CURDIR)/$(RELEASES_MD5)
RELEASES_MD5_CHECK = cd $(1) && files=$$($(RELEASES_MD5_FILES)) && test -n "$$files" && \
  md5sum $$files && md5sum --strict -c $(CURDIR)/$(RELEASES_MD5)

releases-md5: final eco1-layout spares-layout eco2-layout fast-layout compact-layout $(RELEASES_MD5)
	@$(call RELEASES_MD5_CHECK,$(BUILD)) || { echo "releases-md5: FAIL, a released final DEF is missing or changed" >&2; exit 1; }
	@echo "releases-md5: PASS, the final DEFs of releases 1.0 to 3.0 keep their sums"

# See the check fail on a copy of 1.3's final DEF, then of 2.0's and 3.0's, with one byte changed
# The other releases' DEFs are linked, not copied, to save 400 MB.
RELEASES_MD5_CASE := $(abspath $(BUILD))/releases_md5_case
RELEASES_MD5_CASE_FILES := eco2/final/$(TOP).def fast/spares/final/$(TOP).def compact/spares/final/$(TOP).def

releases-md5-case: final eco1-layout spares-layout eco2-layout fast-layout compact-layout $(RELEASES_MD5)
	@for planted in $(RELEASES_MD5_CASE_FILES); do \
	  rm -rf $(RELEASES_MD5_CASE); \
	  for file in $$($(RELEASES_MD5_FILES)); do \
	    mkdir -p $(RELEASES_MD5_CASE)/$$(dirname $$file) && ln -s $(abspath $(BUILD))/$$file $(RELEASES_MD5_CASE)/$$file || exit 1; \
	  done; \
	  rm $(RELEASES_MD5_CASE)/$$planted; \
	  cp $(BUILD)/$$planted $(RELEASES_MD5_CASE)/$$planted; \
	  printf 'X' | dd of=$(RELEASES_MD5_CASE)/$$planted bs=1 seek=0 conv=notrunc status=none; \
	  ! cmp -s $(BUILD)/$$planted $(RELEASES_MD5_CASE)/$$planted || { echo "releases-md5-case: the copy of $$planted did not change" >&2; exit 1; }; \
	  if ( $(call RELEASES_MD5_CHECK,$(RELEASES_MD5_CASE)) ) > $(RELEASES_MD5_CASE)/check.log 2>&1; then \
	    cat $(RELEASES_MD5_CASE)/check.log; echo "releases-md5-case: the check passed a changed $$planted" >&2; exit 1; \
	  fi; \
	  grep ': FAILED' $(RELEASES_MD5_CASE)/check.log; \
	  grep -qx "$$planted: FAILED" $(RELEASES_MD5_CASE)/check.log || { echo "releases-md5-case: the check failed, but not on the changed $$planted" >&2; exit 1; }; \
	  test $$(grep -c ': FAILED' $(RELEASES_MD5_CASE)/check.log) -eq 1 || { echo "releases-md5-case: the check failed a DEF that was not changed" >&2; exit 1; }; \
	  echo "releases-md5-case: the check failed the changed $$planted, as it should"; \
	done

.PHONY: fast-lef-compare fast-lef-compare-case releases-md5 releases-md5-case

# Release 3.0's floorplan check, its planted faults and its early sign-off, for CI
# CI builds no 1.3 layout, so the pin order is read from the 1.0 floorplan,
# whose pins releases 1.1 to 1.3 kept (their frozen pins in sign-off, and
# the release sums).
ci-compact: place
	@$(MAKE) --no-print-directory compact-pnr-check-case signoff-compact-early COMPACT_PIN_ORDER=$(BUILD)/pnr/2_floorplan.def

.PHONY: ci-compact

# Continuous integration
ci: grade-check xcheck xcheck-case signoff-lock signoff-eco1-lock signoff-spares-lock signoff-eco2-lock signoff-fast-lock signoff-compact-lock signoff-eco3-lock eco2-bench-cases eco3-bench-cases place pnr-check-case ci-compact equivalence signoff-early
