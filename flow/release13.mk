# Release 1.3, the 1.2 GHz speed grade, is built from a copy of release 1.2's patched sources
# (release 1.2's copy with the patches in eco/release-1.2/ applied in name order, so that the
# metal ECO's change is in the RTL) with release-1.3/ over the tree. It builds on the updated
# kit in a folder of its own, so that releases 1.0 to 1.2 keep their sources, scripts and
# databases.
RELEASE13_BUILD ?= $(REAL_BUILD)/release13
RELEASE13_SOURCE ?= $(RELEASE13_BUILD)-source

.PHONY: release13-source

# files whose content is unchanged keep their dates
release13-source:
	@mkdir -p $(RELEASE13_BUILD) && stage=$$(mktemp -d $(RELEASE13_BUILD)-stage.XXXXXX) && \
	cp -r $(RELEASE11_TREE) model $$stage/ && rm -rf $$stage/tools/release-1.1 $$stage/tools/release-1.2 \
		$$stage/tools/release-1.3 && \
	cp -r release-1.1/. $$stage/ && cp -r tools/release-1.1/. $$stage/tools/ && \
	cp -r release-1.2/. $$stage/ && { [ ! -d tools/release-1.2 ] || cp -r tools/release-1.2/. $$stage/tools/; } && \
	for patch in $(abspath $(RELEASE12_PATCHES)); do patch -s -p1 -d $$stage <$$patch || exit 1; done && \
	find $$stage -name '*.orig' -delete && \
	cp -r release-1.3/. $$stage/ && { [ ! -d tools/release-1.3 ] || cp -r tools/release-1.3/. $$stage/tools/; } && \
	rm -rf $$stage/tools/release-1.1 $$stage/tools/release-1.2 $$stage/tools/release-1.3 && \
	mkdir -p $(RELEASE13_SOURCE) && rsync -r --checksum --delete --exclude /build $$stage/ $(RELEASE13_SOURCE)/ && \
	rm -rf $$stage
	@ln -sfn $(RELEASE13_BUILD) $(RELEASE13_SOURCE)/build
	@echo "release 1.3 sources in $(RELEASE13_SOURCE)"

# any target of the copy, as release13/TARGET, on the updated kit: synthesis and every
# repair bar the kit update's cells
RELEASE13_KIT = PLATFORM_DIR=$(RELEASE13_BUILD)/kit_update/platform \
	DONT_USE_CELLS="$(DONT_USE_CELLS) $$(tr '\n' ' ' <$(RELEASE13_BUILD)/kit_update/dont_use.txt)"

release13/%: release13-source
	$(MAKE) -C $(RELEASE13_SOURCE) kit-update kit-platform
	$(MAKE) -C $(RELEASE13_SOURCE) $(RELEASE13_KIT) $*

# sign-off of release 1.3
# The partition's run goes first, since the top's level and power checks read its report. The top's
# power settings name the bumps that its floorplan placed.
RELEASE13_RUNS = $(abspath $(SIGNOFF_OUT))

.PHONY: release13-layout release13-signoff-part release13-signoff-top release13-power release13-checks release13

# With make -j 2 the top is laid out on the partition's views while the partition's run
# goes on.
release13-layout: release13/layout-part
	$(MAKE) release13/layout-top

release13-signoff-part: release13/layout-part
	$(call keep_status,me_part_release13,signoff run signoff/me_part_release13.toml -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/me_part_release13 $(RECORD))

release13-power:
	@{ printf '[power]\nworkload = "test=workload"\n'; cat $(RELEASE13_BUILD)/me_top/floorplan/sources.toml; } \
		>$(RELEASE13_BUILD)/me_top/floorplan/signoff_power.toml

release13-signoff-top: release13-layout release13-signoff-part
	$(MAKE) release13-power
	$(call keep_status,me_top_release13,signoff run signoff/me_top_release13.toml -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/me_top_release13 $(RECORD))

# the own checks, in the copy and on the runs: flat timing of the hierarchy, the final
# layouts, scan flushes, the four-state reset, the IR split, the top's power against its
# partitions', no banned cell, the spares, the clock report, both abstracts and spare grids
# against release 1.2's and the request path's registers
# Each line's targets run one after another, since each runs make again in the copy, and
# two of those side by side race on the copy's input stamps.
RELEASE13_FLAT = FLAT_TOP_RUN=$(RELEASE13_RUNS)/me_top_release13 FLAT_PART_RUN=$(RELEASE13_RUNS)/me_part_release13
RELEASE13_IR = IR_PART_RUN=$(RELEASE13_RUNS)/me_part_release13 IR_TOP_RUN=$(RELEASE13_RUNS)/me_top_release13

