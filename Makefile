# ============================================================================
# Makefile : synthesis and layout of the partition and the top
# ============================================================================

include tools/tools.mk

BUILD       := build/flow
PARTITION   := $(BUILD)/lpm_partition
TOP         := $(BUILD)/lpm_top

# Python reads the file lists out of the design descriptions.
json_files   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PARTITION_RTL := $(call json_files,designs/lpm_partition.json)
TOP_RTL       := $(call json_files,design.json)

.PHONY: all partition top synth pictures early clean FORCE
.DELETE_ON_ERROR:

all: partition top

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes, so a touched but unchanged file rebuilds nothing.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl tools/tools.mk

$(PARTITION)/synth.sha: $(PARTITION_RTL) constraints/lpm_partition_func.sdc $(SYNTH_SCRIPT) FORCE
	$(stamp)

$(PARTITION)/synth/lpm_partition.v: $(PARTITION)/synth.sha
	@mkdir -p $(PARTITION)/logs
	SYNTH_TOP=lpm_partition \
	SYNTH_FILES="$(PARTITION_RTL)" \
	SYNTH_SDC=constraints/lpm_partition_func.sdc \
	SYNTH_BOXES= \
	SYNTH_LIBS= \
	SYNTH_OUT=$(PARTITION)/synth \
	$(SYNTH) > $(PARTITION)/logs/0_synth.log 2>&1

# The top is synthesized with the partition as a hardened block, timed by
# the slow view of the placed partition.
$(TOP)/synth.sha: $(TOP_RTL) constraints/lpm_top_func.sdc $(SYNTH_SCRIPT) \
                  $(PARTITION)/abstract/lpm_partition_ss.lib FORCE
	$(stamp)

$(TOP)/synth/lpm_top.v: $(TOP)/synth.sha
	@mkdir -p $(TOP)/logs
	SYNTH_TOP=lpm_top \
	SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_SDC=constraints/lpm_top_func.sdc \
	SYNTH_BOXES=lpm_partition \
	SYNTH_LIBS=$(PARTITION)/abstract/lpm_partition_ss.lib \
	SYNTH_OUT=$(TOP)/synth \
	$(SYNTH) > $(TOP)/logs/0_synth.log 2>&1

synth-partition: $(PARTITION)/synth/lpm_partition.v
synth-top: $(TOP)/synth/lpm_top.v
synth: synth-partition synth-top

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(call layout_stages,LEVEL,DIR,NETLIST,SDC,ABSTRACT,ABSTRACT_FILES,BLOCK_LEF,BLOCK_GDS)
# defines the stages of one level. Each stage reads the database of the one
# before, the constraints and, at the top, the partition's views, and writes
# its own database and DEF. The level's GDS takes in the layouts of the
# hardened blocks that BLOCK_LEF and BLOCK_GDS name.
FLOW_COMMON := flow/setup.tcl tools/tools.mk tools/layout_options.tcl

define layout_stages

$(1)_env = FLOW_LEVEL=$(1) FLOW_DIR=$(2) FLOW_NETLIST=$(3) FLOW_SDC=$(4) FLOW_ABSTRACT=$(5)
$(1)_inputs = $(FLOW_COMMON) $(4) $(6)

$(2)/1_floorplan.sha: $(3) flow/floorplan_$(1).tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/1_floorplan.odb: $(2)/1_floorplan.sha
	$$($(1)_env) $$(LAYOUT) flow/floorplan_$(1).tcl > $(2)/logs/1_floorplan.log 2>&1

$(2)/2_pdn.sha: $(2)/1_floorplan.odb flow/pdn_$(1).tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/2_pdn.odb: $(2)/2_pdn.sha
	$$($(1)_env) $$(LAYOUT) flow/pdn_$(1).tcl > $(2)/logs/2_pdn.log 2>&1

$(2)/3_scan.sha: $(2)/2_pdn.odb flow/scan_swap.tcl flow/scan_$(1).tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/3_scan.odb: $(2)/3_scan.sha
	$$($(1)_env) $$(LAYOUT) flow/scan_swap.tcl > $(2)/logs/3_scan.log 2>&1

$(2)/4_gplace.sha: $(2)/3_scan.odb flow/place_global.tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/4_gplace.odb: $(2)/4_gplace.sha
	$$($(1)_env) $$(LAYOUT) flow/place_global.tcl > $(2)/logs/4_gplace.log 2>&1

$(2)/5_stitch.sha: $(2)/4_gplace.odb flow/scan_stitch.tcl flow/scan_$(1).tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/5_stitch.odb: $(2)/5_stitch.sha
	$$($(1)_env) $$(LAYOUT) flow/scan_stitch.tcl > $(2)/logs/5_stitch.log 2>&1

$(2)/6_place.sha: $(2)/5_stitch.odb flow/place_detail.tcl flow/report_stage.tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/6_place.odb: $(2)/6_place.sha
	$$($(1)_env) $$(LAYOUT) flow/place_detail.tcl > $(2)/logs/6_place.log 2>&1

$(2)/7_cts.sha: $(2)/6_place.odb flow/cts.tcl flow/report_stage.tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/7_cts.odb: $(2)/7_cts.sha
	$$($(1)_env) $$(LAYOUT) flow/cts.tcl > $(2)/logs/7_cts.log 2>&1

$(2)/8_groute.sha: $(2)/7_cts.odb flow/route_global.tcl flow/report_stage.tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/8_groute.odb: $(2)/8_groute.sha
	$$($(1)_env) $$(LAYOUT) flow/route_global.tcl > $(2)/logs/8_groute.log 2>&1

$(2)/9_route.sha: $(2)/8_groute.odb flow/route_detail.tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/9_route.odb: $(2)/9_route.sha
	$$($(1)_env) $$(LAYOUT) flow/route_detail.tcl > $(2)/logs/9_route.log 2>&1

# The routed stage's parasitics, for the last hold repair in the fill stage
$(2)/9_extract.sha: $(2)/9_route.odb flow/extract.tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/9_route.spef: $(2)/9_extract.sha
	$$($(1)_env) $$(LAYOUT) flow/extract.tcl > $(2)/logs/9_extract.log 2>&1

$(2)/10_fill.sha: $(2)/9_route.odb $(2)/9_route.spef flow/fill.tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/10_fill.odb: $(2)/10_fill.sha
	$$($(1)_env) $$(LAYOUT) flow/fill.tcl > $(2)/logs/10_fill.log 2>&1

# Final netlist, parasitics and reports, and the constraints handed on
# with them.
$(2)/final.sha: $(2)/10_fill.odb flow/final.tcl flow/report_stage.tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/final/$(1).v $(2)/final/$(1).spef &: $(2)/final.sha
	$$($(1)_env) $$(LAYOUT) flow/final.tcl > $(2)/logs/11_final.log 2>&1
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(2)/final/

# The layout with the cells' own (and at the top the partition's) GDS.
$(2)/gds.sha: $(2)/10_fill.odb $(GDS_MERGE_SCRIPT) tools/tools.mk $(7) $(8) FORCE
	$$(stamp)
$(2)/final/$(1).gds: $(2)/gds.sha
	@mkdir -p $(2)/final
	$$(call gds_merge,$(2)/10_fill.def,$$@,$(7),$(8)) > $(2)/logs/12_gds.log 2>&1

