# Revisions after the base: each is the revision before it with one more ECO step, made on the
# routed slice of that revision. The top keeps the base database and takes the new slice's GDS.
REVISION ?= base
ECO_REVISIONS := screen screen-flag
REVISION_STEPS_screen := screen
REVISION_STEPS_screen-flag := screen flag
REVISION_BEFORE_screen := base
REVISION_BEFORE_screen-flag := screen

ifneq ($(REVISION),base)
ifeq ($(filter $(REVISION),$(ECO_REVISIONS)),)
$(error REVISION=$(REVISION) is none of base $(ECO_REVISIONS))
endif
.DEFAULT_GOAL := revision
endif

# the slice's own folder of a revision, the base's where it stands
revision_slice = $(if $(filter base,$(1)),build/je_slice,build/rev/$(1)/je_slice)
REVISION_SOURCE_FILES := $(shell find rtl tb model tests designs -name __pycache__ -prune -o -type f -print | LC_ALL=C sort)
REVISION_PATCHES = $(foreach step,$(REVISION_STEPS_$(1)),eco/$(step)/rtl.patch eco/$(step)/test.patch)
ECO_SCRIPTS := flow/settings.tcl flow/scan_order.tcl flow/eco.tcl flow/eco_cones.tcl flow/eco_carry.tcl flow/eco_links.tcl
ECO_TIMING := func:SS func:FF shift:SS shift:FF

# $(call revision_rules,REVISION)
define revision_rules
REV_$(1) := build/rev/$(1)
SLICE_$(1) := build/rev/$(1)/je_slice
BEFORE_$(1) := $(call revision_slice,$(REVISION_BEFORE_$(1)))
STEP_$(1) := $(lastword $(REVISION_STEPS_$(1)))
VIEWS_$(1) := build/rev/$(1)/je_slice/je_slice.lef $(foreach corner,ss tt ff,build/rev/$(1)/je_slice/je_slice_$(corner).lib)
FINAL_$(1) := $(foreach view,odb def v spef,build/rev/$(1)/je_slice/final.$(view)) build/rev/$(1)/je_slice/reports/eco.rpt

# Sources: the checkout's RTL, bench, model, cases and designs with each step's patches, the
# designs' paths and the bench's cases led into the copy, and the cases written again by the
# patched generator. The RTL patch may touch rtl/ alone, and the test patch never.
$$(eval $$(call content,$$(REV_$(1))/src.sha,$(REVISION_SOURCE_FILES) $(call REVISION_PATCHES,$(1)) flow/revision.mk))

