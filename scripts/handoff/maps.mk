# Stand-alone SDC, scan map, timing and IR summaries

MAPS_MODES := func bist shift capture
MAPS_STA ?= sta -no_splash -exit
MAPS_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MAPS_CELL_LIBS = $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(MAPS_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*)))
MAPS_LANE_LIBS = $(MAPS_CELL_LIBS) $(MAPS_LIB_DIR)/fakeram_256x64.lib $(MAPS_LIB_DIR)/fakeram_256x128.lib
MAPS_TOP_LIBS = $(MAPS_LANE_LIBS) $(MAPS_LIB_DIR)/fakeram7_64x256.lib
SCAN_MAP_DOC := doc/scan_map.tsv
SCAN_MAP_OUT = $(HANDOFF)/spf_top/scan/spf_top_scan_map.tsv

HANDOFF_PARTS += handoff-maps

.PHONY: handoff-maps handoff-sdc handoff-sdc-lane handoff-sdc-top handoff-scan handoff-timing handoff-ir scan-map-doc

# Everything of this part
# The two SDC targets take one timer session at a time each, so make -j2 runs the levels side by side.
handoff-maps: handoff-sdc handoff-scan handoff-timing handoff-ir

# Write each mode's SDC from the project constraints and read it back (design, netlist, libraries)
# Every mode runs, and the target fails at the end if any did.
maps_sdc = @failed=0; \
  for mode in $(MAPS_MODES); do \
    source=constraints/$(1).sdc; [ $$mode != capture ] || source=constraints/$(1)_capture.sdc; \
    python3 scripts/handoff/sdc_handoff.py --design $(1) --mode $$mode --source $$source \
      --netlist $(2) --spef $(4)/parasitics/SS.spef --libs $(3) --sta "$(MAPS_STA)" \
      --out $(HANDOFF)/$(1)/sdc/$(1)_$$mode.sdc --work $(HANDOFF)/$(1)/sdc/logs || failed=1; \
  done; \
  test $$failed -eq 0

handoff-sdc: handoff-sdc-lane handoff-sdc-top

handoff-sdc-lane:
	$(call maps_sdc,spf_lane,$(HANDOFF_LANE_NETLIST),$(MAPS_LANE_LIBS),$(HANDOFF_LANE_RUN))

# The top reads each lane by the lane's slow timing view, as its sign-off run does.
handoff-sdc-top:
	$(call maps_sdc,spf_top,$(HANDOFF_TOP_NETLIST),$(MAPS_TOP_LIBS) $(HANDOFF_LANE_VIEWS)/spf_lane_SS.lib,$(HANDOFF_TOP_RUN))

# Trace the 76 chains through the routed netlists
# The maps that stitching wrote serve only as a cross-check.
handoff-scan:
	@python3 scripts/handoff/scan_map.py --top-netlist $(HANDOFF_TOP_NETLIST) --lane-netlist $(HANDOFF_LANE_NETLIST) \
	  --libs $(MAPS_TOP_LIBS) --top-build-map $(TOP_BUILD)/scan/spf_top_scan_map.tsv \
	  --lane-build-map $(LANE_BUILD)/scan/spf_lane_scan_map.tsv \
	  --out $(SCAN_MAP_OUT) --lane-out $(HANDOFF)/spf_lane/scan/spf_lane_scan_map.tsv
	@cmp -s $(SCAN_MAP_OUT) $(SCAN_MAP_DOC) && echo "scan_map: $(SCAN_MAP_DOC) matches the routed layout" || \
	  echo "scan_map: note: $(SCAN_MAP_DOC) differs from the routed layout, and make scan-map-doc writes it anew"

# Copy the traced map into the documents
# Commit it after every change of the stitched layout.
scan-map-doc: handoff-scan
	cp $(SCAN_MAP_OUT) $(SCAN_MAP_DOC)

# Summarize setup and hold of both levels and of the flat top
handoff-timing:
	@python3 scripts/handoff/report_timing.py --design spf_lane --run $(HANDOFF_LANE_RUN) \
	  --out $(HANDOFF)/spf_lane/reports/timing.rst
	@python3 scripts/handoff/report_timing.py --design spf_top --run $(HANDOFF_TOP_RUN) --flat $(HANDOFF_FLAT) \
	  --out $(HANDOFF)/spf_top/reports/timing.rst

# Summarize the static drop of both levels and of the drop stand-in
handoff-ir:
	@python3 scripts/handoff/report_ir.py --design spf_lane --run $(HANDOFF_LANE_RUN) \
	  --out $(HANDOFF)/spf_lane/reports/ir.rst
	@python3 scripts/handoff/report_ir.py --design spf_top --run $(HANDOFF_TOP_RUN) --drop $(HANDOFF_DROP) \
	  --out $(HANDOFF)/spf_top/reports/ir.rst