endef

PARTITION_ABSTRACT := $(PARTITION)/abstract
TOP_ABSTRACT_FILES := $(PARTITION_ABSTRACT)/lpm_partition.lef \
                      $(PARTITION_ABSTRACT)/lpm_partition_ss.lib \
                      $(PARTITION_ABSTRACT)/lpm_partition_ff.lib

$(eval $(call layout_stages,lpm_partition,$(PARTITION),$(PARTITION)/synth/lpm_partition.v,constraints/lpm_partition_func.sdc,,,,))
$(eval $(call layout_stages,lpm_top,$(TOP),$(TOP)/synth/lpm_top.v,constraints/lpm_top_func.sdc,$(PARTITION_ABSTRACT),$(TOP_ABSTRACT_FILES),$(PARTITION_ABSTRACT)/lpm_partition.lef,$(PARTITION)/final/lpm_partition.gds))

$(PARTITION)/1_floorplan.sha $(TOP)/1_floorplan.sha: | $(PARTITION)/logs $(TOP)/logs
$(PARTITION)/logs $(TOP)/logs:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

# The LEF and one timing view per corner of the routed partition, each
# corner in a session of its own and from constraints without the driving
# cell.
$(PARTITION_ABSTRACT).sha: $(PARTITION)/10_fill.odb $(PARTITION)/final/lpm_partition.spef \
                           flow/abstract.tcl constraints/lpm_partition_func.sdc $(FLOW_COMMON) FORCE
	$(stamp)

$(TOP_ABSTRACT_FILES) $(PARTITION_ABSTRACT)/lpm_partition_tt.lib &: $(PARTITION_ABSTRACT).sha
	@mkdir -p $(PARTITION_ABSTRACT)
	$(lpm_partition_env) ABSTRACT_CORNER=lef $(LAYOUT) flow/abstract.tcl > $(PARTITION)/logs/13_views_lef.log 2>&1
	for corner in ss tt ff; do \
	  $(lpm_partition_env) ABSTRACT_CORNER=$$corner $(LAYOUT) flow/abstract.tcl \
	    > $(PARTITION)/logs/13_views_$$corner.log 2>&1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top abstract
# ----------------------------------------------------------------------------

# The chip places the top as one block, so the top gets the same views as
# the partition, written by the same script. Its timing views hold the
# top's own paths, with the partitions timed by their own views.
TOP_VIEWS       := $(TOP)/abstract/lpm_top.lef $(foreach corner,ss tt ff,$(TOP)/abstract/lpm_top_$(corner).lib)
PARTITION_VIEWS := $(TOP_ABSTRACT_FILES) $(PARTITION_ABSTRACT)/lpm_partition_tt.lib

$(TOP)/abstract.sha: $(TOP)/10_fill.odb $(TOP)/final/lpm_top.spef $(PARTITION_VIEWS) \
                     flow/abstract.tcl constraints/lpm_top_func.sdc $(FLOW_COMMON) FORCE
	$(stamp)

$(TOP_VIEWS) &: $(TOP)/abstract.sha
	@mkdir -p $(TOP)/abstract
	$(lpm_top_env) ABSTRACT_CORNER=lef $(LAYOUT) flow/abstract.tcl > $(TOP)/logs/13_views_lef.log 2>&1
	for corner in ss tt ff; do \
	  $(lpm_top_env) ABSTRACT_CORNER=$$corner $(LAYOUT) flow/abstract.tcl \
	    > $(TOP)/logs/13_views_$$corner.log 2>&1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------

STAGES := floorplan pdn scan gplace stitch place cts groute route fill final gds

floorplan-partition: $(PARTITION)/1_floorplan.odb
pdn-partition:       $(PARTITION)/2_pdn.odb
scan-partition:      $(PARTITION)/3_scan.odb
gplace-partition:    $(PARTITION)/4_gplace.odb
stitch-partition:    $(PARTITION)/5_stitch.odb
place-partition:     $(PARTITION)/6_place.odb
cts-partition:       $(PARTITION)/7_cts.odb
groute-partition:    $(PARTITION)/8_groute.odb
route-partition:     $(PARTITION)/9_route.odb
fill-partition:      $(PARTITION)/10_fill.odb
final-partition:     $(PARTITION)/final/lpm_partition.v
gds-partition:       $(PARTITION)/final/lpm_partition.gds
views-partition:     $(TOP_ABSTRACT_FILES)

floorplan-top: $(TOP)/1_floorplan.odb
pdn-top:       $(TOP)/2_pdn.odb
scan-top:      $(TOP)/3_scan.odb
gplace-top:    $(TOP)/4_gplace.odb
stitch-top:    $(TOP)/5_stitch.odb
place-top:     $(TOP)/6_place.odb
cts-top:       $(TOP)/7_cts.odb
groute-top:    $(TOP)/8_groute.odb
route-top:     $(TOP)/9_route.odb
fill-top:      $(TOP)/10_fill.odb
final-top:     $(TOP)/final/lpm_top.v
gds-top:       $(TOP)/final/lpm_top.gds
views-top:     $(TOP_VIEWS)

partition: gds-partition final-partition views-partition
top: gds-top final-top

.PHONY: $(addsuffix -partition,synth $(STAGES) views) $(addsuffix -top,synth $(STAGES) views)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

runs/lpm_partition.png: $(PARTITION)/10_fill.odb flow/picture.tcl
	PICTURE_DEF=$(PARTITION)/10_fill.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	$(VIEWER) flow/picture.tcl > $(PARTITION)/logs/picture.log 2>&1

runs/lpm_top.png: $(TOP)/10_fill.odb flow/picture.tcl
	PICTURE_DEF=$(TOP)/10_fill.def PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	PICTURE_LEF=$(PARTITION_ABSTRACT)/lpm_partition.lef \
	$(VIEWER) flow/picture.tcl > $(TOP)/logs/picture.log 2>&1

pictures: runs/lpm_partition.png runs/lpm_top.png

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Cells of a level by origin and RTL unit on its filled layout. The names of
# the scan, placement and stitch stages come first, so that a buffer counts
# under placement or setup repair by the first stage that holds it.
CELLS_EARLY := 3_scan 4_gplace 5_stitch

# $(call report_cells,LEVEL,DIR)
define report_cells
	@mkdir -p $(2)/cells
	@earlier=; \
	for stage in $(CELLS_EARLY) 10_fill; do \
	  $($(1)_env) CELLS_DB=$(2)/$$stage.odb CELLS_STAGE=$$stage CELLS_NAMES=$(2)/cells/$$stage.names \
	    CELLS_EARLIER="$$earlier" CELLS_REPORT=$(2)/cells/$$stage.rpt \
	    $(LAYOUT) flow/report_cells.tcl > $(2)/cells/$$stage.log 2>&1 || { tail -n 5 $(2)/cells/$$stage.log; exit 1; }; \
	  earlier="$$earlier $$stage=$(2)/cells/$$stage.names"; \
	done; \
	grep '^report_cells' $(2)/cells/10_fill.log; \
	echo "$(1): $(2)/cells/10_fill.rpt"
endef

report-cells-partition: $(PARTITION)/10_fill.odb
	$(call report_cells,lpm_partition,$(PARTITION))

report-cells-top: $(TOP)/10_fill.odb
	$(call report_cells,lpm_top,$(TOP))

