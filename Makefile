# Tramore-MOCO build, from RTL to placement and its checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk
include scripts/scan.mk
include scripts/rdc.mk
include eco/eco.mk

# design
DESIGN_TOP := moco
DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SIGNOFF_CONFIG ?= signoff/moco.toml

# Every run uses four threads, so that it repeats exactly.
export THREADS := 4

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SLOW_MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export CLOCK_GATE_CELL := sg13g2_slgcp_1
# inferred clock gates: the fewest bits of an enable that get gates, and the
# most bits behind one gate (the kit's fanout limit)
export CLOCK_GATE_MIN_BITS := 3
export CLOCK_GATE_MAX_BITS := 8
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# constraints
SDC_FILES := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
export SIGNOFF_SDC_DIR := /opt/signoff
export SYNTH_SDC := constraints/moco_synth.sdc
export FLOW_SDC := constraints/moco_func.sdc

# results
export DESIGN_TOP
export RESULTS_DIR ?= build/moco
export SYNTH_DIR := $(RESULTS_DIR)/synth
export NETLIST := $(SYNTH_DIR)/synth.v
EQ_DIR = $(shell readlink -f $(RESULTS_DIR))/equivalence
EQ_NETLIST ?= $(RESULTS_DIR)/3_3_detail_place.v
EARLY_DEF ?= $(RESULTS_DIR)/3_3_detail_place.def
IMAGE_DEF ?= $(RESULTS_DIR)/3_3_detail_place.def
IMAGE_PNG ?= runs/moco_placed.png
# um a pixel
IMAGE_RESOLUTION ?= 3.0

KIT_FILES = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB) $(FAST_LIB) $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
FLOW_FILES = flow/setup.tcl flow/settings.tcl $(SDC_FILES) $(KIT_FILES)
SETTINGS = $(THREADS) $(LANES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS) $(SYNTH_SDC) $(FLOW_SDC)

# A stage runs unless the stamp beside its outputs holds the hash of its
# inputs' contents and settings: $(1) stamp, $(2) inputs, $(3) settings,
# $(4) outputs, $(5) command.
define unless_unchanged
	@mkdir -p $(dir $(1))
	@hash=$$(scripts/content_hash.sh $(2) <<< '$(3)'); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ] && ls $(4) > /dev/null 2>&1; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  $(5); \
	  echo "$$hash" > $(1); \
	fi
endef

.PHONY: ci synth floorplan global-place scan place cts global-route route trim final gds fill fill-bound-def fill-timing views check-clock check-clock-fails signoff pin-orders frozen-manifest antenna-strict antenna-strict-fails early equivalence check-floorplan \
        check-floorplan-fails ci-flow check-layout early-only equivalence-only tools-present \
        power-sources place-report image clean

synth:
	$(call unless_unchanged,$(SYNTH_DIR)/synth.stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(KIT_FILES),\
	  $(SETTINGS) $(RTL_FILES),$(NETLIST),\
	  mkdir -p $(SYNTH_DIR) && RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; })

floorplan: synth
	$(call unless_unchanged,$(RESULTS_DIR)/2_floorplan.stamp,$(NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_FILES),\
	  $(SETTINGS),$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.def,\
	  $(PNR) flow/floorplan.tcl > $(RESULTS_DIR)/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/2_floorplan.log; exit 1; })

global-place: floorplan
	$(call unless_unchanged,$(RESULTS_DIR)/3_1_global_place.stamp,$(RESULTS_DIR)/2_floorplan.odb flow/global_place.tcl $(FLOW_FILES),\
	  $(SETTINGS),$(RESULTS_DIR)/3_1_global_place.odb $(RESULTS_DIR)/3_1_global_place.def,\
	  $(PNR) flow/global_place.tcl > $(RESULTS_DIR)/3_1_global_place.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/3_1_global_place.log; exit 1; })

# chains stitched by location on the first global placement
scan: global-place
	$(call unless_unchanged,$(RESULTS_DIR)/3_2_scan.stamp,$(RESULTS_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(FLOW_FILES),\
	  $(SETTINGS),$(RESULTS_DIR)/3_2_scan.odb $(RESULTS_DIR)/3_2_scan.def $(RESULTS_DIR)/3_2_scan.v $(RESULTS_DIR)/scan_chains.txt,\
	  $(PNR) flow/scan_stitch.tcl > $(RESULTS_DIR)/3_2_scan.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/3_2_scan.log; exit 1; })

