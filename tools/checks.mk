# REVISIONS AND GRADES
# The checks take revision A; TOP_LEVEL=plp_top_b runs them on revision B,
# and CHECK_PERIOD picks the grade (in the Makefile). Each revision and grade
# has result folders of its own.
TOP_LEVEL ?= plp_top
LEVEL_SUFFIX := $(patsubst plp_top%,%,$(TOP_LEVEL))

# FLAT TIMING
# Both routed netlists, linked with the slice's parasitics under each copy's
# path and timed with the top's constraints, in one session for each mode
# and corner. Every session runs, and any failure fails the target.
FLAT_DIR        ?= $(BUILD_DIR)/checks/flat$(LEVEL_SUFFIX)$(GRADE_SUFFIX)
FLAT_SDC        ?= constraints/plp_top.sdc
FLAT_SESSIONS   := func_ss func_ff shift_ss shift_ff
FLAT_SKEW_LIMIT ?= 25
FLAT_INPUTS     := $(foreach file,final.v final.spef,$(BUILD_DIR)/plp_slice/$(file) $(BUILD_DIR)/$(TOP_LEVEL)/$(file)) \
  $(KIT_SEQ_LIBS)

.PHONY: check-flat
check-flat: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLAT_SDC)
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(FLAT_DIR)/$$session.log; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) KIT_LIBERTY=$(KIT_LIBERTY) LAYOUT_SETTINGS='$(LAYOUT_SETTINGS)' CORE_PERIOD=$(CHECK_PERIOD) \
	    SIGNOFF_MODE=$${session%_*} CORNER=$${session#*_} \
	    SLICE_NETLIST=$(BUILD_DIR)/plp_slice/final.v SLICE_SPEF=$(BUILD_DIR)/plp_slice/final.spef \
	    TOP_NETLIST=$(BUILD_DIR)/$(TOP_LEVEL)/final.v TOP_SPEF=$(BUILD_DIR)/$(TOP_LEVEL)/final.spef \
	    SDC_FILE=$(FLAT_SDC) REPORT_DIR=$(FLAT_DIR) PORT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	    timeout 1200 laypnr -threads 4 -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^FLAT TIMING (PASS|FAIL)' $$log); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "FLAT TIMING PASS $$session" ]; then \
	    echo "$$verdict"; \
	  else \
	    failed=1; \
	    echo "$${verdict:-FLAT TIMING FAIL $$session: no verdict (exit $$code), see $$log}"; \
	    grep -m 1 '^Error' $$log; \
	  fi; \
	done; \
	exit $$failed

# SCAN SHIFT
# The routed netlists of both levels, simulated in four states with the
# kit's cell models and the SRAM models of the testbench.
SCAN_DIR   ?= $(BUILD_DIR)/scan$(LEVEL_SUFFIX)
SCAN_SLICE ?= $(BUILD_DIR)/plp_slice/final.v
SCAN_TOP   ?= $(BUILD_DIR)/$(TOP_LEVEL)/final.v

.PHONY: check-scan
check-scan: $(SCAN_SLICE) $(SCAN_TOP) scripts/check_scan.py
	python3 scripts/check_scan.py --work $(SCAN_DIR) --slice $(SCAN_SLICE) --top $(SCAN_TOP) --top-level $(TOP_LEVEL) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --srams sim/fakeram_256x128.sv sim/fakeram_256x64.sv \
	  --simulator 'timeout 1800 poppy sim --threads 4 -nospecify --timescale 1ns/1ps'

# SLICE PORT-REGISTER SKEW
# The routed slice alone, one timing session for each corner.
SLICE_SKEW_DIR ?= $(BUILD_DIR)/checks/slice_skew$(GRADE_SUFFIX)

.PHONY: check-slice-skew
check-slice-skew: $(BUILD_DIR)/plp_slice/final.odb $(BUILD_DIR)/plp_slice/final.spef scripts/slice_port_skew.tcl $(KIT_SEQ_LIBS)
	mkdir -p $(SLICE_SKEW_DIR)
	@failed=0; \
	for corner in ss ff; do \
	  log=$(SLICE_SKEW_DIR)/$$corner.log; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) KIT_LIBERTY=$(KIT_LIBERTY) LAYOUT_SETTINGS='$(LAYOUT_SETTINGS)' CORE_PERIOD=$(CHECK_PERIOD) \
	    CORNER=$$corner LAYOUT=$(BUILD_DIR)/plp_slice PORT_SKEW_LIMIT=25 \
	    timeout 600 laypnr -threads 4 -no_splash -exit scripts/slice_port_skew.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^PORT SKEW (PASS|FAIL)' $$log || { echo "PORT SKEW FAIL $$corner: no verdict, see $$log"; failed=1; }; \
	done; \
	exit $$failed

# SLICE HOLD BUDGETS
# The earliest arrival at every slice input pin in each revision's routed top
# at FF (scripts/slice_budgets.tcl, one session a revision), from which
# make slice-budgets writes the slice's budgets and make slice-budget-report
# lists the pins where the committed ones exceed these layouts' arrivals
# (scripts/slice_budgets.py).
BUDGET_DIR    ?= $(BUILD_DIR)/checks/budgets
BUDGET_TABLES := $(BUDGET_DIR)/plp_top.tsv $(BUDGET_DIR)/plp_top_b.tsv

$(BUDGET_DIR)/%.tsv: $(BUILD_DIR)/%/final.odb $(BUILD_DIR)/%/final.spef $(SLICE_VIEWS) scripts/slice_budgets.tcl \
    constraints/plp_top.sdc $(KIT_SEQ_LIBS)
	mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) KIT_LIBERTY=$(KIT_LIBERTY) LAYOUT_SETTINGS='$(LAYOUT_SETTINGS)' LAYOUT=$(BUILD_DIR)/$* SLICE_VIEWS=$(BUILD_DIR)/plp_slice/views \
	  SDC_FILE=constraints/plp_top.sdc OUTPUT=$@.new \
	  timeout 900 laypnr -threads 4 -no_splash -exit scripts/slice_budgets.tcl > $(BUDGET_DIR)/$*.log 2>&1 \
	  || { tail -5 $(BUDGET_DIR)/$*.log; exit 1; }
	mv $@.new $@

.PHONY: slice-budgets slice-budget-report
slice-budgets: $(BUDGET_TABLES) scripts/slice_budgets.py
	python3 scripts/slice_budgets.py A=$(BUDGET_DIR)/plp_top.tsv B=$(BUDGET_DIR)/plp_top_b.tsv --margin $(SLICE_BUDGET_MARGIN)

slice-budget-report: $(BUDGET_TABLES) scripts/slice_budgets.py
	python3 scripts/slice_budgets.py A=$(BUDGET_DIR)/plp_top.tsv B=$(BUDGET_DIR)/plp_top_b.tsv --margin 0 --compare
