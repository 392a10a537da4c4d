# FOUR-STATE RESET CHECK
# No control output of the block may be unknown after reset; the simulator runs in four states, once
# at each grade's core clock period (RESET_X_PERIODS, in ns), and each run must report that period.
RESET_X_DIR := build/reset_x
RESET_X_PERIODS ?= 1.25 1.111

$(RESET_X_DIR)/files.f: $(wildcard rtl/*.sv rtl/*/*.sv sim/*.sv) tests/reset/reset_x_tb.sv
	mkdir -p $(RESET_X_DIR)
	{ find rtl -name '*_pkg.sv' | sort; \
	  find rtl -name '*.sv' ! -name '*_pkg.sv' | sort; \
	  echo sim/fakeram_256x128.sv; echo sim/fakeram_256x64.sv; echo sim/icg_cell.sv; \
	  echo tests/reset/reset_x_tb.sv; } > $@

.PHONY: check-reset-x
check-reset-x: $(RESET_X_DIR)/files.f
	@for period in $(RESET_X_PERIODS); do \
	  log=$(RESET_X_DIR)/run_$$period.log; \
	  ps=$$(python3 -c "p = $$period * 1000; print(round(p) if abs(p - round(p)) < 1e-6 else 'none')"); \
	  [ "$$ps" != none ] || { echo "check-reset-x: $$period ns is no whole number of picoseconds"; exit 1; }; \
	  poppy sim -f $< --top reset_x_tb +period_ns=$$period > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  grep -qx "RESET X clock period $$ps ps" $$log || { echo "check-reset-x: the run at $$period ns did not run at $$ps ps"; tail -n 5 $$log; exit 1; }; \
	  grep -qx 'RESET X PASS' $$log || { tail -n 5 $$log; exit 1; }; \
	  echo "check-reset-x: RESET X PASS at $$period ns"; \
	done
