# synthesis, place and route, simulation and equivalence checking
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# settings and steps of the layout tool's own, which the layout scripts source
export PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)

# synthesis of level $(1) into $(BUILD)/$(1)/synth
# the RTL is copied first, so that the reference for equivalence checking is read from the same
# sources while others go on editing them
define synthesize
rm -rf $(BUILD)/$(1)/synth
mkdir -p $(BUILD)/$(1)/synth/rtl
cp --parents $($(1)_RTL) $(BUILD)/$(1)/synth/rtl/
TOP=$(1) OUT=$(BUILD)/$(1)/synth RTL_FILES='$(addprefix $(BUILD)/$(1)/synth/rtl/,$($(1)_RTL))' \
INCLUDE_DIRS='$(INCLUDE_DIRS)' BLACKBOXES='$($(1)_BLACKBOXES)' RESETS='$($(1)_RESETS)' \
SDC=constraints/$(1).func.sdc LIB_FILES='$(SLOW_LIBS) $(MACRO_LIBS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
THREADS=$(THREADS) $(SYNTH) --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl \
>$(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -n 40 $(BUILD)/$(1)/synth/synth.log; exit 1; }
grep -h 'FLOW-04[0-6]' $(BUILD)/$(1)/synth/synth.log
cat $(BUILD)/$(1)/synth/stats.txt
endef

# equivalence of netlist $(2) of level $(1) with the RTL, in folder $(3), by job template $(4)
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the
# real folder behind build/ with its inputs in in/; scan outputs leave both designs for the
# placed netlist, whose chains are stitched
# where the reference holds an x (a read past the end of an array, say), any value of the
# netlist must pass there, which golden_x: dont_care allows
define check_equivalence
rm -rf $(3)
mkdir -p $(3)/in
$(SYNTH) ref --top $(1) $(foreach lib,$(CHECK_LIBS),--lib $(lib)) \
$(foreach module,$($(1)_BLACKBOXES),--blackbox $(module)) \
$(if $(filter placed,$(4)),--remove-port scan_out) \
-o $(3)/in/ref.v --findings $(3)/in/ref.findings $(addprefix $(BUILD)/$(1)/synth/rtl/,$($(1)_RTL)) \
>$(3)/ref.log 2>&1 \
|| { tail -n 20 $(3)/ref.log; exit 1; }
$(if $(filter placed,$(4)),python3 tools/eqcheck/drop_output.py $(2) $(1) scan_out >$(3)/in/net.v,cp $(2) $(3)/in/net.v)
cp -r $(BUILD)/$(1)/synth/stages $(3)/in/stages
sed -e "s|@TOP@|$(1)|" \
-e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(CHECK_LIBS),'$(abspath $(lib))'))|" \
-e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$($(1)_CLOCKS),'$(clock)'))|" \
-e "s|@IGNORED@|$(subst $(space),$(comma) ,$(foreach cell,$(NO_FUNCTION_CELLS),'$(cell)'))|" \
-e "s|@THREADS@|$(THREADS)|" -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' \
$(3)/in/ref.findings && echo dont_care || echo free)|" tools/eqcheck/$(4).yaml >$(3)/job.yaml
cd $(3) && $(EQUIV) --config job.yaml >run.log 2>&1 || { tail -n 20 run.log; exit 1; }
tail -n 1 $(3)/run.log
endef

comma := ,
space := $(subst ,, )

# the benches of level $(1) in the four-state simulator, one run a plusarg in $(me_$(1)_RUNS),
# with the macros' and the clock gate's models from tb/models, at the period SIM_PERIOD_NS; a run
# passes on BENCH PASS alone
SIM_PERIOD_NS ?= 0.909
define simulate
rm -rf $(BUILD)/$(1)/sim
mkdir -p $(BUILD)/$(1)/sim
status=0; for run in $($(1)_RUNS); do \
$(SIM) sim --threads 2 --cache $(BUILD)/$(1)/sim/cache $($(1)_RTL) tb/models/*.v $($(1)_BENCH) \
--top $($(1)_BENCH_TOP) +test=$$run +period_ns=$(SIM_PERIOD_NS) >$(BUILD)/$(1)/sim/$$run.log 2>&1; rc=$$?; \
if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $(BUILD)/$(1)/sim/$$run.log)" = "BENCH PASS" ]; then echo "pass $(1) $$run"; \
else echo "FAIL $(1) $$run (exit $$rc)"; tail -n 5 $(BUILD)/$(1)/sim/$$run.log; status=1; fi; done; exit $$status
endef

# netlist bench $(1) in the four-state simulator, from the sources $(2), logged to $(3), with the
# further arguments $(4)
# the cells' specify blocks are off, so netlists start from x and run without delays, and a module
# declared twice keeps its last declaration, so the project's models must follow the kit's
define simulate_netlist
$(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --cache $(dir $(3))cache $(2) --top $(1) $(4) \
>$(3) 2>&1
endef
