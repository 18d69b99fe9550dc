# Check of the spare cells at both levels

SPARES_CHECK_LANE_DEF ?= $(SPARES_LANE_RESULTS)/6_final.def
SPARES_CHECK_TOP_DEF ?= $(SPARES_TOP_RESULTS)/6_final.def
SPARES_CHECK_TOP_USED ?=
SPARES_CHECK_LANE_LEFS = $(CELL_LEFS)
SPARES_CHECK_TOP_LEFS = $(CELL_LEFS) $(KIT_LEF)/fakeram7_64x256.lef $(SPARES_LANE_VIEWS)/spf_lane.lef

# Check a level against its plan (level, DEF, LEFs)
# The focus patterns are the plan's own, so that the check counts the same registers twice.
spare_check = python3 scripts/check_spares.py --level $(1) --def $(2) --lef $(3) --plan $(SPARES_BUILD)/$(1)/plan.tsv \
  --focus $(SPARE_FOCUS_$(1)) --tie-top-layer $(lastword $(subst -, ,$(SPARE_TIE_LAYERS_$(1))))

# Name the table of used spares, if any
spare_used = $(if $(1),--used $(1))

.PHONY: check-spares check-spares-lane check-spares-top check-spares-eco2

check-spares-lane:
	$(call spare_check,lane,$(SPARES_CHECK_LANE_DEF),$(SPARES_CHECK_LANE_LEFS))

check-spares-top:
	$(call spare_check,top,$(SPARES_CHECK_TOP_DEF),$(SPARES_CHECK_TOP_LEFS)) $(call spare_used,$(SPARES_CHECK_TOP_USED))

# Check both levels, and fail at the end if either missed
check-spares:
	@failed=0; \
	$(call spare_check,lane,$(SPARES_CHECK_LANE_DEF),$(SPARES_CHECK_LANE_LEFS)) || failed=1; \
	$(call spare_check,top,$(SPARES_CHECK_TOP_DEF),$(SPARES_CHECK_TOP_LEFS)) $(call spare_used,$(SPARES_CHECK_TOP_USED)) || failed=1; \
	test $$failed -eq 0

# Check the ECO 2 top against the top's plan, with the spares that the change used
# The ECO's variables come from flow/eco2/eco2.mk, which is read after this file.
SPARES_CHECK_ECO2_DEF ?= $(ECO2_RESULTS)/6_final.def
SPARES_CHECK_ECO2_USED ?= $(ECO2_MAP)/used.tsv

check-spares-eco2:
	$(call spare_check,top,$(SPARES_CHECK_ECO2_DEF),$(SPARES_CHECK_TOP_LEFS)) --used $(SPARES_CHECK_ECO2_USED)
