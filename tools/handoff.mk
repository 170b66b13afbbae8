# HAND-OFF VIEWS (laypnr), STAND-ALONE CONSTRAINTS (OpenROAD, OpenSTA)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= 4
HANDOFF_SCRIPT := flow/handoff.tcl
HANDOFF_MODES := func shift
HANDOFF_SDC_func := $(SDC_FUNC)
HANDOFF_SDC_shift := $(SDC_SHIFT)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
# The sign-off run whose port slacks the hand-off constraints must give again.
HANDOFF_SIGNOFF ?= build/signoff/$(DESIGN)
# The interface document's section with this layout's pin order, and the settings that place its pins.
HANDOFF_PIN_ORDER ?= Pin order
HANDOFF_SETTINGS ?= flow/settings.tcl
# Which extractor writes the hand-off SPEF: laypnr's own in the corner sessions (layout), or openroad's
# extract_parasitics on the final DEF with sign-off's rules and cut resistances (openroad), whose SPEF the corner
# sessions then read for the timing models.
HANDOFF_EXTRACTOR ?= layout

# The layout's rules hang on stamps that are always checked, so naming the final database by the same path would
# rebuild a layout whose flow files have moved on. The absolute path is a plain file to make, with no rule.
HANDOFF_ODB := $(abspath $(BUILD)/$(FINAL).odb)
HANDOFF_GDS := $(abspath $(BUILD)/6_final.gds)
HANDOFF_DEF := $(abspath $(BUILD)/$(FINAL).def)

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
    $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt

define run_handoff
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off views $(1)"
	@DESIGN=$(DESIGN) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$(1) \
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(HANDOFF_DIR)/work/$(DESIGN)_views.sdc HANDOFF_OUT=$(HANDOFF_DIR) $(2) \
	laypnr -exit -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/$(1).log $(HANDOFF_SCRIPT) > /dev/null \
	    || { tail -40 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
	@grep -h '^FLOW' $(HANDOFF_DIR)/logs/$(1).log || true
endef

.PHONY: handoff handoff-views handoff-check-views handoff-check-sdc
handoff-views: $(HANDOFF_VIEWS)

# The views among themselves and against the layout and the pin order; then the constraints against the sign-off.
handoff: handoff-check-views
	@$(MAKE) --no-print-directory handoff-check-sdc

handoff-check-views: handoff-views scripts/check_handoff.py
	python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --design $(DESIGN) --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) \
	    --sdc $(notdir $(HANDOFF_SDCS)) --corners $(HANDOFF_CORNERS) --interface doc/interface.rst \
	    --pin-order "$(HANDOFF_PIN_ORDER)" --settings $(HANDOFF_SETTINGS) > $(HANDOFF_DIR)/check.txt; \
	    status=$$?; cat $(HANDOFF_DIR)/check.txt; exit $$status

# Test hand-off: the chain report that the scan checks read, once the final layout is seen to hold its order.
$(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt: $(CHECK_CHAIN_REPORT) $(HANDOFF_DEF)
	@$(MAKE) --no-print-directory check-scan-order
	@mkdir -p $(@D)
	cp $(CHECK_CHAIN_REPORT) $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# write_timing_model counts an input's driving cell into every arc, so the models come from a copy without it.
$(HANDOFF_DIR)/work/$(DESIGN)_views.sdc: $(SDC_FUNC) $(SDC_CROSSINGS)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.tmp
	@! grep -n set_driving_cell $@.tmp || { echo "$@: set_driving_cell left in"; exit 1; }
	@mv $@.tmp $@

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v &: $(HANDOFF_ODB) $(HANDOFF_SCRIPT) flow/settings.tcl scripts/handoff_stamp.py
	$(call run_handoff,layout)
	@python3 scripts/handoff_stamp.py --target handoff $(HANDOFF_DIR)/$(DESIGN).lef

# One session a corner, run one after the other to keep to the thread count.
ifeq ($(HANDOFF_EXTRACTOR),openroad)
# Each corner's SPEF, then its model on that SPEF. $(2) is the view built just before, so one session runs at a time.
define handoff_extracted_corner
$(HANDOFF_DIR)/$(DESIGN)_$(1).spef: $(HANDOFF_DEF) scripts/handoff_extract.tcl flow/settings.tcl | $(HANDOFF_DIR)/$(2)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off extraction $(1)"
	@FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$(1) HANDOFF_DEF=$(HANDOFF_DEF) \
	HANDOFF_SPEF=$(abspath $$@) \
	openroad -exit -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/extract_$(1).log \
	    scripts/handoff_extract.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/logs/extract_$(1).log; exit 1; }
	@grep -h '^FLOW' $(HANDOFF_DIR)/logs/extract_$(1).log

