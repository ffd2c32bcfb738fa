# ============================================================================
# handoff.mk : hand-off views of both revisions
# ============================================================================

# The Makefile reads this file after its Revision B0 section, since the
# rules below take that section's folders and the own_case macro as set.
HANDOFF         ?= build/handoff
TOP_B0          ?= $(BUILD)/lpm_top_b0
HANDOFF_CORNERS := ss tt ff

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# $(call handoff_copy,REVISION,LEVEL,SOURCE,MADE_BY) copies SOURCE into the
# revision's folder of the level and lists it. MADE_BY names the target
# whose recipe writes SOURCE, for the constraints that the final and ECO
# stages copy beside their netlist and that have no rule of their own.
# Such a copy is compared with its source on every run, since the source
# can change while MADE_BY stays as it is.
define handoff_copy
HANDOFF_FILES_$(1) += $(2)/$(notdir $(3))
$(HANDOFF)/$(1)/$(2)/$(notdir $(3)): $(if $(4),$(4) FORCE,$(3))
	@mkdir -p $$(@D)
	$(if $(4),@cmp -s $(3) $$@ || { echo "cp $(3) $$@"; cp $(3) $$@; },cp $(3) $$@)
endef

# $(call handoff_level,REVISION,LEVEL,DIR,SDCS,VIEWS): GDS, netlist, SPEF
# and constraints from DIR/final, and the abstract views named
handoff_level = \
  $(foreach file,$(2).gds $(2).v $(2).spef, \
    $(eval $(call handoff_copy,$(1),$(2),$(3)/final/$(file)))) \
  $(foreach sdc,$(4), \
    $(eval $(call handoff_copy,$(1),$(2),$(3)/final/$(2)_$(sdc).sdc,$(3)/final/$(2).v))) \
  $(foreach view,$(5), \
    $(eval $(call handoff_copy,$(1),$(2),$(view))))

# $(call handoff_views,DIR,LEVEL): the level's LEF and Liberty views in DIR
handoff_views = $(1)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib)

$(call handoff_level,a0,lpm_partition,$(PARTITION),func shift,$(call handoff_views,$(PARTITION_ABSTRACT),lpm_partition))
$(call handoff_level,a0,lpm_top,$(TOP),func shift,$(call handoff_views,$(TOP)/abstract,lpm_top))
$(call handoff_level,b0,lpm_partition,$(PARTITION_B0),func shift b0,$(call handoff_views,$(PARTITION_B0)/abstract,lpm_partition))
$(call handoff_level,b0,lpm_top,$(TOP_B0),func shift b0,$(call handoff_views,$(TOP_B0)/abstract,lpm_top))

# ----------------------------------------------------------------------------
# Manifests
# ----------------------------------------------------------------------------

# $(call handoff_manifest,REVISION) lists the size and checksum of every
# file of the revision, and fails on one that is missing or empty.
define handoff_manifest
$(HANDOFF)/$(1)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_FILES_$(1))) scripts/handoff_manifest.sh
	sh scripts/handoff_manifest.sh $(HANDOFF)/$(1) $(HANDOFF_FILES_$(1)) > $$@
	@echo "handoff $(1): $$$$(grep -vc '^#' $$@) files, $$$$(du -shL $(HANDOFF)/$(1) | cut -f 1) in $(HANDOFF)/$(1)"
endef

$(eval $(call handoff_manifest,a0))
$(eval $(call handoff_manifest,b0))

handoff-a0: $(HANDOFF)/a0/manifest.txt
handoff-b0: $(HANDOFF)/b0/manifest.txt
handoff: handoff-a0 handoff-b0

.PHONY: handoff handoff-a0 handoff-b0

# ----------------------------------------------------------------------------
# Tests of the manifest
# ----------------------------------------------------------------------------

# A hand-off folder with an empty view, and one with a view missing. Both
# cases join test-checks.
handoff_case = rm -rf $(CASES)/$(1)/views && mkdir -p $(CASES)/$(1)/views/lpm_partition && \
               echo 'MACRO lpm_partition' > $(CASES)/$(1)/views/lpm_partition/lpm_partition.lef && \
               $(2) && \
               sh scripts/handoff_manifest.sh $(CASES)/$(1)/views \
                 lpm_partition/lpm_partition.lef lpm_partition/lpm_partition_ss.lib

$(eval $(call own_case,handoff_empty,scripts/handoff_manifest.sh, \
  $(call handoff_case,handoff_empty,touch $(CASES)/handoff_empty/views/lpm_partition/lpm_partition_ss.lib), \
  ^FAIL empty: .*/lpm_partition_ss.lib))

$(eval $(call own_case,handoff_missing,scripts/handoff_manifest.sh, \
  $(call handoff_case,handoff_missing,true), \
  ^FAIL missing: .*/lpm_partition_ss.lib))
