# HAND-OFF VIEWS
# One folder a level under handoff/, from the routed layouts, which make
# brings up to date first
HANDOFF         := $(BUILD_DIR)/handoff
HANDOFF_SCRIPT  := flow/handoff/top_views.tcl
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

.PHONY: handoff
handoff: $(foreach level,plp_slice plp_top plp_top_b,$(HANDOFF)/$(level)/contents.txt)

# handoff_copy(source, target)
define handoff_copy
$2: $1
	mkdir -p $$(@D)
	cp $$< $$@
endef

# SLICE
# The routed slice and the views that the top was built with
HANDOFF_FILES_plp_slice := $(addprefix $(HANDOFF)/plp_slice/plp_slice,.gds .v .spef .lef _spares.tsv \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).insertion))

# The level's spare cells (bank, instance, cell, kind, place), written by
# the spare check of the routed layout
$(HANDOFF)/plp_slice/plp_slice_spares.tsv: $(BUILD_DIR)/plp_slice/final.def scripts/check_spares.py flow/spares.toml
	mkdir -p $(@D) $(BUILD_DIR)/checks
	$(SPARE_CHECK) $< --list $@ > $(BUILD_DIR)/checks/spares_handoff_plp_slice.txt

$(eval $(call handoff_copy,$(BUILD_DIR)/plp_slice/final.gds,$(HANDOFF)/plp_slice/plp_slice.gds))
$(eval $(call handoff_copy,$(BUILD_DIR)/plp_slice/final.v,$(HANDOFF)/plp_slice/plp_slice.v))
$(eval $(call handoff_copy,$(BUILD_DIR)/plp_slice/final.spef,$(HANDOFF)/plp_slice/plp_slice.spef))
$(foreach view,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).insertion),\
  $(eval $(call handoff_copy,$(BUILD_DIR)/plp_slice/views/plp_slice$(view),$(HANDOFF)/plp_slice/plp_slice$(view))))

# TOP REVISIONS
# handoff_top(revision, layout, release 1.3's layout): the routed layout's
# own GDS, netlist and SPEF, and an abstract, a timing model per corner and
# the constraints per mode, each written in a session of its own. The layout
# is the revision after its metal-only fixes of releases 1.3 and 1.4, whose
# written changes and change reports go along.
define handoff_top
HANDOFF_FILES_$1 := $(addprefix $(HANDOFF)/$1/$1,.gds .v .spef .lef _spares.tsv _fix_1.3.eco _fix_1.3_changes.txt \
  _fix_1.4.eco _fix_1.4_changes.txt $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)) $(HANDOFF)/$1/pin_order.txt

$(HANDOFF)/$1/$1_spares.tsv: $(BUILD_DIR)/$2/final.def $(BUILD_DIR)/$3/reports/eco_changes.txt \
    $(BUILD_DIR)/$2/reports/eco_changes.txt $(SLICE)/views/plp_slice.lef scripts/check_spares.py flow/spares.toml
	mkdir -p $$(@D) $(BUILD_DIR)/checks
	$$(SPARE_CHECK) $$< --name $1 --lef $(SLICE)/views/plp_slice.lef --used $(BUILD_DIR)/$3/reports/eco_changes.txt \
	  --used $(BUILD_DIR)/$2/reports/eco_changes.txt --list $$@ > $(BUILD_DIR)/checks/spares_handoff_$1.txt

$(call handoff_copy,$(BUILD_DIR)/$2/final.gds,$(HANDOFF)/$1/$1.gds)
$(call handoff_copy,$(BUILD_DIR)/$2/final.v,$(HANDOFF)/$1/$1.v)
$(call handoff_copy,$(BUILD_DIR)/$2/final.spef,$(HANDOFF)/$1/$1.spef)
$(call handoff_copy,$(TOP_FIX_13),$(HANDOFF)/$1/$1_fix_1.3.eco)
$(call handoff_copy,$(BUILD_DIR)/$3/reports/eco_changes.txt,$(HANDOFF)/$1/$1_fix_1.3_changes.txt)
$(call handoff_copy,$(TOP_FIX),$(HANDOFF)/$1/$1_fix_1.4.eco)
$(call handoff_copy,$(BUILD_DIR)/$2/reports/eco_changes.txt,$(HANDOFF)/$1/$1_fix_1.4_changes.txt)

$(HANDOFF)/$1/$1.lef: $(BUILD_DIR)/$2/final.odb $(HANDOFF_SCRIPT) $$(plp_top_INPUTS)
	$$(call run_layout,$2,handoff_abstract,$(HANDOFF_SCRIPT),VIEW=abstract HANDOFF_DIR=$(HANDOFF)/$1 HANDOFF_NAME=$1)

$(HANDOFF)/$1/$1_%.lib: $(BUILD_DIR)/$2/final.odb $(BUILD_DIR)/$2/final.spef $(HANDOFF_SCRIPT) $$(plp_top_INPUTS)
	$$(call run_layout,$2,handoff_lib_$$*,$(HANDOFF_SCRIPT),VIEW=lib CORNER=$$* TIMING_VIEWS=1 HANDOFF_DIR=$(HANDOFF)/$1 HANDOFF_NAME=$1)

