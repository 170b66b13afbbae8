# PROJECT CHECKS ON THE ROUTED LAYOUT AND THE RTL
CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_STAGE ?= $(or $(FINAL),6_route)
CHECK_DEF ?= $(BUILD)/$(CHECK_STAGE).def
CHECK_SPEF ?= $(CHECK_DIR)/$(CHECK_STAGE).spef
CHECK_CHAIN_REPORT ?= $(BUILD)/reports/3_place/scan_chains.txt
CHECK_CORNERS ?= SS FF TT
CHECK_CLOCK_MAX_INSERTION ?= 380
CHECK_CLOCK_MAX_SKEW ?= 60
CHECK_SLVT_MAX ?= 35
CHECK_SCAN_CHAINS ?= 16
CHECK_SCAN_SEED ?= 1
CHECK_RESET_X_SEED ?= 1
CHECK_SIGNOFF ?= build/signoff/$(DESIGN)
CHECK_HOLD_ENDS ?= 50
# SRAMs in the layout: fourteen in the two-chain block, eight in the one-chain derivative
CHECK_MACROS ?= 14
CHECK_ENV = CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) CHECK_DEF=$(CHECK_DEF) \
	CHECK_SDC=$(SDC_FUNC) CHECK_SPEF=$(CHECK_SPEF) CHECK_MACROS=$(CHECK_MACROS)
CHECK_OPENROAD = openroad -exit -no_splash -no_init

# A check passes only on exit status 0 and its own PASS line; a missing line is a failure.
check_verdict = if [ $$rc -eq 0 ] && grep -qx "$(2)" $(1); then echo "PASS $(3)"; else \
	echo "FAIL $(3) (exit $$rc, see $(1))"; exit 1; fi

.PHONY: checks check-clock check-clock-slew check-slvt check-floorplan-route check-scan check-scan-order check-reset-x \
    report-noise-floor check-hold-gap

# The floorplan check of the placed layout stays with the flow targets, since its prerequisite can start a build.
checks:
	@$(MAKE) --no-print-directory -k check-clock check-clock-slew check-slvt check-floorplan-route check-scan \
	    check-scan-order check-reset-x report-noise-floor check-hold-gap

# PARASITICS
$(CHECK_SPEF): $(CHECK_DEF) scripts/check_extract.tcl
	@mkdir -p $(@D)
	@$(CHECK_ENV) CHECK_SPEF=$@ $(CHECK_OPENROAD) -log $(CHECK_DIR)/extract.log scripts/check_extract.tcl > /dev/null 2>&1; rc=$$?; \
	    if [ $$rc -ne 0 ] || [ ! -s $@ ]; then tail -5 $(CHECK_DIR)/extract.log; echo "FAIL extraction (exit $$rc)"; exit 1; fi

# CLOCK TREE
# One session a corner and mode, so that no latency mixes corners; the six run side by side on one thread each.
check-clock: $(CHECK_SPEF) $(SDC_FUNC) $(SDC_SHIFT) scripts/check_clock.tcl scripts/check_load.tcl
	@test -n "$(strip $(CHECK_CORNERS))" || { echo "FAIL check-clock: no corners in CHECK_CORNERS"; exit 1; }
	@mkdir -p $(CHECK_DIR) && rm -f $(CHECK_DIR)/clock_*_func.* $(CHECK_DIR)/clock_*_shift.*
	@$(MAKE) --no-print-directory $(HANDOFF_GATE_VIEWS) > /dev/null
	@for corner in $(CHECK_CORNERS); do for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(SDC_FUNC); seq=; else sdc=$(SDC_SHIFT); seq=$(abspath $(HANDOFF_GATE_DIR)); fi; \
	    ( CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_CLOCK_MAX_INSERTION=$(CHECK_CLOCK_MAX_INSERTION) \
	      CHECK_CLOCK_MAX_SKEW=$(CHECK_CLOCK_MAX_SKEW) \
	      $(CHECK_ENV) CHECK_SDC=$$sdc CHECK_SEQ_DIR=$$seq CHECK_THREADS=1 $(CHECK_OPENROAD) \
	      -log $(CHECK_DIR)/clock_$${corner}_$$mode.log scripts/check_clock.tcl > /dev/null 2>&1; \
	      echo $$? > $(CHECK_DIR)/clock_$${corner}_$$mode.rc ) & \
	done; done; wait; \
	failed=0; for corner in $(CHECK_CORNERS); do for mode in func shift; do \
	    log=$(CHECK_DIR)/clock_$${corner}_$$mode.log; \
	    grep -h '^clock \|^FAIL ' $$log; \
	    rc=$$(cat $(CHECK_DIR)/clock_$${corner}_$$mode.rc); \
	    ( $(call check_verdict,$$log,check_clock $$corner $$mode: PASS,check-clock $$corner $$mode) ) || failed=1; \
	done; done; exit $$failed