$(HANDOFF_DIR)/$(DESIGN)_$(1).lib: $(HANDOFF_DIR)/$(DESIGN)_$(1).spef $(HANDOFF_ODB) $(HANDOFF_DIR)/work/$(DESIGN)_views.sdc \
    $(HANDOFF_SCRIPT) flow/settings.tcl scripts/handoff_stamp.py
	$$(call run_handoff,$(1),HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(DESIGN)_$(1).spef))
	@python3 scripts/handoff_stamp.py --target handoff $$@
endef
$(eval $(call handoff_extracted_corner,ss,$(DESIGN).lef))
$(eval $(call handoff_extracted_corner,tt,$(DESIGN)_ss.lib))
$(eval $(call handoff_extracted_corner,ff,$(DESIGN)_tt.lib))
else
$(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_DIR)/$(DESIGN)_ss.spef &: $(HANDOFF_ODB) $(HANDOFF_DIR)/work/$(DESIGN)_views.sdc \
    $(HANDOFF_SCRIPT) flow/settings.tcl scripts/handoff_stamp.py | $(HANDOFF_DIR)/$(DESIGN).lef
	$(call run_handoff,ss)
	@python3 scripts/handoff_stamp.py --target handoff $(HANDOFF_DIR)/$(DESIGN)_ss.lib

$(HANDOFF_DIR)/$(DESIGN)_tt.lib $(HANDOFF_DIR)/$(DESIGN)_tt.spef &: $(HANDOFF_ODB) $(HANDOFF_DIR)/work/$(DESIGN)_views.sdc \
    $(HANDOFF_SCRIPT) flow/settings.tcl scripts/handoff_stamp.py | $(HANDOFF_DIR)/$(DESIGN)_ss.lib
	$(call run_handoff,tt)
	@python3 scripts/handoff_stamp.py --target handoff $(HANDOFF_DIR)/$(DESIGN)_tt.lib

$(HANDOFF_DIR)/$(DESIGN)_ff.lib $(HANDOFF_DIR)/$(DESIGN)_ff.spef &: $(HANDOFF_ODB) $(HANDOFF_DIR)/work/$(DESIGN)_views.sdc \
    $(HANDOFF_SCRIPT) flow/settings.tcl scripts/handoff_stamp.py | $(HANDOFF_DIR)/$(DESIGN)_tt.lib
	$(call run_handoff,ff)
	@python3 scripts/handoff_stamp.py --target handoff $(HANDOFF_DIR)/$(DESIGN)_ff.lib
endif

# STAND-ALONE CONSTRAINTS
# The kit's clock gates lose their clock under case analysis of the test enable; the sessions below read copies
# that keep it (scripts/handoff_gate_view.py).
HANDOFF_GATE_DIR := $(HANDOFF_DIR)/work/lib
HANDOFF_GATE_VIEWS := $(foreach corner,SS TT FF,$(foreach vt,LVT SLVT,$(HANDOFF_GATE_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF_GATE_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/handoff_gate_view.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_gate_view.py $< $@

# Each mode and corner: the reference pin that the project's SDC picks on the hand-off parasitics (openroad, since
# laypnr's timer ends an output delay at a reference pin otherwise than sign-off's), the plain SDC written from it,
# and a plain sta session that reads the netlist, the SPEF and that SDC alone.
define handoff_mode_corner
$(HANDOFF_DIR)/work/$(1)_$(2)_reference.tsv: $(HANDOFF_DEF) $(HANDOFF_DIR)/$(DESIGN)_$(2).spef $(HANDOFF_SDC_$(1)) \
    $(SDC_CROSSINGS) flow/handoff_reference.tcl $(HANDOFF_GATE_VIEWS)
	@echo "hand-off reference pins $(1) $(2)"
	@DESIGN=$(DESIGN) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef HANDOFF_SDC=$(HANDOFF_SDC_$(1)) \
	HANDOFF_SEQ_DIR=$(HANDOFF_GATE_DIR) HANDOFF_OUT=$$@ \
	openroad -exit -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/reference_$(1)_$(2).log \
	    flow/handoff_reference.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/logs/reference_$(1)_$(2).log; exit 1; }
	@grep -h '^FLOW' $(HANDOFF_DIR)/logs/reference_$(1)_$(2).log

$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc: $(HANDOFF_DIR)/work/$(1)_$(2)_reference.tsv scripts/write_handoff_sdc.py \
    $(HANDOFF_SDC_$(1)) $(SDC_CROSSINGS)
	python3 scripts/write_handoff_sdc.py --sdc $(HANDOFF_SDC_$(1)) --references $$< --mode $(1) --corner $(2) \
	    --layout $(FINAL) --out $$@

$(HANDOFF_DIR)/sdc_check/$(1)_$(2).tsv: $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc $(HANDOFF_DIR)/$(DESIGN).v \
    $(HANDOFF_DIR)/$(DESIGN)_$(2).spef scripts/check_handoff_sdc.tcl $(HANDOFF_GATE_VIEWS)
	@mkdir -p $(HANDOFF_DIR)/sdc_check/empty
	@CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_CORNER=$(2) CHECK_SEQ_DIR=$(abspath $(HANDOFF_GATE_DIR)) \
	CHECK_NETLIST=$(abspath $(HANDOFF_DIR)/$(DESIGN).v) CHECK_DESIGN=$(DESIGN) \
	CHECK_SPEF=$(abspath $(HANDOFF_DIR)/$(DESIGN)_$(2).spef) CHECK_SDC=$(abspath $$<) \
	CHECK_WORK=$(abspath $(HANDOFF_DIR)/sdc_check/empty) CHECK_OUT=$(abspath $$@) \
	sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_check/$(1)_$(2).log 2>&1 \
	    || { grep -v '^Warning' $(HANDOFF_DIR)/sdc_check/$(1)_$(2).log | tail -20; exit 1; }
	@grep -h '^check_handoff_sdc' $(HANDOFF_DIR)/sdc_check/$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode_corner,$(mode),$(corner)))))