$(HANDOFF)/$1/$1_%.sdc: $(BUILD_DIR)/$2/final.odb $(BUILD_DIR)/$2/final.spef $(HANDOFF_SCRIPT) $$(plp_top_INPUTS)
	$$(call run_layout,$2,handoff_sdc_$$*,$(HANDOFF_SCRIPT),VIEW=sdc CORNER=ss SIGNOFF_MODE=$$* HANDOFF_DIR=$(HANDOFF)/$1 HANDOFF_NAME=$1)
endef

$(eval $(call handoff_top,plp_top,plp_top_eco,plp_top_r13))
$(eval $(call handoff_top,plp_top_b,plp_top_b_eco,plp_top_b_r13))

# PIN ORDER
# Revision B's table is written only if its south, west and north pins
# equal revision A's and its east pins keep their order.
$(HANDOFF)/plp_top/pin_order.txt: $(TOP_ECO)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $< -o $@

$(HANDOFF)/plp_top_b/pin_order.txt: $(TOP_B_ECO)/final.def $(TOP_ECO)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $< --reference $(word 2,$^) -o $@

# LISTS
# Rewritten on every run, since the commit can change while the files do not
HANDOFF_NOTE_SPEF := One SPEF serves SS, TT and FF, because the kit has one extraction rule set \
  (rcx_patterns.rules, with a single model).
HANDOFF_NOTE_SLICE := The GDS, netlist and SPEF are those of the routed slice, and the LEF, the Liberty \
  models and the insertion files are the views that the top was built with. Each model was written in a \
  session of its own with one corner loaded, from constraints without a driving cell on the ports. An \
  insertion file gives the mean clock arrival in ps at the port registers after the clk pin.
HANDOFF_NOTE_TOP := The GDS (with the slice merged), netlist and SPEF are those of the routed layout \
  after the metal-only fixes of releases 1.3 and 1.4 on release 1.2's base layers. The LEF, Liberty and \
  SDC files are written by $(HANDOFF_SCRIPT), and pin_order.txt by scripts/pin_order.py from the final \
  DEF. The cell is plp_top in both revisions. Each fix is the written change in its _fix_1.3.eco or \
  _fix_1.4.eco file, made in that order, and the matching _changes.txt file is its report (cells added, \
  removed, moved and resized, rerouted nets and the spares used); the spare list marks the spares in use.
HANDOFF_NOTE_MODEL := Each Liberty model was written in a session of its own with one corner loaded, \
  from the routed layout with the SPEF above and from the constraints without a mode (clk at 1.25 ns, \
  scan_en free) and without a driving cell on the ports. The models are estimates, because the stream \
  data and scan ports are timed through the slice model and the manifest SRAM has typical timing only. \
  The model writer leaves out path exceptions with -to or -through, which here are the bounds between \
  clk and ring_clk and from scan_en into the ring_clk registers.
HANDOFF_NOTE_SDC := Each SDC holds the constraints of one mode as the timer read them on the routed \
  layout at SS (func: scan_en low, clk at 1.25 ns; shift: scan_en high, clk at 10 ns). Port budgets count \
  from the register nearest the mean clock arrival, which each file names.
HANDOFF_NOTE_B := pin_order.txt was compared with revision A: the south, west and north rows are equal, \
  and the east pins keep their order.

$(HANDOFF)/plp_slice/contents.txt: $(HANDOFF_FILES_plp_slice) scripts/handoff_list.py FORCE
	python3 scripts/handoff_list.py $(@D) --level plp_slice $(notdir $(HANDOFF_FILES_plp_slice)) \
	  --note "$(HANDOFF_NOTE_SLICE)" --note "$(HANDOFF_NOTE_SPEF)"

$(HANDOFF)/plp_top/contents.txt: $(HANDOFF_FILES_plp_top) scripts/handoff_list.py FORCE
	python3 scripts/handoff_list.py $(@D) --level "plp_top (revision A)" $(notdir $(HANDOFF_FILES_plp_top)) \
	  --note "$(HANDOFF_NOTE_TOP)" --note "$(HANDOFF_NOTE_SPEF)" --note "$(HANDOFF_NOTE_MODEL)" --note "$(HANDOFF_NOTE_SDC)"

$(HANDOFF)/plp_top_b/contents.txt: $(HANDOFF_FILES_plp_top_b) scripts/handoff_list.py FORCE
	python3 scripts/handoff_list.py $(@D) --level "plp_top_b (revision B)" $(notdir $(HANDOFF_FILES_plp_top_b)) \
	  --note "$(HANDOFF_NOTE_TOP)" --note "$(HANDOFF_NOTE_SPEF)" --note "$(HANDOFF_NOTE_MODEL)" --note "$(HANDOFF_NOTE_SDC)" \
	  --note "$(HANDOFF_NOTE_B)"
