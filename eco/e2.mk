# The snoop path change of release 1.5 on E1's final layout, layout E2

E2_DIR := build/e2
E2 := $(BUILD)/8_eco
E2_PATCH := eco/snoop_path.patch eco/agent_reset.patch eco/link_reset.patch
E2_BENCH_PATCH := eco/snoop_path_tb.patch eco/agent_reset_tb.patch eco/scan_clk_tb.patch eco/link_reset_tb.patch \
  eco/link_reset_tail_tb.patch
E2_SDC := constraints/dcoh_snoop_count.sdc
E2_NETLIST := $(E2_DIR)/1_synth.v
E2_DIFF := $(E2_DIR)/eco_diff.json

.PHONY: e2-copy e2-synth e2-diff eco-snoop-edit eco-snoop-path e2-gds e2-image e2-mcp-endpoints

# Patched copy of the RTL, bench and model at the block's own depth, with its vectors and design file
$(E2_DIR)/stamps/copy: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ scripts/depth_rtl.py scripts/design_json.py rtl/files.f rtl/models.f $(RTL_FILES) $(RTL_MODELS) \
	  design.json $(wildcard tb/*.sv tb/*.py tb/*.sh tb/*.txt model/*) $(E2_PATCH) $(E2_BENCH_PATCH) $(E2_SDC)

e2-copy: $(E2_DIR)/rtl/files.f
$(E2_DIR)/rtl/files.f: $(E2_DIR)/stamps/copy
	@echo "e2-copy: writing the patched copy, log in $(E2_DIR)/copy.log"
	@$(PYTHON) scripts/depth_rtl.py --depth 4 --out $(E2_DIR) $(addprefix --patch ,$(E2_PATCH)) $(addprefix --bench-patch ,$(E2_BENCH_PATCH)) \
	  --sdc $(E2_SDC) > $(E2_DIR)/copy.log 2>&1 || { cat $(E2_DIR)/copy.log; rm -f $<; exit 1; }
	@grep -h "^depth_rtl:" $(E2_DIR)/copy.log

# Synthesis of the patched copy with the multicycle paths, rerun only when its sources change
$(E2_DIR)/stamps/synth: $(E2_DIR)/rtl/files.f FORCE
	@$(STAMP) $@ tools/synth.tcl $< $(patsubst rtl/%,$(E2_DIR)/rtl/%,$(RTL_FILES)) $(SDC_FILES) $(E2_SDC)

e2-synth: $(E2_NETLIST)
$(E2_NETLIST): $(E2_DIR)/stamps/synth
	@mkdir -p $(E2_DIR)/synth $(LOGS)
	@echo "e2-synth: running, log in $(LOGS)/e2_synth.log"
	@$(SYNTH) $(E2_DIR)/synth $(E2_DIR)/rtl/files.f $(THREADS) $(E2_SDC) > $(LOGS)/e2_synth.log 2>&1 \
	  || { tail -30 $(LOGS)/e2_synth.log; exit 1; }
	@cp $(E2_DIR)/synth/dcoh.v $@
	@$(PYTHON) scripts/cell_report.py $@ | tee $(E2_DIR)/synth/summary.txt

# Registers whose function the patch changes, and the edits that give E1's netlist their new functions, proved on
# the netlists before any layout work
E2_CHANGES := $(E2_DIR)/changes.tcl
e2-diff: $(E2_CHANGES)
$(E2_CHANGES): $(E2_NETLIST) $(NETLIST) scripts/eco_diff.py | $(ECO).odb
	@echo "e2-diff: comparing the netlists, log in $(E2_DIR)/eco_diff.log"
	@$(PYTHON) scripts/eco_diff.py --base $(NETLIST) --patched $(E2_NETLIST) --final $(ECO).v --json $(E2_DIFF) \
	  --changes $@ --edited $(E2_DIR)/edited.v > $(E2_DIR)/eco_diff.log 2>&1 || { tail -20 $(E2_DIR)/eco_diff.log; rm -f $@; exit 1; }
	@grep -h "^eco diff:" $(E2_DIR)/eco_diff.log | tail -20

# The edits and the new cells' placement on E1's final database
$(STAMPS)/eco_snoop_edit: $(STAMPS)/eco_scan_enable $(E2_CHANGES) FORCE
	@$(STAMP) $@ $< $(E2_CHANGES) $(FLOW_COMMON) $(TREE_COMMON) $(E2_SDC) eco/snoop_path.tcl

eco-snoop-edit: $(BUILD)/8_2_place.odb
$(BUILD)/8_2_place.odb: $(STAMPS)/eco_snoop_edit | $(ECO).odb
	@mkdir -p $(LOGS)
	@echo "eco_snoop_edit: running, log in $(LOGS)/eco_snoop_edit.log"
	@E2_CHANGES=$(E2_CHANGES) $(PNR) eco/snoop_path.tcl > $(LOGS)/eco_snoop_edit.log 2>&1 \
	  || { grep -hE "^(eco|flow):" $(LOGS)/eco_snoop_edit.log | tail -20; tail -5 $(LOGS)/eco_snoop_edit.log; exit 1; }
	@grep -hE "^(eco|flow):" $(LOGS)/eco_snoop_edit.log

# Chains balanced again after the removed registers left gaps
E2_SCAN_MOVES := $(E2_DIR)/scan_moves.tcl
$(E2_SCAN_MOVES): $(BUILD)/8_2_place.odb scripts/scan_rebalance.py scripts/scan_chains.py
	$(PYTHON) scripts/scan_rebalance.py --def $(BUILD)/8_1_edit.def --out $@

# Scan links, repair of the changed paths and routing of the changed nets alone
$(STAMPS)/eco_snoop_path: $(STAMPS)/eco_snoop_edit $(E2_SCAN_MOVES) FORCE
	@$(STAMP) $@ $< $(E2_SCAN_MOVES) $(FLOW_COMMON) $(TREE_COMMON) $(E2_SDC) eco/snoop_path_settings.tcl eco/snoop_path_route.tcl

eco-snoop-path: $(E2).odb
$(E2).odb: $(STAMPS)/eco_snoop_path | $(BUILD)/8_2_place.odb
	@mkdir -p $(LOGS)
	@echo "eco_snoop_path: running, log in $(LOGS)/eco_snoop_path.log"
	@E2_SCAN_MOVES=$(E2_SCAN_MOVES) $(PNR) eco/snoop_path_route.tcl > $(LOGS)/eco_snoop_path.log 2>&1 \
	  || { grep -hE "^(eco|flow):" $(LOGS)/eco_snoop_path.log | tail -20; tail -5 $(LOGS)/eco_snoop_path.log; exit 1; }
	@grep -hE "^(eco|flow):" $(LOGS)/eco_snoop_path.log

# Stream E2 when the layout or the merge script changes in content
$(STAMPS)/e2_gds: $(STAMPS)/eco_snoop_path FORCE
	@$(STAMP) $@ $< flow/gds_merge.py

e2-gds: $(E2).gds
$(E2).gds: $(STAMPS)/e2_gds | $(E2).odb
	@echo "gds: running, log in $(LOGS)/e2_gds.log"
	@LAYOUT_DEF=$(E2).def LAYOUT_GDS=$@ $(KLAYOUT) -zz -r flow/gds_merge.py > $(LOGS)/e2_gds.log 2>&1 || { tail -5 $(LOGS)/e2_gds.log; exit 1; }
	@grep -h "^gds:" $(LOGS)/e2_gds.log

# Picture of E2 with the change's new cells highlighted, for the README (doc/layout_e2.png is a copy of it)
e2-image: $(BUILD)/layout_e2.png
$(BUILD)/layout_e2.png: $(E2).odb
	@QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(E2).def LAYOUT_IMAGE=$@ LAYOUT_HIGHLIGHT='eco15_*' \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(LOGS)/e2_image.log 2>&1 || { tail -5 $(LOGS)/e2_image.log; exit 1; }
	@echo "image: wrote $@"

# The clk_link registers that the response pins reach under the change's multicycle paths (review row H6)
e2-mcp-endpoints: $(E2_DIR)/mcp_endpoints.txt
$(E2_DIR)/mcp_endpoints.txt: $(E2).odb eco/mcp_endpoints.tcl $(E2_SDC)
	@MCP_REPORT=$@ $(PNR) eco/mcp_endpoints.tcl > $(LOGS)/e2_mcp.log 2>&1 || { tail -5 $(LOGS)/e2_mcp.log; rm -f $@; exit 1; }
	@grep -h "^mcp:" $(LOGS)/e2_mcp.log
