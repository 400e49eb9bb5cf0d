OPENROAD ?= openroad

.PHONY: check-selftest FORCE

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

# The DEF $(1) streamed to the GDS $(2) with KLayout, the kit's cell GDS and the GDS files $(4)
# merged, and the LEF files $(3) read beside the kit's. KLayout finds a technology's LEFs
# from the DEF's folder, so the technology file is written there. The fakeram has no GDS
# in the kit and stays an empty cell.
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream_gds
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(dir $(1))klayout.lyt --reference-dir $(dir $(1)) \
	--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(3)
cd $(dir $(1)) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(basename $(notdir $(1))) \
	-rd in_def=$(abspath $(1)) -rd in_files="$(abspath $(CELL_GDS) $(4))" -rd seal_file="" \
	-rd out_file=$(abspath $(2)) -rd tech_file=klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py >$(abspath $(2)).log 2>&1 || { tail -n 20 $(abspath $(2)).log; exit 1; }
@! grep -h "ERROR" $(2).log
endef

# check $(1) on the DEF $(2) with the settings $(3), logged to $(4); a check that prints
# no verdict has failed
define run_check
{ env CHECK_DEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(3) $(OPENROAD) -no_splash -exit \
	scripts/check_$(1).tcl >$(4) 2>&1 || status=1; \
	grep -h '^PASS $(1):\|^FAIL $(1):\|^  ' $(4) || { tail -n 5 $(4); status=1; }; \
	grep -q '^PASS $(1):' $(4) || status=1; }
endef

include flow/part.mk
include flow/top.mk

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
