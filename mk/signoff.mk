# Sign-off, equivalence, hand-off views and continuous integration

# Release 1.5 signs off the snoop path change on layout E1, layout E2 (eco/e2.mk); E1 keeps a target of its own
SIGNOFF_CONFIG := signoff/dcoh_e2.toml
SIGNOFF_OUT := build/signoff/dcoh_e2
E1_CONFIG := signoff/dcoh_eco.toml
PLACED := $(BUILD)/3_2_detail_place
FINAL := $(E2)
PRE_ECO := $(BUILD)/6_final
CHECKS := $(BUILD)/checks
EQUIV_DIR := build/equiv
HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS TT FF

# Sign-off groups that CI runs on the sources alone, on the patched RTL and on rtl/; coverage and mutants, which
# repeat the bench runs, are left to make signoff
CI_SIGNOFF_CHECKS := lock,design,bench

.PHONY: ci-steps ci-signoff ci-signoff-e1 signoff-e1 equiv cases-quick signoff signoff-run check-clocks check-clock-slew check-util check-vt \
  check-scan check-scan-enable check-eco-netlist check-capture check-reset4 check-power cases-layout handoff check-timing-model doc-crossings model

# Continuous integration: sign-off's lock, design and bench on the patched RTL and bench of release 1.5 and on
# rtl/ with its own bench, the flow through placement with the early and floorplan checks, equivalence of the
# placed netlist, the bad-input cases of the own checks and synthesis at queue depths 8 and 12. Coverage, mutants,
# the bench at 8 and 12 and the second run list, which make signoff runs, do not fit in CI's time.
CI_STEPS := ci-signoff ci-signoff-e1 ci-flow equiv cases-quick depth-synth
ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

ci-signoff: $(E2_DIR)/rtl/files.f
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff_ci

ci-signoff-e1:
	signoff run $(E1_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff_ci_e1

cases-quick:
	tests/cases/run_cases.sh quick

# Equivalence of the placed, scan-stitched netlist with the RTL, scan held off
equiv: $(EQUIV_DIR)/placed.v
	$(EQUIV) $< $(BUILD)/synth/hints $(EQUIV_DIR)

$(EQUIV_DIR)/placed.v: $(PLACED).odb
	@mkdir -p $(EQUIV_DIR)
	@NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) flow/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -5 $(EQUIV_DIR)/netlist.log; exit 1; }
	@grep -h "^netlist:" $(EQUIV_DIR)/netlist.log

# The own checks read the changed layout and sign-off's parasitics of it, with the change's multicycle paths
CHECK_MODES := func=constraints/dcoh_func.sdc,$(E2_SDC) shift=constraints/dcoh_shift.sdc capture=constraints/dcoh_capture.sdc
CHECK_ENV := CHECK_LAYOUT=$(FINAL).odb CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CHECK_MODES="$(CHECK_MODES)"

# Whole sign-off on the final layout, then every own check; each step runs even after another fails
SIGNOFF_STEPS := signoff-run check-clocks check-clock-slew check-util check-vt check-scan check-scan-enable \
  check-capture check-reset4 depths check-power cases-layout
signoff: $(FINAL).gds
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Extra flags for the whole run, such as --record or --release
SIGNOFF_FLAGS ?=

