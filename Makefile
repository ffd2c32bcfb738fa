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

# $(call layout_stages,LEVEL,DIR,NETLIST,SDC,ABSTRACT,ABSTRACT_FILES) defines
# the stages of one level. Each stage reads the database of the one before,
# the constraints and, at the top, the partition's views, and writes its own
# database and DEF.
FLOW_COMMON := flow/setup.tcl tools/tools.mk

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

$(2)/6_place.sha: $(2)/5_stitch.odb flow/place_detail.tcl flow/report_place.tcl $$($(1)_inputs) FORCE
	$$(stamp)
$(2)/6_place.odb: $(2)/6_place.sha
	$$($(1)_env) $$(LAYOUT) flow/place_detail.tcl > $(2)/logs/6_place.log 2>&1

endef

PARTITION_ABSTRACT := $(PARTITION)/abstract
TOP_ABSTRACT_FILES := $(PARTITION_ABSTRACT)/lpm_partition.lef \
                      $(PARTITION_ABSTRACT)/lpm_partition_ss.lib \
                      $(PARTITION_ABSTRACT)/lpm_partition_ff.lib

$(eval $(call layout_stages,lpm_partition,$(PARTITION),$(PARTITION)/synth/lpm_partition.v,constraints/lpm_partition_func.sdc,,))
$(eval $(call layout_stages,lpm_top,$(TOP),$(TOP)/synth/lpm_top.v,constraints/lpm_top_func.sdc,$(PARTITION_ABSTRACT),$(TOP_ABSTRACT_FILES)))

$(PARTITION)/1_floorplan.sha $(TOP)/1_floorplan.sha: | $(PARTITION)/logs $(TOP)/logs
$(PARTITION)/logs $(TOP)/logs:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

# The LEF and one timing view per corner, each corner in a session of its
# own and from constraints without the driving cell.
$(PARTITION_ABSTRACT).sha: $(PARTITION)/6_place.odb flow/abstract.tcl constraints/lpm_partition_func.sdc $(FLOW_COMMON) FORCE
	$(stamp)

$(TOP_ABSTRACT_FILES) $(PARTITION_ABSTRACT)/lpm_partition_tt.lib &: $(PARTITION_ABSTRACT).sha
	@mkdir -p $(PARTITION_ABSTRACT)
	$(lpm_partition_env) ABSTRACT_CORNER=lef $(LAYOUT) flow/abstract.tcl > $(PARTITION)/logs/7_abstract_lef.log 2>&1
	for corner in ss tt ff; do \
	  $(lpm_partition_env) ABSTRACT_CORNER=$$corner $(LAYOUT) flow/abstract.tcl \
	    > $(PARTITION)/logs/7_abstract_$$corner.log 2>&1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------

STAGES := floorplan pdn scan gplace stitch place

floorplan-partition: $(PARTITION)/1_floorplan.odb
pdn-partition:       $(PARTITION)/2_pdn.odb
scan-partition:      $(PARTITION)/3_scan.odb
gplace-partition:    $(PARTITION)/4_gplace.odb
stitch-partition:    $(PARTITION)/5_stitch.odb
place-partition:     $(PARTITION)/6_place.odb
abstract-partition:  $(TOP_ABSTRACT_FILES)

floorplan-top: $(TOP)/1_floorplan.odb
pdn-top:       $(TOP)/2_pdn.odb
scan-top:      $(TOP)/3_scan.odb
gplace-top:    $(TOP)/4_gplace.odb
stitch-top:    $(TOP)/5_stitch.odb
place-top:     $(TOP)/6_place.odb

partition: place-partition abstract-partition
top: place-top

.PHONY: $(addsuffix -partition,synth $(STAGES) abstract) $(addsuffix -top,synth $(STAGES))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

runs/lpm_partition.png: $(PARTITION)/6_place.odb flow/picture.tcl
	PICTURE_DEF=$(PARTITION)/6_place.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	$(VIEWER) flow/picture.tcl > $(PARTITION)/logs/picture.log 2>&1

runs/lpm_top.png: $(TOP)/6_place.odb flow/picture.tcl
	PICTURE_DEF=$(TOP)/6_place.def PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	PICTURE_LEF=$(PARTITION_ABSTRACT)/lpm_partition.lef \
	$(VIEWER) flow/picture.tcl > $(TOP)/logs/picture.log 2>&1

pictures: runs/lpm_partition.png runs/lpm_top.png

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

.PHONY: check-placed-partition check-floorplan-partition check-partition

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
CI_SIGNOFF_CHECKS ?= lock,design,bench
CI_JOBS           := 3
CI_THREADS        := 5
CI_STEPS          := model flow bench checks test-checks equiv early-partition synth-top early-top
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

ci-early-top: ci-synth-top
	$(call ci_step,early-top,signoff run signoff/lpm_top.toml \
	  --early $(TOP)/synth/lpm_top.v --out $(CI_BUILD)/early-top -j $(CI_THREADS))

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels follow once the
# clock tree and routing stages are in.

clean:
	rm -rf $(BUILD)
