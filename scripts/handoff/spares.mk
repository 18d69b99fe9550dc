# Spare cell maps of both levels

HANDOFF_SPARES_LANE_DEF ?= $(HANDOFF_LANE_RESULTS)/6_final.def
HANDOFF_SPARES_TOP_DEF ?= $(HANDOFF_TOP_RESULTS)/6_final.def
HANDOFF_SPARES_TOP_USED ?=
HANDOFF_SPARES_TOP_USED_ARGS = $(if $(HANDOFF_SPARES_TOP_USED),--used $(HANDOFF_SPARES_TOP_USED) \
  --remaining $(HANDOFF)/spf_top/spares/spf_top_spare_remaining.tsv)

HANDOFF_PARTS += handoff-spares

.PHONY: handoff-spares

# Check each spared level and write its map from the final DEF
# A level that misses any check gets no map, so a stale one never goes out.
# With a table of used spares the top's map marks them, and the remaining
# spares are counted by cluster and kind beside it.
handoff-spares:
	@failed=0; \
	$(call spare_check,lane,$(HANDOFF_SPARES_LANE_DEF),$(SPARES_CHECK_LANE_LEFS)) \
	  --map $(HANDOFF)/spf_lane/spares/spf_lane_spare_map.tsv || failed=1; \
	$(call spare_check,top,$(HANDOFF_SPARES_TOP_DEF),$(SPARES_CHECK_TOP_LEFS)) \
	  --map $(HANDOFF)/spf_top/spares/spf_top_spare_map.tsv $(HANDOFF_SPARES_TOP_USED_ARGS) || failed=1; \
	test $$failed -eq 0
