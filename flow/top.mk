TOP_BUILD := $(BUILD)/me_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/me_top.v
TOP_SDC ?= constraints/me_top.func.sdc
TOP_FLOW := flow/lib/common.tcl flow/lib/scan.tcl flow/me_top/setup.tcl
PART_VIEWS := $(PART_BUILD)/abstract/me_part.lef $(PART_BUILD)/abstract/me_part_ss.lib
TOP_ENV = NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(TOP_BUILD) \
	PART_VIEWS=$(PART_BUILD)/abstract

.PHONY: floorplan-top place-top route-top picture-top layout-top check-top check-route-top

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

TOP_CHECKS := channels pins macros layers vt scan spine_demand
TOP_CHECK_channels := CHANNEL_MAX=10
TOP_CHECK_pins := PIN_RULES='ref_* south 0 40.04; cur_* south 0 40.04; md_* north 0 40.04; * west' \
	PIN_LAYERS='M4 M5 M6 M7'
TOP_CHECK_macros := MACRO_ORIENTS='R0 MX' FACING_MAX=10
TOP_CHECK_layers := MAX_LAYER=M7 SUPPLY_MAX_LAYER=M9
TOP_CHECK_vt := SLVT_MAX=35
TOP_CHECK_scan := SCAN_CHAINS=8 SCAN_EXCLUDE='*_sync.first_stage* *_sync.second_stage*'
TOP_CHECK_spine_demand :=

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
