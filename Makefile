BUILD_DIR    ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all floorplan place views clock pictures check-floorplan FORCE
all: place

include $(wildcard tools/*.mk)

# DESIGN INPUTS
# The netlists and constraints come from synthesis; a run on other inputs
# names them here on the command line and uses a BUILD_DIR of its own.
plp_slice_NETLIST ?= $(SLICE_NETLIST)
plp_slice_SDC     ?= $(SLICE_SYNTH_SDC)
plp_top_NETLIST   ?= $(TOP_NETLIST)
plp_top_SDC       ?= $(TOP_SYNTH_SDC)

SLICE       := $(BUILD_DIR)/plp_slice
TOP         := $(BUILD_DIR)/plp_top
SLICE_VIEWS := $(SLICE)/views/plp_slice.lef $(foreach corner,ss tt ff,$(SLICE)/views/plp_slice_$(corner).lib)

plp_slice_ENV = NETLIST=$(plp_slice_NETLIST) SDC_FILE=$(plp_slice_SDC)
plp_top_ENV   = NETLIST=$(plp_top_NETLIST) SDC_FILE=$(plp_top_SDC) SLICE_VIEWS=$(SLICE)/views

# Inputs of every stage of a level besides its own
plp_slice_INPUTS = $(wildcard flow/common/*.tcl) flow/plp_slice/setup.tcl $(LAYOUT_INPUTS) $(plp_slice_SDC)
plp_top_INPUTS   = $(wildcard flow/common/*.tcl) flow/plp_top/setup.tcl $(LAYOUT_INPUTS) $(plp_top_SDC) $(SLICE_VIEWS)

# STAGES
# A step runs again only when the content of one of its inputs changed: each
# input list is hashed into a stamp, and the stamp is rewritten only on change.
define stamp_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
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
# detailed placement and repair, each from the database of the one before,
# and the placed report
define layout_stages
$(call layout_step,$1,1_floorplan,flow/$1/floorplan.tcl,$($1_NETLIST) $($1_SDC),$(BUILD_DIR)/$1/1_floorplan.odb)
$(call layout_step,$1,2_scan,flow/$1/place.tcl,$(BUILD_DIR)/$1/1_floorplan.odb,$(BUILD_DIR)/$1/2_scan.odb)
$(call layout_step,$1,3_global,flow/$1/place.tcl,$(BUILD_DIR)/$1/2_scan.odb,$(BUILD_DIR)/$1/3_global.odb)
$(call layout_step,$1,4_stitch,flow/$1/place.tcl,$(BUILD_DIR)/$1/3_global.odb,$(BUILD_DIR)/$1/4_stitch.odb)
$(call layout_step,$1,5_detail,flow/$1/place.tcl,$(BUILD_DIR)/$1/4_stitch.odb,$(BUILD_DIR)/$1/5_detail.odb)
$(call layout_step,$1,6_placed,flow/$1/place.tcl,$(BUILD_DIR)/$1/5_detail.odb,$(BUILD_DIR)/$1/6_placed.odb)
$(call layout_step,$1,report,flow/$1/place.tcl,$(BUILD_DIR)/$1/6_placed.odb,$(BUILD_DIR)/$1/reports/placed_summary.txt)
$(call layout_step,$1,7_clock,flow/$1/clock.tcl,$(BUILD_DIR)/$1/6_placed.odb,$(BUILD_DIR)/$1/7_clock.odb)
endef

$(eval $(call layout_stages,plp_slice))
$(eval $(call layout_stages,plp_top))

# Each database is written with its DEF
%.def: %.odb ;

# SLICE VIEWS FOR THE TOP
$(eval $(call layout_step,plp_slice,abstract,flow/plp_slice/views.tcl,$(SLICE)/6_placed.odb,$(SLICE)/views/plp_slice.lef))
$(foreach corner,ss tt ff,$(eval $(call layout_step,plp_slice,lib_$(corner),flow/plp_slice/views.tcl,$(SLICE)/6_placed.odb,$(SLICE)/views/plp_slice_$(corner).lib,CORNER=$(corner) TIMING_VIEWS=1)))

floorplan: $(SLICE)/1_floorplan.odb $(TOP)/1_floorplan.odb
views: $(SLICE_VIEWS)
place: $(SLICE)/reports/placed_summary.txt $(TOP)/reports/placed_summary.txt
clock: $(SLICE)/7_clock.odb $(TOP)/7_clock.odb

# PICTURES
# The open layout viewer draws each placed level for the documents.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# picture(block, layers, width, extra LEFs)
define picture
doc/$1_placed.png: $(BUILD_DIR)/$1/6_placed.def scripts/layout_picture.tcl $4
	LEF_FILES="$(KIT_LEFS) $4" DEF_FILE=$$< IMAGE_FILE=$$@ IMAGE_LAYERS="$2" IMAGE_WIDTH=$3 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD_DIR)/$1/logs/picture.log 2>&1
endef

$(eval $(call picture,plp_slice,M5,700,))
$(eval $(call picture,plp_top,M7,1200,$(SLICE)/views/plp_slice.lef))
pictures: doc/plp_slice_placed.png doc/plp_top_placed.png

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(SLICE)/6_placed.def $(TOP)/6_placed.def
	python3 scripts/check_floorplan.py $(BUILD_DIR) --slice-netlist $(plp_slice_NETLIST)

FORCE:
