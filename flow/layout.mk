SLICE_NETLIST := build/je_slice/synth/je_slice.v
TOP_NETLIST := build/je_top/synth/je_top.v
SLICE_SDCS := $(wildcard constraints/je_slice*.sdc)
TOP_SDCS := $(wildcard constraints/je_top*.sdc)
SLICE_VIEWS := build/je_slice/je_slice.lef build/je_slice/je_slice_ss.lib build/je_slice/je_slice_tt.lib build/je_slice/je_slice_ff.lib

PLACED_DEF_je_slice := build/je_slice/4_place.def
PLACED_DEF_je_top := build/je_top/4_place.def

LAYOUT_ENV_je_slice := LAYOUT_DIR=build/je_slice NETLIST=$(SLICE_NETLIST) SDC=constraints/je_slice_func.sdc ABSTRACT_SOURCE=4_place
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
$(eval $(call content,build/je_slice/abstract.sha,build/je_slice/4_place.odb $(SLICE_SDCS) flow/settings.tcl flow/abstract.tcl,build/je_slice/4_place.odb))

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

.PHONY: je_slice-place je_top-place pictures floorplan-check

je_slice-place: build/je_slice/4_place.odb $(SLICE_VIEWS)
	@grep -h "^worst slack\|^tns\|^Design area" build/je_slice/4_place.log | paste -sd' ' | sed 's/^/je_slice placed: /'

je_top-place: build/je_top/4_place.odb
	@grep -h "^worst slack\|^tns\|^Design area" build/je_top/4_place.log | paste -sd' ' | sed 's/^/je_top placed: /'

pictures: build/je_slice/je_slice.png build/je_top/je_top.png

# floorplan and scan targets, checked on both placed levels before the step fails
floorplan-check: $(LEVELS:%=build/%/4_place.odb)
	@status=0; \
	for level in $(LEVELS); do \
	    LEVEL=$$level LAYOUT_DIR=build/$$level $(PNR_RUN) scripts/check_floorplan.tcl > build/$$level/floorplan_check.log 2>&1 || status=1; \
	    grep -h "^pass\|^FAIL\|^info\|^floorplan check\|Error" build/$$level/floorplan_check.log; \
	done; \
	exit $$status
