# Kit update and the ECO on the frozen layout

# kit update
KIT_UPDATE_DIR := build/kit_update
CAPACITANCE_FACTOR := 1.1
CAPACITANCE_LAYERS := Metal2 Metal3 Metal4 Metal5
BANNED_CELLS := sg13g2_buf_16 sg13g2_inv_16 sg13g2_mux4_1 sg13g2_sdfbbp_1
KIT_UPDATE_ARGS = --platform $(PLATFORM_DIR) --factor $(CAPACITANCE_FACTOR) \
  --layers $(CAPACITANCE_LAYERS) --ban $(BANNED_CELLS)

UPDATED_TECH_LEF := $(KIT_UPDATE_DIR)/lef/sg13g2_tech.lef
UPDATED_SC_LEF := $(KIT_UPDATE_DIR)/lef/sg13g2_stdcell.lef
UPDATED_RULES := $(KIT_UPDATE_DIR)/IHP_rcx_patterns.rules
UPDATED_SLOW_LIB := $(KIT_UPDATE_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UPDATED_TYP_LIB := $(KIT_UPDATE_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
UPDATED_FAST_LIB := $(KIT_UPDATE_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
UPDATED_KIT_FILES = $(UPDATED_TECH_LEF) $(UPDATED_SC_LEF) $(UPDATED_RULES) $(KIT_UPDATE_DIR)/setRC.tcl \
  $(UPDATED_SLOW_LIB) $(UPDATED_TYP_LIB) $(UPDATED_FAST_LIB)
INSTALLED_KIT_FILES = $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/IHP_rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl \
  $(SLOW_LIB) $(TYP_LIB) $(FAST_LIB)

# ECO results, beside the frozen ones
ECO_DIR = $(RESULTS_DIR)/eco
MOVED_PCT_LIMIT := 5
ECO_SIGNOFF_CONFIG := signoff/moco_eco.toml

.PHONY: kit-update kit-update-fails eco eco-gds eco-fill eco-fill-bound-def eco-fill-timing eco-views eco-manifest eco-antenna-strict eco-check-clock eco-signoff

kit-update:
	$(call unless_unchanged,$(KIT_UPDATE_DIR)/kit_update.stamp,scripts/kit_update.py $(INSTALLED_KIT_FILES),\
	  $(KIT_UPDATE_ARGS),$(UPDATED_KIT_FILES),\
	  rm -rf $(KIT_UPDATE_DIR)/lef $(KIT_UPDATE_DIR)/lib && \
	  python3 scripts/kit_update.py $(KIT_UPDATE_ARGS) --out $(KIT_UPDATE_DIR))

# The script must refuse a technology LEF that lacks one of the layers.
kit-update-fails:
	@mkdir -p $(KIT_UPDATE_DIR)
	@if python3 scripts/kit_update.py $(KIT_UPDATE_ARGS) --tech-lef tests/cases/kit_update/tech_no_metal4.lef \
	    --out $(KIT_UPDATE_DIR)/bad > $(KIT_UPDATE_DIR)/bad.txt 2>&1; then \
	  echo "kit_update.py passed a technology LEF without Metal4"; exit 1; \
	fi
	@grep -q "technology LEF has no layer Metal4" $(KIT_UPDATE_DIR)/bad.txt \
	  || { echo "kit_update.py failed for another reason:"; cat $(KIT_UPDATE_DIR)/bad.txt; exit 1; }
	@test ! -e $(KIT_UPDATE_DIR)/bad || { echo "kit_update.py wrote files for the bad LEF"; exit 1; }
	@echo "kit_update.py refused the technology LEF without Metal4"

# The ECO reads the updated Liberty and wire estimates through the variables
# that flow/setup.tcl reads.
eco: kit-update final
	$(call unless_unchanged,$(ECO_DIR)/eco.stamp,$(RESULTS_DIR)/6_final.odb flow/eco.tcl flow/sram_feeds.tcl flow/clock_figures.tcl $(FLOW_FILES) $(UPDATED_KIT_FILES),\
	  $(SETTINGS) $(BANNED_CELLS) $(MOVED_PCT_LIMIT),$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v,\
	  mkdir -p $(ECO_DIR) && \
	  PLATFORM_DIR=$(KIT_UPDATE_DIR) SLOW_LIB=$(UPDATED_SLOW_LIB) FAST_LIB=$(UPDATED_FAST_LIB) \
	  RCX_RULES=$(UPDATED_RULES) BANNED_CELLS="$(BANNED_CELLS)" ECO_DIR=$(ECO_DIR) MOVED_PCT_LIMIT=$(MOVED_PCT_LIMIT) \
	  $(PNR) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/eco.log; exit 1; })
	@grep -h "^eco: " $(ECO_DIR)/eco.log

eco-gds: eco
	$(call unless_unchanged,$(ECO_DIR)/6_final_gds.stamp,$(ECO_DIR)/6_final.def scripts/def_to_gds.py $(CELL_GDS) $(UPDATED_KIT_FILES),\
	  ,$(ECO_DIR)/6_final.gds,\
	  python3 scripts/def_to_gds.py --def $(ECO_DIR)/6_final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(UPDATED_TECH_LEF) $(UPDATED_SC_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) --top $(DESIGN_TOP) \
	    -o $(ECO_DIR)/6_final.gds > $(ECO_DIR)/6_final_gds.log 2>&1 \
	  || { grep -v "No mapping" $(ECO_DIR)/6_final_gds.log | tail -n 20; exit 1; })

# The ECO's GDS filled afresh by the same stage as the frozen one's, and its
# bound on the fill's capacitance
eco-fill: eco-gds
	$(call unless_unchanged,$(ECO_DIR)/6_filled.stamp,$(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.def scripts/fill_gds.py flow/settings.tcl,\
	  $(THREADS),$(ECO_DIR)/6_filled.gds $(ECO_DIR)/6_fill.txt $(ECO_DIR)/6_fill_shapes.txt,\
	  python3 scripts/fill_gds.py --gds $(ECO_DIR)/6_final.gds --def $(ECO_DIR)/6_final.def --top $(DESIGN_TOP) \
	    --settings flow/settings.tcl \
	    --workers $(THREADS) --report $(ECO_DIR)/6_fill.txt --shapes $(ECO_DIR)/6_fill_shapes.txt \
	    -o $(ECO_DIR)/6_filled.gds > $(ECO_DIR)/6_fill.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/6_fill.log; exit 1; })

eco-fill-bound-def: eco-fill
	$(call unless_unchanged,$(ECO_DIR)/6_fill_bound.stamp,$(ECO_DIR)/6_final.def $(ECO_DIR)/6_fill_shapes.txt scripts/fill_bound_def.py,\
	  ,$(ECO_DIR)/6_fill_bound.def,\
	  python3 scripts/fill_bound_def.py --def $(ECO_DIR)/6_final.def --shapes $(ECO_DIR)/6_fill_shapes.txt \
	    -o $(ECO_DIR)/6_fill_bound.def)

eco-fill-timing: eco-fill-bound-def
	signoff run $(ECO_SIGNOFF_CONFIG) -D results=$(RESULTS_DIR) -D kit=$(KIT_UPDATE_DIR) -D layout=6_fill_bound \
	  --only $(FILL_BOUND_CHECKS) --out build/signoff/moco_eco_fill_bound

# The ECO's sign-off, then the project's own checks of its layout, as for the
# frozen one. Every check runs; any failure fails.
ECO_SIGNOFF_ARGS ?=
eco-signoff: eco-fill eco-views eco-manifest
	@status=0; \
	$(MAKE) --no-print-directory eco-antenna-strict > $(ECO_DIR)/antenna_strict.txt 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory eco-fill-timing > $(ECO_DIR)/fill_timing.txt 2>&1 & bound=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D results=$(RESULTS_DIR) -D kit=$(KIT_UPDATE_DIR) $(ECO_SIGNOFF_ARGS) \
	  --out build/signoff/moco_eco || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_DIR)/6_final.v SIM_DIR=$(ECO_DIR)/sim || status=1; \
	$(MAKE) --no-print-directory reset-x-sim SCAN_NETLIST=$(ECO_DIR)/6_final.v SIM_DIR=$(ECO_DIR)/sim || status=1; \
	$(MAKE) --no-print-directory check-layout EARLY_DEF=$(ECO_DIR)/6_final.def LAYOUT_GDS=$(ECO_DIR)/6_filled.gds || status=1; \
	$(MAKE) --no-print-directory eco-check-clock || status=1; \
	wait $$antenna || status=1; cat $(ECO_DIR)/antenna_strict.txt; \
	wait $$bound || status=1; cat $(ECO_DIR)/fill_timing.txt; \
	exit $$status

# antennas of the ECO's GDS under the stricter deck, as for the frozen one
eco-antenna-strict: eco-fill
	scripts/antenna_strict.sh $(ECO_DIR)/6_filled.gds $(DESIGN_TOP) $(ECO_DIR)/antenna_strict

# clock trees of the ECO against the plan
eco-check-clock: eco
	python3 scripts/check_clock.py --figures $(ECO_DIR)/6_clock.txt --settings flow/settings.tcl \
	  --netlist $(ECO_DIR)/6_final.v $(addprefix --lib ,$(UPDATED_SLOW_LIB) $(SLOW_MACRO_LIBS)) \
	  --skew-ns 0.30 --no-latency --eco-changes $(ECO_DIR)/eco_changes.txt --eco-hold-cells-max 200 \
	  --pending signoff/pending --name moco_eco

# hand-off views of the ECO layout, on the updated kit
eco-views: eco
	$(call unless_unchanged,$(ECO_DIR)/views.stamp,$(ECO_DIR)/6_final.odb flow/views.tcl $(FLOW_FILES) $(UPDATED_KIT_FILES) $(TYP_MACRO_LIBS),\
	  $(SETTINGS),$(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/views/moco_$(corner).lib) $(ECO_DIR)/views/moco.lef,\
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner RESULTS_DIR=$(ECO_DIR) PLATFORM_DIR=$(KIT_UPDATE_DIR) \
	    SLOW_LIB=$(UPDATED_SLOW_LIB) TYP_LIB=$(UPDATED_TYP_LIB) FAST_LIB=$(UPDATED_FAST_LIB) \
	    $(PNR) flow/views.tcl > $(ECO_DIR)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/views_$$corner.log; exit 1; }; \
	  done)

# Fingerprints of the ECO database; the committed copy in views/ must equal
# the one of each rebuild, as for the frozen database.
ECO_FILES := 6_final.def 6_final.v
eco-manifest: eco
	mkdir -p $(ECO_DIR)/views
	{ echo "# SHA-256 of the ECO database, written by make eco-manifest"; \
	  cd $(ECO_DIR) && sha256sum $(ECO_FILES); } > $(ECO_DIR)/views/moco_eco_sha256.txt