# CLOCK SLEW AT EVERY CLOCK-TREE PIN
CHECK_CLOCK_MAX_SLEW ?= 60

.PHONY: check-clock-slew

# One session a corner and mode, so that no slew mixes corners; the six run side by side on one thread each.
check-clock-slew: $(CHECK_SPEF) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CROSSINGS) scripts/check_clock_slew.tcl scripts/check_load.tcl
	@test -n "$(strip $(CHECK_CORNERS))" || { echo "FAIL check-clock-slew: no corners in CHECK_CORNERS"; exit 1; }
	@mkdir -p $(CHECK_DIR) && rm -f $(CHECK_DIR)/clock_slew_*.log $(CHECK_DIR)/clock_slew_*.rc
	@for corner in $(CHECK_CORNERS); do for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(SDC_FUNC); else sdc=$(SDC_SHIFT); fi; \
	    ( $(CHECK_ENV) CHECK_SDC=$$sdc CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	      CHECK_CLOCK_MAX_SLEW=$(CHECK_CLOCK_MAX_SLEW) CHECK_THREADS=1 $(CHECK_OPENROAD) \
	      -log $(CHECK_DIR)/clock_slew_$${corner}_$$mode.log scripts/check_clock_slew.tcl > /dev/null 2>&1; \
	      echo $$? > $(CHECK_DIR)/clock_slew_$${corner}_$$mode.rc ) & \
	done; done; wait; \
	failed=0; for corner in $(CHECK_CORNERS); do for mode in func shift; do \
	    log=$(CHECK_DIR)/clock_slew_$${corner}_$$mode.log; \
	    grep -h '^clock_slew \|^FAIL \|^check_clock_slew .*: FAIL' $$log; \
	    rc=$$(cat $(CHECK_DIR)/clock_slew_$${corner}_$$mode.rc); \
	    ( $(call check_verdict,$$log,check_clock_slew $$corner $$mode: PASS,check-clock-slew $$corner $$mode) ) || failed=1; \
	done; done; exit $$failed

# THRESHOLD VOLTAGE MIX
check-slvt: $(CHECK_DEF) scripts/check_slvt.py
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_slvt.py --def $(CHECK_DEF) --max-percent $(CHECK_SLVT_MAX) > $(CHECK_DIR)/slvt.log 2>&1; rc=$$?; \
	    cat $(CHECK_DIR)/slvt.log; $(call check_verdict,$(CHECK_DIR)/slvt.log,check_slvt: PASS,check-slvt)

# FLOORPLAN OF THE ROUTED LAYOUT
# The floorplan check counts every placed cell, so it reads a copy of the layout without fill.
check-floorplan: check-floorplan-route

check-floorplan-route: $(CHECK_DEF) scripts/check_strip_fill.py scripts/check_floorplan.py
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_strip_fill.py $(CHECK_DEF) $(CHECK_DIR)/$(CHECK_STAGE)_nofill.def > $(CHECK_DIR)/floorplan_route.log 2>&1 && \
	    python3 scripts/check_floorplan.py --def $(CHECK_DIR)/$(CHECK_STAGE)_nofill.def --settings $(FLOORPLAN_SETTINGS) \
	    --chains $(CHECK_CHAIN_REPORT) >> $(CHECK_DIR)/floorplan_route.log 2>&1; rc=$$?; \
	    cat $(CHECK_DIR)/floorplan_route.log; \
	    $(call check_verdict,$(CHECK_DIR)/floorplan_route.log,check_floorplan: PASS,check-floorplan on the routed layout)

# SCAN SHIFT ON THE ROUTED NETLIST
CHECK_SCAN_DIR = $(CHECK_DIR)/scan
CHECK_KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
CHECK_MACRO_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

