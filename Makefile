DESIGN := chest
BUILD ?= build/chest
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := rtl/chest_pkg.sv $(filter-out rtl/chest_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SDC_FUNC := constraints/chest_func.sdc
SDC_SHIFT := constraints/chest_shift.sdc
SDC_CROSSINGS := constraints/chest_crossings.tcl
SDC := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CROSSINGS)
NETLIST ?= $(BUILD)/synth/$(DESIGN).v

# A grade's settings file joins every stage's inputs; release 1.0's stages read none.
FLOW_GRADE_SETTINGS ?=
export FLOW_GRADE_SETTINGS
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_GRADE_SETTINGS)
# The floorplan check reads release 1.0's settings, then a derivative's outline, macro table and pin ranges.
FLOORPLAN_SETTINGS ?= flow/settings.tcl
FLOW_FLOORPLAN := $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
FLOW_PLACE := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl
FLOW_CTS := $(FLOW_COMMON) flow/cts.tcl flow/scan_restitch.tcl flow/scan_trace.tcl flow/report.tcl
FLOW_GRT := $(FLOW_COMMON) flow/global_route.tcl flow/report.tcl
FLOW_ROUTE := $(FLOW_COMMON) flow/route.tcl flow/route_checks.tcl flow/report.tcl

# The last layout stage, from which the GDS is streamed: the ECO on the routed database.
FINAL ?= 7_eco

# Release 1.1 is a functional ECO on this layout; its patched sources and layout live in their own folder.
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_DESIGN := $(ECO_SRC)/design.json

