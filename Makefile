BUILD_DIR    ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SPEED GRADE
# The core clock's period in ps that synthesis and the layout aim at, read
# by the constraints. Release 2.0's layouts are built for the 900 MHz grade
# and signed off at both grades; sign-off's modes set the period themselves.
CORE_PERIOD ?= 1111
export CORE_PERIOD

# The own checks time the layouts at CHECK_PERIOD (1250 or 1111) and name
# their results by the grade, as the sign-off configurations are named. A
# check at the other grade must set CHECK_PERIOD, not CORE_PERIOD, because
# every synthesis and layout stamp holds CORE_PERIOD and a change of it lays
# every level out again before the check runs.
CHECK_PERIOD ?= $(CORE_PERIOD)
GRADE_SUFFIX_1250 :=
GRADE_SUFFIX_1111 := _900
GRADE_SUFFIX = $(if $(filter 1250 1111,$(CHECK_PERIOD)),$(GRADE_SUFFIX_$(CHECK_PERIOD)),$(error CHECK_PERIOD=$(CHECK_PERIOD) is the period of neither grade (1250 or 1111)))

.PHONY: all floorplan place views clock slice top pictures pictures-routed check-floorplan ci-place FORCE
all: place

include $(wildcard tools/*.mk)
include model/model.mk

# DESIGN INPUTS
# The netlists and constraints come from synthesis; a run on other inputs
# names them here on the command line and uses a BUILD_DIR of its own. Both
# levels are laid out from the netlists of the current RTL.
plp_slice_NETLIST ?= $(SLICE_NETLIST)
plp_slice_SDC     ?= $(SLICE_SYNTH_SDC)
plp_top_NETLIST   ?= $(TOP_NETLIST)
plp_top_SDC       ?= $(TOP_SYNTH_SDC)

SLICE       := $(BUILD_DIR)/plp_slice
TOP         := $(BUILD_DIR)/plp_top
TOP_B       := $(BUILD_DIR)/plp_top_b
SLICE_VIEWS := $(SLICE)/views/plp_slice.lef $(foreach corner,ss tt ff,$(SLICE)/views/plp_slice_$(corner).lib $(SLICE)/views/plp_slice_$(corner).insertion)

plp_slice_ENV = NETLIST=$(plp_slice_NETLIST) SDC_FILE=$(plp_slice_SDC) LANDINGS=$(SLICE_LANDINGS) KIT_LIBERTY=$(KIT_LIBERTY)
plp_top_ENV   = NETLIST=$(plp_top_NETLIST) SDC_FILE=$(plp_top_SDC) SLICE_VIEWS=$(SLICE)/views KIT_LIBERTY=$(KIT_LIBERTY) \
  TOP_CLOCK_TREE_OPTIONS='$(TOP_CLOCK_OPTIONS)'

# CELL LIBRARY COPIES
# The kit's sequential Liberty gives the clock gates' clock arc a condition
# on their enables. The timer then passes no clock edge through the gates,
# leaves the gated registers out of the mean clock arrival that port budgets
# count from, and picks another reference register than sign-off, which
# times the gates without the condition: the slice's output ports read setup
# 33 ps worse in the flow than at sign-off. The flow and its checks read
# copies without the condition, made at run time under the build folder.
KIT_LIBERTY  := $(BUILD_DIR)/kit
KIT_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(KIT_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	grep -q '^\s*when : "(ENA) + (!ENA \* SE)";' $< || { echo "$<: no clock gate condition found"; exit 1; }
	sed 's/^\(\s*\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@.new
	! grep -q 'when : "(ENA) + (!ENA' $@.new || { echo "$@: a condition is left"; exit 1; }
	mv $@.new $@

# Where the top's M6 mesh lands on the slice's M5 straps: the slice's supply
# pin shapes (generated from the top's routed layout by make feed-points)
SLICE_LANDINGS := signoff/plp_slice.feed.toml

# SLICE HOLD BUDGETS
# The slice pins that the top drives from registers take a minimum input
# delay from the top's routed layout (make slice-budgets, in tools/checks.mk;
# the generated constraints/plp_slice.budgets.tcl and
# signoff/plp_slice.budgets.toml are committed). The budgets only move hold
# repair between the levels: the top's repair and sign-off time each slice
# pin against the hold arcs of the slice's timing model, which carry the
# budget, and flat timing checks both. The margin keeps the top from
# repairing where its next layout moves a little.
SLICE_BUDGET_MARGIN := 10

# Inputs of every stage of a level besides its own
plp_slice_INPUTS = $(wildcard flow/common/*.tcl) flow/plp_slice/setup.tcl $(LAYOUT_INPUTS) $(plp_slice_SDC) \
  $(KIT_SEQ_LIBS) constraints/plp_slice.budgets.tcl
plp_slice_FLOORPLAN_INPUTS = $(SLICE_LANDINGS)
plp_top_INPUTS   = $(wildcard flow/common/*.tcl) flow/plp_top/setup.tcl $(LAYOUT_INPUTS) tools/layout_top.mk $(plp_top_SDC) \
  $(SLICE_VIEWS) $(KIT_SEQ_LIBS)

# STAGES
# A step runs again only when the content of one of its inputs changed: each
# input list is hashed into a stamp, and the stamp is rewritten only on change.
define stamp_inputs
	@mkdir -p $(@D)
	@{ echo 'CORE_PERIOD=$(CORE_PERIOD)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# layout_step(block, step, script, inputs, output, settings)
define layout_step
$5: $(BUILD_DIR)/$1/stamps/$2.sum
	$$(call run_layout,$1,$2,$3,$6)

$(BUILD_DIR)/$1/stamps/$2.sum: $3 $4 $$($1_INPUTS) FORCE
	$$(stamp_inputs)
endef

# layout_stages(block): floorplan, scan swap, global placement, scan stitch,
# spare banks, detailed placement and repair, each from the database of the
# one before, and the placed report
define layout_stages
$(call layout_step,$1,1_floorplan,flow/$1/floorplan.tcl,$($1_NETLIST) $($1_SDC) $($1_FLOORPLAN_INPUTS),$(BUILD_DIR)/$1/1_floorplan.odb)
$(call layout_step,$1,2_scan,flow/$1/place.tcl,$(BUILD_DIR)/$1/1_floorplan.odb,$(BUILD_DIR)/$1/2_scan.odb)
$(call layout_step,$1,3_global,flow/$1/place.tcl,$(BUILD_DIR)/$1/2_scan.odb,$(BUILD_DIR)/$1/3_global.odb)
$(call layout_step,$1,4_stitch,flow/$1/place.tcl,$(BUILD_DIR)/$1/3_global.odb,$(BUILD_DIR)/$1/4_stitch.odb)
$(call layout_step,$1,4_spares,flow/$1/place.tcl,$(BUILD_DIR)/$1/4_stitch.odb flow/spares.toml scripts/spare_banks.py,$(BUILD_DIR)/$1/4_spares.odb)
$(call layout_step,$1,5_detail,flow/$1/place.tcl,$(BUILD_DIR)/$1/4_spares.odb,$(BUILD_DIR)/$1/5_detail.odb)
$(call layout_step,$1,6_placed,flow/$1/place.tcl,$(BUILD_DIR)/$1/5_detail.odb $(wildcard flow/$1/repeaters.tcl),$(BUILD_DIR)/$1/6_placed.odb)
$(call layout_step,$1,report,flow/$1/place.tcl,$(BUILD_DIR)/$1/6_placed.odb,$(BUILD_DIR)/$1/reports/placed_summary.txt)
$(call layout_step,$1,7_clock,flow/$1/clock.tcl,$(BUILD_DIR)/$1/6_placed.odb,$(BUILD_DIR)/$1/7_clock.odb)
$(call layout_step,$1,8_groute,flow/$1/route.tcl,$(BUILD_DIR)/$1/7_clock.odb,$(BUILD_DIR)/$1/8_groute.odb)
$(call layout_step,$1,9_route,flow/$1/route.tcl,$(BUILD_DIR)/$1/8_groute.odb,$(BUILD_DIR)/$1/9_route.odb)
$(call layout_step,$1,10_eco,flow/$1/eco.tcl,$(BUILD_DIR)/$1/9_route.odb $(BUILD_DIR)/$1/9_route.spef,$(BUILD_DIR)/$1/10_eco.odb)
$(call layout_step,$1,11_recheck,flow/$1/recheck.tcl,$(BUILD_DIR)/$1/10_eco.odb $(BUILD_DIR)/$1/10_eco.spef,$(BUILD_DIR)/$1/11_recheck.odb)
$(call layout_step,$1,final,flow/$1/route.tcl,$(BUILD_DIR)/$1/11_recheck.odb,$(BUILD_DIR)/$1/final.odb,ROUTED_STAGE=11_recheck)
endef

$(eval $(call layout_stages,plp_slice))
$(eval $(call layout_stages,plp_top))

# Each database is written with its DEF, and the slice's stitched, placed
# and final ones with a netlist. The ECO stage also writes the slack of every
# end at SS and FF.
%.def: %.odb ;
$(SLICE)/4_stitch.v $(SLICE)/6_placed.v: $(SLICE)/%.v: $(SLICE)/%.odb ;
%/final.v: %/final.odb ;
$(SLICE)/reports/eco_endpoints.tsv $(TOP)/reports/eco_endpoints.tsv: %/reports/eco_endpoints.tsv: %/11_recheck.odb ;
$(SLICE)/views/plp_slice_%.insertion: $(SLICE)/views/plp_slice_%.lib ;

# PARASITICS
# The routed layout and the final one are extracted from their DEF by the
# open layout tool's extractor with the kit's via resistances, as sign-off
# extracts (scripts/extract.tcl). The date line is blanked, so that the same
# layout always gives the same file.
plp_slice_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
plp_top_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE)/views/plp_slice.lef
plp_top_b_LEFS := $(plp_top_LEFS)

# extraction(block, database)
define extraction
$(BUILD_DIR)/$1/stamps/extract_$2.sum: $(BUILD_DIR)/$1/$2.def $($1_LEFS) scripts/extract.tcl FORCE
	$$(stamp_inputs)

$(BUILD_DIR)/$1/$2.spef: $(BUILD_DIR)/$1/stamps/extract_$2.sum
	mkdir -p $(BUILD_DIR)/$1/logs
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD_DIR)/$1/$2.def MACRO_LEFS="$($1_LEFS)" SPEF_FILE=$$@.new \
	  openroad -threads $(LAYOUT_THREADS) -no_splash -exit scripts/extract.tcl > $(BUILD_DIR)/$1/logs/extract_$2.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$1/logs/extract_$2.log; exit 1; }
	sed -i '1,5s/^\*DATE ".*"$$$$/*DATE ""/' $$@.new
	mv $$@.new $$@
endef
$(foreach block,plp_slice plp_top,$(foreach db,9_route 10_eco final,$(eval $(call extraction,$(block),$(db)))))
$(foreach db,10_eco final,$(eval $(call extraction,plp_top_b,$(db))))

# SLICE VIEWS FOR THE TOP
# From the routed slice with its extracted parasitics. VIEWS_FROM=6_placed
# gives estimates from the placement, for a top that starts early.
VIEWS_FROM ?= final
VIEWS_INPUTS = $(SLICE)/$(VIEWS_FROM).odb $(if $(filter final,$(VIEWS_FROM)),$(SLICE)/final.spef)
$(eval $(call layout_step,plp_slice,abstract,flow/plp_slice/views.tcl,$(VIEWS_INPUTS),$(SLICE)/views/plp_slice.lef,VIEWS_FROM=$(VIEWS_FROM)))
$(foreach corner,ss tt ff,$(eval $(call layout_step,plp_slice,lib_$(corner),flow/plp_slice/views.tcl,$(VIEWS_INPUTS),$(SLICE)/views/plp_slice_$(corner).lib,VIEWS_FROM=$(VIEWS_FROM) CORNER=$(corner) TIMING_VIEWS=1)))

# GDS
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# KLayout streams the final DEF with the kit's cell layouts merged in. Its
# technology file gets the LEF paths at run time, and the SRAMs, which the
# kit draws as abstracts alone, stay empty cells.
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A hardened block's GDS goes in afterwards, in place of its empty abstract:
# streamed together with the kit's, every kit cell that both use was drawn
# twice, and the block no longer matched its own GDS.

# gds(block, extra LEFs, hardened block's GDS, its cell)
define gds
$(BUILD_DIR)/$1/final.gds: $(BUILD_DIR)/$1/final.def $2 $3 scripts/merge_gds.py
	mkdir -p $(BUILD_DIR)/$1/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/$1/gds/klayout.lyt --reference-dir $(BUILD_DIR)/$1 --lef-files $(KIT_LEFS) $2 \
	  > $(BUILD_DIR)/$1/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*$(if $4,|$4)' klayout -zz -rd design_name=$1 -rd in_def=$$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD_DIR)/$1/gds/klayout.lyt \
	  -rd out_file=$(if $3,$(BUILD_DIR)/$1/gds/without_blocks.gds,$$@) \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD_DIR)/$1/logs/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/$1/logs/gds.log; exit 1; }
	$(if $3,python3 scripts/merge_gds.py $(BUILD_DIR)/$1/gds/without_blocks.gds $3 --cell $4 -o $$@ \
	  >> $(BUILD_DIR)/$1/logs/gds.log 2>&1 || { tail -5 $(BUILD_DIR)/$1/logs/gds.log; exit 1; })
endef

$(eval $(call gds,plp_slice,,,))
$(eval $(call gds,plp_top,$(SLICE)/views/plp_slice.lef,$(SLICE)/final.gds,plp_slice))

floorplan: $(SLICE)/1_floorplan.odb $(TOP)/1_floorplan.odb
views: $(SLICE_VIEWS)
place: $(SLICE)/reports/placed_summary.txt $(TOP)/reports/placed_summary.txt
clock: $(SLICE)/7_clock.odb $(TOP)/7_clock.odb
slice: $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final.spef $(SLICE_VIEWS)
top: $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef

# CI FLOW CHECK
# The slice from synthesis through global placement and scan stitch. Every
# stage stops on constraints that match nothing, and the stages also stop on
# illegal macros, open supply pins and unconstrained endpoints. The stitched
# netlist is then proved equal to the RTL.
ci-place: $(SLICE)/4_stitch.v
	$(MAKE) equiv-placed SLICE_PLACED_NETLIST=$(SLICE)/4_stitch.v

# PICTURES
# The open layout viewer draws each level for the documents.

# picture(block, layers, width, extra LEFs, database, name, settings)
define picture
doc/$1_$6.png: $(BUILD_DIR)/$1/$5.def scripts/layout_picture.tcl $4
	LEF_FILES="$(KIT_LEFS) $4" DEF_FILE=$$< IMAGE_FILE=$$@ IMAGE_LAYERS="$2" IMAGE_WIDTH=$3 $7 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD_DIR)/$1/logs/picture_$6.log 2>&1
endef

$(eval $(call picture,plp_slice,M5,700,,6_placed,placed))
$(eval $(call picture,plp_top,M7,1200,$(SLICE)/views/plp_slice.lef,6_placed,placed))
$(eval $(call picture,plp_slice,M4 M5,500,,final,routed,IMAGE_SIGNALS=1))
$(eval $(call picture,plp_top,M6 M7,1000,$(SLICE)/views/plp_slice.lef,final,routed,IMAGE_SIGNALS=1))
$(eval $(call picture,plp_top,M6 M7,1200,$(SLICE)/views/plp_slice.lef,final,floorplan))
# spare_picture(block, width, extra LEFs, database, name, settings): the
# placement with the spare banks in their own colour (scripts/spare_picture.py)
define spare_picture
doc/$1_$5.png: $(BUILD_DIR)/$1/$4.def scripts/spare_picture.py $3
	python3 scripts/spare_picture.py $$< $$@ --lef $(KIT_LEFS) $3 --width $2 $6 > $(BUILD_DIR)/$1/logs/picture_$5.log 2>&1
endef

$(eval $(call spare_picture,plp_slice,2000,,6_placed,spares))
$(eval $(call spare_picture,plp_top,4000,$(SLICE)/views/plp_slice.lef,6_placed,spares))
$(eval $(call spare_picture,plp_top,1000,$(SLICE)/views/plp_slice.lef,6_placed,spares_east,--window 660 730))
$(eval $(call picture,plp_top,M6 M7,2000,$(SLICE)/views/plp_slice.lef,final,m6_m7,IMAGE_SIGNALS=1 IMAGE_WIRES_ONLY=1))
# Windows that show single wires: the top's M6 and M7 over the channel
# between slices 0 and 1, and the slice's M1 to M5 among its logic
$(eval $(call picture,plp_top,M6 M7,1200,$(SLICE)/views/plp_slice.lef,final,m6_m7_window,IMAGE_SIGNALS=1 IMAGE_WIRES_ONLY=1 IMAGE_AREA="150 60 210 100"))
$(eval $(call picture,plp_slice,M1 M2 M3 M4 M5,1200,,final,routed_window,IMAGE_SIGNALS=1 IMAGE_AREA="120 60 138 72"))

pictures: doc/plp_slice_placed.png doc/plp_top_placed.png doc/plp_top_floorplan.png \
  doc/plp_slice_spares.png doc/plp_top_spares.png doc/plp_top_spares_east.png
pictures-routed: doc/plp_slice_routed.png doc/plp_top_routed.png doc/plp_top_m6_m7.png \
  doc/plp_top_m6_m7_window.png doc/plp_slice_routed_window.png

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(SLICE)/6_placed.def $(TOP)/6_placed.def
	python3 scripts/check_floorplan.py $(BUILD_DIR) --slice-netlist $(plp_slice_NETLIST)

FORCE:

# CHECKS OF EVERY LANDING
# CI places the slice alone, so the floorplan check reads its legalized placement.
.PHONY: ci check-floorplan-ci
check-floorplan-ci: $(SLICE)/5_detail.def
	python3 scripts/check_floorplan.py $(BUILD_DIR) --levels plp_slice --stage 5_detail --slice-netlist $(plp_slice_NETLIST)

ci:
	scripts/ci.sh

# SIGN-OFF
# Both levels and revision B from synthesis to GDS, the whole sign-off run of
# each at both grades and the own checks of the routed layouts
# (scripts/signoff.sh).
.PHONY: signoff check-layout

# The checks take revision A; TOP_LEVEL=plp_top_b checks revision B, whose
# strip is measured on revision A.
TOP_LEVEL ?= plp_top

check-layout: $(SLICE)/final.def $(TOP)/final.def $(BUILD_DIR)/$(TOP_LEVEL)/final.def
	python3 scripts/check_floorplan.py $(BUILD_DIR) --stage final --levels plp_slice,$(TOP_LEVEL) --slice-netlist $(plp_slice_NETLIST)

signoff: synth-top slice top top-b
	scripts/signoff.sh

# SPARE CELLS
# The banks of the slice and of both revisions against flow/spares.toml
# (scripts/check_spares.py), every spare unused. Revision A's banks must keep
# out of revision B's strip, and revision B must hold every bank of revision
# A in place. Each level's list of spares goes to the checks folder and into
# the hand-off.
SPARE_CHECK := python3 scripts/check_spares.py --rules flow/spares.toml
SPARE_LISTS := $(BUILD_DIR)/checks/spares

.PHONY: check-spares check-spares-probe
check-spares: $(SLICE)/final.def $(TOP)/final.def $(TOP_B)/final.def $(SLICE)/views/plp_slice.lef \
  scripts/check_spares.py flow/spares.toml
	mkdir -p $(SPARE_LISTS)
	@failed=0; \
	$(SPARE_CHECK) $(SLICE)/final.def --list $(SPARE_LISTS)/plp_slice.tsv || failed=1; \
	$(SPARE_CHECK) $(TOP)/final.def --lef $(SLICE)/views/plp_slice.lef --strip-def $(TOP_B)/final.def \
	  --list $(SPARE_LISTS)/plp_top.tsv || failed=1; \
	$(SPARE_CHECK) $(TOP_B)/final.def --name plp_top_b --lef $(SLICE)/views/plp_slice.lef --same-as $(TOP)/final.def \
	  --list $(SPARE_LISTS)/plp_top_b.tsv || failed=1; \
	exit $$failed

# The check must fail on copies of the slice's layout with one bank
# removed, an input floating, a spare PLACED and an output on a net, and on
# a change report that names a spare left open.
check-spares-probe: $(SLICE)/final.def scripts/check_spares.py scripts/check_spares_probe.py flow/spares.toml
	python3 scripts/check_spares_probe.py $(SLICE)/final.def --rules flow/spares.toml

# HOLD-CELL ACCOUNT
# The delay cells of each level by repairing stage and class of end, from the
# records that each hold repair writes (scripts/hold_account.py)
.PHONY: hold-account
hold-account: $(SLICE)/final.def $(TOP)/final.def scripts/hold_account.py
	mkdir -p $(BUILD_DIR)/checks
	python3 scripts/hold_account.py $(BUILD_DIR) > $(BUILD_DIR)/checks/hold_account.rst
	grep -E '^(plp_|whole)' $(BUILD_DIR)/checks/hold_account.rst

# CORRELATION
# The flow's last timing of each level, from its ECO stage, the last that
# repairs, against sign-off's at the grade of CHECK_PERIOD. For hold at FF and
# setup at SS, sign-off's worst 100 ends of each level, end by end
# (scripts/correlate.py). A difference over 3 ps fails unless a named cause in
# flow/correlation.toml covers it; one that lets hold read better must lie
# within the stage's hold margin. Needs sign-off's slack check of each level
# in SIGNOFF_OUT/LEVEL, with LEVEL plp_slice and plp_top at 1250 and
# plp_slice_900 and plp_top_900 at 1111.
SIGNOFF_OUT     ?= build/signoff
CORRELATION_DIR ?= $(BUILD_DIR)/checks/correlation

.PHONY: correlate
correlate: scripts/correlate.py flow/correlation.toml $(SLICE)/reports/eco_endpoints.tsv $(TOP)/reports/eco_endpoints.tsv
	mkdir -p $(CORRELATION_DIR)
	@failed=0; \
	for level in plp_slice plp_top; do \
	  margin=$$(sed -n 's/^set hold_margin_eco \([0-9.]*\).*/\1/p' flow/$$level/setup.tcl); \
	  python3 scripts/correlate.py --stage $(BUILD_DIR)/$$level/reports/eco_endpoints.tsv \
	    --signoff $(SIGNOFF_OUT)/$${level}$(GRADE_SUFFIX) --level $$level --causes flow/correlation.toml --hold-margin "$$margin" \
	    > $(CORRELATION_DIR)/$${level}$(GRADE_SUFFIX).txt 2>&1 || failed=1; \
	  grep -v '^hold\s\|^setup\s' $(CORRELATION_DIR)/$${level}$(GRADE_SUFFIX).txt; \
	done; \
	exit $$failed

# SLICE FEED POINTS
# Where the top's M6 mesh lands on the slice's M5 straps. The slice's supply
# pin shapes are cut there, and its drop is judged fed there. The generated
# file is committed.
feed-points: $(TOP)/final.def $(SLICE)/views/plp_slice.lef scripts/feed_points.py
	python3 scripts/feed_points.py $(TOP)/final.def --slice-lef $(SLICE)/views/plp_slice.lef -o signoff/plp_slice.feed.toml
.PHONY: feed-points

# The top's mesh must land on every slice of both revisions exactly at the
# slice's supply pin shapes, which the slice's floorplan took from that file.
.PHONY: check-landings
# SAME LAYOUTS
# The final DEF, netlist and SPEF of every level against a release's sums (LAYOUT_SUMS), for a
# release that changes no RTL, constraint or flow. A missing file or sum fails.
LAYOUT_SUMS ?= runs/release-2.0.sha256
.PHONY: check-layout-sums
check-layout-sums:
	@test -s $(LAYOUT_SUMS) || { echo "check-layout-sums: $(LAYOUT_SUMS) is missing or empty"; exit 1; }
	@grep -v '^#' $(LAYOUT_SUMS) | grep -c . | grep -qx 9 || { echo "check-layout-sums: $(LAYOUT_SUMS) does not hold 9 sums"; exit 1; }
	@grep -v '^#' $(abspath $(LAYOUT_SUMS)) | (cd $(BUILD_DIR) && sha256sum --strict -c -) || { echo "check-layout-sums: FAIL against $(LAYOUT_SUMS)"; exit 1; }
	@echo "check-layout-sums: PASS, the layouts equal $(LAYOUT_SUMS)"

check-landings: $(SLICE)/views/plp_slice.lef $(TOP)/final.def $(TOP_B)/final.def scripts/check_landings.py
	python3 scripts/check_landings.py --slice-lef $(SLICE)/views/plp_slice.lef --top-def $(TOP)/final.def --top-def $(TOP_B)/final.def

# REVISION B
# The top with its east strip ceded, made from revision A's routed database
# by an ECO stage, a round of threshold swaps on its extracted wires and the
# top's own final stage.
plp_top_b_ENV    = $(plp_top_ENV) START_DB=$(TOP)/final.odb
plp_top_b_INPUTS = $(plp_top_INPUTS)

$(eval $(call layout_step,plp_top_b,10_eco,flow/plp_top_b/narrow.tcl,$(TOP)/final.odb,$(TOP_B)/10_eco.odb))
$(eval $(call layout_step,plp_top_b,11_recheck,flow/plp_top_b/recheck.tcl,$(TOP_B)/10_eco.odb $(TOP_B)/10_eco.spef,$(TOP_B)/11_recheck.odb))
$(eval $(call layout_step,plp_top_b,final,flow/plp_top/route.tcl,$(TOP_B)/11_recheck.odb,$(TOP_B)/final.odb,ROUTED_STAGE=11_recheck))

# As the gds macro does for the top, except that the GDS's top cell keeps
# the module's name, which the DEF carries.
$(TOP_B)/final.gds: $(TOP_B)/final.def $(SLICE)/views/plp_slice.lef $(SLICE)/final.gds scripts/merge_gds.py
	mkdir -p $(TOP_B)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_B)/gds/klayout.lyt --reference-dir $(TOP_B) --lef-files $(KIT_LEFS) $(SLICE)/views/plp_slice.lef \
	  > $(TOP_B)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*|plp_slice' klayout -zz -rd design_name=plp_top -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_B)/gds/klayout.lyt \
	  -rd out_file=$(TOP_B)/gds/without_blocks.gds \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_B)/logs/gds.log 2>&1 || { tail -20 $(TOP_B)/logs/gds.log; exit 1; }
	python3 scripts/merge_gds.py $(TOP_B)/gds/without_blocks.gds $(SLICE)/final.gds --cell plp_slice -o $@ \
	  >> $(TOP_B)/logs/gds.log 2>&1 || { tail -5 $(TOP_B)/logs/gds.log; exit 1; }

.PHONY: top-b
top-b: $(TOP_B)/final.gds $(TOP_B)/final.v $(TOP_B)/final.spef

# METAL-ONLY ECO AND HAND-OFF
include flow/eco.mk
include flow/power.mk
include flow/handoff.mk