place: scan
	$(call unless_unchanged,$(RESULTS_DIR)/3_3_detail_place.stamp,$(RESULTS_DIR)/3_2_scan.odb flow/detail_place.tcl flow/ties.tcl $(FLOW_FILES),\
	  $(SETTINGS),$(RESULTS_DIR)/3_3_detail_place.odb $(RESULTS_DIR)/3_3_detail_place.def,\
	  $(PNR) flow/detail_place.tcl > $(RESULTS_DIR)/3_3_detail_place.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/3_3_detail_place.log; exit 1; })

cts: place
	$(call unless_unchanged,$(RESULTS_DIR)/4_2_cts_repair.stamp,$(RESULTS_DIR)/3_3_detail_place.odb flow/clock_tree.tcl flow/sram_feeds.tcl $(FLOW_FILES),\
	  $(SETTINGS),$(RESULTS_DIR)/4_2_cts_repair.odb,\
	  $(PNR) flow/clock_tree.tcl > $(RESULTS_DIR)/4_cts.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/4_cts.log; exit 1; })

global-route: cts
	$(call unless_unchanged,$(RESULTS_DIR)/5_1_global_route.stamp,$(RESULTS_DIR)/4_2_cts_repair.odb flow/global_route.tcl $(FLOW_FILES),\
	  $(SETTINGS),$(RESULTS_DIR)/5_1_global_route.odb,\
	  $(PNR) flow/global_route.tcl > $(RESULTS_DIR)/5_1_global_route.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/5_1_global_route.log; exit 1; })

route: global-route
	$(call unless_unchanged,$(RESULTS_DIR)/5_2_route.stamp,$(RESULTS_DIR)/5_1_global_route.odb flow/detail_route.tcl $(FLOW_FILES),\
	  $(SETTINGS),$(RESULTS_DIR)/5_2_route.odb,\
	  $(PNR) flow/detail_route.tcl > $(RESULTS_DIR)/5_2_route.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/5_2_route.log; exit 1; })

# trim of the register clock arrivals on extracted wires, then hold repair
trim: route
	$(call unless_unchanged,$(RESULTS_DIR)/5_3_trim.stamp,$(RESULTS_DIR)/5_2_route.odb flow/clock_trim.tcl flow/sram_feeds.tcl $(FLOW_FILES),\
	  $(SETTINGS),$(RESULTS_DIR)/5_3_trim.odb,\
	  $(PNR) flow/clock_trim.tcl > $(RESULTS_DIR)/5_3_trim.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/5_3_trim.log; exit 1; })

final: trim
	$(call unless_unchanged,$(RESULTS_DIR)/6_final.stamp,$(RESULTS_DIR)/5_3_trim.odb flow/final.tcl flow/clock_figures.tcl $(FLOW_FILES),\
	  $(SETTINGS),$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v,\
	  $(PNR) flow/final.tcl > $(RESULTS_DIR)/6_final.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/6_final.log; exit 1; })

# GDS from the final DEF with the kit's cell and SRAM layouts
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
gds: final
	$(call unless_unchanged,$(RESULTS_DIR)/6_final_gds.stamp,$(RESULTS_DIR)/6_final.def scripts/def_to_gds.py $(CELL_GDS) $(KIT_FILES),\
	  ,$(RESULTS_DIR)/6_final.gds,\
	  python3 scripts/def_to_gds.py --def $(RESULTS_DIR)/6_final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) --top $(DESIGN_TOP) \
	    -o $(RESULTS_DIR)/6_final.gds > $(RESULTS_DIR)/6_final_gds.log 2>&1 \
	  || { grep -v "No mapping" $(RESULTS_DIR)/6_final_gds.log | tail -n 20; exit 1; })

# Fill on the streamed GDS: the kit's fill datatype on Metal1 to Metal5,
# TopMetal1, Activ and GatPoly, in the top cell. The database holds no fill;
# 6_filled.gds is the GDS that the sign-off reads and that is handed over.
# The fill boxes, as text, feed the bound on the fill's capacitance.
fill: gds
	$(call unless_unchanged,$(RESULTS_DIR)/6_filled.stamp,$(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def scripts/fill_gds.py flow/settings.tcl,\
	  $(THREADS),$(RESULTS_DIR)/6_filled.gds $(RESULTS_DIR)/6_fill.txt $(RESULTS_DIR)/6_fill_shapes.txt,\
	  python3 scripts/fill_gds.py --gds $(RESULTS_DIR)/6_final.gds --def $(RESULTS_DIR)/6_final.def --top $(DESIGN_TOP) \
	    --settings flow/settings.tcl \
	    --workers $(THREADS) --report $(RESULTS_DIR)/6_fill.txt --shapes $(RESULTS_DIR)/6_fill_shapes.txt \
	    -o $(RESULTS_DIR)/6_filled.gds > $(RESULTS_DIR)/6_fill.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/6_fill.log; exit 1; })

