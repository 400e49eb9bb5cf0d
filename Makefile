BUILD := build
THREADS ?= 4
SIGNOFF_CORES ?= 6

# build/ is a link, and equivalence checking runs in the real folder behind it
REAL_BUILD = $(shell readlink -f $(BUILD))

# ASAP7 libraries
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS ?= RVT LVT
ALL_VTS := RVT LVT SLVT
corner_libs = $(foreach vt,$(if $(2),$(2),$(VTS)),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib

# layout repair may take any Vt, so netlists are checked against all three
CHECK_LIBS := $(call corner_libs,SS,$(ALL_VTS)) $(MACRO_LIBS)
NO_FUNCTION_CELLS := $(foreach vt,$(patsubst %VT,%,$(ALL_VTS)),$(foreach cell,TAPCELL TAPCELL_WITH_FILLER \
	FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# cells kept out of every netlist
# the platform's own bar on thin cells, flops that the scan swap can't handle (DFFHQx4 has no
# scan twin, scan flops come only from the swap), and what the kit update will ban: x1 flops,
# latches and clock gates, and SLVT inverted and-or and or-and cells of three or more inputs
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* \
	DFFHQx4* DFFL* SDF* \
	DFF*x1* DHLx1* DLLx1* ICGx1* DFFASRHQNx1* \
	AOI*_ASAP7_75t_SL OAI*_ASAP7_75t_SL A2O1A1I*_ASAP7_75t_SL A2O1A1O1I*_ASAP7_75t_SL \
	O2A1O1I*_ASAP7_75t_SL MAJI*_ASAP7_75t_SL
export DONT_USE_CELLS

# RTL by level
PKG := rtl/me_pkg.sv
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
PART_RTL := $(sort $(wildcard rtl/part/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))
INCLUDE_DIRS :=

me_part_RTL := $(PKG) $(COMMON_RTL) $(PART_RTL)
me_part_RESETS := rst_n
me_part_CLOCKS := clk

# the partitions are hardened once and placed as macros, so the top's synthesis keeps me_part
# a black box
me_top_RTL := $(PKG) $(COMMON_RTL) $(PART_RTL) $(TOP_RTL)
me_top_BLACKBOXES := me_part
me_top_RESETS := rst_n axil_aresetn
me_top_CLOCKS := clk

me_part_BENCH_TOP := me_part_tb
me_part_BENCH := tb/me_part_tb.sv
me_part_RUNS := workload group_shapes edges all_rejected early_termination refresh_penalty backpressure \
	reset writes_during_search
me_top_BENCH_TOP := me_top_tb
me_top_BENCH := tb/me_top_bench_pkg.sv tb/me_top_fetch.sv tb/me_top_rate_control.sv \
	tb/me_top_axil_master.sv tb/me_top_collector.sv tb/me_top_tb.sv
me_top_RUNS := workload held_partition backpressure axil reset_core reset_register reset_both \
	reset_phase bitmap_during_search

include tools/tools.mk
-include flow/layout.mk
include flow/netsim.mk

.PHONY: all synth synth-part synth-top eq-part eq-part-placed early-part early-top \
	bench ci-synth ci test clean-synth model-test function-part function-top ci-layout sim-part sim-top

all: synth

# synthesis
synth: synth-part synth-top
synth-part: $(BUILD)/me_part/synth/me_part.v
synth-top: $(BUILD)/me_top/synth/me_top.v

$(BUILD)/me_part/synth/me_part.v: $(me_part_RTL) constraints/me_part.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,me_part)

$(BUILD)/me_top/synth/me_top.v: $(me_top_RTL) constraints/me_top.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,me_top)

# equivalence checking against the RTL
eq-part: $(BUILD)/me_part/synth/me_part.v
	$(call check_equivalence,me_part,$<,$(REAL_BUILD)/me_part/eq/synth,synth)

eq-part-placed: $(BUILD)/me_part/place/me_part.v $(BUILD)/me_part/synth/me_part.v
	$(call check_equivalence,me_part,$<,$(REAL_BUILD)/me_part/eq/place,placed)

# constraints and taps before routing
early-part: $(BUILD)/me_part/place/me_part.def
	signoff run signoff/me_part.toml --early $< --out $(BUILD)/signoff/early_part

early-top: $(BUILD)/me_top/synth/me_top.v
	signoff run signoff/me_top.toml --early $< --out $(BUILD)/signoff/early_top

# reference model, sources, lock, benches and mutants
# each sign-off run has its own folder, since a run empties it first
model-test:
	python3 -m pytest -q model

function-part:
	signoff run signoff/me_part.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function_part

function-top:
	signoff run signoff/me_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function_top

bench: function-part function-top

# the same benches in the four-state simulator
sim-part:
	@$(call simulate,me_part)

sim-top:
	@$(call simulate,me_top)

# continuous integration
# the benches and mutants run beside the partition's flow to global placement
ci-synth: synth-part synth-top eq-part

ci-layout: ci-place-part eq-part-placed early-part early-top check-selftest

ci:
	$(MAKE) model-test
	$(MAKE) -j 3 function-part function-top ci-layout sim-part sim-top

test: ci

clean-synth:
	rm -rf $(BUILD)/me_part/synth $(BUILD)/me_top/synth $(REAL_BUILD)/me_part/eq
