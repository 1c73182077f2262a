# Synthesis and equivalence of a revision's slice, with the base's script, settings and job.
# Synthesis runs in a folder that holds the revision's RTL and the checkout's constraints, since
# the script reads both from where it runs.
REVISION_SYNTH := $(foreach revision,$(ECO_REVISIONS),build/rev/$(revision)/je_slice/synth.done)

$(REVISION_SYNTH): build/rev/%/je_slice/synth.done: build/rev/%/je_slice/synth.sha
	@echo "je_slice $*: synthesis"
	@rm -rf build/rev/$*/je_slice/synth build/rev/$*/je_slice/synth_root
	@mkdir -p build/rev/$*/je_slice/synth build/rev/$*/je_slice/synth_root
	@ln -s ../../src/rtl build/rev/$*/je_slice/synth_root/rtl
	@ln -s $(CURDIR)/constraints build/rev/$*/je_slice/synth_root/constraints
	@cd build/rev/$*/je_slice/synth_root && $(SYNTH) --run-record ../synth/run.json $(CURDIR)/tools/synth.tcl je_slice ../synth $(SYNTH_THREADS) \
	    > ../synth/synth.log 2>&1 || { tail -20 ../synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|OUT-012\|^Warning" build/rev/$*/je_slice/synth/synth.log | grep -v "ICGx1\|ref_name of a register" || true
	@touch $@

# netlist of the final slice for the check
REVISION_EQUIV_NETLISTS := $(foreach revision,$(ECO_REVISIONS),build/rev/$(revision)/je_slice/final.equiv.v)

$(REVISION_EQUIV_NETLISTS): build/rev/%/je_slice/final.equiv.v: build/rev/%/je_slice/final.equiv.sha
	@EQUIV_DB=build/rev/$*/je_slice/final.odb EQUIV_NETLIST=$@ $(PNR_RUN) tools/equiv_netlist.tcl \
	    > build/rev/$*/je_slice/final.equiv.log 2>&1 || { tail -5 build/rev/$*/je_slice/final.equiv.log; exit 1; }

# The job of the base rule in tools.mk, on the revision's RTL: STAGE synth proves the
# synthesized netlist, STAGE final the ECO's netlist without its scan outputs.
REVISION_EQUIV := $(foreach revision,$(ECO_REVISIONS),$(foreach stage,synth final,build/rev/$(revision)/je_slice/$(stage)/equiv.done))
REVISION_EQUIV_NETLIST_synth = build/rev/$(1)/je_slice/synth/je_slice.v
REVISION_EQUIV_NETLIST_final = build/rev/$(1)/je_slice/final.equiv.v

$(REVISION_EQUIV): revision = $(firstword $(subst /, ,$*))
$(REVISION_EQUIV): stage = $(lastword $(subst /, ,$*))
$(REVISION_EQUIV): build/rev/%/equiv.done: build/rev/%/equiv.sha
	@echo "je_slice $(revision) $(stage): equivalence with the RTL"
	@rm -rf build/rev/$*/equiv && mkdir -p build/rev/$*/equiv/in
	@cp $(call REVISION_EQUIV_NETLIST_$(stage),$(revision)) build/rev/$*/equiv/in/netlist.v
	@cp -r build/rev/$(revision)/je_slice/synth/stages build/rev/$*/equiv/in/stages
	@rtl="$$(cd build/rev/$(revision)/src && { echo rtl/je_pkg.sv; printf '%s\n' rtl/*_pkg.sv | LC_ALL=C sort | grep -vx rtl/je_pkg.sv; \
	    printf '%s\n' rtl/*.sv | LC_ALL=C sort | grep -v '_pkg\.sv$$'; } | sed 's|^|build/rev/$(revision)/src/|')"; \
	$(SYNTH) ref --top je_slice $(EQUIV_PORTS_$(stage)) \
	    $(foreach lib,$(EQUIV_LIBS) $(MACRO_LIBS_je_slice),--lib $(lib)) \
	    --findings build/rev/$*/equiv/in/findings.txt -o build/rev/$*/equiv/in/reference.v $$rtl \
	    > build/rev/$*/equiv/reference.log 2>&1 || { tail -20 build/rev/$*/equiv/reference.log; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'je_slice'"; \
	   echo "verilog_design2_top: 'je_slice'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(MACRO_LIBS_je_slice),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(EQUIV_CLOCKS_je_slice)"; \
	   echo "hints: ['in/stages']"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "reset: $(EQUIV_RESET_je_slice)"; \
	   echo "reset_cycles: 8"; \
	   echo "budget_wall_s: 1800"; \
	   echo "threads: $(EQUIV_THREADS)"; } > build/rev/$*/equiv/job.yaml
	@cd $$(realpath build/rev/$*/equiv) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -5 equiv.log; exit 1; }
	@sed -n 's/^.*Verdict: \([^:]*\).*/je_slice $(revision) $(stage): \1/p' build/rev/$*/equiv/equiv.log
	@touch $@
