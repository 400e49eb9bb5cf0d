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
# the platform's own bar on thin cells, and flops that the scan swap can't take: DFFHQx4 has
# no scan twin, scan flops come only from the swap, and no flop may have a reset pin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFFASRHQN*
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
include flow/eco.mk
include flow/release.mk
include flow/release12.mk
include flow/release13.mk
-include flow/metal_eco.mk
include flow/netsim.mk
include tools/study.mk

.PHONY: all synth synth-part synth-top eq-part eq-part-placed early-part early-top \
	bench function-part-release11 ci-synth ci test clean-synth model-test function-part function-top ci-layout sim-part sim-top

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

# reference model, sources, lock, benches, mutants and coverage
# each sign-off run has its own folder, since a run empties it first
model-test:
	python3 -m pytest -q model

function-part:
	signoff run signoff/me_part.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function_part

function-top:
	signoff run signoff/me_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function_top

bench: function-part function-top

# release 1.1's partition, from its copy of the sources
function-part-release11: release11/kit-platform
	signoff run signoff/me_part_release11.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function_part_release11

# the same benches in the four-state simulator
sim-part:
	@$(call simulate,me_part)

sim-top:
	@$(call simulate,me_top)

# continuous integration
# the benches and mutants run beside the partition's flow to global placement
ci-synth: synth-part synth-top eq-part

ci-layout: ci-layout-release13 check-selftest eco-selftest top-power-selftest

ci:
	$(MAKE) model-test model-test-release13
	$(MAKE) -j 4 function-part function-top function-part-release13 function-top-release13 ci-layout sim-part sim-top \
		sim-part-release13 sim-top-release13

test: ci

clean-synth:
	rm -rf $(BUILD)/me_part/synth $(BUILD)/me_top/synth $(REAL_BUILD)/me_part/eq

# sign-off
# make signoff builds and judges the current release, release 1.3 (flow/release13.mk), at
# both levels with every own check. Releases 1.0, 1.1 and 1.2 keep targets of their own,
# release10, release11 and release12 (release 1.2's base and its metal ECO).
#
# make release10 rebuilds the first release's partition and top to GDS and judges them,
# then the kit-update ECO of each level, since each top's run needs its partition's to
# stand on the same GDS. With make -j 2 the layouts and ECOs go on beside the runs, which
# follow one another. Each release's own checks run once its top's run is over, and a
# failed check or run is reported without stopping the others; the summary at the end
# fails if any did.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STATUS := $(BUILD)/signoff_status
RECORD ?=

.PHONY: signoff release10 signoff-part signoff-top signoff-part-eco signoff-top-eco layout-top-on-part \
	eco-level-part eco-level-top checks-release checks-eco flat-timing flat-timing-selftest ir-split \
	ir-split-selftest top-power top-power-selftest

# run $(2) and write its exit status to $(SIGNOFF_STATUS)/$(1)
define keep_status
@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$(1); \
( $(2) ); echo $$? > $(SIGNOFF_STATUS)/$(1)
endef

# a release's summary: each step's exit status, and a sign-off run's verdict, since SIGNOFF
# OPEN exits 0 and is not signed off
define summarize_steps
@status=0; for step in $(1); do \
	verdict=$$(sed -n 's/.*"verdict": *"\([A-Z]*\)".*/\1/p' $(SIGNOFF_OUT)/$$step/report.json 2>/dev/null | head -n 1); \
	if [ ! -f $(SIGNOFF_STATUS)/$$step ]; then echo "FAIL $$step: did not run"; status=1; \
	elif [ "$$(cat $(SIGNOFF_STATUS)/$$step)" != 0 ]; then echo "FAIL $$step: exit $$(cat $(SIGNOFF_STATUS)/$$step)"; status=1; \
	elif [ -n "$$verdict" ] && [ "$$verdict" != PASS ]; then echo "$$verdict $$step: not signed off"; status=1; \
	else echo "PASS $$step"; fi; done; exit $$status
endef

signoff-part: layout-part
	$(call keep_status,me_part,signoff run signoff/me_part.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/me_part $(RECORD))

