# Top-level floorplan and placement
#
# Included by the project's Makefile after flow/flow.mk, whose input
# checksums, stage rules and top-level synthesis it reuses.

CARRIER_ABSTRACT := $(FLOW_BUILD)/carrier/abstract
CARRIER_ABSTRACT_CORNERS := slow typical fast
TOP_PLACED_ODB := build/top/results/asap7/dlfb_top/base/3_place.odb

# Carrier partition abstract, from the partition's signed-off layout
carrier_abstract_source := 6_final
carrier_abstract_views := $(CARRIER_ABSTRACT)/dlfb_carrier.lef \
  $(foreach corner,$(CARRIER_ABSTRACT_CORNERS),$(CARRIER_ABSTRACT)/dlfb_carrier_$(corner).lib)

.PHONY: carrier-abstract
carrier-abstract: $(FLOW_BUILD)/carrier/stamps/abstract.done

$(FLOW_BUILD)/carrier/stamps/abstract.sum: flow-force $(FLOW_BUILD)/carrier/stamps/eco.done
	$(call flow_sum,flow/top/carrier_abstract.tcl $(carrier_inputs) $(CARRIER_LAYOUT)/6_final.odb)

# Write each corner's view in a session of its own
$(FLOW_BUILD)/carrier/stamps/abstract.done: $(FLOW_BUILD)/carrier/stamps/abstract.sum
	@echo "carrier-abstract: running from $(carrier_abstract_source)"
	@date +%s > $(@D)/abstract.start
	rm -f $(carrier_abstract_views)
	set -e; for corner in $(CARRIER_ABSTRACT_CORNERS); do \
	  $(call flow_orfs,carrier) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/carrier_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_SOURCE=$(carrier_abstract_source) \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CARRIER_ABSTRACT); \
	done
	ls $(carrier_abstract_views) > /dev/null
	@echo "carrier-abstract: done in $$(( $$(date +%s) - $$(cat $(@D)/abstract.start) )) s"
	@$(flow_commit)
	@touch $@

# Where the partition's abstract exists, synthesis reads its Liberty for the
# black box's ports, so the abstract is brought up to date first and a new
# one synthesizes the top again. Without it (a clean checkout) the black
# box comes from the RTL.
ifneq ($(wildcard $(CARRIER_ABSTRACT)/dlfb_carrier_slow.lib),)
top_synth_inputs += $(carrier_abstract_views)
$(FLOW_BUILD)/top/stamps/synth.sum: $(FLOW_BUILD)/carrier/stamps/abstract.done
endif

# Inputs of the top's floorplan and placement
top_floorplan_inputs = $(carrier_abstract_views) flow/top/outline.tcl flow/top/floorplan.tcl flow/top/track_budget.tcl \
  flow/top/pdn.tcl flow/top/post_pdn.tcl flow/top/bumps.tcl flow/common/scan_swap.tcl flow/common/check_design.tcl
top_place_inputs = flow/top/scan_stitch.tcl flow/top/fence_members.tcl flow/top/fence_legalize.tcl flow/top/pre_resize.tcl \
  flow/top/port_buffers.tcl flow/top/broadcast.tcl \
  flow/common/check_design.tcl

# Link the netlist to the abstract and floorplan it. The stage rule of
# flow/flow.mk would take a database from synthesis, which stops at the
# netlist, so this stage has a rule of its own.
.PHONY: top-floorplan
top-floorplan: $(FLOW_BUILD)/top/stamps/floorplan.done

$(FLOW_BUILD)/top/stamps/floorplan.sum: flow-force $(FLOW_PLATFORM)/config.mk \
    $(FLOW_BUILD)/top/stamps/synth.done $(FLOW_BUILD)/carrier/stamps/abstract.done
	$(call flow_sum,$(top_inputs) $(top_floorplan_inputs) $(call flow_results,top)/1_2_yosys.v)