release13-checks: release13-signoff-top
	$(call keep_status,checks_release13,status=0; \
	$(MAKE) -j1 release13/flat-timing $(RELEASE13_FLAT) || status=1; \
	$(MAKE) -j1 release13/check-final-part release13/check-final-top || status=1; \
	$(MAKE) -j1 release13/scan-flush-part release13/scan-flush-top release13/reset-x-top || status=1; \
	$(MAKE) -j1 release13/ir-split $(RELEASE13_IR) || status=1; \
	$(MAKE) -j1 release13/top-power release13/top-power-selftest $(RELEASE13_IR) || status=1; \
	$(MAKE) -j1 release13/banned-none release13/check-spares release13/check-spares-selftest || status=1; \
	$(MAKE) -j1 release13/clock-balance release13/clock-balance-selftest $(RELEASE13_FLAT) \
		CLOCK_VIEW_DIR=$(RELEASE13_BUILD)/me_part/views || status=1; \
	$(MAKE) -j1 release13/abstract-pins release13/abstract-pins-selftest || status=1; \
	$(MAKE) -j1 release13/request-path release13/request-path-selftest || status=1; \
	$(MAKE) -j1 release13/spare-places release13/spare-places-selftest || status=1; \
	exit $$status)

# release 1.3 alone: both levels, their sign-off runs, views and own checks, then a summary
# that fails on any step that failed or did not run
RELEASE13_STEPS := me_part_release13 me_top_release13 checks_release13

release13: release13-checks
	$(call summarize_steps,$(RELEASE13_STEPS))

# benches, mutants and coverage of the copy, for continuous integration
# The top's configuration includes the power settings that its floorplan writes; before
# any floorplan these runs need only the workload, which is what they get.
.PHONY: model-test-release13 release13-function-power function-part-release13 function-top-release13

model-test-release13: release13-source
	cd $(RELEASE13_SOURCE) && python3 -m pytest -q -p no:cacheprovider model

release13-function-power: release13/kit-platform
	@if [ ! -f $(RELEASE13_BUILD)/me_top/floorplan/sources.toml ]; then mkdir -p $(RELEASE13_BUILD)/me_top/floorplan; \
		printf '[power]\nworkload = "test=workload"\n' >$(RELEASE13_BUILD)/me_top/floorplan/signoff_power.toml; fi

function-part-release13: release13/kit-platform
	signoff run signoff/me_part_release13.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function_part_release13

function-top-release13: release13-function-power
	signoff run signoff/me_top_release13.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function_top_release13

# the layout jobs of continuous integration: the partition through global placement with its
# own checks, equivalence of the placed netlist with release 1.3's RTL, and the early runs of
# both levels on their own constraints
.PHONY: ci-layout-release13

ci-layout-release13: release13-function-power
	$(MAKE) -C $(RELEASE13_SOURCE) $(RELEASE13_KIT) ci-place-part eq-part-placed synth-top
	signoff run signoff/me_part_release13.toml --early $(RELEASE13_BUILD)/me_part/place/me_part.def \
		--out $(BUILD)/signoff/early_part_release13
	signoff run signoff/me_top_release13.toml --early $(RELEASE13_BUILD)/me_top/synth/me_top.v \
		--out $(BUILD)/signoff/early_top_release13

# clock report
# The mean clock arrival at the registers of each tap of the top and of each partition,
# against the mean of clk at all registers, read flat from the runs' netlists and
# parasitics in each mode at the slow and fast corners. CLOCK_VIEW_DIR, if given, names
# the folder of the partition's timing views, for the partitions' means in the top's own
# timing.
CLOCK_DIR ?= $(BUILD)/clock_balance
CLOCK_SDC_DIR ?= constraints
CLOCK_BALANCE_PS ?= 10
CLOCK_VIEW_DIR ?=
clock_env = FLAT_CORNER=$(2) FLAT_SDC='$(CLOCK_SDC_DIR)/me_top.$(1).sdc $(3)' PLATFORM_DIR=$(PLATFORM_DIR) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(2).spef \
	FLAT_PART_NETLIST=$(FLAT_PART_RUN)/layout/final.v FLAT_PART_SPEF=$(FLAT_PART_RUN)/parasitics/$(2).spef \
	FLAT_PART_VIEW=$(if $(CLOCK_VIEW_DIR),$(CLOCK_VIEW_DIR)/me_part_$(2).lib) CLOCK_BALANCE_PS=$(CLOCK_BALANCE_PS) \
	FLAT_REPORT_DIR=$(CLOCK_DIR)/$(1)_$(2)

