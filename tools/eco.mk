# FUNCTIONAL ECO ON THE RELEASED LAYOUT (gatesyn, laypnr)
# The patched copy is synthesized with the release's own script and settings; the ECO stage then patches the
# release's final database. In the sub-make that synthesizes the copy, BUILD is the ECO's folder.
ECO_STAGE := 8_function_eco
# The ECO stage proves its patch on the changed cones with eqcheck, through this hook.
ECO_PROVE = python3 tools/eco_prove.py --lib $(SYNTH_LIBS) --threads $(THREADS)
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
FLOW_FUNCTION_ECO := $(FLOW_COMMON) flow/function_eco.tcl flow/scan_trace.tcl flow/route_checks.tcl flow/report.tcl \
    scripts/eco_patch.py tools/eco_prove.py

ifneq ($(BUILD),$(ECO_BUILD))
.PHONY: eco-synth eco-layout eco-gds
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" synth

$(ECO_NETLIST): eco-synth
	@test -s $@

$(ECO_BUILD)/stamps/layout: $(ECO_NETLIST) $(BUILD)/$(FINAL).odb FORCE
	$(call inputs_stamp,$(ECO_NETLIST) $(BUILD)/$(FINAL).odb $(BUILD)/$(FINAL).def $(SDC) $(FLOW_FUNCTION_ECO) \
	    tools/eco.mk,$(PNR_SETTINGS))

eco-layout: $(ECO_BUILD)/$(ECO_STAGE).odb

$(ECO_BUILD)/$(ECO_STAGE).odb: $(ECO_BUILD)/stamps/layout
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports/$(ECO_STAGE)
	@echo "layout stage $(ECO_STAGE)"
	@DESIGN=$(DESIGN) FLOW_BUILD=$(ECO_BUILD) FLOW_STAGE=$(ECO_STAGE) FLOW_NETLIST=$(ECO_NETLIST) FLOW_SDC=$(SDC_FUNC) \
	FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(THREADS) FLOW_SEED=$(PNR_SEED) FLOW_LIBS="$(SYNTH_LIBS)" \
	FLOW_START_ODB=$(BUILD)/$(FINAL).odb FLOW_START_DEF=$(BUILD)/$(FINAL).def FLOW_ECO_PROVE="$(ECO_PROVE)" \
	laypnr -exit -no_splash -threads $(THREADS) -log $(ECO_BUILD)/logs/$(ECO_STAGE).log flow/function_eco.tcl > /dev/null \
	    || { tail -40 $(ECO_BUILD)/logs/$(ECO_STAGE).log; exit 1; }
	@grep -h '^FLOW\|^eco_patch' $(ECO_BUILD)/logs/$(ECO_STAGE).log || true

eco-gds: $(ECO_BUILD)/$(ECO_STAGE).gds

$(ECO_BUILD)/$(ECO_STAGE).gds: $(ECO_BUILD)/$(ECO_STAGE).odb scripts/def_to_gds.py
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO_BUILD)/$(ECO_STAGE).def -rd top=$(DESIGN) \
	    -rd out_file=$@ -r scripts/def_to_gds.py > $(ECO_BUILD)/logs/$(ECO_STAGE)_gds.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/$(ECO_STAGE)_gds.log; exit 1; }
endif