report-cells: report-cells-partition report-cells-top

.PHONY: report-cells report-cells-partition report-cells-top

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

# Constraints and taps of each level on its placed DEF, and the top's
# constraints on its netlist.
early: $(PARTITION)/6_place.odb $(TOP)/6_place.odb
	signoff run signoff/lpm_partition.toml --early $(PARTITION)/6_place.def --out $(BUILD)/early-partition
	signoff run signoff/lpm_top.toml --early $(TOP)/synth/lpm_top.v --out $(BUILD)/early-top
	signoff run signoff/lpm_top.toml --early $(TOP)/6_place.def --out $(BUILD)/early-top-placed

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------

# After scan stitching: the constraints of each mode, the SRAMs and the
# supplies, then the floorplan and scan targets. They always run.
PARTITION_MODES := func shift

check-placed-partition: $(PARTITION)/5_stitch.odb
	@for mode in $(PARTITION_MODES); do \
	  log=$(PARTITION)/logs/check_placed_$$mode.log; \
	  $(lpm_partition_env) CHECK_SDC=constraints/lpm_partition_$$mode.sdc \
	    $(LAYOUT) flow/check_placed.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h -e '^FAIL' -e '^check_placed' $$log | sed "s/^/$$mode: /"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan-partition: $(PARTITION)/5_stitch.odb
	@log=$(PARTITION)/logs/check_floorplan.log; \
	$(lpm_partition_env) $(LAYOUT) flow/check_floorplan.tcl > $$log 2>&1; \
	status=$$?; \
	grep -h -e '^FAIL' -e '^check_floorplan' $$log; \
	exit $$status

check-partition: check-placed-partition check-floorplan-partition

# The top's channels and end margins, and its constraints, on the legalized
# placement. In shift mode the check reads the partitions' rst_n pins as
# unconstrained (their view's setup check against clk, reached from the
# reset port through the test bypass), so it runs in func mode; sign-off's
# constrained check covers both modes.
TOP_CHECK_MODES := func

check-placed-top: $(TOP)/6_place.odb
	@for mode in $(TOP_CHECK_MODES); do \
	  log=$(TOP)/logs/check_placed_$$mode.log; \
	  $(lpm_top_env) CHECK_SDC=constraints/lpm_top_$$mode.sdc \
	    CHECK_DB=$(TOP)/6_place.odb $(LAYOUT) flow/check_placed.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h -e '^FAIL' -e '^check_placed' $$log | sed "s/^/$$mode: /"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

.PHONY: check-placed-partition check-floorplan-partition check-partition check-placed-top

# ----------------------------------------------------------------------------
# Tests of the checks
# ----------------------------------------------------------------------------

# Each case spoils the stitched partition, or its constraints, in one way.
# The check must fail on it, and with the line given.
CASES := $(BUILD)/cases

# $(call check_case,NAME,CHECK,INPUT,LINE): INPUT is a constraints file, or
# a script that writes a spoilt copy of the stitched database.
define check_case
test-checks: $(CASES)/$(1).failed
$(CASES)/$(1).failed: $(PARTITION)/5_stitch.odb flow/$(2).tcl $(3) FORCE
	@mkdir -p $(CASES)
	@rm -f $$@
	$(if $(filter %.tcl,$(3)),CASE_INPUT=$(PARTITION)/5_stitch.odb CASE_OUTPUT=$(CASES)/$(1).odb \
	  $(LAYOUT) $(3) > $(CASES)/$(1)_input.log 2>&1)
	@if $(lpm_partition_env) $(if $(filter %.tcl,$(3)),CHECK_DB=$(CASES)/$(1).odb,CHECK_SDC=$(3)) \
	    $(LAYOUT) flow/$(2).tcl > $(CASES)/$(1).log 2>&1; then \
	  echo "$(1): $(2) passed a spoilt input"; exit 1; \
	fi
	@grep -q -e '$(4)' $(CASES)/$(1).log || { \
	  echo "$(1): $(2) failed, but without '$(4)'"; grep '^FAIL' $(CASES)/$(1).log | head; exit 1; }
	@echo "$(1): $$$$(grep -m 1 -e '$(4)' $(CASES)/$(1).log)"
	@touch $$@
endef

$(eval $(call check_case,missing_port,check_placed,tests/cases/missing_port.sdc,^FAIL constraints: .* not found))
$(eval $(call check_case,unconstrained_output,check_placed,tests/cases/unconstrained_output.sdc,^FAIL endpoints: 3 unconstrained endpoints))
$(eval $(call check_case,macro_overlap,check_placed,tests/cases/macro_overlap.tcl,^FAIL macros: .* overlap))
$(eval $(call check_case,supply_open,check_placed,tests/cases/supply_open.tcl,^FAIL supplies: .* is unconnected))
$(eval $(call check_case,sram_flipped,check_floorplan,tests/cases/sram_flipped.tcl,^FAIL srams: .* not MY and R0))
$(eval $(call check_case,chain_cut,check_floorplan,tests/cases/chain_cut.tcl,^FAIL scan: chain 2 leads from))
$(eval $(call check_case,pin_north,check_floorplan,tests/cases/pin_north.tcl,^FAIL pins: test_mode .* not on the south edge))
$(eval $(call check_case,channel_cell,check_placed,tests/cases/channel_cell.tcl,^FAIL channels: case_channel_buffer .* is in the channel between case_part1 and case_part2))

.PHONY: test-checks

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

include tools/equiv.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs in a make of its own, with its output in a log of its
# own. Three steps run at once, each on at most five threads, and the
# cheapest start first. A step after the flow holds the flow's stamps as
# they are, so that two steps never rewrite one stamp at the same time.
CI_BUILD          := build/ci
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_JOBS           := 3
CI_THREADS        := 5
CI_STEPS          := model unit reset flow bench checks test-checks equiv early-partition synth-top \
                     early-top placed-top
CI_SETTINGS       := SYNTH_THREADS=$(CI_THREADS) LAYOUT_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS)
CI_HELD           := $(foreach stage,synth 1_floorplan 2_pdn 3_scan 4_gplace 5_stitch,-o $(PARTITION)/$(stage).sha)

# $(call ci_step,NAME,COMMAND) runs one step and records its result and time.
define ci_step
	+@start=$$(date +%s); \
	if $(2) > $(CI_BUILD)/steps/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	printf '%-16s %-5s %5d s\n' $(1) $$result $$(( $$(date +%s) - start )) | tee $(CI_BUILD)/steps/$(1).result; \
	if [ $$result = FAIL ]; then tail -n 25 $(CI_BUILD)/steps/$(1).log | sed 's/^/    /'; exit 1; fi
endef

ci:
	@rm -rf $(CI_BUILD)/steps
	@mkdir -p $(CI_BUILD)/steps
	+@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(CI_SETTINGS) $(addprefix ci-,$(CI_STEPS)); \
	echo; \
	echo "step             result  time"; \
	passed=0; \
	failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_BUILD)/steps/$$step.result ]; then \
	    cat $(CI_BUILD)/steps/$$step.result; \
	  else \
	    printf '%-16s %-5s\n' $$step "NOT RUN"; \
	  fi; \
	  if grep -q ' PASS ' $(CI_BUILD)/steps/$$step.result 2>/dev/null; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "total                  $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	$(call ci_step,model,python3 -m pytest -p no:cacheprovider model -q)