# run $(1) with the settings $(2); a run that prints no verdict has failed
define run_clock
{ mkdir -p $(CLOCK_DIR); env $(2) timeout 1800 $(PNR) -threads $(THREADS) -exit scripts/clock_balance.tcl \
	>$(CLOCK_DIR)/$(1).log 2>&1 || status=1; \
	grep -h '^PASS clock_balance:\|^FAIL clock_balance:\|^  ' $(CLOCK_DIR)/$(1).log || { tail -n 5 $(CLOCK_DIR)/$(1).log; status=1; }; \
	grep -q '^PASS clock_balance:' $(CLOCK_DIR)/$(1).log || status=1; }
endef

.PHONY: clock-balance clock-balance-selftest

clock-balance:
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
		echo "$(mode) $(corner)"; $(call run_clock,$(mode)_$(corner),$(call clock_env,$(mode),$(corner)));)) exit $$status

# The same check must fail on runs that are missing, and on column 3's tap held back by
# about 50 ps, which must move that group's mean by 40 to 60 ps and flag it where the same
# layout without the delay does not.
CLOCK_SHIFTED = column3
clock_mean = $$(awk '$$1 == "$(CLOCK_SHIFTED)" {print $$5}' $(CLOCK_DIR)/$(1)/groups.rpt 2>/dev/null)

clock-balance-selftest:
	@rm -rf $(CLOCK_DIR)/selftest_*; status=0; \
	$(call run_clock,selftest_missing,$(call clock_env,func,SS) FLAT_PART_NETLIST=$(CLOCK_DIR)/selftest_none/final.v \
		FLAT_REPORT_DIR=$(CLOCK_DIR)/selftest_missing); \
	if [ $$status -eq 1 ] && grep -q '^  missing ' $(CLOCK_DIR)/selftest_missing.log; then echo "clock balance fails on a missing netlist"; \
	else echo "clock balance passed or broke on a missing netlist"; exit 1; fi; \
	status=0; $(call run_clock,selftest_base,$(call clock_env,func,SS) FLAT_REPORT_DIR=$(CLOCK_DIR)/selftest_base); \
	status=0; $(call run_clock,selftest_shift,$(call clock_env,func,SS,tests/cases/checks/clock_balance_shift.sdc) \
		FLAT_REPORT_DIR=$(CLOCK_DIR)/selftest_shift); \
	moved=$$(awk -v base="$(call clock_mean,selftest_base)" -v shifted="$(call clock_mean,selftest_shift)" \
		'BEGIN {if (base == "" || shifted == "") print "none"; else printf "%.1f", shifted - base}'); \
	echo "$(CLOCK_SHIFTED) moved by $$moved ps"; \
	if [ $$status -eq 1 ] && grep -q '^  $(CLOCK_SHIFTED): mean' $(CLOCK_DIR)/selftest_shift.log && \
		! grep -q '^  $(CLOCK_SHIFTED): mean' $(CLOCK_DIR)/selftest_base.log && \
		awk -v moved="$$moved" 'BEGIN {exit !(moved != "none" && moved >= 40 && moved <= 60)}'; then \
		echo "clock balance fails on a shifted tap"; \
	else echo "clock balance passed or broke on a shifted tap"; exit 1; fi

# four-state simulator runs of the copy, at release 1.3's clock
# The copy's benches read tb/me_release_pkg.sv, which the locked file lists lack, and run what
# the copy's designs list, the flag and register runs included. The partition's runs also bind
# the early-termination loop check, and a run in which it measured no fine search fails.
RELEASE13_SIM_PERIOD_NS ?= 0.833
release13_runs = $(shell sed -n 's/^ *"+test=\([a-z_]*\)",\{0,1\}$$/\1/p' designs/$(1)_release13.json)

.PHONY: sim-part-release13 sim-top-release13

