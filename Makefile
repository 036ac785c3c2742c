# ============================================================================
# Makefile    hakeon_iqc build from RTL to placement
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/config.mk
include flow/eco.mk
include flow/eco_more.mk
include flow/eco_straight.mk
include flow/eco_signoff.mk
include flow/views.mk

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
FLOW_COMMON = flow/config.mk flow/load.tcl flow/wire_rc.tcl $(SDC_FILES)

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the SHA-1 of a stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on content and never on dates alone.
# The inputs are prerequisites too, so that earlier stages are brought up to
# date first. Paths are written from the checkout's root, so that a build
# folder used from another checkout of the same files stands.
define stamp
$(STAMPS)/$(1).sha1: $(2) FORCE
	@mkdir -p $(STAMPS) $(LOGS) $(BUILD)/reports
	@sha1sum $(2) | sed 's|  $(CURDIR)/|  |' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,design.json $(VERILOG_FILES) $(SDC_FILES) flow/config.mk flow/synth_canonicalize.tcl))
$(eval $(call stamp,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/make_tracks.tcl $(FLOW_COMMON)))
$(eval $(call stamp,macros,$(BUILD)/2_floorplan.odb flow/macros.tcl $(FLOW_COMMON)))
$(eval $(call stamp,pins,$(BUILD)/3_macros.odb flow/pins.tcl $(FLOW_COMMON)))
$(eval $(call stamp,pdn,$(BUILD)/4_pins.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call stamp,scan,$(BUILD)/5_pdn.odb flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,gpl,$(BUILD)/6_scan.odb flow/global_place.tcl $(FLOW_COMMON)))
$(eval $(call stamp,dpl,$(BUILD)/7_gpl.odb flow/detail_place.tcl flow/restitch.tcl $(FLOW_COMMON)))
$(eval $(call stamp,cts,$(BUILD)/8_dpl.odb flow/cts.tcl flow/useful_skew.tcl flow/backend.mk $(FLOW_COMMON)))
$(eval $(call stamp,detour,$(BUILD)/9_cts.odb flow/detour.tcl flow/fastroute.tcl flow/backend.mk $(FLOW_COMMON)))
$(eval $(call stamp,grt,$(BUILD)/10_detour.odb flow/global_route.tcl flow/hold_nets.tcl flow/size_drivers.tcl flow/fill_corridors.tcl flow/antennas.tcl flow/fastroute.tcl flow/eco.mk flow/backend.mk $(FLOW_COMMON)))
$(eval $(call stamp,drt,$(BUILD)/10_grt.odb flow/detail_route.tcl flow/antennas.tcl flow/fastroute.tcl scripts/cell_activ.py flow/backend.mk $(FLOW_COMMON)))
$(eval $(call stamp,eco,$(BUILD)/11_drt.odb flow/eco.tcl flow/hold_nets.tcl flow/antennas.tcl flow/buffer_chains.tcl flow/fence_loads.tcl flow/size_drivers.tcl flow/fastroute.tcl flow/extract.tcl flow/eco.mk flow/backend.mk $(FLOW_COMMON)))
$(eval $(call stamp,eco_more,$(BUILD)/$(ECO_MORE_FROM).odb flow/eco_more.tcl flow/eco_round.tcl flow/hold_nets.tcl flow/antennas.tcl flow/size_drivers.tcl flow/fastroute.tcl flow/extract.tcl flow/eco.mk flow/eco_more.mk flow/backend.mk $(FLOW_COMMON)))
$(eval $(call stamp,eco_straight,$(BUILD)/$(ECO_STRAIGHT_FROM).odb flow/eco_straight.tcl flow/straighten.tcl flow/eco_round.tcl flow/hold_nets.tcl flow/antennas.tcl flow/size_drivers.tcl flow/fastroute.tcl flow/extract.tcl flow/eco.mk flow/eco_more.mk flow/eco_straight.mk flow/backend.mk $(FLOW_COMMON)))
$(eval $(call stamp,eco_signoff,$(BUILD)/$(ECO_SIGNOFF_FROM).odb flow/eco_signoff.tcl flow/clock_split.tcl flow/straighten.tcl flow/eco_round.tcl flow/hold_nets.tcl flow/antennas.tcl flow/size_drivers.tcl flow/fastroute.tcl flow/extract.tcl flow/eco.mk flow/eco_more.mk flow/eco_signoff.mk flow/backend.mk $(FLOW_COMMON)))
$(eval $(call stamp,finish,$(BUILD)/$(FINISH_FROM).odb flow/finish.tcl flow/backend.mk $(FLOW_COMMON)))
$(eval $(call stamp,gds,$(BUILD)/final.odb flow/backend.mk scripts/fill_gds.py))
$(eval $(call stamp,image,$(BUILD)/8_dpl.def flow/layout_image.py))
$(eval $(call stamp,check,$(BUILD)/8_dpl.odb scripts/check_floorplan.tcl flow/config.mk))

