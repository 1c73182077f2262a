SLICE_NETLIST := build/je_slice/synth/je_slice.v
TOP_NETLIST := build/je_top/synth/je_top.v
SLICE_SDCS := $(wildcard constraints/je_slice*.sdc)
TOP_SDCS := $(wildcard constraints/je_top*.sdc)
SLICE_VIEWS := build/je_slice/je_slice.lef build/je_slice/je_slice_ss.lib build/je_slice/je_slice_tt.lib build/je_slice/je_slice_ff.lib

PLACED_DEF_je_slice := build/je_slice/4_place.def
PLACED_DEF_je_top := build/je_top/4_place.def

LAYOUT_ENV_je_slice := LAYOUT_DIR=build/je_slice NETLIST=$(SLICE_NETLIST) SDC=constraints/je_slice_func.sdc ABSTRACT_SOURCE=final
LAYOUT_ENV_je_top := LAYOUT_DIR=build/je_top NETLIST=$(TOP_NETLIST) SDC=constraints/je_top_func.sdc \
    SLICE_LEF=build/je_slice/je_slice.lef SLICE_LIB=build/je_slice/je_slice_ss.lib

# $(call run_layout,LEVEL,SCRIPT,LOG,MORE ENVIRONMENT)
define run_layout
@echo "$(1): $(2) $(4)"
@$(LAYOUT_ENV_$(1)) $(4) $(PNR_RUN) $(2) > build/$(1)/$(3).log 2>&1 || { tail -20 build/$(1)/$(3).log; exit 1; }
endef

# slice stages
$(eval $(call content,build/je_slice/floorplan.sha,$(SLICE_NETLIST) $(SLICE_SDCS) flow/settings.tcl flow/slice_floorplan.tcl,build/je_slice/synth.done))
$(eval $(call content,build/je_slice/scan.sha,build/je_slice/1_floorplan.odb flow/settings.tcl flow/scan_swap.tcl,build/je_slice/1_floorplan.odb))
$(eval $(call content,build/je_slice/pdn.sha,build/je_slice/2_scan.odb flow/settings.tcl flow/slice_pdn.tcl,build/je_slice/2_scan.odb))
$(eval $(call content,build/je_slice/place.sha,build/je_slice/3_pdn.odb $(SLICE_SDCS) flow/settings.tcl flow/slice_place.tcl flow/scan_stitch.tcl,build/je_slice/3_pdn.odb))
$(eval $(call content,build/je_slice/abstract.sha,build/je_slice/final.odb $(SLICE_SDCS) flow/settings.tcl flow/abstract.tcl,build/je_slice/final.odb))

build/je_slice/1_floorplan.odb: build/je_slice/floorplan.sha
	$(call run_layout,je_slice,flow/slice_floorplan.tcl,1_floorplan)

build/je_slice/2_scan.odb: build/je_slice/scan.sha
	$(call run_layout,je_slice,flow/scan_swap.tcl,2_scan)

build/je_slice/3_pdn.odb: build/je_slice/pdn.sha
	$(call run_layout,je_slice,flow/slice_pdn.tcl,3_pdn)

build/je_slice/4_place.odb: build/je_slice/place.sha
	$(call run_layout,je_slice,flow/slice_place.tcl,4_place)

# one session a corner, or the fast view takes the slow clock-to-output
$(SLICE_VIEWS) &: build/je_slice/abstract.sha
	$(call run_layout,je_slice,flow/abstract.tcl,abstract_ss,CORNER=SS)
	$(call run_layout,je_slice,flow/abstract.tcl,abstract_tt,CORNER=TT)
	$(call run_layout,je_slice,flow/abstract.tcl,abstract_ff,CORNER=FF)

# top stages
$(eval $(call content,build/je_top/floorplan.sha,$(TOP_NETLIST) $(TOP_SDCS) $(SLICE_VIEWS) flow/settings.tcl flow/top_floorplan.tcl,build/je_top/synth.done $(SLICE_VIEWS)))
$(eval $(call content,build/je_top/scan.sha,build/je_top/1_floorplan.odb flow/settings.tcl flow/scan_swap.tcl,build/je_top/1_floorplan.odb))
$(eval $(call content,build/je_top/pdn.sha,build/je_top/2_scan.odb flow/settings.tcl flow/top_pdn.tcl,build/je_top/2_scan.odb))
$(eval $(call content,build/je_top/place.sha,build/je_top/3_pdn.odb $(TOP_SDCS) $(SLICE_VIEWS) flow/settings.tcl flow/top_place.tcl flow/scan_stitch.tcl,build/je_top/3_pdn.odb))