sim-part-release13: release13-source
	$(MAKE) -C $(RELEASE13_SOURCE) sim-part SIM_PERIOD_NS=$(RELEASE13_SIM_PERIOD_NS) \
		me_part_BENCH="tb/me_release_pkg.sv $(me_part_BENCH) tb/me_search_loop_check.sv" \
		me_part_RUNS="$(call release13_runs,me_part)"
	@status=0; for run in $(call release13_runs,me_part); do \
		grep -q '^early-termination loop: search ' $(RELEASE13_BUILD)/me_part/sim/$$run.log || \
		{ echo "FAIL me_part $$run: the early-termination loop check measured no fine search"; status=1; }; \
	done; exit $$status

sim-top-release13: release13-source
	$(MAKE) -C $(RELEASE13_SOURCE) sim-top SIM_PERIOD_NS=$(RELEASE13_SIM_PERIOD_NS) \
		me_top_BENCH="tb/me_release_pkg.sv $(me_top_BENCH)" me_top_RUNS="$(call release13_runs,me_top)"

# abstracts against release 1.2's
# Both levels must keep release 1.2's outline and every pin shape, so that the speed grade
# drops into its place. The tables come from release 1.2's signed-off abstracts, written by
# scripts/abstract_pins.py. The comparison must fail on a table with one pin moved.
.PHONY: abstract-pins abstract-pins-selftest

abstract-pins: $(PART_BUILD)/views/me_part.lef $(TOP_BUILD)/views/me_top.lef
	@status=0; \
	python3 scripts/abstract_pins.py compare $(PART_BUILD)/views/me_part.lef tests/cases/abstract/me_part_release12.txt || status=1; \
	python3 scripts/abstract_pins.py compare $(TOP_BUILD)/views/me_top.lef tests/cases/abstract/me_top_release12.txt || status=1; \
	exit $$status

abstract-pins-selftest: $(PART_BUILD)/views/me_part.lef
	@if python3 scripts/abstract_pins.py compare $(PART_BUILD)/views/me_part.lef tests/cases/checks/abstract_pins_moved.txt \
		>$(BUILD)/abstract_pins_selftest.log 2>&1; then echo "abstract pins passed a moved pin"; exit 1; \
	elif grep -q '^FAIL abstract_pins:' $(BUILD)/abstract_pins_selftest.log; then echo "abstract pins fail on a moved pin"; \
	else echo "abstract pins broke on a moved pin"; cat $(BUILD)/abstract_pins_selftest.log; exit 1; fi

# request path
# No two successive request-path registers may stand further apart than a column pitch.
# The check must fail on release 1.2's placement of them.
.PHONY: request-path request-path-selftest

request-path: $(TOP_BUILD)/final/me_top.def
	@python3 scripts/request_path.py $<

request-path-selftest:
	@if python3 scripts/request_path.py tests/cases/checks/request_path.def >$(BUILD)/request_path_selftest.log 2>&1; then \
		echo "request path passed release 1.2's placement"; exit 1; \
	elif grep -q '^FAIL request_path:' $(BUILD)/request_path_selftest.log; then echo "request path fails on release 1.2's placement"; \
	else echo "request path broke on release 1.2's placement"; cat $(BUILD)/request_path_selftest.log; exit 1; fi

# spare cells against release 1.2's
# Every spare cell of both levels must stand where release 1.2 has it, of the same kind and
# orientation. The tables come from release 1.2's signed-off layouts, written by
# scripts/spare_places.py. The comparison must fail on a table with one spare moved.
.PHONY: spare-places spare-places-selftest

spare-places: $(PART_BUILD)/final/me_part.def $(TOP_BUILD)/final/me_top.def
	@status=0; \
	python3 scripts/spare_places.py compare $(PART_BUILD)/final/me_part.def tests/cases/abstract/me_part_release12_spares.txt || status=1; \
	python3 scripts/spare_places.py compare $(TOP_BUILD)/final/me_top.def tests/cases/abstract/me_top_release12_spares.txt || status=1; \
	exit $$status

spare-places-selftest: $(PART_BUILD)/final/me_part.def
	@if python3 scripts/spare_places.py compare $(PART_BUILD)/final/me_part.def tests/cases/checks/spare_places_moved.txt \
		>$(BUILD)/spare_places_selftest.log 2>&1; then echo "spare places passed a moved spare"; exit 1; \
	elif grep -q '^FAIL spare_places:' $(BUILD)/spare_places_selftest.log; then echo "spare places fail on a moved spare"; \
	else echo "spare places broke on a moved spare"; cat $(BUILD)/spare_places_selftest.log; exit 1; fi
