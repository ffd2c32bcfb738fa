# ============================================================================
# equiv.mk : eqcheck of the partition's stitched netlist against its RTL
# ============================================================================

# Included by the Makefile after the layout stages, so PARTITION,
# PARTITION_RTL and LAYOUT are set.

EQUIV_DIR      := $(PARTITION)/equiv
EQUIV_BUDGET   := 1800

# The libraries of synthesis, RVT first, then the partition's SRAMs
EQUIV_NLDM     := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS     := $(foreach vt,RVT LVT SLVT, \
                    $(EQUIV_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(EQUIV_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(EQUIV_NLDM)/fakeram7_128x64.lib \
                  $(EQUIV_NLDM)/fakeram_256x128.lib

# Every clock of the design description
EQUIV_CLOCKS   := $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/lpm_partition.json)

comma          := ,
empty          :=
space          := $(empty) $(empty)
quoted_list     = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

.PHONY: equiv equiv-partition

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The netlist of the scan stitching stage, and a copy without the scan
# outputs, which the RTL ties low.
$(PARTITION)/5_stitch.v $(EQUIV_DIR)/in/net.v &: $(PARTITION)/5_stitch.odb tools/equiv_netlist.tcl
	@mkdir -p $(EQUIV_DIR)/in
	EQUIV_DB=$(PARTITION)/5_stitch.odb \
	EQUIV_NETLIST=$(PARTITION)/5_stitch.v \
	EQUIV_COPY=$(EQUIV_DIR)/in/net.v \
	EQUIV_REMOVE='scan_out*' \
	$(LAYOUT) tools/equiv_netlist.tcl > $(PARTITION)/logs/equiv_netlist.log 2>&1

# The RTL as a flat reference, without the scan outputs
$(EQUIV_DIR)/in/ref.v: $(PARTITION_RTL) designs/lpm_partition.json tools/equiv.mk
	@mkdir -p $(EQUIV_DIR)/in $(PARTITION)/logs
	gatesyn ref --top lpm_partition $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt \
	  -o $@ $(PARTITION_RTL) > $(PARTITION)/logs/equiv_ref.log 2>&1

# The inner stages of synthesis guide the search.
$(EQUIV_DIR)/in/stages.copied: $(PARTITION)/synth/lpm_partition.v
	@mkdir -p $(EQUIV_DIR)/in
	rm -rf $(EQUIV_DIR)/in/stages
	cp -r $(PARTITION)/synth/stages $(EQUIV_DIR)/in/stages
	touch $@

$(EQUIV_DIR)/job.yaml: tools/equiv_job.yaml tools/equiv.mk designs/lpm_partition.json
	@mkdir -p $(EQUIV_DIR)
	sed -e "s|@TOP@|lpm_partition|" \
	    -e "s|@LIBERTY@|$(call quoted_list,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    $< > $@

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link, so it runs in the real
# folder. Only exit 0 passes: 2 is no answer, and can hide a real fault.
$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v \
                         $(EQUIV_DIR)/in/stages.copied
	rm -f $@
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	grep -h 'Verdict:' eqcheck.out || tail -5 eqcheck.out; \
	exit $$status
	touch $@

equiv-partition: $(EQUIV_DIR)/equivalent
equiv: equiv-partition