build/je_top/1_floorplan.odb: build/je_top/floorplan.sha
	$(call run_layout,je_top,flow/top_floorplan.tcl,1_floorplan)

build/je_top/2_scan.odb: build/je_top/scan.sha
	$(call run_layout,je_top,flow/scan_swap.tcl,2_scan)

build/je_top/3_pdn.odb: build/je_top/pdn.sha
	$(call run_layout,je_top,flow/top_pdn.tcl,3_pdn)

build/je_top/4_place.odb: build/je_top/place.sha
	$(call run_layout,je_top,flow/top_place.tcl,4_place)

# pictures, drawn from the DEF by the open tools
build/je_slice/je_slice.png: build/je_slice/4_place.odb flow/picture.tcl
	PICTURE_DEF=build/je_slice/4_place.def PICTURE=$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture.tcl > build/je_slice/picture.log 2>&1 || { tail -5 build/je_slice/picture.log; exit 1; }

build/je_top/je_top.png: build/je_top/4_place.odb build/je_slice/je_slice.lef flow/picture.tcl
	PICTURE_DEF=build/je_top/4_place.def SLICE_LEF=build/je_slice/je_slice.lef PICTURE=$@ PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture.tcl > build/je_top/picture.log 2>&1 || { tail -5 build/je_top/picture.log; exit 1; }

build/je_slice/je_slice_routed.png: build/je_slice/final.odb flow/picture.tcl
	PICTURE_DEF=build/je_slice/final.def PICTURE=$@ PICTURE_WIDTH=640 PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture.tcl > build/je_slice/picture_routed.log 2>&1 || { tail -5 build/je_slice/picture_routed.log; exit 1; }

build/je_top/je_top_routed.png: build/je_top/final.odb build/je_slice/je_slice.lef flow/picture.tcl
	PICTURE_DEF=build/je_top/final.def SLICE_LEF=build/je_slice/je_slice.lef PICTURE=$@ PICTURE_WIDTH=800 PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture.tcl > build/je_top/picture_routed.log 2>&1 || { tail -5 build/je_top/picture_routed.log; exit 1; }

.PHONY: je_slice-place je_top-place pictures floorplan-check

je_slice-place: build/je_slice/4_place.odb $(SLICE_VIEWS)
	@grep -h "^worst slack\|^tns\|^Design area" build/je_slice/4_place.log | paste -sd' ' | sed 's/^/je_slice placed: /'

je_top-place: build/je_top/4_place.odb
	@grep -h "^worst slack\|^tns\|^Design area" build/je_top/4_place.log | paste -sd' ' | sed 's/^/je_top placed: /'

pictures: build/je_slice/je_slice.png build/je_top/je_top.png build/je_slice/je_slice_routed.png build/je_top/je_top_routed.png

# floorplan and scan targets, checked on both placed levels before the step fails
floorplan-check: $(LEVELS:%=build/%/4_place.odb)
	@status=0; \
	for level in $(LEVELS); do \
	    LEVEL=$$level LAYOUT_DIR=build/$$level $(PNR_RUN) scripts/check_floorplan.tcl > build/$$level/floorplan_check.log 2>&1 || status=1; \
	    grep -h "^pass\|^FAIL\|^info\|^floorplan check\|Error" build/$$level/floorplan_check.log; \
	done; \
	exit $$status

