ECO_BUILD ?= $(BUILD)/eco
KIT_UPDATE ?= $(BUILD)/kit_update
ECO_PART := $(ECO_BUILD)/me_part
ECO_TOP := $(ECO_BUILD)/me_top
ECO_FLOW := flow/eco/eco.tcl flow/lib/common.tcl tools/pnr_hooks.tcl

.PHONY: kit-update eco-part eco-top eco-views-part eco-views-top check-eco-part check-eco-top eco-selftest count-banned

# the updated platform: banned cells, layer RC and extraction rules
kit-update: $(KIT_UPDATE)/changes.txt

$(KIT_UPDATE)/changes.txt $(KIT_UPDATE)/banned.txt $(KIT_UPDATE)/dont_use.txt $(KIT_UPDATE)/layer_rc.tcl \
		$(KIT_UPDATE)/rcx_patterns.rules &: scripts/kit_update.py scripts/banned_cells.py
	@mkdir -p $(KIT_UPDATE)
	python3 scripts/kit_update.py --platform-dir $(PLATFORM_DIR) --out-dir $(KIT_UPDATE) \
		>$(KIT_UPDATE)/kit_update.log 2>&1 || { tail -n 5 $(KIT_UPDATE)/kit_update.log; exit 1; }
	@grep -h '^PASS\|^  changed' $(KIT_UPDATE)/kit_update.log

# The frozen databases are copied before the ECO reads them, so that a later build of the
# first release leaves the ECO's start as it was. They are hashed into the stamps but are
# no prerequisites, so that the ECO's make never runs the first release's own rules.
ECO_PART_FROM ?= $(PART_BUILD)/final
ECO_TOP_FROM ?= $(TOP_BUILD)/final

$(ECO_PART)/start/inputs.sha256: FORCE
	$(call stamp,$(ECO_PART_FROM)/me_part.odb $(ECO_PART_FROM)/me_part.def)

$(ECO_PART)/start/me_part.odb $(ECO_PART)/start/me_part.def &: $(ECO_PART)/start/inputs.sha256
	cp $(ECO_PART_FROM)/me_part.odb $(ECO_PART_FROM)/me_part.def $(@D)/

$(ECO_TOP)/start/inputs.sha256: FORCE
	$(call stamp,$(ECO_TOP_FROM)/me_top.odb $(ECO_TOP_FROM)/me_top.def)

$(ECO_TOP)/start/me_top.odb $(ECO_TOP)/start/me_top.def &: $(ECO_TOP)/start/inputs.sha256
	cp $(ECO_TOP_FROM)/me_top.odb $(ECO_TOP_FROM)/me_top.def $(@D)/

# partition
ECO_PART_ENV = ECO_LEVEL=me_part ECO_START=$(ECO_PART)/start/me_part.odb KIT_UPDATE=$(KIT_UPDATE) \
	SDC=$(PART_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_PART)

eco-part: $(ECO_PART)/final/me_part.gds

$(ECO_PART)/final/inputs.sha256: $(ECO_PART)/start/me_part.odb $(KIT_UPDATE)/changes.txt $(PART_SDC) \
		$(ECO_FLOW) flow/me_part/setup.tcl FORCE
	$(call stamp,$(ECO_PART)/start/inputs.sha256 $(KIT_UPDATE)/layer_rc.tcl $(KIT_UPDATE)/banned.txt \
		$(KIT_UPDATE)/rcx_patterns.rules $(PART_SDC) $(ECO_FLOW) flow/me_part/setup.tcl)

$(ECO_PART)/final/me_part.odb $(ECO_PART)/final/me_part.def $(ECO_PART)/final/me_part.v \
		$(ECO_PART)/final/me_part.spef $(ECO_PART)/final/frozen_except.toml &: $(ECO_PART)/final/inputs.sha256
	$(call run_stage,eco,eco,$(ECO_PART_ENV))
	@cat $(@D)/eco.txt

$(ECO_PART)/final/me_part.gds: $(ECO_PART)/final/me_part.def
	$(call stream_gds,$<,$@,$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef),)

# the partition's views after the ECO, for the top's ECO
$(ECO_PART)/views/me_part.lef $(ECO_PART)/views/me_part_SS.lib &: $(ECO_PART)/final/me_part.odb \
		$(ECO_PART)/final/me_part.spef flow/me_part/views.tcl
	$(call run_stage,me_part,views,CORNER=SS $(PART_ENV) BUILD_DIR=$(ECO_PART))
	@mv $(@D)/views.log $(@D)/views_SS.log

