# Request-queue depths

# The block is built at the top's default of 4. The other depths run on copies of rtl/ with only that default
# changed (scripts/depth_rtl.py), since the testbench cannot override parameters. From release 1.5 every depth
# runs the snoop path patch and its bench (eco/e2.mk), and depth 4 is the patched copy of E2 itself.
DEPTH_DIR := build/depth
DEPTHS := 4 8 12
DEPTH_COPIES := 8 12
DEPTH_MORE := tb/runs_more.txt
# Runs that fail on a listed fault of the block
DEPTH_PENDING := signoff/pending
DEPTH_REPORTED := dcoh_h2d_queue.sv dcoh_regs.sv

# Patches of eco/ for each depth's RTL and bench, applied to its copy in this order
DEPTH_PATCHES := $(E2_PATCH)
DEPTH_BENCH_PATCHES := $(E2_BENCH_PATCH)

RTL_MODELS := $(shell test -f rtl/models.f && grep -v -e '^\s*\#' -e '^\s*//' -e '^\s*$$' rtl/models.f)
DEPTH_INPUTS := scripts/depth_rtl.py scripts/design_json.py rtl/files.f rtl/models.f $(RTL_FILES) $(RTL_MODELS) \
  design.json tb/runs.txt tb/gen_vectors.py model/dcoh_ref.py

# Depth 4 is the patched block itself, with sign-off's own design and vectors
DEPTH_CONFIG_4 := $(SIGNOFF_CONFIG)
DEPTH_DESIGN_4 := $(E2_DIR)/design.json
DEPTH_RTL_4 := $(E2_DIR)/rtl
DEPTH_BENCH_4 := $(E2_DIR)
DEPTH_VECTORS_4 := $(E2_DIR)/vectors
DEPTH_SYNTH_4 := $(E2_DIR)/synth/summary.txt

.PHONY: depths depth-rtl depth-bench depth-synth depth-summary $(foreach depth,$(DEPTHS),depth-bench-$(depth) depth-more-$(depth))

define depth_copy
DEPTH_CONFIG_$(1) := $(DEPTH_DIR)/d$(1)/signoff.toml
DEPTH_DESIGN_$(1) := $(DEPTH_DIR)/d$(1)/design.json
DEPTH_RTL_$(1) := $(DEPTH_DIR)/d$(1)/rtl
DEPTH_BENCH_$(1) := $(DEPTH_DIR)/d$(1)
DEPTH_VECTORS_$(1) := $(DEPTH_DIR)/d$(1)/vectors
DEPTH_SYNTH_$(1) := $(DEPTH_DIR)/d$(1)/synth/summary.txt