# tool hooks of the stages after placement
FLOW_HOOKS ?= tools/hooks
HOOK_ENV := FLOW_HOOKS=$(FLOW_HOOKS)
HOOK_FILES := $(wildcard $(FLOW_HOOKS)/*.tcl)

# slice clock tree, routing and finish
SLICE_ROUTED_INPUTS := $(SLICE_SDCS) flow/settings.tcl $(HOOK_FILES)
$(eval $(call content,build/je_slice/cts.sha,build/je_slice/4_place.odb $(SLICE_ROUTED_INPUTS) flow/slice_cts.tcl flow/memory_clocks.tcl flow/scan_order.tcl,build/je_slice/4_place.odb))
$(eval $(call content,build/je_slice/groute.sha,build/je_slice/5_cts.odb $(SLICE_ROUTED_INPUTS) flow/global_route.tcl,build/je_slice/5_cts.odb))
$(eval $(call content,build/je_slice/route.sha,build/je_slice/6_groute.odb $(SLICE_ROUTED_INPUTS) flow/detail_route.tcl,build/je_slice/6_groute.odb))
$(eval $(call content,build/je_slice/final.sha,build/je_slice/7_route.odb $(SLICE_ROUTED_INPUTS) flow/finish.tcl,build/je_slice/7_route.odb))

build/je_slice/5_cts.odb: build/je_slice/cts.sha
	$(call run_layout,je_slice,flow/slice_cts.tcl,5_cts,$(HOOK_ENV))

build/je_slice/6_groute.odb: build/je_slice/groute.sha
	$(call run_layout,je_slice,flow/global_route.tcl,6_groute,$(HOOK_ENV))

build/je_slice/7_route.odb: build/je_slice/route.sha
	$(call run_layout,je_slice,flow/detail_route.tcl,7_route,$(HOOK_ENV))

build/je_slice/final.odb: build/je_slice/final.sha
	$(call run_layout,je_slice,flow/finish.tcl,final,$(HOOK_ENV))

.PHONY: je_slice-route je_slice-final

je_slice-route: build/je_slice/7_route.odb
	@grep -h "^worst slack\|^tns\|^Design area" build/je_slice/7_route.log | paste -sd' ' | sed 's/^/je_slice routed: /'

je_slice-final: build/je_slice/final.odb
	@grep -h "^worst slack\|^tns\|^Design area" build/je_slice/final.log | paste -sd' ' | sed 's/^/je_slice final: /'

# top clock tree, routing and finish, timed with the routed slice's views
TOP_ROUTED_INPUTS := $(TOP_SDCS) $(SLICE_VIEWS) flow/settings.tcl $(HOOK_FILES)
TOP_ROUTED_ENV := SLICE_VIEW_DIR=build/je_slice $(HOOK_ENV)
$(eval $(call content,build/je_top/cts.sha,build/je_top/4_place.odb $(TOP_ROUTED_INPUTS) flow/top_cts.tcl flow/lite_clk_delay.tcl flow/memory_clocks.tcl flow/scan_order.tcl,build/je_top/4_place.odb))
$(eval $(call content,build/je_top/groute.sha,build/je_top/5_cts.odb $(TOP_ROUTED_INPUTS) flow/global_route.tcl,build/je_top/5_cts.odb))
$(eval $(call content,build/je_top/route.sha,build/je_top/6_groute.odb $(TOP_ROUTED_INPUTS) flow/detail_route.tcl,build/je_top/6_groute.odb))
$(eval $(call content,build/je_top/balance.sha,build/je_top/7_route.odb build/je_top/7_route.spef $(TOP_ROUTED_INPUTS) flow/lite_clk_balance.tcl,build/je_top/7_route.odb))
$(eval $(call content,build/je_top/final.sha,build/je_top/7_balance.odb $(TOP_ROUTED_INPUTS) flow/finish.tcl,build/je_top/7_balance.odb))

build/je_top/5_cts.odb: build/je_top/cts.sha
	$(call run_layout,je_top,flow/top_cts.tcl,5_cts,$(TOP_ROUTED_ENV))

build/je_top/6_groute.odb: build/je_top/groute.sha
	$(call run_layout,je_top,flow/global_route.tcl,6_groute,$(TOP_ROUTED_ENV))

build/je_top/7_route.odb: build/je_top/route.sha
	$(call run_layout,je_top,flow/detail_route.tcl,7_route,$(TOP_ROUTED_ENV))

# The lite_clk delay chain was sized on the tree's estimate, and routing moves the clk tree's latest
# sink, so the chain is trimmed again on the routed wires, each corner measured in a session of its own.
BALANCE_ENV := $(TOP_ROUTED_ENV) BALANCE_SPEF=7_route
build/je_top/7_balance.odb: build/je_top/balance.sha
	$(call run_layout,je_top,flow/lite_clk_balance.tcl,balance_before_ss,$(BALANCE_ENV) BALANCE_SOURCE=7_route BALANCE_STEP=before CORNER=SS)
	$(call run_layout,je_top,flow/lite_clk_balance.tcl,balance_before_ff,$(BALANCE_ENV) BALANCE_SOURCE=7_route BALANCE_STEP=before CORNER=FF)
	$(call run_layout,je_top,flow/lite_clk_balance.tcl,balance_apply,$(BALANCE_ENV) BALANCE_SOURCE=7_route BALANCE_STEP=apply CORNER=SS)
	$(call run_layout,je_top,flow/lite_clk_balance.tcl,balance_after_ss,$(BALANCE_ENV) BALANCE_SOURCE=7_balance BALANCE_STEP=after CORNER=SS)
	$(call run_layout,je_top,flow/lite_clk_balance.tcl,balance_after_ff,$(BALANCE_ENV) BALANCE_SOURCE=7_balance BALANCE_STEP=after CORNER=FF)
	@cat build/je_top/balance/report.txt

build/je_top/final.odb: build/je_top/final.sha
	$(call run_layout,je_top,flow/finish.tcl,final,$(TOP_ROUTED_ENV) FINISH_SOURCE=7_balance)

.PHONY: je_top-route je_top-final

je_top-route: build/je_top/7_route.odb
	@grep -h "^worst slack\|^tns\|^Design area" build/je_top/7_route.log | paste -sd' ' | sed 's/^/je_top routed: /'

je_top-final: build/je_top/final.odb
	@grep -h "^worst slack\|^tns\|^Design area" build/je_top/final.log | paste -sd' ' | sed 's/^/je_top final: /'

# GDS of each level, streamed by KLayout with the memories left empty, the slice merged into the top
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(ASAP7_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_STREAM = $(PYTHON_EXE) flow/gds.py --technology $(ASAP7_DIR)/KLayout/asap7.lyt \
    $(GDS_LEFS:%=--lef %) $(GDS_CELLS:%=--gds %) --empty 'fake*'

$(eval $(call content,build/je_slice/gds.sha,build/je_slice/final.def flow/gds.py,build/je_slice/final.odb))
$(eval $(call content,build/je_top/gds.sha,build/je_top/final.def build/je_slice/final.gds build/je_slice/je_slice.lef flow/gds.py,build/je_top/final.odb build/je_slice/final.gds))

build/je_slice/final.gds: build/je_slice/gds.sha
	@echo "je_slice: flow/gds.py"
	@$(GDS_STREAM) --def build/je_slice/final.def --output $@ > build/je_slice/gds.log 2>&1 || { tail -5 build/je_slice/gds.log; exit 1; }

build/je_top/final.gds: build/je_top/gds.sha
	@echo "je_top: flow/gds.py"
	@$(GDS_STREAM) --def build/je_top/final.def --lef build/je_slice/je_slice.lef --block je_slice=build/je_slice/final.gds \
	    --output $@ > build/je_top/gds.log 2>&1 || { tail -5 build/je_top/gds.log; exit 1; }

.PHONY: gds
gds: build/je_slice/final.gds build/je_top/final.gds

# Flat timing of the top, with the routed slice netlist and its parasitics in each copy, in one
# session for each mode and corner. It reads the final databases and feeds no stage.
FLAT_DIR := $(REVISION_BUILD)/flat
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

.PHONY: flat-timing clock-report
flat-timing: $(REVISION_BUILD)/je_slice/final.odb build/je_top/final.odb
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; log=$(FLAT_DIR)/$$session.log; \
	    SLICE_DIR=$(REVISION_BUILD)/je_slice TOP_DIR=build/je_top FLAT_DIR=$(FLAT_DIR) SDC=constraints/je_top_$$mode.sdc \
	        MODE=$$mode CORNER=$$corner $(PNR_RUN) flow/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -h "^flat timing" $$log || { echo "flat timing $$mode $$corner: no result, log $$log"; tail -3 $$log; status=1; }; \
	done; \
	exit $$status

# insertion and skew of each clock at both levels, from the final reports
clock-report: build/je_slice/final.odb build/je_top/final.odb
	tclsh scripts/report_clocks.tcl final build

# The top's own abstract and timing views for the chip, one session a corner like the slice's.
TOP_VIEW_DIR := build/je_top
TOP_VIEWS := $(TOP_VIEW_DIR)/je_top.lef $(TOP_VIEW_DIR)/je_top_ss.lib $(TOP_VIEW_DIR)/je_top_tt.lib $(TOP_VIEW_DIR)/je_top_ff.lib
TOP_VIEW_ENV := LAYOUT_DIR=build/je_top VIEW_DIR=$(TOP_VIEW_DIR) SLICE_VIEW_DIR=build/je_slice SDC=constraints/je_top_func.sdc
$(eval $(call content,$(TOP_VIEW_DIR)/abstract.sha,build/je_top/final.odb build/je_top/final.spef $(TOP_SDCS) $(SLICE_VIEWS) flow/settings.tcl flow/top_abstract.tcl,build/je_top/final.odb))

$(TOP_VIEWS) &: $(TOP_VIEW_DIR)/abstract.sha
	@for corner in SS TT FF; do \
	    echo "je_top: flow/top_abstract.tcl CORNER=$$corner"; \
	    log=$(TOP_VIEW_DIR)/abstract_$$corner.log; \
	    $(TOP_VIEW_ENV) CORNER=$$corner $(PNR_RUN) flow/top_abstract.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
