ifndef TOOLS_MK
TOOLS_MK := 1

# thread counts stay fixed so that runs repeat
SYNTH_THREADS := 6
PNR_THREADS := 6
SIM_THREADS := 3
EQUIV_THREADS := 6

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

comma := ,
space := $(empty) $(empty)

# cell views of the equivalence reference and check, every threshold voltage because
# layout repair uses all three
CELL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(CELL_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS_je_slice := $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(CELL_LIB_DIR)/$(macro).lib)
MACRO_LIBS_je_top := $(CELL_LIB_DIR)/fakeregfile_128x64.lib

# layout: $(PNR_RUN) script.tcl, from the project root
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# simulation: $(SIM_RUN) -f files.f --top tb
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)

# synthesis of one level into build/LEVEL/synth/
build/%/synth.done: build/%/synth.sha
	@echo "$*: synthesis"
	@mkdir -p build/$*/synth
	@$(SYNTH) --run-record build/$*/synth/run.json tools/synth.tcl $* build/$*/synth $(SYNTH_THREADS) > build/$*/synth/synth.log 2>&1 || { tail -20 build/$*/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|OUT-012\|^Warning" build/$*/synth/synth.log | grep -v "ICGx1\|ref_name of a register" || true
	@touch $@

# netlist of a laid-out level for the equivalence check
build/%.equiv.v: build/%.odb
	@EQUIV_DB=$< EQUIV_NETLIST=$@ $(PNR_RUN) tools/equiv_netlist.tcl > build/$*.equiv.log 2>&1 || { tail -5 build/$*.equiv.log; exit 1; }

# Equivalence of a level's netlist at one stage (stem LEVEL/STAGE) with its RTL.
# The checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one below.
EQUIV_BOXES_je_top := --blackbox je_slice
EQUIV_CLOCKS_je_slice := ['clk']
EQUIV_CLOCKS_je_top := ['clk', 'lite_clk']
EQUIV_RESET_je_slice := {rst_n: 0}
EQUIV_RESET_je_top := {rst_n: 0, lite_rst_n: 0}
EQUIV_RULES_je_top := control_rule: off
EQUIV_PORTS_place := --remove-port scan_out
EQUIV_PORTS_final := --remove-port scan_out

build/%/equiv.done: level = $(firstword $(subst /, ,$*))
build/%/equiv.done: stage = $(lastword $(subst /, ,$*))
build/%/equiv.done: build/%/equiv.sha
	@echo "$*: equivalence with the RTL"
	@rm -rf build/$*/equiv && mkdir -p build/$*/equiv/in
	@cp $(EQUIV_NETLIST_$(level)_$(stage)) build/$*/equiv/in/netlist.v
	@cp -r build/$(level)/synth/stages build/$*/equiv/in/stages
	@$(SYNTH) ref --top $(level) $(EQUIV_BOXES_$(level)) $(EQUIV_PORTS_$(stage)) \
	    $(foreach lib,$(EQUIV_LIBS) $(MACRO_LIBS_$(level)),--lib $(lib)) \
	    --findings build/$*/equiv/in/findings.txt -o build/$*/equiv/in/reference.v $(RTL_SOURCES) \
	    > build/$*/equiv/reference.log 2>&1 || { tail -20 build/$*/equiv/reference.log; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(level)'"; \
	   echo "verilog_design2_top: '$(level)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(MACRO_LIBS_$(level)),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(EQUIV_CLOCKS_$(level))"; \
	   echo "hints: ['in/stages']"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "reset: $(EQUIV_RESET_$(level))"; \
	   echo "reset_cycles: 8"; \
	   echo "$(EQUIV_RULES_$(level))"; \
	   echo "budget_wall_s: 1800"; \
	   echo "threads: $(EQUIV_THREADS)"; } > build/$*/equiv/job.yaml
	@cd $$(realpath build/$*/equiv) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -5 equiv.log; exit 1; }
	@sed -n 's/^.*Verdict: \([^:]*\).*/$(subst /, ,$*): \1/p' build/$*/equiv/equiv.log
	@touch $@

print-tools:
	@echo $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# four-state runs of the testbench, with an X monitor bound into je_top
# The bench sets no timescale, and its half period of 0.476 ns rounds to zero
# under the simulator's default precision, where the clock then loops at time 0.
# The timescale that the bench is written for is given on the command line.
SIM_TIMESCALE := 1ns/1ps
# A later revision runs in its patched copy, where the bench finds that revision's cases, with
# its new cases in the first run as the bench lists them.
XCHECK_DIR := $(REVISION_BUILD)/xcheck
XCHECK_ROOT := $(if $(filter base,$(REVISION)),.,build/rev/$(REVISION)/src)
XCHECK_CASES_screen := screen_overlap,screen_thresholds,screen_halves,screen_drain
XCHECK_CASES_screen-flag := $(XCHECK_CASES_screen),flag_values,flag_reset
XCHECK_RUNS := registers$(if $(XCHECK_CASES_$(REVISION)),$(comma)$(XCHECK_CASES_$(REVISION))) reset_core reset_lite
XCHECK_PERIOD_NS := 0.952
XCHECK_SOURCES = $(addprefix $(XCHECK_ROOT)/,$(RTL_SOURCES)) $(sort $(wildcard models/*.sv)) \
    $(addprefix $(XCHECK_ROOT)/tb/,$(sort $(notdir $(wildcard tb/*.sv)))) tests/xcheck/je_xcheck_monitor.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '$(CURDIR)/%s\n' $(XCHECK_SOURCES) > $(XCHECK_DIR)/files.f
	@failed=0; \
	for run in $(XCHECK_RUNS); do \
	    log=$(XCHECK_DIR)/$$run.log; \
	    (cd $(XCHECK_ROOT) && $(SIM_RUN) -f $(CURDIR)/$(XCHECK_DIR)/files.f --top je_tb --timescale $(SIM_TIMESCALE) --seed 1 \
	        +test=$$run +period_ns=$(XCHECK_PERIOD_NS)) > $$log 2>&1; code=$$?; \
	    if [ $$code -eq 0 ] && grep -q "^XCHECK PASS" $$log && grep -q "^BENCH PASS" $$log; then \
	        echo "xcheck $$run: $$(grep -h '^XCHECK PASS' $$log)"; \
	    else \
	        echo "xcheck $$run: failed, simulator exit $$code, log $$log"; \
	        grep -h "^XCHECK FAIL\|^BENCH\|error" $$log; \
	        grep -h "^XCHECK [0-9]" $$log | head -5; \
	        failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# scan shift at both levels, on the routed netlists with the kit's cell models
SCAN_DIR := build/scan
SCAN_NETLIST_je_slice := build/je_slice/final.v
SCAN_NETLIST_je_top := build/je_top/final.v
# the memories take their models, and the clock gates the kit's
SCAN_MODELS = $(filter-out models/ICGx1%,$(sort $(wildcard models/*.sv)))
SCAN_NETLISTS_je_slice = $(SCAN_NETLIST_je_slice)
SCAN_NETLISTS_je_top = $(SCAN_NETLIST_je_slice) $(SCAN_NETLIST_je_top)
SCAN_MACROS_je_top = --macro je_slice=$(SCAN_DIR)/je_slice/chains.json

.PHONY: scan-check scan-check-je_slice scan-check-je_top
scan-check: scan-check-je_slice scan-check-je_top

$(SCAN_DIR)/cells.v: tests/scan/cell_models.py
	@mkdir -p $(@D)
	@python3 tests/scan/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# The top's chains run through the slices' own, so the slice is traced first.
scan-check-je_top: scan-check-je_slice

scan-check-je_slice scan-check-je_top: scan-check-%: $(SCAN_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)/$*
	@for netlist in $(SCAN_NETLISTS_$*); do \
	    [ -f $$netlist ] || { echo "$*: scan shift has no netlist $$netlist"; exit 1; }; \
	done
	@python3 tests/scan/scan_chains.py $(lastword $(SCAN_NETLISTS_$*)) $(SCAN_DIR)/$* $(SCAN_MACROS_$*)
	@printf '%s\n' rtl/je_pkg.sv tests/scan/je_scan_shifter.sv tests/scan/$*_scan_tb.sv $(SCAN_MODELS) \
	    $(SCAN_NETLISTS_$*) $(SCAN_DIR)/cells.v > $(SCAN_DIR)/$*/files.f
	@log=$(SCAN_DIR)/$*/shift.log; \
	$(SIM_RUN) -f $(SCAN_DIR)/$*/files.f --top $*_scan_tb --timescale $(SIM_TIMESCALE) -nospecify --seed 1 \
	    +chains=$(SCAN_DIR)/$* > $$log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && grep -q "^SCAN PASS" $$log; then \
	    echo "$*: $$(grep -h '^SCAN PASS' $$log)"; \
	else \
	    echo "$*: scan shift failed, simulator exit $$code, log $$log"; \
	    grep -h "^SCAN\|error" $$log | head -20; \
	    exit 1; \
	fi

endif
