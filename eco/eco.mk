# Engineering change on the final layout

ECO := $(BUILD)/7_eco

.PHONY: eco-scan-enable eco-gds

$(STAMPS)/eco_scan_enable: $(STAMPS)/final FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(TREE_COMMON) eco/scan_enable.tcl

# Move the leaf clock gates' test enable onto scan_en, on the final layout of release 1.2
eco-scan-enable: $(ECO).odb
$(ECO).odb: $(STAMPS)/eco_scan_enable | $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@echo "eco_scan_enable: running, log in $(LOGS)/eco_scan_enable.log"
	@$(PNR) eco/scan_enable.tcl > $(LOGS)/eco_scan_enable.log 2>&1 || { grep -hE "^(eco|flow):" $(LOGS)/eco_scan_enable.log | tail -20; tail -5 $(LOGS)/eco_scan_enable.log; exit 1; }
	@grep -hE "^(eco|flow):" $(LOGS)/eco_scan_enable.log

# Stream the changed layout, again only when the layout or the merge script changes in content
$(STAMPS)/eco_gds: $(STAMPS)/eco_scan_enable FORCE
	@$(STAMP) $@ $< flow/gds_merge.py

eco-gds: $(ECO).gds
$(ECO).gds: $(STAMPS)/eco_gds | $(ECO).odb
	@echo "gds: running, log in $(LOGS)/eco_gds.log"
	@LAYOUT_DEF=$(ECO).def LAYOUT_GDS=$@ $(KLAYOUT) -zz -r flow/gds_merge.py > $(LOGS)/eco_gds.log 2>&1 || { tail -5 $(LOGS)/eco_gds.log; exit 1; }
	@grep -h "^gds:" $(LOGS)/eco_gds.log
