SIM_DIR   ?= build/sim
SIM_PERIOD ?= 1.25
SIM_RUNS  := workload budget host replay replay_holdup core_reset ring_reset die_busy registers random1 random2 counterexamples
SIM_ARGS_random1 := +test=random +seed=1
SIM_ARGS_random2 := +test=random +seed=2
SIM_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv sim/*.sv tb/*.sv)

# Packages first, then the rest of the RTL, the SRAM and clock gate models, the testbench.
# SIM_RTL_OVERRIDE=DIR takes DIR/rtl/PATH for rtl/PATH where it exists (an earlier release's files unpacked from
# its commit, say), and fails on a file of DIR that replaces none of rtl/.
SIM_RTL_OVERRIDE ?=

$(SIM_DIR)/files.f: $(SIM_SOURCES) FORCE
	mkdir -p $(SIM_DIR)
	@if [ -n "$(SIM_RTL_OVERRIDE)" ]; then \
	  test -n "$$(cd $(SIM_RTL_OVERRIDE) && find rtl -name '*.sv')" || { echo "$(SIM_RTL_OVERRIDE) holds no rtl/*.sv"; exit 1; }; \
	  for file in $$(cd $(SIM_RTL_OVERRIDE) && find rtl -name '*.sv'); do \
	    test -f $$file || { echo "$(SIM_RTL_OVERRIDE)/$$file replaces no file of rtl/"; exit 1; }; \
	  done; \
	fi
	{ find rtl -name '*_pkg.sv' | sort; \
	  find rtl -name '*.sv' ! -name '*_pkg.sv' | sort; \
	  echo sim/fakeram_256x128.sv; echo sim/fakeram_256x64.sv; echo sim/icg_cell.sv; \
	  echo tb/plp_tb.sv; } | while read file; do \
	    if [ -n "$(SIM_RTL_OVERRIDE)" ] && [ -f "$(SIM_RTL_OVERRIDE)/$$file" ]; then echo "$(SIM_RTL_OVERRIDE)/$$file"; \
	    else echo "$$file"; fi; done > $@

sim: $(addprefix sim-,$(SIM_RUNS))

# Four-state run of the testbench; poppy exits 1 on $error, and the last line must be BENCH PASS.
sim-%: $(SIM_DIR)/files.f
	poppy sim -f $< --top plp_tb --threads 4 $(or $(SIM_ARGS_$*),+test=$*) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/$*.log 2>&1 || { grep -m 1 'BENCH FAIL' $(SIM_DIR)/$*.log; exit 1; }
	@grep -v '^poppy' $(SIM_DIR)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	@echo "sim-$*: BENCH PASS"

.PHONY: sim
