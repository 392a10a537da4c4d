# METAL-ONLY ECO
# A written change (flow/eco/metal.tcl reads the format) is made on a level's
# routed database with spare cells and new wires alone. The result is
# extracted, timed at every corner in both modes, each in a session of its
# own, next to the start layout's timing of the same pins, and streamed.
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

# BASE
# Every fix starts from release 1.2's routed layouts, rebuilt from release
# 1.2's netlists, so the rebuild must give those layouts exactly: the sums in
# base/release-1.2/layouts.sha256 were taken from them (make base-sums).
# BASE_DIR names another build folder for the probe.
BASE_SUMS    := $(TOP_BASE)/layouts.sha256
BASE_FILES   := $(foreach level,plp_slice plp_top plp_top_b,$(foreach file,final.def final.v final.spef,$(level)/$(file)))
BASE_DIR     ?= $(BUILD_DIR)
BASE_PROBE   := $(BUILD_DIR)/probe/base

.PHONY: base-sums check-base check-base-probe
base-sums: $(addprefix $(BUILD_DIR)/,$(BASE_FILES))
	{ echo "# Release 1.2's routed layouts, written by make base-sums. make check-base"; \
	  echo "# compares a rebuild with them before a fix is made on it."; \
	  cd $(BUILD_DIR) && sha256sum $(BASE_FILES) | sed 's#  #  build/#'; } > $(BASE_SUMS).new
	mv $(BASE_SUMS).new $(BASE_SUMS)

check-base: $(addprefix $(BUILD_DIR)/,$(BASE_FILES))
	@grep -v '^#' $(BASE_SUMS) | sed 's#  build/#  $(BASE_DIR)/#' | sha256sum --check --strict - \
	  && echo "BASE PASS: $(words $(BASE_FILES)) files of $(BASE_DIR) equal release 1.2's" \
	  || { echo "BASE FAIL: $(BASE_DIR) differs from release 1.2's layouts"; exit 1; }

# The check must fail on a copy of the base whose top DEF moves one cell.
check-base-probe:
	rm -rf $(BASE_PROBE)
	$(foreach file,$(BASE_FILES),mkdir -p $(dir $(BASE_PROBE)/$(file)) && ln -s $(abspath $(BUILD_DIR)/$(file)) $(BASE_PROBE)/$(file) &&) true
	rm $(BASE_PROBE)/plp_top/final.def
	sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $(BUILD_DIR)/plp_top/final.def > $(BASE_PROBE)/plp_top/final.def
	! cmp -s $(BUILD_DIR)/plp_top/final.def $(BASE_PROBE)/plp_top/final.def
	@if $(MAKE) --no-print-directory check-base BASE_DIR=$(BASE_PROBE) > $(BASE_PROBE)/check.log 2>&1; then \
	  echo "BASE PROBE FAIL: the check passed a changed base"; exit 1; \
	else \
	  grep -m 1 'FAILED$$' $(BASE_PROBE)/check.log; echo "BASE PROBE PASS: the check failed on a moved cell"; \
	fi

# ABORT ACKNOWLEDGE
# Release 1.3's fix, made with spares on release 1.2's routed revisions
# (build/plp_top and build/plp_top_b, rebuilt from release 1.2's netlist).
# The results are release 1.3's layouts.
TOP_FIX_13 := flow/plp_top/abort_ack.eco

plp_top_r13_LEFS   := $(plp_top_LEFS)
plp_top_b_r13_LEFS := $(plp_top_LEFS)

$(eval $(call eco_level,plp_top_r13,plp_top,$(TOP),$(TOP_FIX_13),$(SLICE)/views/plp_slice.lef,$(SLICE)/final.gds,plp_slice))
$(eval $(call eco_level,plp_top_b_r13,plp_top,$(TOP_B),$(TOP_FIX_13),$(SLICE)/views/plp_slice.lef,$(SLICE)/final.gds,plp_slice))

# The fix is made only on a base that passed the comparison.
$(TOP_13)/final.odb $(TOP_B_13)/final.odb: | check-base

# RELEASE 1.3
# Release 1.4's fix is made on release 1.3's layouts, so the rebuild of
# those must equal them too: base/release-1.3/layouts.sha256 holds their
# sums (make base-sums-13).
BASE_13_SUMS  := base/release-1.3/layouts.sha256
BASE_13_FILES := $(foreach level,plp_top_r13 plp_top_b_r13,$(foreach file,final.def final.v final.spef,$(level)/$(file)))

.PHONY: base-sums-13 check-base-13
base-sums-13: $(addprefix $(BUILD_DIR)/,$(BASE_13_FILES))
	{ echo "# Release 1.3's routed layouts, written by make base-sums-13. make"; \
	  echo "# check-base-13 compares a rebuild with them before release 1.4's fix."; \
	  cd $(BUILD_DIR) && sha256sum $(BASE_13_FILES) | sed 's#  #  build/#'; } > $(BASE_13_SUMS).new
	mv $(BASE_13_SUMS).new $(BASE_13_SUMS)

check-base-13: $(addprefix $(BUILD_DIR)/,$(BASE_13_FILES))
	@grep -v '^#' $(BASE_13_SUMS) | sed 's#  build/#  $(BASE_DIR)/#' | sha256sum --check --strict - \
	  && echo "BASE PASS: $(words $(BASE_13_FILES)) files of $(BASE_DIR) equal release 1.3's" \
	  || { echo "BASE FAIL: $(BASE_DIR) differs from release 1.3's layouts"; exit 1; }

# HOLD-UP SYNCHRONIZER
# Release 1.4's fix, on release 1.3's routed revisions.
TOP_FIX := flow/plp_top/holdup_sync.eco
TOP_FIXES := $(TOP_FIX_13) $(TOP_FIX)

plp_top_eco_LEFS   := $(plp_top_LEFS)
plp_top_b_eco_LEFS := $(plp_top_LEFS)

$(eval $(call eco_level,plp_top_eco,plp_top,$(TOP_13),$(TOP_FIX),$(SLICE)/views/plp_slice.lef,$(SLICE)/final.gds,plp_slice))
$(eval $(call eco_level,plp_top_b_eco,plp_top,$(TOP_B_13),$(TOP_FIX),$(SLICE)/views/plp_slice.lef,$(SLICE)/final.gds,plp_slice))

$(TOP_ECO)/final.odb $(TOP_B_ECO)/final.odb: | check-base-13

.PHONY: top-eco top-b-eco
top-eco: $(TOP_ECO)/final.gds $(TOP_ECO)/final.v $(TOP_ECO)/final.spef $(TOP_ECO)/reports/eco_endpoints.tsv
top-b-eco: $(TOP_B_ECO)/final.gds $(TOP_B_ECO)/final.v $(TOP_B_ECO)/final.spef $(TOP_B_ECO)/reports/eco_endpoints.tsv