$(CHECK_SCAN_DIR)/chest_route.v: $(CHECK_DEF) scripts/check_netlist.tcl
	@mkdir -p $(@D)
	@$(CHECK_ENV) CHECK_NETLIST=$@ $(CHECK_OPENROAD) -log $(@D)/netlist.log scripts/check_netlist.tcl > /dev/null 2>&1 \
	    || { tail -5 $(@D)/netlist.log; echo "FAIL netlist from $(CHECK_DEF)"; exit 1; }

$(CHECK_SCAN_DIR)/cells.v: $(CHECK_KIT_MODELS) scripts/check_cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/check_cell_models.py $@ $(CHECK_KIT_MODELS)

$(CHECK_SCAN_DIR)/scan_shift.vvp: $(CHECK_SCAN_DIR)/cells.v $(CHECK_MACRO_MODELS) $(CHECK_SCAN_DIR)/chest_route.v tb/scan_shift_tb.sv
	@iverilog -g2012 -o $@ -s scan_shift_tb $^ > $(CHECK_SCAN_DIR)/build.log 2>&1 \
	    || { tail -20 $(CHECK_SCAN_DIR)/build.log; rm -f $@; echo "FAIL scan testbench build"; exit 1; }

check-scan: $(CHECK_SCAN_DIR)/scan_shift.vvp $(CHECK_CHAIN_REPORT) scripts/check_scan_chains.py
	@python3 scripts/check_scan_chains.py $(CHECK_CHAIN_REPORT) $(CHECK_SCAN_DIR)/chains.txt $(CHECK_SCAN_CHAINS) \
	    || { echo "FAIL check-scan (chain report)"; exit 1; }
	@vvp -n $(CHECK_SCAN_DIR)/scan_shift.vvp +chains=$(CHECK_SCAN_DIR)/chains.txt +seed=$(CHECK_SCAN_SEED) \
	    > $(CHECK_SCAN_DIR)/sim.log 2>&1; rc=$$?; \
	    grep -h '^SCAN' $(CHECK_SCAN_DIR)/sim.log | head -40; \
	    if grep -q 'SCAN FAIL\|SCAN ERROR\|SCAN MISMATCH' $(CHECK_SCAN_DIR)/sim.log; then rc=1; fi; \
	    $(call check_verdict,$(CHECK_SCAN_DIR)/sim.log,SCAN PASS,check-scan)

# SCAN ORDER OF THE FINAL LAYOUT
# The chains are traced in the final layout and must run through the chain report's flops in its order.
CHECK_SCAN_ORDER_DIR = $(CHECK_DIR)/scan_order

check-scan-order: $(CHECK_DEF) $(CHECK_CHAIN_REPORT) scripts/check_scan_order.tcl flow/scan_trace.tcl
	@mkdir -p $(CHECK_SCAN_ORDER_DIR)
	@CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF) CHECK_CHAIN_REPORT=$(CHECK_CHAIN_REPORT) \
	    CHECK_SCAN_TRACE=$(CHECK_SCAN_ORDER_DIR)/scan_chains.txt CHECK_SCAN_CHAINS=$(CHECK_SCAN_CHAINS) \
	    $(CHECK_OPENROAD) -threads 1 -log $(CHECK_SCAN_ORDER_DIR)/check.log scripts/check_scan_order.tcl > /dev/null 2>&1; \
	    rc=$$?; grep -h '^check_scan_order' $(CHECK_SCAN_ORDER_DIR)/check.log; \
	    $(call check_verdict,$(CHECK_SCAN_ORDER_DIR)/check.log,check_scan_order: PASS,check-scan-order)

