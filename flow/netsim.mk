NETSIM := $(BUILD)/netsim

# the final netlists once the layout has written them, the placed ones until then
NETSIM_PART_NETLIST ?= $(firstword $(wildcard $(BUILD)/me_part/final/me_part.v) $(BUILD)/me_part/place/me_part.v)
NETSIM_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/me_top/final/me_top.v) $(BUILD)/me_top/place/me_top.v)

# cell models
# the kit has functional models for RVT alone, so LVT and SLVT cells get modules around their RVT
# twins, and the project's macro and clock-gate models come last
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
	$(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
VT_CELLS := $(NETSIM)/cells/vt_cells.v
NETSIM_MODELS = $(KIT_CELL_MODELS) $(VT_CELLS) $(sort $(wildcard tb/models/*.v))

PART_SCAN_BENCH := tb/netlist/scan_flush.sv tb/netlist/me_part_scan_tb.sv
TOP_SCAN_BENCH := tb/netlist/scan_flush.sv tb/netlist/me_top_scan_tb.sv
TOP_RESET_BENCH := tb/netlist/me_top_reset_tb.sv

.PHONY: netsim scan-flush-part scan-flush-top reset-x-top netsim-selftest

$(VT_CELLS): tb/netlist/vt_cells.py $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	python3 tb/netlist/vt_cells.py $(KIT_CELL_MODELS) -o $@

# the netlists are not prerequisites, so that a check never starts a layout run
define require_netlist
if [ -f $(1) ]; then echo "$(2): netlist $(1)"; else echo "FAIL $(2): no netlist $(1)"; exit 1; fi
endef

# chains of level $(1) traced into $(2) from the netlist $(3), at the top with the partition's $(4)
define trace_chains
mkdir -p $(2) && python3 scripts/scan_chains.py $(3) --top $(1) $(if $(4),--partition $(4)) --models $(NETSIM_MODELS) \
	--out $(2) >$(2)/chains.log 2>&1 || { cat $(2)/chains.log; exit 1; }; cat $(2)/chains.txt
endef

# check $(1), bench $(2) on the sources $(3), logged to $(4), with the arguments $(5)
# a run passes on exit 0 with its PASS line, so a crash, a missing file or a time-out fails
NETSIM_TIMEOUT := 1800

define run_netsim
start=$$(date +%s); timeout $(NETSIM_TIMEOUT) $(call simulate_netlist,$(2),$(3),$(strip $(4)),$(5)); rc=$$?; \
grep -h '^chain \|^control \|^data \|^reg_phase \|^reset_x:\|^scan_flush:\|^PASS $(1):\|^FAIL $(1):' $(strip $(4)); \
echo "$(1): $$(( $$(date +%s) - start )) s, log $(strip $(4))"; \
[ $$rc -eq 0 ] && grep -q '^PASS $(1):' $(strip $(4)) || { echo "FAIL $(1): exit $$rc"; exit 1; }
endef

# the same on a bad input, where the check must fail with its own verdict
define expect_netsim_failure
timeout $(NETSIM_TIMEOUT) $(call simulate_netlist,$(2),$(3),$(strip $(4)),$(5)); rc=$$?; \
if [ $$rc -ne 0 ] && grep -q '^FAIL $(1):' $(strip $(4)); then grep -h '^FAIL $(1):' $(strip $(4)); \
else echo "check $(1) passed or broke on its bad input (exit $$rc), log $(strip $(4))"; exit 1; fi
endef

netsim: scan-flush-part scan-flush-top reset-x-top

scan-flush-part: $(VT_CELLS)
	@$(call require_netlist,$(NETSIM_PART_NETLIST),scan_flush)
	@$(call trace_chains,me_part,$(NETSIM)/me_part,$(NETSIM_PART_NETLIST))
	@$(call run_netsim,scan_flush,me_part_scan_tb,$(NETSIM_MODELS) $(NETSIM_PART_NETLIST) $(PART_SCAN_BENCH),\
		$(NETSIM)/me_part/scan_flush.log,-f $(NETSIM)/me_part/chains.f)

scan-flush-top: $(VT_CELLS)
	@$(call require_netlist,$(NETSIM_PART_NETLIST),scan_flush)
	@$(call require_netlist,$(NETSIM_TOP_NETLIST),scan_flush)
	@$(call trace_chains,me_top,$(NETSIM)/me_top,$(NETSIM_TOP_NETLIST),$(NETSIM_PART_NETLIST))
	@$(call run_netsim,scan_flush,me_top_scan_tb,$(NETSIM_MODELS) $(NETSIM_PART_NETLIST) $(NETSIM_TOP_NETLIST) \
		$(TOP_SCAN_BENCH),$(NETSIM)/me_top/scan_flush.log,-f $(NETSIM)/me_top/chains.f)

reset-x-top: $(VT_CELLS)
	@$(call require_netlist,$(NETSIM_PART_NETLIST),reset_x)
	@$(call require_netlist,$(NETSIM_TOP_NETLIST),reset_x)
	@mkdir -p $(NETSIM)/me_top
	@$(call run_netsim,reset_x,me_top_reset_tb,$(NETSIM_MODELS) $(NETSIM_PART_NETLIST) $(NETSIM_TOP_NETLIST) \
		$(TOP_RESET_BENCH),$(NETSIM)/me_top/reset_x.log,)

# bad inputs, each derived from the real netlists
# the flushes keep the chain tables of the real netlists, as a fault that the tracer did not see
# would meet them
SELFTEST := $(NETSIM)/selftest
CORE_RESET_SYNC := u_reset_ctrl.u_core_sync.second_stage*

netsim-selftest: $(VT_CELLS)
	@$(call require_netlist,$(NETSIM_PART_NETLIST),netsim_selftest)
	@$(call require_netlist,$(NETSIM_TOP_NETLIST),netsim_selftest)
	@rm -rf $(SELFTEST)
	@$(call trace_chains,me_part,$(SELFTEST)/me_part,$(NETSIM_PART_NETLIST)) >/dev/null
	@$(call trace_chains,me_top,$(SELFTEST)/me_top,$(NETSIM_TOP_NETLIST),$(NETSIM_PART_NETLIST)) >/dev/null

	@mkdir -p $(SELFTEST)/part_tied_scan_input
	@python3 tb/netlist/break_netlist.py $(NETSIM_PART_NETLIST) -o $(SELFTEST)/part_tied_scan_input/me_part.v \
		--tie-scan-input $(SELFTEST)/me_part/chains.json 3 0
	@python3 scripts/scan_chains.py $(SELFTEST)/part_tied_scan_input/me_part.v --top me_part \
		--models $(NETSIM_MODELS) --out $(SELFTEST)/part_tied_scan_input >$(SELFTEST)/part_tied_scan_input/chains.log; \
		rc=$$?; if [ $$rc -eq 1 ] && grep -q '^FAIL scan_chains:' $(SELFTEST)/part_tied_scan_input/chains.log; \
		then cat $(SELFTEST)/part_tied_scan_input/chains.log; \
		else echo "check scan_chains passed or broke on its bad input (exit $$rc)"; exit 1; fi
	@$(call expect_netsim_failure,scan_flush,me_part_scan_tb,$(NETSIM_MODELS) \
		$(SELFTEST)/part_tied_scan_input/me_part.v $(PART_SCAN_BENCH),$(SELFTEST)/part_tied_scan_input/scan_flush.log,\
		-f $(SELFTEST)/me_part/chains.f)

	@mkdir -p $(SELFTEST)/top_tied_scan_input
	@python3 tb/netlist/break_netlist.py $(NETSIM_TOP_NETLIST) -o $(SELFTEST)/top_tied_scan_input/me_top.v \
		--tie-scan-input $(SELFTEST)/me_top/chains.json 5 1
	@$(call expect_netsim_failure,scan_flush,me_top_scan_tb,$(NETSIM_MODELS) $(NETSIM_PART_NETLIST) \
		$(SELFTEST)/top_tied_scan_input/me_top.v $(TOP_SCAN_BENCH),$(SELFTEST)/top_tied_scan_input/scan_flush.log,\
		-f $(SELFTEST)/me_top/chains.f)

	@mkdir -p $(SELFTEST)/top_floating_reset
	@python3 tb/netlist/break_netlist.py $(NETSIM_TOP_NETLIST) -o $(SELFTEST)/top_floating_reset/me_top.v \
		--float-output '$(CORE_RESET_SYNC)' QN
	@$(call expect_netsim_failure,reset_x,me_top_reset_tb,$(NETSIM_MODELS) $(NETSIM_PART_NETLIST) \
		$(SELFTEST)/top_floating_reset/me_top.v $(TOP_RESET_BENCH),$(SELFTEST)/top_floating_reset/reset_x.log,)
	@echo "PASS netsim_selftest: every netlist check failed on its bad input"
