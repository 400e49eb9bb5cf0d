# Release 1.1 is built from a copy of the sources in which its own files stand in place of the
# first release's: release-1.1/ over the tree and tools/release-1.1/ over tools/. The copy
# builds on the updated kit in a folder of its own, so that the first release and its ECO
# keep their sources, scripts and databases.
RELEASE11_BUILD ?= $(REAL_BUILD)/release11
RELEASE11_SOURCE ?= $(RELEASE11_BUILD)-source
RELEASE11_TREE := Makefile rtl constraints flow tools scripts tb tests

# overlay paths left as the first release has them, and further overlays, for the study's
# variants
RELEASE11_LEAVE_OUT ?=
RELEASE11_ALSO ?=

.PHONY: release11-source kit-platform

release11-source:
	@mkdir -p $(RELEASE11_BUILD) && stage=$$(mktemp -d $(RELEASE11_BUILD)-stage.XXXXXX) && \
	cp -r $(RELEASE11_TREE) $$stage/ && rm -rf $$stage/tools/release-1.1 && \
	cp -r release-1.1/. $$stage/ && cp -r tools/release-1.1/. $$stage/tools/ && \
	for path in $(RELEASE11_LEAVE_OUT); do rm -rf $$stage/$$path && cp -r $$path $$stage/$$path || exit 1; done && \
	rm -rf $$stage/tools/release-1.1 && \
	for overlay in $(RELEASE11_ALSO); do cp -r $$overlay/. $$stage/ || exit 1; done && \
	mkdir -p $(RELEASE11_SOURCE) && \
	rsync -r --checksum --delete --exclude /build $$stage/ $(RELEASE11_SOURCE)/ && rm -rf $$stage
	@ln -sfn $(RELEASE11_BUILD) $(RELEASE11_SOURCE)/build
	@sed 's|build/release11-source/|build/$(patsubst $(REAL_BUILD)/%,%,$(RELEASE11_SOURCE))/|' \
		designs/me_part_release11.json >$(RELEASE11_BUILD)/me_part_design.json
	@echo "release 1.1 sources in $(RELEASE11_SOURCE)$(if $(RELEASE11_LEAVE_OUT), with $(RELEASE11_LEAVE_OUT) as in release 1.0)$(if $(RELEASE11_ALSO), and $(RELEASE11_ALSO) over them)"

# The updated kit as a platform folder: links to the installed kit's files, with its layer RC
# and extraction rules in place of the kit's.
INSTALLED_PLATFORM := $(FLOW_HOME)/platforms/asap7

kit-platform: $(KIT_UPDATE)/platform/setRC.tcl

$(KIT_UPDATE)/platform/setRC.tcl: $(KIT_UPDATE)/layer_rc.tcl $(KIT_UPDATE)/rcx_patterns.rules
	@rm -rf $(@D) && mkdir -p $(@D)
	@ln -s $(INSTALLED_PLATFORM)/* $(@D)/
	@rm $(@D)/setRC.tcl $(@D)/rcx_patterns.rules
	@ln -s $(abspath $(KIT_UPDATE))/rcx_patterns.rules $(@D)/rcx_patterns.rules
	@printf 'source %s\nsource %s\n' $(INSTALLED_PLATFORM)/setRC.tcl $(abspath $(KIT_UPDATE))/layer_rc.tcl >$@

# any target of the copy, as release11/TARGET
# synthesis and every repair bar the kit update's cells
release11/%: release11-source
	$(MAKE) -C $(RELEASE11_SOURCE) kit-update kit-platform
	$(MAKE) -C $(RELEASE11_SOURCE) PLATFORM_DIR=$(RELEASE11_BUILD)/kit_update/platform \
		DONT_USE_CELLS="$(DONT_USE_CELLS) $$(tr '\n' ' ' <$(RELEASE11_BUILD)/kit_update/dont_use.txt)" $*

# sign-off of release 1.1
# The partition's run goes first, since the top's level check reads its report. The top's
# power settings name the bumps that its floorplan placed.
RELEASE11_RUNS = $(abspath $(SIGNOFF_OUT))

.PHONY: release11-signoff-part release11-signoff-top release11-checks release11-layout

# With make -j 2 the top is laid out on the partition's views while the partition's run
# goes on.
release11-layout: release11/layout-part
	$(MAKE) release11/layout-top

release11-signoff-part: release11/layout-part
	$(call keep_status,me_part_release11,signoff run signoff/me_part_release11.toml -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/me_part_release11 $(RECORD))

release11-signoff-top: release11-layout release11-signoff-part
	@{ printf '[power]\nworkload = "test=workload"\n'; cat $(RELEASE11_BUILD)/me_top/floorplan/sources.toml; } \
		>$(RELEASE11_BUILD)/me_top/floorplan/signoff_power.toml
	$(call keep_status,me_top_release11,signoff run signoff/me_top_release11.toml -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/me_top_release11 $(RECORD))

# the own checks of release 1.1, in its copy and on its runs; no banned cell at either level
RELEASE11_FLAT = FLAT_TOP_RUN=$(RELEASE11_RUNS)/me_top_release11 FLAT_PART_RUN=$(RELEASE11_RUNS)/me_part_release11
RELEASE11_IR = IR_PART_RUN=$(RELEASE11_RUNS)/me_part_release11 IR_TOP_RUN=$(RELEASE11_RUNS)/me_top_release11

release11-checks: release11-signoff-top
	$(call keep_status,checks_release11,status=0; \
	$(MAKE) release11/flat-timing $(RELEASE11_FLAT) || status=1; \
	$(MAKE) release11/check-final-part release11/check-final-top || status=1; \
	$(MAKE) release11/scan-flush-part release11/scan-flush-top release11/reset-x-top || status=1; \
	$(MAKE) release11/ir-split $(RELEASE11_IR) || status=1; \
	$(MAKE) release11/banned-none || status=1; \
	exit $$status)

# no banned cell in release 1.1's final netlists and layouts
banned-none: $(KIT_UPDATE)/banned.txt $(PART_BUILD)/final/me_part.v $(TOP_BUILD)/final/me_top.v
	@mkdir -p $(BUILD)/checks; status=0; \
	for file in $(PART_BUILD)/final/me_part.v $(PART_BUILD)/final/me_part.def $(TOP_BUILD)/final/me_top.v \
			$(TOP_BUILD)/final/me_top.def; do \
		$(call run_eco_check,banned_cells,python3 scripts/banned_cells.py count $$file --banned $(KIT_UPDATE)/banned.txt \
			--check,$(BUILD)/checks/banned_$$(basename $$file | tr . _).log); \
	done; exit $$status

# release 1.1 alone: layout, both sign-off runs, views and own checks, then a summary that
# fails on any step that failed or did not run
RELEASE11_STEPS := me_part_release11 me_top_release11 checks_release11

.PHONY: release11

release11: release11-checks
	$(call summarize_steps,$(RELEASE11_STEPS))