signoff-run: $(E2_DIR)/rtl/files.f $(E2_NETLIST)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# Release 1.4's configuration on layout E1, outside make signoff
signoff-e1: $(ECO).gds
	signoff run $(E1_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/dcoh_eco

check-clocks:
	$(CHECK_ENV) tools/run_pnr.sh scripts/check_clocks.tcl

check-clock-slew:
	$(CHECK_ENV) tools/run_pnr.sh scripts/check_clock_slew.tcl

check-util:
	$(PYTHON) scripts/check_util.py --def $(PLACED).def

check-vt:
	$(PYTHON) scripts/check_vt.py --def $(FINAL).def

check-scan:
	$(PYTHON) scripts/scan_chains.py --def $(FINAL).def --out $(CHECKS)/scan_chains.txt
	$(PYTHON) tests/scan/run_scan.py --netlist $(FINAL).v --chains $(CHECKS)/scan_chains.txt --work $(CHECKS)/scan_shift

# The proof behind the shift mode's false paths into the scan flops' D pins (constraints/dcoh_shift.sdc)
check-scan-enable:
	$(PYTHON) scripts/check_scan_enable.py --netlist $(FINAL).v --json $(CHECKS)/scan_enable.json

# Release 1.3's change, E1 against F10: only the leaf gates' SE pins moved, each from scan_mode to scan_en
check-eco-netlist:
	$(PYTHON) scripts/check_eco_netlist.py --start $(PRE_ECO).v --changed $(ECO).v --json $(CHECKS)/eco_netlist.json

# One capture pulse on the final netlist, against the synthesized netlist before scan insertion
CAPTURE_SEEDS := 1 2 3 4
check-capture:
	@for seed in $(CAPTURE_SEEDS); do \
	  $(PYTHON) tests/capture/run_capture.py --netlist $(FINAL).v --reference $(E2_NETLIST) --chains $(CHECKS)/scan_chains.txt --seed $$seed \
	    --work $(CHECKS)/capture/seed_$$seed || exit 1; \
	done

check-reset4: $(E2_NETLIST)
	$(PYTHON) tests/reset4/run_reset4.py --files $(E2_DIR)/rtl/files.f --work $(CHECKS)/reset4_rtl
	$(PYTHON) tests/reset4/run_reset4.py --netlist $(E2_NETLIST) --work $(CHECKS)/reset4_synth

check-power:
	NETLIST=$(FINAL).v DESIGN_JSON=$(E2_DIR)/design.json tools/gate_vcd.sh idle
	NETLIST=$(FINAL).v DESIGN_JSON=$(E2_DIR)/design.json tools/gate_vcd.sh workload
	$(CHECK_ENV) tools/run_pnr.sh scripts/power_ratio.tcl

cases-layout:
	$(CHECK_ENV) ECO_LAYOUT=$(FINAL) PRE_ECO=$(PRE_ECO) tests/cases/run_cases.sh layout

# Views for the top: GDS, abstract, netlist, parasitics, constraints, a timing model for each mode and corner, the
# clock latencies and the cross-domain slacks, each mode and corner in sessions of its own; then the models are
# checked against the block. HANDOFF_RUN names the layout's run in the tables, for example HANDOFF_RUN=F5.
HANDOFF_RUN ?=
handoff: $(FINAL).gds
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs
	cp $(FINAL).gds $(HANDOFF_DIR)/dcoh.gds
	cp $(FINAL).v $(HANDOFF_DIR)/dcoh.v
	@{ echo "run	$(if $(HANDOFF_RUN),$(HANDOFF_RUN),unnamed)"; \
	  for file in $(FINAL).def $(FINAL).gds $(FINAL).v; do echo "sha256	$$(sha256sum $$file | cut -c1-64)	$$file"; done; \
	} > $(HANDOFF_DIR)/layout.txt
	@HANDOFF_DB=$(FINAL).odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" CHECK_MODES="$(CHECK_MODES)" \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/logs/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/views.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF_DIR)/logs/views.log
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    for view in timing signoff; do \
	      log=$(HANDOFF_DIR)/logs/$${view}_$${mode}_$$corner.log; \
	      HANDOFF_DB=$(FINAL).odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner CHECK_MODES="$(CHECK_MODES)" \
	        $(PNR) flow/handoff_$$view.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	      grep -h "^handoff:" $$log; \
	    done; \
	  done; \
	done
	@# Gather the clock latencies of every mode and corner into one table for the top
	@{ head -1 $(HANDOFF_DIR)/latency_$(firstword $(HANDOFF_MODES))_$(firstword $(HANDOFF_CORNERS)).tsv; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    tail -n +2 $(HANDOFF_DIR)/latency_$${mode}_$$corner.tsv; \
	  done; done; } > $(HANDOFF_DIR)/clock_latency.tsv
	@awk -F'\t' '{ printf "%-6s %-6s %-9s %9s %8s %8s %8s %8s %8s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$10 }' \
	  $(HANDOFF_DIR)/clock_latency.tsv > $(HANDOFF_DIR)/clock_latency.txt
	@echo "handoff: wrote $(HANDOFF_DIR)/clock_latency.txt"
	$(PYTHON) scripts/crossing_table.py --handoff $(HANDOFF_DIR) --out $(HANDOFF_DIR)/crossings.rst
	$(MAKE) --no-print-directory check-timing-model

# The timing models against the block on its own extracted parasitics, at the slow and the fast corner
check-timing-model:
	CHECK_MODELS=$(HANDOFF_DIR) CHECK_LAYOUT=$(FINAL).odb CHECK_OUT=$(HANDOFF_DIR)/validation CHECK_MODES="$(CHECK_MODES)" \
	  tools/run_pnr.sh scripts/check_timing_model.tcl > $(HANDOFF_DIR)/logs/validation.log 2>&1; \
	  status=$$?; grep -hE "FAIL|^(func|shift|capture|mode) |^TIMING MODEL" $(HANDOFF_DIR)/logs/validation.log; exit $$status

# The table of cross-domain path groups in doc/, from the last hand-off
doc-crossings:
	$(PYTHON) scripts/crossing_table.py --handoff $(HANDOFF_DIR) --out doc/crossings.rst

# Protocol models, outside CI
model:
	model/run_models.sh