$(ECO_PART)/views/me_part_%.lib: $(ECO_PART)/final/me_part.odb $(ECO_PART)/final/me_part.spef flow/me_part/views.tcl
	$(call run_stage,me_part,views,CORNER=$* $(PART_ENV) BUILD_DIR=$(ECO_PART))
	@mv $(@D)/views.log $(@D)/views_$*.log

$(ECO_PART)/views/me_part_TT.lib: | $(ECO_PART)/views/me_part_SS.lib
$(ECO_PART)/views/me_part_FF.lib: | $(ECO_PART)/views/me_part_TT.lib

$(ECO_PART)/views/me_part.%: $(ECO_PART)/final/me_part.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_PART)/views/me_part.%.sdc: constraints/me_part.%.sdc
	@mkdir -p $(@D)
	cp $< $@

eco-views-part: $(ECO_PART)/views/me_part.lef $(foreach corner,$(PART_VIEW_CORNERS),$(ECO_PART)/views/me_part_$(corner).lib) \
	$(foreach kind,v spef gds,$(ECO_PART)/views/me_part.$(kind)) \
	$(foreach mode,$(PART_VIEW_MODES),$(ECO_PART)/views/me_part.$(mode).sdc)

# top, on the partition's views after its ECO
ECO_PART_VIEWS := $(ECO_PART)/views/me_part.lef $(foreach corner,$(PART_VIEW_CORNERS),$(ECO_PART)/views/me_part_$(corner).lib)
ECO_TOP_ENV = ECO_LEVEL=me_top ECO_START=$(ECO_TOP)/start/me_top.odb KIT_UPDATE=$(KIT_UPDATE) \
	SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_TOP) PART_VIEWS=$(ECO_PART)/views

eco-top: $(ECO_TOP)/final/me_top.gds

$(ECO_TOP)/final/inputs.sha256: $(ECO_TOP)/start/me_top.odb $(KIT_UPDATE)/changes.txt $(TOP_SDC) \
		$(ECO_FLOW) flow/me_top/setup.tcl flow/lib/clock.tcl $(ECO_PART_VIEWS) FORCE
	$(call stamp,$(ECO_TOP)/start/inputs.sha256 $(KIT_UPDATE)/layer_rc.tcl $(KIT_UPDATE)/banned.txt \
		$(KIT_UPDATE)/rcx_patterns.rules $(TOP_SDC) $(ECO_FLOW) flow/me_top/setup.tcl flow/lib/clock.tcl \
		$(ECO_PART_VIEWS))

$(ECO_TOP)/final/me_top.odb $(ECO_TOP)/final/me_top.def $(ECO_TOP)/final/me_top.v \
		$(ECO_TOP)/final/me_top.spef $(ECO_TOP)/final/frozen_except.toml &: $(ECO_TOP)/final/inputs.sha256
	$(call run_stage,eco,eco,$(ECO_TOP_ENV))
	@cat $(@D)/eco.txt

ECO_PART_GDS = $(wildcard $(ECO_PART)/final/me_part.gds)
$(ECO_TOP)/final/me_top.gds: $(ECO_TOP)/final/me_top.def
	$(call stream_gds,$<,$@,$(ECO_PART)/views/me_part.lef,$(ECO_PART_GDS))

# the top's views after the ECO, each corner with the partition's view after its own ECO
ECO_TOP_VIEW_ENV = $(TOP_ENV) BUILD_DIR=$(ECO_TOP) PART_VIEWS=$(ECO_PART)/views

$(ECO_TOP)/views/me_top.lef $(ECO_TOP)/views/me_top_SS.lib &: $(ECO_TOP)/final/me_top.odb \
		$(ECO_TOP)/final/me_top.spef flow/me_top/views.tcl
	$(call run_stage,me_top,views,CORNER=SS $(ECO_TOP_VIEW_ENV))
	@mv $(@D)/views.log $(@D)/views_SS.log
	@grep -h "straps on M9\|^worst slack" $(@D)/views_SS.log

$(ECO_TOP)/views/me_top_%.lib: $(ECO_TOP)/final/me_top.odb $(ECO_TOP)/final/me_top.spef flow/me_top/views.tcl
	$(call run_stage,me_top,views,CORNER=$* $(ECO_TOP_VIEW_ENV))
	@mv $(@D)/views.log $(@D)/views_$*.log
	@grep -h "^worst slack" $(@D)/views_$*.log

$(ECO_TOP)/views/me_top_TT.lib: | $(ECO_TOP)/views/me_top_SS.lib
$(ECO_TOP)/views/me_top_FF.lib: | $(ECO_TOP)/views/me_top_TT.lib

$(ECO_TOP)/views/me_top.%: $(ECO_TOP)/final/me_top.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/views/me_top.%.sdc: constraints/me_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@