# Port slacks of the hand-off sessions against the sign-off's own, within the record's tolerance.
handoff-check-sdc: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc_check/$(mode)_$(corner).tsv)) \
    scripts/check_handoff_sdc.py
	python3 scripts/check_handoff_sdc.py --signoff $(HANDOFF_SIGNOFF) --records $(HANDOFF_DIR)/sdc_check \
	    --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --spef "hand-off SPEF ($(HANDOFF_DIR))" \
	    > $(HANDOFF_DIR)/sdc_check.txt; status=$$?; cat $(HANDOFF_DIR)/sdc_check.txt; exit $$status

# LIBERTY AGAINST SIGN-OFF
# The sign-off's port figures need its own reference pins, so these sessions read its parasitics.
define handoff_signoff_reference
$(HANDOFF_DIR)/work/signoff_func_$(1)_reference.tsv: $(HANDOFF_DEF) $(HANDOFF_SIGNOFF)/parasitics/$(call uppercase,$(1)).spef \
    $(SDC_FUNC) $(SDC_CROSSINGS) flow/handoff_reference.tcl $(HANDOFF_GATE_VIEWS)
	@echo "sign-off reference pins func $(1)"
	@DESIGN=$(DESIGN) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_MODE=func HANDOFF_CORNER=$(1) \
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(call uppercase,$(1)).spef HANDOFF_SDC=$(SDC_FUNC) \
	HANDOFF_SEQ_DIR=$(HANDOFF_GATE_DIR) HANDOFF_OUT=$$@ \
	openroad -exit -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/signoff_reference_$(1).log \
	    flow/handoff_reference.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/logs/signoff_reference_$(1).log; exit 1; }
	@grep -h '^FLOW' $(HANDOFF_DIR)/logs/signoff_reference_$(1).log

$(HANDOFF_DIR)/work/signoff_func_$(1).sdc: $(HANDOFF_DIR)/work/signoff_func_$(1)_reference.tsv scripts/write_handoff_sdc.py
	python3 scripts/write_handoff_sdc.py --sdc $(SDC_FUNC) --references $$< --mode func --corner $(1) \
	    --layout "$(FINAL), sign-off parasitics" --out $$@
endef
uppercase = $(shell echo $(1) | tr a-z A-Z)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_signoff_reference,$(corner))))

# Figures for the integration notes: the models' port timing beside the sign-off's, and the power by kind.
.PHONY: handoff-report handoff-commit
handoff-report: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/work/signoff_func_$(corner).sdc \
    $(HANDOFF_DIR)/sdc_check/func_$(corner).tsv) \
    scripts/report_handoff_ports.py scripts/handoff_liberty.py scripts/report_handoff_power.py
	python3 scripts/report_handoff_ports.py --dir $(HANDOFF_DIR) --design $(DESIGN) --corners $(HANDOFF_CORNERS) \
	    --signoff $(HANDOFF_SIGNOFF) --sdc "$(HANDOFF_DIR)/work/signoff_func_{corner}.sdc" \
	    --records "$(HANDOFF_DIR)/sdc_check/func_{corner}.tsv" > $(HANDOFF_DIR)/ports.rst; \
	    status=$$?; cat $(HANDOFF_DIR)/ports.rst; exit $$status
	python3 scripts/report_handoff_power.py --signoff $(HANDOFF_SIGNOFF) --limits signoff/$(DESIGN).limits.toml \
	    > $(HANDOFF_DIR)/power.txt; status=$$?; cat $(HANDOFF_DIR)/power.txt; exit $$status

# COMMITTED VIEWS
# A committed view must carry no stamp of the tool that wrote it; $(1) lists the views.
check_view_stamps = ! grep -l -i 'laypnr\|generated-by' $(1) || { echo "$(1): a tool stamp is left"; exit 1; }

# The abstract and the timing models that the top level reads, copied as built.
HANDOFF_COMMITTED := $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib)
handoff-commit: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED))
	@mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) views/
	@$(call check_view_stamps,$(addprefix views/,$(HANDOFF_COMMITTED)))
