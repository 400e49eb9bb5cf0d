PART_BUILD := $(BUILD)/me_part
PART_NETLIST ?= $(PART_BUILD)/synth/me_part.v
PART_SDC ?= constraints/me_part.func.sdc
PART_FLOW := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/me_part/setup.tcl tools/pnr_hooks.tcl
PART_ENV = NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(PART_BUILD)

.PHONY: floorplan-part place-part route-part picture-part layout-part abstract-part check-part \
	check-route-part check-final-part ci-place-part cts-part final-part gds-part views-part

# partition
floorplan-part: $(PART_BUILD)/floorplan/me_part.odb
place-part: $(PART_BUILD)/place/me_part.odb
cts-part: $(PART_BUILD)/cts/me_part.odb
route-part: $(PART_BUILD)/route/me_part.odb
picture-part: $(PART_BUILD)/final/me_part.png
final-part: $(PART_BUILD)/final/me_part.odb
layout-part: final-part gds-part views-part picture-part check-part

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

$(PART_BUILD)/cts/inputs.sha256: $(PART_BUILD)/place/me_part.odb $(PART_SDC) $(PART_FLOW) \
		flow/me_part/cts.tcl FORCE
	$(call stamp,$(PART_BUILD)/place/inputs.sha256 $(PART_SDC) $(PART_FLOW) flow/me_part/cts.tcl)

$(PART_BUILD)/cts/me_part.odb $(PART_BUILD)/cts/me_part.def &: $(PART_BUILD)/cts/inputs.sha256
	$(call run_stage,me_part,cts,$(PART_ENV))
	@grep -h "^corner\|^worst slack\|^tns\|^Design area" $(@D)/cts.log

$(PART_BUILD)/route/inputs.sha256: $(PART_BUILD)/cts/me_part.odb $(PART_SDC) $(PART_FLOW) \
		flow/me_part/route.tcl FORCE
	$(call stamp,$(PART_BUILD)/cts/inputs.sha256 $(PART_SDC) $(PART_FLOW) flow/me_part/route.tcl)

$(PART_BUILD)/route/me_part.odb $(PART_BUILD)/route/me_part.def $(PART_BUILD)/route/me_part.guide &: \
		$(PART_BUILD)/route/inputs.sha256
	$(call run_stage,me_part,route,$(PART_ENV))
	@grep -h "^overflow\|^global route corner\|^worst slack\|^\[INFO DRT-0199\]\|violations" $(@D)/route.log | tail -n 12

# extracted timing, final database, netlist and parasitics
$(PART_BUILD)/final/inputs.sha256: $(PART_BUILD)/route/me_part.odb $(PART_SDC) $(PART_FLOW) flow/me_part/final.tcl FORCE
	$(call stamp,$(PART_BUILD)/route/inputs.sha256 $(PART_SDC) $(PART_FLOW) flow/me_part/final.tcl)

$(PART_BUILD)/final/me_part.odb $(PART_BUILD)/final/me_part.def $(PART_BUILD)/final/me_part.v \
		$(PART_BUILD)/final/me_part.spef &: $(PART_BUILD)/final/inputs.sha256
	$(call run_stage,me_part,final,$(PART_ENV))
	@grep -h "^final corner\|^worst slack\|^tns\|^Design area" $(@D)/final.log

$(PART_BUILD)/final/me_part.gds: $(PART_BUILD)/final/me_part.def
	$(call stream_gds,$<,$@,$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef),)

# hand-off views, each corner's timing view from a session of its own
PART_VIEW_CORNERS := SS TT FF
$(PART_BUILD)/views/me_part.lef $(PART_BUILD)/views/me_part_SS.lib &: $(PART_BUILD)/final/me_part.odb \
		$(PART_BUILD)/final/me_part.spef flow/me_part/views.tcl
	$(call run_stage,me_part,views,CORNER=SS $(PART_ENV))
	@mv $(@D)/views.log $(@D)/views_SS.log

