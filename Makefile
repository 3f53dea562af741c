# Tabby-PWU build

THREADS ?= 4
BUILD ?= build/flow
SDC ?= constraints/tabby_pwu.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST = $(BUILD)/synth/tabby_pwu.v
FINAL = $(BUILD)/final
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include formal/formal.mk

export THREADS PDK_ROOT FLOW_HOME

# Hold repair without padding, for the grades that ask for it
export FLOW_HOLD_UNPADDED = $(PNR_HOLD_UNPADDED)

# Speed grade
# Unset, the flow builds the 120 MHz grade of releases 1.0 and 1.1. A grade's build sets FLOW_GRADE, which
# selects the stage settings in flow/grades.tcl, and FUNC_PERIOD, which the constraints read as the
# functional period. Both enter every stage's stamp.
FLOW_GRADE ?=
FUNC_PERIOD ?=
ifneq ($(FLOW_GRADE),)
export FLOW_GRADE
endif
ifneq ($(FUNC_PERIOD),)
export FUNC_PERIOD
endif
GRADE_STAMP = $(if $(FLOW_GRADE)$(FUNC_PERIOD), grade $(FLOW_GRADE) period $(FUNC_PERIOD))

# Macro masters
# Unset, the flow reads the macros of releases 1.0 to 1.7. A derivative with other macros names them in
# FLOW_MACROS, which enters every stage's stamp.
FLOW_MACROS ?=
ifneq ($(FLOW_MACROS),)
export FLOW_MACROS
GRADE_STAMP += macros $(FLOW_MACROS)
endif

# Logic kept by the repairs
# Set to 1, the repairs rebuild no cone of logic, and the setting enters every stage's stamp.
FLOW_KEEP_LOGIC ?=
ifneq ($(FLOW_KEEP_LOGIC),)
export FLOW_KEEP_LOGIC
GRADE_STAMP += keep_logic $(FLOW_KEEP_LOGIC)
endif

# Free registers behind buffers of their own
# Set to 1, the clock tree hangs each large group of a tap's free registers behind a buffer of its own, and
# the setting enters the clock tree stage's stamp.
FLOW_FREE_TREES ?=
ifneq ($(FLOW_FREE_TREES),)
export FLOW_FREE_TREES
endif

# Clock trees in the grade's cells
# Set to 1, the compact clock tree gives every tree cell that the grade's tree_cells do not name the largest
# that they name, and the setting enters the clock tree stage's stamp.
FLOW_TREE_CELLS ?=
ifneq ($(FLOW_TREE_CELLS),)
export FLOW_TREE_CELLS
endif

# Slow corner views, the platform's copy first
kit_view = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(1) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)))
CELL_LIB = $(call kit_view,sg13g2_stdcell_slow_1p08V_125C.lib)
RING_LIB = $(call kit_view,RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib)
WEIGHT_LIB = $(call kit_view,RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib)
GEOMETRY_LIB = $(call kit_view,RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib)
FLOW_ENV = FLOW_BUILD=$(BUILD) FLOW_SDC=$(SDC) FLOW_NETLIST=$(NETLIST)
FLOW_COMMON = flow/load.tcl flow/grades.tcl tools/tools.mk $(SDC)

.PHONY: synth floorplan place clock global-route route final gds margins image-routed image-eco signoff signoff-checks early ci-flow equiv check-floorplan zone-census image pin-orders clean-flow ci FORCE
.DELETE_ON_ERROR:

# Content stamps
# A stage reruns only when the hash of its inputs changes: each .sha file is rewritten on every call but
# touched only when its content differs, so make's dates follow content.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)$(GRADE_STAMP)"; } > $@.new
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
# Each stage reads the database of the one before and writes its own. A derivative may name its own
# floorplan, pin, detailed placement and clock tree scripts, with the extra inputs of detailed placement,
# or start from the detailed placement of another build (FLOW_START), which is copied in.
FLOORPLAN_STAGE ?= floorplan
PINS_STAGE ?= pins
DETAIL_STAGE ?= detail_place
DETAIL_INPUTS ?=
CLOCK_STAGE ?= clock_tree
FLOW_START ?=
$(BUILD)/1_setup.sha: flow/setup.tcl $(FLOW_COMMON) $(NETLIST) FORCE
	$(call stamp)
$(BUILD)/2_scan.sha: flow/scan_replace.tcl $(FLOW_COMMON) $(BUILD)/1_setup.odb FORCE
	$(call stamp)
$(BUILD)/3_floorplan.sha: flow/$(FLOORPLAN_STAGE).tcl $(FLOW_COMMON) $(BUILD)/2_scan.odb FORCE
	$(call stamp)
$(BUILD)/4_pins.sha: flow/$(PINS_STAGE).tcl $(FLOW_COMMON) $(BUILD)/3_floorplan.odb FORCE
	$(call stamp)
$(BUILD)/5_grid.sha: flow/grid.tcl $(FLOW_COMMON) $(BUILD)/4_pins.odb FORCE
	$(call stamp)
$(BUILD)/6_global.sha: flow/global_place.tcl $(FLOW_COMMON) $(BUILD)/5_grid.odb FORCE
	$(call stamp)
$(BUILD)/7_stitch.sha: flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/6_global.odb FORCE
	$(call stamp)
ifeq ($(FLOW_START),)
$(BUILD)/8_detail.sha: flow/$(DETAIL_STAGE).tcl $(DETAIL_INPUTS) $(FLOW_COMMON) $(BUILD)/7_stitch.odb FORCE
	$(call stamp)
else
$(BUILD)/8_detail.sha: $(FLOW_START)/8_detail.odb FORCE
	$(call stamp)
endif
$(BUILD)/9_reports.sha: flow/place_reports.tcl $(FLOW_COMMON) $(BUILD)/8_detail.odb FORCE
	$(call stamp)
$(BUILD)/10_clock_tree.sha: flow/$(CLOCK_STAGE).tcl $(FLOW_COMMON) $(BUILD)/8_detail.odb FORCE
	$(call stamp,$(if $(FLOW_FREE_TREES),free_trees $(FLOW_FREE_TREES))$(if $(FLOW_TREE_CELLS), tree_cells $(FLOW_TREE_CELLS)))
$(BUILD)/11_clock_reports.sha: flow/clock_reports.tcl $(FLOW_COMMON) $(BUILD)/10_clock_tree.odb FORCE
	$(call stamp)
$(BUILD)/12_global_route.sha: flow/global_route.tcl $(FLOW_COMMON) $(BUILD)/10_clock_tree.odb FORCE
	$(call stamp)
$(BUILD)/13_detail_route.sha: flow/detail_route.tcl $(FLOW_COMMON) $(BUILD)/12_global_route.odb FORCE
	$(call stamp)
$(BUILD)/14_eco.sha: flow/eco.tcl $(FLOW_COMMON) $(BUILD)/13_detail_route.odb FORCE
	$(call stamp)
$(BUILD)/15_final.sha: flow/final.tcl flow/clock_reports.tcl $(FLOW_COMMON) $(BUILD)/14_eco.odb FORCE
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
	$(call run_stage,3_floorplan,$(FLOORPLAN_STAGE))
$(BUILD)/4_pins.odb: $(BUILD)/4_pins.sha
	$(call run_stage,4_pins,$(PINS_STAGE))
$(BUILD)/5_grid.odb: $(BUILD)/5_grid.sha
	$(call run_stage,5_grid,grid)
$(BUILD)/6_global.odb: $(BUILD)/6_global.sha
	$(call run_stage,6_global,global_place)
$(BUILD)/7_stitch.odb: $(BUILD)/7_stitch.sha
	$(call run_stage,7_stitch,scan_stitch)
ifeq ($(FLOW_START),)
$(BUILD)/8_detail.odb: $(BUILD)/8_detail.sha
	$(call run_stage,8_detail,$(DETAIL_STAGE))
else
$(BUILD)/8_detail.odb: $(BUILD)/8_detail.sha
	@echo "make: stage 8_detail copied from $(FLOW_START)"
	cp $(FLOW_START)/8_detail.odb $@
endif
$(BUILD)/reports/place_summary.rpt: $(BUILD)/9_reports.sha
	$(call run_stage,9_reports,place_reports)
$(BUILD)/10_clock_tree.odb: $(BUILD)/10_clock_tree.sha
	$(call run_stage,10_clock_tree,$(CLOCK_STAGE))
$(BUILD)/reports/10_clock_tree_clock.rpt: $(BUILD)/11_clock_reports.sha
	$(call run_stage,11_clock_reports,clock_reports)
$(BUILD)/12_global_route.odb: $(BUILD)/12_global_route.sha
	$(call run_stage,12_global_route,global_route)
$(BUILD)/13_detail_route.odb: $(BUILD)/13_detail_route.sha
	$(call run_stage,13_detail_route,detail_route)
$(BUILD)/14_eco.odb: $(BUILD)/14_eco.sha
	$(call run_stage,14_eco,eco)

# Final views: DEF, database and netlist for sign-off, and the routed reports
$(FINAL)/tabby_pwu.def: $(BUILD)/15_final.sha
	$(call run_stage,15_final,final)
	$(FLOW_ENV) FLOW_REPORT_STAGE=15_final FLOW_PARASITICS=extracted $(PNR_CMD) flow/clock_reports.tcl > $(BUILD)/15_clock_reports.log 2>&1 || { tail -20 $(BUILD)/15_clock_reports.log; exit 1; }

floorplan: $(BUILD)/5_grid.odb

place: $(BUILD)/reports/place_summary.rpt
	@cat $<

# Clock tree with its latency, skew and enable reach reports
clock: $(BUILD)/reports/10_clock_tree_clock.rpt
	@head -20 $<
	@tail -1 $(BUILD)/reports/10_clock_tree_advance_reach.rpt

# Routing through the final views
global-route: $(BUILD)/12_global_route.odb
route: $(BUILD)/13_detail_route.odb
final: $(FINAL)/tabby_pwu.def

# Margins of the specification's path classes on the final layout, extracted, in reports/15_final_margins.rpt
margins: $(FINAL)/tabby_pwu.def
	$(FLOW_ENV) FLOW_REPORT_STAGE=15_final FLOW_PARASITICS=extracted $(PNR_CMD) flow/margins.tcl > $(BUILD)/margins.log 2>&1 \
	  || { tail -20 $(BUILD)/margins.log; exit 1; }
	@grep '^margins:' $(BUILD)/margins.log

# Sign-off's early checks on the placed layout
SIGNOFF_CONFIG ?= signoff/tabby_pwu.toml
early: $(BUILD)/8_detail.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff_early --early $(BUILD)/8_detail.def

# Floorplan and scan targets on the placed layout
check-floorplan: $(BUILD)/8_detail.odb
	CHECK_START_DEF=$(BUILD)/5_grid.def CHECK_PLACED_DEF=$(BUILD)/8_detail.def openroad -exit scripts/check_floorplan.tcl

# Cells and fill in the free south-east corner and the centre band, placed and final
zone-census: $(BUILD)/8_detail.odb $(FINAL)/tabby_pwu.def
	CENSUS_DEFS="$(BUILD)/8_detail.def $(FINAL)/tabby_pwu.def" openroad -exit scripts/zone_census.tcl > $(BUILD)/zone_census.log 2>&1 \
	  || { tail -20 $(BUILD)/zone_census.log; exit 1; }
	@grep '^zone_census:' $(BUILD)/zone_census.log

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

# Equivalence of the synthesized netlist with the RTL, scan_en held low
# Sign-off's equiv check proves the routed netlist equal to this one register by register, so the two proofs
# together cover the points that sign-off's own comparison with the RTL leaves to random cycles.
NETLIST_LIBS = $(CELL_LIB) $(RING_LIB) $(WEIGHT_LIB) $(GEOMETRY_LIB)
netlist_equiv = rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/net.v && \
  cp $(CELL_LIB) $(1)/in/cells.lib && cp $(RING_LIB) $(1)/in/ring.lib && \
  cp $(WEIGHT_LIB) $(1)/in/weight.lib && cp $(GEOMETRY_LIB) $(1)/in/geometry.lib && cp $(EQ_JOB) $(1)/job.yaml && \
  $(EQ_REF_CMD) $(foreach lib,$(NETLIST_LIBS),--lib $(lib)) -o $(1)/in/ref.v \
    --findings $(1)/in/ref.found $(3) > $(1)/ref.log 2>&1 && \
  cd $$(realpath $(1)) && $(EQUIV_CMD) > run.log 2>&1

# Prove a copy of the netlist $(1) with its first sg13g2_nand2_1 made a sg13g2_nor2_1, in the folder $(2), with
# the label $(3) and the make settings $(4); the proof must end as not equivalent
define equiv_broken_netlist
@echo "make: equivalence of a copy of the $(3) netlist with one NAND made a NOR"
@mkdir -p $(2)
sed -E '0,/^( *)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /' $(1) > $(2)/equiv_broken.v
! cmp -s $(1) $(2)/equiv_broken.v
! $(MAKE) equiv-netlist EQUIV_NETLIST=$(2)/equiv_broken.v EQUIV_DIR=$(2)/equiv_broken $(4)
@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(2)/equiv_broken/run.log \
  || { echo "make: the proof did not end as not equivalent"; exit 1; }
@echo "make: the broken netlist was found not equivalent as it must"
endef

.PHONY: equiv-synth equiv-netlist
equiv-synth: $(NETLIST)
	@echo "make: equivalence of the synthesized netlist with the RTL"
	$(call netlist_equiv,$(BUILD)/equiv_synth,$(NETLIST),$(RTL_FILES)) || { tail -5 $(abspath $(BUILD))/equiv_synth/run.log; exit 1; }
	@tail -1 $(BUILD)/equiv_synth/run.log | cut -c1-160

# Equivalence of a netlist that EQUIV_NETLIST names with the RTL, in the folder EQUIV_DIR
equiv-netlist:
	@test -f "$(EQUIV_NETLIST)" || { echo "make: no netlist '$(EQUIV_NETLIST)'"; exit 1; }
	@echo "make: equivalence of $(EQUIV_NETLIST) with the RTL"
	$(call netlist_equiv,$(EQUIV_DIR),$(EQUIV_NETLIST),$(RTL_FILES)) || { tail -5 $(abspath $(EQUIV_DIR))/run.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/run.log | cut -c1-160

# GDS of the routed layout
# The DEF's cells and macros take their drawings from the platform's cell GDS and the kit's SRAM GDS.
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
macro_lef = $(firstword $(wildcard $(PLATFORM)/lef/$(1).lef $(KIT_SRAM)/lef/$(1).lef))
GDS_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(call macro_lef,$(macro)))
GDS_CELLS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_SRAM)/gds/$(macro).gds)

gds: $(FINAL)/tabby_pwu.gds

$(FINAL)/tabby_pwu.gds: $(FINAL)/tabby_pwu.def scripts/merge_gds.py
	@echo "make: GDS merge"
	klayout -zz -r scripts/merge_gds.py -rd def=$(FINAL)/tabby_pwu.def -rd out=$@ -rd top=tabby_pwu \
	  -rd map=$(PLATFORM)/sg13g2.map -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep '^merge_gds: wrote' $(BUILD)/gds.log

# Picture of the routed layout
image-routed: doc/images/tabby_pwu_routed.png

doc/images/tabby_pwu_routed.png: $(FINAL)/tabby_pwu.def scripts/layout_image.tcl scripts/layout_views.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL)/tabby_pwu.def LAYOUT_IMAGE=$(abspath $@) openroad -exit scripts/layout_image.tcl

# Picture of the placed layout
image: doc/images/tabby_pwu_placed.png

doc/images/tabby_pwu_placed.png: $(BUILD)/8_detail.odb scripts/layout_image.tcl scripts/layout_views.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/8_detail.def LAYOUT_IMAGE=$(abspath $@) openroad -exit scripts/layout_image.tcl

# Pin order files for the neighbours
pin-orders: $(BUILD)/4_pins.odb
	@mkdir -p views
	cp $(BUILD)/pins/north.order $(BUILD)/pins/south.order views/

clean-flow:
	rm -rf $(BUILD)

# Sign-off from a clean build
# Every stage of release 1.0, the ECO of release 1.1, the 140 MHz grade, the low-power release 1.3, the
# spare ECO of release 1.4, the metal fix of release 1.5, the compact derivative 1.6, its power recovery 1.7
# and the wide derivative 1.8 are rebuilt from the RTL to the GDS. The sign-off command then runs every
# check of the nine configurations, SIGNOFF_JOBS of them side by side with SIGNOFF_THREADS cores each, in
# both modes at every corner, and then the project's own checks of each release run, whatever the verdicts.
# The target fails when any fails. The verdicts are in build/signoff/NAME/report.json and the last lines of
# build/signoff_NAME.log, and the peak memory of each run and of the machine in build/memory.
# A run of the strips of 1.0 to 1.7 peaks at 8.2 to 10.8 GiB, during the kit's DRC decks (record Sign-off
# 14), so four side by side keep within about 40 GiB of the 48 GiB machine with no swap. The wide
# derivative's run, the longest, starts first.
SIGNOFF_JOBS ?= 4
SIGNOFF_THREADS ?= 3
SIGNOFF_NAMES = tabby_pwu_wide tabby_pwu tabby_pwu_eco tabby_pwu_140 tabby_pwu_lp tabby_pwu_spare tabby_pwu_fix \
  tabby_pwu_compact tabby_pwu_compact_lp
signoff:
	rm -rf $(BUILD) $(ECO_BUILD) $(GRADE_BUILD) $(LP_BUILD) $(SPARE_BUILD) $(FIX_BUILD) $(FIX_SPARE_BUILD) $(COMPACT_BUILD) \
	  $(COMPACT_LP_BUILD) $(WIDE_BUILD)
	$(MAKE) gds image-routed clock eco-gds image-eco
	$(MAKE) grade-gds image-grade
	$(MAKE) lp-gds image-lp
	$(MAKE) spare-gds image-spare image-spare-map
	$(MAKE) fix-gds image-fix
	$(MAKE) compact-gds image-compact
	$(MAKE) compact-lp-gds image-compact-lp
	$(MAKE) wide-gds image-wide
	@status=0; bash scripts/signoff_pool.sh $(SIGNOFF_JOBS) $(SIGNOFF_THREADS) build $(SIGNOFF_NAMES) || status=1; \
	for name in $(SIGNOFF_NAMES); do echo "make: $$name: $$(tail -1 build/signoff_$$name.log)"; done; \
	$(MAKE) signoff-checks eco-checks grade-checks lp-checks spare-checks fix-checks compact-checks compact-lp-checks \
	  wide-checks && exit $$status

# Project checks that sign-off does not make
# The floorplan and scan targets on the placed layout, the shift through every chain of the final and the
# placed database, the four-state check of the RTL and the netlist, and the proof of the synthesized netlist
# against the RTL.
SIGNOFF_CHECKS = check-floorplan scan-check xcheck equiv-synth
signoff-checks: $(SIGNOFF_CHECKS)

# Targets of other parts of the project
# sim, model

