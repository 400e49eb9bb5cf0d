# the metal-only ECO of release 1.2, on the base's routed databases
# Its reference netlists come from the patched copy's synthesis (flow/release12.mk).
METAL_ECO ?= $(BUILD)/metal_eco
METAL_ECO_PART := $(METAL_ECO)/me_part
METAL_ECO_TOP := $(METAL_ECO)/me_top
METAL_ECO_FLOW := flow/eco/metal.tcl flow/lib/metal_eco.tcl flow/lib/common.tcl flow/lib/spares.tcl tools/pnr_hooks.tcl

.PHONY: metal-eco-part metal-eco-top metal-eco-views-part metal-eco-views-top metal-eco-netsim metal-eco-checks \
	check-spares check-spares-selftest

# The base's databases are copied before the ECO reads them, so that a later build of the
# base leaves the ECO's start as it was.
$(METAL_ECO_PART)/start/inputs.sha256: FORCE
	$(call stamp,$(PART_BUILD)/final/me_part.odb $(PART_BUILD)/final/me_part.def)

$(METAL_ECO_PART)/start/me_part.odb $(METAL_ECO_PART)/start/me_part.def &: $(METAL_ECO_PART)/start/inputs.sha256
	cp $(PART_BUILD)/final/me_part.odb $(PART_BUILD)/final/me_part.def $(@D)/

$(METAL_ECO_TOP)/start/inputs.sha256: FORCE
	$(call stamp,$(TOP_BUILD)/final/me_top.odb $(TOP_BUILD)/final/me_top.def)

$(METAL_ECO_TOP)/start/me_top.odb $(METAL_ECO_TOP)/start/me_top.def &: $(METAL_ECO_TOP)/start/inputs.sha256
	cp $(TOP_BUILD)/final/me_top.odb $(TOP_BUILD)/final/me_top.def $(@D)/

# partition
METAL_ECO_PART_ENV = ECO_LEVEL=me_part ECO_START=$(METAL_ECO_PART)/start/me_part.odb SDC=$(PART_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(METAL_ECO_PART)

metal-eco-part: $(METAL_ECO_PART)/final/me_part.gds

$(METAL_ECO_PART)/final/inputs.sha256: $(METAL_ECO_PART)/start/me_part.odb $(PART_SDC) $(METAL_ECO_FLOW) \
		flow/me_part/setup.tcl flow/me_part/metal_eco.tcl FORCE
	$(call stamp,$(METAL_ECO_PART)/start/inputs.sha256 $(PART_SDC) $(METAL_ECO_FLOW) flow/me_part/setup.tcl \
		flow/me_part/metal_eco.tcl)

$(METAL_ECO_PART)/final/me_part.odb $(METAL_ECO_PART)/final/me_part.def $(METAL_ECO_PART)/final/me_part.v \
		$(METAL_ECO_PART)/final/me_part.spef &: $(METAL_ECO_PART)/final/inputs.sha256
	$(call run_stage,eco,metal,$(METAL_ECO_PART_ENV))
	@head -n 1 $(@D)/eco.txt; grep -h "^nets rerouted\|^cells" $(@D)/eco.txt; grep -h "^slack" $(@D)/metal.log

$(METAL_ECO_PART)/final/me_part.gds: $(METAL_ECO_PART)/final/me_part.def
	$(call stream_gds,$<,$@,$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef),)

# The partition's views after the ECO. Its abstract must be the base's, since the top is
# not rerouted against a new one.
METAL_ECO_PART_VIEW_ENV = $(PART_ENV) BUILD_DIR=$(METAL_ECO_PART)

$(METAL_ECO_PART)/views/me_part.lef $(METAL_ECO_PART)/views/me_part_SS.lib &: $(METAL_ECO_PART)/final/me_part.odb \
		$(METAL_ECO_PART)/final/me_part.spef flow/me_part/views.tcl
	$(call run_stage,me_part,views,CORNER=SS $(METAL_ECO_PART_VIEW_ENV))
	@mv $(@D)/views.log $(@D)/views_SS.log

$(METAL_ECO_PART)/views/me_part_%.lib: $(METAL_ECO_PART)/final/me_part.odb $(METAL_ECO_PART)/final/me_part.spef \
		flow/me_part/views.tcl
	$(call run_stage,me_part,views,CORNER=$* $(METAL_ECO_PART_VIEW_ENV))
	@mv $(@D)/views.log $(@D)/views_$*.log

$(METAL_ECO_PART)/views/me_part_TT.lib: | $(METAL_ECO_PART)/views/me_part_SS.lib
$(METAL_ECO_PART)/views/me_part_FF.lib: | $(METAL_ECO_PART)/views/me_part_TT.lib

$(METAL_ECO_PART)/views/me_part.%: $(METAL_ECO_PART)/final/me_part.%
	@mkdir -p $(@D)
	cp $< $@

