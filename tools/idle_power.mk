# IDLE POWER
# Idle power of each level from a simulation of its final gate-level netlist: clk at the grade's period,
# ring_clk at 10 ns, both resets released and every other input held. IDLE_FROM is the build folder whose
# layouts are measured, and the results go to IDLE_DIR.
IDLE_FROM            ?= $(BUILD_DIR)
IDLE_PERIODS         ?= 1.25 1.111
IDLE_DIR             ?= $(BUILD_DIR)/power/idle
IDLE_CYCLES          ?= 2000
IDLE_SETTLE          ?= 200
POWER_UNANNOTATED_MAX ?= 1.0
POWER_THREADS        ?= 4
POWER_MODELS         := $(BUILD_DIR)/power/models

POWER_SIM_OPTIONS = -nospecify -initreg random:1 --x-initial 0 --threads $(POWER_THREADS)
POWER_LAYOUT_TOOL = laypnr -no_splash -exit -threads $(POWER_THREADS)

# CELL MODELS
# The kit has simulation models of its RVT cells only; the LVT and SLVT ones are renamed copies. The
# simulator leaves the ports of `celldefine cells out of its dump, and the timer reads activity per cell
# pin, so the copies drop `celldefine. sim/icg_cell.sv stands in for ICGx1_ASAP7_75t_L. The empty
# physical cells are for netlists written from a database, which hold the tap cells.
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)

$(POWER_MODELS)/inputs.sum: $(KIT_CELL_MODELS) FORCE
	$(stamp_inputs)