# The final DEF with every metal fill box added to VSS as a plain shape: the
# sign-off's extraction then counts the fill as grounded metal, which bounds
# the capacitance that floating fill adds (see scripts/fill_bound_def.py).
fill-bound-def: fill
	$(call unless_unchanged,$(RESULTS_DIR)/6_fill_bound.stamp,$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_fill_shapes.txt scripts/fill_bound_def.py,\
	  ,$(RESULTS_DIR)/6_fill_bound.def,\
	  python3 scripts/fill_bound_def.py --def $(RESULTS_DIR)/6_final.def --shapes $(RESULTS_DIR)/6_fill_shapes.txt \
	    -o $(RESULTS_DIR)/6_fill_bound.def)

# Timing, clocks and power with the fill counted as grounded metal: the
# sign-off's extraction and checks, on the release configuration with the
# bound DEF in place of the final one.
FILL_BOUND_CHECKS := parasitics,slack,clocks,power
fill-timing: fill-bound-def
	signoff run $(SIGNOFF_CONFIG) -D results=$(RESULTS_DIR) -D layout=6_fill_bound --only $(FILL_BOUND_CHECKS) \
	  --out build/signoff/moco_fill_bound

# hand-off views: LEF, netlist, SDC and SPEF, and a Liberty model a corner
export TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export TYP_MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
VIEW_CORNERS := slow typ fast
views: final
	$(call unless_unchanged,$(RESULTS_DIR)/views.stamp,$(RESULTS_DIR)/6_final.odb flow/views.tcl $(FLOW_FILES) $(TYP_LIB) $(TYP_MACRO_LIBS),\
	  $(SETTINGS),$(foreach corner,$(VIEW_CORNERS),$(RESULTS_DIR)/views/moco_$(corner).lib) $(RESULTS_DIR)/views/moco.lef,\
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(RESULTS_DIR)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(RESULTS_DIR)/views_$$corner.log; exit 1; }; \
	  done)

# pin orders for the neighbours, from the final DEF; the committed copies in
# views/ must equal these
pin-orders: final
	mkdir -p $(RESULTS_DIR)/views
	for edge in west east; do \
	  python3 scripts/pin_order.py --def $(RESULTS_DIR)/6_final.def --edge $$edge \
	    --source "the final DEF of make final" -o $(RESULTS_DIR)/views/moco_$${edge}_pins.txt; \
	done

# Fingerprints of the frozen database. The committed copy in views/ must equal
# the one written from each rebuild (a [[rebuilt]] entry of the sign-off
# configuration), which shows that the frozen design rebuilds unchanged. The
# GDS is left out, since its stream carries the time of writing; it is made
# from the DEF and the kit's layouts alone.
FROZEN_FILES := synth/synth.v 6_final.def 6_final.v
frozen-manifest: final
	mkdir -p $(RESULTS_DIR)/views
	{ echo "# SHA-256 of the frozen database, written by make frozen-manifest"; \
	  cd $(RESULTS_DIR) && sha256sum $(FROZEN_FILES); } > $(RESULTS_DIR)/views/moco_frozen_sha256.txt

# Antennas of the GDS under a stricter copy of the kit's deck (see the
# script), about 45 minutes on one core; the failing case is a small layout
# written by tests/cases/antenna_bad.py.
antenna-strict: fill
	scripts/antenna_strict.sh $(RESULTS_DIR)/6_filled.gds $(DESIGN_TOP) $(RESULTS_DIR)/antenna_strict

antenna-strict-fails:
	@mkdir -p $(RESULTS_DIR)/antenna_bad
	@python3 tests/cases/antenna_bad.py --cells $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds -o $(RESULTS_DIR)/antenna_bad/antenna_bad.gds
	@if scripts/antenna_strict.sh $(RESULTS_DIR)/antenna_bad/antenna_bad.gds antenna_bad $(RESULTS_DIR)/antenna_bad \
	    > $(RESULTS_DIR)/antenna_bad/result.txt 2>&1; then \
	  echo "antenna_strict.sh passed the plate on an inverter's input"; cat $(RESULTS_DIR)/antenna_bad/result.txt; exit 1; \
	fi
	@grep -q "^antenna_report: Ant.b_Metal1 [1-9]" $(RESULTS_DIR)/antenna_bad/result.txt \
	  || { echo "antenna_strict.sh failed for another reason:"; cat $(RESULTS_DIR)/antenna_bad/result.txt; exit 1; }
	@echo "antenna_strict.sh found the Metal1 plate on the inverter's input"

