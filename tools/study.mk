# power by unit of a partition database, on the workload's activity
STUDY_OUT ?= $(BUILD)/me_part/study
STUDY_DB ?= $(BUILD)/me_part/cts/me_part.odb
STUDY_NETLIST ?= $(STUDY_OUT)/me_part.v
STUDY_SPEF ?=
STUDY_THREADS ?= $(THREADS)
STUDY_SIM_TIMEOUT ?= 3600

# Activity counts from this time (ns) when set. Left empty, the whole workload counts, as at
# sign-off; on four threads that run takes under five minutes on the partition's netlist.
STUDY_ACTIVITY_FROM ?=

STUDY_BENCH := $(PKG) $(me_part_BENCH)
STUDY_ARGS = +test=workload +period_ns=0.909 --activity $(1) --activity-scope me_part_tb.dut \
	$(if $(STUDY_ACTIVITY_FROM),--activity-from $(STUDY_ACTIVITY_FROM))

.PHONY: study-power study-activity

# netlist of the database, for the simulator
$(STUDY_OUT)/me_part.v: $(STUDY_DB) flow/study/netlist.tcl
	@mkdir -p $(@D)
	STUDY_DB=$(STUDY_DB) STUDY_NETLIST=$@ $(PNR) -exit flow/study/netlist.tcl >$(@D)/netlist.log 2>&1 \
		|| { tail -n 20 $(@D)/netlist.log; exit 1; }

# activity of the partition under the workload bench, written to $(2) from the netlist $(1)
# the run passes on exit 0 ending in BENCH PASS, so a crash, a time-out or a failed check fails it
define study_activity
@mkdir -p $(dir $(2))
@rm -f $(2)
@start=$$(date +%s); timeout $(STUDY_SIM_TIMEOUT) \
	$(SIM) sim -nospecify --threads $(STUDY_THREADS) --build-threads $(STUDY_THREADS) --cache $(dir $(2))cache \
	$(NETSIM_MODELS) $(1) $(STUDY_BENCH) --top $(me_part_BENCH_TOP) $(call STUDY_ARGS,$(2)) \
	>$(dir $(2))workload.log 2>&1; rc=$$?; \
	echo "workload on $(1): exit $$rc, $$(( $$(date +%s) - start )) s, log $(dir $(2))workload.log"; \
	grep -h '^FIGURE\|result beats checked' $(dir $(2))workload.log; \
	if [ $$rc -ne 0 ] || [ "$$(tail -n 1 $(dir $(2))workload.log)" != "BENCH PASS" ] || [ ! -s $(2) ]; then \
		tail -n 5 $(dir $(2))workload.log; rm -f $(2); echo "FAIL study activity"; exit 1; fi
endef

$(STUDY_OUT)/activity.saif: $(STUDY_NETLIST) $(VT_CELLS)
	$(call study_activity,$(STUDY_NETLIST),$@)

study-activity: $(STUDY_OUT)/activity.saif

# power by unit from the database, its activity and, where given, its extracted parasitics
$(STUDY_OUT)/power.tsv: $(STUDY_DB) $(STUDY_OUT)/activity.saif $(STUDY_SPEF) flow/study/power.tcl \
		flow/me_part/setup.tcl flow/lib/common.tcl $(PART_SDC)
	@start=$$(date +%s); STUDY_DB=$(STUDY_DB) STUDY_ACTIVITY=$(STUDY_OUT)/activity.saif STUDY_SPEF=$(STUDY_SPEF) \
		STUDY_OUT=$(STUDY_OUT) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/me_part \
		$(PNR) -exit flow/study/power.tcl >$(STUDY_OUT)/power.log 2>&1 \
		|| { tail -n 20 $(STUDY_OUT)/power.log; exit 1; }; \
		echo "power of $(STUDY_DB): $$(( $$(date +%s) - start )) s, log $(STUDY_OUT)/power.log"
	@grep -h '^activity read\|numbered cells\| power .* mW, table' $(STUDY_OUT)/power.log

study-power: $(STUDY_OUT)/power.tsv
	@column -t -s '	' $<

# endpoints under a slack at one level, corner and mode, sorted into the path classes of
# the first timing read (study/speed-1): SPEED_LEVEL is me_part, me_top or flat, and the
# netlists and parasitics come from the sign-off runs SPEED_PART_RUN and SPEED_TOP_RUN
SPEED_OUT ?= $(BUILD)/speed
SPEED_LEVEL ?= me_part
SPEED_CORNER ?= SS
SPEED_MODE ?= func
SPEED_DELAY ?= max
SPEED_SLACK ?= 30
SPEED_PART_RUN ?= $(SIGNOFF_OUT)/me_part
SPEED_TOP_RUN ?= $(SIGNOFF_OUT)/me_top
SPEED_PART_VIEWS ?= $(PART_BUILD)/views
SPEED_SDC_DIR ?= constraints
SPEED_NAME = $(SPEED_LEVEL)_$(SPEED_CORNER)_$(SPEED_MODE)_$(SPEED_DELAY)

.PHONY: speed-list

speed-list:
	@mkdir -p $(SPEED_OUT)
	@LIST_LEVEL=$(SPEED_LEVEL) LIST_CORNER=$(SPEED_CORNER) LIST_DELAY=$(SPEED_DELAY) LIST_SLACK_MAX=$(SPEED_SLACK) \
		LIST_SDC=$(SPEED_SDC_DIR)/$(if $(filter me_part,$(SPEED_LEVEL)),me_part,me_top).$(SPEED_MODE).sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) LIST_OUT=$(SPEED_OUT)/$(SPEED_NAME).tsv \
		LIST_NETLIST=$(if $(filter me_part,$(SPEED_LEVEL)),$(SPEED_PART_RUN),$(SPEED_TOP_RUN))/layout/final.v \
		LIST_SPEF=$(if $(filter me_part,$(SPEED_LEVEL)),$(SPEED_PART_RUN),$(SPEED_TOP_RUN))/parasitics/$(SPEED_CORNER).spef \
		LIST_PART_NETLIST=$(SPEED_PART_RUN)/layout/final.v LIST_PART_SPEF=$(SPEED_PART_RUN)/parasitics/$(SPEED_CORNER).spef \
		LIST_PART_LIB=$(SPEED_PART_VIEWS)/me_part_$(SPEED_CORNER).lib $(if $(SPEED_REPORT),LIST_REPORT='$(SPEED_REPORT)') \
		$(PNR) -threads $(THREADS) -exit scripts/endpoint_list.tcl >$(SPEED_OUT)/$(SPEED_NAME).log 2>&1 \
		|| { tail -n 20 $(SPEED_OUT)/$(SPEED_NAME).log; exit 1; }
	@tail -n 1 $(SPEED_OUT)/$(SPEED_NAME).log
	@python3 study/speed-1/classes.py $(SPEED_LEVEL) $(SPEED_OUT)/$(SPEED_NAME).tsv $(SPEED_SLACK)
