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