.PHONY: FORCE
FORCE:

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan macros pins pdn scan gpl place image timing-func cts detour grt route eco eco-more eco-straight eco-signoff final gds
synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
macros:    $(BUILD)/3_macros.odb
pins:      $(BUILD)/4_pins.odb
pdn:       $(BUILD)/5_pdn.odb
scan:      $(BUILD)/6_scan.odb
gpl:       $(BUILD)/7_gpl.odb
place:     $(BUILD)/8_dpl.odb $(BUILD)/placed.png
image:     $(BUILD)/placed.png
cts:       $(BUILD)/9_cts.odb
detour:    $(BUILD)/10_detour.odb
grt:       $(BUILD)/10_grt.odb
route:     $(BUILD)/11_drt.odb
eco:       $(BUILD)/12_eco.odb
eco-more:  $(BUILD)/$(ECO_MORE_STAGE).odb
eco-straight: $(BUILD)/$(ECO_STRAIGHT_STAGE).odb
eco-signoff: $(BUILD)/$(ECO_SIGNOFF_STAGE).odb
final:     $(BUILD)/final.odb
gds:       $(BUILD)/final.gds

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
$(eval $(call stage,9_cts,cts,cts))
$(eval $(call stage,10_detour,detour,detour))
$(eval $(call stage,10_grt,grt,global_route))
$(eval $(call stage,11_drt,drt,detail_route))
$(eval $(call stage,12_eco,eco,eco))
$(eval $(call stage,$(ECO_MORE_STAGE),eco_more,eco_more))
$(eval $(call stage,$(ECO_STRAIGHT_STAGE),eco_straight,eco_straight))
$(eval $(call stage,$(ECO_SIGNOFF_STAGE),eco_signoff,eco_signoff))
$(eval $(call stage,final,finish,finish))

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# ============================================================================
# GDS
# ============================================================================

KLAYOUT_LYT  = $(BUILD)/klayout.lyt
STDCELL_GDS  = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS     = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# The layer file names the LEFs relative to the DEF's folder, so it is
# written next to final.def.
$(KLAYOUT_LYT): $(STAMPS)/gds.sha1
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $@ \
	  --lef-files $(BUILD)/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map

$(BUILD)/final.gds: $(KLAYOUT_LYT)
	@start=$$(date +%s); \
	 klayout -zz -rd design_name=$(DESIGN_NAME) \
	   -rd in_def=$(BUILD_DIR)/final.def \
	   -rd in_files="$(STDCELL_GDS) $(SRAM_GDS)" \
	   -rd seal_file="" \
	   -rd out_file=$(BUILD_DIR)/final_unfilled.gds \
	   -rd tech_file=$(abspath $(KLAYOUT_LYT)) \
	   -rd layer_map="" \
	   -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/12_gds.log; \
	 echo "12_gds $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtimes.txt
	@! grep "^\[ERROR\]" $(LOGS)/12_gds.log
	@start=$$(date +%s); \
	 FILL_WORKERS=4 $(PYTHON_EXE) scripts/fill_gds.py $(BUILD)/final_unfilled.gds $(BUILD)/final.gds \
	   $(KEEPOUT_WIDTH_FRACTION) $(KEEPOUT_HEIGHT_FRACTION) 2>&1 | tee $(LOGS)/12_fill.log; \
	 echo "12_fill $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtimes.txt

