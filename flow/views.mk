# ============================================================================
# views.mk    Hand-off views of the finished block
# ============================================================================

# VIEWS_FROM is the folder that holds final.odb and final.gds.
VIEWS_FROM    ?= build/$(DESIGN_NAME)
VIEWS         := $(VIEWS_FROM)/views
VIEWS_WORK    := $(VIEWS_FROM)/views_work
VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift mbist
VIEWS_ARC_PIN := rsp_valid

VIEWS_FILES = $(VIEWS)/$(DESIGN_NAME).lef \
              $(VIEWS)/$(DESIGN_NAME).v \
              $(VIEWS)/$(DESIGN_NAME).gds \
              $(foreach c,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(c).lib $(VIEWS)/$(DESIGN_NAME)_$(c).spef) \
              $(foreach m,$(VIEWS_MODES),$(VIEWS)/$(DESIGN_NAME)_$(m).sdc) \
              $(VIEWS)/$(DESIGN_NAME)_spares.txt

VIEWS_OPENROAD = NUM_CORES=$(VIEWS_THREADS) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA      = NUM_CORES=$(VIEWS_THREADS) sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

export VIEWS_THREADS   = 4
export VIEWS_DIR       = $(abspath $(VIEWS))
export VIEWS_WORK_DIR  = $(abspath $(VIEWS_WORK))
export VIEWS_RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The kit's extraction rules are nominal. Slow and fast scale the coupling
# and ground capacitance by these factors, resistance stays nominal.
VIEWS_RC_SCALE_slow = 1.12
VIEWS_RC_SCALE_typ  = 1.00
VIEWS_RC_SCALE_fast = 0.88

# Run views.tcl for one step, and fail on an error line in its log.
define views_step
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_FROM=$(abspath $(VIEWS_FROM)) VIEWS_MODES="$(VIEWS_MODES)" VIEWS_ARC_PIN=$(VIEWS_ARC_PIN) $(1) \
	  2>&1 | tee $(VIEWS_WORK)/$(2).log
	@! grep -q "^\[ERROR\|^Error" $(VIEWS_WORK)/$(2).log
endef

# Read the corner's netlist and timing model back in sta, and compare their
# arrivals at VIEWS_ARC_PIN from clk_core.
define views_check
	$(call views_step,VIEW_STEP=netlist VIEW_CORNER=$(1) $(VIEWS_STA) flow/views.tcl,check_netlist_$(1))
	@grep -q "^netlist: $(1) func worst setup" $(VIEWS_WORK)/check_netlist_$(1).log
	$(call views_step,VIEW_STEP=liberty VIEW_CORNER=$(1) $(VIEWS_STA) flow/views.tcl,check_liberty_$(1))
	$(call views_compare,$(1))

endef

# A model's clock pin is a bare capacitance, which left R06's models up to 0.085 ns early.
VIEWS_MODEL_TOLERANCE = 0.10

define views_compare
	@awk -v corner=$(1) -v pin=$(VIEWS_ARC_PIN) -v tolerance=$(VIEWS_MODEL_TOLERANCE) ' \
	  $$2 == corner && $$3 == "arc" && $$6 == pin { late[$$1] = $$8; early[$$1] = $$11 } \
	  END { \
	    if (!("netlist:" in late) || !("model:" in late)) { \
	      printf "views: %s arrival at %s missing from the netlist or model read-back\n", corner, pin; \
	      exit 1 \
	    } \
	    late_error = late["model:"] - late["netlist:"]; \
	    early_error = early["model:"] - early["netlist:"]; \
	    printf "views: %s model - netlist at %s, max %+.3f ns, min %+.3f ns\n", corner, pin, late_error, early_error; \
	    if (late_error > tolerance || -late_error > tolerance || early_error > tolerance || -early_error > tolerance) { \
	      printf "views: %s model differs from the netlist by more than %s ns\n", corner, tolerance; \
	      exit 1 \
	    } \
	  }' $(VIEWS_WORK)/check_netlist_$(1).log $(VIEWS_WORK)/check_liberty_$(1).log
endef

# ============================================================================
# Views
# ============================================================================

.PHONY: views
views: $(VIEWS_FILES)
	@for view in $^; do test -s $$view || { echo "view missing or empty: $$view"; exit 1; }; done
	$(call views_step,VIEW_STEP=lef $(VIEWS_OPENROAD) flow/views.tcl,check_lef)
	$(foreach c,$(VIEWS_CORNERS),$(call views_check,$(c)))
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS)"

$(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v &: $(VIEWS_FROM)/final.odb flow/views.tcl
	$(call views_step,VIEW_STEP=abstract $(VIEWS_OPENROAD) flow/views.tcl,abstract)

# The list is copied to the views only when every spare input is tied, and
# a failing list stays in the work folder to be read.
$(VIEWS)/$(DESIGN_NAME)_spares.txt: $(VIEWS_FROM)/final.odb scripts/spare_list.tcl
	$(call views_step,SPARE_DB=$(abspath $<) SPARE_LIST=$(abspath $(VIEWS_WORK))/spares.txt \
	  $(VIEWS_OPENROAD) scripts/spare_list.tcl,spares)
	@grep -q "^spares: PASS" $(VIEWS_WORK)/spares.log
	cp $(VIEWS_WORK)/spares.txt $@

$(VIEWS)/$(DESIGN_NAME).gds: $(VIEWS_FROM)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# The layout is flat, so a slash belongs to a name. The divider is changed
# to a bar, so that a reader does not take the slash for a level of
# hierarchy.
$(VIEWS)/$(DESIGN_NAME)_%.spef: $(VIEWS_FROM)/final.odb flow/views.tcl
	$(call views_step,VIEW_STEP=spef VIEW_CORNER=$* VIEW_RC_SCALE=$(VIEWS_RC_SCALE_$*) \
	  $(VIEWS_OPENROAD) flow/views.tcl,spef_$*)
	sed '0,/^\*DIVIDER \//s//*DIVIDER |/' $(VIEWS_WORK)/$(DESIGN_NAME)_$*.spef > $@
	@grep -q "^\*DIVIDER |" $@
	rm $(VIEWS_WORK)/$(DESIGN_NAME)_$*.spef

# Each mode's SDC is read with every corner's parasitics and written back
# resolved.
$(VIEWS)/$(DESIGN_NAME)_%.sdc: $(foreach c,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(c).spef) \
                               $(wildcard flow/sdc/*) $(wildcard flow/sdc_mode/*) flow/views.tcl
	$(call views_step,VIEW_STEP=sdc VIEW_MODE=$* CORNERS="$(VIEWS_CORNERS)" \
	  $(VIEWS_OPENROAD) flow/views.tcl,sdc_$*)

# write_timing_model adds the driving cell of the clock port to every arc,
# so the models are written from the func SDC without driving cells, and
# with the transition that each clock port's driving cell gives it
# (clock_port_slews.tcl, written with the func SDC).
$(VIEWS_WORK)/model.sdc: $(VIEWS)/$(DESIGN_NAME)_func.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v "^set_driving_cell" $< > $@

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEWS)/$(DESIGN_NAME)_%.spef $(VIEWS_WORK)/model.sdc flow/views.tcl
	$(call views_step,VIEW_STEP=lib VIEW_CORNER=$* CORNERS=$* \
	  $(VIEWS_OPENROAD) flow/views.tcl,lib_$*)

.PHONY: clean-views
clean-views:
	rm -rf $(VIEWS) $(VIEWS_WORK)
