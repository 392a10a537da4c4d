# FOUR-STATE RESET CHECK
# No control output of the block may be unknown after reset; the simulator runs in four states.
RESET_X_DIR := build/reset_x

$(RESET_X_DIR)/files.f: $(wildcard rtl/*.sv rtl/*/*.sv sim/*.sv) tests/reset/reset_x_tb.sv
	mkdir -p $(RESET_X_DIR)
	{ find rtl -name '*_pkg.sv' | sort; \
	  find rtl -name '*.sv' ! -name '*_pkg.sv' | sort; \
	  echo sim/fakeram_256x128.sv; echo sim/fakeram_256x64.sv; echo sim/icg_cell.sv; \
	  echo tests/reset/reset_x_tb.sv; } > $@

.PHONY: check-reset-x
check-reset-x: $(RESET_X_DIR)/files.f
	poppy sim -f $< --top reset_x_tb > $(RESET_X_DIR)/run.log 2>&1 || { tail -n 5 $(RESET_X_DIR)/run.log; exit 1; }
	@grep -qx 'RESET X PASS' $(RESET_X_DIR)/run.log || { tail -n 5 $(RESET_X_DIR)/run.log; exit 1; }
	@echo "check-reset-x: RESET X PASS"