$(BUILD)/8_dpl.def: $(BUILD)/8_dpl.odb

timing-func: $(BUILD)/reports/8_dpl_func_timing.rpt

$(BUILD)/reports/8_dpl_func_timing.rpt: $(BUILD)/8_dpl.odb flow/report_func.tcl flow/wire_rc.tcl $(SDC_FILES)
	$(OPENROAD) flow/report_func.tcl 2>&1 | tee $(LOGS)/8_dpl_func.log

# Wire RC of the flow's estimates (flow/wire_rc.tcl), fitted to the routed
# database of a finished run: make wire-rc WIRE_RC_FROM=<its build folder>
# WIRE_RC_RUN=<its name>. The file is committed; the flow never rewrites it.
.PHONY: wire-rc
wire-rc:
	@test -n "$(WIRE_RC_FROM)" -a -n "$(WIRE_RC_RUN)" || { echo "wire-rc: set WIRE_RC_FROM and WIRE_RC_RUN"; exit 1; }
	test -s $(WIRE_RC_FROM)/11_drt_slow.spef || \
	  BUILD_DIR=$(abspath $(WIRE_RC_FROM)) EXTRACT_STAGE=11_drt $(OPENROAD) flow/extract.tcl
	WIRE_RC_ODB=$(WIRE_RC_FROM)/11_drt.odb WIRE_RC_SPEF=$(WIRE_RC_FROM)/11_drt_slow.spef \
	  WIRE_RC_RUN=$(WIRE_RC_RUN) WIRE_RC_OUT=flow/wire_rc.tcl \
	  openroad -python -no_splash -exit scripts/wire_rc_fit.py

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

# ============================================================================
# Sign-off
# ============================================================================

# The sign-off command judges the finished block in every mode and corner.
# Its verdict is SIGNOFF OPEN (exit 0) while every miss stands in
# signoff/pending. The project's own checks follow on the same views.

# The views and the own checks run even where one of them fails, and the
# target fails at the end on any of them.
signoff: $(BUILD)/final.gds $(BUILD)/final.v
	$(SIGNOFF) -j $(NUM_CORES) --record 2>&1 | tee $(LOGS)/signoff.log || true
	@failed=""; \
	 $(MAKE) views || failed="$$failed views"; \
	 $(MAKE) -k own-checks || failed="$$failed own-checks"; \
	 tail -1 $(LOGS)/signoff.log | grep -q "^SIGNOFF \(PASS\|OPEN\)" || \
	   failed="$$failed sign-off (misses that signoff/pending does not list)"; \
	 if [ -n "$$failed" ]; then echo "signoff target failed:$$failed"; exit 1; fi

# ============================================================================
# Own checks on the finished block
# ============================================================================

.PHONY: own-checks check-targets check-targets-bad check-keepout check-keepout-bad gate-checks gate-checks-bad
.PHONY: check-density check-density-bad

own-checks: check-targets check-targets-bad check-keepout check-keepout-bad check-density check-density-bad \
            check-clocks gate-checks gate-checks-bad

# Scan shift through every chain and a four-state reset simulation, on the
# netlist of the finished layout
gate-checks: $(BUILD)/final.v
	bash scripts/scan_shift.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt 2>&1 | tee $(LOGS)/scan_shift.log
	bash scripts/reset_xsim.sh $(BUILD)/final.v 2>&1 | tee $(LOGS)/reset_xsim.log

