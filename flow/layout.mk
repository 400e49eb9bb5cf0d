OPENROAD ?= openroad

PART_BUILD := $(BUILD)/me_part
PART_NETLIST ?= $(PART_BUILD)/synth/me_part.v
PART_SDC ?= constraints/me_part.func.sdc
PART_FLOW := flow/lib/common.tcl flow/lib/scan.tcl flow/me_part/setup.tcl
PART_ENV = NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(PART_BUILD)

TOP_BUILD := $(BUILD)/me_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/me_top.v
TOP_SDC ?= constraints/me_top.func.sdc
TOP_FLOW := flow/lib/common.tcl flow/lib/scan.tcl flow/me_top/setup.tcl
PART_VIEWS := $(PART_BUILD)/abstract/me_part.lef $(PART_BUILD)/abstract/me_part_ss.lib
TOP_ENV = NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(TOP_BUILD) \
	PART_VIEWS=$(PART_BUILD)/abstract

.PHONY: floorplan-part place-part route-part picture-part layout-part abstract-part check-part \
	check-route-part ci-place-part floorplan-top place-top route-top picture-top layout-top check-top \
	check-route-top check-selftest FORCE

FORCE:

# A stage's stamp holds the hash of its inputs and is rewritten only when that changes,
# so an edited script restarts the flow from its own stage.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "platform $(PLATFORM_DIR)"; } >$@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# stage $(2) of level $(1), with the environment $(3)
define run_stage
@mkdir -p $(@D)
$(3) $(PNR) -exit flow/$(1)/$(2).tcl >$(@D)/$(2).log 2>&1 || { tail -n 30 $(@D)/$(2).log; exit 1; }
endef

# partition
floorplan-part: $(PART_BUILD)/floorplan/me_part.odb
place-part: $(PART_BUILD)/place/me_part.odb
route-part: $(PART_BUILD)/route/me_part.odb
picture-part: $(PART_BUILD)/route/me_part.png
layout-part: route-part picture-part check-part

$(PART_BUILD)/floorplan/inputs.sha256: $(PART_NETLIST) $(PART_FLOW) flow/me_part/floorplan.tcl FORCE
	$(call stamp,$(PART_NETLIST) $(PART_FLOW) flow/me_part/floorplan.tcl)

$(PART_BUILD)/floorplan/me_part.odb $(PART_BUILD)/floorplan/me_part.def &: $(PART_BUILD)/floorplan/inputs.sha256
	$(call run_stage,me_part,floorplan,$(PART_ENV))
	@grep -h "^cell area\|^scan flops" $(@D)/floorplan.log

$(PART_BUILD)/place/inputs.sha256: $(PART_BUILD)/floorplan/me_part.odb $(PART_SDC) $(PART_FLOW) \
		flow/me_part/place.tcl FORCE
	$(call stamp,$(PART_BUILD)/floorplan/inputs.sha256 $(PART_SDC) $(PART_FLOW) flow/me_part/place.tcl)

$(PART_BUILD)/place/me_part.odb $(PART_BUILD)/place/me_part.def $(PART_BUILD)/place/me_part.v &: \
		$(PART_BUILD)/place/inputs.sha256
	$(call run_stage,me_part,place,$(PART_ENV))
	@grep -h "^worst slack\|^wns\|^tns\|^Design area\|^scan chain" $(@D)/place.log

$(PART_BUILD)/route/inputs.sha256: $(PART_BUILD)/place/me_part.odb $(PART_SDC) $(PART_FLOW) \
		flow/me_part/route.tcl FORCE
	$(call stamp,$(PART_BUILD)/place/inputs.sha256 $(PART_SDC) $(PART_FLOW) flow/me_part/route.tcl)

$(PART_BUILD)/route/me_part.odb $(PART_BUILD)/route/me_part.def $(PART_BUILD)/route/me_part.guide &: \
		$(PART_BUILD)/route/inputs.sha256
	$(call run_stage,me_part,route,$(PART_ENV))
	@grep -h "^overflow\|^worst slack\|^wns\|^tns" $(@D)/route.log

