SHELL := /bin/bash
LEVELS := je_slice je_top

# the revision that the targets, flat timing and hand-off read
REVISION ?= base
REVISION_BUILD := $(if $(filter base,$(REVISION)),build,build/rev/$(REVISION))

include tools/tools.mk

RTL_PACKAGES := rtl/je_pkg.sv $(filter-out rtl/je_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_SOURCES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

.PHONY: all synth place final equiv ci signoff targets handoff revision-top-check test FORCE $(LEVELS:%=%-synth) $(LEVELS:%=%-equiv) $(LEVELS:%=%-equiv-synth) $(LEVELS:%=%-equiv-place)
.DELETE_ON_ERROR:

all: final

# Every stage depends on a list of its inputs' content hashes, which is rewritten
# only when a hash changes. The checkout gets new dates in each session while build/
# may survive, so dates alone would redo every stage.
# $(call content,LIST,FILES,STAGES FIRST)
define content
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
$(foreach level,$(LEVELS),$(eval $(call content,build/$(level)/synth.sha,$(RTL_SOURCES) tools/synth.tcl $(wildcard constraints/$(level)*.sdc))))

$(LEVELS:%=%-synth): %-synth: build/%/synth.done
	@grep -h "^cells\|^registers\|^area" build/$*/synth/results.txt | paste -sd' ' | sed 's/^/$*: /'

synth: $(LEVELS:%=%-synth)

# layout, from the layout rules
-include flow/layout.mk
-include flow/revision.mk

place: $(LEVELS:%=%-place)

final: $(LEVELS:%=%-final)

# equivalence with the RTL, of the synthesized and of the last netlist
EQUIV_NETLIST_je_slice_synth := build/je_slice/synth/je_slice.v
EQUIV_NETLIST_je_top_synth := build/je_top/synth/je_top.v
EQUIV_NETLIST_je_slice_place := build/je_slice/4_place.equiv.v
EQUIV_NETLIST_je_top_place := build/je_top/4_place.equiv.v
EQUIV_NETLIST_je_slice_final := build/je_slice/final.equiv.v
EQUIV_NETLIST_je_top_final := build/je_top/final.equiv.v
$(foreach level,$(LEVELS),$(foreach stage,synth place final,$(eval $(call content,build/$(level)/$(stage)/equiv.sha,\
    $(RTL_SOURCES) tools/tools.mk $(EQUIV_NETLIST_$(level)_$(stage)),build/$(level)/synth.done $(EQUIV_NETLIST_$(level)_$(stage))))))

$(LEVELS:%=%-equiv-synth): %-equiv-synth: build/%/synth/equiv.done

$(LEVELS:%=%-equiv-place): %-equiv-place: build/%/place/equiv.done

$(LEVELS:%=%-equiv): %-equiv: build/%/final/equiv.done

equiv: $(LEVELS:%=%-equiv)

# sign-off
# The top's bench runs every module of both levels, so mutants are drawn there. Coverage is
# judged at both levels from the RTL freeze on.
DESIGN_CHECKS_je_slice := lock,design,bench,coverage
DESIGN_CHECKS_je_top := lock,design,bench,coverage,mutants

$(LEVELS:%=%-signoff-design): %-signoff-design:
	signoff run signoff/$*.toml --only $(DESIGN_CHECKS_$*) -j 8 --out build/signoff/$*.design

$(LEVELS:%=%-signoff-early): %-signoff-early: %-place
	signoff run signoff/$*.toml --early $(PLACED_DEF_$*) --out build/signoff/$*.early

$(LEVELS:%=%-signoff-routed): %-signoff-routed: %-final
	signoff run signoff/$*.toml --only routing,slack --out build/signoff/$*.routed

$(LEVELS:%=%-signoff): %-signoff:
	signoff run signoff/$*.toml --out build/signoff/$*

# Whole runs of every revision, each slice before its top and one at a time, since one whole run
# takes most of the machine's memory, then the project's own checks on that revision. The base
# and the last revision take the release bars. Every step runs and the target fails at the end
# if any failed. Only SIGNOFF PASS counts, so a run that is open on signoff/pending fails here too.
# a top runs at four jobs because at eight one top run alone ran the 47 GB machine out of memory
SIGNOFF_JOBS_je_slice := 8
SIGNOFF_JOBS_je_top := 4
SIGNOFF_REVISIONS := base screen screen-flag
SIGNOFF_RELEASE := base screen-flag
SIGNOFF_SCRIPTS_base := targets flat-timing xcheck scan-check clock-report
SIGNOFF_SCRIPTS_REVISION := targets flat-timing xcheck revision-scan-check revision-floorplan-check revision-top-check

signoff: final gds
	@mkdir -p build/signoff
	@failed=""; \
	for revision in $(SIGNOFF_REVISIONS); do \
	    if [ $$revision != base ]; then \
	        $(MAKE) --no-print-directory REVISION=$$revision || { failed="$$failed $$revision-build"; continue; }; \
	    fi; \
	    $(MAKE) --no-print-directory handoff REVISION=$$revision || failed="$$failed $$revision-handoff"; \
	    release=""; \
	    case " $(SIGNOFF_RELEASE) " in *" $$revision "*) release=--release;; esac; \
	    for level in $(LEVELS); do \
	        name=$$level; \
	        [ $$revision = base ] || name=$$level-$$revision; \
	        echo "== signoff $$name $$release"; \
	        jobs=$(SIGNOFF_JOBS_je_slice); [ $$level != je_top ] || jobs=$(SIGNOFF_JOBS_je_top); \
	        signoff run signoff/$$name.toml $$release -j $$jobs --out build/signoff/$$name > build/signoff/$$name.log 2>&1; \
	        tail -1 build/signoff/$$name.log; \
	        tail -1 build/signoff/$$name.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$name-signoff"; \
	    done; \
	    scripts="$(SIGNOFF_SCRIPTS_REVISION)"; \
	    [ $$revision != base ] || scripts="$(SIGNOFF_SCRIPTS_base)"; \
	    for script in $$scripts; do \
	        echo "== $$script $$revision"; \
	        $(MAKE) --no-print-directory $$script REVISION=$$revision || failed="$$failed $$revision-$$script"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "signed off: every revision at both levels and every check of the project"