# Design-for-test checks
# scan-check shifts a pattern through every chain of the newest placed or final database, and
# xcheck looks for unknown control outputs after reset, on the RTL and on the synthesized netlist.
# Each has a negative target that runs it on a broken copy in build/dft and passes only if it fails.
DFT_BUILD = build/dft
DFT_DATABASES = $(BUILD)/final/tabby_pwu.odb $(BUILD)/8_detail.odb
DFT_CHAINS = $(BUILD)/7_stitch.chains
DFT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DFT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
DFT_MODELS = $(DFT_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(DFT_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(DFT_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(DFT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(DFT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(DFT_CELL_MODELS)/sg13g2_stdcell.v $(DFT_CELL_MODELS)/sg13g2_udp.v
SCAN_DATABASE ?=
XCHECK_BAD_RESET ?= status_error
XCHECK_BAD_FILE ?= pwu_packet.sv

scan_check = SCAN_NETLIST_COMMAND="$(PNR_CMD)" SCAN_SIMULATION_COMMAND="$(SCAN_SIM_CMD)" \
  python3 scripts/scan_check.py --chains $(DFT_CHAINS) --bench tests/scan/scan_tb.sv \
  --netlist-script scripts/write_netlist.tcl --models "$(DFT_MODELS)" \
  $(addprefix --database ,$(or $(SCAN_DATABASE),$(DFT_DATABASES))) $(if $(SCAN_LENGTH),--length $(SCAN_LENGTH)) $(SCAN_OPTIONS)

.PHONY: scan-check scan-check-broken xcheck xcheck-rtl xcheck-netlist xcheck-broken

scan-check:
	@echo "make: scan shift check"
	$(scan_check) --out $(DFT_BUILD)/scan

# Cut chain 3 in its middle, then move two flops of chain 5 to chain 6; each copy must fail
scan-check-broken:
	@echo "make: scan shift check on a netlist with chain 3 cut"
	! $(scan_check) --out $(DFT_BUILD)/scan_cut --mutate cut --chain 3
	grep -q 'chain 3 length [0-9]* FAILED' $(DFT_BUILD)/scan_cut/shift.log
	@echo "make: scan shift check on a netlist with two flops moved from chain 5 to chain 6"
	! $(scan_check) --out $(DFT_BUILD)/scan_unbalanced --mutate move --chain 5
	grep -q 'traced chains unbalanced' $(DFT_BUILD)/scan_unbalanced/result.txt
	grep -q 'chain 5 length [0-9]* FAILED' $(DFT_BUILD)/scan_unbalanced/shift.log
	@echo "make: both broken netlists failed as they must"

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@echo "make: four-state check of the RTL"
	@mkdir -p $(DFT_BUILD)/xcheck
	$(XCHECK_RTL_CMD) tests/xcheck/xcheck_tb.sv $(RTL_FILES) $(DFT_MODELS) > $(DFT_BUILD)/xcheck/rtl.log 2>&1 \
	  || { tail -15 $(DFT_BUILD)/xcheck/rtl.log; exit 1; }
	@grep '^xcheck:' $(DFT_BUILD)/xcheck/rtl.log
	@grep -q 'xcheck: PASS' $(DFT_BUILD)/xcheck/rtl.log

# The netlist is read as it stands; make synth builds it
xcheck-netlist:
	@echo "make: four-state check of the synthesized netlist"
	@test -f $(NETLIST) || { echo "make: no $(NETLIST), run make synth first"; exit 1; }
	@mkdir -p $(DFT_BUILD)/xcheck
	$(XCHECK_NETLIST_CMD) tests/xcheck/xcheck_tb.sv $(NETLIST) $(DFT_MODELS) > $(DFT_BUILD)/xcheck/netlist.log 2>&1 \
	  || { tail -15 $(DFT_BUILD)/xcheck/netlist.log; exit 1; }
	@grep '^xcheck:' $(DFT_BUILD)/xcheck/netlist.log
	@grep -q 'xcheck: PASS' $(DFT_BUILD)/xcheck/netlist.log

# Remove the reset of one control register in a copy of the RTL; the check must fail on it
xcheck-broken:
	@echo "make: four-state check of an RTL copy where $(XCHECK_BAD_RESET) has no reset"
	rm -rf $(DFT_BUILD)/xcheck_broken
	mkdir -p $(DFT_BUILD)/xcheck_broken
	cp $(RTL_FILES) $(DFT_BUILD)/xcheck_broken/
	sed -i '/^ *$(XCHECK_BAD_RESET) <= 1.b0;$$/d' $(DFT_BUILD)/xcheck_broken/$(XCHECK_BAD_FILE)
	! cmp -s rtl/$(XCHECK_BAD_FILE) $(DFT_BUILD)/xcheck_broken/$(XCHECK_BAD_FILE)
	! $(XCHECK_RTL_CMD) tests/xcheck/xcheck_tb.sv $(addprefix $(DFT_BUILD)/xcheck_broken/,$(notdir $(RTL_FILES))) \
	  $(DFT_MODELS) > $(DFT_BUILD)/xcheck_broken/run.log 2>&1
	@grep '^xcheck:\|FAIL' $(DFT_BUILD)/xcheck_broken/run.log
	@grep -q 'xcheck: FAIL' $(DFT_BUILD)/xcheck_broken/run.log
	@echo "make: the broken copy failed as it must"

# Continuous integration, the README's test command
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Release 1.1
# A patch in eco/ is applied to a copy of the frozen RTL, which is synthesized again. The ECO stage then edits
# the routed 1.0 database: it removes the registers that the patched netlist no longer has, with the logic
# that only served them, bridges and rebalances the scan chains, and routes the changed nets. The 1.0 stages
# above are not changed by it.
ECO_BUILD = build/eco
ECO_PATCH = eco/lane_row_term.patch
ECO_RTL_FILES = $(addprefix $(ECO_BUILD)/,$(RTL_FILES))
ECO_NETLIST = $(ECO_BUILD)/synth/tabby_pwu.v
ECO_FINAL = $(ECO_BUILD)/final
ECO_ENV = FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(SDC) FLOW_NETLIST=$(ECO_NETLIST) \
  ECO_START=$(FINAL)/tabby_pwu.odb ECO_REMOVED=$(ECO_BUILD)/removed.txt

.PHONY: eco-rtl eco-synth eco eco-final eco-gds

eco-rtl: $(ECO_RTL_FILES)
eco-synth: $(ECO_NETLIST)
eco: $(ECO_BUILD)/16_eco.odb
eco-final: $(ECO_FINAL)/tabby_pwu.def
eco-gds: $(ECO_FINAL)/tabby_pwu.gds

# Patch a copy of the RTL
$(ECO_BUILD)/rtl.sha: $(RTL_FILES) $(ECO_PATCH) FORCE
	$(call stamp)

$(ECO_RTL_FILES) &: $(ECO_BUILD)/rtl.sha
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)/rtl
	cp $(RTL_FILES) $(ECO_BUILD)/rtl/
	patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_PATCH)

# Synthesize the patched copy
$(ECO_BUILD)/synth/tabby_pwu.sha: $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC) FORCE
	$(call stamp,$(ECO_RTL_FILES))

$(ECO_NETLIST): $(ECO_BUILD)/synth/tabby_pwu.sha
	@echo "make: synthesis of the patched RTL"
	$(SYNTH_CMD) $(ECO_NETLIST) $(SDC) $(ECO_RTL_FILES) > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@grep -h $(SYNTH_SUMMARY) $(ECO_BUILD)/synth/synth.log || true
	@if grep -E $(SYNTH_SDC_FAILED) $(ECO_BUILD)/synth/synth.log; then echo "make: synthesis could not apply a constraint"; exit 1; fi

# List the registers that the patch removes
$(ECO_BUILD)/removed.txt: scripts/eco_registers.py $(NETLIST) $(ECO_NETLIST)
	python3 scripts/eco_registers.py $(NETLIST) $(ECO_NETLIST) > $@

# Edit the routed 1.0 database
$(ECO_BUILD)/16_eco.sha: flow/eco_release.tcl $(FLOW_COMMON) $(FINAL)/tabby_pwu.def $(ECO_BUILD)/removed.txt FORCE
	$(call stamp)

$(ECO_BUILD)/16_eco.odb: $(ECO_BUILD)/16_eco.sha
	@echo "make: stage 16_eco"
	$(ECO_ENV) $(PNR_CMD) flow/eco_release.tcl > $(ECO_BUILD)/16_eco.log 2>&1 || { tail -20 $(ECO_BUILD)/16_eco.log; exit 1; }
	@grep '^eco: .*cells removed\|^eco: setup' $(ECO_BUILD)/16_eco.log

# Final views of release 1.1
$(ECO_BUILD)/17_final.sha: flow/eco_final.tcl flow/clock_reports.tcl $(FLOW_COMMON) $(ECO_BUILD)/16_eco.odb FORCE
	$(call stamp)

$(ECO_FINAL)/tabby_pwu.def: $(ECO_BUILD)/17_final.sha
	@echo "make: stage 17_final"
	$(ECO_ENV) $(PNR_CMD) flow/eco_final.tcl > $(ECO_BUILD)/17_final.log 2>&1 || { tail -20 $(ECO_BUILD)/17_final.log; exit 1; }
	$(ECO_ENV) FLOW_REPORT_STAGE=17_final FLOW_PARASITICS=extracted $(PNR_CMD) flow/clock_reports.tcl > $(ECO_BUILD)/17_clock_reports.log 2>&1 || { tail -20 $(ECO_BUILD)/17_clock_reports.log; exit 1; }

$(ECO_FINAL)/tabby_pwu.gds: $(ECO_FINAL)/tabby_pwu.def scripts/merge_gds.py
	@echo "make: GDS merge of release 1.1"
	klayout -zz -r scripts/merge_gds.py -rd def=$(ECO_FINAL)/tabby_pwu.def -rd out=$@ -rd top=tabby_pwu \
	  -rd map=$(PLATFORM)/sg13g2.map -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@grep '^merge_gds: wrote' $(ECO_BUILD)/gds.log

# Picture of the routed layout of release 1.1
image-eco: doc/images/tabby_pwu_routed_1_1.png

doc/images/tabby_pwu_routed_1_1.png: $(ECO_FINAL)/tabby_pwu.def scripts/layout_image.tcl scripts/layout_views.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FINAL)/tabby_pwu.def LAYOUT_IMAGE=$(abspath $@) openroad -exit scripts/layout_image.tcl

# Project checks of release 1.1
# The range proof that the patch rests on, the floorplan check on the final layout, the shift through every
# chain at 506 flops, the four-state check of the patched RTL and its netlist, and the equivalence of the
# patched netlist with the patched RTL. The proof runs its own failing cases; each other check has a negative target
# that must fail on a broken input.
ECO_DFT_BUILD = build/dft_eco
ECO_CHECKS = formal-range eco-check-floorplan eco-scan-check eco-xcheck eco-equiv
ECO_SCAN = DFT_CHAINS=$(ECO_BUILD)/16_eco.chains SCAN_DATABASE=$(ECO_FINAL)/tabby_pwu.odb DFT_BUILD=$(ECO_DFT_BUILD) SCAN_LENGTH=506
ECO_XCHECK = RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$(ECO_NETLIST) DFT_BUILD=$(ECO_DFT_BUILD)

.PHONY: eco-checks $(ECO_CHECKS) eco-check-floorplan-broken eco-scan-check-broken eco-xcheck-broken eco-equiv-broken

eco-checks: $(ECO_CHECKS)

eco-check-floorplan: $(ECO_FINAL)/tabby_pwu.def
	CHECK_START_DEF=$(BUILD)/5_grid.def CHECK_PLACED_DEF=$(ECO_FINAL)/tabby_pwu.def CHECK_CHAIN_LENGTH=506 \
	  openroad -exit scripts/check_floorplan.tcl

# Move the ring's first macro by 10 um in a copy of the final layout; the check must fail on it
eco-check-floorplan-broken: $(ECO_FINAL)/tabby_pwu.def
	@mkdir -p $(ECO_DFT_BUILD)/floorplan_broken
	python3 scripts/move_macro.py $(ECO_FINAL)/tabby_pwu.def u_ring.u_ring_even_lo.u_macro 10 $(ECO_DFT_BUILD)/floorplan_broken/tabby_pwu.def
	! CHECK_START_DEF=$(BUILD)/5_grid.def CHECK_PLACED_DEF=$(ECO_DFT_BUILD)/floorplan_broken/tabby_pwu.def CHECK_CHAIN_LENGTH=506 \
	  openroad -exit scripts/check_floorplan.tcl > $(ECO_DFT_BUILD)/floorplan_broken/run.log 2>&1
	@grep 'check_floorplan: FAIL' $(ECO_DFT_BUILD)/floorplan_broken/run.log
	@echo "make: the moved macro failed the check as it must"

eco-scan-check: $(ECO_FINAL)/tabby_pwu.def
	$(MAKE) scan-check $(ECO_SCAN)

eco-scan-check-broken: $(ECO_FINAL)/tabby_pwu.def
	$(MAKE) scan-check-broken $(ECO_SCAN)

eco-xcheck: $(ECO_NETLIST)
	$(MAKE) xcheck $(ECO_XCHECK)

eco-xcheck-broken: $(ECO_RTL_FILES)
	$(MAKE) xcheck-broken $(ECO_XCHECK)

# Prove the patched netlist equal to the patched RTL, scan_en held low
# The proof ends undecided on a routed netlist of this design, 1.0's as well: registers behind the clock
# tree's copies of the clock gates find no partner, and the resized multiplier cones stay open. It therefore
# proves the synthesized netlist of the patch, and sign-off's equiv check proves the routed ECO netlist equal
# to that one register by register.
eco-equiv: $(ECO_NETLIST) $(ECO_RTL_FILES)
	@echo "make: equivalence of the patched netlist with the patched RTL"
	$(call netlist_equiv,$(ECO_BUILD)/equiv,$(ECO_NETLIST),$(ECO_RTL_FILES)) || { tail -5 $(abspath $(ECO_BUILD))/equiv/run.log; exit 1; }
	@tail -1 $(ECO_BUILD)/equiv/run.log | cut -c1-160

# Turn the first two-input NAND into a NOR in a copy of the netlist; the proof must find the difference
eco-equiv-broken: $(ECO_NETLIST) $(ECO_RTL_FILES)
	@echo "make: equivalence of a netlist copy with one NAND made a NOR"
	@mkdir -p $(ECO_DFT_BUILD)
	sed -E '0,/^( *)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /' $(ECO_NETLIST) > $(ECO_DFT_BUILD)/equiv_broken.v
	! cmp -s $(ECO_NETLIST) $(ECO_DFT_BUILD)/equiv_broken.v
	! { $(call netlist_equiv,$(ECO_DFT_BUILD)/equiv_broken,$(ECO_DFT_BUILD)/equiv_broken.v,$(ECO_RTL_FILES)); }
	@grep 'Verdict' $(ECO_DFT_BUILD)/equiv_broken/run.log | cut -c1-160
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_DFT_BUILD)/equiv_broken/run.log \
	  || { echo "make: the proof did not end as not equivalent"; exit 1; }
	@echo "make: the broken netlist was found not equivalent as it must"

# Hand-off views
# make views writes the views of the release 1.1 layout that the top and both neighbours read into
# build/views, then reads every view back. Each timing view and its parasitics come from a session of one
# corner. make views-1.0 writes those of release 1.0 into build/views_1_0 in the same way.
VIEW_BUILD ?= $(ECO_BUILD)
VIEW_CHAINS ?= $(ECO_BUILD)/16_eco.chains
VIEW_CHAIN_OPTIONS ?=
VIEWS ?= build/views
VIEW_CORNERS = slow typ fast
VIEW_ENV = FLOW_BUILD=$(VIEW_BUILD) FLOW_SDC=$(SDC) FLOW_NETLIST=$(NETLIST) VIEWS_DIR=$(VIEWS)
VIEW_MODES = func shift
VIEW_FILES = $(addprefix $(VIEWS)/,tabby_pwu.gds tabby_pwu.lef tabby_pwu.v tabby_pwu.chains north.order south.order) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/tabby_pwu_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tabby_pwu_$(corner).lib $(VIEWS)/tabby_pwu_$(corner).spef)

.PHONY: views views-check views-compare views-1.0 views-lef-compare views-140 views-lef-compare-140

views: $(VIEW_FILES)
	$(MAKE) views-check views-compare

# Copy the merged GDS
$(VIEWS)/tabby_pwu.gds: $(VIEW_BUILD)/final/tabby_pwu.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Abstract, netlist and the views' copy of the constraints without port drivers
$(VIEWS)/tabby_pwu.lef $(VIEWS)/tabby_pwu.v $(VIEWS)/tabby_pwu_views.sdc &: flow/views_abstract.tcl $(SDC) $(VIEW_BUILD)/final/tabby_pwu.def
	@mkdir -p $(VIEWS)
	@echo "make: abstract, netlist and constraints views"
	$(VIEW_ENV) $(PNR_CMD) flow/views_abstract.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }

# Constraints of one mode
$(VIEW_MODES:%=$(VIEWS)/tabby_pwu_%.sdc): $(VIEWS)/tabby_pwu_%.sdc: flow/views_constraints.tcl $(VIEWS)/tabby_pwu_views.sdc $(VIEW_BUILD)/final/tabby_pwu.def
	@echo "make: constraints view of the $* mode"
	$(VIEW_ENV) VIEW_MODE=$* $(PNR_CMD) flow/views_constraints.tcl > $(VIEWS)/constraints_$*.log 2>&1 || { tail -20 $(VIEWS)/constraints_$*.log; exit 1; }

# Timing model and parasitics of one corner
$(VIEWS)/tabby_pwu_%.lib $(VIEWS)/tabby_pwu_%.spef: flow/views_timing.tcl flow/views_kit.tcl $(VIEWS)/tabby_pwu_views.sdc $(VIEW_BUILD)/final/tabby_pwu.def
	@echo "make: timing views of the $* corner"
	$(VIEW_ENV) VIEW_CORNER=$* $(PNR_CMD) flow/views_timing.tcl > $(VIEWS)/timing_$*.log 2>&1 || { tail -20 $(VIEWS)/timing_$*.log; exit 1; }
	@grep '^views_timing: wrote' $(VIEWS)/timing_$*.log

# Scan chains of the netlist view, which must match the chain file's lengths and end flip-flops
# The chain file is the stitch stage's, or the ECO stage's for release 1.1.
$(VIEWS)/tabby_pwu.chains: scripts/chain_view.py scripts/scan_check.py $(VIEW_CHAINS) $(VIEWS)/tabby_pwu.v
	@echo "make: chain view from $(VIEW_CHAINS)"
	python3 scripts/chain_view.py write $(VIEW_CHAIN_OPTIONS) --chains $(VIEW_CHAINS) --netlist $(VIEWS)/tabby_pwu.v --view $@ \
	  > $(VIEWS)/chains.log 2>&1 || { grep -h '^chain_view: FAIL' $(VIEWS)/chains.log; exit 1; }
	@grep '^chain_view: PASS' $(VIEWS)/chains.log

# Copy a pin order file, which must equal the one that pin placement wrote
PIN_ORDERS ?= views
$(VIEWS)/%.order: $(PIN_ORDERS)/%.order $(BUILD)/4_pins.odb
	@mkdir -p $(VIEWS)
	@cmp -s $< $(BUILD)/pins/$*.order || { echo "make: $< differs from $(BUILD)/pins/$*.order, run make pin-orders"; exit 1; }
	cp $< $@

# Compare the slow timing model with flat timing of the netlist at a few ports of each interface
VIEW_COMPARE = $(VIEWS)/compare
views-compare:
	@mkdir -p $(VIEW_COMPARE)
	@echo "make: slow timing model against flat timing"
	@for side in flat model; do \
	  $(VIEW_ENV) COMPARE_SIDE=$$side COMPARE_OUT=$(VIEW_COMPARE)/$$side.tsv $(PNR_CMD) flow/views_compare.tcl \
	    > $(VIEW_COMPARE)/$$side.log 2>&1 || { grep -h '^views_compare:\|ERROR\|Error' $(VIEW_COMPARE)/$$side.log; exit 1; }; \
	done
	python3 scripts/views_compare.py $(VIEW_COMPARE)/flat.tsv $(VIEW_COMPARE)/model.tsv $(VIEW_COMPARE)/compare.rst