# The whole sign-off on the final layout, then the project's own checks of
# what the sign-off command does not judge, then the same for the ECO of the
# kit update on that layout. Every check runs; any failure fails.
FINAL = $(RESULTS_DIR)/6_final
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: fill views pin-orders frozen-manifest
	@status=0; \
	$(MAKE) --no-print-directory antenna-strict > $(RESULTS_DIR)/antenna_strict.txt 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory fill-timing > $(RESULTS_DIR)/fill_timing.txt 2>&1 & bound=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D results=$(RESULTS_DIR) $(SIGNOFF_ARGS) --out build/signoff/moco || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) --no-print-directory reset-x-sim SCAN_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) --no-print-directory rdc-sim || status=1; \
	$(MAKE) --no-print-directory check-layout EARLY_DEF=$(FINAL).def LAYOUT_GDS=$(RESULTS_DIR)/6_filled.gds || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	wait $$antenna || status=1; cat $(RESULTS_DIR)/antenna_strict.txt; \
	wait $$bound || status=1; cat $(RESULTS_DIR)/fill_timing.txt; \
	$(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	exit $$status

# The early sign-off reads the constraints against the placed layout.
early: place
	$(MAKE) --no-print-directory early-only

equivalence: place
	$(MAKE) --no-print-directory equivalence-only

check-floorplan: place
	$(MAKE) --no-print-directory check-layout

# The check must fail on the bad floorplan and report every fault planted in it.
check-floorplan-fails:
	@mkdir -p $(RESULTS_DIR)
	@if python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	    --settings tests/cases/bad_floorplan_settings.tcl --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	    > $(RESULTS_DIR)/bad_floorplan.txt; then \
	  echo "check_floorplan.py passed the bad floorplan"; exit 1; \
	fi
	@while read fault; do \
	  grep -q "^FAIL $$fault:" $(RESULTS_DIR)/bad_floorplan.txt || { echo "fault $$fault not reported"; exit 1; }; \
	done < tests/cases/bad_floorplan.faults
	@echo "check_floorplan.py reported all $$(wc -l < tests/cases/bad_floorplan.faults) planted faults"
	@python3 tests/bad_fill_gds.py --def tests/cases/bad_floorplan.def --settings tests/cases/bad_floorplan_settings.tcl \
	  -o $(RESULTS_DIR)/bad_fill.gds
	@if python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	    --settings tests/cases/bad_floorplan_settings.tcl --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	    --gds $(RESULTS_DIR)/bad_fill.gds > $(RESULTS_DIR)/bad_fill.txt; then \
	  echo "check_floorplan.py passed the bad fill"; exit 1; \
	fi
	@for fault in gds_keepout gds_topmetal2 gds_fill_margin; do \
	  grep -q "^FAIL $$fault:" $(RESULTS_DIR)/bad_fill.txt || { echo "fault $$fault not reported"; cat $(RESULTS_DIR)/bad_fill.txt; exit 1; }; \
	done
	@echo "check_floorplan.py reported the fill box in the keep-out, the TopMetal2 shape and the fill box at the outline"

# The flow that every landing runs: synthesis to global placement, then every
# check on that layout; it fails if any check fails.
CI_STAGE := $(RESULTS_DIR)/3_2_scan
ci-flow: scan
	@status=0; \
	$(MAKE) --no-print-directory check-layout EARLY_DEF=$(CI_STAGE).def || status=1; \
	$(MAKE) --no-print-directory check-floorplan-fails || status=1; \
	$(MAKE) --no-print-directory early-only EARLY_DEF=$(CI_STAGE).def || status=1; \
	$(MAKE) --no-print-directory equivalence-only EQ_NETLIST=$(CI_STAGE).v || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(CI_STAGE).v || status=1; \
	$(MAKE) --no-print-directory scan-sim-fails SCAN_NETLIST=$(CI_STAGE).v || status=1; \
	$(MAKE) --no-print-directory reset-x-sim SCAN_NETLIST=$(CI_STAGE).v || status=1; \
	$(MAKE) --no-print-directory reset-x-sim-fails || status=1; \
	$(MAKE) --no-print-directory rdc-sim || status=1; \
	$(MAKE) --no-print-directory rdc-sim-fails || status=1; \
	$(MAKE) --no-print-directory check-clock-fails || status=1; \
	$(MAKE) --no-print-directory kit-update-fails || status=1; \
	$(MAKE) --no-print-directory antenna-strict-fails || status=1; \
	exit $$status

# clock trees against the plan, on the final stage's figures
check-clock: final
	python3 scripts/check_clock.py --figures $(RESULTS_DIR)/6_clock.txt --settings flow/settings.tcl \
	  --netlist $(RESULTS_DIR)/6_final.v $(addprefix --lib ,$(SLOW_LIB) $(SLOW_MACRO_LIBS)) \
	  --hold-cells-max 500 --pending signoff/pending --name moco

# The check must fail on the planted clock faults and name both.
check-clock-fails:
	@mkdir -p $(RESULTS_DIR)
	@if python3 scripts/check_clock.py --figures tests/cases/bad_clock.txt --settings flow/settings.tcl \
	    > $(RESULTS_DIR)/bad_clock.txt; then \
	  echo "check_clock.py passed the bad clock figures"; exit 1; \
	fi
	@grep -q "^FAIL clk_skew:" $(RESULTS_DIR)/bad_clock.txt && grep -q "^FAIL sram_lead: T0.mem" $(RESULTS_DIR)/bad_clock.txt \
	  || { echo "check_clock.py missed a planted fault"; cat $(RESULTS_DIR)/bad_clock.txt; exit 1; }
	@echo "check_clock.py reported both planted faults"
	@if python3 scripts/check_clock.py --figures tests/cases/bad_clock.txt --settings flow/settings.tcl \
	    --netlist tests/cases/bad_hold.v $(addprefix --lib ,$(SLOW_LIB) $(SLOW_MACRO_LIBS)) --hold-cells-max 2 \
	    --eco-changes tests/cases/bad_eco_changes.txt --eco-hold-cells-max 200 \
	    > $(RESULTS_DIR)/bad_hold.txt; then \
	  echo "check_clock.py passed the planted hold-cell counts"; exit 1; \
	fi
	@grep -q "^FAIL hold_cells: 3 hold cells" $(RESULTS_DIR)/bad_hold.txt \
	  && grep -q "^FAIL eco_hold_cells: 250 hold cells added by the ECO" $(RESULTS_DIR)/bad_hold.txt \
	  || { echo "check_clock.py missed a planted hold-cell count"; cat $(RESULTS_DIR)/bad_hold.txt; exit 1; }
	@echo "check_clock.py reported both planted hold-cell counts"

# With LAYOUT_GDS, the final GDS too: keep-out, TopMetal2 and fill margins.
LAYOUT_GDS ?=
check-layout:
	python3 scripts/check_floorplan.py --def $(EARLY_DEF) --settings flow/settings.tcl \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(if $(LAYOUT_GDS),--gds $(LAYOUT_GDS))

early-only:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

equivalence-only:
	$(call unless_unchanged,$(RESULTS_DIR)/equivalence.stamp,$(RTL_FILES) $(EQ_NETLIST) $(EQ_JOB) $(KIT_FILES),\
	  $(SETTINGS) $(EQ_NETLIST),$(RESULTS_DIR)/equivalence.stamp,\
	  $(prove_equivalence))

# feed points of the drop analysis, at the floorplan's TopMetal1 straps
power-sources: floorplan
	python3 scripts/power_sources.py --def $(RESULTS_DIR)/2_floorplan.def \
	  --source-name "the floorplan DEF" -o signoff/moco_power.toml

# cells by class, slack and area of the placed design
place-report: place
	python3 scripts/cell_counts.py --def $(RESULTS_DIR)/3_3_detail_place.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
	cat $(RESULTS_DIR)/3_3_slack.txt $(RESULTS_DIR)/3_3_area.txt

image: place
	mkdir -p $(dir $(IMAGE_PNG))
	IMAGE_DEF=$(IMAGE_DEF) IMAGE_PNG=$(IMAGE_PNG) IMAGE_GRID=false IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl > $(RESULTS_DIR)/image.log 2>&1

clean:
	rm -rf $(RESULTS_DIR)

# Everything that every landing runs: the tools' presence, the model's own
# tests, both sign-off configurations read, the locked limits compared for
# both (where the lock lies beside the checkout; elsewhere the command skips
# it, so the ECO configuration's run adds its design check, on the updated
# kit's copy, to judge something), the sign-off's checks on the sources, and
# the flow to global placement with its checks.
ci: tools-present
	python3 -m pytest -q tests/test_model.py
	python3 model/gen_cases.py --check
	signoff validate signoff/moco.toml
	signoff validate signoff/moco_eco.toml
	$(MAKE) --no-print-directory kit-update
	signoff run signoff/moco_eco.toml --only lock,design --out build/signoff/ci-lock-eco
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) ci-flow RESULTS_DIR=build/ci
