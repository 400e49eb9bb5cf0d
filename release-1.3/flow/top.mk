TOP_BUILD := $(BUILD)/me_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/me_top.v
TOP_SDC ?= constraints/me_top.func.sdc
TOP_FLOW := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/clock.tcl flow/lib/balance.tcl \
	flow/me_top/setup.tcl tools/pnr_hooks.tcl

# the partition's abstract and timing views
PART_VIEWS ?= $(PART_BUILD)/views
PART_VIEW_FILES = $(wildcard $(PART_VIEWS)/me_part.lef $(PART_VIEWS)/me_part_*.lib $(PART_VIEWS)/me_part_*.clock_mean)
TOP_ENV = NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(TOP_BUILD) \
	PART_VIEWS=$(PART_VIEWS)

.PHONY: floorplan-top place-top cts-top route-top droute-top balance-top fill-top final-top gds-top picture-top \
	layout-top check-top check-route-top check-final-top views-top

# top
floorplan-top: $(TOP_BUILD)/floorplan/me_top.odb
place-top: $(TOP_BUILD)/place/me_top.odb
cts-top: $(TOP_BUILD)/cts/me_top.odb
route-top: $(TOP_BUILD)/route/me_top.odb
droute-top: $(TOP_BUILD)/droute/me_top.odb
balance-top: $(TOP_BUILD)/balance/me_top.odb
fill-top: $(TOP_BUILD)/fill/me_top.odb
final-top: $(TOP_BUILD)/final/me_top.odb
gds-top: $(TOP_BUILD)/final/me_top.gds
picture-top: $(TOP_BUILD)/final/me_top.png
layout-top: final-top gds-top views-top picture-top check-top check-route-top

# The partition's files are hashed into the stamps but are no prerequisites, so that the
# top's make never runs the partition's own rules.
$(TOP_BUILD)/floorplan/inputs.sha256: $(TOP_NETLIST) $(TOP_FLOW) flow/me_top/floorplan.tcl FORCE
	$(call stamp,$(TOP_NETLIST) $(PART_VIEW_FILES) $(TOP_FLOW) flow/me_top/floorplan.tcl)

$(TOP_BUILD)/floorplan/me_top.odb $(TOP_BUILD)/floorplan/me_top.def &: $(TOP_BUILD)/floorplan/inputs.sha256
	$(call run_stage,me_top,floorplan,$(TOP_ENV))
	@grep -h "^die\|^rows\|^scan flops" $(@D)/floorplan.log

$(TOP_BUILD)/place/inputs.sha256: $(TOP_BUILD)/floorplan/me_top.odb $(TOP_SDC) $(TOP_FLOW) flow/me_top/place.tcl FORCE
	$(call stamp,$(TOP_BUILD)/floorplan/inputs.sha256 $(TOP_SDC) $(TOP_FLOW) flow/me_top/place.tcl)

$(TOP_BUILD)/place/me_top.odb $(TOP_BUILD)/place/me_top.def $(TOP_BUILD)/place/me_top.v &: \
		$(TOP_BUILD)/place/inputs.sha256
	$(call run_stage,me_top,place,$(TOP_ENV))
	@grep -h "^worst slack\|^wns\|^tns\|^scan chain" $(@D)/place.log

$(TOP_BUILD)/cts/inputs.sha256: $(TOP_BUILD)/place/me_top.odb $(TOP_SDC) $(TOP_FLOW) flow/me_top/cts.tcl FORCE
	$(call stamp,$(TOP_BUILD)/place/inputs.sha256 $(TOP_SDC) $(TOP_FLOW) flow/me_top/cts.tcl)

$(TOP_BUILD)/cts/me_top.odb $(TOP_BUILD)/cts/me_top.def &: $(TOP_BUILD)/cts/inputs.sha256
	$(call run_stage,me_top,cts,$(TOP_ENV))
	@grep -h "^balanced\|^slack\|^tns\|^Design area" $(@D)/cts.log

$(TOP_BUILD)/route/inputs.sha256: $(TOP_BUILD)/cts/me_top.odb $(TOP_SDC) $(TOP_FLOW) flow/me_top/route.tcl FORCE
	$(call stamp,$(TOP_BUILD)/cts/inputs.sha256 $(TOP_SDC) $(TOP_FLOW) flow/me_top/route.tcl)

$(TOP_BUILD)/route/me_top.odb $(TOP_BUILD)/route/me_top.def $(TOP_BUILD)/route/me_top.guide &: \
		$(TOP_BUILD)/route/inputs.sha256
	$(call run_stage,me_top,route,$(TOP_ENV))
	@grep -h "^overflow\|^slack\|^tns" $(@D)/route.log

# detailed route, tap balance, fill and the final database, each stage from the one before
$(TOP_BUILD)/droute/inputs.sha256: $(TOP_BUILD)/route/me_top.odb $(TOP_SDC) $(TOP_FLOW) flow/me_top/droute.tcl FORCE
	$(call stamp,$(TOP_BUILD)/route/inputs.sha256 $(TOP_SDC) $(TOP_FLOW) flow/me_top/droute.tcl)

$(TOP_BUILD)/droute/me_top.odb $(TOP_BUILD)/droute/me_top.def &: $(TOP_BUILD)/droute/inputs.sha256
	$(call run_stage,me_top,droute,$(TOP_ENV))
	@grep -h "^\[INFO DRT-0199\]\|violations" $(@D)/droute.log | tail -n 4

# tap balance and repair on the extracted routed database
$(TOP_BUILD)/balance/inputs.sha256: $(TOP_BUILD)/droute/me_top.odb $(TOP_SDC) $(TOP_FLOW) flow/me_top/balance.tcl FORCE
	$(call stamp,$(TOP_BUILD)/droute/inputs.sha256 $(TOP_SDC) $(TOP_FLOW) flow/me_top/balance.tcl)

$(TOP_BUILD)/balance/me_top.odb $(TOP_BUILD)/balance/me_top.def &: $(TOP_BUILD)/balance/inputs.sha256
	$(call run_stage,me_top,balance,$(TOP_ENV))
	@grep -h "^balance \|^slack\|^tns\|nets routed again" $(@D)/balance.log

$(TOP_BUILD)/fill/inputs.sha256: $(TOP_BUILD)/balance/me_top.odb $(TOP_FLOW) flow/me_top/fill.tcl FORCE
	$(call stamp,$(TOP_BUILD)/balance/inputs.sha256 $(TOP_FLOW) flow/me_top/fill.tcl)

$(TOP_BUILD)/fill/me_top.odb $(TOP_BUILD)/fill/me_top.def &: $(TOP_BUILD)/fill/inputs.sha256
	$(call run_stage,me_top,fill,$(TOP_ENV))

$(TOP_BUILD)/final/inputs.sha256: $(TOP_BUILD)/fill/me_top.odb $(TOP_SDC) $(TOP_FLOW) flow/me_top/final.tcl FORCE
	$(call stamp,$(TOP_BUILD)/fill/inputs.sha256 $(TOP_SDC) $(TOP_FLOW) flow/me_top/final.tcl)

$(TOP_BUILD)/final/me_top.odb $(TOP_BUILD)/final/me_top.def $(TOP_BUILD)/final/me_top.v \
		$(TOP_BUILD)/final/me_top.spef &: $(TOP_BUILD)/final/inputs.sha256
	$(call run_stage,me_top,final,$(TOP_ENV))
	@grep -h "^slack\|^tns\|^Design area" $(@D)/final.log

# the top's GDS with the kit's cells and each partition's GDS, when the partition has one
PART_GDS = $(wildcard $(PART_BUILD)/final/me_part.gds)
$(TOP_BUILD)/final/gds_inputs.sha256: $(TOP_BUILD)/final/me_top.def FORCE
	$(call stamp,$(TOP_BUILD)/final/me_top.def $(PART_VIEWS)/me_part.lef $(PART_GDS))

$(TOP_BUILD)/final/me_top.gds: $(TOP_BUILD)/final/gds_inputs.sha256
	$(call stream_gds,$(TOP_BUILD)/final/me_top.def,$@,$(PART_VIEWS)/me_part.lef,$(PART_GDS))

# hand-off views, each corner's timing view from a session of its own with the partition's
# view of that corner, and the constraints of each mode
TOP_VIEW_CORNERS := SS TT FF
TOP_VIEW_MODES := func shift
$(TOP_BUILD)/views/me_top.lef $(TOP_BUILD)/views/me_top_SS.lib &: $(TOP_BUILD)/final/me_top.odb \
		$(TOP_BUILD)/final/me_top.spef flow/me_top/views.tcl
	$(call run_stage,me_top,views,CORNER=SS $(TOP_ENV))
	@mv $(@D)/views.log $(@D)/views_SS.log
	@grep -h "straps on M9\|^worst slack" $(@D)/views_SS.log

