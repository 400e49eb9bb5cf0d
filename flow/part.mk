PART_BUILD := $(BUILD)/me_part
PART_NETLIST ?= $(PART_BUILD)/synth/me_part.v
PART_SDC ?= constraints/me_part.func.sdc
PART_FLOW := flow/lib/common.tcl flow/lib/scan.tcl flow/me_part/setup.tcl
PART_ENV = NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(PART_BUILD)

.PHONY: floorplan-part place-part route-part picture-part layout-part abstract-part check-part \
	check-route-part ci-place-part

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

# own checks of the floorplan, pins, layers, Vt mix and scan chains
CHECKS := utilization channels pins macros layers vt scan
PART_CHECK_utilization := UTIL_MAX=56
PART_CHECK_channels := CHANNEL_MIN=2.5 CHANNEL_MAX=3.5 LOGIC_COLUMN_MIN=14
PART_CHECK_pins := PIN_RULES='* south' PIN_LAYERS='M4 M5'
PART_CHECK_macros := MACRO_ORIENTS='R0 MY' FACING_MAX=3.5
PART_CHECK_layers := MAX_LAYER=M6 SUPPLY_MAX_LAYER=M6
PART_CHECK_vt := SLVT_MAX=35
PART_CHECK_scan := SCAN_CHAINS=8

check-part: $(PART_BUILD)/place/me_part.def
	@mkdir -p $(PART_BUILD)/checks; status=0; \
	$(foreach check,$(CHECKS),$(call run_check,$(check),$<,$(PART_CHECK_$(check)) \
		$(if $(filter layers,$(check)),CHECK_LAYER_SETTINGS=$(PART_BUILD)/place/routing_layers.txt),$(PART_BUILD)/checks/$(check).log);) \
	exit $$status

check-route-part: $(PART_BUILD)/route/me_part.def $(PART_BUILD)/route/me_part.guide
	@mkdir -p $(PART_BUILD)/checks; status=0; \
	$(call run_check,layers,$<,$(PART_CHECK_layers) CHECK_GUIDE=$(PART_BUILD)/route/me_part.guide,$(PART_BUILD)/checks/route_layers.log); \
	exit $$status

# abstract and slow-corner timing view of the placed partition, for the top
abstract-part: $(PART_BUILD)/abstract/me_part.lef

$(PART_BUILD)/abstract/me_part.lef $(PART_BUILD)/abstract/me_part_ss.lib &: $(PART_BUILD)/place/me_part.odb \
		flow/me_part/abstract.tcl
	$(call run_stage,me_part,abstract,$(PART_ENV))