eco-views-top: $(ECO_TOP)/views/me_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_TOP)/views/me_top_$(corner).lib) \
	$(foreach kind,v spef gds,$(ECO_TOP)/views/me_top.$(kind)) \
	$(foreach mode,$(TOP_VIEW_MODES),$(ECO_TOP)/views/me_top.$(mode).sdc)

# own checks of the ECO: no banned cell left, the location rule, and utilization
ECO_MOVES_MIN := 90

# check $(1) by the command $(2), logged to $(3); a check that prints no verdict has failed
define run_eco_check
{ $(2) >$(3) 2>&1 || status=1; \
	grep -h '^PASS $(1):\|^FAIL $(1):\|^  ' $(3) || { tail -n 5 $(3); status=1; }; \
	grep -q '^PASS $(1):' $(3) || status=1; }
endef

# level $(1) in folder $(2), checked into $(3)
define check_eco_level
@mkdir -p $(3); status=0; \
$(call run_eco_check,banned_cells,python3 scripts/banned_cells.py count $(2)/final/$(1).v --banned $(KIT_UPDATE)/banned.txt \
	--check,$(3)/banned_netlist.log); \
$(call run_eco_check,banned_cells,python3 scripts/banned_cells.py count $(2)/final/$(1).def --banned $(KIT_UPDATE)/banned.txt \
	--check,$(3)/banned_def.log); \
$(call run_eco_check,eco_moves,python3 scripts/check_eco_moves.py $(2)/start/$(1).def $(2)/final/$(1).def \
	--min-kept $(ECO_MOVES_MIN),$(3)/moves.log); \
exit $$status
endef

check-eco-part: $(ECO_PART)/final/me_part.def $(ECO_PART)/final/me_part.v $(KIT_UPDATE)/banned.txt
	$(call check_eco_level,me_part,$(ECO_PART),$(ECO_PART)/checks)
	@status=0; $(call run_check,utilization,$(ECO_PART)/final/me_part.def,$(PART_CHECK_utilization), \
		$(ECO_PART)/checks/utilization.log); exit $$status

check-eco-top: $(ECO_TOP)/final/me_top.def $(ECO_TOP)/final/me_top.v $(KIT_UPDATE)/banned.txt
	$(call check_eco_level,me_top,$(ECO_TOP),$(ECO_TOP)/checks)

# each of the ECO's checks must fail on its own bad input
ECO_CASES := tests/cases/checks
define expect_failure
{ $(2) >$(3) 2>&1; rc=$$?; \
	if [ $$rc -eq 1 ] && grep -q '^FAIL $(1):' $(3); then grep -h '^FAIL' $(3); \
	else echo "check $(1) passed or broke on its bad input (exit $$rc)"; status=1; fi; }
endef

eco-selftest: $(KIT_UPDATE)/banned.txt
	@mkdir -p $(ECO_BUILD)/selftest; status=0; \
	$(call expect_failure,banned_cells,python3 scripts/banned_cells.py count $(ECO_CASES)/banned/banned.v \
		--banned $(KIT_UPDATE)/banned.txt --check,$(ECO_BUILD)/selftest/banned_netlist.log); \
	$(call expect_failure,banned_cells,python3 scripts/banned_cells.py list --liberty $(ECO_CASES)/banned/malformed.lib, \
		$(ECO_BUILD)/selftest/banned_liberty.log); \
	$(call expect_failure,kit_update,python3 scripts/kit_update.py --platform-dir $(PLATFORM_DIR) \
		--out-dir $(ECO_BUILD)/selftest/kit_update --set-rc $(ECO_CASES)/kit_update/setRC.tcl, \
		$(ECO_BUILD)/selftest/kit_update.log); \
	$(call expect_failure,eco_moves,python3 scripts/check_eco_moves.py $(ECO_CASES)/eco_moves/start.def \
		$(ECO_CASES)/eco_moves/final.def --min-kept $(ECO_MOVES_MIN),$(ECO_BUILD)/selftest/eco_moves.log); \
	exit $$status

# cells of each banned class in the first release, recorded before the ECO takes them out
count-banned: $(KIT_UPDATE)/banned.txt $(PART_BUILD)/final/me_part.v $(TOP_BUILD)/final/me_top.v
	@mkdir -p $(BUILD)/checks; status=0; \
	for netlist in $(PART_BUILD)/final/me_part.v $(TOP_BUILD)/final/me_top.v; do \
		log=$(BUILD)/checks/banned_$$(basename $$netlist .v).log; \
		python3 scripts/banned_cells.py count $$netlist --banned $(KIT_UPDATE)/banned.txt >$$log 2>&1 || status=1; \
		grep -h '^  \|^INFO banned_cells' $$log || status=1; \
	done; exit $$status