$(FLOW_BUILD)/top/stamps/floorplan.done: $(FLOW_BUILD)/top/stamps/floorplan.sum
	@echo "top-floorplan: running"
	@date +%s > $(@D)/floorplan.start
	$(call flow_orfs,top) do-1_synth do-floorplan
	@echo "top-floorplan: done in $$(( $$(date +%s) - $$(cat $(@D)/floorplan.start) )) s"
	@touch $@

# Place the top with the stage rule of flow/flow.mk
$(eval $(call flow_stage,top,place))

# Reports of the placed top: cells per unit, strip use, timing and a picture
.PHONY: top-report
top-report: top-place
	$(call flow_orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/report_top.tcl \
	  RUN_LOG_NAME_STEM=3_report REPORT_STAGE=3_place SIGNOFF_MODE=func
	$(call flow_orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/save_image.tcl \
	  RUN_LOG_NAME_STEM=3_image REPORT_STAGE=3_place QT_QPA_PLATFORM=offscreen

# Track budget of the floorplanned top against the tracks it leaves, then
# the layer budget: the pass-through's share of the mid channel and of M6
# beside it, and the south row's layer changes, on the floorplan, before
# the placement's buffers split the nets, and the strip's own wiring on
# the placement where it exists
.PHONY: top-budget
top-budget: top-floorplan
	$(call flow_orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/track_budget.tcl \
	  RUN_LOG_NAME_STEM=2_budget BUDGET_STAGE=2_floorplan
	$(call flow_orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/layer_budget.tcl \
	  RUN_LOG_NAME_STEM=2_layer_budget BUDGET_STAGE=2_floorplan
	$(if $(wildcard $(TOP_PLACED_ODB)),$(call flow_orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/layer_budget.tcl \
	  RUN_LOG_NAME_STEM=3_layer_budget BUDGET_STAGE=3_place)

# Bump feed points of the top's sign-off configuration, from the floorplan
.PHONY: top-bump-sources
top-bump-sources: top-floorplan
	tclsh scripts/write_bump_sources.tcl $(call flow_results,top)/power_sources.toml signoff/dlfb_top.toml

# Static IR estimate of the placed top at its bump feed points, with a
# picture of the drop on VDD. Each partition draws its own sign-off power
# on the bench's workload (run carrier-route-4), at the typical supply.
TOP_PARTITION_POWER_MW ?= 57.8
TOP_IR_VOLTAGE ?= 0.7
.PHONY: top-ir
top-ir: top-place
	$(call flow_orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/ir_estimate.tcl \
	  RUN_LOG_NAME_STEM=3_ir REPORT_STAGE=3_place QT_QPA_PLATFORM=offscreen \
	  TOP_PARTITION_POWER_MW=$(TOP_PARTITION_POWER_MW) TOP_IR_VOLTAGE=$(TOP_IR_VOLTAGE)

# Inputs of the top's clock tree, routing and finishing stages. The clock
# tree reads the partition's views for its internal insertion delay, and
# the finishing stage merges the partition's layout once it exists.
top_cts_inputs = flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/top/partition_insertion.tcl flow/top/repair.sdc \
  flow/top/fence_legalize.tcl flow/top/fence_members.tcl flow/top/report_slack.tcl \
  flow/top/clock_report.tcl $(FLOW_PLATFORM)/lists/clock_buffers.txt $(carrier_abstract_views)
top_grt_inputs = flow/top/global_route.tcl flow/top/grt_crossing_hold.tcl flow/top/pre_grt.tcl flow/top/post_grt.tcl \
  flow/top/grt_balance.tcl flow/top/partition_insertion.tcl flow/top/fence_legalize.tcl flow/top/fence_members.tcl flow/top/report_slack.tcl \
  flow/top/clock_report.tcl
top_route_inputs =
top_final_inputs = flow/top/pre_final.tcl $(wildcard $(CARRIER_LAYOUT)/6_final.gds)

# Clock tree, global route, detailed route and finishing of the top with
# the stage rule of flow/flow.mk
$(foreach stage,cts grt route final,$(eval $(call flow_stage,top,$(stage))))

# Clock slew at the typical corner, where the specification limits it, and
# the rx_clk spread, on the globally routed top
.PHONY: top-clock-typical
top-clock-typical: top-grt
	$(call flow_orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/clock_typical.tcl \
	  RUN_LOG_NAME_STEM=5_clock_typical REPORT_STAGE=5_1_grt

# Setup and hold of each mode at each corner on the globally routed top,
# one corner a session, as sign-off reads them
TOP_TIMING_MODES ?= func shift capture
.PHONY: top-mode-timing
top-mode-timing: top-grt
	set -e; for mode in $(TOP_TIMING_MODES); do for corner in slow fast; do \
	  $(call flow_orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/mode_timing.tcl \
	    RUN_LOG_NAME_STEM=5_timing_$${mode}_$$corner REPORT_STAGE=5_1_grt \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner; \
	done; done

# Picture of the routed top
.PHONY: top-image
top-image: top-final
	$(call flow_orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/save_image.tcl \
	  RUN_LOG_NAME_STEM=6_image REPORT_STAGE=6_final QT_QPA_PLATFORM=offscreen

# Picture of the top after its timing ECO, the layout that sign-off reads
.PHONY: top-eco-image
top-eco-image: top-eco
	$(call flow_orfs,top) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/save_image.tcl \
	  RUN_LOG_NAME_STEM=6_image REPORT_STAGE=6_final QT_QPA_PLATFORM=offscreen

# Timing ECO of the routed top, in a flow variant of its own: cells that
# need new wires (eco_repair.tcl, both corners, then the fast corner alone
# in the functional, the shift and the capture mode),
# the rewiring of their nets (eco_wiring.tcl, in a new session for each
# cell without pin access that stops the route; its result is renamed),
# up to four more rewiring sessions on the nets of the router markers left,
# the extraction of the rewired layout, threshold swaps on it (eco.tcl), then the finishing steps again on its result. The finishing
# steps copy 6_final.sdc from 5_route.sdc, so the base's 6_final.sdc, itself
# such a copy, is put in its place.
include flow/top/eco_config.mk
TOP_ECO_RESULTS := $(call flow_results,top)/../eco
.PHONY: top-eco
top-eco: $(FLOW_BUILD)/top/stamps/eco_fix.done

$(FLOW_BUILD)/top/stamps/eco.sum: flow-force $(FLOW_BUILD)/top/stamps/final.done
	$(call flow_sum,$(top_inputs) flow/top/eco.tcl flow/top/eco_repair.tcl flow/top/eco_config.mk \
	  flow/top/eco_wiring.tcl flow/carrier/vt_swap.tcl flow/top/repair.sdc \
	  flow/top/report_slack.tcl $(top_final_inputs) \
	  $(call flow_results,top)/6_final.odb $(call flow_results,top)/6_final.spef \
	  $(call flow_reports,top)/5_route_drc.rpt)

$(FLOW_BUILD)/top/stamps/eco.done: $(FLOW_BUILD)/top/stamps/eco.sum
	@echo "top-eco: running"
	@date +%s > $(@D)/eco.start
	rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS)
	cp $(addprefix $(call flow_results,top)/,6_final.odb 6_final.sdc 6_final.spef) \
	  $(call flow_reports,top)/5_route_drc.rpt $(TOP_ECO_RESULTS)/
	cp $(call flow_results,top)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(call flow_orfs,top) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/eco_repair.tcl \
	  RUN_LOG_NAME_STEM=6_eco_repair ECO_STEP=repair
	$(call flow_orfs,top) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/eco_repair.tcl \
	  RUN_LOG_NAME_STEM=6_eco_crossing ECO_STEP=crossing
	$(call flow_orfs,top) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/eco_repair.tcl \
	  RUN_LOG_NAME_STEM=6_eco_shift ECO_STEP=shift
	$(call flow_orfs,top) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/eco_repair.tcl \
	  RUN_LOG_NAME_STEM=6_eco_capture ECO_STEP=capture
	set -e; for attempt in 1 2 3 4 5; do \
	  rm -f $(TOP_ECO_RESULTS)/6_eco_wiring.retry; \
	  if $(call flow_orfs,top) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_THREADS) run \
	      RUN_SCRIPT=$(FLOW_ROOT)/flow/top/eco_wiring.tcl RUN_LOG_NAME_STEM=6_eco_wiring_$$attempt; then \
	    break; \
	  fi; \
	  if ! test -f $(TOP_ECO_RESULTS)/6_eco_wiring.retry || test $$attempt -ge 5; then exit 1; fi; \
	done
	for ext in odb sdc; do mv $(TOP_ECO_RESULTS)/6_1_fill.$$ext $(TOP_ECO_RESULTS)/6_eco_wired.$$ext; done
	mv $(TOP_ECO_RESULTS)/6_1_fill_drc.rpt $(TOP_ECO_RESULTS)/6_eco_wired_drc.rpt
	set -e; for attempt in 1 2 3 4; do \
	  rm -f $(TOP_ECO_RESULTS)/6_eco_wiring.retry $(TOP_ECO_RESULTS)/6_eco_wiring.clean; \
	  if $(call flow_orfs,top) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_THREADS) run \
	      RUN_SCRIPT=$(FLOW_ROOT)/flow/top/eco_wiring.tcl RUN_LOG_NAME_STEM=6_eco_clean_$$attempt \
	      ECO_WIRING_ROUND=$$attempt; then \
	    if test -f $(TOP_ECO_RESULTS)/6_eco_wiring.clean; then break; fi; \
	    for ext in odb sdc; do mv $(TOP_ECO_RESULTS)/6_1_fill.$$ext $(TOP_ECO_RESULTS)/6_eco_wired.$$ext; done; \
	    mv $(TOP_ECO_RESULTS)/6_1_fill_drc.rpt $(TOP_ECO_RESULTS)/6_eco_wired_drc.rpt; \
	  elif ! test -f $(TOP_ECO_RESULTS)/6_eco_wiring.retry; then exit 1; fi; \
	done
	@echo "top-eco: $$(grep -c '^violation type: ' $(TOP_ECO_RESULTS)/6_eco_wired_drc.rpt || true) router markers left in the rewired layout"
	$(call flow_orfs,top) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/eco_repair.tcl \
	  RUN_LOG_NAME_STEM=6_eco_extract ECO_STEP=extract
	$(call flow_orfs,top) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  TOP_ECO_SOURCE=6_eco_wired
	$(call flow_orfs,top) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	@echo "top-eco: done in $$(( $$(date +%s) - $$(cat $(@D)/eco.start) )) s"
	@$(flow_commit)
	@touch $@

# Last ECO on the finished layout of the timing ECO: threshold swaps only
# (eco_fix.tcl), one corner a session as sign-off times them, for the slew
# and hold misses that the timing ECO's two-corner sessions leave; then the
# finishing steps again. Its inputs are the script and the timing ECO's
# own inputs, since it rewrites the timing ECO's final layout in place.
$(FLOW_BUILD)/top/stamps/eco_fix.sum: flow-force $(FLOW_BUILD)/top/stamps/eco.done
	$(call flow_sum,flow/top/eco_fix.tcl $(FLOW_BUILD)/top/stamps/eco.sum)

$(FLOW_BUILD)/top/stamps/eco_fix.done: $(FLOW_BUILD)/top/stamps/eco_fix.sum
	@echo "top-eco-fix: running"
	@date +%s > $(@D)/eco_fix.start
	for step in slew hold check; do \
	  $(call flow_orfs,top) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/eco_fix.tcl \
	    RUN_LOG_NAME_STEM=6_fix_$$step FIX_STEP=$$step || exit 1; \
	done
	$(call flow_orfs,top) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	@echo "top-eco-fix: done in $$(( $$(date +%s) - $$(cat $(@D)/eco_fix.start) )) s"
	@$(flow_commit)
	@touch $@
