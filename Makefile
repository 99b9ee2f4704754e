# Pukeko-DCOH build

include tools/tools.mk

PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/dcoh
FILE_LIST ?= rtl/files.f
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
STAMP := $(PYTHON) scripts/stamp.py

RTL_FILES := $(shell test -f $(FILE_LIST) && grep -v -e '^\s*\#' -e '^\s*//' -e '^\s*$$' $(FILE_LIST))
SDC_FILES := constraints/dcoh_func.sdc constraints/dcoh_shift.sdc constraints/dcoh_common.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FILES)
# The capture mode is timed behind the clock tree alone, so only those stages read it
TREE_COMMON := flow/corners.tcl constraints/dcoh_capture.sdc flow/scan_legs.tcl
NETLIST := $(BUILD)/1_synth.v

export DCOH_BUILD := $(BUILD)
export DCOH_NETLIST := $(NETLIST)

.PHONY: design-json all check-tools ci ci-flow synth floorplan power scan place global-place detail-place cts route eco fill final gds layout image check-floorplan test-check-floorplan early clean-flow FORCE

all: place

check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) openroad signoff $(PYTHON); do \
	  command -v $$tool >/dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	  echo "check-tools: $$tool found"; \
	done

# Design description for sign-off, from the RTL file list and the testbench's runs
design-json:
	$(PYTHON) scripts/design_json.py

# The flow through placement with its checks, for continuous integration (mk/signoff.mk)
ci-flow: detail-place check-floorplan test-check-floorplan early

# Stage stamps: each holds the hashes of the stage's inputs and changes only when their content does
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ tools/synth.tcl $(FILE_LIST) $(RTL_FILES) $(SDC_FILES)

$(STAMPS)/floorplan: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl

$(STAMPS)/power: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/power.tcl

$(STAMPS)/scan: $(STAMPS)/power FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/scan.tcl flow/scan_swap.tcl

$(STAMPS)/global_place: $(STAMPS)/scan FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl

$(STAMPS)/detail_place: $(STAMPS)/global_place FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/detail_place.tcl

$(STAMPS)/cts: $(STAMPS)/detail_place FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(TREE_COMMON) flow/cts.tcl flow/scan_restitch.tcl

$(STAMPS)/route: $(STAMPS)/cts FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(TREE_COMMON) flow/route.tcl

$(STAMPS)/eco: $(STAMPS)/route FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(TREE_COMMON) flow/eco.tcl

$(STAMPS)/fill: $(STAMPS)/eco FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/fill.tcl

$(STAMPS)/final: $(STAMPS)/fill FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(TREE_COMMON) flow/final.tcl

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth $(LOGS)
	@echo "synth: running, log in $(LOGS)/synth.log"
	@$(SYNTH) $(BUILD)/synth $(FILE_LIST) $(THREADS) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	@cp $(BUILD)/synth/dcoh.v $@
	@$(PYTHON) scripts/cell_report.py $@ | tee $(BUILD)/synth/summary.txt

# Layout stages, each reading the last one's database and rerun only when its stamp changes
define stage
$(1): $(BUILD)/$(2).odb
$(BUILD)/$(2).odb: $(STAMPS)/$(3) | $(4)
	@mkdir -p $(LOGS)
	@echo "$(3): running, log in $(LOGS)/$(3).log"
	@$(PNR) flow/$(3).tcl > $(LOGS)/$(3).log 2>&1 || { grep -h "flow:" $(LOGS)/$(3).log | tail -20; tail -5 $(LOGS)/$(3).log; exit 1; }
	@grep -h "^flow:" $(LOGS)/$(3).log
endef

$(eval $(call stage,floorplan,2_1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,power,2_2_power,power,$(BUILD)/2_1_floorplan.odb))
$(eval $(call stage,scan,2_3_scan,scan,$(BUILD)/2_2_power.odb))
$(eval $(call stage,global-place,3_1_global_place,global_place,$(BUILD)/2_3_scan.odb))
$(eval $(call stage,detail-place,3_2_detail_place,detail_place,$(BUILD)/3_1_global_place.odb))
$(eval $(call stage,cts,4_cts,cts,$(BUILD)/3_2_detail_place.odb))
$(eval $(call stage,route,5_2_route,route,$(BUILD)/4_cts.odb))
$(eval $(call stage,eco,5_3_eco,eco,$(BUILD)/5_2_route.odb))
$(eval $(call stage,fill,5_4_fill,fill,$(BUILD)/5_3_eco.odb))
$(eval $(call stage,final,6_final,final,$(BUILD)/5_4_fill.odb))

# Stream the final layout with the kit's cell layouts, each cell kept as an instance
KLAYOUT ?= klayout
$(STAMPS)/gds: $(STAMPS)/final FORCE
	@$(STAMP) $@ $< flow/gds_merge.py

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(STAMPS)/gds | $(BUILD)/6_final.odb
	@echo "gds: running, log in $(LOGS)/gds.log"
	@LAYOUT_DEF=$(BUILD)/6_final.def LAYOUT_GDS=$@ $(KLAYOUT) -zz -r flow/gds_merge.py > $(LOGS)/gds.log 2>&1 || { tail -5 $(LOGS)/gds.log; exit 1; }
	@grep -h "^gds:" $(LOGS)/gds.log

layout: gds

place: detail-place image

# Picture of the placed layout
image: $(BUILD)/layout.png
$(BUILD)/layout.png: $(BUILD)/3_2_detail_place.odb
	@QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/3_2_detail_place.def LAYOUT_IMAGE=$@ \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(LOGS)/image.log 2>&1 || { tail -5 $(LOGS)/image.log; exit 1; }
	@echo "image: wrote $@"

# Floorplan and scan targets on the legal placement, and the check's own test on a bad input
check-floorplan: $(BUILD)/3_2_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/3_2_detail_place.def

test-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --expect-fail tests/cases/floorplan_bad.def

# Sign-off's early checks of constraints and taps on the placed design
early: $(BUILD)/3_2_detail_place.odb
	rm -rf build/signoff_early
	signoff run signoff/dcoh.toml --early $(BUILD)/3_2_detail_place.def --out build/signoff_early

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(STAMPS)

# The change of release 1.3 on the final layout
include eco/eco.mk
include eco/e2.mk

# Sign-off, equivalence, hand-off views and continuous integration
include mk/signoff.mk

# The request-queue depths that the requirements accept, on copies of the RTL
include mk/depth.mk
