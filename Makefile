# ============================================================================
# Makefile    hakeon_iqc build from RTL to placement
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/config.mk

BUILD  := build/$(DESIGN_NAME)
STAMPS := $(BUILD)/stamps
LOGS   := $(BUILD)/logs

export FLOW_DIR      := $(abspath flow)
export BUILD_DIR     := $(abspath $(BUILD))
export DESIGN_CONFIG := $(abspath flow/config.mk)

# Yosys's abc hangs with a long TMPDIR where TERM is unset.
export TMPDIR := /tmp

ORFS        = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(BUILD_DIR)/orfs
ORFS_RESULT = $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
OPENROAD    = openroad -no_init -no_splash -exit
SIGNOFF     = signoff run signoff/$(DESIGN_NAME).toml

SDC_FILES   = $(wildcard flow/sdc/*)
FLOW_COMMON = flow/config.mk flow/load.tcl $(SDC_FILES)

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the SHA-1 of a stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on content and never on dates alone.
# The inputs are prerequisites too, so that earlier stages are brought up to
# date first.
define stamp
$(STAMPS)/$(1).sha1: $(2) FORCE
	@mkdir -p $(STAMPS) $(LOGS) $(BUILD)/reports
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,design.json $(VERILOG_FILES) $(SDC_FILES) flow/config.mk))
$(eval $(call stamp,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/make_tracks.tcl $(FLOW_COMMON)))
$(eval $(call stamp,macros,$(BUILD)/2_floorplan.odb flow/macros.tcl $(FLOW_COMMON)))
$(eval $(call stamp,pins,$(BUILD)/3_macros.odb flow/pins.tcl $(FLOW_COMMON)))
$(eval $(call stamp,pdn,$(BUILD)/4_pins.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call stamp,scan,$(BUILD)/5_pdn.odb flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,gpl,$(BUILD)/6_scan.odb flow/global_place.tcl $(FLOW_COMMON)))
$(eval $(call stamp,dpl,$(BUILD)/7_gpl.odb flow/detail_place.tcl $(FLOW_COMMON)))
$(eval $(call stamp,image,$(BUILD)/8_dpl.def flow/layout_image.py))
$(eval $(call stamp,check,$(BUILD)/8_dpl.odb scripts/check_floorplan.tcl flow/config.mk))

.PHONY: FORCE
FORCE:

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan macros pins pdn scan gpl place image timing-func
synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
macros:    $(BUILD)/3_macros.odb
pins:      $(BUILD)/4_pins.odb
pdn:       $(BUILD)/5_pdn.odb
scan:      $(BUILD)/6_scan.odb
gpl:       $(BUILD)/7_gpl.odb
place:     $(BUILD)/8_dpl.odb $(BUILD)/placed.png
image:     $(BUILD)/placed.png

$(BUILD)/synth.v: $(STAMPS)/synth.sha1
	@test -n "$(VERILOG_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	$(ORFS) clean_synth
	@start=$$(date +%s); \
	 $(ORFS) $(abspath $(ORFS_RESULT))/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log; \
	 echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtimes.txt
	cp $(ORFS_RESULT)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt

# Each stage reads the previous database and writes its own.
define stage
$(BUILD)/$(1).odb: $(STAMPS)/$(2).sha1
	@start=$$$$(date +%s); \
	 $(OPENROAD) flow/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log; \
	 echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(LOGS)/runtimes.txt
endef

$(eval $(call stage,2_floorplan,floorplan,floorplan))
$(eval $(call stage,3_macros,macros,macros))
$(eval $(call stage,4_pins,pins,pins))
$(eval $(call stage,5_pdn,pdn,pdn))
$(eval $(call stage,6_scan,scan,scan))
$(eval $(call stage,7_gpl,gpl,global_place))
$(eval $(call stage,8_dpl,dpl,detail_place))

$(BUILD)/8_dpl.def: $(BUILD)/8_dpl.odb

timing-func: $(BUILD)/reports/8_dpl_func_timing.rpt

$(BUILD)/reports/8_dpl_func_timing.rpt: $(BUILD)/8_dpl.odb flow/report_func.tcl $(SDC_FILES)
	$(OPENROAD) flow/report_func.tcl 2>&1 | tee $(LOGS)/8_dpl_func.log

$(BUILD)/placed.png: $(STAMPS)/image.sha1
	klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/8_dpl.def -rd png_file=$@ -rd width=1600

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-floorplan check-floorplan-bad ci signoff

check-floorplan: $(BUILD)/reports/check_floorplan.rpt

$(BUILD)/reports/check_floorplan.rpt: $(STAMPS)/check.sha1
	CHECK_DB=$(BUILD_DIR)/8_dpl.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $@.log
	mv $@.log $@

# The check must fail on a database with a macro moved into the keep-out and
# a capture macro turned so that its pins face the die edge.
check-floorplan-bad: $(BUILD)/8_dpl.odb
	@mkdir -p $(BUILD)/bad
	$(OPENROAD) scripts/break_floorplan.tcl 2>&1 | tee $(LOGS)/break_floorplan.log
	@if CHECK_DB=$(BUILD_DIR)/bad/8_dpl.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	   echo "check_floorplan passed a broken floorplan"; exit 1; \
	 fi
	@grep "^FAIL" $(LOGS)/check_floorplan_bad.log
	@echo "check_floorplan rejected the broken floorplan, as it must"

# The floorplan is checked on the legal placement, because global placement
# still lets a few cells overlap the keep-out.
ci: gpl place timing-func check-floorplan check-floorplan-bad

signoff:
	@echo "make signoff needs the clock tree, routing, fill and final views, which this flow does not build yet"
	@exit 1

.PHONY: clean
clean:
	rm -rf $(BUILD)