ci-unit:
	$(call ci_step,unit,$(MAKE) unit)

ci-reset:
	$(call ci_step,reset,$(MAKE) own-reset)

ci-flow:
	$(call ci_step,flow,$(MAKE) stitch-partition)

ci-bench:
	$(call ci_step,bench,signoff run signoff/lpm_top.toml --only $(CI_SIGNOFF_CHECKS) \
	  --out $(CI_BUILD)/signoff-bench -j $(CI_THREADS))

ci-checks: ci-flow
	$(call ci_step,checks,$(MAKE) $(CI_HELD) check-partition)

ci-test-checks: ci-flow
	$(call ci_step,test-checks,$(MAKE) $(CI_HELD) test-checks)

ci-equiv: ci-flow
	$(call ci_step,equiv,$(MAKE) $(CI_HELD) equiv-partition)

ci-early-partition: ci-flow
	$(call ci_step,early-partition,signoff run signoff/lpm_partition.toml \
	  --early $(PARTITION)/5_stitch.def --out $(CI_BUILD)/early-partition -j $(CI_THREADS))

# The top's synthesis reads the timing view of the placed partition.
ci-synth-top: ci-flow
	$(call ci_step,synth-top,$(MAKE) $(CI_HELD) synth-top)

# The top's channels stay free of cells once it is placed.
ci-placed-top: ci-synth-top
	$(call ci_step,placed-top,$(MAKE) $(CI_HELD) check-placed-top)

ci-early-top: ci-synth-top
	$(call ci_step,early-top,signoff run signoff/lpm_top.toml \
	  --early $(TOP)/synth/lpm_top.v --out $(CI_BUILD)/early-top -j $(CI_THREADS))

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each level's final/ folder holds its GDS, netlist, SPEF and constraints,
# and the partition's abstract/ folder its LEF and one Liberty view per
# corner; make all builds them.

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Own sign-off checks
# ----------------------------------------------------------------------------

# What the requirements ask beside the sign-off command: a shift through
# every scan chain, no unknown output or enable through the resets, flat timing
# across the levels, the slew on the clock trees, each level's cell shares
# in both revisions, and its outline and channels. Each check reads the
# latest database of its level (B0's ECO stage for B0) as it stands and
# rebuilds nothing, so make signoff builds every level first.
OWN         := $(BUILD)/own
OWN_MODES   := func shift
OWN_CORNERS := ss ff
OWN_SEED    := 1
OWN_CHECKS  := scan-partition scan-top reset flat flat-b0 slew-partition slew-top \
               shares-partition shares-top shares-partition-b0 shares-top-b0 channels-top

# Clock slew is read at every corner of sign-off, TT included, and the
# views list the parasitics of each.
OWN_SLEW_CORNERS := ss tt ff

# The kit models the RVT cells only. LVT and SLVT cells have the same
# functions, so the simulation copy of a netlist names the RVT cell for each.
OWN_CELLS   := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
                 AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
                 SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
own_rvt      = sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $(2)

# The database of a level's highest stage
latest_db    = $(lastword $(shell ls $(1)/[0-9]*_*.odb 2>/dev/null | sort -V))

