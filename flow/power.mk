# POWER BREAKDOWN
# Tables of a finished sign-off run and its layouts, one folder a
# configuration. POWER_FROM is the build folder that holds signoff/, synth/
# and the routed layouts (a release run's copy can be named instead).
POWER_FROM    ?= build
POWER_OUT     ?= $(BUILD_DIR)/power/breakdown
POWER_CONFIGS := plp_slice plp_slice_900 plp_top plp_top_900 plp_top_b plp_top_b_900
POWER_LEFS     = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: power-breakdown
power-breakdown: $(foreach config,$(POWER_CONFIGS),$(POWER_OUT)/$(config)/split.tsv $(POWER_OUT)/$(config)/clock_tree.tsv)

# power_config(configuration, level, layout, extra LEF)
define power_config
$(POWER_OUT)/$1/split.tsv: scripts/power_breakdown.py $(POWER_FROM)/signoff/$1/report.json $(POWER_FROM)/signoff/$1/power/instances.tsv \
  $(POWER_FROM)/signoff/$1/activity/activity.tcl $(POWER_FROM)/synth/$2/synth.v $(POWER_FROM)/$3/final.v $4
	python3 scripts/power_breakdown.py $(POWER_FROM)/signoff/$1 --level $2 --synth $(POWER_FROM)/synth/$2/synth.v \
	  --netlist $(POWER_FROM)/$3/final.v $(addprefix --lef ,$(POWER_LEFS) $4) --out $(POWER_OUT)/$1

$(POWER_OUT)/$1/clock_tree.tsv: scripts/clock_tree_report.tcl $(POWER_FROM)/$3/final.def $4
	mkdir -p $$(@D)
	DEF_FILE=$(POWER_FROM)/$3/final.def TREE_FILE=$$@.new EXTRA_LEFS="$4" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_TOOL) -threads 4 -no_splash -exit -no_init scripts/clock_tree_report.tcl > $(POWER_OUT)/$1/clock_tree.log 2>&1 \
	  || { tail -5 $(POWER_OUT)/$1/clock_tree.log; exit 1; }
	grep -q '^CLOCK TREE REPORT' $(POWER_OUT)/$1/clock_tree.log
	mv $$@.new $$@
endef

$(eval $(call power_config,plp_slice,plp_slice,plp_slice,))
$(eval $(call power_config,plp_slice_900,plp_slice,plp_slice,))
$(foreach config,plp_top plp_top_900,$(eval $(call power_config,$(config),plp_top,plp_top,$(POWER_FROM)/plp_slice/views/plp_slice.lef)))
$(foreach config,plp_top_b plp_top_b_900,$(eval $(call power_config,$(config),plp_top,plp_top_b,$(POWER_FROM)/plp_slice/views/plp_slice.lef)))
