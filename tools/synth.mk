# SOURCES
SYNTH_DIR := build/synth

SLICE_SDC := constraints/plp_slice.sdc
TOP_SDC := constraints/plp_top.sdc

RTL_PACKAGES := rtl/plp_pkg.sv $(sort $(wildcard rtl/top/*_pkg.sv))
RTL_ALL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv rtl/*/*.sv)))
SLICE_RTL := $(filter-out rtl/top/% rtl/plp_top%,$(RTL_ALL))
TOP_RTL := $(RTL_ALL)

# RESULTS
# The layout reads the netlists and the constraints that built them.
SLICE_NETLIST := $(SYNTH_DIR)/plp_slice/synth.v
SLICE_SYNTH_SDC := $(SYNTH_DIR)/plp_slice/synth.sdc
TOP_NETLIST := $(SYNTH_DIR)/plp_top/synth.v
TOP_SYNTH_SDC := $(SYNTH_DIR)/plp_top/synth.sdc

.PHONY: synth synth-slice synth-top synth-depths
synth: synth-slice synth-top
synth-slice: $(SLICE_NETLIST) $(SLICE_SYNTH_SDC)
synth-top: $(TOP_NETLIST) $(TOP_SYNTH_SDC)

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its inputs change, so a checkout
# or a touch that leaves the content alone rebuilds nothing.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_VERSION = $(shell gatesyn --version)

define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(SYNTH_TOOL_VERSION)'; echo 'CORE_PERIOD=$(CORE_PERIOD)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/plp_slice/inputs.sha256: synth-always
	$(call content_stamp,$(SYNTH_SCRIPT) $(SLICE_SDC) $(SLICE_RTL))

$(SYNTH_DIR)/plp_top/inputs.sha256: synth-always
	$(call content_stamp,$(SYNTH_SCRIPT) $(TOP_SDC) $(TOP_RTL))

.PHONY: synth-always
synth-always:

# SLICE AND TOP
$(SLICE_NETLIST): $(SYNTH_DIR)/plp_slice/inputs.sha256
	rm -f $@
	gatesyn $(SYNTH_SCRIPT) plp_slice $(SLICE_SDC) $(@D) $(SLICE_RTL) > $(@D)/synth.log 2>&1

$(TOP_NETLIST): $(SYNTH_DIR)/plp_top/inputs.sha256
	rm -f $@
	gatesyn $(SYNTH_SCRIPT) plp_top $(TOP_SDC) $(@D) $(TOP_RTL) > $(@D)/synth.log 2>&1

$(SLICE_SYNTH_SDC): $(SYNTH_DIR)/plp_slice/inputs.sha256
	cp $(SLICE_SDC) $@

$(TOP_SYNTH_SDC): $(SYNTH_DIR)/plp_top/inputs.sha256
	cp $(TOP_SDC) $@

# FIFO DEPTH
# Each depth is built from a copy of the RTL under build/, with only
# plp_pkg::FIFO_DEPTH changed. Logic cells leave out buffers, ties and the
# SRAMs, as sign-off counts them, and the slack is synthesis's estimate of the
# layout.
SYNTH_DEPTHS := 4 5 6 7 8 9 10 11 12

count_cells = \
  $$3 ~ /_ASAP7_75t_/ { cells += $$1; area += $$2 } \
  $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(BUF|TIE)/ { logic += $$1 } \
  $$3 ~ /_ASAP7_75t_SL$$/ { slvt += $$1 } \
  $$1 == "registers" { registers = $$2 } \
  /FLOW-040/ && match($$0, /-?[0-9.]+ ps to spare/) { slack = substr($$0, RSTART, RLENGTH - 12) } \
  /FLOW-040/ && match($$0, /missed by [0-9.]+ ps/) { slack = "-" substr($$0, RSTART + 10, RLENGTH - 13) } \
  END { printf "%s\t%d\t%d\t%.0f\t%.1f%%\t%s\n", depth, logic, registers, area, 100 * slvt / cells, slack }

.PRECIOUS: $(SYNTH_DIR)/depth/%/synth.v
$(SYNTH_DIR)/depth/%/synth.v: $(SYNTH_DIR)/plp_slice/inputs.sha256
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	sed -i 's/\(localparam int FIFO_DEPTH *= *\)[0-9]*/\1$*/' $(@D)/rtl/plp_pkg.sv
	grep -q 'FIFO_DEPTH *= *$*;' $(@D)/rtl/plp_pkg.sv
	gatesyn $(SYNTH_SCRIPT) plp_slice $(SLICE_SDC) $(@D) $(addprefix $(@D)/,$(SLICE_RTL)) > $(@D)/synth.log 2>&1

$(SYNTH_DIR)/depth/%/count.tsv: $(SYNTH_DIR)/depth/%/synth.v
	awk -v depth=$* '$(count_cells)' $(@D)/cells.txt $(@D)/results.txt $(@D)/synth.log > $@

$(SYNTH_DIR)/depth/summary.tsv: $(foreach depth,$(SYNTH_DEPTHS),$(SYNTH_DIR)/depth/$(depth)/count.tsv)
	{ printf 'depth\tlogic_cells\tregisters\tcell_area_um2\tslvt_share\tslack_ps\n'; cat $^; } > $@

synth-depths: $(SYNTH_DIR)/depth/summary.tsv