# Targets that the sign-off command does not measure, on both levels. A later revision's slice
# has its ECO database in place of the placed one, and its top is the base's.
TARGETS_DIR := $(REVISION_BUILD)/targets
ifeq ($(REVISION),base)
TARGETS_FLOORPLAN_je_slice := build/je_slice
TARGETS_NEEDS :=
else
TARGETS_FLOORPLAN_je_slice := $(REVISION_BUILD)/je_slice/floorplan
TARGETS_NEEDS := revision-floorplan-links revision-clocks
endif
TARGETS_FLOORPLAN_je_top := build/je_top

targets: $(LEVELS:%=$(REVISION_BUILD)/%/final.odb) $(TARGETS_NEEDS)
	@mkdir -p $(TARGETS_DIR)
	@$(foreach level,$(LEVELS),LEVEL=$(level) LAYOUT_DIR=$(TARGETS_FLOORPLAN_$(level)) $(PNR_RUN) scripts/check_floorplan.tcl > $(TARGETS_DIR)/$(level)_floorplan.log 2>&1; ) \
	python3 scripts/vt_share.py $(foreach level,$(LEVELS),$(level)=$(REVISION_BUILD)/$(level)/final.v) > $(TARGETS_DIR)/vt_share.log 2>&1; \
	tclsh scripts/report_clocks.tcl final $(REVISION_BUILD) > $(TARGETS_DIR)/clocks.log 2>&1; \
	tclsh scripts/check_targets.tcl $(TARGETS_DIR)

# hand-off views of a revision
include flow/handoff.mk

# The top of a later revision is the base's database, and its DEF, netlist and SPEF equal the
# base's byte for byte. This stands in for the sign-off's frozen check at the top, which stops
# on a start that equals the layout.
REVISION_TOP_START ?= build/je_top

revision-top-check: $(REVISION_BUILD)/je_top/final.odb
	@[ $(REVISION) != base ] || { echo "revision-top-check: give a later revision"; exit 1; }
	@for view in def v spef; do \
	    if cmp -s $(REVISION_TOP_START)/final.$$view $(REVISION_BUILD)/je_top/final.$$view; then \
	        echo "je_top $(REVISION): final.$$view equals $(REVISION_TOP_START)/final.$$view"; \
	    else \
	        echo "je_top $(REVISION): final.$$view differs from $(REVISION_TOP_START)/final.$$view"; exit 1; \
	    fi; \
	done

# unit tests of the model and the arithmetic units
test:
	python3 -m unittest discover -s tests/model
	@if [ -x tests/fp/run.sh ]; then tests/fp/run.sh; fi

# Continuous integration. Each step counts once, and a step that cannot run fails.
# A level's layout may stop short of routing while signoff/pending lists its slack
# or routing with the figure. The last netlist that it reached is then the one
# proved equal to the RTL.
ci:
	@passed=0; failed=0; known=0; failures=""; \
	step() { \
	    echo "== $$1"; \
	    if $(MAKE) --no-print-directory $$1; then passed=$$((passed + 1)); return 0; fi; \
	    for key in $${@:2}; do \
	        if grep -q "^$$key[[:space:]]" signoff/pending; then \
	            echo "pending: $$1 stops where signoff/pending lists $$key"; \
	            known=$$((known + 1)); return 1; \
	        fi; \
	    done; \
	    failed=$$((failed + 1)); failures="$$failures $$1"; return 1; \
	}; \
	step test; \
	for level in $(LEVELS); do step $$level-signoff-design; done; \
	for level in $(LEVELS); do step $$level-equiv-synth; done; \
	for level in $(LEVELS); do step $$level-place; done; \
	for level in $(LEVELS); do step $$level-signoff-early; done; \
	step floorplan-check; \
	for level in $(LEVELS); do \
	    if step $$level-final $$level:slack $$level:routing; then \
	        step $$level-signoff-routed; \
	        step $$level-equiv $$level-equiv || step $$level-equiv-place; \
	    else \
	        step $$level-equiv-place; \
	    fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed, $$known skipped"; \
	[ $$failed -eq 0 ]

FORCE:
