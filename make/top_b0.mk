# ============================================================================
# top_b0.mk : revision B0 of the top and its flat timing check
# ============================================================================

# The top's B0 runs the partition's ECO script on the routed A0 top, with
# the B0 partition's views in the four instances. It writes a folder of its
# own, and make still builds A0 as before.
TOP_B0 := $(BUILD)/lpm_top_b0

lpm_top_b0_env = FLOW_LEVEL=lpm_top FLOW_DIR=$(TOP_B0) \
                 FLOW_SDC=constraints/lpm_top_func.sdc \
                 FLOW_ABSTRACT=$(PARTITION_B0)/abstract \
                 ECO_START=$(TOP)/10_fill.odb \
                 ECO_SPEF=$(TOP)/final/lpm_top.spef \
                 ECO_SDC=constraints/lpm_top_b0.sdc

TOP_B0_INPUTS := $(FLOW_COMMON) constraints/lpm_top_func.sdc constraints/lpm_top_b0.sdc \
                 $(PARTITION_B0_VIEWS)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

$(TOP_B0)/11_eco.sha: $(TOP)/10_fill.odb $(TOP)/final/lpm_top.spef \
                      flow/eco_b0.tcl flow/report_stage.tcl $(TOP_B0_INPUTS) FORCE
	$(stamp)

# A buffer that the repair puts on a long net can read over 75 ps once
# routed and extracted, where its estimate read less. Each later pass
# starts from the last one's routed database and extracted parasitics, and
# repairs what these show, until no pin is over the limit or the fourth
# pass has run. The last pass's database becomes the ECO stage.
TOP_B0_PASSES := 1 2 3 4

$(TOP_B0)/11_eco.odb $(TOP_B0)/final/lpm_top.v $(TOP_B0)/final/lpm_top.spef &: $(TOP_B0)/11_eco.sha
	@mkdir -p $(TOP_B0)/logs
	@rm -f $(TOP_B0)/11_eco_*.odb $(TOP_B0)/11_eco_*.def
	@last=; \
	for pass in $(TOP_B0_PASSES); do \
	  log=$(TOP_B0)/logs/11_eco_$$pass.log; \
	  if [ -z "$$last" ]; then \
	    echo "$(lpm_top_b0_env) ECO_STAGE=11_eco_$$pass $(LAYOUT) flow/eco_b0.tcl"; \
	    $(lpm_top_b0_env) ECO_STAGE=11_eco_$$pass $(LAYOUT) flow/eco_b0.tcl > $$log 2>&1 || exit 1; \
	  else \
	    echo "pass $$pass from $$last"; \
	    $(lpm_top_b0_env) ECO_START=$(TOP_B0)/$$last.odb ECO_SPEF=$(TOP_B0)/final/lpm_top.spef \
	      ECO_BASE=$(TOP_B0)/reports/eco_base.txt ECO_STAGE=11_eco_$$pass \
	      $(LAYOUT) flow/eco_b0.tcl > $$log 2>&1 || exit 1; \
	  fi; \
	  last=11_eco_$$pass; \
	  grep -h -e '^start ' -e '^B0 ' $$log | sed "s/^/lpm_top pass $$pass: /"; \
	  grep -q '^B0 .* slew violations 0$$' $$log && break; \
	done; \
	cp $(TOP_B0)/$$last.odb $(TOP_B0)/11_eco.odb; \
	cp $(TOP_B0)/$$last.def $(TOP_B0)/11_eco.def
	cp constraints/lpm_top_func.sdc constraints/lpm_top_shift.sdc \
	   constraints/lpm_top_b0.sdc $(TOP_B0)/final/
	@sed -n '1,7p' $(TOP_B0)/reports/eco_share.rpt | sed 's/^/lpm_top: /'

# The GDS takes in the B0 partition's layout under its four instances.
TOP_B0_BLOCK_LEF := $(PARTITION_B0)/abstract/lpm_partition.lef
TOP_B0_BLOCK_GDS := $(PARTITION_B0)/final/lpm_partition.gds

$(TOP_B0)/gds.sha: $(TOP_B0)/11_eco.odb $(GDS_MERGE_SCRIPT) tools/tools.mk \
                   $(TOP_B0_BLOCK_LEF) $(TOP_B0_BLOCK_GDS) FORCE
	$(stamp)

$(TOP_B0)/final/lpm_top.gds: $(TOP_B0)/gds.sha
	$(call gds_merge,$(TOP_B0)/11_eco.def,$@,$(TOP_B0_BLOCK_LEF),$(TOP_B0_BLOCK_GDS)) \
	  > $(TOP_B0)/logs/12_gds.log 2>&1

# The B0 top's LEF and one timing view per corner, each corner in a
# session of its own, with the B0 partition's views in its instances.
TOP_B0_VIEWS := $(TOP_B0)/abstract/lpm_top.lef \
                $(foreach corner,ss tt ff,$(TOP_B0)/abstract/lpm_top_$(corner).lib)

$(TOP_B0)/abstract.sha: $(TOP_B0)/11_eco.odb $(TOP_B0)/final/lpm_top.spef \
                        flow/abstract.tcl $(TOP_B0_INPUTS) FORCE
	$(stamp)

$(TOP_B0_VIEWS) &: $(TOP_B0)/abstract.sha
	@mkdir -p $(TOP_B0)/abstract
	$(lpm_top_b0_env) ABSTRACT_STAGE=11_eco ABSTRACT_CORNER=lef $(LAYOUT) flow/abstract.tcl \
	  > $(TOP_B0)/logs/13_views_lef.log 2>&1
	for corner in ss tt ff; do \
	  $(lpm_top_b0_env) ABSTRACT_STAGE=11_eco ABSTRACT_CORNER=$$corner $(LAYOUT) flow/abstract.tcl \
	    > $(TOP_B0)/logs/13_views_$$corner.log 2>&1 || exit 1; \
	done

eco-top: $(TOP_B0)/final/lpm_top.v $(TOP_B0)/final/lpm_top.gds
views-top-b0: $(TOP_B0_VIEWS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The top's run reads the B0 partition's views, GDS and sign-off run.
signoff-top-b0: eco-top eco-partition
	signoff run signoff/lpm_top_b0.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_B0)/lpm_top_b0

.PHONY: eco-top views-top-b0 signoff-top-b0

# ----------------------------------------------------------------------------
# Flat timing of B0
# ----------------------------------------------------------------------------

# The B0 top's netlist with the B0 partition's netlist and SPEF under each
# of its four instances, timed with each mode's constraints and the B0
# margins over them, one mode and corner a session. Every pin is held to
# the B0 transition limit, and each partition's inputs to the minimum input
# delay that the B0 partition's constraints inherit from A0. Like the other
# own checks it reads the B0 layouts as they stand and rebuilds nothing.
FLAT_B0      := $(OWN)/flat_b0
FLAT_B0_SLEW := 75

# $(call flat_b0_views,FOLDER,LEVEL,NETLIST,SPEF) names a level's netlist and
# parasitics in FOLDER/views.txt, and fails if either is missing.
flat_b0_views = mkdir -p $(1) && \
  for file in $(3) $(4); do \
    [ -s $$file ] || { echo "$(2): no $$file"; exit 1; }; \
  done && \
  printf '%-10s %s\n' level $(2) netlist $(3) \
    $(foreach corner,$(OWN_CORNERS),spef_$(corner) $(4)) \
    parasitics "extracted by the ECO" tree yes > $(1)/views.txt

# $(call flat_b0_run,OUT,PARTITION_VIEWS,CORNERS) times each mode at each
# corner, prints the findings of each session and its figures per instance,
# and leaves failed at 1 if any session failed.
flat_b0_run = failed=0; \
  for mode in $(OWN_MODES); do \
    for corner in $(3); do \
      log=$(1)/$${mode}_$$corner.log; \
      FLOW_DIR=$(1) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
      FLAT_SDC="constraints/lpm_top_$$mode.sdc constraints/lpm_top_b0.sdc" \
      FLAT_REPORT=$(1)/$${mode}_$$corner.rpt FLAT_MAX_SLEW=$(FLAT_B0_SLEW) \
      FLAT_BLOCK_SDC="constraints/lpm_partition_$$mode.sdc constraints/lpm_partition_b0.sdc" \
      FLAT_VIEWS="$(FLAT_B0)/lpm_top $(2)" \
        $(LAYOUT) flow/check_flat_timing.tcl > $$log 2>&1 || failed=1; \
      grep -h -e '^flat' -e '^FAIL' $$log | sed 's/^/lpm_top b0: /'; \
      grep -q '^check_flat_timing' $$log || { tail -n 5 $$log; failed=1; }; \
    done; \
  done

own-flat-b0:
	@$(call flat_b0_views,$(FLAT_B0)/lpm_top,lpm_top,$(TOP_B0)/final/lpm_top.v,$(TOP_B0)/final/lpm_top.spef)
	@$(call flat_b0_views,$(FLAT_B0)/lpm_partition,lpm_partition, \
	  $(PARTITION_B0)/final/lpm_partition.v,$(PARTITION_B0)/final/lpm_partition.spef)
	@$(call flat_b0_run,$(FLAT_B0),$(FLAT_B0)/lpm_partition,$(OWN_CORNERS)); \
	grep -h -e '^parasitics' -e '^clocks' $$log | sed 's/^/lpm_top b0: /'; \
	exit $$failed

.PHONY: own-flat-b0

# ----------------------------------------------------------------------------
# Test of the flat check
# ----------------------------------------------------------------------------

# The B0 partition's netlist with every flip-flop and hold buffer on the
# fast threshold voltage, under the same SPEF: its hold margin is too small,
# and the check must fail on it at FF. This case is kept out of test-checks, which CI runs
# without a B0 layout.
FLAT_B0_CASE := $(CASES)/flat_b0_fast_hold

$(FLAT_B0_CASE).failed: tests/cases/flat_b0_fast_hold.sed flow/check_flat_timing.tcl FORCE
	@rm -f $@
	@$(call flat_b0_views,$(FLAT_B0)/lpm_top,lpm_top,$(TOP_B0)/final/lpm_top.v,$(TOP_B0)/final/lpm_top.spef)
	@mkdir -p $(FLAT_B0_CASE)
	@sed -E -f tests/cases/flat_b0_fast_hold.sed $(PARTITION_B0)/final/lpm_partition.v \
	  > $(FLAT_B0_CASE)/lpm_partition.v
	@count=$$(diff $(PARTITION_B0)/final/lpm_partition.v $(FLAT_B0_CASE)/lpm_partition.v | grep -c '^>'); \
	echo "flat_b0_fast_hold: $$count flip-flops and hold buffers made fast"; \
	[ $$count -gt 0 ] || { echo "flat_b0_fast_hold: the netlist has no cell to spoil"; exit 1; }
	@$(call flat_b0_views,$(FLAT_B0_CASE),lpm_partition,$(FLAT_B0_CASE)/lpm_partition.v, \
	  $(PARTITION_B0)/final/lpm_partition.spef)
	@( $(call flat_b0_run,$(FLAT_B0_CASE),$(FLAT_B0_CASE),ff); exit $$failed ) \
	  > $(FLAT_B0_CASE).log 2>&1; echo $$? > $(FLAT_B0_CASE).status
	@if [ "$$(cat $(FLAT_B0_CASE).status)" = 0 ]; then \
	  echo "flat_b0_fast_hold: the check passed a spoilt partition netlist"; exit 1; fi
	@grep -q '^lpm_top b0: FAIL [a-z]* ff hold: ' $(FLAT_B0_CASE).log || { \
	  echo "flat_b0_fast_hold: the check failed, but without a hold failure at FF"; \
	  grep -e FAIL -e rror $(FLAT_B0_CASE).log | head; exit 1; }
	@echo "flat_b0_fast_hold: $$(grep -m 1 '^lpm_top b0: FAIL [a-z]* ff hold: ' $(FLAT_B0_CASE).log | sed 's/^lpm_top b0: //')"
	@grep -h '^lpm_top b0: flat .* u_part' $(FLAT_B0_CASE).log | sed 's/^lpm_top b0: /flat_b0_fast_hold: /'
	@touch $@

test-flat-b0: $(FLAT_B0_CASE).failed

.PHONY: test-flat-b0