$$(REV_$(1))/src.done: $$(REV_$(1))/src.sha
	@echo "$(1): sources with $(call REVISION_PATCHES,$(1))"
	@rm -rf $$(REV_$(1))/src $$(REV_$(1))/src.log && mkdir -p $$(REV_$(1))/src
	@cp --parents -p $(REVISION_SOURCE_FILES) $$(REV_$(1))/src/
	@for step in $(REVISION_STEPS_$(1)); do \
	    for part in rtl test; do \
	        patch=eco/$$$$step/$$$$part.patch; \
	        [ -f $$$$patch ] || { echo "$(1): no $$$$patch"; exit 1; }; \
	        files=$$$$(sed -n 's#^\(---\|+++\) [^/]*/\([^[:space:]]*\).*#\2#p' $$$$patch | grep -vx dev/null | sort -u); \
	        if [ $$$$part = rtl ]; then allowed='^rtl/'; else allowed='^(tb|model|tests|designs)/'; fi; \
	        outside=$$$$(printf '%s\n' $$$$files | grep -Ev "$$$$allowed" | grep -v '^$$$$'); \
	        [ -z "$$$$outside" ] || { echo "$(1): $$$$patch changes $$$$outside"; exit 1; }; \
	        (cd $$(REV_$(1))/src && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(CURDIR)/$$$$patch) \
	            >> $$(REV_$(1))/src.log 2>&1 || { cat $$(REV_$(1))/src.log; echo "$(1): $$$$patch does not apply"; exit 1; }; \
	    done; \
	done
	@for design in $$(REV_$(1))/src/designs/*.json; do \
	    sed -E -i 's#"(rtl|tb|model|tests|designs)/#"$$(REV_$(1))/src/\1/#g' $$$$design; \
	    sed -E -i 's#^( *"\+test=[^"]*)"#\1 +cases=$$(REV_$(1))/src/tests/cases"#' $$$$design; \
	done
	@cd $$(REV_$(1))/src && python3 tests/cases/make_cases.py > ../cases.log 2>&1 || { cat ../cases.log; echo "$(1): cases not written"; exit 1; }
	@touch $$@

# synthesis of the revision's slice with the base's script, and its proof against the RTL
$$(eval $$(call content,$$(SLICE_$(1))/synth.sha,$$(REV_$(1))/src/rtl/*.sv tools/synth.tcl $(wildcard constraints/je_slice*.sdc),$$(REV_$(1))/src.done))
$$(eval $$(call content,$$(SLICE_$(1))/synth/equiv.sha,$$(REV_$(1))/src/rtl/*.sv tools/tools.mk tools/revision.mk $$(SLICE_$(1))/synth/je_slice.v,$$(SLICE_$(1))/synth.done))

# the final netlist of the step, proved against the revision's RTL like the synthesized one
$$(eval $$(call content,$$(SLICE_$(1))/final.equiv.sha,$$(SLICE_$(1))/final.odb tools/equiv_netlist.tcl,$$(SLICE_$(1))/final.odb))
$$(eval $$(call content,$$(SLICE_$(1))/final/equiv.sha,$$(REV_$(1))/src/rtl/*.sv tools/tools.mk tools/revision.mk $$(SLICE_$(1))/final.equiv.v,$$(SLICE_$(1))/final.equiv.v))

# The ECO step on the routed slice of the revision before, with its own report, which the
# timing of each mode and corner completes in a session of its own.
$$(eval $$(call content,$$(SLICE_$(1))/eco.sha,$$(BEFORE_$(1))/final.odb $$(BEFORE_$(1))/synth/je_slice.v $$(SLICE_$(1))/synth/je_slice.v \
    $(SLICE_SDCS) $(ECO_SCRIPTS) flow/eco_timing.tcl eco/$$(STEP_$(1))/layout.tcl,$$(BEFORE_$(1))/final.odb $$(SLICE_$(1))/synth/equiv.done))

$$(FINAL_$(1)) &: $$(SLICE_$(1))/eco.sha
	@echo "$(1): eco/$$(STEP_$(1))/layout.tcl on $$(BEFORE_$(1))/final.odb"
	@mkdir -p $$(SLICE_$(1))/reports
	@LAYOUT_DIR=$$(SLICE_$(1)) ECO_DIR=eco/$$(STEP_$(1)) ECO_START=$$(BEFORE_$(1))/final.odb \
	    OLD_NETLIST=$$(BEFORE_$(1))/synth/je_slice.v NEW_NETLIST=$$(SLICE_$(1))/synth/je_slice.v SDC=constraints/je_slice_func.sdc \
	    $$(PNR_RUN) flow/eco.tcl > $$(SLICE_$(1))/eco.log 2>&1 || { tail -20 $$(SLICE_$(1))/eco.log; exit 1; }
	@for session in $(ECO_TIMING); do \
	    mode=$$$${session%:*}; corner=$$$${session#*:}; log=$$(SLICE_$(1))/eco_$$$${mode}_$$$$corner.log; \
	    LAYOUT_DIR=$$(SLICE_$(1)) MODE=$$$$mode CORNER=$$$$corner $$(PNR_RUN) flow/eco_timing.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	done
	@sed 's/^/$(1): /' $$(SLICE_$(1))/reports/eco.rpt

# views of the slice, one session a corner as for the base
$$(eval $$(call content,$$(SLICE_$(1))/abstract.sha,$$(SLICE_$(1))/final.odb $(SLICE_SDCS) flow/settings.tcl flow/abstract.tcl,$$(SLICE_$(1))/final.odb))

$$(VIEWS_$(1)) &: $$(SLICE_$(1))/abstract.sha
	@for corner in SS TT FF; do \
	    echo "$(1): flow/abstract.tcl CORNER=$$$$corner"; \
	    log=$$(SLICE_$(1))/abstract_$$$$corner.log; \
	    LAYOUT_DIR=$$(SLICE_$(1)) ABSTRACT_SOURCE=final SDC=constraints/je_slice_func.sdc CORNER=$$$$corner \
	        $$(PNR_RUN) flow/abstract.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	done

# The revision's top is the base top database, copied beside its own GDS, in which the
# revision's slice is merged.
TOP_FILES_$(1) := $(foreach view,odb def v spef,build/rev/$(1)/je_top/final.$(view))
$$(eval $$(call content,$$(REV_$(1))/je_top/top.sha,$(foreach view,odb def v spef,build/je_top/final.$(view)),build/je_top/final.odb))

$$(TOP_FILES_$(1)) &: $$(REV_$(1))/je_top/top.sha
	@echo "$(1): je_top database of the base"
	@for view in odb def v spef; do cp build/je_top/final.$$$$view $$(REV_$(1))/je_top/final.$$$$view || exit 1; done

# GDS of the slice, and the base top with the revision's slice merged in
$$(eval $$(call content,$$(SLICE_$(1))/gds.sha,$$(SLICE_$(1))/final.def flow/gds.py,$$(SLICE_$(1))/final.odb))
$$(eval $$(call content,$$(REV_$(1))/je_top/gds.sha,build/je_top/final.def $$(SLICE_$(1))/final.gds $$(SLICE_$(1))/je_slice.lef flow/gds.py,\
    build/je_top/final.odb $$(SLICE_$(1))/final.gds $$(SLICE_$(1))/je_slice.lef))

$$(SLICE_$(1))/final.gds: $$(SLICE_$(1))/gds.sha
	@echo "$(1): flow/gds.py je_slice"
	@$$(GDS_STREAM) --def $$(SLICE_$(1))/final.def --output $$@ > $$(SLICE_$(1))/gds.log 2>&1 || { tail -5 $$(SLICE_$(1))/gds.log; exit 1; }

$$(REV_$(1))/je_top/final.gds: $$(REV_$(1))/je_top/gds.sha
	@echo "$(1): flow/gds.py je_top"
	@$$(GDS_STREAM) --def build/je_top/final.def --lef $$(SLICE_$(1))/je_slice.lef --block je_slice=$$(SLICE_$(1))/final.gds \
	    --output $$@ > $$(REV_$(1))/je_top/gds.log 2>&1 || { tail -5 $$(REV_$(1))/je_top/gds.log; exit 1; }
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call revision_rules,$(revision))))

# the base top database as the open tools' OpenROAD writes it, from the signed-off DEF, for the
# [frozen] sections of the later revisions' tops
FROZEN_START_INPUTS := build/je_top/final.def build/je_slice/je_slice.lef flow/settings.tcl flow/frozen_start.tcl
$(eval $(call content,build/je_top/frozen_start.sha,$(FROZEN_START_INPUTS),build/je_top/final.odb build/je_slice/je_slice.lef))

build/je_top/frozen_start.odb: build/je_top/frozen_start.sha
	@echo "je_top: flow/frozen_start.tcl from build/je_top/final.def"
	@SLICE_LEF=build/je_slice/je_slice.lef START_DEF=build/je_top/final.def START_ODB=$@ \
	    openroad -exit -no_splash -threads 1 flow/frozen_start.tcl > build/je_top/frozen_start.log 2>&1 || { tail -5 build/je_top/frozen_start.log; exit 1; }

include tools/revision.mk

.PHONY: revision revision-src revision-synth revision-eco revision-views revision-gds revision-equiv \
    revision-scan-check revision-floorplan-links revision-floorplan-check revision-clocks

ifneq ($(REVISION),base)
REVISION_DIR := build/rev/$(REVISION)
REVISION_SLICE := $(REVISION_DIR)/je_slice

revision: revision-gds revision-views revision-equiv

revision-src: $(REVISION_DIR)/src.done

revision-synth: $(REVISION_SLICE)/synth/equiv.done
	@grep -h "^cells\|^registers\|^area" $(REVISION_SLICE)/synth/results.txt | paste -sd' ' | sed 's/^/je_slice $(REVISION): /'

revision-eco: $(FINAL_$(REVISION))

revision-views: $(VIEWS_$(REVISION))

revision-gds: $(REVISION_SLICE)/final.gds $(REVISION_DIR)/je_top/final.gds $(TOP_FILES_$(REVISION)) build/je_top/frozen_start.odb

revision-equiv: $(REVISION_SLICE)/final/equiv.done

# scan shift through the revision's slice, alone and in the base top
revision-scan-check: $(REVISION_SLICE)/final.v
	@$(MAKE) --no-print-directory scan-check SCAN_DIR=$(REVISION_DIR)/scan SCAN_NETLIST_je_slice=$(REVISION_SLICE)/final.v

# The floorplan and scan targets on the final slice. The check reads a placed database and the
# scan netlist before placement, so it gets the final database and the base's scan stage.
revision-floorplan-links: $(REVISION_SLICE)/final.odb
	@mkdir -p $(REVISION_SLICE)/floorplan
	@ln -sfn ../final.odb $(REVISION_SLICE)/floorplan/4_place.odb
	@ln -sfn $(CURDIR)/build/je_slice/2_scan.def $(REVISION_SLICE)/floorplan/2_scan.def

revision-floorplan-check: revision-floorplan-links
	@LEVEL=je_slice LAYOUT_DIR=$(REVISION_SLICE)/floorplan $(PNR_RUN) scripts/check_floorplan.tcl > $(REVISION_SLICE)/floorplan_check.log 2>&1; \
	status=$$?; \
	grep -h "^pass\|^FAIL\|^info\|^floorplan check\|Error" $(REVISION_SLICE)/floorplan_check.log; \
	exit $$status

# clock insertion and skew of the step's slice, one corner a session, beside the reports of the
# base top that it keeps
revision-clocks: $(REVISION_SLICE)/final.odb
	@for corner in SS FF; do \
	    log=$(REVISION_SLICE)/clocks_$$corner.log; \
	    LAYOUT_DIR=$(REVISION_SLICE) CORNER=$$corner $(PNR_RUN) flow/revision_clocks.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@ln -sfn $(CURDIR)/build/je_top/reports $(REVISION_DIR)/je_top/reports
endif
