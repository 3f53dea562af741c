# Tabby-PWU build

THREADS ?= 4
BUILD ?= build/flow
SDC ?= constraints/tabby_pwu.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST = $(BUILD)/synth/tabby_pwu.v
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

export THREADS PDK_ROOT FLOW_HOME

# Slow corner views, the platform's copy first
kit_view = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(1) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)))
CELL_LIB = $(call kit_view,sg13g2_stdcell_slow_1p08V_125C.lib)
RING_LIB = $(call kit_view,RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib)
WEIGHT_LIB = $(call kit_view,RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib)
GEOMETRY_LIB = $(call kit_view,RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib)
FLOW_ENV = FLOW_BUILD=$(BUILD) FLOW_SDC=$(SDC) FLOW_NETLIST=$(NETLIST)
FLOW_COMMON = flow/load.tcl tools/tools.mk $(SDC)

.PHONY: synth floorplan place early ci-flow equiv check-floorplan image pin-orders clean-flow ci FORCE
.DELETE_ON_ERROR:

# Content stamps
# A stage reruns only when the hash of its inputs changes: each .sha file is rewritten on every call but
# touched only when its content differs, so make's dates follow content.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(BUILD)/synth/tabby_pwu.sha: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC) FORCE
	$(call stamp,$(RTL_FILES))

$(NETLIST): $(BUILD)/synth/tabby_pwu.sha
	@echo "make: synthesis of $(words $(RTL_FILES)) RTL files"
	$(SYNTH_CMD) $(NETLIST) $(SDC) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h $(SYNTH_SUMMARY) $(BUILD)/synth/synth.log || true
	@if grep -E $(SYNTH_SDC_FAILED) $(BUILD)/synth/synth.log; then echo "make: synthesis could not apply a constraint"; exit 1; fi

# Layout stages
# Each stage reads the database of the one before and writes its own.
$(BUILD)/1_setup.sha: flow/setup.tcl $(FLOW_COMMON) $(NETLIST) FORCE
	$(call stamp)
$(BUILD)/2_scan.sha: flow/scan_replace.tcl $(FLOW_COMMON) $(BUILD)/1_setup.odb FORCE
	$(call stamp)
$(BUILD)/3_floorplan.sha: flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/2_scan.odb FORCE
	$(call stamp)
$(BUILD)/4_pins.sha: flow/pins.tcl $(FLOW_COMMON) $(BUILD)/3_floorplan.odb FORCE
	$(call stamp)
$(BUILD)/5_grid.sha: flow/grid.tcl $(FLOW_COMMON) $(BUILD)/4_pins.odb FORCE
	$(call stamp)
$(BUILD)/6_global.sha: flow/global_place.tcl $(FLOW_COMMON) $(BUILD)/5_grid.odb FORCE
	$(call stamp)
$(BUILD)/7_stitch.sha: flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/6_global.odb FORCE
	$(call stamp)
$(BUILD)/8_detail.sha: flow/detail_place.tcl $(FLOW_COMMON) $(BUILD)/7_stitch.odb FORCE
	$(call stamp)
$(BUILD)/9_reports.sha: flow/place_reports.tcl $(FLOW_COMMON) $(BUILD)/8_detail.odb FORCE
	$(call stamp)

# Run one stage script on its stamp
define run_stage
@echo "make: stage $(1)"
$(FLOW_ENV) $(PNR_CMD) flow/$(2).tcl > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }
endef

$(BUILD)/1_setup.odb: $(BUILD)/1_setup.sha
	$(call run_stage,1_setup,setup)
$(BUILD)/2_scan.odb: $(BUILD)/2_scan.sha
	$(call run_stage,2_scan,scan_replace)
$(BUILD)/3_floorplan.odb: $(BUILD)/3_floorplan.sha
	$(call run_stage,3_floorplan,floorplan)
$(BUILD)/4_pins.odb: $(BUILD)/4_pins.sha
	$(call run_stage,4_pins,pins)
$(BUILD)/5_grid.odb: $(BUILD)/5_grid.sha
	$(call run_stage,5_grid,grid)
$(BUILD)/6_global.odb: $(BUILD)/6_global.sha
	$(call run_stage,6_global,global_place)
$(BUILD)/7_stitch.odb: $(BUILD)/7_stitch.sha
	$(call run_stage,7_stitch,scan_stitch)
$(BUILD)/8_detail.odb: $(BUILD)/8_detail.sha
	$(call run_stage,8_detail,detail_place)
$(BUILD)/reports/place_summary.rpt: $(BUILD)/9_reports.sha
	$(call run_stage,9_reports,place_reports)

floorplan: $(BUILD)/5_grid.odb

place: $(BUILD)/reports/place_summary.rpt
	@cat $<

# Sign-off's early checks on the placed layout
early: $(BUILD)/8_detail.odb
	signoff run signoff/tabby_pwu.toml -j $(THREADS) --out $(BUILD)/signoff_early --early $(BUILD)/8_detail.def

# Floorplan and scan targets on the placed layout
check-floorplan: $(BUILD)/8_detail.odb
	CHECK_START_DEF=$(BUILD)/5_grid.def CHECK_PLACED_DEF=$(BUILD)/8_detail.def openroad -exit scripts/check_floorplan.tcl

# Flow through global placement as run in CI
# It fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply
# pin, and then proves the netlist of global placement equal to the RTL.
ci-flow: $(BUILD)/6_global.odb
	@echo "make: flow checks on the global placement"
	$(FLOW_ENV) $(PNR_CMD) flow/ci_checks.tcl > $(BUILD)/ci_checks.log 2>&1 || { tail -30 $(BUILD)/ci_checks.log; exit 1; }
	@if grep -E $(PNR_UNMATCHED) $(BUILD)/*.log; then echo "make: a constraint matches nothing"; exit 1; fi
	@tail -1 $(BUILD)/ci_checks.log
	$(MAKE) equiv

# Equivalence of the netlist of global placement with the RTL, scan_en held low
equiv: $(BUILD)/6_global.odb
	@echo "make: equivalence of the placed netlist with the RTL"
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in
	cp $(BUILD)/6_global.v $(BUILD)/equiv/in/net.v
	cp $(CELL_LIB) $(BUILD)/equiv/in/cells.lib
	cp $(RING_LIB) $(BUILD)/equiv/in/ring.lib
	cp $(WEIGHT_LIB) $(BUILD)/equiv/in/weight.lib
	cp $(GEOMETRY_LIB) $(BUILD)/equiv/in/geometry.lib
	cp $(EQ_JOB) $(BUILD)/equiv/job.yaml
	$(EQ_REF_CMD) $(foreach lib,$(CELL_LIB) $(RING_LIB) $(WEIGHT_LIB) $(GEOMETRY_LIB),--lib $(lib)) \
	  -o $(BUILD)/equiv/in/ref.v --findings $(BUILD)/equiv/in/ref.found $(RTL_FILES) > $(BUILD)/equiv/ref.log 2>&1
	cd $$(realpath $(BUILD)/equiv) && $(EQUIV_CMD) > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(BUILD)/equiv/run.log | cut -c1-160

# Picture of the placed layout
image: doc/images/tabby_pwu_placed.png

doc/images/tabby_pwu_placed.png: $(BUILD)/8_detail.odb scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/8_detail.def LAYOUT_IMAGE=$(abspath $@) openroad -exit scripts/layout_image.tcl

# Pin order files for the neighbours
pin-orders: $(BUILD)/4_pins.odb
	@mkdir -p views
	cp $(BUILD)/pins/north.order $(BUILD)/pins/south.order views/

clean-flow:
	rm -rf $(BUILD)

# Targets of other parts of the project
# sim, model, signoff

# Continuous integration, the README's test command
ci:
	THREADS=$(THREADS) bash scripts/ci.sh