# The same checks on the placed netlist, for CI
.PHONY: gate-checks-placed
gate-checks-placed: $(BUILD)/8_dpl.odb
	echo 'read_db $(BUILD_DIR)/8_dpl.odb; write_verilog $(BUILD_DIR)/placed.v' > $(BUILD)/write_placed.tcl
	$(OPENROAD) $(BUILD)/write_placed.tcl > $(LOGS)/write_placed.log 2>&1
	bash scripts/scan_shift.sh $(BUILD)/placed.v $(BUILD)/scan_chains.txt 2>&1 | tee $(LOGS)/scan_shift_placed.log
	bash scripts/reset_xsim.sh $(BUILD)/placed.v 2>&1 | tee $(LOGS)/reset_xsim_placed.log

# Each must fail on a copy with two scan inputs of chain 3 swapped, or with
# the flop behind mbist_done left without its reset.
gate-checks-bad: $(BUILD)/final.v
	@mkdir -p $(BUILD)/bad
	python3 scripts/break_netlist.py scan $(BUILD)/final.v $(BUILD)/scan_chains.txt $(BUILD)/bad/final_scan.v
	python3 scripts/break_netlist.py reset $(BUILD)/final.v $(BUILD)/bad/final_reset.v
	@if bash scripts/scan_shift.sh $(BUILD)/bad/final_scan.v $(BUILD)/scan_chains.txt > $(LOGS)/scan_shift_bad.log 2>&1; then \
	   echo "scan_shift passed a broken netlist"; exit 1; fi
	@grep "^FAIL chain 3" $(LOGS)/scan_shift_bad.log
	@if bash scripts/reset_xsim.sh $(BUILD)/bad/final_reset.v > $(LOGS)/reset_xsim_bad.log 2>&1; then \
	   echo "reset_xsim passed a broken netlist"; exit 1; fi
	@grep "^FAIL mbist_done" $(LOGS)/reset_xsim_bad.log
	@echo "scan_shift and reset_xsim rejected the broken netlists, as they must"

check-targets: $(BUILD)/final.odb
	CHECK_FINAL=1 CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD)/reports/check_targets.rpt

# The same check must fail on a copy with the decap and a column of spare
# groups taken out.
check-targets-bad: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/bad
	BREAK_FINAL=1 $(OPENROAD) scripts/break_floorplan.tcl 2>&1 | tee $(LOGS)/break_targets.log
	@if CHECK_FINAL=1 CHECK_DB=$(BUILD_DIR)/bad/final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(LOGS)/check_targets_bad.log 2>&1; then \
	   echo "check_floorplan passed a layout without decap and spares"; exit 1; \
	 fi
	@grep "^FAIL" $(LOGS)/check_targets_bad.log
	@echo "check_floorplan rejected the broken layout, as it must"

check-keepout: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_keepout_gds.py $(BUILD)/final.gds \
	  $(KEEPOUT_WIDTH_FRACTION) $(KEEPOUT_HEIGHT_FRACTION) | tee $(BUILD)/reports/check_keepout.rpt

# A 1 um square of Metal3 in the keep-out must fail it.
check-keepout-bad: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/bad
	$(PYTHON_EXE) -c "import klayout.db as db; l = db.Layout(); l.read('$(BUILD)/final.gds'); \
	  t = l.top_cell(); b = t.dbbox(); \
	  t.shapes(l.layer(30, 0)).insert(db.DBox(b.right - 20, b.top - 20, b.right - 19, b.top - 19)); \
	  l.write('$(BUILD)/bad/final.gds')"
	@if $(PYTHON_EXE) scripts/check_keepout_gds.py $(BUILD)/bad/final.gds \
	      $(KEEPOUT_WIDTH_FRACTION) $(KEEPOUT_HEIGHT_FRACTION); then \
	   echo "check_keepout_gds passed a GDS with metal in the keep-out"; exit 1; \
	 fi
	@echo "check_keepout_gds rejected the broken GDS, as it must"