include $(wildcard tools/*.mk)
.DEFAULT_GOAL := place

.PHONY: all synth floorplan place cts grt route gds check-floorplan image clean-flow FORCE
all: place

# Every stage reruns when the content of its inputs changes, and only then: the stamp is rewritten only when the
# sum over its files and settings differs from the one it holds.
# Each shell writes its own candidate, so that jobs run side by side that share a stamp never read one
# another's half-written file.
define inputs_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "inputs changed: $@"; fi
endef

# The files of a source tree that a stamp reads: Python's byte-code caches are left out, since running the
# model or its tests writes them.
source_files = $(shell find $(1) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | sort)

$(BUILD)/stamps/synth: FORCE
	$(call inputs_stamp,$(RTL) $(SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) tools/flow.mk,$(SYNTH_SETTINGS))

$(BUILD)/stamps/floorplan: $(NETLIST) FORCE
	$(call inputs_stamp,$(NETLIST) $(SDC) $(FLOW_FLOORPLAN) tools/flow.mk,$(PNR_SETTINGS))

$(BUILD)/stamps/place: $(BUILD)/2_floorplan.odb FORCE
	$(call inputs_stamp,$(BUILD)/2_floorplan.odb $(SDC) $(FLOW_PLACE) tools/flow.mk,$(PNR_SETTINGS))

$(BUILD)/stamps/cts: $(BUILD)/3_place.odb FORCE
	$(call inputs_stamp,$(BUILD)/3_place.odb $(SDC) $(FLOW_CTS) tools/flow.mk,$(PNR_SETTINGS))

$(BUILD)/stamps/grt: $(BUILD)/4_cts.odb FORCE
	$(call inputs_stamp,$(BUILD)/4_cts.odb $(SDC) $(FLOW_GRT) tools/flow.mk,$(PNR_SETTINGS))

$(BUILD)/stamps/route: $(BUILD)/5_grt.odb FORCE
	$(call inputs_stamp,$(BUILD)/5_grt.odb $(BUILD)/5_grt.guide $(SDC) $(FLOW_ROUTE) tools/flow.mk,$(PNR_SETTINGS))

synth: $(NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/6_route.odb

$(NETLIST): $(BUILD)/stamps/synth
	$(run_synth)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_stage,floorplan,2_floorplan)

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(call run_stage,place,3_place)

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	$(call run_stage,cts,4_cts)

$(BUILD)/5_grt.odb: $(BUILD)/stamps/grt
	$(call run_stage,global_route,5_grt)

$(BUILD)/6_route.odb: $(BUILD)/stamps/route
	$(call run_stage,route,6_route)

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/$(FINAL).odb scripts/def_to_gds.py
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(BUILD)/$(FINAL).def -rd top=$(DESIGN) \
	    -rd out_file=$@ -r scripts/def_to_gds.py > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }

# CHECKS AND PICTURES
check-floorplan: $(BUILD)/3_place.odb $(CHECK_CHAIN_REPORT)
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --settings $(FLOORPLAN_SETTINGS) \
	    --chains $(CHECK_CHAIN_REPORT)

# A stage's chain report comes with its database.
$(BUILD)/reports/%/scan_chains.txt: $(BUILD)/%.odb
	@test -s $@ || { echo "$@: no chain report from stage $*"; exit 1; }

image: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(PLATFORM_DIR) IMAGE_DEF=$(BUILD)/3_place.def IMAGE_OUT=$(BUILD)/reports/3_place/place \
	    openroad -exit -no_splash -no_init -log $(BUILD)/logs/image.log scripts/save_image.tcl

# Worst setup endpoints at SS and hold endpoints at FF, on the sign-off's parasitics of the same layout.
PATHS_DIR ?= $(BUILD)/paths
PATHS_SIGNOFF ?= build/signoff/$(DESIGN)
PATHS_PARASITICS ?= $(PATHS_SIGNOFF)/parasitics
PATHS_COUNT ?= 10
PATHS_PER_UNIT ?= 3
PATHS_RECORD ?=
PATHS_SESSIONS := func_SS func_FF shift_SS shift_FF

.PHONY: worst-paths unit-counts

# One session for each mode and corner keeps the corners' delays apart. The four run side by side on one thread
# each, and each lists twice the count, since a pin that ends paths of two groups is listed twice.
worst-paths: $(BUILD)/$(FINAL).def scripts/worst_paths.tcl scripts/worst_paths.py
	@mkdir -p $(PATHS_DIR)
	@for session in $(PATHS_SESSIONS); do \
	    ( PATHS_MODE=$${session%_*} PATHS_CORNER=$${session#*_} PATHS_OUT=$(PATHS_DIR)/$$session \
	      PATHS_PLATFORM=$(PLATFORM_DIR) PATHS_DEF=$(BUILD)/$(FINAL).def PATHS_PARASITICS=$(PATHS_PARASITICS) \
	      PATHS_SDC_FUNC=$(SDC_FUNC) PATHS_SDC_SHIFT=$(SDC_SHIFT) \
	      PATHS_COUNT=$$(( $(PATHS_COUNT) * 2 )) PATHS_PER_UNIT=$(PATHS_PER_UNIT) PATHS_THREADS=1 \
	      openroad -exit -no_splash -no_init -log $(PATHS_DIR)/$$session.log scripts/worst_paths.tcl > /dev/null 2>&1; \
	      echo $$? > $(PATHS_DIR)/$$session.rc ) & \
	done; wait; \
	failed=0; for session in $(PATHS_SESSIONS); do \
	    grep -h '^worst_paths' $(PATHS_DIR)/$$session.log; \
	    if [ "$$(cat $(PATHS_DIR)/$$session.rc)" != 0 ] || ! grep -q "^worst_paths .*: PASS$$" $(PATHS_DIR)/$$session.log; then \
	        echo "FAIL worst-paths $$session (see $(PATHS_DIR)/$$session.log)"; failed=1; fi; \
	done; exit $$failed
	@python3 scripts/worst_paths.py --dir $(PATHS_DIR) --count $(PATHS_COUNT) --out $(PATHS_DIR)/worst_paths.rst \
	    --signoff $(PATHS_SIGNOFF)/report.json $(if $(PATHS_RECORD),--record $(PATHS_RECORD))

# Cells by unit in the synthesized netlist and the final layout. Its inputs are not prerequisites, so a count never
# starts the flow.
UNIT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram_256x64.lef fakeram_256x128.lef)

unit-counts: scripts/count_units.py
	@mkdir -p $(PATHS_DIR)
	@python3 scripts/count_units.py --netlist $(NETLIST) --def $(BUILD)/$(FINAL).def \
	    --lef $(UNIT_LEFS) > $(PATHS_DIR)/unit_counts.txt; rc=$$?; \
	    cat $(PATHS_DIR)/unit_counts.txt; exit $$rc

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/*.def

# TESTS AND LANDING CHECKS
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: test signoff-function check-flow early ci-flow signoff
test:
	python3 -m pytest -q model
	$(MAKE) sim
	$(MAKE) eco-test
	$(MAKE) 1ch-model-test 1ch-cases-check

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

check-flow: $(BUILD)/$(FINAL).odb
	python3 tools/check_flow.py --build $(BUILD) --stage $(FINAL) --pending signoff/pending

EARLY_OUT ?= build/signoff/early
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out $(EARLY_OUT)

ci-flow: gds check-flow check-floorplan early equiv

# Whole sign-off from the sources: layout to GDS and the views that the sign-off compares with the committed ones,
# the command, then the project's own checks and the hand-off views with their checks.
# Release 1.0, then the two-chain block of release 1.5, the 1.6 GHz grade and the one-chain derivative, one sign-off
# at a time, and last the unit checks of the mutant proofs' environments in every bench run. Release 1.1's ECO on
# release 1.0's final database is built by make signoff at commit 13b43f7 (release 1.4), not here.
.PHONY: signoff-release
# A step that fails does not stop the later ones, and make signoff fails at the end, naming every failed step.
# Within a step, a failing own check does not stop the hand-off either: the step runs both and then fails.
signoff:
	@failed=""; \
	for step in signoff-release signoff-1410 signoff-grade signoff-1ch unit-checks-all; do \
	    $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

signoff-release: gds $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED))
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(DESIGN)
	@status=0; $(MAKE) checks || status=1; $(MAKE) handoff || status=1; exit $$status

# RELEASE 1.1: FUNCTIONAL ECO ON RELEASE 1.0'S ROUTED LAYOUT
# The patches in eco/ apply to a copy of the released sources, which stay as they are. The copy is made again
# when a patch or a released source changes.

.PHONY: eco-src eco-test eco-sim
eco-src: $(ECO_DESIGN)

$(ECO_BUILD)/stamps/src: FORCE
	$(call inputs_stamp,$(ECO_PATCHES) $(call source_files,$(ECO_COPIED)) scripts/eco_design.py,$(ECO_SRC))

$(ECO_DESIGN): $(ECO_BUILD)/stamps/src
	@rm -rf $(ECO_SRC).tmp && mkdir -p $(ECO_SRC).tmp
	@cp -r $(ECO_COPIED) $(ECO_SRC).tmp/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC).tmp -p1 -s -f --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py --design design.json --source $(ECO_SRC) --out $(ECO_SRC).tmp/design.json
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).tmp $(ECO_SRC)
	@echo "$(ECO_SRC): released sources with $(notdir $(ECO_PATCHES))"

# The patched model, and every release run with the ECO's own runs on the patched RTL and bench.
ECO_NEW_RUNS := keep_taps
ECO_SIM_RUNS = $(SIM_RUNS) $(ECO_NEW_RUNS)

eco-test: $(ECO_DESIGN)
	python3 -m pytest -q $(ECO_SRC)/model
	$(MAKE) eco-sim
	$(MAKE) bridge-test

eco-sim: $(ECO_DESIGN)
	$(MAKE) sim RTL_FILES="$(ECO_RTL)" BENCH_FILES=$(ECO_SRC)/tb/chest_tb.sv SIM_DIR=$(ECO_BUILD)/sim \
	    SIM_CASES=$(ECO_SRC)/tests/cases SIM_RUNS="$(ECO_SIM_RUNS)"

# ECO CASES
# The case files of release 1.1 come from the patched case generator and reach the copy as eco/cases.patch.
# eco-cases writes that patch again, and eco-cases-check fails when the committed one differs from it.
ECO_CASES := $(ECO_BUILD)/cases

.PHONY: eco-cases eco-cases-check
eco-cases: $(ECO_CASES)/cases.patch
	cp $< eco/cases.patch

eco-cases-check: $(ECO_CASES)/cases.patch
	@if cmp -s $< eco/cases.patch; then echo "eco/cases.patch matches the generator"; \
	    else echo "eco/cases.patch differs from $<"; exit 1; fi

# The README comes from the committed patch, every hex file from the generator.
$(ECO_CASES)/cases.patch: FORCE
	@rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)/a $(ECO_CASES)/b
	@cp -r tests $(ECO_CASES)/a/ && cp -r model tests $(ECO_CASES)/b/
	@patch -d $(ECO_CASES)/b -p1 -s -f --no-backup-if-mismatch < eco/model.patch
	@if [ -f eco/cases.patch ]; then patch -d $(ECO_CASES)/b -p1 -s -f --no-backup-if-mismatch < eco/cases.patch; fi
	@find $(ECO_CASES)/b/tests/cases -name '*.hex' -delete
	python3 $(ECO_CASES)/b/model/gen_cases.py --out $(ECO_CASES)/b/tests/cases
	@cd $(ECO_CASES) && { (cd a && find tests -type f); (cd b && find tests -type f); } | LC_ALL=C sort -u | \
	    while read file; do diff -uN --label a/$$file --label b/$$file a/$$file b/$$file; [ $$? -le 1 ] || exit 2; \
	    done > cases.patch

# ECO SIGN-OFF
# The ECO's own checks and views run in sub-makes on its folder and final stage, with its patched RTL.
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_FROZEN := signoff/$(DESIGN)_eco.frozen.toml
ECO_REPORTS = $(ECO_BUILD)/reports/$(ECO_STAGE)
ECO_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FINAL=$(ECO_STAGE) RTL="$(ECO_RTL)" \
    HANDOFF_GDS=$(abspath $(ECO_BUILD)/$(ECO_STAGE).gds) HANDOFF_SIGNOFF=build/signoff/$(DESIGN)_eco \
    CHECK_CHAIN_REPORT=$(ECO_REPORTS)/scan_chains.txt CHECK_SIGNOFF=build/signoff/$(DESIGN)_eco

.PHONY: eco eco-check-flow ci-eco eco-frozen-commit eco-views eco-views-commit eco-checks eco-handoff eco-function eco-equiv signoff-eco

# The frozen-layout exceptions follow from the ECO stage's reports; the committed copy must equal them.
$(ECO_BUILD)/frozen.toml: $(ECO_BUILD)/$(ECO_STAGE).odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start-cells $(ECO_REPORTS)/start_cells.txt --patch $(ECO_REPORTS)/patch.txt --out $@

eco-frozen-commit: $(ECO_BUILD)/frozen.toml
	cp $< $(ECO_FROZEN)

eco: eco-gds $(ECO_BUILD)/frozen.toml

eco-views: eco
	@$(ECO_SUBMAKE) $(addprefix $(ECO_BUILD)/handoff/,$(HANDOFF_COMMITTED))

# The ECO's timing models, as built; its LEF is release 1.0's and stays in views/.
ECO_VIEWS_DIR := views/release_1_1
eco-views-commit: eco-views
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $(foreach corner,$(HANDOFF_CORNERS),$(ECO_BUILD)/handoff/$(DESIGN)_$(corner).lib) $(ECO_VIEWS_DIR)/
	@$(call check_view_stamps,$(ECO_VIEWS_DIR)/*.lib)

eco-checks:
	@$(ECO_SUBMAKE) checks

eco-handoff:
	@$(ECO_SUBMAKE) handoff

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

eco-equiv: eco
	@$(ECO_SUBMAKE) equiv-route

eco-check-flow: eco
	python3 tools/check_flow.py --build $(ECO_BUILD) --stage $(ECO_STAGE) --earlier --pending signoff/pending

# Landing: the ECO's layout on the release database, its gates and the proof of its routed netlist against the
# patched RTL.
ci-eco: eco-check-flow eco-equiv

# Release 1.0's layout and sign-off come first in make signoff; the ECO is then built on that database.
signoff-eco: eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) --out build/signoff/$(DESIGN)_eco
	$(MAKE) eco-checks
	$(MAKE) eco-handoff

# RELEASE 1.2: THE 1.6 GHZ GRADE
# Release 1.1's sources, as make eco-src writes them, implemented again at the grade's period in release 1.0's
# outline and pins. Its settings file names the period file and the constraints; its flow, checks and views run in
# sub-makes on its own folder, and its layout stages read the settings after release 1.0's.
GRADE_SETTINGS := flow/settings_1600.tcl
GRADE_BUILD := build/$(DESIGN)_1600
GRADE_PERIOD_FILE := constraints/$(DESIGN)_1600_period.tcl
grade_value = $(shell sed -n 's/^set $(1) \([^ ;]*\).*/\1/p' $(2))
GRADE_SDC_FUNC := $(call grade_value,sdc_func,$(GRADE_SETTINGS))
GRADE_SDC_SHIFT := $(call grade_value,sdc_shift,$(GRADE_SETTINGS))
GRADE_CROSSINGS := $(call grade_value,flow_crossings,$(GRADE_SETTINGS)) $(GRADE_PERIOD_FILE)
GRADE_PERIOD_NS := $(shell awk '/^set core_clk_period /{print $$3 / 1000}' $(GRADE_PERIOD_FILE))
# Its flow ends at the stage that the settings name, and a re-stitch after the tree writes the chain report there.
GRADE_FINAL := $(call grade_value,flow_final,$(GRADE_SETTINGS))
GRADE_CHAIN_STAGE := $(if $(filter 1,$(call grade_value,scan_restitch,$(GRADE_SETTINGS))),4_cts,3_place)
GRADE_CHAIN_REPORT := $(GRADE_BUILD)/reports/$(GRADE_CHAIN_STAGE)/scan_chains.txt
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_SIGNOFF_CONFIG := signoff/$(DESIGN)_1600.toml
GRADE_SIGNOFF := build/signoff/$(DESIGN)_1600
GRADE_VIEWS_DIR := views/release_1_5/grade
GRADE_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL="$(ECO_RTL)" FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) \
    FINAL=$(GRADE_FINAL) CHECK_CHAIN_REPORT=$(GRADE_CHAIN_REPORT) \
    SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) SDC_CROSSINGS="$(GRADE_CROSSINGS)" \
    SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) EARLY_OUT=$(GRADE_SIGNOFF)_early HANDOFF_SIGNOFF=$(GRADE_SIGNOFF) \
    CHECK_SIGNOFF=$(GRADE_SIGNOFF) PATHS_SIGNOFF=$(GRADE_SIGNOFF) SIM_PERIOD_NS=$(GRADE_PERIOD_NS) HANDOFF_EXTRACTOR=openroad