# Compare the timing model of each corner with flat timing at that corner
.PHONY: views-compare-corners
views-compare-corners:
	@for corner in $(VIEW_CORNERS); do \
	  mkdir -p $(VIEW_COMPARE)/$$corner; \
	  echo "make: $$corner timing model against flat timing"; \
	  for side in flat model; do \
	    $(VIEW_ENV) COMPARE_CORNER=$$corner COMPARE_SIDE=$$side COMPARE_OUT=$(VIEW_COMPARE)/$$corner/$$side.tsv \
	      $(PNR_CMD) flow/views_compare.tcl > $(VIEW_COMPARE)/$$corner/$$side.log 2>&1 \
	      || { grep -h '^views_compare:\|ERROR\|Error' $(VIEW_COMPARE)/$$corner/$$side.log; exit 1; }; \
	  done; \
	  python3 scripts/views_compare.py --corner $$corner $(VIEW_COMPARE)/$$corner/flat.tsv $(VIEW_COMPARE)/$$corner/model.tsv \
	    $(VIEW_COMPARE)/$$corner/compare.rst || exit 1; \
	done

# Read every view back in a fresh session
views-check:
	@echo "make: reading back the views"
	@cmp -s $(VIEWS)/tabby_pwu.gds $(VIEW_BUILD)/final/tabby_pwu.gds || { echo "make: $(VIEWS)/tabby_pwu.gds differs from the final GDS"; exit 1; }
	$(VIEW_ENV) $(PNR_CMD) flow/views_check.tcl > $(VIEWS)/check.log 2>&1 || { grep -h '^views_check:\|ERROR\|Error' $(VIEWS)/check.log; exit 1; }
	@grep '^views_check:' $(VIEWS)/check.log
	@for mode in $(VIEW_MODES); do \
	  $(VIEW_ENV) VIEW_MODE=$$mode $(PNR_CMD) flow/views_check_constraints.tcl > $(VIEWS)/check_$$mode.log 2>&1 \
	    || { grep -h '^views_check:\|ERROR\|Error' $(VIEWS)/check_$$mode.log; exit 1; }; \
	  grep '^views_check:' $(VIEWS)/check_$$mode.log; \
	done
	python3 scripts/chain_view.py check $(VIEW_CHAIN_OPTIONS) --netlist $(VIEWS)/tabby_pwu.v --view $(VIEWS)/tabby_pwu.chains \
	  > $(VIEWS)/check_chains.log 2>&1 || { grep -h '^chain_view: FAIL' $(VIEWS)/check_chains.log; exit 1; }
	@grep '^chain_view: PASS' $(VIEWS)/check_chains.log

# The chain view's read-back must fail on a view with two flip-flops of chain 2 swapped, on a view with
# chain 5 one flip-flop short, and against a copy of the netlist view with chain 3 cut
VIEW_CHAINS_BROKEN = $(VIEWS)/chains_broken
.PHONY: views-chains-broken
views-chains-broken: $(VIEWS)/tabby_pwu.chains
	@mkdir -p $(VIEW_CHAINS_BROKEN)
	@echo "make: chain view with two flip-flops of chain 2 swapped"
	python3 scripts/chain_view.py mutate $(VIEW_CHAIN_OPTIONS) --fault swap --chain 2 --netlist $(VIEWS)/tabby_pwu.v \
	  --view $(VIEWS)/tabby_pwu.chains --out $(VIEW_CHAINS_BROKEN)/swapped.chains
	! python3 scripts/chain_view.py check $(VIEW_CHAIN_OPTIONS) --netlist $(VIEWS)/tabby_pwu.v --view $(VIEW_CHAINS_BROKEN)/swapped.chains \
	  > $(VIEW_CHAINS_BROKEN)/swapped.log 2>&1
	@grep '^chain_view: FAIL chain 2: order differs' $(VIEW_CHAINS_BROKEN)/swapped.log \
	  || { echo "make: the swap was not found"; exit 1; }
	@echo "make: chain view with chain 5 one flip-flop short"
	python3 scripts/chain_view.py mutate $(VIEW_CHAIN_OPTIONS) --fault length --chain 5 --netlist $(VIEWS)/tabby_pwu.v \
	  --view $(VIEWS)/tabby_pwu.chains --out $(VIEW_CHAINS_BROKEN)/shortened.chains
	! python3 scripts/chain_view.py check $(VIEW_CHAIN_OPTIONS) --netlist $(VIEWS)/tabby_pwu.v --view $(VIEW_CHAINS_BROKEN)/shortened.chains \
	  > $(VIEW_CHAINS_BROKEN)/shortened.log 2>&1
	@grep '^chain_view: FAIL chain 5: [0-9]* cells in the view, [0-9]* traced' $(VIEW_CHAINS_BROKEN)/shortened.log \
	  || { echo "make: the short chain was not found"; exit 1; }
	@echo "make: netlist view with chain 3 cut"
	python3 scripts/chain_view.py mutate $(VIEW_CHAIN_OPTIONS) --fault cut --chain 3 --netlist $(VIEWS)/tabby_pwu.v \
	  --view $(VIEWS)/tabby_pwu.chains --out $(VIEW_CHAINS_BROKEN)/tabby_pwu_cut.v
	! python3 scripts/chain_view.py check $(VIEW_CHAIN_OPTIONS) --netlist $(VIEW_CHAINS_BROKEN)/tabby_pwu_cut.v --view $(VIEWS)/tabby_pwu.chains \
	  > $(VIEW_CHAINS_BROKEN)/cut.log 2>&1
	@grep '^chain_view: FAIL chain 3: [0-9]* cells in the view, [0-9]* traced' $(VIEW_CHAINS_BROKEN)/cut.log \
	  || { echo "make: the cut chain was not found"; exit 1; }
	@echo "make: the three broken cases failed the chain view check as they must"

# Views of release 1.0
views-1.0:
	$(MAKE) views VIEW_BUILD=$(BUILD) VIEWS=build/views_1_0 VIEW_CHAINS=$(BUILD)/7_stitch.chains

# Views of the 140 MHz grade
views-140: $(ECO_RTL_FILES)
	$(MAKE) views VIEW_BUILD=$(GRADE_BUILD) VIEWS=build/views_140 VIEW_CHAINS=$(GRADE_BUILD)/7_stitch.chains $(GRADE_VARS)

# Compare the abstract of the grade with that of release 1.1, section by section
views-lef-compare-140:
	@test -f $(VIEWS)/tabby_pwu.lef || { echo "make: no $(VIEWS)/tabby_pwu.lef, run make views"; exit 1; }
	@test -f build/views_140/tabby_pwu.lef || { echo "make: no build/views_140/tabby_pwu.lef, run make views-140"; exit 1; }
	python3 scripts/lef_compare.py $(VIEWS)/tabby_pwu.lef build/views_140/tabby_pwu.lef

# Compare the abstracts of both releases
views-lef-compare:
	@test -f build/views_1_0/tabby_pwu.lef || { echo "make: no build/views_1_0/tabby_pwu.lef, run make views-1.0"; exit 1; }
	@test -f $(VIEWS)/tabby_pwu.lef || { echo "make: no $(VIEWS)/tabby_pwu.lef, run make views"; exit 1; }
	cmp build/views_1_0/tabby_pwu.lef $(VIEWS)/tabby_pwu.lef && echo "make: the abstracts of release 1.0 and 1.1 are equal"

# Release 1.2, the 140 MHz grade
# The grade builds the function of release 1.1, the patched copy of the RTL, afresh from synthesis to GDS at
# a 7.142 ns functional period. The same stage scripts run in build/grade140 with the grade's settings from
# flow/grades.tcl, and the constraints take the period from FUNC_PERIOD. Outline, pins, macros, grid and
# chains come from the same floorplan, pin and scan scripts as release 1.0.
GRADE = 140
GRADE_PERIOD = 7.142
GRADE_BUILD = build/grade140
GRADE_CONFIG = signoff/tabby_pwu_140.toml
GRADE_DFT_BUILD = build/dft_140
GRADE_VARS = BUILD=$(GRADE_BUILD) RTL_FILES="$(ECO_RTL_FILES)" FLOW_GRADE=$(GRADE) FUNC_PERIOD=$(GRADE_PERIOD) \
  SIGNOFF_CONFIG=$(GRADE_CONFIG) DFT_BUILD=$(GRADE_DFT_BUILD)

.PHONY: grade-synth grade-place grade-clock grade-global-route grade-route grade-gds grade-ci-flow grade-early \
  grade-checks grade-check-floorplan grade-scan-check grade-xcheck grade-equiv image-grade

grade-synth: $(ECO_RTL_FILES)
	$(MAKE) synth $(GRADE_VARS)
grade-place: $(ECO_RTL_FILES)
	$(MAKE) place $(GRADE_VARS)
grade-clock: $(ECO_RTL_FILES)
	$(MAKE) clock $(GRADE_VARS)
grade-global-route: $(ECO_RTL_FILES)
	$(MAKE) global-route $(GRADE_VARS)
grade-route: $(ECO_RTL_FILES)
	$(MAKE) route $(GRADE_VARS)
grade-gds: $(ECO_RTL_FILES)
	$(MAKE) gds clock $(GRADE_VARS)

# The flow through global placement with its equivalence proof, and sign-off's early checks, as in CI
grade-ci-flow: $(ECO_RTL_FILES)
	$(MAKE) ci-flow $(GRADE_VARS)
grade-early: $(ECO_RTL_FILES)
	$(MAKE) early $(GRADE_VARS)

# Picture of the routed layout of the grade
image-grade: doc/images/tabby_pwu_routed_1_2.png

doc/images/tabby_pwu_routed_1_2.png: $(GRADE_BUILD)/final/tabby_pwu.def scripts/layout_image.tcl scripts/layout_views.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(GRADE_BUILD)/final/tabby_pwu.def LAYOUT_IMAGE=$(abspath $@) openroad -exit scripts/layout_image.tcl

# Project checks of the grade
# The floorplan check on the final layout with chains of 506, the shift through every chain of the final and
# the placed database, the four-state check of the patched RTL and the grade's netlist, and the equivalence
# proofs of the grade's synthesized and placed netlists with the patched RTL. The proof ends undecided on the
# routed netlist, as on those of 1.0 and 1.1, so sign-off's equiv check proves that one equal to the
# synthesized netlist register by register. Each check has a negative target that must fail.
GRADE_CHECKS = grade-check-floorplan grade-scan-check grade-xcheck grade-equiv grade-equiv-placed
GRADE_NEGATIVES = grade-check-floorplan-broken grade-scan-check-broken grade-xcheck-broken grade-equiv-broken
.PHONY: grade-equiv-placed $(GRADE_NEGATIVES)
grade-checks: $(GRADE_CHECKS)

grade-check-floorplan: $(GRADE_BUILD)/final/tabby_pwu.def
	CHECK_START_DEF=$(GRADE_BUILD)/5_grid.def CHECK_PLACED_DEF=$(GRADE_BUILD)/final/tabby_pwu.def CHECK_CHAIN_LENGTH=506 \
	  openroad -exit scripts/check_floorplan.tcl

grade-scan-check: $(GRADE_BUILD)/final/tabby_pwu.def
	$(MAKE) scan-check $(GRADE_VARS) SCAN_LENGTH=506

grade-xcheck: $(ECO_RTL_FILES)
	$(MAKE) xcheck $(GRADE_VARS)

grade-equiv: $(ECO_RTL_FILES)
	$(MAKE) equiv-synth $(GRADE_VARS)

grade-equiv-placed: $(ECO_RTL_FILES)
	$(MAKE) equiv $(GRADE_VARS)

# Negative targets of the grade's checks
grade-check-floorplan-broken: $(GRADE_BUILD)/final/tabby_pwu.def
	@mkdir -p $(GRADE_DFT_BUILD)/floorplan_broken
	python3 scripts/move_macro.py $(GRADE_BUILD)/final/tabby_pwu.def u_ring.u_ring_even_lo.u_macro 10 $(GRADE_DFT_BUILD)/floorplan_broken/tabby_pwu.def
	! CHECK_START_DEF=$(GRADE_BUILD)/5_grid.def CHECK_PLACED_DEF=$(GRADE_DFT_BUILD)/floorplan_broken/tabby_pwu.def CHECK_CHAIN_LENGTH=506 \
	  openroad -exit scripts/check_floorplan.tcl > $(GRADE_DFT_BUILD)/floorplan_broken/run.log 2>&1
	@grep 'check_floorplan: FAIL' $(GRADE_DFT_BUILD)/floorplan_broken/run.log
	@echo "make: the moved macro failed the check as it must"

grade-scan-check-broken: $(GRADE_BUILD)/final/tabby_pwu.def
	$(MAKE) scan-check-broken $(GRADE_VARS) SCAN_LENGTH=506

grade-xcheck-broken: $(ECO_RTL_FILES)
	$(MAKE) xcheck-broken $(GRADE_VARS)

grade-equiv-broken: $(ECO_RTL_FILES)
	$(call equiv_broken_netlist,$(GRADE_BUILD)/synth/tabby_pwu.v,$(GRADE_DFT_BUILD),grade's,RTL_FILES="$(ECO_RTL_FILES)")

# Margins of the grade, and those of the release 1.1 layout at 8.333 ns and at the grade's period, from which
# the grade's plan starts; each in its build's reports folder
.PHONY: grade-margins margins-1.1-at-140
grade-margins: $(ECO_RTL_FILES)
	$(MAKE) margins $(GRADE_VARS)

margins-1.1-at-140: $(ECO_FINAL)/tabby_pwu.def
	@for period in 8.333 $(GRADE_PERIOD); do \
	  FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(SDC) FUNC_PERIOD=$$period MARGINS_ODB=$(ECO_FINAL)/tabby_pwu.odb \
	    FLOW_REPORT_STAGE=release_1_1_at_$$period FLOW_PARASITICS=extracted $(PNR_CMD) flow/margins.tcl \
	    > $(ECO_BUILD)/margins_$$period.log 2>&1 || { tail -20 $(ECO_BUILD)/margins_$$period.log; exit 1; }; \
	  echo "make: release 1.1 layout at $$period ns"; grep '^margins:' $(ECO_BUILD)/margins_$$period.log; \
	done

# Release 1.3, low power at 120 MHz
# The release builds the function of release 1.1 afresh from synthesis to GDS at 8.333 ns. Its RTL is a copy
# of the frozen RTL with the 1.1 patch and then its own patch applied, so rtl/ and the 1.1 patch stay as they
# are. The same stage scripts run in build/lp with the release's settings from flow/grades.tcl.
LP_BUILD = build/lp
LP_PATCH = eco/low_power.patch
LP_RTL_FILES = $(addprefix $(LP_BUILD)/,$(RTL_FILES))
LP_CONFIG = signoff/tabby_pwu_lp.toml
LP_DFT_BUILD = build/dft_lp
LP_VARS = BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" FLOW_GRADE=lp SIGNOFF_CONFIG=$(LP_CONFIG) DFT_BUILD=$(LP_DFT_BUILD) \
  FLOW_FREE_TREES=1

.PHONY: lp-rtl lp-synth lp-place lp-clock lp-global-route lp-route lp-gds lp-ci-flow lp-early image-lp

lp-rtl: $(LP_RTL_FILES)

# Patch a copy of the RTL twice
$(LP_BUILD)/rtl.sha: $(RTL_FILES) $(ECO_PATCH) $(LP_PATCH) FORCE
	$(call stamp)

$(LP_RTL_FILES) &: $(LP_BUILD)/rtl.sha
	rm -rf $(LP_BUILD)/rtl
	mkdir -p $(LP_BUILD)/rtl
	cp $(RTL_FILES) $(LP_BUILD)/rtl/
	patch -p1 --no-backup-if-mismatch -d $(LP_BUILD) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(LP_BUILD) < $(LP_PATCH)

lp-synth: $(LP_RTL_FILES)
	$(MAKE) synth $(LP_VARS)
lp-place: $(LP_RTL_FILES)
	$(MAKE) place $(LP_VARS)
lp-clock: $(LP_RTL_FILES)
	$(MAKE) clock $(LP_VARS)
lp-global-route: $(LP_RTL_FILES)
	$(MAKE) global-route $(LP_VARS)
lp-route: $(LP_RTL_FILES)
	$(MAKE) route $(LP_VARS)
lp-gds: $(LP_RTL_FILES)
	$(MAKE) gds clock $(LP_VARS)

# The flow through global placement with its equivalence proof, and sign-off's early checks, as in CI
lp-ci-flow: $(LP_RTL_FILES)
	$(MAKE) ci-flow $(LP_VARS)
lp-early: $(LP_RTL_FILES)
	$(MAKE) early $(LP_VARS)

# Picture of the routed layout of release 1.3
image-lp: doc/images/tabby_pwu_routed_1_3.png

doc/images/tabby_pwu_routed_1_3.png: $(LP_BUILD)/final/tabby_pwu.def scripts/layout_image.tcl scripts/layout_views.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LP_BUILD)/final/tabby_pwu.def LAYOUT_IMAGE=$(abspath $@) openroad -exit scripts/layout_image.tcl

# Project checks of release 1.3
# The floorplan check on the final layout, the shift through every chain of the final and the placed
# database (its ten new flip-flops make chains of 507 and 508), the four-state check of the 1.3 RTL and its netlist, and the proofs of the synthesized and placed
# netlists against the 1.3 RTL. Each check has a negative target that must fail. lp-equiv-1-1 tries to prove
# the 1.3 netlist equal to the 1.1 RTL; the equivalence tool ends undecided on it, so it runs by hand.
LP_CHECKS = lp-check-floorplan lp-scan-check lp-xcheck lp-equiv lp-equiv-placed
LP_NEGATIVES = lp-check-floorplan-broken lp-scan-check-broken lp-xcheck-broken lp-equiv-broken
.PHONY: lp-checks $(LP_CHECKS) $(LP_NEGATIVES)
lp-checks: $(LP_CHECKS)

lp-check-floorplan: $(LP_BUILD)/final/tabby_pwu.def
	CHECK_START_DEF=$(LP_BUILD)/5_grid.def CHECK_PLACED_DEF=$(LP_BUILD)/final/tabby_pwu.def \
	  openroad -exit scripts/check_floorplan.tcl

lp-scan-check: $(LP_BUILD)/final/tabby_pwu.def
	$(MAKE) scan-check $(LP_VARS)

lp-xcheck: $(LP_RTL_FILES)
	$(MAKE) xcheck $(LP_VARS)

lp-equiv: $(LP_RTL_FILES)
	$(MAKE) equiv-synth $(LP_VARS)

lp-equiv-placed: $(LP_RTL_FILES)
	$(MAKE) equiv $(LP_VARS)

# Prove the 1.3 netlist equal to the 1.1 RTL
lp-equiv-1-1: $(LP_RTL_FILES) $(ECO_RTL_FILES)
	$(MAKE) lp-synth
	$(MAKE) equiv-netlist EQUIV_NETLIST=$(LP_BUILD)/synth/tabby_pwu.v EQUIV_DIR=$(LP_BUILD)/equiv_1_1 RTL_FILES="$(ECO_RTL_FILES)"

# Negative targets of release 1.3's checks
lp-check-floorplan-broken: $(LP_BUILD)/final/tabby_pwu.def
	@mkdir -p $(LP_DFT_BUILD)/floorplan_broken
	python3 scripts/move_macro.py $(LP_BUILD)/final/tabby_pwu.def u_ring.u_ring_even_lo.u_macro 10 $(LP_DFT_BUILD)/floorplan_broken/tabby_pwu.def
	! CHECK_START_DEF=$(LP_BUILD)/5_grid.def CHECK_PLACED_DEF=$(LP_DFT_BUILD)/floorplan_broken/tabby_pwu.def \
	  openroad -exit scripts/check_floorplan.tcl > $(LP_DFT_BUILD)/floorplan_broken/run.log 2>&1
	@grep 'check_floorplan: FAIL' $(LP_DFT_BUILD)/floorplan_broken/run.log
	@echo "make: the moved macro failed the check as it must"

lp-scan-check-broken: $(LP_BUILD)/final/tabby_pwu.def
	$(MAKE) scan-check-broken $(LP_VARS)

lp-xcheck-broken: $(LP_RTL_FILES)
	$(MAKE) xcheck-broken $(LP_VARS)

lp-equiv-broken: $(LP_RTL_FILES)
	$(call equiv_broken_netlist,$(LP_BUILD)/synth/tabby_pwu.v,$(LP_DFT_BUILD),1.3,RTL_FILES="$(LP_RTL_FILES)")

# Run the testbench on the synthesized netlist in four states, from an unknown start, with the kit's cell
# models. A clock gate whose enable compares a register that no reset sets can keep it unknown for good
# here, though not in silicon, and the bench's output checks then fail (design review, finding L5).
NETLIST_BENCH_TESTS ?= small tilt
NETLIST_BENCH_ARGS ?=
.PHONY: netlist-bench lp-netlist-bench
netlist-bench:
	@test -f $(NETLIST) || { echo "make: no $(NETLIST), run make synth first"; exit 1; }
	@mkdir -p $(DFT_BUILD)/netlist_bench
	@for test in $(NETLIST_BENCH_TESTS); do \
	  echo "make: four-state bench +test=$$test on $(NETLIST)"; \
	  $(DFT_SIM_NETLIST_CMD) --top tabby_pwu_tb tb/tabby_pwu_tb.sv $(NETLIST) $(DFT_MODELS) +test=$$test $(NETLIST_BENCH_ARGS) \
	    > $(DFT_BUILD)/netlist_bench/$$test.log 2>&1 || { tail -15 $(DFT_BUILD)/netlist_bench/$$test.log; exit 1; }; \
	  grep -q 'BENCH PASS' $(DFT_BUILD)/netlist_bench/$$test.log || { tail -15 $(DFT_BUILD)/netlist_bench/$$test.log; exit 1; }; \
	  grep 'BENCH PASS' $(DFT_BUILD)/netlist_bench/$$test.log; \
	done

lp-netlist-bench: $(LP_RTL_FILES)
	$(MAKE) netlist-bench $(LP_VARS)

# Compare releases 1.1 and 1.3 cycle by cycle
# The equivalence tool could not decide the 1.3 netlist against the 1.1 RTL (record LP 05), so this stands
# in: every test of the locked testbench runs on both RTL copies with +trace, which prints each input and
# output beat with its cycle, and the two traces must be equal line for line and both runs must pass.
TRACE_BUILD = build/lp_trace
TRACE_TESTS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("eco/design_lp.json"))["bench"]["plusargs"]))')
TRACE_RTL_A ?= $(ECO_RTL_FILES)
TRACE_RTL_B ?= $(LP_RTL_FILES)
.PHONY: lp-trace-compare lp-trace-compare-broken
lp-trace-compare: $(ECO_RTL_FILES) $(LP_RTL_FILES)
	@mkdir -p $(TRACE_BUILD)
	@status=0; for test in $(TRACE_TESTS); do \
	  args=$$(echo $$test | tr ',' ' '); name=$$(echo $$test | tr -c 'a-z0-9_\n' '_'); \
	  for side in a b; do \
	    files="$(TRACE_RTL_A)"; [ $$side = b ] && files="$(TRACE_RTL_B)"; \
	    $(DFT_SIM_RTL_CMD) --top tabby_pwu_tb tb/tabby_pwu_tb.sv $$files $(DFT_MODELS) $$args +trace \
	      > $(TRACE_BUILD)/$$name.$$side.log 2>&1 || status=1; \
	    grep -q 'BENCH PASS' $(TRACE_BUILD)/$$name.$$side.log || { echo "trace_compare: $$test FAILED on side $$side"; status=1; }; \
	  done; \
	  if cmp -s $(TRACE_BUILD)/$$name.a.log $(TRACE_BUILD)/$$name.b.log; then \
	    echo "trace_compare: $$test equal, $$(grep -c '\] out ' $(TRACE_BUILD)/$$name.a.log) output beats"; \
	  else \
	    echo "trace_compare: $$test DIFFERS"; status=1; \
	  fi; \
	done; exit $$status

# Break the lanes' row-term gate in a copy of the 1.3 RTL, so that it opens only in reset; the compare must
# fail on it
lp-trace-compare-broken: $(LP_RTL_FILES)
	rm -rf $(TRACE_BUILD)_broken/rtl
	mkdir -p $(TRACE_BUILD)_broken/rtl
	cp $(LP_RTL_FILES) $(TRACE_BUILD)_broken/rtl/
	sed -i 's/^  assign row_gate_enable = (advance & row_term_change) | rst;$$/  assign row_gate_enable = rst;/' $(TRACE_BUILD)_broken/rtl/pwu_lane.sv
	! cmp -s $(LP_BUILD)/rtl/pwu_lane.sv $(TRACE_BUILD)_broken/rtl/pwu_lane.sv
	! $(MAKE) lp-trace-compare TRACE_BUILD=$(TRACE_BUILD)_broken TRACE_TESTS=+test=small \
	  TRACE_RTL_B="$(addprefix $(TRACE_BUILD)_broken/,$(RTL_FILES))" > $(TRACE_BUILD)_broken.log 2>&1
	@grep 'trace_compare: +test=small DIFFERS' $(TRACE_BUILD)_broken.log
	@echo "make: the broken copy differed from release 1.1 as it must"

# Input setup paths of releases 1.1 and 1.3
# One session per release at the slow corner, on each final layout with the constraints of its views.
TRACE_INPUT = build/trace_input
TRACE_INPUT_CASES = 1.1:$(ECO_BUILD)/final/tabby_pwu.odb:build/views/tabby_pwu_views.sdc \
  1.3:$(LP_BUILD)/final/tabby_pwu.odb:build/views_lp/tabby_pwu_views.sdc
.PHONY: trace-input-setup trace-input-setup-broken
trace-input-setup:
	@mkdir -p $(TRACE_INPUT)
	@for case in $(TRACE_INPUT_CASES); do \
	  release=$${case%%:*}; rest=$${case#*:}; \
	  echo "make: input setup paths of release $$release"; \
	  TRACE_RELEASE=$$release TRACE_LAYOUT=$${rest%%:*} TRACE_SDC=$${rest#*:} TRACE_OUT=$(TRACE_INPUT) \
	    $(PNR_CMD) scripts/trace_input_setup.tcl > $(TRACE_INPUT)/$$release.log 2>&1 \
	    || { grep -h '^trace_input:\|ERROR\|Error' $(TRACE_INPUT)/$$release.log; exit 1; }; \
	  grep '^trace_input:' $(TRACE_INPUT)/$$release.log; \
	done

# The trace must fail on a port that does not exist
trace-input-setup-broken:
	@mkdir -p $(TRACE_INPUT)/broken
	! TRACE_RELEASE=1.3 TRACE_PORTS="s_axis_tvalid s_axis_tvalidd" TRACE_LAYOUT=$(LP_BUILD)/final/tabby_pwu.odb \
	  TRACE_SDC=build/views_lp/tabby_pwu_views.sdc TRACE_OUT=$(TRACE_INPUT)/broken \
	  $(PNR_CMD) scripts/trace_input_setup.tcl > $(TRACE_INPUT)/broken/run.log 2>&1
	@grep 'trace_input: FAIL no port s_axis_tvalidd' $(TRACE_INPUT)/broken/run.log
	@echo "make: the unknown port failed the trace as it must"

# Sign-off's rtl check of the routed 1.3 netlist against the 1.1 RTL, in a scratch configuration of its own
.PHONY: lp-rtl-1-1
lp-rtl-1-1:
	signoff run signoff/scratch/tabby_pwu_lp_vs_1_1.toml --only rtl -j $(THREADS) --out build/lp_rtl_1_1 > build/lp_rtl_1_1.log 2>&1 \
	  || { tail -5 build/lp_rtl_1_1.log; exit 1; }
	@grep -A4 '^PASS\|^FAIL' build/lp_rtl_1_1.log
	@tail -1 build/lp_rtl_1_1.log

# Views of release 1.3
LP_VIEW_VARS = VIEW_BUILD=$(LP_BUILD) VIEWS=build/views_lp VIEW_CHAINS=$(LP_BUILD)/7_stitch.chains $(LP_VARS)
.PHONY: views-lp views-lef-compare-lp views-chains-broken-lp
views-lp: $(LP_RTL_FILES)
	$(MAKE) views $(LP_VIEW_VARS)

views-chains-broken-lp: $(LP_RTL_FILES)
	$(MAKE) views-chains-broken $(LP_VIEW_VARS)

# Compare the abstract of release 1.3 with that of release 1.1, section by section
views-lef-compare-lp:
	@test -f $(VIEWS)/tabby_pwu.lef || { echo "make: no $(VIEWS)/tabby_pwu.lef, run make views"; exit 1; }
	@test -f build/views_lp/tabby_pwu.lef || { echo "make: no build/views_lp/tabby_pwu.lef, run make views-lp"; exit 1; }
	python3 scripts/lef_compare.py $(VIEWS)/tabby_pwu.lef build/views_lp/tabby_pwu.lef

# Power breakdown
# power-breakdown runs sign-off's power check on a release's final layout into its own folder, then sums
# its figures by group, unit, clock gate and register, with each SRAM port's accesses. power-sram-use counts
# on the workload, in a simulation of a release's RTL, the SRAM accesses whose data are used.
POWER_CONFIG ?= signoff/tabby_pwu_eco.toml
POWER_RUN ?= build/power/eco
POWER_RTL_FILES ?= $(ECO_RTL_FILES)
SRAM_USE_BUILD ?= build/power/sram_use
.PHONY: power-breakdown power-sram-use

power-breakdown:
	@mkdir -p $(dir $(POWER_RUN))
	signoff run $(POWER_CONFIG) --only power -j $(THREADS) --out $(POWER_RUN) > $(POWER_RUN).log 2>&1 \
	  || { tail -5 $(POWER_RUN).log; exit 1; }
	@grep '^figures:' $(POWER_RUN).log
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --out $(POWER_RUN)/breakdown.rst

power-sram-use: $(POWER_RTL_FILES)
	@mkdir -p $(SRAM_USE_BUILD)
	$(DFT_SIM_RTL_CMD) --top tabby_pwu_tb --threads 4 tb/tabby_pwu_tb.sv $(POWER_RTL_FILES) tests/power/sram_use.sv \
	  $(DFT_MODELS) +test=workload +sram_use_out=$(SRAM_USE_BUILD)/sram_use.rst > $(SRAM_USE_BUILD)/workload.log 2>&1 \
	  || { tail -15 $(SRAM_USE_BUILD)/workload.log; exit 1; }
	@grep -q 'BENCH PASS' $(SRAM_USE_BUILD)/workload.log
	@grep '^sram_use: u_' $(SRAM_USE_BUILD)/workload.log

# Release 1.4, spare cells
# A plan from the routed 1.3 layout places groups of spare cells in its free sites. The ECO stage inserts them
# into the routed 1.3 database in build/spare, ties their inputs to the groups' own tie cells and routes only
# the tie nets. Nothing of 1.3 moves, so the RTL and the synthesized netlist of 1.4 are those of 1.3.
SPARE_BUILD = build/spare
SPARE_FINAL = $(SPARE_BUILD)/final
SPARE_PLAN = $(SPARE_BUILD)/plan/groups.tsv
SPARE_REACH = 120
SPARE_CONFIG = signoff/tabby_pwu_spare.toml
SPARE_DFT_BUILD = build/dft_spare
STDCELL_LEF = $(PLATFORM)/lef/sg13g2_stdcell.lef

.PHONY: spare-plan spare spare-final spare-gds spare-gds-only image-spare image-spare-map

# Build release 1.3 first, then the spares
spare-plan: $(LP_RTL_FILES)
	$(MAKE) lp-gds
	$(MAKE) $(SPARE_PLAN)
spare: $(LP_RTL_FILES)
	$(MAKE) lp-gds
	$(MAKE) $(SPARE_BUILD)/16_spare.odb
spare-gds: $(LP_RTL_FILES)
	$(MAKE) lp-gds
	$(MAKE) spare-gds-only
spare-gds-only: $(SPARE_FINAL)/tabby_pwu.gds
spare-final: spare-gds

# Delay that a fix's wires add at the slow corner, against the setup margin that release 1.3 keeps
SPARE_MARGIN = 0.837
.PHONY: spare-reach
spare-reach:
	python3 scripts/spare_reach.py --lib $(CELL_LIB) --margin $(SPARE_MARGIN)

# Stamp without the grade, which the views targets pass on
define spare_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Spare stages of a release
# Plans the groups on a routed layout, inserts them into its database and writes the final views. $(1) is the
# spare folder, $(2) the folder of the routed layout, $(3) its netlist and $(4) the release.
define spare_stages
$(1)/plan/plan.sha: scripts/spare_plan.py $(2)/final/tabby_pwu.def FORCE
	$$(call spare_stamp,reach $$(SPARE_REACH))

$(1)/plan/groups.tsv: $(1)/plan/plan.sha
	@echo "make: spare plan on $(2)/final/tabby_pwu.def"
	python3 scripts/spare_plan.py --def $(2)/final/tabby_pwu.def --lef $$(STDCELL_LEF) --reach $$(SPARE_REACH) \
	  --out $$@ --map $(1)/plan/routing_map.tsv > $(1)/plan/plan.log 2>&1 \
	  || { tail -5 $(1)/plan/plan.log; exit 1; }
	@grep '^spare_plan: [0-9]* groups' $(1)/plan/plan.log

$(1)/16_spare.sha: flow/spare_eco.tcl $$(FLOW_COMMON) $(2)/final/tabby_pwu.odb $(1)/plan/groups.tsv FORCE
	$$(call spare_stamp)

$(1)/16_spare.odb: $(1)/16_spare.sha
	@echo "make: stage 16_spare of release $(4)"
	FLOW_BUILD=$(1) FLOW_SDC=$$(SDC) FLOW_NETLIST=$(3) FLOW_GRADE=lp ECO_START=$(2)/final/tabby_pwu.odb \
	  SPARE_PLAN=$(1)/plan/groups.tsv $$(PNR_CMD) flow/spare_eco.tcl > $(1)/16_spare.log 2>&1 \
	  || { tail -20 $(1)/16_spare.log; exit 1; }
	@grep '^spare: .*cells placed\|^spare: setup\|^spare: .*nets to route' $(1)/16_spare.log

$(1)/17_final.sha: flow/spare_final.tcl flow/clock_reports.tcl $$(FLOW_COMMON) $(1)/16_spare.odb FORCE
	$$(call spare_stamp)

$(1)/final/tabby_pwu.def: $(1)/17_final.sha
	@echo "make: stage 17_final of release $(4)"
	FLOW_BUILD=$(1) FLOW_SDC=$$(SDC) FLOW_NETLIST=$(3) FLOW_GRADE=lp ECO_START=$(2)/final/tabby_pwu.odb \
	  SPARE_PLAN=$(1)/plan/groups.tsv $$(PNR_CMD) flow/spare_final.tcl > $(1)/17_final.log 2>&1 \
	  || { tail -20 $(1)/17_final.log; exit 1; }
	FLOW_BUILD=$(1) FLOW_SDC=$$(SDC) FLOW_NETLIST=$(3) FLOW_GRADE=lp ECO_START=$(2)/final/tabby_pwu.odb \
	  SPARE_PLAN=$(1)/plan/groups.tsv FLOW_REPORT_STAGE=17_final FLOW_PARASITICS=extracted \
	  $$(PNR_CMD) flow/clock_reports.tcl > $(1)/17_clock_reports.log 2>&1 || { tail -20 $(1)/17_clock_reports.log; exit 1; }

$(1)/final/tabby_pwu.gds: $(1)/final/tabby_pwu.def scripts/merge_gds.py
	@echo "make: GDS merge of release $(4)"
	klayout -zz -r scripts/merge_gds.py -rd def=$(1)/final/tabby_pwu.def -rd out=$$@ -rd top=tabby_pwu \
	  -rd map=$$(PLATFORM)/sg13g2.map -rd lefs="$$(GDS_LEFS)" -rd gds="$$(GDS_CELLS)" > $(1)/gds.log 2>&1 \
	  || { tail -20 $(1)/gds.log; exit 1; }
	@grep '^merge_gds: wrote' $(1)/gds.log
endef

# Spares of release 1.4 in the routed 1.3 layout
$(eval $(call spare_stages,$(SPARE_BUILD),$(LP_BUILD),$(LP_BUILD)/synth/tabby_pwu.v,1.4))

# Picture of the routed layout of release 1.4
image-spare: doc/images/tabby_pwu_routed_1_4.png

doc/images/tabby_pwu_routed_1_4.png: $(SPARE_FINAL)/tabby_pwu.def scripts/layout_image.tcl scripts/layout_views.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SPARE_FINAL)/tabby_pwu.def LAYOUT_IMAGE=$(abspath $@) openroad -exit scripts/layout_image.tcl

# Picture of the spare groups over the placed cells of release 1.4
image-spare-map: doc/images/tabby_pwu_spares_1_4.png

doc/images/tabby_pwu_spares_1_4.png: $(SPARE_FINAL)/tabby_pwu.def scripts/spare_image.py scripts/spare_check.py
	@mkdir -p $(dir $@)
	python3 scripts/spare_image.py --def $(SPARE_FINAL)/tabby_pwu.def --lef $(STDCELL_LEF) \
	  $(foreach macro,$(MACROS),$(call macro_lef,$(macro))) --out $@

# Project checks of release 1.4
# The floorplan check and the shift through every chain of the final database, with the spare flops left out
# of the chains by their prefix, the four-state check of the 1.3 RTL and of the final 1.4 netlist with its
# spares, and the spare check. The synthesized and placed netlists are those of release 1.3, so lp-equiv and
# lp-equiv-placed prove them. Each check has a negative target that must fail.
SPARE_CHECKS = spare-check spare-check-floorplan spare-scan-check spare-xcheck
SPARE_NEGATIVES = spare-check-broken spare-check-floorplan-broken spare-scan-check-broken spare-xcheck-broken
SPARE_SCAN = DFT_CHAINS=$(LP_BUILD)/7_stitch.chains SCAN_DATABASE=$(SPARE_FINAL)/tabby_pwu.odb DFT_BUILD=$(SPARE_DFT_BUILD) \
  RTL_FILES="$(LP_RTL_FILES)" NETLIST=$(SPARE_FINAL)/tabby_pwu.v
spare_check = python3 scripts/spare_check.py check --lef $(STDCELL_LEF) --plan $(SPARE_PLAN)
.PHONY: spare-checks $(SPARE_CHECKS) $(SPARE_NEGATIVES)
spare-checks: $(SPARE_CHECKS) lp-equiv lp-equiv-placed

spare-check:
	@echo "make: spare check of $(SPARE_FINAL)/tabby_pwu.def"
	$(spare_check) --def $(SPARE_FINAL)/tabby_pwu.def > $(SPARE_BUILD)/spare_check.log 2>&1 \
	  || { grep '^spare_check:' $(SPARE_BUILD)/spare_check.log; exit 1; }
	@grep '^spare_check:' $(SPARE_BUILD)/spare_check.log

# A spare missing, a spare input on a function net, a spare output on a function net, and a function cell
# moved out of reach; each copy must fail
spare-check-broken:
	@mkdir -p $(SPARE_DFT_BUILD)/spare_broken
	@for fault in missing connected driving far; do \
	  echo "make: spare check of a copy with the fault '$$fault'"; \
	  python3 scripts/spare_check.py mutate --def $(SPARE_FINAL)/tabby_pwu.def --plan $(SPARE_PLAN) --fault $$fault \
	    --out $(SPARE_DFT_BUILD)/spare_broken/$$fault.def || exit 1; \
	  if $(spare_check) --def $(SPARE_DFT_BUILD)/spare_broken/$$fault.def > $(SPARE_DFT_BUILD)/spare_broken/$$fault.log 2>&1; then \
	    echo "make: the copy with the fault '$$fault' passed"; exit 1; fi; \
	  grep -m1 '^spare_check: FAIL ' $(SPARE_DFT_BUILD)/spare_broken/$$fault.log; \
	done
	@grep -q 'is missing' $(SPARE_DFT_BUILD)/spare_broken/missing.log
	@grep -q 'is on .*, driven by' $(SPARE_DFT_BUILD)/spare_broken/connected.log
	@grep -q 'which reaches' $(SPARE_DFT_BUILD)/spare_broken/driving.log
	@grep -q 'function cells lie beyond' $(SPARE_DFT_BUILD)/spare_broken/far.log
	@echo "make: the four broken copies failed the spare check as they must"

spare-check-floorplan:
	CHECK_START_DEF=$(LP_BUILD)/5_grid.def CHECK_PLACED_DEF=$(SPARE_FINAL)/tabby_pwu.def CHECK_SPARE_PREFIX=spare_ \
	  openroad -exit scripts/check_floorplan.tcl

spare-check-floorplan-broken:
	@mkdir -p $(SPARE_DFT_BUILD)/floorplan_broken
	python3 scripts/move_macro.py $(SPARE_FINAL)/tabby_pwu.def u_ring.u_ring_even_lo.u_macro 10 $(SPARE_DFT_BUILD)/floorplan_broken/tabby_pwu.def
	! CHECK_START_DEF=$(LP_BUILD)/5_grid.def CHECK_PLACED_DEF=$(SPARE_DFT_BUILD)/floorplan_broken/tabby_pwu.def CHECK_SPARE_PREFIX=spare_ \
	  openroad -exit scripts/check_floorplan.tcl > $(SPARE_DFT_BUILD)/floorplan_broken/run.log 2>&1
	@grep 'check_floorplan: FAIL' $(SPARE_DFT_BUILD)/floorplan_broken/run.log
	@echo "make: the moved macro failed the check as it must"
	@echo "make: floorplan check of a copy whose first spare flip-flop has its scan enable on scan_en but no chain"
	python3 scripts/spare_check.py mutate --def $(SPARE_FINAL)/tabby_pwu.def --plan $(SPARE_PLAN) --fault claimed \
	  --out $(SPARE_DFT_BUILD)/floorplan_broken/claimed.def
	! CHECK_START_DEF=$(LP_BUILD)/5_grid.def CHECK_PLACED_DEF=$(SPARE_DFT_BUILD)/floorplan_broken/claimed.def CHECK_SPARE_PREFIX=spare_ \
	  openroad -exit scripts/check_floorplan.tcl > $(SPARE_DFT_BUILD)/floorplan_broken/claimed.log 2>&1
	@grep 'check_floorplan: FAIL chains' $(SPARE_DFT_BUILD)/floorplan_broken/claimed.log
	@echo "make: the unchained spare flip-flop failed the check as it must"

spare-scan-check:
	$(MAKE) scan-check $(SPARE_SCAN) SCAN_OPTIONS=--spare-prefix=spare_

spare-scan-check-broken:
	$(MAKE) scan-check-broken $(SPARE_SCAN) SCAN_OPTIONS=--spare-prefix=spare_

# The four-state check of the final netlist, whose spare flip-flops are held in reset
spare-xcheck:
	$(MAKE) xcheck $(SPARE_SCAN)

spare-xcheck-broken:
	$(MAKE) xcheck-broken $(SPARE_SCAN)

# Views of release 1.4, with the spare map
# The spare map is written from the final DEF and read back against it by the spare check.
SPARE_VIEWS = build/views_spare
SPARE_VIEW_VARS = VIEW_BUILD=$(SPARE_BUILD) VIEWS=$(SPARE_VIEWS) VIEW_CHAINS=$(LP_BUILD)/7_stitch.chains \
  VIEW_CHAIN_OPTIONS=--spare-prefix=spare_ $(LP_VARS)
.PHONY: views-spare views-spare-map views-lef-compare-spare views-chains-broken-spare
views-spare: $(LP_RTL_FILES)
	$(MAKE) views $(SPARE_VIEW_VARS)
	$(MAKE) views-spare-map

views-chains-broken-spare: $(LP_RTL_FILES)
	$(MAKE) views-chains-broken $(SPARE_VIEW_VARS)

views-spare-map:
	@mkdir -p $(SPARE_VIEWS)
	python3 scripts/spare_check.py map --def $(SPARE_FINAL)/tabby_pwu.def --plan $(SPARE_PLAN) --lef $(STDCELL_LEF) \
	  --out $(SPARE_VIEWS)/tabby_pwu.spares
	@echo "make: reading back the spare map"
	python3 scripts/spare_check.py check --def $(SPARE_FINAL)/tabby_pwu.def --plan $(SPARE_VIEWS)/tabby_pwu.spares \
	  --lef $(STDCELL_LEF) > $(SPARE_VIEWS)/check_spares.log 2>&1 || { grep '^spare_check:' $(SPARE_VIEWS)/check_spares.log; exit 1; }
	@grep '^spare_check:' $(SPARE_VIEWS)/check_spares.log

# Compare the abstract of release 1.4 with that of release 1.3
views-lef-compare-spare:
	@test -f build/views_lp/tabby_pwu.lef || { echo "make: no build/views_lp/tabby_pwu.lef, run make views-lp"; exit 1; }
	@test -f $(SPARE_VIEWS)/tabby_pwu.lef || { echo "make: no $(SPARE_VIEWS)/tabby_pwu.lef, run make views-spare"; exit 1; }
	python3 scripts/lef_compare.py build/views_lp/tabby_pwu.lef $(SPARE_VIEWS)/tabby_pwu.lef

# Release 1.5, extra rows flagged
# The fix patch is applied to a copy of the 1.3 RTL, model and tests, on top of the 1.3 patch. The copy is built
# afresh from synthesis to GDS in build/fix with the stage scripts and settings of release 1.3, and spare groups
# are then planned on its routed layout and inserted as in release 1.4, in build/fix_spare.
FIX_BUILD = build/fix
FIX_SPARE_BUILD = build/fix_spare
FIX_FINAL = $(FIX_SPARE_BUILD)/final
FIX_PATCH = eco/extra_rows.patch
FIX_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FIX_RTL_FILES = $(addprefix $(FIX_BUILD)/,$(FIX_BASE_RTL))
FIX_NETLIST = $(FIX_BUILD)/synth/tabby_pwu.v
FIX_CONFIG = signoff/tabby_pwu_fix.toml
FIX_DFT_BUILD = build/dft_fix
FIX_SPARE_PLAN = $(FIX_SPARE_BUILD)/plan/groups.tsv
FIX_MODEL_FILES = model/pwu_model.py model/test_model.py model/gen_vectors.py
FIX_VARS = BUILD=$(FIX_BUILD) RTL_FILES="$(FIX_RTL_FILES)" FLOW_GRADE=lp SIGNOFF_CONFIG=$(FIX_CONFIG) DFT_BUILD=$(FIX_DFT_BUILD)

.PHONY: fix-rtl fix-synth fix-place fix-clock fix-global-route fix-route fix-gds fix-gds-only image-fix

fix-rtl: $(FIX_RTL_FILES) $(FIX_BUILD)/tests/cases/workload.out.hex

# Patch a copy of the RTL, model and tests three times
$(FIX_BUILD)/rtl.sha: $(FIX_BASE_RTL) $(FIX_MODEL_FILES) $(ECO_PATCH) $(LP_PATCH) $(FIX_PATCH) FORCE
	$(call spare_stamp)

$(FIX_RTL_FILES) &: $(FIX_BUILD)/rtl.sha
	rm -rf $(FIX_BUILD)/rtl $(FIX_BUILD)/model $(FIX_BUILD)/tests
	mkdir -p $(FIX_BUILD)/rtl $(FIX_BUILD)/model
	cp $(FIX_BASE_RTL) $(FIX_BUILD)/rtl/
	cp $(FIX_MODEL_FILES) $(FIX_BUILD)/model/
	patch -p1 --no-backup-if-mismatch -d $(FIX_BUILD) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(FIX_BUILD) < $(LP_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(FIX_BUILD) < $(FIX_PATCH)

# Expected vectors from the patched model
$(FIX_BUILD)/tests/cases/workload.out.hex: $(FIX_RTL_FILES)
	@echo "make: vectors of release 1.5 from the patched model"
	python3 $(FIX_BUILD)/model/gen_vectors.py --directory $(FIX_BUILD)/tests/cases > $(FIX_BUILD)/vectors.log 2>&1 \
	  || { tail -5 $(FIX_BUILD)/vectors.log; exit 1; }
	@# The bench's workload run, whose activity gives the power figure of every release, reads tests/cases
	cmp tests/cases/workload.in.hex $(FIX_BUILD)/tests/cases/workload.in.hex
	cmp tests/cases/workload.out.hex $(FIX_BUILD)/tests/cases/workload.out.hex

# Stages of release 1.5 up to its routed layout
fix-synth: $(FIX_RTL_FILES)
	$(MAKE) synth $(FIX_VARS)
fix-place: $(FIX_RTL_FILES)
	$(MAKE) place $(FIX_VARS)
fix-clock: $(FIX_RTL_FILES)
	$(MAKE) clock $(FIX_VARS)
fix-global-route: $(FIX_RTL_FILES)
	$(MAKE) global-route $(FIX_VARS)
fix-route: $(FIX_RTL_FILES)
	$(MAKE) route $(FIX_VARS)

# Build the routed layout first, then the spares
fix-gds: $(FIX_RTL_FILES) $(FIX_BUILD)/tests/cases/workload.out.hex
	$(MAKE) gds clock $(FIX_VARS)
	$(MAKE) fix-gds-only
fix-gds-only: $(FIX_FINAL)/tabby_pwu.gds

# Spares of release 1.5 in its routed layout
$(eval $(call spare_stages,$(FIX_SPARE_BUILD),$(FIX_BUILD),$(FIX_NETLIST),1.5))

# Picture of the routed layout of release 1.5
image-fix: doc/images/tabby_pwu_routed_1_5.png

doc/images/tabby_pwu_routed_1_5.png: $(FIX_FINAL)/tabby_pwu.def scripts/layout_image.tcl scripts/layout_views.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FIX_FINAL)/tabby_pwu.def LAYOUT_IMAGE=$(abspath $@) openroad -exit scripts/layout_image.tcl

# Project checks of release 1.5
# The spare check, the floorplan check and the shift through every chain of the final database, the four-state
# check of the 1.5 RTL and of the final netlist, the proofs of the synthesized and placed netlists against the
# 1.5 RTL, and the directed bench and the new cases of the locked testbench on the RTL and on the final
# netlist. Each check has a negative target that must fail; fix-bench-broken runs the new cases on the RTL of
# release 1.4.
FIX_CHECKS = fix-spare-check fix-check-floorplan fix-scan-check fix-xcheck fix-equiv fix-equiv-placed fix-bench \
  fix-netlist-bench
FIX_NEGATIVES = fix-spare-check-broken fix-check-floorplan-broken fix-scan-check-broken fix-xcheck-broken \
  fix-equiv-broken fix-bench-broken
FIX_CASES = extra_rows extra_rows_cleared discard_clear discard_quiet
FIX_SCAN = DFT_CHAINS=$(FIX_BUILD)/7_stitch.chains SCAN_DATABASE=$(FIX_FINAL)/tabby_pwu.odb DFT_BUILD=$(FIX_DFT_BUILD) \
  RTL_FILES="$(FIX_RTL_FILES)" NETLIST=$(FIX_FINAL)/tabby_pwu.v
fix_spare_check = python3 scripts/spare_check.py check --lef $(STDCELL_LEF) --plan $(FIX_SPARE_PLAN)
.PHONY: fix-checks $(FIX_CHECKS) $(FIX_NEGATIVES)
fix-checks: $(FIX_CHECKS)

fix-spare-check:
	@echo "make: spare check of $(FIX_FINAL)/tabby_pwu.def"
	$(fix_spare_check) --def $(FIX_FINAL)/tabby_pwu.def > $(FIX_SPARE_BUILD)/spare_check.log 2>&1 \
	  || { grep '^spare_check:' $(FIX_SPARE_BUILD)/spare_check.log; exit 1; }
	@grep '^spare_check:' $(FIX_SPARE_BUILD)/spare_check.log

# A spare missing, a spare input on a function net, a spare output on a function net, and a function cell
# moved out of reach; each copy must fail
fix-spare-check-broken:
	@mkdir -p $(FIX_DFT_BUILD)/spare_broken
	@for fault in missing connected driving far; do \
	  echo "make: spare check of a 1.5 copy with the fault '$$fault'"; \
	  python3 scripts/spare_check.py mutate --def $(FIX_FINAL)/tabby_pwu.def --plan $(FIX_SPARE_PLAN) --fault $$fault \
	    --out $(FIX_DFT_BUILD)/spare_broken/$$fault.def || exit 1; \
	  if $(fix_spare_check) --def $(FIX_DFT_BUILD)/spare_broken/$$fault.def > $(FIX_DFT_BUILD)/spare_broken/$$fault.log 2>&1; then \
	    echo "make: the copy with the fault '$$fault' passed"; exit 1; fi; \
	  grep -m1 '^spare_check: FAIL ' $(FIX_DFT_BUILD)/spare_broken/$$fault.log; \
	done
	@grep -q 'is missing' $(FIX_DFT_BUILD)/spare_broken/missing.log
	@grep -q 'is on .*, driven by' $(FIX_DFT_BUILD)/spare_broken/connected.log
	@grep -q 'which reaches' $(FIX_DFT_BUILD)/spare_broken/driving.log
	@grep -q 'function cells lie beyond' $(FIX_DFT_BUILD)/spare_broken/far.log
	@echo "make: the four broken copies failed the spare check as they must"

fix-check-floorplan:
	CHECK_START_DEF=$(FIX_BUILD)/5_grid.def CHECK_PLACED_DEF=$(FIX_FINAL)/tabby_pwu.def CHECK_SPARE_PREFIX=spare_ \
	  openroad -exit scripts/check_floorplan.tcl

fix-check-floorplan-broken:
	@mkdir -p $(FIX_DFT_BUILD)/floorplan_broken
	python3 scripts/move_macro.py $(FIX_FINAL)/tabby_pwu.def u_ring.u_ring_even_lo.u_macro 10 $(FIX_DFT_BUILD)/floorplan_broken/tabby_pwu.def
	! CHECK_START_DEF=$(FIX_BUILD)/5_grid.def CHECK_PLACED_DEF=$(FIX_DFT_BUILD)/floorplan_broken/tabby_pwu.def CHECK_SPARE_PREFIX=spare_ \
	  openroad -exit scripts/check_floorplan.tcl > $(FIX_DFT_BUILD)/floorplan_broken/run.log 2>&1
	@grep 'check_floorplan: FAIL' $(FIX_DFT_BUILD)/floorplan_broken/run.log
	@echo "make: the moved macro failed the check as it must"

fix-scan-check:
	$(MAKE) scan-check $(FIX_SCAN) SCAN_OPTIONS=--spare-prefix=spare_

fix-scan-check-broken:
	$(MAKE) scan-check-broken $(FIX_SCAN) SCAN_OPTIONS=--spare-prefix=spare_

# The four-state check of the 1.5 RTL and of the final netlist
fix-xcheck: $(FIX_RTL_FILES)
	$(MAKE) xcheck $(FIX_SCAN)

fix-xcheck-broken: $(FIX_RTL_FILES)
	$(MAKE) xcheck-broken $(FIX_SCAN)

fix-equiv: $(FIX_RTL_FILES)
	$(MAKE) equiv-synth $(FIX_VARS)

fix-equiv-placed: $(FIX_RTL_FILES)
	$(MAKE) equiv $(FIX_VARS)

fix-equiv-broken: $(FIX_RTL_FILES)
	$(MAKE) fix-synth
	$(call equiv_broken_netlist,$(FIX_NETLIST),$(FIX_DFT_BUILD),1.5,RTL_FILES="$(FIX_RTL_FILES)")

# Directed bench and the new cases of the locked testbench on an RTL or a netlist
FIX_BENCH_FILES ?= $(FIX_RTL_FILES)
FIX_BENCH_DIR ?= $(FIX_DFT_BUILD)/bench_rtl
fix-bench-run:
	@mkdir -p $(FIX_BENCH_DIR)
	@echo "make: directed bench on $(firstword $(FIX_BENCH_FILES))"
	$(FIX_BENCH_SIM) --top extra_rows_tb $(FIX_BUILD)/tests/fix/extra_rows_tb.sv $(FIX_BENCH_FILES) $(DFT_MODELS) \
	  > $(FIX_BENCH_DIR)/extra_rows_tb.log 2>&1 || { tail -12 $(FIX_BENCH_DIR)/extra_rows_tb.log; exit 1; }
	@grep -q '^BENCH PASS' $(FIX_BENCH_DIR)/extra_rows_tb.log || { tail -12 $(FIX_BENCH_DIR)/extra_rows_tb.log; exit 1; }
	@grep 'cases,' $(FIX_BENCH_DIR)/extra_rows_tb.log
	@for test in $(FIX_CASES); do \
	  echo "make: locked testbench +test=$$test"; \
	  $(FIX_BENCH_SIM) --top tabby_pwu_tb tb/tabby_pwu_tb.sv $(FIX_BENCH_FILES) $(DFT_MODELS) +test=$$test +cases=$(FIX_BUILD)/tests/cases \
	    > $(FIX_BENCH_DIR)/$$test.log 2>&1 || { tail -12 $(FIX_BENCH_DIR)/$$test.log; exit 1; }; \
	  grep -q 'BENCH PASS' $(FIX_BENCH_DIR)/$$test.log || { tail -12 $(FIX_BENCH_DIR)/$$test.log; exit 1; }; \
	done
	@echo "make: every new case passed"

fix-bench: $(FIX_RTL_FILES)
	$(MAKE) fix-bench-run FIX_BENCH_SIM="$(DFT_SIM_RTL_CMD)"

# The final netlist in four states with the kit's cell models
fix-netlist-bench: $(FIX_RTL_FILES)
	$(MAKE) fix-bench-run FIX_BENCH_SIM="$(DFT_SIM_NETLIST_CMD)" FIX_BENCH_FILES=$(FIX_FINAL)/tabby_pwu.v \
	  FIX_BENCH_DIR=$(FIX_DFT_BUILD)/bench_netlist

# The new cases on the RTL of release 1.4: the directed bench and every case but discard_quiet must fail
fix-bench-broken: $(FIX_RTL_FILES) $(LP_RTL_FILES)
	@mkdir -p $(FIX_DFT_BUILD)/bench_1_4
	! $(DFT_SIM_RTL_CMD) --top extra_rows_tb $(FIX_BUILD)/tests/fix/extra_rows_tb.sv $(LP_RTL_FILES) $(DFT_MODELS) \
	  > $(FIX_DFT_BUILD)/bench_1_4/extra_rows_tb.log 2>&1
	@grep 'cases,' $(FIX_DFT_BUILD)/bench_1_4/extra_rows_tb.log
	@grep -q '^BENCH FAIL' $(FIX_DFT_BUILD)/bench_1_4/extra_rows_tb.log
	@for test in extra_rows extra_rows_cleared discard_clear; do \
	  echo "make: locked testbench +test=$$test on the RTL of release 1.4"; \
	  if $(DFT_SIM_RTL_CMD) --top tabby_pwu_tb tb/tabby_pwu_tb.sv $(LP_RTL_FILES) $(DFT_MODELS) +test=$$test +cases=$(FIX_BUILD)/tests/cases \
	    > $(FIX_DFT_BUILD)/bench_1_4/$$test.log 2>&1; then echo "make: +test=$$test passed on release 1.4"; exit 1; fi; \
	  grep -q 'BENCH FAIL' $(FIX_DFT_BUILD)/bench_1_4/$$test.log || exit 1; \
	done
	@echo "make: the new cases failed on release 1.4 as they must"

# Views of release 1.5, with the spare map
FIX_VIEWS = build/views_fix
FIX_VIEW_VARS = VIEW_BUILD=$(FIX_SPARE_BUILD) VIEWS=$(FIX_VIEWS) VIEW_CHAINS=$(FIX_BUILD)/7_stitch.chains \
  VIEW_CHAIN_OPTIONS=--spare-prefix=spare_ $(FIX_VARS)
.PHONY: views-fix views-fix-map views-lef-compare-fix views-chains-broken-fix
views-fix: $(FIX_RTL_FILES)
	$(MAKE) views $(FIX_VIEW_VARS)
	$(MAKE) views-fix-map

views-chains-broken-fix: $(FIX_RTL_FILES)
	$(MAKE) views-chains-broken $(FIX_VIEW_VARS)

views-fix-map:
	@mkdir -p $(FIX_VIEWS)
	python3 scripts/spare_check.py map --def $(FIX_FINAL)/tabby_pwu.def --plan $(FIX_SPARE_PLAN) --lef $(STDCELL_LEF) \
	  --out $(FIX_VIEWS)/tabby_pwu.spares
	@echo "make: reading back the spare map"
	python3 scripts/spare_check.py check --def $(FIX_FINAL)/tabby_pwu.def --plan $(FIX_VIEWS)/tabby_pwu.spares \
	  --lef $(STDCELL_LEF) > $(FIX_VIEWS)/check_spares.log 2>&1 || { grep '^spare_check:' $(FIX_VIEWS)/check_spares.log; exit 1; }
	@grep '^spare_check:' $(FIX_VIEWS)/check_spares.log

# Compare the abstract of release 1.5 with that of release 1.4
views-lef-compare-fix:
	@test -f $(SPARE_VIEWS)/tabby_pwu.lef || { echo "make: no $(SPARE_VIEWS)/tabby_pwu.lef, run make views-spare"; exit 1; }
	@test -f $(FIX_VIEWS)/tabby_pwu.lef || { echo "make: no $(FIX_VIEWS)/tabby_pwu.lef, run make views-fix"; exit 1; }
	python3 scripts/lef_compare.py $(SPARE_VIEWS)/tabby_pwu.lef $(FIX_VIEWS)/tabby_pwu.lef

# Release 1.6, compact derivative
# The RTL of release 1.5 built afresh from synthesis to GDS in a strip of the same height and at most 80% of
# the area, for a second chip. The stage scripts of release 1.3 run in build/compact with the low-power
# settings, and the derivative's own floorplan, pin, detailed placement and clock tree scripts. Spare groups
# are placed with the logic after global placement, before the cells are legalized.
COMPACT_BUILD = build/compact
COMPACT_FINAL = $(COMPACT_BUILD)/final
COMPACT_CONFIG = signoff/tabby_pwu_compact.toml
COMPACT_DFT_BUILD = build/dft_compact
COMPACT_VARS = BUILD=$(COMPACT_BUILD) RTL_FILES="$(FIX_RTL_FILES)" FLOW_GRADE=lp FLOW_KEEP_LOGIC=1 SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
  DFT_BUILD=$(COMPACT_DFT_BUILD) FLOORPLAN_STAGE=compact_floorplan PINS_STAGE=compact_pins \
  DETAIL_STAGE=compact_detail_place DETAIL_INPUTS="scripts/compact_spare_plan.py scripts/spare_plan.py" \
  CLOCK_STAGE=compact_clock_tree

.PHONY: compact-synth compact-floorplan compact-place compact-clock compact-global-route compact-route compact-gds \
  compact-ci-flow compact-early image-compact

compact-synth: $(FIX_RTL_FILES)
	$(MAKE) synth $(COMPACT_VARS)
compact-floorplan: $(FIX_RTL_FILES)
	$(MAKE) floorplan $(COMPACT_VARS)
compact-place: $(FIX_RTL_FILES)
	$(MAKE) place $(COMPACT_VARS)
compact-clock: $(FIX_RTL_FILES)
	$(MAKE) clock $(COMPACT_VARS)
compact-global-route: $(FIX_RTL_FILES)
	$(MAKE) global-route $(COMPACT_VARS)
compact-route: $(FIX_RTL_FILES)
	$(MAKE) route $(COMPACT_VARS)
compact-gds: $(FIX_RTL_FILES) $(FIX_BUILD)/tests/cases/workload.out.hex
	$(MAKE) gds clock $(COMPACT_VARS)

# The flow through global placement with its equivalence proof, and sign-off's early checks, as in CI
compact-ci-flow: $(FIX_RTL_FILES)
	$(MAKE) ci-flow $(COMPACT_VARS)
compact-early: $(FIX_RTL_FILES)
	$(MAKE) early $(COMPACT_VARS)

# Pictures of the routed layout of release 1.6 and of its spare groups over the placed cells
image-compact: doc/images/tabby_pwu_routed_1_6.png doc/images/tabby_pwu_spares_1_6.png

doc/images/tabby_pwu_spares_1_6.png: $(COMPACT_FINAL)/tabby_pwu.def scripts/spare_image.py scripts/spare_check.py
	@mkdir -p $(dir $@)
	python3 scripts/spare_image.py --def $(COMPACT_FINAL)/tabby_pwu.def --lef $(STDCELL_LEF) \
	  $(foreach macro,$(MACROS),$(call macro_lef,$(macro))) --out $@

doc/images/tabby_pwu_routed_1_6.png: $(COMPACT_FINAL)/tabby_pwu.def scripts/layout_image.tcl scripts/layout_views.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(COMPACT_FINAL)/tabby_pwu.def LAYOUT_IMAGE=$(abspath $@) openroad -exit scripts/layout_image.tcl

# Trial at global placement
# The placed layout with spares, scan flip-flops and clock gates in: the worst paths and the path classes at
# the slow corner with derates and uncertainty, a global route of the placed cells with its overflow, the
# congestion map, the density of each zone and the picture, all in build/compact/reports.
COMPACT_ENV = FLOW_BUILD=$(COMPACT_BUILD) FLOW_SDC=$(SDC) FLOW_NETLIST=$(COMPACT_BUILD)/synth/tabby_pwu.v FLOW_GRADE=lp
COMPACT_LEFS = $(STDCELL_LEF) $(foreach macro,$(MACROS),$(call macro_lef,$(macro)))
.PHONY: compact-trial compact-trial-only
compact-trial: $(FIX_RTL_FILES)
	$(MAKE) place $(COMPACT_VARS)
	$(MAKE) compact-trial-only

compact-trial-only:
	$(MAKE) $(COMPACT_BUILD)/reports/place_summary.rpt $(COMPACT_VARS)
	@echo "make: trial route and reports of the placed derivative"
	$(COMPACT_ENV) $(PNR_CMD) flow/compact_trial.tcl > $(COMPACT_BUILD)/trial.log 2>&1 || { tail -20 $(COMPACT_BUILD)/trial.log; exit 1; }
	$(COMPACT_ENV) FLOW_REPORT_STAGE=8_detail FLOW_PARASITICS=placement MARGINS_IDEAL_CLOCK=1 $(PNR_CMD) flow/margins.tcl > $(COMPACT_BUILD)/trial_margins.log 2>&1 \
	  || { tail -20 $(COMPACT_BUILD)/trial_margins.log; exit 1; }
	@grep '^margins:' $(COMPACT_BUILD)/trial_margins.log
	python3 scripts/congestion_map.py --guide $(COMPACT_BUILD)/trial.guide --def $(COMPACT_BUILD)/8_detail.def \
	  --lef $(COMPACT_LEFS) --out $(COMPACT_BUILD)/reports/trial_congestion.txt --image $(COMPACT_BUILD)/reports/trial_congestion.png
	python3 scripts/compact_zones.py --def $(COMPACT_BUILD)/8_detail.def --lef $(COMPACT_LEFS)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(COMPACT_BUILD)/8_detail.def LAYOUT_IMAGE=$(abspath $(COMPACT_BUILD)/reports/trial_placed.png) \
	  openroad -exit scripts/layout_image.tcl > $(COMPACT_BUILD)/trial_image.log 2>&1 || { tail -5 $(COMPACT_BUILD)/trial_image.log; exit 1; }
	@cat $(COMPACT_BUILD)/reports/place_summary.rpt

# Project checks of release 1.6
# The floorplan check with the derivative's outline, the shift through every chain of the final and the
# placed database, the four-state check of the 1.5 RTL and the final netlist, the proofs of the synthesized
# and placed netlists against the 1.5 RTL, and the spare check of the groups placed with the logic. Each check
# has a negative target that must fail.
COMPACT_PLAN = $(COMPACT_BUILD)/spares/groups.tsv
COMPACT_SCAN = DFT_CHAINS=$(COMPACT_BUILD)/7_stitch.chains DFT_BUILD=$(COMPACT_DFT_BUILD) RTL_FILES="$(FIX_RTL_FILES)" \
  NETLIST=$(COMPACT_FINAL)/tabby_pwu.v SCAN_DATABASE="$(COMPACT_FINAL)/tabby_pwu.odb $(COMPACT_BUILD)/8_detail.odb"
COMPACT_FLOORPLAN = CHECK_LAYOUT=compact CHECK_START_DEF=$(COMPACT_BUILD)/5_grid.def CHECK_SPARE_PREFIX=spare_
COMPACT_CHECKS = compact-check-floorplan compact-scan-check compact-xcheck compact-equiv compact-equiv-placed compact-spare-check
COMPACT_NEGATIVES = compact-check-floorplan-broken compact-scan-check-broken compact-xcheck-broken compact-equiv-broken \
  compact-spare-check-broken
spare_check_with = python3 scripts/spare_check.py check --lef $(STDCELL_LEF) --plan $(1)

# Checks of the layouts with spares placed with the logic, shared by releases 1.6 to 1.8
# $(1) is the final DEF, $(2) a folder for the broken copies or the views, and $(3) the release or the
# spare plan, as each names.
define compact_moved_macro
@mkdir -p $(2)
python3 scripts/move_macro.py $(1) u_weight_hi.u_macro 10 $(2)/moved.def
! $(COMPACT_FLOORPLAN) CHECK_PLACED_DEF=$(2)/moved.def openroad -exit scripts/check_floorplan.tcl > $(2)/moved.log 2>&1
@grep 'check_floorplan: FAIL west_column' $(2)/moved.log
endef

# Spare check of $(1) against the plan $(3)
define spare_run
@echo "make: spare check of $(1)"
$(call spare_check_with,$(3)) --def $(1) > $(2)/spare_check.log 2>&1 || { grep '^spare_check:' $(2)/spare_check.log; exit 1; }
@grep '^spare_check:' $(2)/spare_check.log
endef

# Spare check of four broken copies of $(1), of release $(3), against the plan $(4); each must fail
define spare_broken
@mkdir -p $(2)
@for fault in missing connected driving far; do \
  echo "make: spare check of a $(3) copy with the fault '$$fault'"; \
  python3 scripts/spare_check.py mutate --def $(1) --plan $(4) --fault $$fault --out $(2)/$$fault.def || exit 1; \
  if $(call spare_check_with,$(4)) --def $(2)/$$fault.def > $(2)/$$fault.log 2>&1; then \
    echo "make: the copy with the fault '$$fault' passed"; exit 1; fi; \
  grep -m1 '^spare_check: FAIL ' $(2)/$$fault.log; \
done
@echo "make: the four broken copies failed the spare check as they must"
endef

# Spare map of $(1) from the plan $(3), written into $(2) and read back
define spare_map_of
@mkdir -p $(2)
python3 scripts/spare_check.py map --def $(1) --plan $(3) --lef $(STDCELL_LEF) --out $(2)/tabby_pwu.spares
@echo "make: reading back the spare map"
python3 scripts/spare_check.py check --def $(1) --plan $(2)/tabby_pwu.spares --lef $(STDCELL_LEF) > $(2)/check_spares.log 2>&1 \
  || { grep '^spare_check:' $(2)/check_spares.log; exit 1; }
@grep '^spare_check:' $(2)/check_spares.log
endef
# Turn the high weight buffer of $(1) from $(4) to $(5) in a copy in $(2), checked with the settings $(3)
define turned_weight_hi
sed -E 's/^(\s*- u_weight_hi\.u_macro \S+ \+ (FIXED|PLACED|FIRM) \( -?[0-9]+ -?[0-9]+ \)) $(4)/\1 $(5)/' \
  $(1) > $(2)/turned.def
! cmp -s $(1) $(2)/turned.def
! $(3) CHECK_PLACED_DEF=$(2)/turned.def openroad -exit scripts/check_floorplan.tcl > $(2)/turned.log 2>&1
@grep 'check_floorplan: FAIL orientation: weight_hi' $(2)/turned.log
endef
.PHONY: compact-checks compact-negatives $(COMPACT_CHECKS) $(COMPACT_NEGATIVES)
compact-checks: $(COMPACT_CHECKS)
compact-negatives: $(COMPACT_NEGATIVES)

compact-check-floorplan:
	$(COMPACT_FLOORPLAN) CHECK_PLACED_DEF=$(COMPACT_FINAL)/tabby_pwu.def openroad -exit scripts/check_floorplan.tcl

# Move the high weight buffer 10 um east, then turn it to R0; each copy must fail
compact-check-floorplan-broken:
	$(call compact_moved_macro,$(COMPACT_FINAL)/tabby_pwu.def,$(COMPACT_DFT_BUILD)/floorplan_broken)
	$(call turned_weight_hi,$(COMPACT_FINAL)/tabby_pwu.def,$(COMPACT_DFT_BUILD)/floorplan_broken,$(COMPACT_FLOORPLAN),FS,N)
	@echo "make: the moved and the turned macro failed the check as they must"

compact-scan-check: $(FIX_RTL_FILES)
	$(MAKE) scan-check $(COMPACT_SCAN) SCAN_OPTIONS=--spare-prefix=spare_

compact-scan-check-broken: $(FIX_RTL_FILES)
	$(MAKE) scan-check-broken $(COMPACT_SCAN) SCAN_OPTIONS=--spare-prefix=spare_

compact-xcheck: $(FIX_RTL_FILES)
	$(MAKE) xcheck $(COMPACT_SCAN)

compact-xcheck-broken: $(FIX_RTL_FILES)
	$(MAKE) xcheck-broken $(COMPACT_SCAN)

compact-equiv: $(FIX_RTL_FILES)
	$(MAKE) equiv-netlist EQUIV_NETLIST=$(COMPACT_BUILD)/synth/tabby_pwu.v EQUIV_DIR=$(COMPACT_BUILD)/equiv_synth \
	  RTL_FILES="$(FIX_RTL_FILES)"

compact-equiv-placed: $(FIX_RTL_FILES)
	$(MAKE) equiv $(COMPACT_VARS)

compact-equiv-broken: $(FIX_RTL_FILES)
	$(call equiv_broken_netlist,$(COMPACT_BUILD)/synth/tabby_pwu.v,$(COMPACT_DFT_BUILD),1.6,RTL_FILES="$(FIX_RTL_FILES)")

compact-spare-check:
	$(call spare_run,$(COMPACT_FINAL)/tabby_pwu.def,$(COMPACT_BUILD),$(COMPACT_PLAN))

compact-spare-check-broken:
	$(call spare_broken,$(COMPACT_FINAL)/tabby_pwu.def,$(COMPACT_DFT_BUILD)/spare_broken,1.6,$(COMPACT_PLAN))

# Views of release 1.6
# Every view of the releases, the timing model compared with flat timing at each corner, the pin order files of
# the derivative's outline and its spare map. make compact-pin-orders refreshes the committed order files.
COMPACT_VIEWS = build/views_compact
COMPACT_VIEW_VARS = VIEW_BUILD=$(COMPACT_BUILD) VIEWS=$(COMPACT_VIEWS) VIEW_CHAINS=$(COMPACT_BUILD)/7_stitch.chains \
  VIEW_CHAIN_OPTIONS=--spare-prefix=spare_ PIN_ORDERS=views/compact $(COMPACT_VARS)
.PHONY: views-compact views-compact-map views-chains-broken-compact compact-pin-orders
views-compact: $(FIX_RTL_FILES)
	$(MAKE) views $(COMPACT_VIEW_VARS)
	$(MAKE) views-compare-corners $(COMPACT_VIEW_VARS)
	$(MAKE) views-compact-map

views-chains-broken-compact: $(FIX_RTL_FILES)
	$(MAKE) views-chains-broken $(COMPACT_VIEW_VARS)

views-compact-map:
	$(call spare_map_of,$(COMPACT_FINAL)/tabby_pwu.def,$(COMPACT_VIEWS),$(COMPACT_PLAN))

compact-pin-orders: $(FIX_RTL_FILES)
	$(MAKE) $(COMPACT_BUILD)/4_pins.odb $(COMPACT_VARS)
	@mkdir -p views/compact
	cp $(COMPACT_BUILD)/pins/north.order $(COMPACT_BUILD)/pins/south.order views/compact/

# Trace of the hold buffers that the routed ECO stage adds (record Compact 03)
# Three layout runs write the endpoints below the repair target before the ECO, the buffers that the ECO
# added with the pins that they drive, and those pins' hold slack before the ECO; scripts/hold_trace.py
# summarizes them. hold-trace-broken drops one buffer from a copy of the files, which must fail the count.
HOLD_TRACE = $(BUILD)/reports/hold_trace
.PHONY: hold-trace hold-trace-broken compact-hold-trace compact-hold-trace-broken
hold-trace:
	@test -f $(BUILD)/13_detail_route.odb -a -f $(BUILD)/14_eco.odb || { echo "make: no routed and ECO databases in $(BUILD)"; exit 1; }
	rm -rf $(HOLD_TRACE)
	mkdir -p $(HOLD_TRACE)
	for step in before after slack; do \
	  $(FLOW_ENV) HOLD_TRACE_STEP=$$step HOLD_TRACE_DIR=$(HOLD_TRACE) $(PNR_CMD) flow/hold_trace.tcl \
	    > $(HOLD_TRACE)/$$step.log 2>&1 || { tail -20 $(HOLD_TRACE)/$$step.log; exit 1; }; \
	  grep '^hold_trace:' $(HOLD_TRACE)/$$step.log; \
	done
	python3 scripts/hold_trace.py $(HOLD_TRACE) $(BUILD)/14_eco.log | tee $(HOLD_TRACE)/summary.rpt

hold-trace-broken:
	@test -f $(HOLD_TRACE)/eco_buffers.tsv || { echo "make: run make hold-trace first"; exit 1; }
	rm -rf $(HOLD_TRACE)_broken
	cp -r $(HOLD_TRACE) $(HOLD_TRACE)_broken
	sed -i '1d' $(HOLD_TRACE)_broken/eco_buffers.tsv
	! python3 scripts/hold_trace.py $(HOLD_TRACE)_broken $(BUILD)/14_eco.log
	@echo "make: the copy with one buffer dropped failed the count as it must"

compact-hold-trace:
	$(MAKE) hold-trace $(COMPACT_VARS)

compact-hold-trace-broken:
	$(MAKE) hold-trace-broken $(COMPACT_VARS)

# Release 1.7: power by cause and hold slack by endpoint class
# power-causes sets the sign-off power runs of releases 1.5 and 1.6 side by side by cause, with the hold
# traces of the ECO stages of 1.3 (whose buffers 1.5 keeps) and 1.6 (record Power 02). endpoint-slacks
# times every endpoint of a layout in the flow's view and in sign-off's views of the fast and slow corner
# and the shift mode, and compares the hold slack by endpoint class.
CAUSES_OLD ?= 1.5=build/signoff/tabby_pwu_fix
CAUSES_NEW ?= 1.6=build/signoff/tabby_pwu_compact
CAUSES_OLD_TRACE ?= build/lp/reports/hold_trace
CAUSES_NEW_TRACE ?= $(COMPACT_BUILD)/reports/hold_trace
CAUSES_OUT ?= build/power/causes_1_6.rst
SLACKS_BUILD ?= $(COMPACT_BUILD)
SLACKS_RUN ?= build/signoff/tabby_pwu_compact
SLACKS_DIR ?= build/power/slacks_compact
SLACKS_VIEWS = func/fast_1p32V_m40C func/slow_1p08V_125C shift/fast_1p32V_m40C
.PHONY: power-causes endpoint-slacks
power-causes:
	@mkdir -p $(dir $(CAUSES_OUT))
	python3 scripts/power_causes.py --old $(CAUSES_OLD) --new $(CAUSES_NEW) --old-trace $(CAUSES_OLD_TRACE) \
	  --new-trace $(CAUSES_NEW_TRACE) --out $(CAUSES_OUT)

endpoint-slacks:
	@mkdir -p $(SLACKS_DIR)
	@for view in $(SLACKS_VIEWS); do \
	  name=$$(echo $$view | tr / _); \
	  SLACKS_VIEW=signoff SLACKS_TIMING=$(SLACKS_RUN)/timing/$$view SLACKS_OUT=$(SLACKS_DIR)/signoff_$$name \
	    openroad -threads $(THREADS) -exit scripts/endpoint_slacks.tcl > $(SLACKS_DIR)/signoff_$$name.log 2>&1 \
	    || { tail -5 $(SLACKS_DIR)/signoff_$$name.log; exit 1; }; \
	  grep '^endpoint_slacks:' $(SLACKS_DIR)/signoff_$$name.log; \
	done
	$(FLOW_ENV) FLOW_BUILD=$(SLACKS_BUILD) SLACKS_VIEW=flow SLACKS_STAGE=15_final SLACKS_OUT=$(SLACKS_DIR)/flow \
	  $(PNR_CMD) scripts/endpoint_slacks.tcl > $(SLACKS_DIR)/flow.log 2>&1 || { tail -5 $(SLACKS_DIR)/flow.log; exit 1; }
	@grep '^endpoint_slacks:' $(SLACKS_DIR)/flow.log
	python3 scripts/slack_offsets.py --flow $(SLACKS_DIR)/flow/hold.tsv --signoff $(SLACKS_DIR)/signoff_func_fast_1p32V_m40C/hold.tsv
	python3 scripts/slack_offsets.py --flow $(SLACKS_DIR)/flow/hold.tsv --signoff $(SLACKS_DIR)/signoff_shift_fast_1p32V_m40C/hold.tsv

# Release 1.7, power and area recovery
# Release 1.6 with the hold repairs unpadded, each SRAM branch joined at its tap's chain and the taps on the
# last buffer of their trunk runs (grade lp2). It starts from the detailed placement of 1.6, copied from
# build/compact, and runs the stages from the clock tree on in build/compact_lp.
COMPACT_LP_BUILD = build/compact_lp
COMPACT_LP_FINAL = $(COMPACT_LP_BUILD)/final
COMPACT_LP_CONFIG = signoff/tabby_pwu_compact_lp.toml
COMPACT_LP_DFT_BUILD = build/dft_compact_lp
COMPACT_LP_VARS = BUILD=$(COMPACT_LP_BUILD) RTL_FILES="$(FIX_RTL_FILES)" FLOW_GRADE=lp2 FLOW_KEEP_LOGIC=1 FLOW_TREE_CELLS=1 \
  SIGNOFF_CONFIG=$(COMPACT_LP_CONFIG) \
  DFT_BUILD=$(COMPACT_LP_DFT_BUILD) FLOORPLAN_STAGE=compact_floorplan PINS_STAGE=compact_pins \
  DETAIL_STAGE=compact_detail_place DETAIL_INPUTS="scripts/compact_spare_plan.py scripts/spare_plan.py" \
  CLOCK_STAGE=compact_clock_tree FLOW_START=$(COMPACT_BUILD)

.PHONY: compact-lp-start compact-lp-clock compact-lp-global-route compact-lp-route compact-lp-gds image-compact-lp

compact-lp-start: $(FIX_RTL_FILES)
	$(MAKE) $(COMPACT_BUILD)/8_detail.odb $(COMPACT_VARS)
compact-lp-clock: compact-lp-start
	$(MAKE) clock $(COMPACT_LP_VARS)
compact-lp-global-route: compact-lp-start
	$(MAKE) global-route $(COMPACT_LP_VARS)
compact-lp-route: compact-lp-start
	$(MAKE) route $(COMPACT_LP_VARS)
compact-lp-gds: compact-lp-start $(FIX_BUILD)/tests/cases/workload.out.hex
	$(MAKE) gds clock $(COMPACT_LP_VARS)

# Picture of the routed layout of release 1.7
image-compact-lp: doc/images/tabby_pwu_routed_1_7.png

doc/images/tabby_pwu_routed_1_7.png: $(COMPACT_LP_FINAL)/tabby_pwu.def scripts/layout_image.tcl scripts/layout_views.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(COMPACT_LP_FINAL)/tabby_pwu.def LAYOUT_IMAGE=$(abspath $@) openroad -exit scripts/layout_image.tcl

# Project checks of release 1.7
# The floorplan check, the shift through every chain and the four-state check of the final netlist, and the
# spare check run on the 1.7 layout. Its synthesized and placed netlists are those of 1.6, whose proofs
# compact-equiv and compact-equiv-placed give. The spare groups are 1.6's, placed before the clock tree.
COMPACT_LP_SCAN = DFT_CHAINS=$(COMPACT_BUILD)/7_stitch.chains DFT_BUILD=$(COMPACT_LP_DFT_BUILD) RTL_FILES="$(FIX_RTL_FILES)" \
  NETLIST=$(COMPACT_LP_FINAL)/tabby_pwu.v SCAN_DATABASE="$(COMPACT_LP_FINAL)/tabby_pwu.odb $(COMPACT_LP_BUILD)/8_detail.odb"
COMPACT_LP_CHECKS = compact-lp-check-floorplan compact-lp-scan-check compact-lp-xcheck compact-equiv compact-equiv-placed \
  compact-lp-spare-check
COMPACT_LP_NEGATIVES = compact-lp-check-floorplan-broken compact-lp-scan-check-broken compact-lp-xcheck-broken \
  compact-lp-spare-check-broken compact-lp-hold-trace-broken
.PHONY: compact-lp-checks compact-lp-negatives compact-lp-check-floorplan compact-lp-check-floorplan-broken \
  compact-lp-scan-check compact-lp-scan-check-broken compact-lp-xcheck compact-lp-xcheck-broken compact-lp-spare-check \
  compact-lp-spare-check-broken compact-lp-hold-trace compact-lp-hold-trace-broken
compact-lp-checks: $(COMPACT_LP_CHECKS)
compact-lp-negatives: $(COMPACT_LP_NEGATIVES)

compact-lp-check-floorplan:
	$(COMPACT_FLOORPLAN) CHECK_PLACED_DEF=$(COMPACT_LP_FINAL)/tabby_pwu.def openroad -exit scripts/check_floorplan.tcl

# Move the high weight buffer 10 um east; the copy must fail
compact-lp-check-floorplan-broken:
	$(call compact_moved_macro,$(COMPACT_LP_FINAL)/tabby_pwu.def,$(COMPACT_LP_DFT_BUILD)/floorplan_broken)
	@echo "make: the moved macro failed the check as it must"

compact-lp-scan-check: $(FIX_RTL_FILES)
	$(MAKE) scan-check $(COMPACT_LP_SCAN) SCAN_OPTIONS=--spare-prefix=spare_

compact-lp-scan-check-broken: $(FIX_RTL_FILES)
	$(MAKE) scan-check-broken $(COMPACT_LP_SCAN) SCAN_OPTIONS=--spare-prefix=spare_

compact-lp-xcheck: $(FIX_RTL_FILES)
	$(MAKE) xcheck $(COMPACT_LP_SCAN)

compact-lp-xcheck-broken: $(FIX_RTL_FILES)
	$(MAKE) xcheck-broken $(COMPACT_LP_SCAN)

compact-lp-spare-check:
	$(call spare_run,$(COMPACT_LP_FINAL)/tabby_pwu.def,$(COMPACT_LP_BUILD),$(COMPACT_PLAN))

compact-lp-spare-check-broken:
	$(call spare_broken,$(COMPACT_LP_FINAL)/tabby_pwu.def,$(COMPACT_LP_DFT_BUILD)/spare_broken,1.7,$(COMPACT_PLAN))

# Trace of the hold buffers of the 1.7 ECO, as in record Compact 03
compact-lp-hold-trace:
	$(MAKE) hold-trace $(COMPACT_LP_VARS)

compact-lp-hold-trace-broken: compact-lp-hold-trace
	$(MAKE) hold-trace-broken $(COMPACT_LP_VARS)

# Views of release 1.7
# Every view of the releases, the timing model against flat timing at each corner, and the spare map. The
# pins and abstract must equal those of 1.6, which views-lef-compare-compact-lp compares.
COMPACT_LP_VIEWS = build/views_compact_lp
COMPACT_LP_VIEW_VARS = VIEW_BUILD=$(COMPACT_LP_BUILD) VIEWS=$(COMPACT_LP_VIEWS) VIEW_CHAINS=$(COMPACT_BUILD)/7_stitch.chains \
  VIEW_CHAIN_OPTIONS=--spare-prefix=spare_ PIN_ORDERS=views/compact $(COMPACT_LP_VARS)
.PHONY: views-compact-lp views-compact-lp-map views-lef-compare-compact-lp
views-compact-lp: $(FIX_RTL_FILES)
	$(MAKE) views $(COMPACT_LP_VIEW_VARS)
	$(MAKE) views-compare-corners $(COMPACT_LP_VIEW_VARS)
	$(MAKE) views-compact-lp-map

views-compact-lp-map:
	$(call spare_map_of,$(COMPACT_LP_FINAL)/tabby_pwu.def,$(COMPACT_LP_VIEWS),$(COMPACT_PLAN))

views-lef-compare-compact-lp:
	@test -f $(COMPACT_VIEWS)/tabby_pwu.lef || { echo "make: no $(COMPACT_VIEWS)/tabby_pwu.lef, run make views-compact"; exit 1; }
	@test -f $(COMPACT_LP_VIEWS)/tabby_pwu.lef || { echo "make: no $(COMPACT_LP_VIEWS)/tabby_pwu.lef, run make views-compact-lp"; exit 1; }
	python3 scripts/lef_compare.py $(COMPACT_VIEWS)/tabby_pwu.lef $(COMPACT_LP_VIEWS)/tabby_pwu.lef

# Each must fail: the breakdown on a copy of the later run whose power table lost its last instance, and
# the comparison on a copy of the flow's slacks with one line that does not parse
.PHONY: power-causes-broken endpoint-slacks-broken
power-causes-broken:
	rm -rf build/power/causes_broken
	mkdir -p build/power/causes_broken/power
	ln -s $(abspath $(lastword $(subst =, ,$(CAUSES_NEW))))/report.json build/power/causes_broken/report.json
	ln -s $(abspath $(lastword $(subst =, ,$(CAUSES_NEW))))/layout build/power/causes_broken/layout
	ln -s $(abspath $(lastword $(subst =, ,$(CAUSES_NEW))))/parasitics build/power/causes_broken/parasitics
	for file in $(abspath $(lastword $(subst =, ,$(CAUSES_NEW))))/power/*.lib; do ln -s $$file build/power/causes_broken/power/; done
	sed '$$d' $(lastword $(subst =, ,$(CAUSES_NEW)))/power/instances.tsv > build/power/causes_broken/power/instances.tsv
	! python3 scripts/power_causes.py --old $(CAUSES_OLD) --new broken=build/power/causes_broken \
	  --out build/power/causes_broken/causes.rst
	@echo "make: the copy with one instance dropped failed as it must"

endpoint-slacks-broken:
	@test -f $(SLACKS_DIR)/flow/hold.tsv || { echo "make: run make endpoint-slacks first"; exit 1; }
	sed '2s/\t.*/\tnone/' $(SLACKS_DIR)/flow/hold.tsv > $(SLACKS_DIR)/flow_broken_hold.tsv
	! python3 scripts/slack_offsets.py --flow $(SLACKS_DIR)/flow_broken_hold.tsv \
	  --signoff $(SLACKS_DIR)/signoff_func_fast_1p32V_m40C/hold.tsv
	@echo "make: the copy with one line that does not parse failed as it must"

# Release 1.8, wide derivative
# The RTL of release 1.5 widened to 1,024 columns with the kit's larger macros, built afresh from synthesis
# to GDS in a new 4:1 strip for a third chip. The wide patch is applied to a copy of the 1.5 RTL and model,
# after the patches of 1.1, 1.3 and 1.5. The stage scripts of releases 1.0 to 1.4 build it with the wide
# grade's outline and leads, the spare groups of 1.6 are placed with the logic, and the clock tree of 1.7
# joins the SRAM branches at their taps' chains.
WIDE_BUILD = build/wide
WIDE_FINAL = $(WIDE_BUILD)/final
WIDE_DESIGN = eco/design_wide.json
WIDE_PATCH = eco/wide.patch
WIDE_MODEL_PATCH = eco/wide_model.patch
WIDE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_wide.json"))["files"]))')
WIDE_NETLIST = $(WIDE_BUILD)/synth/tabby_pwu.v
WIDE_CONFIG = signoff/tabby_pwu_wide.toml
WIDE_DFT_BUILD = build/dft_wide
WIDE_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
WIDE_DFT_MODELS = $(DFT_SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(DFT_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(DFT_SRAM_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $(DFT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(DFT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(DFT_CELL_MODELS)/sg13g2_stdcell.v $(DFT_CELL_MODELS)/sg13g2_udp.v
WIDE_VARS = BUILD=$(WIDE_BUILD) RTL_FILES="$(WIDE_RTL_FILES)" FLOW_GRADE=wide FLOW_MACROS="$(WIDE_MACROS)" \
  MACROS="$(WIDE_MACROS)" DFT_MODELS="$(WIDE_DFT_MODELS)" SIGNOFF_CONFIG=$(WIDE_CONFIG) DFT_BUILD=$(WIDE_DFT_BUILD) \
  RING_LIB=$(call kit_view,RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib) \
  WEIGHT_LIB=$(call kit_view,RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib) \
  GEOMETRY_LIB=$(call kit_view,RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib) \
  DETAIL_STAGE=compact_detail_place DETAIL_INPUTS="scripts/compact_spare_plan.py scripts/spare_plan.py" \
  CLOCK_STAGE=compact_clock_tree

.PHONY: wide-rtl wide-vectors wide-synth wide-floorplan wide-place wide-clock wide-global-route wide-route wide-gds \
  wide-ci-flow wide-early image-wide

wide-rtl: $(WIDE_RTL_FILES)

# Patch a copy of the 1.5 RTL and model
$(WIDE_BUILD)/rtl.sha: $(FIX_RTL_FILES) $(WIDE_PATCH) $(WIDE_MODEL_PATCH) FORCE
	$(call spare_stamp)

$(WIDE_RTL_FILES) &: $(WIDE_BUILD)/rtl.sha
	rm -rf $(WIDE_BUILD)/rtl $(WIDE_BUILD)/model $(WIDE_BUILD)/tests
	mkdir -p $(WIDE_BUILD)/rtl $(WIDE_BUILD)/model
	cp $(FIX_BUILD)/rtl/*.sv $(WIDE_BUILD)/rtl/
	cp $(FIX_BUILD)/model/*.py $(WIDE_BUILD)/model/
	patch -p1 --no-backup-if-mismatch -d $(WIDE_BUILD) < $(WIDE_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(WIDE_BUILD) < $(WIDE_MODEL_PATCH)

# Synthesize the patched copy
ifneq ($(BUILD),$(WIDE_BUILD))
$(WIDE_BUILD)/synth/tabby_pwu.sha: $(WIDE_RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC) FORCE
	$(call spare_stamp,$(WIDE_RTL_FILES))

$(WIDE_NETLIST): $(WIDE_BUILD)/synth/tabby_pwu.sha
	@echo "make: synthesis of the RTL of release 1.8"
	FLOW_MACROS="$(WIDE_MACROS)" $(SYNTH_CMD) $(WIDE_NETLIST) $(SDC) $(WIDE_RTL_FILES) > $(WIDE_BUILD)/synth/synth.log 2>&1 || { tail -20 $(WIDE_BUILD)/synth/synth.log; exit 1; }
	@grep -h $(SYNTH_SUMMARY) $(WIDE_BUILD)/synth/synth.log || true
	@if grep -E $(SYNTH_SDC_FAILED) $(WIDE_BUILD)/synth/synth.log; then echo "make: synthesis could not apply a constraint"; exit 1; fi
endif

# Cases of the derivative's testbench from the patched model
# The model's own tests run first. At 1,024 columns the generator writes the cases of release 1.5, which
# must equal those of the 1.5 model byte for byte, and the wide cases.
wide-vectors: $(WIDE_BUILD)/tests/cases/wide_workload.out.hex

$(WIDE_BUILD)/tests/cases/wide_workload.out.hex: $(WIDE_RTL_FILES) $(FIX_BUILD)/tests/cases/workload.out.hex
	@echo "make: model tests and vectors of release 1.8"
	python3 $(WIDE_BUILD)/model/test_model.py > $(WIDE_BUILD)/model_test.log 2>&1 || { tail -5 $(WIDE_BUILD)/model_test.log; exit 1; }
	python3 $(WIDE_BUILD)/model/gen_vectors.py --columns 1024 --directory $(WIDE_BUILD)/tests/cases > $(WIDE_BUILD)/vectors.log 2>&1 \
	  || { tail -5 $(WIDE_BUILD)/vectors.log; exit 1; }
	@for file in $(FIX_BUILD)/tests/cases/*.hex; do cmp $$file $(WIDE_BUILD)/tests/cases/$$(basename $$file) || exit 1; done
	@echo "make: the 1.5 cases of the wide model equal those of release 1.5"

wide-synth: $(WIDE_RTL_FILES)
	$(MAKE) synth $(WIDE_VARS)
wide-floorplan: $(WIDE_RTL_FILES)
	$(MAKE) floorplan $(WIDE_VARS)
wide-place: $(WIDE_RTL_FILES)
	$(MAKE) place $(WIDE_VARS)
wide-clock: $(WIDE_RTL_FILES)
	$(MAKE) clock $(WIDE_VARS)
wide-global-route: $(WIDE_RTL_FILES)
	$(MAKE) global-route $(WIDE_VARS)
wide-route: $(WIDE_RTL_FILES)
	$(MAKE) route $(WIDE_VARS)
wide-gds: $(WIDE_RTL_FILES) wide-vectors
	$(MAKE) gds clock $(WIDE_VARS)
	$(MAKE) $(FIX_FINAL)/tabby_pwu_ports.def

# Die, pins and cells of the routed 1.5 layout, the start of the frozen pin order and ports
# Sign-off reads a start DEF with the configuration's macros, and the 1.5 DEF names other masters, so its
# frozen check reads this view of the 1.5 DEF without its macros and nets.
$(FIX_FINAL)/tabby_pwu_ports.def: $(FIX_FINAL)/tabby_pwu.def scripts/def_ports.py
	python3 scripts/def_ports.py $< $@ --drop 'RM_IHPSG13_*'

# The ports view must fail on a DEF without pins
.PHONY: wide-ports-broken
wide-ports-broken:
	@mkdir -p $(WIDE_DFT_BUILD)
	sed '/^PINS /,/^END PINS/d' $(FIX_FINAL)/tabby_pwu.def > $(WIDE_DFT_BUILD)/no_pins.def
	! python3 scripts/def_ports.py $(WIDE_DFT_BUILD)/no_pins.def $(WIDE_DFT_BUILD)/no_pins_ports.def --drop 'RM_IHPSG13_*' > $(WIDE_DFT_BUILD)/no_pins.log 2>&1
	@grep 'def_ports: FAIL' $(WIDE_DFT_BUILD)/no_pins.log
	@echo "make: the DEF without pins failed as it must"

# The flow through global placement with its equivalence proof, and sign-off's early checks, as in CI
wide-ci-flow: $(WIDE_RTL_FILES)
	$(MAKE) ci-flow $(WIDE_VARS)
wide-early: $(WIDE_RTL_FILES)
	$(MAKE) early $(WIDE_VARS)

# Picture of the routed layout of release 1.8
image-wide: doc/images/tabby_pwu_routed_1_8.png

doc/images/tabby_pwu_routed_1_8.png: $(WIDE_FINAL)/tabby_pwu.def scripts/layout_image.tcl scripts/layout_views.tcl
	@mkdir -p $(dir $@)
	FLOW_MACROS="$(WIDE_MACROS)" QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(WIDE_FINAL)/tabby_pwu.def LAYOUT_IMAGE=$(abspath $@) openroad -exit scripts/layout_image.tcl

# Trial at global placement
# The placed layout with spares, scan flip-flops and clock gates in, timed at the slow corner with derates,
# uncertainty and the grade's SRAM leads as ideal latencies: the worst paths, the path classes, a global
# route of the placed cells with its overflow, the congestion map and the picture, in build/wide/reports.
WIDE_ENV = FLOW_BUILD=$(WIDE_BUILD) FLOW_SDC=$(SDC) FLOW_NETLIST=$(WIDE_NETLIST) FLOW_GRADE=wide FLOW_MACROS="$(WIDE_MACROS)"
WIDE_LEFS = $(STDCELL_LEF) $(foreach macro,$(WIDE_MACROS),$(call macro_lef,$(macro)))
.PHONY: wide-trial wide-trial-only
wide-trial: $(WIDE_RTL_FILES)
	$(MAKE) place $(WIDE_VARS)
	$(MAKE) wide-trial-only

wide-trial-only:
	$(MAKE) $(WIDE_BUILD)/reports/place_summary.rpt $(WIDE_VARS)
	@echo "make: trial route and reports of the placed wide derivative"
	$(WIDE_ENV) TRIAL_LEADS=1 $(PNR_CMD) flow/compact_trial.tcl > $(WIDE_BUILD)/trial.log 2>&1 || { tail -20 $(WIDE_BUILD)/trial.log; exit 1; }
	@grep "^trial:\|^worst slack\|^tns" $(WIDE_BUILD)/trial.log
	python3 scripts/congestion_map.py --guide $(WIDE_BUILD)/trial.guide --def $(WIDE_BUILD)/8_detail.def \
	  --lef $(WIDE_LEFS) --out $(WIDE_BUILD)/reports/trial_congestion.txt --image $(WIDE_BUILD)/reports/trial_congestion.png
	FLOW_MACROS="$(WIDE_MACROS)" QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(WIDE_BUILD)/8_detail.def LAYOUT_IMAGE=$(abspath $(WIDE_BUILD)/reports/trial_placed.png) \
	  openroad -exit scripts/layout_image.tcl > $(WIDE_BUILD)/trial_image.log 2>&1 || { tail -5 $(WIDE_BUILD)/trial_image.log; exit 1; }
	@cat $(WIDE_BUILD)/reports/place_summary.rpt

# Compare releases 1.5 and 1.8 cycle by cycle
# Every stream of the 1.5 bench list, and the 1.5 directed bench, runs on both RTL copies in separate simulator
# builds with a port monitor as a second top. The cycle-stamped traces of every port must be equal and both runs
# must pass. WIDE_RTL_FILES and WIDE_DFT_MODELS are those of the derivative's build.
WIDE_COMPAT = build/wide_compat
WIDE_COMPAT_JOBS ?= 4

# Compare the 1.5 RTL with the copy in $(1), with its models in $(2) and its name in $(3), into $(4)
# A fifth argument keeps only that test, with @ for a space.
wide_compat = WIDE_SIMULATION_COMMAND="$(DFT_SIM_RTL_CMD) --threads 1 --build-threads 1" \
  python3 scripts/wide_compat.py --config eco/design_fix.json \
  --directed extra_rows_tb:$(FIX_BUILD)/tests/fix/extra_rows_tb.sv \
  --side 1.5 --files "$(FIX_RTL_FILES)" --models "$(DFT_MODELS)" --side $(3) --files "$(1)" --models "$(2)" \
  --jobs $(WIDE_COMPAT_JOBS) --out $(4) $(if $(5),--only "$(subst @, ,$(5))")

.PHONY: wide-compat wide-compat-self wide-compat-broken

wide-compat: $(FIX_RTL_FILES) $(WIDE_RTL_FILES)
	$(call wide_compat,$(WIDE_RTL_FILES),$(WIDE_DFT_MODELS),1.8,$(WIDE_COMPAT))

# Run the 1.5 RTL on both sides, which must be equal
wide-compat-self: $(FIX_RTL_FILES)
	$(call wide_compat,$(FIX_RTL_FILES),$(DFT_MODELS),1.5-copy,$(WIDE_COMPAT)_self)

# Keep s_axis_tready low one cycle longer after each configuration packet, in a copy of the 1.8 RTL
# The locked testbench still passes on it, since a source must wait for ready anyway, so only the trace
# compare sees the change.
WIDE_BROKEN = $(WIDE_COMPAT)_broken
WIDE_BROKEN_TEST = +test=tilt@+cases=$(FIX_BUILD)/tests/cases
wide-compat-broken: $(FIX_RTL_FILES) $(WIDE_RTL_FILES)
	rm -rf $(WIDE_BROKEN)
	mkdir -p $(WIDE_BROKEN)/rtl
	cp $(WIDE_RTL_FILES) $(WIDE_BROKEN)/rtl/
	sed -i 's/^      s_axis_tready <= ~reset_early & ~skid_next & ~hold_next;$$/      s_axis_tready <= ~reset_early \& ~skid_next \& ~hold_next \& ~input_hold;/' \
	  $(WIDE_BROKEN)/rtl/pwu_packet.sv
	! cmp -s $(filter %/pwu_packet.sv,$(WIDE_RTL_FILES)) $(WIDE_BROKEN)/rtl/pwu_packet.sv
	! $(call wide_compat,$(addprefix $(WIDE_BROKEN)/rtl/,$(notdir $(WIDE_RTL_FILES))),$(WIDE_DFT_MODELS),1.8,$(WIDE_BROKEN)/run,$(WIDE_BROKEN_TEST)) \
	  > $(WIDE_BROKEN)/run.log 2>&1
	@cat $(WIDE_BROKEN)/run.log
	@grep -q 'wide_compat: +test=tilt +cases=.* DIFFERS at cycle [0-9]*: s_axis_tready' $(WIDE_BROKEN)/run.log \
	  || { echo "make: the compare did not report s_axis_tready"; exit 1; }
	@grep -q 'tilt .* on 1.8: exit 0, BENCH PASS' $(WIDE_BROKEN)/run.log \
	  || { echo "make: the broken copy failed the bench, so the compare was not the only check that saw it"; exit 1; }
	@echo "make: the broken copy differed from release 1.5 as it must"

# Project checks of release 1.8
# The floorplan check with the wide outline and macros, the shift through every chain of the final and the
# placed database, the four-state check of the wide RTL and the final netlist, the proofs of the synthesized
# and placed netlists against the wide RTL, the spare check of the groups placed with the logic, and the
# comparison with release 1.5. Each check has a negative target that must fail.
WIDE_PLAN = $(WIDE_BUILD)/spares/groups.tsv
WIDE_SCAN = DFT_CHAINS=$(WIDE_BUILD)/7_stitch.chains DFT_BUILD=$(WIDE_DFT_BUILD) RTL_FILES="$(WIDE_RTL_FILES)" \
  DFT_MODELS="$(WIDE_DFT_MODELS)" FLOW_MACROS="$(WIDE_MACROS)" NETLIST=$(WIDE_FINAL)/tabby_pwu.v \
  SCAN_DATABASE="$(WIDE_FINAL)/tabby_pwu.odb $(WIDE_BUILD)/8_detail.odb"
WIDE_FLOORPLAN = CHECK_LAYOUT=wide CHECK_START_DEF=$(WIDE_BUILD)/5_grid.def CHECK_SPARE_PREFIX=spare_ \
  FLOW_MACROS="$(WIDE_MACROS)"
WIDE_CHECKS = wide-check-floorplan wide-scan-check wide-xcheck wide-equiv wide-equiv-placed wide-spare-check wide-compat
WIDE_NEGATIVES = wide-check-floorplan-broken wide-scan-check-broken wide-xcheck-broken wide-equiv-broken \
  wide-spare-check-broken wide-compat-broken wide-ports-broken
.PHONY: wide-checks wide-negatives $(WIDE_CHECKS) $(WIDE_NEGATIVES)
wide-checks: $(WIDE_CHECKS)
wide-negatives: $(WIDE_NEGATIVES)

wide-check-floorplan:
	$(WIDE_FLOORPLAN) CHECK_PLACED_DEF=$(WIDE_FINAL)/tabby_pwu.def openroad -exit scripts/check_floorplan.tcl

# Move the odd hi ring macro 10 um east, then turn the high weight buffer to MX; each copy must fail
wide-check-floorplan-broken:
	@mkdir -p $(WIDE_DFT_BUILD)/floorplan_broken
	python3 scripts/move_macro.py $(WIDE_FINAL)/tabby_pwu.def u_ring.u_ring_odd_hi.u_macro 10 $(WIDE_DFT_BUILD)/floorplan_broken/moved.def
	! $(WIDE_FLOORPLAN) CHECK_PLACED_DEF=$(WIDE_DFT_BUILD)/floorplan_broken/moved.def \
	  openroad -exit scripts/check_floorplan.tcl > $(WIDE_DFT_BUILD)/floorplan_broken/moved.log 2>&1
	@grep 'check_floorplan: FAIL stacks' $(WIDE_DFT_BUILD)/floorplan_broken/moved.log
	$(call turned_weight_hi,$(WIDE_FINAL)/tabby_pwu.def,$(WIDE_DFT_BUILD)/floorplan_broken,$(WIDE_FLOORPLAN),N,FS)
	@echo "make: the moved and the turned macro failed the check as they must"

wide-scan-check: $(WIDE_RTL_FILES)
	$(MAKE) scan-check $(WIDE_SCAN) SCAN_OPTIONS=--spare-prefix=spare_

wide-scan-check-broken: $(WIDE_RTL_FILES)
	$(MAKE) scan-check-broken $(WIDE_SCAN) SCAN_OPTIONS=--spare-prefix=spare_

wide-xcheck: $(WIDE_RTL_FILES)
	$(MAKE) xcheck $(WIDE_SCAN)

wide-xcheck-broken: $(WIDE_RTL_FILES)
	$(MAKE) xcheck-broken $(WIDE_SCAN)

wide-equiv: $(WIDE_RTL_FILES)
	$(MAKE) equiv-netlist EQUIV_NETLIST=$(WIDE_NETLIST) EQUIV_DIR=$(WIDE_BUILD)/equiv_synth $(WIDE_VARS)

wide-equiv-placed: $(WIDE_RTL_FILES)
	$(MAKE) equiv $(WIDE_VARS)

wide-equiv-broken: $(WIDE_RTL_FILES)
	$(call equiv_broken_netlist,$(WIDE_NETLIST),$(WIDE_DFT_BUILD),1.8,$(WIDE_VARS))

wide-spare-check:
	$(call spare_run,$(WIDE_FINAL)/tabby_pwu.def,$(WIDE_BUILD),$(WIDE_PLAN))

wide-spare-check-broken:
	$(call spare_broken,$(WIDE_FINAL)/tabby_pwu.def,$(WIDE_DFT_BUILD)/spare_broken,1.8,$(WIDE_PLAN))

# Views of release 1.8
# Every view of the releases, the timing model compared with flat timing at each corner, the pin order files of
# the wide outline and its spare map. make wide-pin-orders refreshes the committed order files.
WIDE_VIEWS = build/views_wide
WIDE_VIEW_VARS = VIEW_BUILD=$(WIDE_BUILD) VIEWS=$(WIDE_VIEWS) VIEW_CHAINS=$(WIDE_BUILD)/7_stitch.chains \
  VIEW_CHAIN_OPTIONS=--spare-prefix=spare_ PIN_ORDERS=views/wide $(WIDE_VARS)
.PHONY: views-wide views-wide-map views-chains-broken-wide wide-pin-orders
views-wide: $(WIDE_RTL_FILES)
	$(MAKE) views $(WIDE_VIEW_VARS)
	$(MAKE) views-compare-corners $(WIDE_VIEW_VARS)
	$(MAKE) views-wide-map

views-chains-broken-wide: $(WIDE_RTL_FILES)
	$(MAKE) views-chains-broken $(WIDE_VIEW_VARS)

views-wide-map:
	$(call spare_map_of,$(WIDE_FINAL)/tabby_pwu.def,$(WIDE_VIEWS),$(WIDE_PLAN))

wide-pin-orders: $(WIDE_RTL_FILES)
	$(MAKE) $(WIDE_BUILD)/4_pins.odb $(WIDE_VARS)
	@mkdir -p views/wide
	cp $(WIDE_BUILD)/pins/north.order $(WIDE_BUILD)/pins/south.order views/wide/

# Directed bench of the output handshake and the busy flag
# The directed bench plays a receiver that raises m_axis_tready only once m_axis_tvalid is high, compares every
# output beat with a run at ready held high, and checks status_busy through the hand-overs in which the first
# beat of the next packet or view waits inside the block. handshake-bench runs it on the RTL of releases 1.0,
# 1.3, 1.5 and 1.8. handshake-bench-broken restores the old global enable and the old busy flag, each in its own
# copy of the 1.5 RTL, and passes only if that fault's cases fail there. With the old global enable the busy
# cases must pass; the old busy flag rises one edge late after every first beat, so it fails every case.
HANDSHAKE_BUILD = build/dft_handshake
HANDSHAKE_BENCH = tests/handshake/handshake_tb.sv
HANDSHAKE_ADVANCE_CASES = wait_valid_reset wait_valid_views wait_valid_packet
HANDSHAKE_BUSY_CASES = busy_pass_end busy_no_tlast busy_view_cut busy_sample_cut busy_ready_low
HANDSHAKE_SIM = $(DFT_SIM_RTL_CMD) --threads 1 --build-threads 1 --top handshake_tb $(HANDSHAKE_BENCH)

# Run the bench in the folder $(1) on the RTL files $(2) with the memory models $(3)
define handshake_run
@mkdir -p $(HANDSHAKE_BUILD)/$(1)
@echo "make: handshake bench on $(firstword $(2))"
$(HANDSHAKE_SIM) $(2) $(3) > $(HANDSHAKE_BUILD)/$(1)/run.log 2>&1 || { tail -12 $(HANDSHAKE_BUILD)/$(1)/run.log; exit 1; }
@grep 'case [a-z_]*: ' $(HANDSHAKE_BUILD)/$(1)/run.log
@! grep -q '^BENCH FAIL' $(HANDSHAKE_BUILD)/$(1)/run.log
@grep -q '^BENCH PASS' $(HANDSHAKE_BUILD)/$(1)/run.log || { tail -12 $(HANDSHAKE_BUILD)/$(1)/run.log; exit 1; }
endef

# Run the bench on a 1.5 copy with tests/handshake/before_$(1).patch; the cases $(2) must fail, the cases $(3) pass
define handshake_broken
@echo "make: handshake bench on a 1.5 copy with tests/handshake/before_$(1).patch"
rm -rf $(HANDSHAKE_BUILD)/before_$(1)
mkdir -p $(HANDSHAKE_BUILD)/before_$(1)/rtl
cp $(FIX_RTL_FILES) $(HANDSHAKE_BUILD)/before_$(1)/rtl/
patch -p1 --no-backup-if-mismatch -d $(HANDSHAKE_BUILD)/before_$(1) < tests/handshake/before_$(1).patch
! $(HANDSHAKE_SIM) $(addprefix $(HANDSHAKE_BUILD)/before_$(1)/,$(FIX_BASE_RTL)) $(DFT_MODELS) \
  > $(HANDSHAKE_BUILD)/before_$(1)/run.log 2>&1
@grep 'cases,' $(HANDSHAKE_BUILD)/before_$(1)/run.log
@grep -q '^BENCH FAIL' $(HANDSHAKE_BUILD)/before_$(1)/run.log
@for case in $(2); do \
  grep "case $$case: FAIL" $(HANDSHAKE_BUILD)/before_$(1)/run.log || { echo "make: $$case did not fail"; exit 1; }; \
done
@for case in $(3); do \
  grep -q "case $$case: PASS" $(HANDSHAKE_BUILD)/before_$(1)/run.log || { echo "make: $$case failed too"; exit 1; }; \
done
endef

.PHONY: handshake-bench handshake-bench-broken
handshake-bench: $(RTL_FILES) $(LP_RTL_FILES) $(FIX_RTL_FILES) $(WIDE_RTL_FILES)
	$(call handshake_run,release_1_0,$(RTL_FILES),$(DFT_MODELS))
	$(call handshake_run,release_1_3,$(LP_RTL_FILES),$(DFT_MODELS))
	$(call handshake_run,release_1_5,$(FIX_RTL_FILES),$(DFT_MODELS))
	$(call handshake_run,release_1_8,$(WIDE_RTL_FILES),$(WIDE_DFT_MODELS))
	@echo "make: the handshake bench passed on releases 1.0, 1.3, 1.5 and 1.8"

handshake-bench-broken: $(FIX_RTL_FILES)
	$(call handshake_broken,advance,$(HANDSHAKE_ADVANCE_CASES),$(HANDSHAKE_BUSY_CASES))
	$(call handshake_broken,busy,$(HANDSHAKE_BUSY_CASES),)
	@echo "make: each restored fault failed its own cases as it must"