# Copy, design file, sign-off configuration and vectors
$(DEPTH_DIR)/d$(1)/stamps/rtl: FORCE
	@$(STAMP) $$@ $(DEPTH_INPUTS) $(wildcard tb/*.sv tb/*.py tb/*.sh tb/*.txt model/*) $(DEPTH_PATCHES) $(DEPTH_BENCH_PATCHES) $(E2_SDC)

$(DEPTH_DIR)/d$(1)/rtl/files.f: $(DEPTH_DIR)/d$(1)/stamps/rtl
	@echo "depth-rtl: writing the copy at depth $(1), log in $(DEPTH_DIR)/d$(1)/rtl.log"
	@$(PYTHON) scripts/depth_rtl.py --depth $(1) --out $(DEPTH_DIR)/d$(1) $(addprefix --patch ,$(DEPTH_PATCHES)) \
	  $(addprefix --bench-patch ,$(DEPTH_BENCH_PATCHES)) --sdc $(E2_SDC) \
	  > $(DEPTH_DIR)/d$(1)/rtl.log 2>&1 || { cat $(DEPTH_DIR)/d$(1)/rtl.log; rm -f $$<; exit 1; }
	@grep -h "^depth_rtl:" $(DEPTH_DIR)/d$(1)/rtl.log

# Synthesis of the copy, rerun only when the content of its sources changes
$(DEPTH_DIR)/d$(1)/stamps/synth: $(DEPTH_DIR)/d$(1)/rtl/files.f FORCE
	@$(STAMP) $$@ tools/synth.tcl $$< $(patsubst rtl/%,$(DEPTH_DIR)/d$(1)/rtl/%,$(RTL_FILES)) $(SDC_FILES) $(E2_SDC)

$(DEPTH_DIR)/d$(1)/1_synth.v: $(DEPTH_DIR)/d$(1)/stamps/synth
	@mkdir -p $(DEPTH_DIR)/d$(1)/synth
	@echo "depth-synth: running at depth $(1), log in $(DEPTH_DIR)/d$(1)/synth.log"
	@$(SYNTH) $(DEPTH_DIR)/d$(1)/synth $(DEPTH_DIR)/d$(1)/rtl/files.f $(THREADS) $(E2_SDC) > $(DEPTH_DIR)/d$(1)/synth.log 2>&1 \
	  || { tail -30 $(DEPTH_DIR)/d$(1)/synth.log; exit 1; }
	@cp $(DEPTH_DIR)/d$(1)/synth/dcoh.v $$@
	@$(PYTHON) scripts/cell_report.py $$@ | tee $(DEPTH_DIR)/d$(1)/synth/summary.txt
endef

$(foreach depth,$(DEPTH_COPIES),$(eval $(call depth_copy,$(depth))))

# Sign-off's design, bench and coverage groups on one depth, then the coverage of the depth-dependent files
define depth_bench
depth-bench-$(1): $(DEPTH_RTL_$(1))/files.f
	@mkdir -p $(DEPTH_DIR)/d$(1)
	@echo "depth-bench: sign-off bench and coverage at depth $(1), log in $(DEPTH_DIR)/d$(1)/signoff.log"
	@rm -f $(DEPTH_DIR)/d$(1)/coverage.txt
	@signoff run $(DEPTH_CONFIG_$(1)) --only design,bench,coverage --out $(DEPTH_DIR)/d$(1)/signoff \
	  > $(DEPTH_DIR)/d$(1)/signoff.log 2>&1; status=$$$$?; \
	  grep -hE "^(PASS|FAIL|ERROR|SIGNOFF)|^ +(fail|error) " $(DEPTH_DIR)/d$(1)/signoff.log; \
	  $(PYTHON) scripts/depth_coverage.py $(DEPTH_DIR)/d$(1)/signoff/coverage --design $(DEPTH_DESIGN_$(1)) \
	    --files $(addprefix $(DEPTH_RTL_$(1))/,$(DEPTH_REPORTED)) --out $(DEPTH_DIR)/d$(1)/coverage.txt \
	    || status=1; \
	  exit $$$$status

# The second run list on the simulator, beyond sign-off's twelve runs
depth-more-$(1): $(DEPTH_RTL_$(1))/files.f
	@test -f $(DEPTH_BENCH_$(1))/$(DEPTH_MORE) || { echo "depth-more: no $(DEPTH_BENCH_$(1))/$(DEPTH_MORE) to run at depth $(1)"; exit 1; }
	@mkdir -p $(DEPTH_DIR)/d$(1)
	@echo "depth-more: $(DEPTH_MORE) at depth $(1), log in $(DEPTH_DIR)/d$(1)/more.log"
	@TB_BUILD=$(DEPTH_DIR)/d$(1)/tbrun $(DEPTH_BENCH_$(1))/tb/run.sh --list $(DEPTH_BENCH_$(1))/$(DEPTH_MORE) \
	    --rtl $(DEPTH_RTL_$(1)) --vectors $(DEPTH_VECTORS_$(1)) \
	    --pending $(DEPTH_PENDING) \
	  > $(DEPTH_DIR)/d$(1)/more.log 2>&1; status=$$$$?; \
	  grep -hE "FAIL|passed, " $(DEPTH_DIR)/d$(1)/more.log; exit $$$$status
endef

$(foreach depth,$(DEPTHS),$(eval $(call depth_bench,$(depth))))

depth-rtl: $(E2_DIR)/rtl/files.f $(foreach depth,$(DEPTH_COPIES),$(DEPTH_DIR)/d$(depth)/rtl/files.f)

# Every depth and list runs even after another fails
depth-bench: depth-rtl
	@failed=""; \
	for depth in $(DEPTHS); do \
	  for step in depth-bench-$$depth depth-more-$$depth; do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	    echo "depth-bench: $$step took $$(( $$(date +%s) - start )) s"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "depth-bench: failed:$$failed"; exit 1; fi

# One depth after the other, each with the full thread count
depth-synth: depth-rtl
	@for depth in $(DEPTH_COPIES); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $(DEPTH_DIR)/d$$depth/1_synth.v || exit 1; \
	  echo "depth-synth: depth $$depth took $$(( $$(date +%s) - start )) s"; \
	done

depth-summary:
	@$(PYTHON) scripts/depth_summary.py --more $(DEPTH_MORE) \
	  $(foreach depth,$(DEPTHS),--depth $(depth):$(DEPTH_DIR)/d$(depth):$(DEPTH_SYNTH_$(depth)))

depths:
	@failed=""; \
	for step in depth-rtl depth-bench depth-synth; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory depth-summary || failed="$$failed depth-summary"; \
	if [ -n "$$failed" ]; then echo "depths: failed:$$failed"; exit 1; fi; \
	echo "depths: every run passed at every depth, or failed as signoff/pending lists it"