# $(call own_scan_files,DIR,NETLISTS) lists the cell models, the SRAM
# models, the netlists and the shift bench in DIR/files.f.
own_scan_files = { ls $(OWN_CELLS) tb/macros/*.v; \
                   printf '%s\n' $(2) scripts/scan_shift_tb.sv; } > $(1)/files.f

# $(call own_reset_files,DIR,RTL) lists the top's RTL, the SRAM models, the
# clock gate's model and the reset bench with its census in DIR/files.f.
OWN_RESET_BENCH := scripts/reset_x_census.sv scripts/reset_x_tb.sv
own_reset_files = { printf '%s\n' $(2); ls tb/macros/*.v; \
                    printf '%s\n' $(wildcard tb/cells/*.v) $(OWN_RESET_BENCH); } > $(1)/files.f

# $(call own_report,LOG,LEVEL,STATUS) prints the findings of a log, and the
# tail of one that ended without a finding, then passes the status on.
own_report = grep -h -e '^FAIL' -e '^check_' -e '^scan_shift' -e '^reset_x' $(1) | sed 's/^/$(2): /'; \
             if [ $(3) -ne 0 ] && ! grep -q '^FAIL' $(1); then tail -n 5 $(1) | sed 's/^/$(2): /'; fi; \
             exit $(3)

# Netlist and parasitics of a level: the flow's final ones once written,
# else those of the latest database, estimated before detailed routing.
# $(call own_views,LEVEL,DIR)
define own_views
	@mkdir -p $(OWN)/$(1)/views
	@db=$(call latest_db,$(2)); \
	final=$(2)/final/$(1); \
	views=$(OWN)/$(1)/views; \
	written=$$(awk '$$1 == "database" {print $$2}' $$views/views.txt 2>/dev/null); \
	missing=$$(for corner in $(OWN_SLEW_CORNERS); do \
	  grep -q "^spef_$$corner " $$views/views.txt 2>/dev/null || echo $$corner; done); \
	if [ -z "$$db" ]; then \
	  echo "$(1): no database in $(2)"; exit 1; \
	elif [ -f $$final.v ] && [ -f $$final.spef ] && ! [ $$final.spef -ot $$db ]; then \
	  printf '%-10s %s\n' level $(1) database $$db netlist $$final.v \
	    $(foreach corner,$(OWN_SLEW_CORNERS),spef_$(corner) $$final.spef) \
	    parasitics "extracted by the flow" tree yes > $$views/views.txt; \
	elif [ "$$written" != "$$db" ] || [ $$db -nt $$views/views.txt ] || [ -n "$$missing" ] || \
	     [ scripts/level_views.tcl -nt $$views/views.txt ]; then \
	  $($(1)_env) FLOW_CORNERS="$(OWN_SLEW_CORNERS)" VIEWS_DB=$$db VIEWS_OUT=$$views \
	    $(LAYOUT) scripts/level_views.tcl > $$views/views.log 2>&1 || \
	    { tail -n 5 $$views/views.log; exit 1; }; \
	fi; \
	awk '$$1 == "database" || $$1 == "parasitics" {print "$(1): " $$0}' $$views/views.txt; \
	for stage in $(2)/[0-9]*_*.odb; do \
	  if [ $$stage -nt $$db ]; then echo "$(1): note: $$stage is newer, the level is being rebuilt"; fi; \
	done
endef

own-views-partition:
	$(call own_views,lpm_partition,$(PARTITION))

own-views-top:
	$(call own_views,lpm_top,$(TOP))

# ----------------------------------------------------------------------------
# Scan shift and reset simulation
# ----------------------------------------------------------------------------

# $(call own_scan,LEVEL,LEVELS,ARGUMENTS): a random pattern through every
# chain of LEVEL, whose netlist links those of LEVELS.
define own_scan
	@mkdir -p $(OWN)/$(1)/scan
	@dir=$(OWN)/$(1)/scan; \
	netlists=; \
	for level in $(2); do \
	  netlist=$$(awk '$$1 == "netlist" {print $$2}' $(OWN)/$$level/views/views.txt); \
	  [ -f "$$netlist" ] || { echo "$(1): no netlist of $$level"; exit 1; }; \
	  $(call own_rvt,$$netlist,$$dir/$$level.v) || exit 1; \
	  netlists="$$netlists $$dir/$$level.v"; \
	done; \
	$(call own_scan_files,$$dir,$$netlists); \
	$(call sim_netlist,$$dir/files.f,scan_shift_tb,$(OWN_SEED)) $(3) > $$dir/scan.log 2>&1; \
	status=$$?; \
	$(call own_report,$$dir/scan.log,$(1),$$status)
endef

own-scan-partition: own-views-partition
	$(call own_scan,lpm_partition,lpm_partition,+chains=$(PARTITION)/reports/scan_chains.rpt)

# Chain k of partition n is the top's chain 4n + k.
own-scan-top: own-views-partition own-views-top
	$(call own_scan,lpm_top,lpm_partition lpm_top,$(call sim_define,SCAN_TOP) \
	  +chains=$(TOP)/reports/scan_chains.rpt +partition_chains=$(PARTITION)/reports/scan_chains.rpt)

own-reset:
	@mkdir -p $(OWN)/reset
	@dir=$(OWN)/reset; \
	$(call own_reset_files,$$dir,$(TOP_RTL)); \
	$(call sim_run,$$dir/files.f,reset_x_tb,$(OWN_SEED)) > $$dir/reset.log 2>&1; \
	status=$$?; \
	$(call own_report,$$dir/reset.log,lpm_top,$$status)

# ----------------------------------------------------------------------------
# Timing, clock slew, shares and outline
# ----------------------------------------------------------------------------

# The top's netlist with the partitions' netlists and SPEF under their
# instances, timed with the top's constraints, one mode and corner a session.
# Each partition's inputs are held to the minimum input delay of its own
# constraints of that mode.
own-flat: own-views-partition own-views-top
	@mkdir -p $(OWN)/flat
	@failed=0; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    log=$(OWN)/flat/$${mode}_$$corner.log; \
	    FLOW_DIR=$(OWN)/flat FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SDC=constraints/lpm_top_$$mode.sdc FLAT_REPORT=$(OWN)/flat/$${mode}_$$corner.rpt \
	    FLAT_BLOCK_SDC=constraints/lpm_partition_$$mode.sdc \
	    FLAT_VIEWS="$(OWN)/lpm_top/views $(OWN)/lpm_partition/views" \
	      $(LAYOUT) flow/check_flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -h -e '^flat' -e '^FAIL' $$log | sed 's/^/lpm_top: /'; \
	    grep -q '^check_flat_timing' $$log || { tail -n 5 $$log; failed=1; }; \
	  done; \
	done; \
	grep -h -e '^parasitics' -e '^clocks' $$log | sed 's/^/lpm_top: /'; \
	exit $$failed

# $(call own_slew,LEVEL): each mode and corner of sign-off in a session of
# its own, TT included
define own_slew
	@mkdir -p $(OWN)/$(1)/slew
	@failed=0; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_SLEW_CORNERS); do \
	    log=$(OWN)/$(1)/slew/$${mode}_$$corner.log; \
	    $($(1)_env) CHECK_VIEWS=$(OWN)/$(1)/views CHECK_CORNER=$$corner \
	    CHECK_MODE=$$mode CHECK_SDC=constraints/$(1)_$$mode.sdc \
	      $(LAYOUT) flow/check_clock_slew.tcl > $$log 2>&1 || failed=1; \
	    grep -h -m 5 '^FAIL' $$log | sed "s/^/$(1) $$mode $$corner: /"; \
	    grep -h '^check_clock_slew' $$log | sed "s/^/$(1) $$mode $$corner: /"; \
	    grep -q '^check_clock_slew' $$log || { tail -n 5 $$log | sed "s/^/$(1) $$mode $$corner: /"; failed=1; }; \
	  done; \
	done; \
	exit $$failed
endef

own-slew-partition: own-views-partition
	$(call own_slew,lpm_partition)

own-slew-top: own-views-top
	$(call own_slew,lpm_top)

# $(call own_shares,NAME,LEVEL,DATABASE)
define own_shares
	@mkdir -p $(OWN)/$(1)
	@log=$(OWN)/$(1)/shares.log; \
	$($(2)_env) CHECK_DB=$(3) $(LAYOUT) flow/check_shares.tcl > $$log 2>&1; \
	status=$$?; \
	grep -h -v -e '^\[' -e '^read ' -e '^wrote ' -e '^generated-by' $$log | sed 's/^/$(1): /'; \
	exit $$status
endef

own-shares-partition:
	$(call own_shares,lpm_partition,lpm_partition,$(call latest_db,$(PARTITION)))

own-shares-top:
	$(call own_shares,lpm_top,lpm_top,$(call latest_db,$(TOP)))

# B0 is judged on its ECO stage, the database that its GDS and sign-off
# read. It has no placement of its own, so its utilization at the start is
# A0's, read from the A0 folder that the level's settings name.
own-shares-partition-b0:
	$(call own_shares,lpm_partition_b0,lpm_partition,$(PARTITION_B0)/11_eco.odb)

own-shares-top-b0:
	$(call own_shares,lpm_top_b0,lpm_top,$(TOP_B0)/11_eco.odb)

own-channels-top: check-placed-top

# Every check runs, and the table of results closes the output.
own-checks:
	+@mkdir -p $(OWN); \
	rm -f $(OWN)/results.txt; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check; then result=PASS; else result=FAIL; fi; \
	  printf '%-20s %s\n' $$check $$result >> $(OWN)/results.txt; \
	done; \
	echo; \
	cat $(OWN)/results.txt; \
	! grep -q FAIL $(OWN)/results.txt

.PHONY: own-checks own-reset own-flat $(addprefix own-,$(OWN_CHECKS)) \
        own-views-partition own-views-top

# ----------------------------------------------------------------------------
# Exceptions of the top
# ----------------------------------------------------------------------------

# The endpoints that each exception of the top's constraints covers, counted
# on the routed top at SS as the sign-off command counts them, one mode a
# session. EXCEPTIONS_TOP and EXCEPTIONS_ABSTRACT can name the routed top and
# the partition's views of another build.
EXCEPTIONS          := $(BUILD)/exceptions
EXCEPTIONS_TOP      := $(TOP)
EXCEPTIONS_ABSTRACT := $(PARTITION_ABSTRACT)

report-exceptions:
	@mkdir -p $(EXCEPTIONS)
	@for mode in $(OWN_MODES); do \
	  FLOW_LEVEL=lpm_top FLOW_DIR=$(EXCEPTIONS) FLOW_ABSTRACT=$(EXCEPTIONS_ABSTRACT) \
	  REPORT_MODE=$$mode REPORT_SDC=constraints/lpm_top_$$mode.sdc REPORT_OUT=$(EXCEPTIONS)/$$mode.txt \
	  REPORT_NETLIST=$(EXCEPTIONS_TOP)/final/lpm_top.v REPORT_SPEF=$(EXCEPTIONS_TOP)/final/lpm_top.spef \
	    $(LAYOUT) flow/report_exceptions.tcl > $(EXCEPTIONS)/$$mode.log 2>&1 || \
	    { tail -n 5 $(EXCEPTIONS)/$$mode.log; exit 1; }; \
	done
	@printf '%-6s %4s  %7s  %s\n' mode line covered constraint
	@cat $(foreach mode,$(OWN_MODES),$(EXCEPTIONS)/$(mode).txt)
	@cat $(foreach mode,$(OWN_MODES),$(EXCEPTIONS)/$(mode).txt) | \
	  awk '{count++; covered += $$3} END {printf "%d exceptions, %d excepted endpoints\n", count, covered}'

.PHONY: report-exceptions

# ----------------------------------------------------------------------------
# Tests of the own checks
# ----------------------------------------------------------------------------

# $(call own_case,NAME,INPUTS,COMMAND,LINE): COMMAND builds the spoilt input
# and runs the check on it, which must fail, and with the line given.
define own_case
test-checks: $(CASES)/$(1).failed
$(CASES)/$(1).failed: $(2) FORCE
	@mkdir -p $(CASES)/$(1)
	@rm -f $$@
	@$(3) > $(CASES)/$(1).log 2>&1; echo $$$$? > $(CASES)/$(1).status
	@if [ "$$$$(cat $(CASES)/$(1).status)" = 0 ]; then echo "$(1): the check passed a spoilt input"; exit 1; fi
	@grep -q -e '$(strip $(4))' $(CASES)/$(1).log || { \
	  echo "$(1): the check failed, but without '$(strip $(4))'"; grep -e '^FAIL' -e rror $(CASES)/$(1).log | head; exit 1; }
	@echo "$(1): $$$$(grep -m 1 -e '$(strip $(4))' $(CASES)/$(1).log)"
	@touch $$@
endef

# A spoilt copy of the stitched partition from a case script, and its views
own_spoil      = CASE_INPUT=$(PARTITION)/5_stitch.odb CASE_OUTPUT=$(CASES)/$(1).odb \
                 $(LAYOUT) tests/cases/$(1).tcl > $(CASES)/$(1)/input.log 2>&1
own_case_views = $(lpm_partition_env) FLOW_CORNERS="$(OWN_SLEW_CORNERS)" \
                 VIEWS_DB=$(2) VIEWS_OUT=$(CASES)/$(1) \
                 $(LAYOUT) scripts/level_views.tcl > $(CASES)/$(1)/views.log 2>&1
OWN_STITCHED  := $(PARTITION)/5_stitch.odb flow/setup.tcl flow/targets_signoff.tcl

$(eval $(call own_case,chain_skip, \
  $(OWN_STITCHED) tests/cases/chain_skip.tcl scripts/level_views.tcl scripts/scan_shift_tb.sv, \
  $(call own_spoil,chain_skip) && \
  $(call own_case_views,chain_skip,$(CASES)/chain_skip.odb) && \
  $(call own_rvt,$(CASES)/chain_skip/netlist.v,$(CASES)/chain_skip/rvt.v) && \
  $(call own_scan_files,$(CASES)/chain_skip,$(CASES)/chain_skip/rvt.v) && \
  $(call sim_netlist,$(CASES)/chain_skip/files.f,scan_shift_tb,$(OWN_SEED)) \
    +chains=$(PARTITION)/reports/scan_chains.rpt, \
  ^FAIL chain 1: the pattern arrives after [0-9]* shifts))

$(eval $(call own_case,irq_no_reset, \
  $(TOP_RTL) tests/cases/irq_no_reset.sed $(OWN_RESET_BENCH) $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.v), \
  sed -f tests/cases/irq_no_reset.sed rtl/lpm_regs.sv > $(CASES)/irq_no_reset/lpm_regs.sv && \
  ! cmp -s rtl/lpm_regs.sv $(CASES)/irq_no_reset/lpm_regs.sv && \
  $(call own_reset_files,$(CASES)/irq_no_reset,$(patsubst rtl/lpm_regs.sv,$(CASES)/irq_no_reset/lpm_regs.sv,$(TOP_RTL))) && \
  $(call sim_run,$(CASES)/irq_no_reset/files.f,reset_x_tb,$(OWN_SEED)), \
  ^FAIL apb_irq is unknown))

# The setup unit's pending flag holds its value until an operation is
# loaded, so without its reset the operation valid stays unknown and
# reaches the enable of each partition's broadcast operation gate.
$(eval $(call own_case,op_pending_no_reset, \
  $(TOP_RTL) tests/cases/op_pending_no_reset.sed $(OWN_RESET_BENCH) $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.v), \
  sed -f tests/cases/op_pending_no_reset.sed rtl/lpm_setup_op.sv > $(CASES)/op_pending_no_reset/lpm_setup_op.sv && \
  ! cmp -s rtl/lpm_setup_op.sv $(CASES)/op_pending_no_reset/lpm_setup_op.sv && \
  $(call own_reset_files,$(CASES)/op_pending_no_reset,$(patsubst rtl/lpm_setup_op.sv,$(CASES)/op_pending_no_reset/lpm_setup_op.sv,$(TOP_RTL))) && \
  $(call sim_run,$(CASES)/op_pending_no_reset/files.f,reset_x_tb,$(OWN_SEED)), \
  ^FAIL dut.g_part\[0\].u_broadcast.u_operation_gate.enable is unknown))

$(eval $(call own_case,flat_late_clock, \
  $(OWN_STITCHED) tests/cases/flat_late_clock.sdc scripts/level_views.tcl flow/check_flat_timing.tcl, \
  $(call own_case_views,flat_late_clock,$(PARTITION)/5_stitch.odb) && \
  FLOW_DIR=$(CASES)/flat_late_clock FLAT_MODE=func FLAT_CORNER=ss FLAT_SDC=tests/cases/flat_late_clock.sdc \
  FLAT_REPORT=$(CASES)/flat_late_clock/timing.rpt FLAT_VIEWS=$(CASES)/flat_late_clock \
    $(LAYOUT) flow/check_flat_timing.tcl, \
  ^FAIL func ss setup: ))

# The partition's functional constraints with a minimum input delay above
# the earliest arrival that the top gives any placement, on the A0 views of
# both levels: the flat check must fail on the input budget at FF. This
# case is kept out of test-checks, which CI runs without a routed top.
FLAT_INPUT_CASE := $(CASES)/flat_input_delay

$(FLAT_INPUT_CASE).failed: tests/cases/flat_input_delay.sed constraints/lpm_partition_func.sdc \
                           flow/check_flat_timing.tcl own-views-partition own-views-top FORCE
	@rm -f $@
	@mkdir -p $(FLAT_INPUT_CASE)
	@sed -f tests/cases/flat_input_delay.sed constraints/lpm_partition_func.sdc \
	  > $(FLAT_INPUT_CASE)/lpm_partition_func.sdc
	@! cmp -s constraints/lpm_partition_func.sdc $(FLAT_INPUT_CASE)/lpm_partition_func.sdc || { \
	  echo "flat_input_delay: the constraints set no minimum input delay to raise"; exit 1; }
	@FLOW_DIR=$(FLAT_INPUT_CASE) FLAT_MODE=func FLAT_CORNER=ff FLAT_SDC=constraints/lpm_top_func.sdc \
	  FLAT_BLOCK_SDC=$(FLAT_INPUT_CASE)/lpm_partition_func.sdc FLAT_REPORT=$(FLAT_INPUT_CASE)/timing.rpt \
	  FLAT_VIEWS="$(OWN)/lpm_top/views $(OWN)/lpm_partition/views" \
	  $(LAYOUT) flow/check_flat_timing.tcl > $(FLAT_INPUT_CASE).log 2>&1; echo $$? > $(FLAT_INPUT_CASE).status
	@if [ "$$(cat $(FLAT_INPUT_CASE).status)" = 0 ]; then \
	  echo "flat_input_delay: the check passed a raised input delay"; exit 1; fi
	@grep -q '^FAIL func ff inputs: ' $(FLAT_INPUT_CASE).log || { \
	  echo "flat_input_delay: the check failed, but not on the input budget"; \
	  grep -e FAIL -e rror $(FLAT_INPUT_CASE).log | head; exit 1; }
	@grep '^FAIL func ff inputs: ' $(FLAT_INPUT_CASE).log | sed 's/^/flat_input_delay: /'
	@touch $@

test-flat-inputs: $(FLAT_INPUT_CASE).failed

.PHONY: test-flat-inputs

$(eval $(call own_case,clock_weak_buffer, \
  $(OWN_STITCHED) tests/cases/clock_weak_buffer.tcl scripts/level_views.tcl flow/check_clock_slew.tcl, \
  $(call own_spoil,clock_weak_buffer) && \
  $(call own_case_views,clock_weak_buffer,$(CASES)/clock_weak_buffer.odb) && \
  $(lpm_partition_env) CHECK_VIEWS=$(CASES)/clock_weak_buffer CHECK_CORNER=ss \
  CHECK_MODE=func CHECK_SDC=constraints/lpm_partition_func.sdc $(LAYOUT) flow/check_clock_slew.tcl, \
  ^FAIL slew: net case_clock_leaf))

# $(call clock_weak_case,MODE,CORNER): the same views at another mode or
# corner, each of which must fail on the weak buffer too
clock_weak_case = $(call own_case,clock_weak_buffer_$(1)_$(2), \
  $(CASES)/clock_weak_buffer.failed flow/check_clock_slew.tcl, \
  $(lpm_partition_env) CHECK_VIEWS=$(CASES)/clock_weak_buffer CHECK_CORNER=$(2) \
  CHECK_MODE=$(1) CHECK_SDC=constraints/lpm_partition_$(1).sdc $(LAYOUT) flow/check_clock_slew.tcl, \
  ^FAIL slew: net case_clock_leaf)

$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_SLEW_CORNERS), \
  $(if $(filter func_ss,$(mode)_$(corner)),,$(eval $(call clock_weak_case,$(mode),$(corner))))))

# $(call own_shares_case,NAME,LEVEL,LINE): the shares check of LEVEL on a
# spoilt stitched partition
own_shares_case = $(call own_case,$(1), \
  $(OWN_STITCHED) tests/cases/$(1).tcl flow/check_shares.tcl, \
  $(call own_spoil,$(1)) && \
  FLOW_LEVEL=$(2) FLOW_DIR=$(PARTITION) CHECK_DB=$(CASES)/$(1).odb $(LAYOUT) flow/check_shares.tcl, \
  $(3))

$(eval $(call own_shares_case,slvt_heavy,lpm_partition,^FAIL slvt: ))
$(eval $(call own_shares_case,hold_heavy,lpm_partition,^FAIL hold: ))
$(eval $(call own_shares_case,outline_wide,lpm_partition,^FAIL outline: ))
$(eval $(call own_shares_case,channel_wide,lpm_top,^FAIL channels: case_part2 and case_part3))

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

# Each bench runs from its file list in tests/unit, one after another, and
# passes only with exit status 0 and its BENCH PASS line. UNIT_RTL takes
# the RTL from another folder, such as a copy with a fault put in.
UNIT         := build/unit
UNIT_RTL     ?= rtl
UNIT_SEED    ?= 1
UNIT_BENCHES := partition:tests/unit/partition/files.f:tb_partition \
                setup:tests/unit/setup/files.f:tb_setup \
                top:tests/unit/top/files.f:tb_top \
                smoke:tests/unit/top/smoke.f:tb_smoke

unit:
	@mkdir -p $(UNIT); \
	passed=0; \
	failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  name=$${bench%%:*}; \
	  list=$$(echo $$bench | cut -d: -f2); \
	  top=$${bench##*:}; \
	  dir=$(UNIT)/$$name; \
	  mkdir -p $$dir; \
	  sed 's#^rtl/#$(UNIT_RTL)/#' $$list > $$dir/files.f; \
	  start=$$(date +%s%N); \
	  $(call sim_unit,$$dir/files.f,$$top,$(UNIT_SEED)) > $$dir/run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN {printf "%.1f", (end - start) / 1e9}'); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$dir/run.log; then \
	    result=PASS; \
	    passed=$$((passed + 1)); \
	  else \
	    result=FAIL; \
	    failed=$$((failed + 1)); \
	  fi; \
	  printf '%-10s %-5s %5s s  %s\n' $$name $$result $$seconds "$$(grep -m 1 '^BENCH' $$dir/run.log)"; \
	  if [ $$result = FAIL ]; then \
	    grep -m 8 -e '^ERROR' -e '^FATAL' -e '^FAIL' -e ': error:' $$dir/run.log | sed 's/^/    /'; \
	    echo "    exit status $$status, log in $$dir/run.log"; \
	  fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: unit

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels of A0 and B0 from synthesis to GDS and views, then the
# sign-off command on each level, and the project's own checks. A top's
# run reads its partition's report (levels, and the partition's power), so
# each top starts when its own partition's run has ended. The two
# partitions' runs and the own checks start together on 15 cores. The two
# top runs, the longest, go side by side when memory and swap hold both
# (about 60 GB at their peak, measured); below SIGNOFF_TOGETHER_GB of
# memory and swap, the B0 top follows the A0 top. Every part runs even when
# one before it fails, and the target fails if any did. Each run's output
# is in $(SIGNOFF_OUT)/NAME.txt, printed when all have ended.
#
# A configuration whose figures runs/signoff.csv does not yet hold is named
# in SIGNOFF_RECORD (make signoff SIGNOFF_RECORD=lpm_top_b0): its run then
# writes its figures instead of comparing them, and the file is committed
# after the run. By default every run compares.
SIGNOFF_OUT         := build/signoff
SIGNOFF_RECORD      :=
SIGNOFF_TOGETHER_GB := 64
SIGNOFF_MEMORY_GB   := $(shell awk '/^(MemTotal|SwapTotal):/ {kb += $$2} END {print int(kb / 1048576)}' /proc/meminfo)
signoff_flags = $(if $(filter $(1),$(SIGNOFF_RECORD)),--record)
signoff_run = signoff run signoff/$(1).toml $(call signoff_flags,$(1)) -j $(2) --out $(SIGNOFF_OUT)/$(1) \
              > $(SIGNOFF_OUT)/$(1).txt 2>&1

signoff: all eco-partition eco-top
	+@mkdir -p $(SIGNOFF_OUT); \
	failed=0; \
	echo "signoff: $(SIGNOFF_MEMORY_GB) GB of memory and swap; output in $(SIGNOFF_OUT)/*.txt"; \
	$(call signoff_run,lpm_partition,6) & pa=$$!; \
	$(call signoff_run,lpm_partition_b0,6) & pb=$$!; \
	$(MAKE) --no-print-directory LAYOUT_THREADS=3 own-checks > $(SIGNOFF_OUT)/own_checks.txt 2>&1 & own=$$!; \
	wait $$pa || failed=1; \
	echo "signoff: lpm_partition ended $$(date +%H:%M); lpm_top starts"; \
	$(call signoff_run,lpm_top,8) & ta=$$!; \
	wait $$pb || failed=1; \
	echo "signoff: lpm_partition_b0 ended $$(date +%H:%M)"; \
	if [ $(SIGNOFF_MEMORY_GB) -ge $(SIGNOFF_TOGETHER_GB) ]; then \
	  echo "signoff: lpm_top_b0 starts beside lpm_top"; \
	  $(call signoff_run,lpm_top_b0,7) & tb=$$!; \
	fi; \
	wait $$own || failed=1; \
	wait $$ta || failed=1; \
	echo "signoff: lpm_top ended $$(date +%H:%M)"; \
	if [ $(SIGNOFF_MEMORY_GB) -ge $(SIGNOFF_TOGETHER_GB) ]; then \
	  wait $$tb || failed=1; \
	else \
	  echo "signoff: lpm_top_b0 starts"; \
	  $(call signoff_run,lpm_top_b0,15) || failed=1; \
	fi; \
	echo "signoff: lpm_top_b0 ended $$(date +%H:%M)"; \
	for run in lpm_partition lpm_partition_b0 own_checks lpm_top lpm_top_b0; do \
	  echo; echo "== $$run"; cat $(SIGNOFF_OUT)/$$run.txt; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: signoff

# ----------------------------------------------------------------------------
# Revision B0
# ----------------------------------------------------------------------------

# B0 is an ECO on the routed A0 partition: make builds A0 as before, and
# the ECO stage reads its database and parasitics and writes a folder of
# its own. The sign-off run of B0 has its own output folder too.
PARTITION_B0 := $(BUILD)/lpm_partition_b0
SIGNOFF_B0   := $(SIGNOFF_OUT)
SIGNOFF_JOBS := 4

lpm_partition_b0_env = FLOW_LEVEL=lpm_partition FLOW_DIR=$(PARTITION_B0) \
                       FLOW_SDC=constraints/lpm_partition_func.sdc \
                       ECO_START=$(PARTITION)/10_fill.odb \
                       ECO_SPEF=$(PARTITION)/final/lpm_partition.spef \
                       ECO_SDC=constraints/lpm_partition_b0.sdc

$(PARTITION_B0)/11_eco.sha: $(PARTITION)/10_fill.odb $(PARTITION)/final/lpm_partition.spef \
                            flow/eco_b0.tcl flow/report_stage.tcl constraints/lpm_partition_b0.sdc \
                            $(lpm_partition_inputs) FORCE
	$(stamp)

$(PARTITION_B0)/11_eco.odb $(PARTITION_B0)/final/lpm_partition.v $(PARTITION_B0)/final/lpm_partition.spef &: \
  $(PARTITION_B0)/11_eco.sha
	@mkdir -p $(PARTITION_B0)/logs
	$(lpm_partition_b0_env) $(LAYOUT) flow/eco_b0.tcl > $(PARTITION_B0)/logs/11_eco.log 2>&1
	cp constraints/lpm_partition_func.sdc constraints/lpm_partition_shift.sdc \
	   constraints/lpm_partition_b0.sdc $(PARTITION_B0)/final/

$(PARTITION_B0)/gds.sha: $(PARTITION_B0)/11_eco.odb $(GDS_MERGE_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(PARTITION_B0)/final/lpm_partition.gds: $(PARTITION_B0)/gds.sha
	$(call gds_merge,$(PARTITION_B0)/11_eco.def,$@,,) > $(PARTITION_B0)/logs/12_gds.log 2>&1

# The B0 partition's LEF and one timing view per corner, each corner in a
# session of its own, as for A0.
PARTITION_B0_VIEWS := $(PARTITION_B0)/abstract/lpm_partition.lef \
                      $(foreach corner,ss tt ff,$(PARTITION_B0)/abstract/lpm_partition_$(corner).lib)

$(PARTITION_B0)/abstract.sha: $(PARTITION_B0)/11_eco.odb $(PARTITION_B0)/final/lpm_partition.spef \
                              flow/abstract.tcl constraints/lpm_partition_func.sdc $(FLOW_COMMON) FORCE
	$(stamp)

$(PARTITION_B0_VIEWS) &: $(PARTITION_B0)/abstract.sha
	@mkdir -p $(PARTITION_B0)/abstract
	$(lpm_partition_b0_env) ABSTRACT_STAGE=11_eco ABSTRACT_CORNER=lef $(LAYOUT) flow/abstract.tcl \
	  > $(PARTITION_B0)/logs/13_views_lef.log 2>&1
	for corner in ss tt ff; do \
	  $(lpm_partition_b0_env) ABSTRACT_STAGE=11_eco ABSTRACT_CORNER=$$corner $(LAYOUT) flow/abstract.tcl \
	    > $(PARTITION_B0)/logs/13_views_$$corner.log 2>&1 || exit 1; \
	done

eco-partition: $(PARTITION_B0)/final/lpm_partition.v $(PARTITION_B0)/final/lpm_partition.gds $(PARTITION_B0_VIEWS)

signoff-b0: eco-partition
	signoff run signoff/lpm_partition_b0.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_B0)/lpm_partition_b0

.PHONY: eco-partition signoff-b0

# The share bound must fail on the B0 layout with 4% of its cells resized.
# This case is kept out of test-checks, which CI runs without a B0 layout.
$(PARTITION_B0)/cases/eco_share_heavy.failed: $(PARTITION_B0)/11_eco.odb tests/cases/eco_share_heavy.tcl \
                                              signoff/lpm_partition_b0.toml
	@mkdir -p $(PARTITION_B0)/cases
	@rm -f $@
	CASE_INPUT=$(PARTITION_B0)/11_eco.odb CASE_OUTPUT=$(PARTITION_B0)/cases/eco_share_heavy.def \
	  $(LAYOUT) tests/cases/eco_share_heavy.tcl > $(PARTITION_B0)/cases/eco_share_heavy_input.log 2>&1
	@signoff run signoff/lpm_partition_b0.toml --only frozen,placement,goals -j $(SIGNOFF_JOBS) \
	  -D layout=$(PARTITION_B0)/cases/eco_share_heavy.def --out $(SIGNOFF_B0)/eco_share_heavy \
	  > $(PARTITION_B0)/cases/eco_share_heavy.log 2>&1 || true
	@grep -q '^ *fail eco_share: ' $(PARTITION_B0)/cases/eco_share_heavy.log || { \
	  echo "eco_share_heavy: the share bound passed a spoilt layout"; exit 1; }
	@echo "eco_share_heavy: $$(grep -m 1 '^ *fail eco_share: ' $(PARTITION_B0)/cases/eco_share_heavy.log | sed 's/^ *//')"
	@touch $@

test-eco-share: $(PARTITION_B0)/cases/eco_share_heavy.failed

.PHONY: test-eco-share

# ----------------------------------------------------------------------------
# Revision B0 of the top, and the hand-off views
# ----------------------------------------------------------------------------

include make/top_b0.mk
include make/handoff.mk