$(PART_BUILD)/views/me_part_%.lib: $(PART_BUILD)/final/me_part.odb $(PART_BUILD)/final/me_part.spef \
		flow/me_part/views.tcl
	$(call run_stage,me_part,views,CORNER=$* $(PART_ENV))
	@mv $(@D)/views.log $(@D)/views_$*.log

# the sessions run one after another, since each logs to views.log in the same folder
$(PART_BUILD)/views/me_part_TT.lib: | $(PART_BUILD)/views/me_part_SS.lib
$(PART_BUILD)/views/me_part_FF.lib: | $(PART_BUILD)/views/me_part_TT.lib

$(PART_BUILD)/views/me_part.%: $(PART_BUILD)/final/me_part.%
	@mkdir -p $(@D)
	cp $< $@

# constraints of each mode
PART_VIEW_MODES := func shift
$(PART_BUILD)/views/me_part.%.sdc: constraints/me_part.%.sdc
	@mkdir -p $(@D)
	cp $< $@

views-part: $(PART_BUILD)/views/me_part.lef $(foreach corner,$(PART_VIEW_CORNERS),$(PART_BUILD)/views/me_part_$(corner).lib) \
	$(foreach kind,v spef gds,$(PART_BUILD)/views/me_part.$(kind)) \
	$(foreach mode,$(PART_VIEW_MODES),$(PART_BUILD)/views/me_part.$(mode).sdc)

gds-part: $(PART_BUILD)/final/me_part.gds

# pictures come from the open tools, which read the DEF
$(PART_BUILD)/final/me_part.png $(PART_BUILD)/final/density.png &: $(PART_BUILD)/final/me_part.def \
		flow/me_part/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(PART_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -no_splash -exit flow/me_part/picture.tcl >$(@D)/picture.log 2>&1 \
		|| { tail -n 20 $(@D)/picture.log; exit 1; }

# continuous integration: synthesis through placement, then the own checks
ci-place-part: place-part check-part

# own checks of the floorplan, pins, layers, Vt mix and scan chains
CHECKS := utilization channels pins macros layers vt scan outline
PART_CHECK_utilization := UTIL_MAX=56
PART_CHECK_channels := CHANNEL_MIN=2.5 CHANNEL_MAX=3.5 LOGIC_COLUMN_MIN=14 STACK_GAP_MAX=0.1
PART_CHECK_pins := PIN_RULES='* south' PIN_LAYERS='M4 M5'
PART_CHECK_macros := MACRO_ORIENTS='R0 MY' FACING_MAX=3.5
PART_CHECK_layers := MAX_LAYER=M6 SUPPLY_MAX_LAYER=M6
PART_CHECK_vt := SLVT_MAX=35
PART_CHECK_scan := SCAN_CHAINS=8 SCAN_EXCLUDE='spare_*'
PART_CHECK_outline := ASPECT_MIN=1.35 ASPECT_MAX=1.65

check-part: $(PART_BUILD)/place/me_part.def
	@mkdir -p $(PART_BUILD)/checks; status=0; \
	$(foreach check,$(CHECKS),$(call run_check,$(check),$<,$(PART_CHECK_$(check)) \
		$(if $(filter layers,$(check)),CHECK_LAYER_SETTINGS=$(PART_BUILD)/place/routing_layers.txt),$(PART_BUILD)/checks/$(check).log);) \
	exit $$status

# the same checks on the routed and filled layout
check-final-part: $(PART_BUILD)/final/me_part.def
	@mkdir -p $(PART_BUILD)/checks/final; status=0; \
	$(foreach check,$(CHECKS),$(call run_check,$(check),$<,$(PART_CHECK_$(check)) \
		$(if $(filter layers,$(check)),CHECK_LAYER_SETTINGS=$(PART_BUILD)/place/routing_layers.txt),$(PART_BUILD)/checks/final/$(check).log);) \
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
