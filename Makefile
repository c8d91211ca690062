# -------------------------------------------------------------------
# Makefile  Lauenburg-SIC builds, flows and checks
# -------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := slice-place

FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
PYTHON_EXE ?= python3

# Flow runs share the machine: the thread count is pinned.
NUM_CORES := 8

# A stage's stamp is named by the hash of its inputs' content and of
# the settings given as text, so a stage reruns only when they change.
content_key = $(shell (echo '$(2)'; cat $(1)) | sha256sum | cut -c1-16)

# ===================================================================
# Slice flow, through placement
# ===================================================================

SLICE_BUILD   := $(CURDIR)/build/lsic_slice
SLICE_STAMPS  := $(SLICE_BUILD)/stamps
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/lsic_slice/base
SLICE_REPORTS := $(SLICE_BUILD)/reports/asap7/lsic_slice/base
SLICE_RTL     ?= $(CURDIR)/rtl/slice/*.v $(CURDIR)/rtl/common/*.v
SLICE_SOURCES := $(sort $(abspath $(wildcard $(SLICE_RTL))))

# The platform sets its own list, so this one goes on ORFS's command
# line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/lsic_slice/config.mk \
             PROJECT=$(CURDIR) \
             WORK_HOME=$(SLICE_BUILD) \
             NUM_CORES=$(NUM_CORES) \
             SLICE_RTL="$(SLICE_SOURCES)" \
             DONT_USE_CELLS="$(DONT_USE_CELLS)"

SLICE_SYNTH_INPUTS     := $(SLICE_SOURCES) constraints/lsic_slice.sdc flow/common/asap7.mk \
                          flow/lsic_slice/config.mk flow/lsic_slice/synth.mk
SLICE_FLOORPLAN_INPUTS := flow/lsic_slice/floorplan.mk flow/lsic_slice/floorplan.tcl flow/lsic_slice/macros.tcl \
                          flow/lsic_slice/pins.tcl flow/lsic_slice/pin_order.txt flow/lsic_slice/pdn.tcl flow/lsic_slice/pdn_bridge.tcl \
                          flow/common/scan_swap.tcl
SLICE_PLACE_INPUTS     := flow/lsic_slice/place.mk flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl

slice_synth_key     := $(call content_key,$(SLICE_SYNTH_INPUTS),$(DONT_USE_CELLS) $(FILL_BUFFERS))
slice_floorplan_key := $(call content_key,$(SLICE_FLOORPLAN_INPUTS),$(slice_synth_key))
slice_place_key     := $(call content_key,$(SLICE_PLACE_INPUTS),$(slice_floorplan_key))

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-report slice-image
slice-synth:     $(SLICE_STAMPS)/synth-$(slice_synth_key)
slice-floorplan: $(SLICE_STAMPS)/floorplan-$(slice_floorplan_key)
slice-place:     $(SLICE_STAMPS)/place-$(slice_place_key)

$(SLICE_STAMPS)/synth-$(slice_synth_key):
	@test -n "$(SLICE_SOURCES)" || { echo "slice RTL not found: $(SLICE_RTL)"; exit 1; }
	mkdir -p $(SLICE_STAMPS)
	rm -f $(SLICE_STAMPS)/synth-*
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	touch $@

$(SLICE_STAMPS)/floorplan-$(slice_floorplan_key): $(SLICE_STAMPS)/synth-$(slice_synth_key)
	rm -f $(SLICE_STAMPS)/floorplan-*
	$(SLICE_ORFS) do-floorplan
	touch $@

$(SLICE_STAMPS)/place-$(slice_place_key): $(SLICE_STAMPS)/floorplan-$(slice_floorplan_key)
	rm -f $(SLICE_STAMPS)/place-*
	$(SLICE_ORFS) do-place
	touch $@

# Fails on an unmatched constraint, an unconstrained endpoint, an
# illegal macro or an unconnected supply.
slice-check: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_check.tcl RUN_LOG_NAME_STEM=3_7_placed_check

slice-report: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_report.tcl RUN_LOG_NAME_STEM=3_8_placed_report
	cat $(SLICE_REPORTS)/placed_summary.txt

slice-image: slice-place
	IMAGE_ODB=$(SLICE_RESULTS)/3_place.odb IMAGE_RECTS=$(SLICE_BUILD)/lsic_slice_placed.txt \
	    $(OPENROAD) -no_splash -exit flow/common/image.tcl
	$(PYTHON_EXE) flow/common/image.py $(SLICE_BUILD)/lsic_slice_placed.txt $(SLICE_BUILD)/lsic_slice_placed.png

# ===================================================================
# Slice flow, clock tree to GDS
# ===================================================================

SLICE_CTS_INPUTS   := flow/lsic_slice/cts.mk flow/lsic_slice/pre_cts.tcl flow/lsic_slice/post_cts.tcl flow/common/clone_gates.tcl
SLICE_GRT_INPUTS   := flow/lsic_slice/route.mk flow/lsic_slice/pre_grt.tcl flow/lsic_slice/post_grt.tcl flow/lsic_slice/grt_layers.tcl

# Rounds of the route mend (route_mend.tcl): each routes again the
# nets that the markers left by the route, or by the round before, name.
SLICE_MEND_ROUNDS := 2

# Detailed route passes. Run S13 (8 threads) went 18,404 -> 15 markers
# in 15 passes (66 min) and 6 in 33 passes (82 min), then spent three
# hours on passes that took 4 to 3: the route ends after 33 passes and
# the markers left are sign-off's to count.
SLICE_DRT_END := 33

slice_cts_key   := $(call content_key,$(SLICE_CTS_INPUTS),$(slice_place_key))
slice_grt_key   := $(call content_key,$(SLICE_GRT_INPUTS),$(slice_cts_key))
slice_route_key := $(call content_key,/dev/null,route $(SLICE_DRT_END) $(slice_grt_key))
slice_vt_key    := $(call content_key,flow/common/vt_eco.tcl flow/common/vt_apply.tcl,$(slice_route_key))
slice_mend_key  := $(call content_key,flow/lsic_slice/route_mend.tcl,mend $(SLICE_MEND_ROUNDS) $(SLICE_DRT_END) $(slice_vt_key))
slice_final_key := $(call content_key,scripts/gds_unique_vias.py,final $(slice_vt_key))
slice_eco_key   := $(call content_key,flow/common/hold_eco.tcl flow/common/eco_steps.tcl,eco $(SLICE_DRT_END) $(slice_route_key))
slice_keep_key  := $(call content_key,flow/common/hold_eco_keep.tcl flow/common/eco_steps.tcl,keep $(SLICE_DRT_END) $(slice_vt_key))

.PHONY: slice-cts slice-grt slice-route slice-vt slice-mend slice-eco slice-keep-eco slice-final
slice-cts:   $(SLICE_STAMPS)/cts-$(slice_cts_key)
slice-grt:   $(SLICE_STAMPS)/grt-$(slice_grt_key)
slice-route: $(SLICE_STAMPS)/route-$(slice_route_key)
slice-vt:    $(SLICE_STAMPS)/vt-$(slice_vt_key)
slice-mend:  $(SLICE_STAMPS)/mend-$(slice_mend_key)
slice-eco:   $(SLICE_STAMPS)/eco-$(slice_eco_key)
slice-keep-eco: $(SLICE_STAMPS)/keep-$(slice_keep_key)
slice-final: $(SLICE_STAMPS)/final-$(slice_final_key)

$(SLICE_STAMPS)/cts-$(slice_cts_key): $(SLICE_STAMPS)/place-$(slice_place_key)
	rm -f $(SLICE_STAMPS)/cts-*
	$(SLICE_ORFS) clean_cts
	$(SLICE_ORFS) do-cts
	touch $@

# Global route with timing repair on its parasitics
$(SLICE_STAMPS)/grt-$(slice_grt_key): $(SLICE_STAMPS)/cts-$(slice_cts_key)
	rm -f $(SLICE_STAMPS)/grt-*
	$(SLICE_ORFS) clean_route
	$(SLICE_ORFS) do-grt
	touch $@

# Detailed route and fill cells
$(SLICE_STAMPS)/route-$(slice_route_key): $(SLICE_STAMPS)/grt-$(slice_grt_key)
	rm -f $(SLICE_STAMPS)/route-*
	$(SLICE_ORFS) DETAILED_ROUTE_END_ITERATION=$(SLICE_DRT_END) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Setup repair by threshold swaps on extracted parasitics, which keep
# every wire (vt_eco.tcl chooses them, vt_apply.tcl makes them)
$(SLICE_STAMPS)/vt-$(slice_vt_key): $(SLICE_STAMPS)/route-$(slice_route_key)
	rm -f $(SLICE_STAMPS)/vt-*
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_4_vt_eco
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=5_4_vt_apply
	touch $@

# The nets at the detailed route's markers routed again around all
# other wires, on the swapped database, into 5_4_mend.odb
# (route_mend.tcl). It stays out of the chain to GDS: on run S31 a
# first form, with fresh pin access, stopped three tries in a row on a
# pin without an access point (DRT-1231), each at a scan input or scan
# enable of another flip-flop whose net had kept its wires, about 4.5
# minutes a try; this form, with the stored access points and a new
# global route, found five such pins at once, and the route of their
# nets then stopped on guides not connected to them (DRT-0218).
$(SLICE_STAMPS)/mend-$(slice_mend_key): $(SLICE_STAMPS)/vt-$(slice_vt_key)
	rm -f $(SLICE_STAMPS)/mend-*
	$(SLICE_ORFS) DETAILED_ROUTE_END_ITERATION=$(SLICE_DRT_END) MEND_ROUNDS=$(SLICE_MEND_ROUNDS) \
	    run RUN_SCRIPT=$(CURDIR)/flow/lsic_slice/route_mend.tcl RUN_LOG_NAME_STEM=5_4_mend
	touch $@

# Finish and GDS from the swapped database. The GDS's via cells get
# the prefix lsic_slice_, so that none of them merges into a via cell
# of the top's of the same name (scripts/gds_unique_vias.py).
$(SLICE_STAMPS)/final-$(slice_final_key): $(SLICE_STAMPS)/vt-$(slice_vt_key)
	rm -f $(SLICE_STAMPS)/final-*
	cp $(SLICE_RESULTS)/5_4_eco.odb $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds
	$(PYTHON_EXE) scripts/gds_unique_vias.py $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final_unique.gds lsic_slice_
	mv $(SLICE_RESULTS)/6_final_unique.gds $(SLICE_RESULTS)/6_final.gds
	touch $@

# Slew, setup and hold repair on the routed slice's extracted
# parasitics, then a new global and detailed route of the whole slice,
# into 5_4_hold_eco.odb (hold_eco.tcl). It stays out of the chain to GDS
# until its detailed route converges: in run E3 it still left 328
# markers after 19 passes.
$(SLICE_STAMPS)/eco-$(slice_eco_key): $(SLICE_STAMPS)/route-$(slice_route_key)
	rm -f $(SLICE_STAMPS)/eco-*
	$(SLICE_ORFS) DETAILED_ROUTE_END_ITERATION=$(SLICE_DRT_END) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_hold_eco
	touch $@

# Hold repair on the swapped slice that keeps every routed wire and
# routes only the nets that it changes, into 5_4_keep.odb
# (hold_eco_keep.tcl). It stays out of the chain to GDS: in run E8 it
# closed hold, but its 421 delay cells crowded the south band, and
# detailed route left 316 markers, 153 of them shorts.
$(SLICE_STAMPS)/keep-$(slice_keep_key): $(SLICE_STAMPS)/vt-$(slice_vt_key)
	rm -f $(SLICE_STAMPS)/keep-*
	$(SLICE_ORFS) DETAILED_ROUTE_END_ITERATION=$(SLICE_DRT_END) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_eco_keep.tcl RUN_LOG_NAME_STEM=5_4_keep_eco
	touch $@

# Picture of the finished slice, as the top's (routed_image.tcl), and
# a 64-colour copy of it for runs/ (ImageMagick)
.PHONY: slice-routed-image
slice-routed-image: slice-final
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsic_top/routed_image.tcl RUN_LOG_NAME_STEM=6_image \
	    TOP_IMAGE=$(SLICE_BUILD)/lsic_slice_routed.png
	convert $(SLICE_BUILD)/lsic_slice_routed.png -colors 64 PNG8:$(SLICE_BUILD)/lsic_slice_routed_small.png

# The slice's feed points for sign-off's drop analysis, at the top's via stacks
.PHONY: slice-ir-sources
slice-ir-sources: top-floorplan
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb SOURCES_FILE=signoff/lsic_slice.power.toml \
	    $(OPENROAD) -no_splash -exit scripts/slice_ir_sources.tcl

# ===================================================================
# Early sign-off of the placed slice
# ===================================================================

.PHONY: slice-early
slice-early: slice-place
	signoff run signoff/lsic_slice.toml -j $(NUM_CORES) --early $(SLICE_RESULTS)/3_place.odb $(if $(CI_OUT),--out $(CI_OUT))

# ===================================================================
# Floorplan and scan targets
# ===================================================================

SLICE_SETTINGS := flow/common/asap7.mk flow/lsic_slice/synth.mk flow/lsic_slice/floorplan.mk flow/lsic_slice/place.mk

.PHONY: slice-ci floorplan-check test-floorplan-check
slice-ci: slice-check slice-early floorplan-check test-floorplan-check

floorplan-check: slice-place
	CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_SETTINGS="$(SLICE_SETTINGS)" \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# A settings copy that routes on M6 must fail the check.
test-floorplan-check: slice-place
	! CHECK_ODB=$(SLICE_RESULTS)/3_place.odb \
	  CHECK_SETTINGS="$(subst flow/lsic_slice/floorplan.mk,tests/cases/floorplan_routing_m6.mk,$(SLICE_SETTINGS))" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(SLICE_BUILD)/floorplan_check_m6.log 2>&1
	grep "FAIL routing: MAX_ROUTING_LAYER is M6" $(SLICE_BUILD)/floorplan_check_m6.log

include flow/lsic_top/top.mk

include checks.mk
include ci.mk
