# Reset asserted during a record write, with the record and band units as netlists

RDC_DIR = build/rdc
RDC_UNITS := moco_record moco_field_band
RDC_CELLS := tb/moco_rdc_cells.sv
RDC_BENCH := tb/moco_rdc_tb.sv
# Seeds of the first stages' random resolution. With seed 2 the first
# stages on the clk side's path from rec_rst_n keep the old value, which is
# the latest that the clk side can see that reset.
RDC_SEEDS ?= 1 2

# Each run names the reset and the offer at whose clk edge it falls. Offer n
# moves the write pointer from n - 1 to n, so 8, 16 and 24 flip four or five
# of its bits, and 24 overwrites a word that already holds a record. The
# rst_n pulse ends before the edge of offer 26. With the retiming's first
# stage resolving late, the band unit then gives band 1's last value (offer
# 28) at the slots' first edge out of reset.
RDC_RUNS := rst_n:8 rst_n:24 rst_n_pulse:26 rec_rst_n:8 rec_rst_n:16

.PHONY: rdc-sim rdc-sim-fails

# $(1) results, $(2) design.json, $(3) the folder its paths start from,
# $(4) runs. The units are synthesized on their own, and the RTL files that
# define them are left out of the simulation. Every flop type and clock gate
# in the netlists must have a model in $(RDC_CELLS), which takes precedence
# over the kit's.
define rdc_test
rm -rf $(1)/case $(addprefix $(1)/,$(RDC_UNITS)) $(1)/*.log && mkdir -p $(1); \
rtl=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + f for f in json.load(open(sys.argv[1]))["files"]))' $(2) "$(3)"); \
python3 model/rdc_case.py -o $(1)/case > $(1)/case.log 2>&1 || { cat $(1)/case.log; exit 1; }; \
for unit in $(RDC_UNITS); do \
  DESIGN_TOP=$$unit SYNTH_DIR=$(1)/$$unit RTL_FILES="$$rtl" $(SYNTHESIZE) > $(1)/$$unit.log 2>&1 \
    || { echo "synthesis of $$unit failed:"; tail -n 20 $(1)/$$unit.log; exit 1; }; \
  test -s $(1)/$$unit/synth.v || { echo "no netlist of $$unit"; exit 1; }; \
done; \
for cell in $$(grep -ohE '^ *sg13g2_[a-z0-9_]+' $(addsuffix /synth.v,$(addprefix $(1)/,$(RDC_UNITS))) | sort -u); do \
  if echo $$cell | grep -qE '^sg13g2_(s?df|dl|s?lgcp)'; then \
    grep -q "^module $$cell " $(RDC_CELLS) || { echo "$(RDC_CELLS) has no model of $$cell"; exit 1; }; \
  fi; \
done; \
units=$$(echo $(RDC_UNITS) | tr ' ' '|'); \
design=""; \
for file in $$rtl; do \
  grep -qE "^ *module +($$units)\b" $$file || design="$$design $$file"; \
done; \
status=0; \
for seed in $(RDC_SEEDS); do \
  for run in $(4); do \
    reset=$${run%%:*}; offer=$${run##*:}; log=$(1)/$${reset}_$${offer}_seed$$seed.log; \
    start=$$(date +%s); \
    exit_code=0; \
    $(SIMULATE_CELLS) $(SIMULATE_TOP) moco_rdc_tb $(SIMULATE_SEED) $$seed $$design \
      $(addsuffix /synth.v,$(addprefix $(1)/,$(RDC_UNITS))) $(RDC_CELLS) $(RDC_BENCH) \
      +case=$(1)/case +reset=$$reset +offer=$$offer > $$log 2>&1 || exit_code=$$?; \
    verdict=$$(grep -E '^RDC (PASS|FAIL)' $$log || echo "RDC FAIL reset=$$reset offer=$$offer: no verdict"); \
    echo "$$verdict seed=$$seed seconds=$$(( $$(date +%s) - start ))"; \
    if [ $$exit_code != 0 ] || ! grep -q '^RDC PASS' $$log; then \
      status=1; \
      echo "  exit $$exit_code, log $$log"; grep -E '^(ERROR|FATAL)' $$log | head -n 3 | sed 's/^/  /'; \
    fi; \
  done; \
done; \
exit $$status
endef

rdc-sim:
	@$(call rdc_test,$(RDC_DIR),$(DESIGN_JSON),,$(RDC_RUNS))

# $(1) folder, $(2) patch, $(3) runs, $(4) the kinds of failure line that
# each run must print, $(5) what they mean. The patch is applied to a copy
# of rtl/ and design.json, and every run must fail on the copy.
define rdc_fails
rm -rf $(1) && mkdir -p $(1)/copy; \
cp -r rtl $(1)/copy/ && cp $(DESIGN_JSON) $(1)/copy/design.json; \
patch -s -p1 --forward -d $(1)/copy < $(2) || { echo "$(2) does not apply"; exit 1; }; \
if ( $(call rdc_test,$(1)/runs,$(1)/copy/design.json,$(1)/copy/,$(3)) ) > $(1)/result.txt 2>&1; then \
  cat $(1)/result.txt; echo "the test passed the RTL of $(2)"; exit 1; \
fi; \
cat $(1)/result.txt; \
for seed in $(RDC_SEEDS); do \
  for run in $(3); do \
    log=$(1)/runs/$${run%%:*}_$${run##*:}_seed$$seed.log; \
    test -f $$log && grep -q '^RDC FAIL' $$log \
      || { echo "$$run seed $$seed: no failing verdict in $$log"; exit 1; }; \
    grep -qE '^moco_rdc_tb: FAIL ($(4)):' $$log \
      || { echo "$$run seed $$seed failed, but not on $(5)"; exit 1; }; \
    grep -E '^moco_rdc_tb: FAIL ($(4)):' $$log | head -n 2 | sed "s/^/$$run seed $$seed: /"; \
  done; \
done; \
echo "the test failed on the RTL of $(2) in every run, as it must"
endef

# The first patch takes the record path back to an RTL whose FIFO loads its
# pointers, drop count and words from logic that a reset changes at once.
# Every run must fail on that, by an unknown register or a wrong record. The
# second puts the shift-field slots and stream back on rst_n_sync alone, so
# that after a short rst_n pulse they leave reset before the band unit has
# been reset. Only the pulse can show that, by wrong output pixels.
RDC_FAULT_DIR = $(RDC_DIR)/fault
RDC_SLOT_FAULT_DIR = $(RDC_DIR)/slot_fault
RDC_PULSE_RUNS = $(filter rst_n_pulse:%,$(RDC_RUNS))
rdc-sim-fails:
	@$(call rdc_fails,$(RDC_FAULT_DIR),tests/cases/rdc_fault.patch,$(RDC_RUNS),unknown|record,an unknown register or a wrong record)
	@test -n "$(RDC_PULSE_RUNS)" || { echo "RDC_RUNS holds no rst_n_pulse run for the slot fault"; exit 1; }
	@$(call rdc_fails,$(RDC_SLOT_FAULT_DIR),tests/cases/rdc_slot_fault.patch,$(RDC_PULSE_RUNS),output,wrong output)
