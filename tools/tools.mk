# Tool programs and their options, for the top-level Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis, a Tcl script that reads its settings from the environment
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# place and route, one Tcl script of flow/ a stage
PNR = $(LAYPNR) -exit

# simulation
SIMULATE = $(POPPY) sim
# Netlists run without timing checks on the kit's functional cell models,
# which are read as libraries.
SIMULATE_GATES = $(SIMULATE) --threads $(THREADS) -nospecify +define+FUNCTIONAL
SIMULATE_LIBRARY = -v
# the root module of a run, and the seed of its random draws
SIMULATE_TOP = --top
SIMULATE_SEED = --seed

# Equivalence of a netlist with the RTL. The checker refuses paths through a
# link and inputs in its working folder, so it runs in the real folder behind
# build/ with its inputs one folder below. Where the reference's findings name
# an x (a read past an array's end, say), an x of the RTL may take any value in
# the netlist; else the netlist must agree whatever the x holds. Only exit 0
# is a pass.
# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so they are taken off the reference (--remove-port) and off a copy of
# the netlist, where they become plain wires. The job holds scan_en at 0.
EQ_REMOVED_PORTS := scan_out
# the checker's job, completed from the settings below
EQ_JOB := tools/eqcheck_job.yaml
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB) $(SLOW_MACRO_LIBS),'$(lib)'))
define prove_equivalence
rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in && \
$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIB) $(SLOW_MACRO_LIBS)) \
  $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
  --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(RTL_FILES) \
  > $(EQ_DIR)/reference.log 2>&1 && \
cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v && \
for port in $(EQ_REMOVED_PORTS); do \
  sed -i -z -e "s/,\n *$$port);/);/" -e "s/\n *$$port,\n/\n/" \
    -e "s/\n *output \(\[[0-9]*:0\] \)\?$$port;/\n wire \1$$port;/" $(EQ_DIR)/in/netlist.v; \
  if grep -qE "^ *output .*\<$$port\>|^ *$$port[,)]" $(EQ_DIR)/in/netlist.v; then \
    echo "$$port is still a port of the netlist copy"; exit 1; \
  fi; \
done && \
cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints && \
golden_x=free && \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/reference.findings; then golden_x=dont_care; fi && \
sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$$golden_x|" \
  -e "s|@LIBERTY@|$(EQ_LIBERTY)|" \
  $(EQ_JOB) > $(EQ_DIR)/job.yaml && \
( cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 ) || \
{ tail -n 20 $(EQ_DIR)/eqcheck.log; exit 1; }; \
grep Verdict $(EQ_DIR)/eqcheck.log
endef

# Every program that the build, the checks and CI call must be on PATH; CI
# reaches this through `make ci`. Exit 1 names the first one missing.
TOOL_PROGRAMS = signoff $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) verilator openroad tclsh klayout
tools-present:
	@for tool in $(TOOL_PROGRAMS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools present: $(TOOL_PROGRAMS)"
