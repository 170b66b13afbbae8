# HAND-OFF VIEWS (laypnr)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= 4
HANDOFF_SCRIPT := flow/handoff.tcl
HANDOFF_SDC_COPIES := $(notdir $(SDC))

# The layout's rules hang on stamps that are always checked, so naming the final database by the same path would
# rebuild a layout whose flow files have moved on. The absolute path is a plain file to make, with no rule.
HANDOFF_ODB := $(abspath $(BUILD)/$(FINAL).odb)
HANDOFF_GDS := $(abspath $(BUILD)/6_final.gds)
HANDOFF_DEF := $(abspath $(BUILD)/$(FINAL).def)

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
    $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC_COPIES))

define run_handoff
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off views $(1)"
	@DESIGN=$(DESIGN) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$(1) \
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(HANDOFF_DIR)/work/$(DESIGN)_views.sdc HANDOFF_OUT=$(HANDOFF_DIR) \
	laypnr -exit -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/$(1).log $(HANDOFF_SCRIPT) > /dev/null \
	    || { tail -40 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
	@grep -h '^FLOW' $(HANDOFF_DIR)/logs/$(1).log || true
endef

.PHONY: handoff handoff-views
handoff-views: $(HANDOFF_VIEWS)

handoff: handoff-views scripts/check_handoff.py
	python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --design $(DESIGN) --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) \
	    --constraints $(SDC) --corners $(HANDOFF_CORNERS) > $(HANDOFF_DIR)/check.txt; \
	    status=$$?; cat $(HANDOFF_DIR)/check.txt; exit $$status

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# write_timing_model counts an input's driving cell into every arc, so the models come from a copy without it.
$(HANDOFF_DIR)/work/$(DESIGN)_views.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.tmp
	@! grep -n set_driving_cell $@.tmp || { echo "$@: set_driving_cell left in"; exit 1; }
	@mv $@.tmp $@

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v &: $(HANDOFF_ODB) $(HANDOFF_SCRIPT) flow/settings.tcl
	$(call run_handoff,layout)

# One session a corner, run one after the other to keep to the thread count.
$(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_DIR)/$(DESIGN)_ss.spef &: $(HANDOFF_ODB) $(HANDOFF_DIR)/work/$(DESIGN)_views.sdc \
    $(HANDOFF_SCRIPT) flow/settings.tcl | $(HANDOFF_DIR)/$(DESIGN).lef
	$(call run_handoff,ss)

$(HANDOFF_DIR)/$(DESIGN)_tt.lib $(HANDOFF_DIR)/$(DESIGN)_tt.spef &: $(HANDOFF_ODB) $(HANDOFF_DIR)/work/$(DESIGN)_views.sdc \
    $(HANDOFF_SCRIPT) flow/settings.tcl | $(HANDOFF_DIR)/$(DESIGN)_ss.lib
	$(call run_handoff,tt)

$(HANDOFF_DIR)/$(DESIGN)_ff.lib $(HANDOFF_DIR)/$(DESIGN)_ff.spef &: $(HANDOFF_ODB) $(HANDOFF_DIR)/work/$(DESIGN)_views.sdc \
    $(HANDOFF_SCRIPT) flow/settings.tcl | $(HANDOFF_DIR)/$(DESIGN)_tt.lib
	$(call run_handoff,ff)

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC_COPIES)): $(HANDOFF_DIR)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@