$(POWER_MODELS)/models.f: $(POWER_MODELS)/inputs.sum
	test -n "$(filter %_RVT_TT_201020.v,$(KIT_CELL_MODELS))" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -f $(@D)/*.v $@ $@.new
	for file in $(KIT_CELL_MODELS); do \
	  for vt in R L SL; do \
	    copy=$(abspath $(@D))/$$(basename $$file .v)_$$vt.v; \
	    sed -e '/^`celldefine/d' -e '/^`endcelldefine/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file \
	      | awk '/^module ICGx1_ASAP7_75t_L[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	mv $@.new $@

# GATE-LEVEL SIMULATION
# Flops start at random values and the SRAM models at zero, so that no unknown enters the dump. The VCD
# covers the idle window alone, and the run must report the period that it was given.
POWER_SIM_MODELS := sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/icg_cell.sv

# idle_simulation(top, period)
define idle_simulation
$(IDLE_DIR)/sim/$1_$2/idle.vcd: $(POWER_MODELS)/models.f $(POWER_SIM_MODELS) $(IDLE_FROM)/plp_slice/final.v \
  $(IDLE_FROM)/$1/final.v tests/power/idle_tb.sv
	rm -rf $$(@D)
	mkdir -p $$(@D)
	{ cat $(POWER_MODELS)/models.f; echo $(POWER_SIM_MODELS) | tr ' ' '\n'; \
	  echo $(abspath $(IDLE_FROM))/plp_slice/final.v; echo $(abspath $(IDLE_FROM))/$1/final.v; \
	  echo tests/power/idle_tb.sv; } > $$(@D)/files.f
	ps=$$$$(python3 -c "p = $2 * 1000; print(round(p) if abs(p - round(p)) < 1e-6 else 'none')"); \
	  [ "$$$$ps" != none ] || { echo "idle-power: $2 ns is no whole number of picoseconds"; exit 1; }; \
	  poppy sim -f $$(@D)/files.f --top idle_tb $(POWER_SIM_OPTIONS) +period_ns=$2 +idle_cycles=$(IDLE_CYCLES) \
	    +settle_cycles=$(IDLE_SETTLE) +dump=$$@.new > $$(@D)/sim.log 2>&1 || { tail -n 5 $$(@D)/sim.log; exit 1; }; \
	  grep -qx "IDLE clock period $$$$ps ps" $$(@D)/sim.log || { echo "idle-power: the run did not run at $2 ns"; exit 1; }; \
	  grep -qx 'IDLE PASS' $$(@D)/sim.log || { tail -n 5 $$(@D)/sim.log; exit 1; }
	grep '^IDLE window' $$(@D)/sim.log
	mv $$@.new $$@
endef

$(foreach top,plp_top plp_top_b,$(foreach period,$(IDLE_PERIODS),$(eval $(call idle_simulation,$(top),$(period)))))

# POWER PER LEVEL
# The slice is measured in u_slice0 of revision A's run. Each top counts its own cells and the manifest SRAMs;
# its slices are left out, since the slice level measures them.
PLATFORM_NLDM := $(PLATFORM_DIR)/lib/NLDM
power_libs = $(if $(filter plp_slice,$1),$(PLATFORM_NLDM)/fakeram_256x128.lib,$(PLATFORM_NLDM)/fakeram_256x64.lib $2/plp_slice/views/plp_slice_tt.lib)

# power_run(level, database, parasitics, SPEF, VCD, scope, period, folder, excluded cells, table, layouts, clocks)
define power_run
	rm -rf $8
	mkdir -p $8
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_MACRO_LIBS="$(call power_libs,$1,$(11))" POWER_CLOCKS=$(or $(12),propagated) \
	  POWER_DB=$2 POWER_PARASITICS=$3 \
	  POWER_SPEF=$4 POWER_VCD=$5 POWER_SCOPE=$6 POWER_PERIOD=$7 POWER_OUT=$8 \
	  $(POWER_LAYOUT_TOOL) scripts/power.tcl > $8/power.log 2>&1 || { tail -n 5 $8/power.log; exit 1; }
	python3 scripts/power_table.py table --run $8 $(addprefix --exclude-cell ,$9) \
	  --unannotated-max $(POWER_UNANNOTATED_MAX) --output $(10)
endef

# idle_level(level, top, scope, period, excluded cells)
define idle_level
$(IDLE_DIR)/$1_$4.tsv: $(IDLE_DIR)/sim/$2_$4/idle.vcd $(IDLE_FROM)/$1/final.odb $(IDLE_FROM)/$1/final.spef \
  $(call power_libs,$1,$(IDLE_FROM)) scripts/power.tcl scripts/power_table.py
	$$(call power_run,$1,$(IDLE_FROM)/$1/final.odb,spef,$(IDLE_FROM)/$1/final.spef,$$<,$3,$4,$(IDLE_DIR)/$1_$4,$5,$$@,$(IDLE_FROM))
endef

$(foreach period,$(IDLE_PERIODS),$(eval $(call idle_level,plp_slice,plp_top,idle_tb/dut/u_slice0,$(period),)))
$(foreach period,$(IDLE_PERIODS),$(eval $(call idle_level,plp_top,plp_top,idle_tb/dut,$(period),plp_slice)))
$(foreach period,$(IDLE_PERIODS),$(eval $(call idle_level,plp_top_b,plp_top_b,idle_tb/dut,$(period),plp_slice)))

IDLE_ENTRIES := $(foreach level,plp_slice plp_top plp_top_b,$(foreach period,$(IDLE_PERIODS),\
  $(level):$(period):$(IDLE_DIR)/$(level)_$(period).tsv:$(IDLE_DIR)/$(level)_$(period)))

$(IDLE_DIR)/summary.tsv: $(foreach entry,$(IDLE_ENTRIES),$(word 3,$(subst :, ,$(entry))))
	python3 scripts/power_table.py summary --output $@ $(IDLE_ENTRIES)

.PHONY: idle-power
idle-power: $(IDLE_DIR)/summary.tsv

# STAGE ESTIMATE
# The testbench's workload (or POWER_TEST) on one level's netlist at a layout stage, written from that
# stage's database; the other levels run their final netlists. The dump module is bound into the testbench,
# which stays as it is, and the VCD covers the whole run, as at sign-off. A placed stage takes estimated
# wires, the globally routed one wires along its routes, and a routed one its SPEF.
POWER_FROM    ?= $(BUILD_DIR)
POWER_LEVEL   ?= plp_slice
POWER_STAGE   ?= 6_placed
POWER_TEST    ?= workload
POWER_PERIOD  ?= 1.111
POWER_DIR     ?= $(BUILD_DIR)/power/estimate/$(POWER_LEVEL)_$(POWER_STAGE)_$(POWER_PERIOD)
POWER_CONFIG  ?= $(POWER_LEVEL)$(if $(filter 1.111,$(POWER_PERIOD)),_900)
POWER_SIGNOFF ?= $(POWER_FROM)/signoff/$(POWER_CONFIG)/report.json
POWER_CLOCKS  ?= $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_%,$(POWER_STAGE)),ideal,propagated)
POWER_PARASITICS ?= $(if $(filter final 9_route,$(POWER_STAGE)),spef,$(if $(filter 8_groute,$(POWER_STAGE)),global_routing,placement))

POWER_STAGE_DB    := $(POWER_FROM)/$(POWER_LEVEL)/$(POWER_STAGE).odb
POWER_STAGE_SPEF  := $(if $(filter spef,$(POWER_PARASITICS)),$(POWER_FROM)/$(POWER_LEVEL)/$(POWER_STAGE).spef)
POWER_SLICE_NETLIST := $(if $(filter plp_slice,$(POWER_LEVEL)),$(POWER_DIR)/netlist.v,$(abspath $(POWER_FROM))/plp_slice/final.v)
POWER_TOP_NETLIST   := $(if $(filter plp_slice,$(POWER_LEVEL)),$(abspath $(POWER_FROM))/plp_top/final.v,$(POWER_DIR)/netlist.v)
POWER_SCOPE         := plp_tb/dut$(if $(filter plp_slice,$(POWER_LEVEL)),/u_slice0)
POWER_EXCLUDED      := $(if $(filter plp_slice,$(POWER_LEVEL)),,plp_slice)

$(POWER_DIR)/netlist.v: $(POWER_STAGE_DB)
	mkdir -p $(@D)
	POWER_DB=$< POWER_NETLIST=$@.new $(POWER_LAYOUT_TOOL) scripts/stage_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 5 $(@D)/netlist.log; exit 1; }
	mv $@.new $@

$(POWER_DIR)/sim/run.vcd: $(POWER_MODELS)/models.f $(POWER_SIM_MODELS) $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) \
  tb/plp_tb.sv tests/power/power_dump.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	{ cat $(POWER_MODELS)/models.f; echo $(POWER_SIM_MODELS) $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) \
	  tb/plp_tb.sv tests/power/power_dump.sv | tr ' ' '\n'; } > $(@D)/files.f
	poppy sim -f $(@D)/files.f --top plp_tb $(POWER_SIM_OPTIONS) +test=$(POWER_TEST) +period_ns=$(POWER_PERIOD) \
	  +dump=$@.new > $(@D)/sim.log 2>&1 || { grep -m 1 'BENCH FAIL' $(@D)/sim.log || tail -n 5 $(@D)/sim.log; exit 1; }
	grep -v '^poppy' $(@D)/sim.log | tail -n 1 | grep -qx 'BENCH PASS' || { tail -n 5 $(@D)/sim.log; exit 1; }
	grep '^FIGURE' $(@D)/sim.log || true
	mv $@.new $@

$(POWER_DIR).tsv: $(POWER_DIR)/sim/run.vcd $(POWER_STAGE_DB) $(POWER_STAGE_SPEF) \
  $(call power_libs,$(POWER_LEVEL),$(POWER_FROM)) scripts/power.tcl scripts/power_table.py
	$(call power_run,$(POWER_LEVEL),$(POWER_STAGE_DB),$(POWER_PARASITICS),$(POWER_STAGE_SPEF),$<,$(POWER_SCOPE),$(POWER_PERIOD),$(POWER_DIR)/power,$(POWER_EXCLUDED),$@,$(POWER_FROM),$(POWER_CLOCKS))

.PHONY: power-estimate
power-estimate: $(POWER_DIR).tsv
	python3 scripts/power_table.py compare --table $< --limits signoff/$(POWER_CONFIG).limits.toml \
	  --instances $(POWER_DIR)/power/instances.tsv $(if $(wildcard $(POWER_SIGNOFF)),--signoff $(POWER_SIGNOFF))
