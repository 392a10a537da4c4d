# METAL-ONLY ECO
# A written change (flow/eco/metal.tcl reads the format) is made on a level's
# routed database with spare cells and new wires alone. The result is
# extracted, timed at every corner in both modes, each in a session of its
# own, next to the start layout's timing of the same pins, and streamed.
# No level uses these macros at present. They are kept for the next fix
# with spare cells.
ECO_SESSIONS := $(foreach corner,ss tt ff,$(foreach mode,func shift,$(corner)_$(mode)))

# eco_stage(name, level, start folder, ECO file)
define eco_stage
$1_ENV    = $$($2_ENV) LEVEL=$2 START_DB=$3/final.odb ECO_FILE=$4
$1_INPUTS = $$($2_INPUTS)

$(call layout_step,$1,eco,flow/eco/metal.tcl,$3/final.odb $4,$(BUILD_DIR)/$1/final.odb)
$(BUILD_DIR)/$1/reports/eco_pins.txt $(BUILD_DIR)/$1/reports/eco_changes.txt: $(BUILD_DIR)/$1/final.odb ;
endef

# eco_timing(name, start folder, session): the ECO's layout and the start's
define eco_timing
$(call layout_step,$1,timing_$3,flow/eco/timing.tcl,$(BUILD_DIR)/$1/final.odb $(BUILD_DIR)/$1/final.spef $(BUILD_DIR)/$1/reports/eco_pins.txt,$(BUILD_DIR)/$1/reports/$3_summary.txt,CORNER=$(firstword $(subst _, ,$3)) SIGNOFF_MODE=$(lastword $(subst _, ,$3)) TIMING_SESSION=$3 TIMING_DB=$(BUILD_DIR)/$1/final.odb TIMING_SPEF=$(BUILD_DIR)/$1/final.spef)
$(call layout_step,$1,timing_before_$3,flow/eco/timing.tcl,$2/final.odb $2/final.spef $(BUILD_DIR)/$1/reports/eco_pins.txt,$(BUILD_DIR)/$1/reports/before_$3_summary.txt,CORNER=$(firstword $(subst _, ,$3)) SIGNOFF_MODE=$(lastword $(subst _, ,$3)) TIMING_SESSION=before_$3 TIMING_DB=$2/final.odb TIMING_SPEF=$2/final.spef)
endef

# eco_summary(name): the timing table, and every end's slack of the SS and
# FF sessions in one file, as the flow's stages write it
define eco_summary
$(BUILD_DIR)/$1/reports/eco_endpoints.tsv: $(BUILD_DIR)/$1/reports/eco_timing.txt
	cat $(foreach session,$(filter-out tt_%,$(ECO_SESSIONS)),$(BUILD_DIR)/$1/reports/$(session)_endpoints.tsv) > $$@.new
	mv $$@.new $$@

$(BUILD_DIR)/$1/reports/eco_timing.txt: $(BUILD_DIR)/$1/reports/eco_changes.txt scripts/eco_timing.py \
    $(foreach session,$(ECO_SESSIONS),$(BUILD_DIR)/$1/reports/$(session)_summary.txt $(BUILD_DIR)/$1/reports/before_$(session)_summary.txt)
	python3 scripts/eco_timing.py $(BUILD_DIR)/$1/reports $(ECO_SESSIONS) > $$@.new
	mv $$@.new $$@
	cat $$@
endef

# The gds macro's recipe, with the GDS's top cell named after the module
# that the DEF carries rather than after the build folder.
# eco_gds(name, module, extra LEFs, hardened block's GDS, its cell)
define eco_gds
$(BUILD_DIR)/$1/final.gds: $(BUILD_DIR)/$1/final.def $3 $4 scripts/merge_gds.py
	mkdir -p $(BUILD_DIR)/$1/gds $(BUILD_DIR)/$1/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/$1/gds/klayout.lyt --reference-dir $(BUILD_DIR)/$1 --lef-files $(KIT_LEFS) $3 \
	  > $(BUILD_DIR)/$1/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*$(if $5,|$5)' klayout -zz -rd design_name=$2 -rd in_def=$$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD_DIR)/$1/gds/klayout.lyt \
	  -rd out_file=$(if $4,$(BUILD_DIR)/$1/gds/without_blocks.gds,$$@) \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD_DIR)/$1/logs/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/$1/logs/gds.log; exit 1; }
	$(if $4,python3 scripts/merge_gds.py $(BUILD_DIR)/$1/gds/without_blocks.gds $4 --cell $5 -o $$@ \
	  >> $(BUILD_DIR)/$1/logs/gds.log 2>&1 || { tail -5 $(BUILD_DIR)/$1/logs/gds.log; exit 1; })
endef

# eco_level(name, level, start folder, ECO file, extra LEFs, hardened
# block's GDS, its cell). The extraction rule reads NAME_LEFS as it is
# called, so that is set first.
define eco_level
$(call eco_stage,$1,$2,$3,$4)
$$(foreach session,$(ECO_SESSIONS),$$(eval $$(call eco_timing,$1,$3,$$(session))))
$(call eco_summary,$1)
$(call extraction,$1,final)
$(call eco_gds,$1,$2,$5,$6,$7)
endef
