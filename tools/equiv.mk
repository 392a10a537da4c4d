# SLICE AGAINST ITS RTL
EQUIV_DIR := build/equiv/plp_slice
EQUIV_SYNTH := build/synth/plp_slice
SLICE_PLACED_NETLIST ?= build/plp_slice/6_placed.v

comma := ,
space := $(subst x, ,x)

EQUIV_PLATFORM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := \
  $(foreach flavour,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(EQUIV_PLATFORM)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz) \
    $(EQUIV_PLATFORM)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(EQUIV_PLATFORM)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(EQUIV_PLATFORM)/fakeram_256x128.lib

.PHONY: equiv equiv-synth equiv-placed
equiv: equiv-synth
equiv-synth: $(EQUIV_DIR)/synth/pass
equiv-placed: $(EQUIV_DIR)/placed/pass

# REFERENCE
# The placed netlist has its chains stitched, so its reference and a copy of
# it leave out scan_out, and scan_en is held low in both jobs.
$(EQUIV_DIR)/synth/in/ref.v: $(EQUIV_SYNTH)/inputs.sha256
	mkdir -p $(@D)
	gatesyn ref --top plp_slice $(addprefix --lib ,$(EQUIV_LIBERTY)) --findings $@.findings -o $@ $(SLICE_RTL) > $@.log 2>&1

$(EQUIV_DIR)/placed/in/ref.v: $(EQUIV_SYNTH)/inputs.sha256
	mkdir -p $(@D)
	gatesyn ref --top plp_slice $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out --findings $@.findings -o $@ $(SLICE_RTL) > $@.log 2>&1

# CANDIDATES
$(EQUIV_DIR)/synth/in/net.v: $(EQUIV_SYNTH)/synth.v
	rm -rf $(@D)/stages && mkdir -p $(@D)
	cp -r $(EQUIV_SYNTH)/stages $(@D)/stages
	cp $< $@

$(EQUIV_DIR)/placed/in/net.v: $(SLICE_PLACED_NETLIST) $(EQUIV_SYNTH)/synth.v
	rm -rf $(@D)/stages && mkdir -p $(@D)
	cp -r $(EQUIV_SYNTH)/stages $(@D)/stages
	perl -0pe 's{(module\s+plp_slice\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}se; s{^(\s*)output(\s*\[\d+:0\])?\s+scan_out;}{$$1wire$$2 scan_out;}m' $< > $@

# JOBS
# The checker refuses paths through links and inputs in its working folder,
# so each job runs in the real folder with its inputs in in/.
$(EQUIV_DIR)/%/pass: $(EQUIV_DIR)/%/in/ref.v $(EQUIV_DIR)/%/in/net.v tools/plp_slice.equiv.yaml
	rm -f $@
	sed 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBERTY)))|' tools/plp_slice.equiv.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.log 2>&1
	touch $@

# SLICE AGAINST RELEASE 2.1
# Release 2.2's synthesized slice against release 2.1's RTL, taken from its
# commit, so that a change of the RTL is seen to keep every port of the slice
# cycle for cycle.
EQUIV_BASE_COMMIT ?= 0651ef8
EQUIV_BASE_DIR := $(EQUIV_DIR)/release-2.1

.PHONY: equiv-release
equiv-release: $(EQUIV_BASE_DIR)/pass

$(EQUIV_BASE_DIR)/in/ref.v:
	rm -rf $(EQUIV_BASE_DIR)/rtl && mkdir -p $(EQUIV_BASE_DIR)/rtl $(@D)
	git archive $(EQUIV_BASE_COMMIT) rtl | tar -x -C $(EQUIV_BASE_DIR)/rtl
	gatesyn ref --top plp_slice $(addprefix --lib ,$(EQUIV_LIBERTY)) --findings $@.findings -o $@ \
	  $(addprefix $(EQUIV_BASE_DIR)/rtl/,$(SLICE_RTL)) > $@.log 2>&1

$(EQUIV_BASE_DIR)/in/net.v: $(EQUIV_SYNTH)/synth.v
	rm -rf $(@D)/stages && mkdir -p $(@D)
	cp -r $(EQUIV_SYNTH)/stages $(@D)/stages
	cp $< $@

$(EQUIV_BASE_DIR)/pass: $(EQUIV_BASE_DIR)/in/ref.v $(EQUIV_BASE_DIR)/in/net.v tools/plp_slice.equiv.yaml
	rm -f $@
	sed 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBERTY)))|' tools/plp_slice.equiv.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.log 2>&1
	touch $@