# With make -j 2 the top is laid out on the partition's views while the partition's run
# goes on. The top's run follows that run, since its level check reads the partition's report.
layout-top-on-part: layout-part
	$(MAKE) layout-top

signoff-top: layout-top-on-part signoff-part
	$(call keep_status,me_top,signoff run signoff/me_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/me_top $(RECORD))

# the ECO of each level on the first release's layout, with its views and own checks
eco-level-part: layout-part
	$(MAKE) eco-part eco-views-part
	$(call keep_status,check_eco_part,$(MAKE) check-eco-part)

eco-level-top: layout-top-on-part eco-level-part
	$(MAKE) eco-top eco-views-top
	$(call keep_status,check_eco_top,$(MAKE) check-eco-top)

signoff-part-eco: eco-level-part
	$(call keep_status,me_part_eco,signoff run signoff/me_part_eco.toml -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/me_part_eco $(RECORD))

signoff-top-eco: eco-level-top signoff-part-eco
	$(call keep_status,me_top_eco,signoff run signoff/me_top_eco.toml -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/me_top_eco $(RECORD))

# one sign-off run at a time when all are asked for
ifneq ($(filter release10,$(MAKECMDGOALS)),)
signoff-part-eco: | signoff-top
endif

# flat timing of the whole hierarchy, from the netlists and parasitics that the sign-off
# runs wrote, in each mode at the slow and fast corners
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_TOP_RUN ?= $(SIGNOFF_OUT)/me_top
FLAT_PART_RUN ?= $(SIGNOFF_OUT)/me_part
FLAT_DIR ?= $(BUILD)/flat
flat_env = FLAT_CORNER=$(2) FLAT_SDC=constraints/me_top.$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(2).spef \
	FLAT_PART_NETLIST=$(FLAT_PART_RUN)/layout/final.v FLAT_PART_SPEF=$(FLAT_PART_RUN)/parasitics/$(2).spef \
	FLAT_REPORT_DIR=$(FLAT_DIR)/$(1)_$(2)

# run $(1) with the settings $(2); a run that prints no verdict has failed
define run_flat
{ mkdir -p $(FLAT_DIR); env $(2) $(PNR) -exit scripts/flat_timing.tcl >$(FLAT_DIR)/$(1).log 2>&1 || status=1; \
	grep -h '^PASS flat_timing:\|^FAIL flat_timing:\|^  ' $(FLAT_DIR)/$(1).log || { tail -n 5 $(FLAT_DIR)/$(1).log; status=1; }; \
	grep -q '^PASS flat_timing:' $(FLAT_DIR)/$(1).log || status=1; }
endef

flat-timing:
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
		echo "$(mode) $(corner)"; $(call run_flat,$(mode)_$(corner),$(call flat_env,$(mode),$(corner)));)) exit $$status

# the same check fails on a period that no layout meets
flat-timing-selftest:
	@status=0; $(call run_flat,selftest,$(call flat_env,func,SS) \
		FLAT_SDC='constraints/me_top.func.sdc tests/cases/checks/flat_timing.sdc' FLAT_REPORT_DIR=$(FLAT_DIR)/selftest); \
	if [ $$status -eq 1 ] && grep -q '^FAIL flat_timing:' $(FLAT_DIR)/selftest.log; then echo "flat timing fails on its bad input"; \
	else echo "flat timing passed or broke on its bad input"; exit 1; fi

# each rail's drop at both levels, read from the runs, within the split of the 3%
IR_PART_RUN ?= $(SIGNOFF_OUT)/me_part
IR_TOP_RUN ?= $(SIGNOFF_OUT)/me_top
ir-split:
	python3 scripts/ir_split.py $(IR_PART_RUN)/report.json $(IR_TOP_RUN)/report.json

# the same check fails on a partition over its share
ir-split-selftest:
	@if python3 scripts/ir_split.py tests/cases/checks/ir_split/me_part.json tests/cases/checks/ir_split/me_top.json \
		>$(BUILD)/ir_split_selftest.log 2>&1; then echo "ir split passed its bad input"; exit 1; \
	elif grep -q '^FAIL ir_split:' $(BUILD)/ir_split_selftest.log; then echo "ir split fails on its bad input"; \
	else echo "ir split broke on its bad input"; cat $(BUILD)/ir_split_selftest.log; exit 1; fi

# the top's power figure holds its eight partitions at the power of the partition's run
top-power:
	python3 scripts/top_power.py $(IR_PART_RUN)/report.json $(IR_TOP_RUN)/report.json

# the same check fails on a top whose run counted no partition power
top-power-selftest:
	@if python3 scripts/top_power.py tests/cases/checks/top_power/me_part.json tests/cases/checks/top_power/me_top.json \
		>$(BUILD)/top_power_selftest.log 2>&1; then echo "top power passed its bad input"; exit 1; \
	elif grep -q '^FAIL top_power:' $(BUILD)/top_power_selftest.log; then echo "top power fails on its bad input"; \
	else echo "top power broke on its bad input"; cat $(BUILD)/top_power_selftest.log; exit 1; fi

# the own checks of the first release, and the same on the post-ECO netlists and runs
checks-release: signoff-top
	$(call keep_status,checks_release,status=0; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) flat-timing-selftest || status=1; \
	$(MAKE) check-final-part check-final-top check-selftest || status=1; \
	$(MAKE) scan-flush-part scan-flush-top reset-x-top netsim-selftest || status=1; \
	$(MAKE) ir-split ir-split-selftest || status=1; \
	$(MAKE) count-banned eco-selftest || status=1; \
	exit $$status)

ECO_NETSIM = NETSIM=$(BUILD)/netsim_eco NETSIM_PART_NETLIST=$(ECO_PART)/final/me_part.v \
	NETSIM_TOP_NETLIST=$(ECO_TOP)/final/me_top.v

checks-eco: signoff-top-eco
	$(call keep_status,checks_eco,status=0; \
	$(MAKE) flat-timing FLAT_TOP_RUN=$(SIGNOFF_OUT)/me_top_eco FLAT_PART_RUN=$(SIGNOFF_OUT)/me_part_eco \
		FLAT_DIR=$(BUILD)/flat_eco || status=1; \
	$(MAKE) scan-flush-part scan-flush-top reset-x-top $(ECO_NETSIM) || status=1; \
	$(MAKE) ir-split IR_PART_RUN=$(SIGNOFF_OUT)/me_part_eco IR_TOP_RUN=$(SIGNOFF_OUT)/me_top_eco || status=1; \
	exit $$status)

RELEASE10_STEPS := me_part me_top check_eco_part check_eco_top me_part_eco me_top_eco checks_release checks_eco

release10: signoff-part signoff-top eco-level-part eco-level-top signoff-part-eco signoff-top-eco \
		checks-release checks-eco
	$(call summarize_steps,$(RELEASE10_STEPS))

signoff: release13

# The benches, mutants and coverage of releases 1.1 and 1.2, whose inputs no longer
# change, run with their release's target instead of in continuous integration, after
# its sign-off runs.
.PHONY: release11-function release12-function

release11-function: | release11-checks
	$(call keep_status,function_release11,$(MAKE) function-part-release11)

release12-function: | release12-eco-checks
	$(call keep_status,function_release12,$(MAKE) model-test-release12 && $(MAKE) function-part-release12 \
		function-top-release12 function-part-release12-eco function-top-release12-eco)

# Release 1.0's layout jobs, its partition through global placement with the own checks,
# equivalence of the placed netlist and the early runs of both levels, run with its target
# for the same reason.
.PHONY: release10-layout-jobs

release10-layout-jobs: | checks-eco
	$(call keep_status,layout_jobs_release10,$(MAKE) ci-place-part eq-part-placed early-part early-top)

release10: release10-layout-jobs
release11: release11-function
release12: release12-function
RELEASE10_STEPS += layout_jobs_release10
RELEASE11_STEPS += function_release11
RELEASE12_STEPS += function_release12
