# Masks that the metal-only change of the handed-over top alters

HANDOFF_MASKS_BEFORE ?= $(ECO2_START)/6_final.def
HANDOFF_MASKS_AFTER ?= $(HANDOFF_TOP_RESULTS)/6_final.def

HANDOFF_PARTS += handoff-masks

.PHONY: handoff-masks

# Compare the handed-over top with the spared top, and list each routing and cut mask as changed or not
# The list is written only for a change that moved, added, removed or resized no cell.
handoff-masks:
	@mkdir -p $(HANDOFF)/spf_top/masks
	python3 scripts/def_layers.py --before $(HANDOFF_MASKS_BEFORE) --after $(HANDOFF_MASKS_AFTER) \
	  > $(HANDOFF)/spf_top/masks/def_layers.txt
	python3 scripts/handoff/mask_list.py --layers $(HANDOFF)/spf_top/masks/def_layers.txt \
	  --tech-lef $(filter %tech_1x_201209.lef,$(CELL_LEFS)) \
	  --source "$(patsubst $(CURDIR)/%,%,$(HANDOFF_MASKS_BEFORE)) and $(patsubst $(CURDIR)/%,%,$(HANDOFF_MASKS_AFTER))" \
	  --out $(HANDOFF)/spf_top/masks/spf_top_masks.tsv