# RESET FROM UNKNOWN STATE (poppy, four states, on the RTL)
CHECK_RESET_X_DIR = $(CHECK_DIR)/reset_x
CHECK_RESET_X_SOURCES ?= $(wildcard tb/models/*.v) $(RTL) tb/reset_x_tb.sv
# The bench's chain count, where it is not the default two
CHECK_RESET_X_CHAINS ?=

check-reset-x: $(CHECK_RESET_X_SOURCES)
	@mkdir -p $(CHECK_RESET_X_DIR)
	@printf '%s\n' $(CHECK_RESET_X_SOURCES) > $(CHECK_RESET_X_DIR)/files.f
	@poppy sim -f $(CHECK_RESET_X_DIR)/files.f --top reset_x_tb --timescale 1ns/1ps --build-threads $(CHECK_THREADS) \
	    $(if $(CHECK_RESET_X_CHAINS),-D CHEST_CHAINS=$(CHECK_RESET_X_CHAINS)) \
	    --cache $(CHECK_RESET_X_DIR)/cache --seed $(CHECK_RESET_X_SEED) > $(CHECK_RESET_X_DIR)/sim.log 2>&1; rc=$$?; \
	    grep -h '^RESETX\|ERROR' $(CHECK_RESET_X_DIR)/sim.log | head -20; \
	    $(call check_verdict,$(CHECK_RESET_X_DIR)/sim.log,RESETX PASS,check-reset-x)

# NOISE-FLOOR RECURSION AT THE SLOW CORNER
report-noise-floor: $(CHECK_SPEF) scripts/noise_floor_path.tcl scripts/check_load.tcl
	@$(CHECK_ENV) CHECK_CORNER=SS CHECK_REPORT=$(CHECK_DIR)/noise_floor_path.rpt $(CHECK_OPENROAD) \
	    -log $(CHECK_DIR)/noise_floor.log scripts/noise_floor_path.tcl > /dev/null 2>&1; rc=$$?; \
	    grep -h '^noise floor\|^FAIL ' $(CHECK_DIR)/noise_floor.log; \
	    $(call check_verdict,$(CHECK_DIR)/noise_floor.log,noise_floor_path SS: PASS,report-noise-floor)

# HOLD AT FF, FLOW AGAINST SIGN-OFF
# The flow's hold margin allows for the flow reading more FF hold slack than sign-off on the same routed layout.
# Sign-off's worst endpoints (CHECK_HOLD_ENDS a path group) are timed again as the ECO stage times them, in laypnr,
# and the largest excess must stay within hold_flow_gap of the flow settings (hold_port_flow_gap on paths from ports).
CHECK_HOLD_DIR = $(CHECK_DIR)/hold_gap
# A grade's settings, read after the release's, may set their own allowance.
CHECK_HOLD_GAP = $(shell sed -n 's/^set hold_flow_gap \([0-9.]*\).*/\1/p' flow/settings.tcl $(FLOW_GRADE_SETTINGS) | tail -n 1)
# Port inputs may have an allowance of their own.
CHECK_HOLD_PORT_GAP = $(shell sed -n 's/^set hold_port_flow_gap \([0-9.]*\).*/\1/p' flow/settings.tcl $(FLOW_GRADE_SETTINGS) | tail -n 1)

check-hold-gap: $(CHECK_DEF) scripts/hold_gap.tcl scripts/hold_gap.py
	@test -s $(CHECK_SIGNOFF)/parasitics/FF.spef || { echo "FAIL check-hold-gap: no sign-off parasitics in $(CHECK_SIGNOFF)"; exit 1; }
	@test -n "$(CHECK_HOLD_GAP)" || { echo "FAIL check-hold-gap: no hold_flow_gap in flow/settings.tcl"; exit 1; }
	@rm -rf $(CHECK_HOLD_DIR) && mkdir -p $(CHECK_HOLD_DIR)
	@HOLD_GAP_SIDE=signoff HOLD_GAP_OUT=$(CHECK_HOLD_DIR)/signoff HOLD_GAP_COUNT=$(CHECK_HOLD_ENDS) \
	    HOLD_GAP_PLATFORM=$(PLATFORM_DIR) HOLD_GAP_THREADS=$(CHECK_THREADS) HOLD_GAP_DEF=$(CHECK_DEF) \
	    HOLD_GAP_SPEF=$(CHECK_SIGNOFF)/parasitics/FF.spef HOLD_GAP_SEQ_DIR=$(abspath $(CHECK_SIGNOFF)/liberty$(PLATFORM_DIR)/lib/NLDM) \
	    HOLD_GAP_SDC=$(SDC_FUNC) $(CHECK_OPENROAD) -threads $(CHECK_THREADS) -log $(CHECK_HOLD_DIR)/signoff.log scripts/hold_gap.tcl \
	    > /dev/null 2>&1 || { tail -5 $(CHECK_HOLD_DIR)/signoff.log; echo "FAIL check-hold-gap (sign-off side)"; exit 1; }
	@HOLD_GAP_SIDE=flow HOLD_GAP_OUT=$(CHECK_HOLD_DIR)/flow HOLD_GAP_ENDS=$(CHECK_HOLD_DIR)/signoff/ends.txt \
	    HOLD_GAP_ODB=$(BUILD)/$(CHECK_STAGE).odb DESIGN=$(DESIGN) FLOW_BUILD=$(CHECK_HOLD_DIR) FLOW_STAGE=hold_gap \
	    FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(CHECK_THREADS) FLOW_SDC=$(SDC_FUNC) \
	    laypnr -exit -no_splash -threads $(CHECK_THREADS) -log $(CHECK_HOLD_DIR)/flow.log scripts/hold_gap.tcl \
	    > /dev/null 2>&1 || { tail -5 $(CHECK_HOLD_DIR)/flow.log; echo "FAIL check-hold-gap (flow side)"; exit 1; }
	@python3 scripts/hold_gap.py --reference signoff=$(CHECK_HOLD_DIR)/signoff --compare flow=$(CHECK_HOLD_DIR)/flow \
	    --show 200 --max-gap $(CHECK_HOLD_GAP) $(if $(CHECK_HOLD_PORT_GAP),--max-gap-port $(CHECK_HOLD_PORT_GAP)) \
	    > $(CHECK_HOLD_DIR)/gap.txt 2>&1; rc=$$?; \
	    tail -7 $(CHECK_HOLD_DIR)/gap.txt; $(call check_verdict,$(CHECK_HOLD_DIR)/gap.txt,hold_gap: PASS.*,check-hold-gap)

# STANDARD-CELL LEAKAGE AND SLVT SHARE BY UNIT
# One session a corner, as for the clock tree; TT and SS run side by side on one thread each. The table of SLVT
# cells by unit follows once both have ended.
LEAKAGE_DIR = $(CHECK_DIR)/leakage
LEAKAGE_CORNERS := TT SS

.PHONY: report-leakage
report-leakage: $(CHECK_DEF) scripts/report_leakage.tcl scripts/report_slvt_units.py scripts/check_slvt.py scripts/count_units.py
	@rm -rf $(LEAKAGE_DIR) && mkdir -p $(LEAKAGE_DIR)
	@for corner in $(LEAKAGE_CORNERS); do \
	    ( CHECK_CORNER=$$corner $(CHECK_ENV) CHECK_THREADS=1 CHECK_LEAKAGE_INSTANCES=$(LEAKAGE_DIR)/instances_$$corner.txt \
	      $(CHECK_OPENROAD) -log $(LEAKAGE_DIR)/leakage_$$corner.log scripts/report_leakage.tcl > /dev/null 2>&1; \
	      echo $$? > $(LEAKAGE_DIR)/leakage_$$corner.rc ) & \
	done; wait; \
	failed=0; for corner in $(LEAKAGE_CORNERS); do \
	    grep -h '^leakage \|^FAIL \|^report_leakage .*: FAIL' $(LEAKAGE_DIR)/leakage_$$corner.log; \
	    rc=$$(cat $(LEAKAGE_DIR)/leakage_$$corner.rc); \
	    ( $(call check_verdict,$(LEAKAGE_DIR)/leakage_$$corner.log,report_leakage $$corner: PASS,report-leakage $$corner) ) \
	        || failed=1; \
	done; \
	python3 scripts/report_slvt_units.py --def $(CHECK_DEF) --out $(LEAKAGE_DIR)/slvt_units.rst \
	    > $(LEAKAGE_DIR)/slvt_units.log 2>&1; rc=$$?; \
	cat $(LEAKAGE_DIR)/slvt_units.log; if [ $$rc -eq 0 ]; then cat $(LEAKAGE_DIR)/slvt_units.rst; fi; \
	( $(call check_verdict,$(LEAKAGE_DIR)/slvt_units.log,report_slvt_units: PASS,SLVT share by unit) ) || failed=1; \
	python3 scripts/count_units.py --netlist $(NETLIST) --def $(CHECK_DEF) --lef $(UNIT_LEFS) \
	    $(foreach corner,$(LEAKAGE_CORNERS),--leakage $(corner)=$(LEAKAGE_DIR)/instances_$(corner).txt) \
	    > $(LEAKAGE_DIR)/units.txt 2>&1; rc=$$?; \
	sed -n '/^leakage by unit/,/^leakage total/p' $(LEAKAGE_DIR)/units.txt; \
	if [ $$rc -ne 0 ]; then tail -3 $(LEAKAGE_DIR)/units.txt; echo "FAIL leakage by unit"; failed=1; fi; \
	exit $$failed