$(METAL_ECO_PART)/views/me_part.%.sdc: constraints/me_part.%.sdc
	@mkdir -p $(@D)
	cp $< $@

metal-eco-views-part: $(METAL_ECO_PART)/views/me_part.lef \
	$(foreach corner,$(PART_VIEW_CORNERS),$(METAL_ECO_PART)/views/me_part_$(corner).lib) \
	$(foreach kind,v spef gds,$(METAL_ECO_PART)/views/me_part.$(kind)) \
	$(foreach mode,$(PART_VIEW_MODES),$(METAL_ECO_PART)/views/me_part.$(mode).sdc)
	@if cmp -s $(PART_BUILD)/views/me_part.lef $(METAL_ECO_PART)/views/me_part.lef; then \
		echo "PASS abstract: the partition's LEF after the ECO equals the base's"; \
	else echo "FAIL abstract: the partition's LEF after the ECO differs from the base's"; \
		diff $(PART_BUILD)/views/me_part.lef $(METAL_ECO_PART)/views/me_part.lef | head -n 20; exit 1; fi

# top, on the partition's views after its ECO
METAL_ECO_TOP_ENV = ECO_LEVEL=me_top ECO_START=$(METAL_ECO_TOP)/start/me_top.odb SDC=$(TOP_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(METAL_ECO_TOP) PART_VIEWS=$(METAL_ECO_PART)/views
METAL_ECO_PART_VIEWS := $(METAL_ECO_PART)/views/me_part.lef \
	$(foreach corner,$(PART_VIEW_CORNERS),$(METAL_ECO_PART)/views/me_part_$(corner).lib)

metal-eco-top: $(METAL_ECO_TOP)/final/me_top.gds

$(METAL_ECO_TOP)/final/inputs.sha256: $(METAL_ECO_TOP)/start/me_top.odb $(TOP_SDC) $(METAL_ECO_FLOW) \
		flow/me_top/setup.tcl flow/lib/clock.tcl flow/me_top/metal_eco.tcl $(METAL_ECO_PART_VIEWS) FORCE
	$(call stamp,$(METAL_ECO_TOP)/start/inputs.sha256 $(TOP_SDC) $(METAL_ECO_FLOW) flow/me_top/setup.tcl \
		flow/lib/clock.tcl flow/me_top/metal_eco.tcl $(METAL_ECO_PART_VIEWS))

$(METAL_ECO_TOP)/final/me_top.odb $(METAL_ECO_TOP)/final/me_top.def $(METAL_ECO_TOP)/final/me_top.v \
		$(METAL_ECO_TOP)/final/me_top.spef &: $(METAL_ECO_TOP)/final/inputs.sha256
	$(call run_stage,eco,metal,$(METAL_ECO_TOP_ENV))
	@head -n 1 $(@D)/eco.txt; grep -h "^nets rerouted\|^cells" $(@D)/eco.txt; grep -h "^slack" $(@D)/metal.log

$(METAL_ECO_TOP)/final/me_top.gds: $(METAL_ECO_TOP)/final/me_top.def $(METAL_ECO_PART)/final/me_part.gds
	$(call stream_gds,$<,$@,$(METAL_ECO_PART)/views/me_part.lef,$(METAL_ECO_PART)/final/me_part.gds)

# the top's views after the ECO, each corner with the partition's view after its own ECO
METAL_ECO_TOP_VIEW_ENV = $(TOP_ENV) BUILD_DIR=$(METAL_ECO_TOP) PART_VIEWS=$(METAL_ECO_PART)/views

$(METAL_ECO_TOP)/views/me_top.lef $(METAL_ECO_TOP)/views/me_top_SS.lib &: $(METAL_ECO_TOP)/final/me_top.odb \
		$(METAL_ECO_TOP)/final/me_top.spef flow/me_top/views.tcl
	$(call run_stage,me_top,views,CORNER=SS $(METAL_ECO_TOP_VIEW_ENV))
	@mv $(@D)/views.log $(@D)/views_SS.log

$(METAL_ECO_TOP)/views/me_top_%.lib: $(METAL_ECO_TOP)/final/me_top.odb $(METAL_ECO_TOP)/final/me_top.spef \
		flow/me_top/views.tcl
	$(call run_stage,me_top,views,CORNER=$* $(METAL_ECO_TOP_VIEW_ENV))
	@mv $(@D)/views.log $(@D)/views_$*.log

$(METAL_ECO_TOP)/views/me_top_TT.lib: | $(METAL_ECO_TOP)/views/me_top_SS.lib
$(METAL_ECO_TOP)/views/me_top_FF.lib: | $(METAL_ECO_TOP)/views/me_top_TT.lib

$(METAL_ECO_TOP)/views/me_top.%: $(METAL_ECO_TOP)/final/me_top.%
	@mkdir -p $(@D)
	cp $< $@

$(METAL_ECO_TOP)/views/me_top.%.sdc: constraints/me_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@

metal-eco-views-top: $(METAL_ECO_TOP)/views/me_top.lef \
	$(foreach corner,$(TOP_VIEW_CORNERS),$(METAL_ECO_TOP)/views/me_top_$(corner).lib) \
	$(foreach kind,v spef gds,$(METAL_ECO_TOP)/views/me_top.$(kind)) \
	$(foreach mode,$(TOP_VIEW_MODES),$(METAL_ECO_TOP)/views/me_top.$(mode).sdc)

# scan flushes and the four-state reset on the post-ECO netlists
metal-eco-netsim:
	$(MAKE) scan-flush-part scan-flush-top reset-x-top NETSIM=$(BUILD)/netsim_metal_eco \
		NETSIM_PART_NETLIST=$(METAL_ECO_PART)/final/me_part.v NETSIM_TOP_NETLIST=$(METAL_ECO_TOP)/final/me_top.v

# the post-ECO layouts' own checks: no banned cell, the layout checks of the base, and the
# spares that are left
metal-eco-checks: $(KIT_UPDATE)/banned.txt
	@mkdir -p $(METAL_ECO)/checks; status=0; \
	for file in $(METAL_ECO_PART)/final/me_part.v $(METAL_ECO_PART)/final/me_part.def $(METAL_ECO_TOP)/final/me_top.v \
			$(METAL_ECO_TOP)/final/me_top.def; do \
		$(call run_eco_check,banned_cells,python3 scripts/banned_cells.py count $$file --banned $(KIT_UPDATE)/banned.txt \
			--check,$(METAL_ECO)/checks/banned_$$(basename $$file | tr . _).log); \
	done; \
	$(foreach check,$(CHECKS),$(call run_check,$(check),$(METAL_ECO_PART)/final/me_part.def,$(PART_CHECK_$(check)) \
		$(if $(filter layers,$(check)),CHECK_LAYER_SETTINGS=$(PART_BUILD)/place/routing_layers.txt),$(METAL_ECO)/checks/part_$(check).log);) \
	$(foreach check,$(TOP_CHECKS),$(call run_check,$(check),$(METAL_ECO_TOP)/final/me_top.def,$(TOP_CHECK_$(check)) CHECK_LEFS=$(PART_VIEWS)/me_part.lef \
		$(if $(filter layers,$(check)),CHECK_LAYER_SETTINGS=$(TOP_BUILD)/place/routing_layers.txt),$(METAL_ECO)/checks/top_$(check).log);) \
	$(call run_check,spares,$(METAL_ECO_PART)/final/me_part.def,SPARE_FLOPS_MIN=64 SPARE_SHARE_MIN=1.5,$(METAL_ECO)/checks/part_spares.log); \
	$(call run_check,spares,$(METAL_ECO_TOP)/final/me_top.def,SPARE_FLOPS_MIN=32 SPARE_SHARE_MIN=1.5 CHECK_LEFS=$(PART_VIEWS)/me_part.lef,$(METAL_ECO)/checks/top_spares.log); \
	exit $$status

# spare cells of the base: flops per level, share of the cell area, fixed, tied and clocked
check-spares: $(PART_BUILD)/final/me_part.def $(TOP_BUILD)/final/me_top.def
	@mkdir -p $(BUILD)/checks; status=0; \
	$(call run_check,spares,$(PART_BUILD)/final/me_part.def,SPARE_FLOPS_MIN=64 SPARE_SHARE_MIN=1.5,$(BUILD)/checks/part_spares.log); \
	$(call run_check,spares,$(TOP_BUILD)/final/me_top.def,SPARE_FLOPS_MIN=32 SPARE_SHARE_MIN=1.5 CHECK_LEFS=$(PART_VIEWS)/me_part.lef,$(BUILD)/checks/top_spares.log); \
	exit $$status

# the same check fails on a layout without spares
check-spares-selftest:
	@mkdir -p $(BUILD)/checks/selftest; status=0; \
	{ env CHECK_DEF=tests/cases/checks/utilization.def PLATFORM_DIR=$(PLATFORM_DIR) SPARE_FLOPS_MIN=64 SPARE_SHARE_MIN=1.5 \
		$(OPENROAD) -no_splash -exit scripts/check_spares.tcl >$(BUILD)/checks/selftest/spares.log 2>&1; rc=$$?; \
		if [ $$rc -eq 1 ] && grep -q '^FAIL spares:' $(BUILD)/checks/selftest/spares.log; then \
		grep -h '^FAIL' $(BUILD)/checks/selftest/spares.log; \
		else echo "check spares passed or broke on its bad input (exit $$rc)"; status=1; fi; }; \
	exit $$status
