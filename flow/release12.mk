# Release 1.2 is built from a copy of release 1.1's sources with release-1.2/ over the tree and
# tools/release-1.2/ over tools/. Its metal-only ECO is built from a second copy, the first
# with the patches in eco/release-1.2/ applied in name order; that copy's synthesis is the
# reference netlist of the ECO.
RELEASE12_BUILD ?= $(REAL_BUILD)/release12
RELEASE12_SOURCE ?= $(RELEASE12_BUILD)-source
RELEASE12_ECO_BUILD ?= $(REAL_BUILD)/release12-eco
RELEASE12_ECO_SOURCE ?= $(RELEASE12_ECO_BUILD)-source
RELEASE12_PATCHES := $(sort $(wildcard eco/release-1.2/*.patch))

.PHONY: release12-source release12-eco-source

# copy $(1) into $(2) through a stage folder, applying the patches $(3); files whose
# content is unchanged keep their dates
define release12_copy
@mkdir -p $(dir $(2)) && stage=$$(mktemp -d $(2)-stage.XXXXXX) && \
cp -r $(RELEASE11_TREE) model $$stage/ && rm -rf $$stage/tools/release-1.1 $$stage/tools/release-1.2 && \
cp -r release-1.1/. $$stage/ && cp -r tools/release-1.1/. $$stage/tools/ && \
cp -r release-1.2/. $$stage/ && { [ ! -d tools/release-1.2 ] || cp -r tools/release-1.2/. $$stage/tools/; } && \
rm -rf $$stage/tools/release-1.1 $$stage/tools/release-1.2 && \
for patch in $(3); do patch -s -p1 -d $$stage <$$patch || exit 1; done && \
find $$stage -name '*.orig' -delete && \
mkdir -p $(2) && rsync -r --checksum --delete --exclude /build $$stage/ $(2)/ && rm -rf $$stage
@mkdir -p $(1) && ln -sfn $(1) $(2)/build
endef

release12-source:
	$(call release12_copy,$(RELEASE12_BUILD),$(RELEASE12_SOURCE),)
	@echo "release 1.2 sources in $(RELEASE12_SOURCE)"

release12-eco-source:
	$(call release12_copy,$(RELEASE12_ECO_BUILD),$(RELEASE12_ECO_SOURCE),$(abspath $(RELEASE12_PATCHES)))
	@echo "release 1.2 ECO sources in $(RELEASE12_ECO_SOURCE), with $(notdir $(RELEASE12_PATCHES))"

# any target of either copy, as release12/TARGET or release12-eco/TARGET, on the updated kit
# synthesis and every repair bar the kit update's cells
RELEASE12_KIT = PLATFORM_DIR=$(RELEASE12_BUILD)/kit_update/platform \
	DONT_USE_CELLS="$(DONT_USE_CELLS) $$(tr '\n' ' ' <$(RELEASE12_BUILD)/kit_update/dont_use.txt)"

release12/%: release12-source
	$(MAKE) -C $(RELEASE12_SOURCE) kit-update kit-platform
	$(MAKE) -C $(RELEASE12_SOURCE) $(RELEASE12_KIT) $*

release12-eco/%: release12-eco-source release12-source
	$(MAKE) -C $(RELEASE12_SOURCE) kit-update kit-platform
	$(MAKE) -C $(RELEASE12_ECO_SOURCE) $(RELEASE12_KIT) KIT_UPDATE=$(RELEASE12_BUILD)/kit_update $*

# sign-off of the release 1.2 base
# The partition's run goes first, since the top's level check reads its report. The top's
# power settings name the bumps that its floorplan placed.
RELEASE12_RUNS = $(abspath $(SIGNOFF_OUT))

.PHONY: release12-layout release12-signoff-part release12-signoff-top release12-checks release12-reference \
	release12-eco-part release12-eco-top release12-signoff-part-eco release12-signoff-top-eco release12-eco-checks \
	release12

# With make -j 2 the top is laid out on the partition's views while the partition's run
# goes on.
release12-layout: release12/layout-part
	$(MAKE) release12/layout-top

release12-signoff-part: release12/layout-part
	$(call keep_status,me_part_release12,signoff run signoff/me_part_release12.toml -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/me_part_release12 $(RECORD))

release12-power:
	@{ printf '[power]\nworkload = "test=workload"\n'; cat $(RELEASE12_BUILD)/me_top/floorplan/sources.toml; } \
		>$(RELEASE12_BUILD)/me_top/floorplan/signoff_power.toml

release12-signoff-top: release12-layout release12-signoff-part
	$(MAKE) release12-power
	$(call keep_status,me_top_release12,signoff run signoff/me_top_release12.toml -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/me_top_release12 $(RECORD))

# the base's own checks, in its copy and on its runs; no banned cell at either level, and
# the spare cells as planned
RELEASE12_FLAT = FLAT_TOP_RUN=$(RELEASE12_RUNS)/me_top_release12 FLAT_PART_RUN=$(RELEASE12_RUNS)/me_part_release12
RELEASE12_IR = IR_PART_RUN=$(RELEASE12_RUNS)/me_part_release12 IR_TOP_RUN=$(RELEASE12_RUNS)/me_top_release12

release12-checks: release12-signoff-top
	$(call keep_status,checks_release12,status=0; \
	$(MAKE) release12/flat-timing $(RELEASE12_FLAT) || status=1; \
	$(MAKE) release12/check-final-part release12/check-final-top || status=1; \
	$(MAKE) release12/scan-flush-part release12/scan-flush-top release12/reset-x-top || status=1; \
	$(MAKE) release12/ir-split $(RELEASE12_IR) || status=1; \
	$(MAKE) release12/banned-none release12/check-spares release12/check-spares-selftest || status=1; \
	exit $$status)

# the metal ECO
# The patched copy's synthesis is the ECO's reference. The ECO stages run in the base's copy
# on its routed databases.
RELEASE12_REFERENCE = METAL_ECO_PART_REFERENCE=$(RELEASE12_ECO_BUILD)/me_part/synth/me_part.v \
	METAL_ECO_TOP_REFERENCE=$(RELEASE12_ECO_BUILD)/me_top/synth/me_top.v

release12-reference: release12-eco/synth-part release12-eco/synth-top

release12-eco-part: release12/layout-part release12-reference
	$(MAKE) release12/metal-eco-part release12/metal-eco-views-part $(RELEASE12_REFERENCE)

release12-eco-top: release12-layout release12-eco-part
	$(MAKE) release12/metal-eco-top release12/metal-eco-views-top $(RELEASE12_REFERENCE)

release12-signoff-part-eco: release12-eco-part
	$(call keep_status,me_part_release12_eco,signoff run signoff/me_part_release12_eco.toml -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/me_part_release12_eco $(RECORD))

release12-signoff-top-eco: release12-eco-top release12-signoff-part-eco
	$(MAKE) release12-power
	$(call keep_status,me_top_release12_eco,signoff run signoff/me_top_release12_eco.toml -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/me_top_release12_eco $(RECORD))

# the post-ECO release's own checks on its runs and netlists; the partition's abstract must
# be the base's
RELEASE12_ECO_FLAT = FLAT_TOP_RUN=$(RELEASE12_RUNS)/me_top_release12_eco \
	FLAT_PART_RUN=$(RELEASE12_RUNS)/me_part_release12_eco FLAT_DIR=$(RELEASE12_BUILD)/flat_eco
RELEASE12_ECO_IR = IR_PART_RUN=$(RELEASE12_RUNS)/me_part_release12_eco IR_TOP_RUN=$(RELEASE12_RUNS)/me_top_release12_eco

release12-eco-checks: release12-signoff-top-eco
	$(call keep_status,checks_release12_eco,status=0; \
	$(MAKE) release12/flat-timing $(RELEASE12_ECO_FLAT) || status=1; \
	$(MAKE) release12/metal-eco-netsim || status=1; \
	$(MAKE) release12/ir-split $(RELEASE12_ECO_IR) || status=1; \
	$(MAKE) release12/metal-eco-checks || status=1; \
	exit $$status)

# one sign-off run at a time when all are asked for
ifneq ($(filter signoff release12,$(MAKECMDGOALS)),)
release12-signoff-part-eco: | release12-signoff-top
endif

# release 1.2 alone: both levels of the base and of the metal ECO, their sign-off runs,
# views and own checks, then a summary that fails on any step that failed or did not run
RELEASE12_STEPS := me_part_release12 me_top_release12 checks_release12 me_part_release12_eco \
	me_top_release12_eco checks_release12_eco

release12: release12-checks release12-eco-checks
	$(call summarize_steps,$(RELEASE12_STEPS))

# benches, mutants and coverage of both copies, for continuous integration
# The top's configurations include the power settings that its floorplan writes; before
# any floorplan these runs need only the workload, which is what they get.
.PHONY: model-test-release12 release12-function-power function-part-release12 function-top-release12 function-part-release12-eco \
	function-top-release12-eco

model-test-release12: release12-source
	cd $(RELEASE12_SOURCE) && python3 -m pytest -q -p no:cacheprovider model

release12-function-power: release12/kit-platform
	@if [ ! -f $(RELEASE12_BUILD)/me_top/floorplan/sources.toml ]; then mkdir -p $(RELEASE12_BUILD)/me_top/floorplan; \
		printf '[power]\nworkload = "test=workload"\n' >$(RELEASE12_BUILD)/me_top/floorplan/signoff_power.toml; fi

function-part-release12: release12/kit-platform
	signoff run signoff/me_part_release12.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function_part_release12

function-top-release12: release12-function-power
	signoff run signoff/me_top_release12.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function_top_release12

function-part-release12-eco: release12-eco-source release12/kit-platform
	signoff run signoff/me_part_release12_eco.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function_part_release12_eco

function-top-release12-eco: release12-eco-source release12-function-power
	signoff run signoff/me_top_release12_eco.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function_top_release12_eco