# pictures come from the open tools, which read the DEF
$(PART_BUILD)/route/me_part.png $(PART_BUILD)/route/density.png &: $(PART_BUILD)/route/me_part.def \
		flow/me_part/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(PART_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -no_splash -exit flow/me_part/picture.tcl >$(@D)/picture.log 2>&1 \
		|| { tail -n 20 $(@D)/picture.log; exit 1; }

# continuous integration: synthesis through placement, then the own checks
ci-place-part: place-part check-part

# top, from the placed partition's abstract
floorplan-top: $(TOP_BUILD)/floorplan/me_top.odb
place-top: $(TOP_BUILD)/place/me_top.odb
route-top: $(TOP_BUILD)/route/me_top.odb
picture-top: $(TOP_BUILD)/route/me_top.png
layout-top: route-top picture-top check-top check-route-top

$(TOP_BUILD)/floorplan/inputs.sha256: $(TOP_NETLIST) $(PART_VIEWS) $(TOP_FLOW) flow/me_top/floorplan.tcl FORCE
	$(call stamp,$(TOP_NETLIST) $(PART_VIEWS) $(TOP_FLOW) flow/me_top/floorplan.tcl)

$(TOP_BUILD)/floorplan/me_top.odb $(TOP_BUILD)/floorplan/me_top.def &: $(TOP_BUILD)/floorplan/inputs.sha256
	$(call run_stage,me_top,floorplan,$(TOP_ENV))
	@grep -h "^die\|^scan flops" $(@D)/floorplan.log

$(TOP_BUILD)/place/inputs.sha256: $(TOP_BUILD)/floorplan/me_top.odb $(TOP_SDC) $(TOP_FLOW) flow/me_top/place.tcl FORCE
	$(call stamp,$(TOP_BUILD)/floorplan/inputs.sha256 $(TOP_SDC) $(TOP_FLOW) flow/me_top/place.tcl)

$(TOP_BUILD)/place/me_top.odb $(TOP_BUILD)/place/me_top.def $(TOP_BUILD)/place/me_top.v &: \
		$(TOP_BUILD)/place/inputs.sha256
	$(call run_stage,me_top,place,$(TOP_ENV))
	@grep -h "^worst slack\|^wns\|^tns\|^scan chain" $(@D)/place.log

$(TOP_BUILD)/route/inputs.sha256: $(TOP_BUILD)/place/me_top.odb $(TOP_SDC) $(TOP_FLOW) flow/me_top/route.tcl FORCE
	$(call stamp,$(TOP_BUILD)/place/inputs.sha256 $(TOP_SDC) $(TOP_FLOW) flow/me_top/route.tcl)

$(TOP_BUILD)/route/me_top.odb $(TOP_BUILD)/route/me_top.def $(TOP_BUILD)/route/me_top.guide &: \
		$(TOP_BUILD)/route/inputs.sha256
	$(call run_stage,me_top,route,$(TOP_ENV))
	@grep -h "^overflow\|^worst slack\|^wns\|^tns" $(@D)/route.log

$(TOP_BUILD)/route/me_top.png $(TOP_BUILD)/route/density.png &: $(TOP_BUILD)/route/me_top.def \
		flow/me_top/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) $(OPENROAD) -no_splash -exit flow/me_top/picture.tcl \
		>$(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

# own checks of the floorplan, pins, layers, Vt mix and scan chains
CHECKS := utilization channels pins macros layers vt scan
PART_CHECK_utilization := UTIL_MAX=56
PART_CHECK_channels := CHANNEL_MIN=2.5 CHANNEL_MAX=3.5 LOGIC_COLUMN_MIN=14
PART_CHECK_pins := PIN_RULES='* south' PIN_LAYERS='M4 M5'
PART_CHECK_macros := MACRO_ORIENTS='R0 MY' FACING_MAX=3.5
PART_CHECK_layers := MAX_LAYER=M6 SUPPLY_MAX_LAYER=M6
PART_CHECK_vt := SLVT_MAX=35
PART_CHECK_scan := SCAN_CHAINS=8

TOP_CHECKS := channels pins macros layers vt scan spine_demand
TOP_CHECK_channels := CHANNEL_MAX=10
TOP_CHECK_pins := PIN_RULES='ref_* south 0 40.04; cur_* south 0 40.04; md_* north 0 40.04; * west' \
	PIN_LAYERS='M4 M5 M6 M7'
TOP_CHECK_macros := MACRO_ORIENTS='R0 MX' FACING_MAX=10
TOP_CHECK_layers := MAX_LAYER=M7 SUPPLY_MAX_LAYER=M9
TOP_CHECK_vt := SLVT_MAX=35
TOP_CHECK_scan := SCAN_CHAINS=8 SCAN_EXCLUDE='*_sync.first_stage* *_sync.second_stage*'
TOP_CHECK_spine_demand :=

# check $(1) on the DEF $(2) with the settings $(3), logged to $(4); a check that prints
# no verdict has failed
define run_check
{ env CHECK_DEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(3) $(OPENROAD) -no_splash -exit \
	scripts/check_$(1).tcl >$(4) 2>&1 || status=1; \
	grep -h '^PASS $(1):\|^FAIL $(1):\|^  ' $(4) || { tail -n 5 $(4); status=1; }; \
	grep -q '^PASS $(1):' $(4) || status=1; }
endef

check-part: $(PART_BUILD)/place/me_part.def
	@mkdir -p $(PART_BUILD)/checks; status=0; \
	$(foreach check,$(CHECKS),$(call run_check,$(check),$<,$(PART_CHECK_$(check)) \
		$(if $(filter layers,$(check)),CHECK_LAYER_SETTINGS=$(PART_BUILD)/place/routing_layers.txt),$(PART_BUILD)/checks/$(check).log);) \
	exit $$status

check-route-part: $(PART_BUILD)/route/me_part.def $(PART_BUILD)/route/me_part.guide
	@mkdir -p $(PART_BUILD)/checks; status=0; \
	$(call run_check,layers,$<,$(PART_CHECK_layers) CHECK_GUIDE=$(PART_BUILD)/route/me_part.guide,$(PART_BUILD)/checks/route_layers.log); \
	exit $$status

check-top: $(TOP_BUILD)/place/me_top.def
	@mkdir -p $(TOP_BUILD)/checks; status=0; \
	$(foreach check,$(TOP_CHECKS),$(call run_check,$(check),$<,$(TOP_CHECK_$(check)) \
		CHECK_LEFS=$(PART_BUILD)/abstract/me_part.lef \
		$(if $(filter layers,$(check)),CHECK_LAYER_SETTINGS=$(TOP_BUILD)/place/routing_layers.txt),$(TOP_BUILD)/checks/$(check).log);) \
	exit $$status

check-route-top: $(TOP_BUILD)/route/me_top.def $(TOP_BUILD)/route/me_top.guide
	@mkdir -p $(TOP_BUILD)/checks; status=0; \
	$(call run_check,layers,$<,$(TOP_CHECK_layers) CHECK_LEFS=$(PART_BUILD)/abstract/me_part.lef \
		CHECK_GUIDE=$(TOP_BUILD)/route/me_top.guide,$(TOP_BUILD)/checks/route_layers.log); \
	exit $$status

# each check must fail on its own bad input
SELFTEST_CHECKS := $(CHECKS) spine_demand
SELFTEST_CHECK_scan := SCAN_CHAINS=1

check-selftest:
	@mkdir -p $(BUILD)/checks/selftest; status=0; \
	$(foreach check,$(SELFTEST_CHECKS),{ env CHECK_DEF=tests/cases/checks/$(check).def PLATFORM_DIR=$(PLATFORM_DIR) \
		$(or $(SELFTEST_CHECK_$(check)),$(PART_CHECK_$(check))) $(OPENROAD) -no_splash -exit \
		scripts/check_$(check).tcl >$(BUILD)/checks/selftest/$(check).log 2>&1; rc=$$?; \
		if [ $$rc -eq 1 ] && grep -q '^FAIL $(check):' $(BUILD)/checks/selftest/$(check).log; then \
		grep -h '^FAIL' $(BUILD)/checks/selftest/$(check).log; \
		else echo "check $(check) passed or broke on its bad input (exit $$rc)"; status=1; fi; };) \
	exit $$status

# abstract and slow-corner timing view of the placed partition, for the top
abstract-part: $(PART_BUILD)/abstract/me_part.lef

$(PART_BUILD)/abstract/me_part.lef $(PART_BUILD)/abstract/me_part_ss.lib &: $(PART_BUILD)/place/me_part.odb \
		flow/me_part/abstract.tcl
	$(call run_stage,me_part,abstract,$(PART_ENV))