# Clock budget of the floorplan specification on the last ECO stage's
# extracted parasitics, at the slow and fast corners
.PHONY: check-clocks
check-clocks: $(BUILD)/$(FINISH_FROM).odb
	CLOCK_REPORT_STAGE=$(FINISH_FROM) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/reports/check_clocks.rpt

check-density: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/density_report.py $(BUILD)/final.gds $(BUILD)/reports/check_density.rpt

# The same listing must fail on a copy with the fill of the north-east
# window taken out.
check-density-bad: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/bad
	$(PYTHON_EXE) scripts/break_fill.py $(BUILD)/final.gds $(BUILD)/bad/final_nofill.gds
	@if $(PYTHON_EXE) scripts/density_report.py $(BUILD)/bad/final_nofill.gds $(BUILD)/bad/check_density.rpt \
	      > $(LOGS)/check_density_bad.log 2>&1; then \
	   echo "density_report passed a GDS without fill in one window"; exit 1; \
	 fi
	@grep "^FAIL density:" $(LOGS)/check_density_bad.log
	@echo "density_report rejected the GDS without fill, as it must"

# ============================================================================
# Results tables
# ============================================================================

.PHONY: results results-bad

# The sign-off command writes to build/signoff/NAME, NAME being the
# configuration file's name.
SIGNOFF_OUT = $(BUILD)/../signoff/$(DESIGN_NAME)

# Tables of the sign-off run and the clock and density reports, as in
# make results RUN=R10
results:
	@test -n "$(RUN)" || { echo "name the run, as in make results RUN=R10"; exit 1; }
	python3 scripts/results_tables.py --signoff $(SIGNOFF_OUT) --reports $(BUILD)/reports \
	  --run $(RUN) --out $(BUILD)/reports/results.rst

# The tables must not be written from a report without the slack check.
results-bad:
	@mkdir -p $(BUILD)/bad $(LOGS)
	python3 -c "import json; report = json.load(open('$(SIGNOFF_OUT)/report.json')); \
	  del report['checks']['slack']; json.dump(report, open('$(BUILD)/bad/report.json', 'w'))"
	@if python3 scripts/results_tables.py --signoff $(BUILD)/bad --reports $(BUILD)/reports \
	      --run bad --out $(BUILD)/bad/results.rst > $(LOGS)/results_bad.log 2>&1; then \
	   echo "results_tables wrote tables without the slack check"; exit 1; \
	 fi
	@grep "^FAIL results_tables: check 'slack'" $(LOGS)/results_bad.log
	@echo "results_tables rejected the report without the slack check, as it must"

.PHONY: clean
clean:
	rm -rf $(BUILD)

# Static IR drop map of both rails from the sign-off command's voltage lists
# (run after `make signoff`); the IR check runs at the slow corner, 1.08 V.
# `ir-map-bad` shows the script failing on a list with an unparsed line.
IR_DIR ?= build/signoff/hakeon_iqc/ir
.PHONY: ir-map ir-map-bad
ir-map:
	@mkdir -p $(BUILD)/reports
	python3 scripts/ir_map.py --ir $(IR_DIR) --supply 1.08 --out $(BUILD)/reports/ir_map.png
ir-map-bad:
	@mkdir -p $(BUILD)/bad/ir
	cp $(IR_DIR)/VDD.voltage.csv $(BUILD)/bad/ir/
	head -1000 $(IR_DIR)/VSS.voltage.csv > $(BUILD)/bad/ir/VSS.voltage.csv
	echo "FILLER_bad,VSS,Metal1,12.0,1.5," >> $(BUILD)/bad/ir/VSS.voltage.csv
	! python3 scripts/ir_map.py --ir $(BUILD)/bad/ir --supply 1.08 --out $(BUILD)/bad/ir_map.png
	@echo "ir_map rejected the broken list, as it must"