.PHONY: grade-src grade-check-flow grade-views grade-views-commit grade-function ci-grade \
    signoff-grade

grade-src: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_DESIGN) $(GRADE_PERIOD_FILE) $(GRADE_SETTINGS) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(ECO_DESIGN) --period-file $(GRADE_PERIOD_FILE) --sdc $(GRADE_SDC_FUNC) \
	    --out $@

# Any target of the flow, checks or views on the grade's folder: make grade-route, grade-checks, grade-worst-paths.
grade-%: $(GRADE_DESIGN)
	@$(GRADE_SUBMAKE) $*

grade-check-flow: $(GRADE_DESIGN)
	@$(GRADE_SUBMAKE) $(GRADE_BUILD)/$(GRADE_FINAL).odb
	python3 tools/check_flow.py --build $(GRADE_BUILD) --stage $(GRADE_FINAL) --pending signoff/pending

grade-views: $(GRADE_DESIGN)
	@$(GRADE_SUBMAKE) gds $(addprefix $(GRADE_BUILD)/handoff/,$(HANDOFF_COMMITTED))

# The grade's timing models, as built; its LEF is release 1.0's and stays in views/.
grade-views-commit: grade-views
	@mkdir -p $(GRADE_VIEWS_DIR)
	cp $(foreach corner,$(HANDOFF_CORNERS),$(GRADE_BUILD)/handoff/$(DESIGN)_$(corner).lib) $(GRADE_VIEWS_DIR)/
	@$(call check_view_stamps,$(GRADE_VIEWS_DIR)/*.lib)

grade-function: $(GRADE_DESIGN)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE_SIGNOFF)_function

# Landing: the grade's layout with its gates, the early sign-off, the floorplan and chain-order checks on its chain
# report, and the routed netlist's proof.
ci-grade: grade-check-flow grade-check-floorplan grade-check-scan-order grade-early grade-equiv

# The grade's sign-off, own checks and hand-off, on its own folder and after the releases'.
signoff-grade: grade-views
	signoff run $(GRADE_SIGNOFF_CONFIG) --out $(GRADE_SIGNOFF)
	@status=0; $(GRADE_SUBMAKE) checks || status=1; $(GRADE_SUBMAKE) handoff || status=1; exit $$status

# The grade's layout picture, beside release 1.0's.
.PHONY: grade-picture
grade-picture: doc/$(DESIGN)_1600_layout.png

doc/$(DESIGN)_1600_layout.png: $(GRADE_BUILD)/$(GRADE_FINAL).def scripts/picture.tcl
	@mkdir -p $(GRADE_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(PLATFORM_DIR) IMAGE_DEF=$(GRADE_BUILD)/$(GRADE_FINAL).def \
	    IMAGE_WIDTH=$(PICTURE_WIDTH) IMAGE_OUT=$@ \
	    openroad -exit -no_splash -no_init -threads 4 -log $(GRADE_BUILD)/logs/picture.log scripts/picture.tcl > /dev/null \
	    || { tail -20 $(GRADE_BUILD)/logs/picture.log; exit 1; }

# RELEASE 1.5: THE TWO-CHAIN BLOCK LAID OUT AGAIN
# Release 1.1's sources with the mend, as make eco-src writes them, laid out again at release 1.0's period in its
# outline, pins and constraints. Its settings file comes after release 1.0's in every stage and switches on the
# steps that release 1.3 proved. It replaces the functional ECO of release 1.1, which make signoff and CI no longer
# run.
BLOCK_SETTINGS := flow/settings_1410.tcl
BLOCK_BUILD := build/$(DESIGN)_1410
BLOCK_FINAL := $(call grade_value,flow_final,$(BLOCK_SETTINGS))
BLOCK_CHAIN_STAGE := $(if $(filter 1,$(call grade_value,scan_restitch,$(BLOCK_SETTINGS))),4_cts,3_place)
BLOCK_CHAIN_REPORT := $(BLOCK_BUILD)/reports/$(BLOCK_CHAIN_STAGE)/scan_chains.txt
BLOCK_SIGNOFF_CONFIG := signoff/$(DESIGN)_1410.toml
BLOCK_SIGNOFF := build/signoff/$(DESIGN)_1410
BLOCK_VIEWS_DIR := views/release_1_5/block
BLOCK_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(BLOCK_BUILD) RTL="$(ECO_RTL)" FLOW_GRADE_SETTINGS=$(BLOCK_SETTINGS) \
    FINAL=$(BLOCK_FINAL) CHECK_CHAIN_REPORT=$(BLOCK_CHAIN_REPORT) SIGNOFF_CONFIG=$(BLOCK_SIGNOFF_CONFIG) \
    EARLY_OUT=$(BLOCK_SIGNOFF)_early HANDOFF_SIGNOFF=$(BLOCK_SIGNOFF) CHECK_SIGNOFF=$(BLOCK_SIGNOFF) \
    PATHS_SIGNOFF=$(BLOCK_SIGNOFF) HANDOFF_EXTRACTOR=openroad

.PHONY: 1410-check-flow 1410-views 1410-views-commit 1410-function ci-1410 signoff-1410 1410-picture

# Any target of the flow, checks or views on the block's folder: make 1410-route, 1410-checks, 1410-worst-paths.
1410-%: $(ECO_DESIGN)
	@$(BLOCK_SUBMAKE) $*

1410-check-flow: $(ECO_DESIGN)
	@$(BLOCK_SUBMAKE) $(BLOCK_BUILD)/$(BLOCK_FINAL).odb
	python3 tools/check_flow.py --build $(BLOCK_BUILD) --stage $(BLOCK_FINAL) --pending signoff/pending

1410-views: $(ECO_DESIGN)
	@$(BLOCK_SUBMAKE) gds $(addprefix $(BLOCK_BUILD)/handoff/,$(HANDOFF_COMMITTED))

# The block's timing models, as built; its LEF is release 1.0's and stays in views/.
1410-views-commit: 1410-views
	@mkdir -p $(BLOCK_VIEWS_DIR)
	cp $(foreach corner,$(HANDOFF_CORNERS),$(BLOCK_BUILD)/handoff/$(DESIGN)_$(corner).lib) $(BLOCK_VIEWS_DIR)/
	@$(call check_view_stamps,$(BLOCK_VIEWS_DIR)/*.lib)

1410-function: $(ECO_DESIGN)
	signoff run $(BLOCK_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BLOCK_SIGNOFF)_function

# Landing: the block's layout with its gates, the early sign-off, the floorplan and chain-order checks on its chain
# report, and the routed netlist's proof.
ci-1410: 1410-check-flow 1410-check-floorplan 1410-check-scan-order 1410-early 1410-equiv

# The block's sign-off, own checks and hand-off, on its own folder.
signoff-1410: 1410-views
	signoff run $(BLOCK_SIGNOFF_CONFIG) --out $(BLOCK_SIGNOFF)
	@status=0; $(BLOCK_SUBMAKE) checks || status=1; $(BLOCK_SUBMAKE) handoff || status=1; exit $$status

# The block's layout picture, beside the other configurations'.
1410-picture: doc/$(DESIGN)_1410_layout.png

doc/$(DESIGN)_1410_layout.png: $(BLOCK_BUILD)/$(BLOCK_FINAL).def scripts/picture.tcl
	@mkdir -p $(BLOCK_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(PLATFORM_DIR) IMAGE_DEF=$(BLOCK_BUILD)/$(BLOCK_FINAL).def \
	    IMAGE_WIDTH=$(PICTURE_WIDTH) IMAGE_OUT=$@ \
	    openroad -exit -no_splash -no_init -threads 4 -log $(BLOCK_BUILD)/logs/picture.log scripts/picture.tcl > /dev/null \
	    || { tail -20 $(BLOCK_BUILD)/logs/picture.log; exit 1; }

# RELEASE 1.4 (IN PROGRESS): THE ONE-CHAIN DERIVATIVE
# Release 1.1's sources, as make eco-src writes them, with the derivative's own patches in onechain/ (CHAINS = 1 and
# what one chain needs) and its case files at one chain (onechain/cases), laid out in an outline and pins of its own at release 1.0's period and constraints. Its
# settings file comes after release 1.0's in every stage, and switches on the steps that release 1.3 proved.
ONE_SETTINGS := flow/settings_1ch.tcl
ONE_BUILD := build/$(DESIGN)_1ch
ONE_SRC := $(ONE_BUILD)/src
ONE_PATCHES := $(sort $(wildcard onechain/*.patch))
ONE_DESIGN := $(ONE_SRC)/design.json
ONE_RTL = $(addprefix $(ONE_SRC)/,$(RTL))
ONE_CHAINS := 1
ONE_FINAL := $(call grade_value,flow_final,$(ONE_SETTINGS))
ONE_CHAIN_STAGE := $(if $(filter 1,$(call grade_value,scan_restitch,$(ONE_SETTINGS))),4_cts,3_place)
ONE_CHAIN_REPORT := $(ONE_BUILD)/reports/$(ONE_CHAIN_STAGE)/scan_chains.txt
ONE_SIGNOFF_CONFIG := signoff/$(DESIGN)_1ch.toml
ONE_SIGNOFF := build/signoff/$(DESIGN)_1ch
ONE_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(ONE_BUILD) RTL="$(ONE_RTL)" FLOW_GRADE_SETTINGS=$(ONE_SETTINGS) \
    FINAL=$(ONE_FINAL) CHECK_CHAIN_REPORT=$(ONE_CHAIN_REPORT) FLOORPLAN_SETTINGS="flow/settings.tcl $(ONE_SETTINGS)" \
    SIGNOFF_CONFIG=$(ONE_SIGNOFF_CONFIG) EARLY_OUT=$(ONE_SIGNOFF)_early HANDOFF_SIGNOFF=$(ONE_SIGNOFF) \
    CHECK_SIGNOFF=$(ONE_SIGNOFF) PATHS_SIGNOFF=$(ONE_SIGNOFF) CHECK_MACROS=8 CHECK_RESET_X_CHAINS=$(ONE_CHAINS) \
    HANDOFF_EXTRACTOR=openroad HANDOFF_PIN_ORDER="Pin order of the one-chain derivative" \
    HANDOFF_SETTINGS="flow/settings.tcl $(ONE_SETTINGS)"

.PHONY: 1ch-src 1ch-check-flow 1ch-function ci-1ch signoff-1ch 1ch-picture

1ch-src: $(ONE_DESIGN)

# The copy is made again when release 1.1's copy, a patch of the derivative or the generator changes.
$(ONE_BUILD)/stamps/src: $(ECO_DESIGN) FORCE
	$(call inputs_stamp,$(ONE_PATCHES) $(call source_files,onechain/cases $(ECO_SRC)) scripts/onechain_design.py,$(ONE_SRC) $(ONE_CHAINS))

$(ONE_DESIGN): $(ONE_BUILD)/stamps/src
	@rm -rf $(ONE_SRC).tmp && mkdir -p $(ONE_SRC).tmp
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(ONE_SRC).tmp/
	@for patch in $(ONE_PATCHES); do \
	    patch -d $(ONE_SRC).tmp -p1 -s -f --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(ONE_SRC).tmp/tests/cases && cp -r onechain/cases $(ONE_SRC).tmp/tests/cases
	@rm -rf $(ONE_SRC) && mv $(ONE_SRC).tmp $(ONE_SRC)
	python3 scripts/onechain_design.py --design $(ECO_DESIGN) --source $(ECO_SRC) --target $(ONE_SRC) \
	    --chains $(ONE_CHAINS) --out $(ONE_DESIGN)

# Any target of the flow, checks or views on the derivative's folder: make 1ch-synth, 1ch-place, 1ch-checks.
1ch-%: $(ONE_DESIGN)
	@$(ONE_SUBMAKE) $*

1ch-check-flow: $(ONE_DESIGN)
	@$(ONE_SUBMAKE) $(ONE_BUILD)/$(ONE_FINAL).odb
	python3 tools/check_flow.py --build $(ONE_BUILD) --stage $(ONE_FINAL) --pending signoff/pending

1ch-function: $(ONE_DESIGN)
	signoff run $(ONE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(ONE_SIGNOFF)_function

# Landing: the derivative's layout with its gates, the early sign-off, the floorplan and chain-order checks on its
# chain report, the routed netlist's proof, and its hand-off views against the layout, the pin order and the
# committed copies.
ci-1ch: 1ch-check-flow 1ch-check-floorplan 1ch-check-scan-order 1ch-early 1ch-equiv 1ch-rebuilt 1ch-handoff-check-views

# The committed views against the ones just built, without the rest of the sign-off. It builds the GDS and the
# views, which the views check then reads.
.PHONY: 1ch-rebuilt
1ch-rebuilt: 1ch-views
	signoff run $(ONE_SIGNOFF_CONFIG) --only rebuilt --out $(ONE_SIGNOFF)_rebuilt

# HAND-OFF VIEWS OF THE DERIVATIVE
# Built from its final database in its own folder. The abstract, the timing models, the constraints by mode and
# corner and the chain report are committed in the release's folder, and the sign-off compares them with a rebuild.
# The GDS, the netlist and the SPEF are built beside them and not committed.
ONE_VIEWS_DIR := views/release_1_5/one_chain
ONE_HANDOFF := $(ONE_BUILD)/handoff
ONE_COMMITTED := $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc)) \
    $(DESIGN)_scan_chains.txt

.PHONY: 1ch-views 1ch-views-commit

1ch-views: $(ONE_DESIGN)
	@$(ONE_SUBMAKE) gds handoff-views

1ch-views-commit: 1ch-views
	@mkdir -p $(ONE_VIEWS_DIR)
	cp $(addprefix $(ONE_HANDOFF)/,$(ONE_COMMITTED)) $(ONE_VIEWS_DIR)/
	@$(call check_view_stamps,$(addprefix $(ONE_VIEWS_DIR)/,$(ONE_COMMITTED)))

# The derivative's whole sign-off, own checks and hand-off checks on its own folder.
signoff-1ch: 1ch-views
	signoff run $(ONE_SIGNOFF_CONFIG) --out $(ONE_SIGNOFF)
	@status=0; $(ONE_SUBMAKE) checks || status=1; $(ONE_SUBMAKE) report-leakage || status=1; \
	    $(ONE_SUBMAKE) handoff || status=1; exit $$status

# The derivative's layout picture, beside the releases'.
1ch-picture: doc/$(DESIGN)_1ch_layout.png

doc/$(DESIGN)_1ch_layout.png: $(ONE_BUILD)/$(ONE_FINAL).def scripts/picture.tcl
	@mkdir -p $(ONE_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(PLATFORM_DIR) IMAGE_DEF=$(ONE_BUILD)/$(ONE_FINAL).def \
	    IMAGE_WIDTH=$(PICTURE_WIDTH) IMAGE_OUT=$@ \
	    openroad -exit -no_splash -no_init -threads 4 -log $(ONE_BUILD)/logs/picture.log scripts/picture.tcl > /dev/null \
	    || { tail -20 $(ONE_BUILD)/logs/picture.log; exit 1; }

# ONE-CHAIN BENCH AND CASES
# The derivative's case files come from release 1.1's case generator at one chain (onechain/model.patch) and are
# committed as generated files in onechain/cases, which the derivative's copy takes in place of release 1.1's.
# 1ch-cases writes them again, and 1ch-cases-check fails when the committed folder differs from the generator's.
# The bench takes the chain count from the design's define, so the derivative's runs are those of 1ch-function;
# 1ch-model-test runs the model's tests on the derivative's copy.
ONE_CASES := $(ONE_BUILD)/cases

.PHONY: 1ch-cases 1ch-cases-check 1ch-model-test

1ch-cases: $(ONE_CASES)/tests/cases/README.rst
	rm -rf onechain/cases && cp -r $(ONE_CASES)/tests/cases onechain/cases

1ch-cases-check: $(ONE_CASES)/tests/cases/README.rst
	@if diff -rq $(ONE_CASES)/tests/cases onechain/cases; then echo "onechain/cases matches the generator"; \
	    else echo "onechain/cases differs from $(ONE_CASES)/tests/cases"; exit 1; fi

# The README comes from the committed folder, every hex file from the generator.
$(ONE_CASES)/tests/cases/README.rst: $(ECO_DESIGN) onechain/model.patch FORCE
	@rm -rf $(ONE_CASES) && mkdir -p $(ONE_CASES)/tests
	@cp -r $(ECO_SRC)/model $(ONE_CASES)/
	@patch -d $(ONE_CASES) -p1 -s -f --no-backup-if-mismatch < onechain/model.patch
	@mkdir -p $(ONE_CASES)/tests/cases && cp onechain/cases/README.rst $(ONE_CASES)/tests/cases/
	python3 $(ONE_CASES)/model/gen_cases.py --out $(ONE_CASES)/tests/cases

1ch-model-test: $(ONE_DESIGN)
	python3 -m pytest -q $(ONE_SRC)/model

# UNIT CHECKS IN EVERY RUN
# The environments of the mutants' unit proofs, checked in every core cycle of every bench run on the RTL of
# release 1.0, release 1.1 and the derivative at one chain.
UNIT_CHECKS := build/unit_checks

.PHONY: unit-checks-all
unit-checks-all: $(ONE_DESIGN)
	$(MAKE) --no-print-directory unit-checks UNIT_CHECK_DIR=$(UNIT_CHECKS)/release_1_0
	$(MAKE) --no-print-directory unit-checks UNIT_CHECK_DIR=$(UNIT_CHECKS)/release_1_1 RTL_FILES="$(ECO_RTL)" \
	    BENCH_FILES=$(ECO_SRC)/tb/chest_tb.sv SIM_CASES=$(ECO_SRC)/tests/cases SIM_RUNS="$(ECO_SIM_RUNS)" \
	    UNIT_CHECK_DEFINES="CHEST_UNIT_CHECKS CHEST_KEEP_ALL" UNIT_CHECK_FORBID="not compiled"
	$(MAKE) --no-print-directory unit-checks UNIT_CHECK_DIR=$(UNIT_CHECKS)/derivative RTL_FILES="$(ONE_RTL)" \
	    BENCH_FILES=$(ONE_SRC)/tb/chest_tb.sv SIM_CASES=$(ONE_SRC)/tests/cases SIM_RUNS="$(ECO_SIM_RUNS)" \
	    UNIT_CHECK_DEFINES="CHEST_UNIT_CHECKS CHEST_KEEP_ALL CHEST_CHAINS=$(ONE_CHAINS)" UNIT_CHECK_FORBID="not compiled"
