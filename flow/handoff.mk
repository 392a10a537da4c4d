# HAND-OFF VIEWS
# One folder a level under handoff/, from the routed layouts, which make
# brings up to date first
HANDOFF         := $(BUILD_DIR)/handoff
HANDOFF_SCRIPT  := flow/handoff/top_views.tcl
HANDOFF_CORNERS := ss tt ff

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
# handoff_top(revision): the routed layout's own GDS, netlist and SPEF, and
# an abstract, a timing model per corner and the constraints per mode and
# grade, each written in a session of its own
HANDOFF_SDCS := func_800 func_900 shift

# The constraints take the core clock's period from CORE_PERIOD. The timing
# models and the shift constraints are written at the 900 MHz grade, the one
# that the layouts are built for.
HANDOFF_SDC_func_800 := SIGNOFF_MODE=func CORE_PERIOD=1250
HANDOFF_SDC_func_900 := SIGNOFF_MODE=func CORE_PERIOD=1111
HANDOFF_SDC_shift    := SIGNOFF_MODE=shift CORE_PERIOD=1111

define handoff_top
HANDOFF_FILES_$1 := $(addprefix $(HANDOFF)/$1/$1,.gds .v .spef .lef _spares.tsv $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_SDCS:%=_%.sdc)) $(HANDOFF)/$1/pin_order.txt

$(HANDOFF)/$1/$1_spares.tsv: $(BUILD_DIR)/$1/final.def $(SLICE)/views/plp_slice.lef scripts/check_spares.py flow/spares.toml
	mkdir -p $$(@D) $(BUILD_DIR)/checks
	$$(SPARE_CHECK) $$< --name $1 --lef $(SLICE)/views/plp_slice.lef --list $$@ > $(BUILD_DIR)/checks/spares_handoff_$1.txt

$(call handoff_copy,$(BUILD_DIR)/$1/final.gds,$(HANDOFF)/$1/$1.gds)
$(call handoff_copy,$(BUILD_DIR)/$1/final.v,$(HANDOFF)/$1/$1.v)
$(call handoff_copy,$(BUILD_DIR)/$1/final.spef,$(HANDOFF)/$1/$1.spef)

$(HANDOFF)/$1/$1.lef: $(BUILD_DIR)/$1/final.odb $(HANDOFF_SCRIPT) $$(plp_top_INPUTS)
	$$(call run_layout,$1,handoff_abstract,$(HANDOFF_SCRIPT),VIEW=abstract HANDOFF_DIR=$(HANDOFF)/$1 HANDOFF_NAME=$1)

$(HANDOFF)/$1/$1_%.lib: $(BUILD_DIR)/$1/final.odb $(BUILD_DIR)/$1/final.spef $(HANDOFF_SCRIPT) $$(plp_top_INPUTS)
	$$(call run_layout,$1,handoff_lib_$$*,$(HANDOFF_SCRIPT),VIEW=lib CORNER=$$* CORE_PERIOD=1111 \
	  TIMING_VIEWS=1 HANDOFF_DIR=$(HANDOFF)/$1 HANDOFF_NAME=$1)

$(HANDOFF)/$1/$1_%.sdc: $(BUILD_DIR)/$1/final.odb $(BUILD_DIR)/$1/final.spef $(HANDOFF_SCRIPT) $$(plp_top_INPUTS)
	$$(call run_layout,$1,handoff_sdc_$$*,$(HANDOFF_SCRIPT),VIEW=sdc CORNER=ss $$(HANDOFF_SDC_$$*) \
	  HANDOFF_DIR=$(HANDOFF)/$1 HANDOFF_NAME=$1 HANDOFF_SDC=$1_$$*.sdc)
endef

$(eval $(call handoff_top,plp_top))
$(eval $(call handoff_top,plp_top_b))

# PIN ORDER
# Revision B's table is written only if its south, west and north pins
# equal revision A's and its east pins keep their order.
$(HANDOFF)/plp_top/pin_order.txt: $(TOP)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $< -o $@

$(HANDOFF)/plp_top_b/pin_order.txt: $(TOP_B)/final.def $(TOP)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $< --reference $(word 2,$^) -o $@

# LISTS
# Rewritten on every run, since the commit can change while the files do not
HANDOFF_NOTE_SPEF := One SPEF serves SS, TT and FF, because the kit has one extraction rule set \
  (rcx_patterns.rules, with a single model).
HANDOFF_NOTE_SLICE := The GDS, netlist and SPEF are those of the routed slice, a new layout of release \
  2.0 from the current RTL, built for the 900 MHz grade (clk at 1.111 ns) and judged by sign-off at both \
  grades (800 and 900 MHz). The LEF, the Liberty models and the insertion files are the views that the \
  top was built with. Each model was written in a session of its own with one corner loaded, from the \
  constraints of the 900 MHz grade without a driving cell on the ports. An insertion file gives the mean \
  clock arrival in ps at the port registers after the clk pin. The spare list gives every spare cell, \
  and none is in use.
HANDOFF_NOTE_TOP := The GDS (with the slice merged), netlist and SPEF are those of the routed layout, a \
  new layout of release 2.0 from the current RTL, built for the 900 MHz grade and judged by sign-off at \
  both grades (800 and 900 MHz). The views drop in for release 1.4's, because the outline, the pins and \
  the pin order equal those of release 1.4's final DEF (base/release-1.4), as sign-off's frozen check \
  holds them. The LEF, Liberty and SDC files are written by $(HANDOFF_SCRIPT), and pin_order.txt by \
  scripts/pin_order.py from the final DEF. The cell is plp_top in both revisions. The spare list gives \
  every spare cell, and none is in use.
HANDOFF_NOTE_MODEL := Each Liberty model was written in a session of its own with one corner loaded, \
  from the routed layout with the SPEF above and from the constraints without a mode at the 900 MHz \
  grade (clk at 1.111 ns, scan_en free) and without a driving cell on the ports. The models are \
  estimates, because the stream data and scan ports are timed through the slice model and the manifest \
  SRAM has typical timing only. The model writer leaves out path exceptions with -to or -through, which \
  here are the bounds between clk and ring_clk and from scan_en into the ring_clk registers.
HANDOFF_NOTE_SDC := Each SDC holds the constraints of one mode and grade as the timer read them on the \
  routed layout at SS: func_800 with scan_en low and clk at 1.25 ns, func_900 with clk at 1.111 ns, and \
  shift with scan_en high and both clocks at 10 ns. The shift file was written at the 900 MHz grade, \
  whose bounds on the asynchronous inputs and the clock crossing (1.111 ns) are the tighter of the two. \
  Port budgets count from the register nearest the mean clock arrival, which each file names.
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