$(TOP_BUILD)/views/me_top_%.lib: $(TOP_BUILD)/final/me_top.odb $(TOP_BUILD)/final/me_top.spef \
		flow/me_top/views.tcl
	$(call run_stage,me_top,views,CORNER=$* $(TOP_ENV))
	@mv $(@D)/views.log $(@D)/views_$*.log
	@grep -h "^worst slack" $(@D)/views_$*.log

# the sessions run one after another, since each logs to views.log in the same folder
$(TOP_BUILD)/views/me_top_TT.lib: | $(TOP_BUILD)/views/me_top_SS.lib
$(TOP_BUILD)/views/me_top_FF.lib: | $(TOP_BUILD)/views/me_top_TT.lib

$(TOP_BUILD)/views/me_top.%: $(TOP_BUILD)/final/me_top.%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_BUILD)/views/me_top.%.sdc: constraints/me_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@

views-top: $(TOP_BUILD)/views/me_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/views/me_top_$(corner).lib) \
	$(foreach kind,v spef gds,$(TOP_BUILD)/views/me_top.$(kind)) \
	$(foreach mode,$(TOP_VIEW_MODES),$(TOP_BUILD)/views/me_top.$(mode).sdc)

# pictures come from the open tools, which read the DEF
$(TOP_BUILD)/route/me_top.png $(TOP_BUILD)/route/density.png &: $(TOP_BUILD)/route/me_top.def \
		flow/me_top/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=route $(TOP_ENV) $(OPENROAD) -no_splash -exit flow/me_top/picture.tcl \
		>$(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

$(TOP_BUILD)/final/me_top.png $(TOP_BUILD)/final/density.png &: $(TOP_BUILD)/final/me_top.def \
		flow/me_top/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=final $(TOP_ENV) $(OPENROAD) -no_splash -exit flow/me_top/picture.tcl \
		>$(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

TOP_CHECKS := channels pins macros layers vt scan spine_demand outline
TOP_CHECK_channels := CHANNEL_MAX=10
TOP_CHECK_pins := PIN_RULES='ref_* south 0 40.04; cur_* south 0 40.04; md_* north 0 40.04; * west' \
	PIN_LAYERS='M4 M5 M6 M7'
TOP_CHECK_macros := MACRO_ORIENTS='R0 MX' FACING_MAX=10
TOP_CHECK_layers := MAX_LAYER=M7 SUPPLY_MAX_LAYER=M9
TOP_CHECK_vt := SLVT_MAX=35
TOP_CHECK_scan := SCAN_CHAINS=8 SCAN_EXCLUDE='*_sync.first_stage* *_sync.second_stage* spare_*'
TOP_CHECK_spine_demand :=
TOP_CHECK_outline := ASPECT_MIN=2.7 ASPECT_MAX=3.3

check-top: $(TOP_BUILD)/place/me_top.def
	@mkdir -p $(TOP_BUILD)/checks; status=0; \
	$(foreach check,$(TOP_CHECKS),$(call run_check,$(check),$<,$(TOP_CHECK_$(check)) \
		CHECK_LEFS=$(PART_VIEWS)/me_part.lef \
		$(if $(filter layers,$(check)),CHECK_LAYER_SETTINGS=$(TOP_BUILD)/place/routing_layers.txt),$(TOP_BUILD)/checks/$(check).log);) \
	exit $$status

# the same checks on the routed and filled layout
check-final-top: $(TOP_BUILD)/final/me_top.def
	@mkdir -p $(TOP_BUILD)/checks/final; status=0; \
	$(foreach check,$(TOP_CHECKS),$(call run_check,$(check),$<,$(TOP_CHECK_$(check)) \
		CHECK_LEFS=$(PART_VIEWS)/me_part.lef \
		$(if $(filter layers,$(check)),CHECK_LAYER_SETTINGS=$(TOP_BUILD)/place/routing_layers.txt),$(TOP_BUILD)/checks/final/$(check).log);) \
	exit $$status

check-route-top: $(TOP_BUILD)/route/me_top.def $(TOP_BUILD)/route/me_top.guide
	@mkdir -p $(TOP_BUILD)/checks; status=0; \
	$(call run_check,layers,$<,$(TOP_CHECK_layers) CHECK_LEFS=$(PART_VIEWS)/me_part.lef \
		CHECK_GUIDE=$(TOP_BUILD)/route/me_top.guide,$(TOP_BUILD)/checks/route_layers.log); \
	exit $$status
