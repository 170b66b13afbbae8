LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# SYNTHESIS (gatesyn)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VT := LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT), \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
# DFFHQx4 has no scan twin; scan cells go in after the floorplan; latches only where the flow puts lockups.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL* ICGx*DC*
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_SETTINGS = $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MIN_BITS) $(SYNTH_EFFORT) $(THREADS) $(RTL)

define run_synth
	@mkdir -p $(BUILD)/synth $(BUILD)/reports/synth $(BUILD)/logs
	@rm -rf $(BUILD)/synth/stages
	@echo "synthesis: $@"
	@DESIGN=$(DESIGN) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_STAGES=$(BUILD)/synth/stages \
	SYNTH_REPORTS=$(BUILD)/reports/synth SYNTH_NETLIST=$@.tmp \
	gatesyn tools/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
	@mv $@.tmp $@
	@python3 scripts/count_cells.py $@ $(SYNTH_LIBS) > $(BUILD)/reports/synth/cell_count.txt
	@cat $(BUILD)/reports/synth/cell_count.txt
endef

# PLACE AND ROUTE (laypnr)
PNR_SEED ?= 1
PNR_SETTINGS = $(THREADS) $(PNR_SEED)

define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports/$(2)
	@echo "layout stage $(2)"
	@DESIGN=$(DESIGN) FLOW_BUILD=$(BUILD) FLOW_STAGE=$(2) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC_FUNC) FLOW_PLATFORM=$(PLATFORM_DIR) \
	FLOW_THREADS=$(THREADS) FLOW_SEED=$(PNR_SEED) \
	laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/logs/$(2).log flow/$(1).tcl > /dev/null \
	    || { tail -40 $(BUILD)/logs/$(2).log; exit 1; }
	@grep -h '^FLOW' $(BUILD)/logs/$(2).log || true
endef

# ECO ON THE ROUTED DESIGN (laypnr)
# Empty margins take the flow's own from flow/settings.tcl.
ECO_SETUP_MARGIN ?=
ECO_HOLD_MARGIN ?=
FLOW_ECO := $(FLOW_COMMON) flow/eco.tcl flow/route_checks.tcl flow/report.tcl

.PHONY: eco picture
eco: $(BUILD)/7_eco.odb

$(BUILD)/stamps/eco: $(BUILD)/6_route.odb FORCE
	$(call inputs_stamp,$(BUILD)/6_route.odb $(SDC) $(FLOW_ECO) tools/flow.mk,$(PNR_SETTINGS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(BUILD)/7_eco.odb: export FLOW_ECO_SETUP_MARGIN = $(ECO_SETUP_MARGIN)
$(BUILD)/7_eco.odb: export FLOW_ECO_HOLD_MARGIN = $(ECO_HOLD_MARGIN)
$(BUILD)/7_eco.odb: $(BUILD)/stamps/eco
	$(call run_stage,eco,7_eco)

# LEAKAGE RECOVERY ON THE REPAIRED DESIGN (laypnr)
# A grade's settings may end its flow here; release 1.0's layout ends at the ECO.
FLOW_RECOVER := $(FLOW_COMMON) flow/recover.tcl flow/route_checks.tcl flow/report.tcl

.PHONY: recover
recover: $(BUILD)/8_recover.odb

$(BUILD)/stamps/recover: $(BUILD)/7_eco.odb FORCE
	$(call inputs_stamp,$(BUILD)/7_eco.odb $(SDC) $(FLOW_RECOVER) tools/flow.mk,$(PNR_SETTINGS))

$(BUILD)/8_recover.odb: $(BUILD)/stamps/recover
	$(call run_stage,recover,8_recover)

# LAYOUT PICTURE (OpenROAD, since laypnr draws none)
PICTURE_STAGE ?= $(FINAL)
PICTURE_WIDTH ?= 560

picture: doc/$(DESIGN)_layout.png

doc/$(DESIGN)_layout.png: $(BUILD)/$(PICTURE_STAGE).odb scripts/picture.tcl
	@mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(PLATFORM_DIR) IMAGE_DEF=$(BUILD)/$(PICTURE_STAGE).def \
	    IMAGE_WIDTH=$(PICTURE_WIDTH) IMAGE_OUT=$@ \
	    openroad -exit -no_splash -no_init -threads 4 -log $(BUILD)/logs/picture.log scripts/picture.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	@echo "$@: $$(file -b $@ | cut -d, -f2 | tr -d ' ') pixels, $$(($$(stat -c %s $@) / 1024)) KiB"
