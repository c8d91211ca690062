# -------------------------------------------------------------------
# checks.mk  Reset, scan, deck, flat timing and skew checks
# -------------------------------------------------------------------

OWN_CHECKS := $(CURDIR)/build/own_checks

# ===================================================================
# Four-state reset simulation, RTL of both levels
# ===================================================================

.PHONY: reset-x-check test-reset-x-check
reset-x-check:
	@status=0; \
	for level in lsic_slice lsic_top; do \
	    scripts/reset_x_check.sh $$level || status=1; \
	done; \
	exit $$status

# A copy of the slice RTL whose fill request valid has lost its reset
# must fail.
test-reset-x-check:
	rm -rf $(OWN_CHECKS)/reset_x_bad
	mkdir -p $(OWN_CHECKS)/reset_x_bad/src
	cp -r rtl sim $(OWN_CHECKS)/reset_x_bad/src
	patch -s -p1 -d $(OWN_CHECKS)/reset_x_bad/src < tests/cases/reset_x_fill_valid.patch
	! scripts/reset_x_check.sh lsic_slice $(OWN_CHECKS)/reset_x_bad/src $(OWN_CHECKS)/reset_x_bad \
	    > $(OWN_CHECKS)/reset_x_bad.log 2>&1
	grep "^unknown fill_req_valid" $(OWN_CHECKS)/reset_x_bad.log
	grep "^FAIL reset-x lsic_slice" $(OWN_CHECKS)/reset_x_bad.log

# ===================================================================
# Directed bench runs outside the sign-off bench
# ===================================================================

# Sign-off takes twelve runs of each level's bench at most, and both
# levels already have twelve, so these directed runs of the same benches
# are own checks on the RTL. The slice run at FILL_BUFFERS = 1 cannot be a
# sign-off run at all, since the netlists have the parameter fixed at 3.
bench_check = scripts/bench_check.sh $(1) $(OWN_CHECKS)/$(2) $(3)

.PHONY: fill-once-check slice-directed-check top-directed-check
fill-once-check:
	BENCH_FILL_BUFFERS=1 $(call bench_check,lsic_slice,bench_slice_fill_once,fill_once)

slice-directed-check:
	$(call bench_check,lsic_slice,bench_slice_directed,translation repair carry)

top-directed-check:
	$(call bench_check,lsic_top,bench_top_directed,fill_once translation axi_responses)

# ===================================================================
# Via cells of the slice's GDS
# ===================================================================

# The slice's GDS renames its via cells before the top merges it
# (scripts/gds_unique_vias.py): a block whose via cell is renamed must
# keep its shapes, and a block without via cells must be refused.
.PHONY: test-gds-unique-vias
test-gds-unique-vias:
	$(PYTHON_EXE) tests/gds_unique_vias_test.py $(OWN_CHECKS)/gds_unique_vias

# ===================================================================
# Wire gap deck
# ===================================================================

# Sign-off runs rules/wire_gaps.drc on each level's whole GDS. Each of
# its rules must mark one faulty pair of shapes and leave the legal
# pair beside it unmarked.
.PHONY: test-wire-gaps
test-wire-gaps:
	$(PYTHON_EXE) tests/wire_gaps_test.py $(OWN_CHECKS)/wire_gaps

# ===================================================================
# Scan shift simulation, placed netlists
# ===================================================================

# $(call scan_shift,top module,chain count,clock ports,build folder,netlists)
scan_shift = FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/scan_shift.py --top $(1) --chains $(2) --clocks "$(3)" \
                          --build $(OWN_CHECKS)/$(4) $(5)

.PHONY: scan-check-slice test-scan-check-slice
scan-check-slice: slice-place
	mkdir -p $(OWN_CHECKS)
	NETLIST_ODB=$(SLICE_RESULTS)/3_place.odb NETLIST_OUT=$(OWN_CHECKS)/lsic_slice_placed.v \
	    $(OPENROAD) -no_splash -exit -threads 2 scripts/write_netlist.tcl > $(OWN_CHECKS)/lsic_slice_placed.log 2>&1
	$(call scan_shift,lsic_slice,4,clk_core,scan_lsic_slice,$(OWN_CHECKS)/lsic_slice_placed.v)

# The same on the finished slice, after the tree and the restitch by
# clock leaf
.PHONY: scan-check-slice-final
scan-check-slice-final: slice-final
	mkdir -p $(OWN_CHECKS)
	NETLIST_ODB=$(SLICE_RESULTS)/6_final.odb NETLIST_OUT=$(OWN_CHECKS)/lsic_slice_final.v \
	    $(OPENROAD) -no_splash -exit -threads 2 scripts/write_netlist.tcl > $(OWN_CHECKS)/lsic_slice_final.log 2>&1
	$(call scan_shift,lsic_slice,4,clk_core,scan_lsic_slice_final,$(OWN_CHECKS)/lsic_slice_final.v)

# A netlist with the SI pin 500 flip-flops before scan_out[2] tied low
# must fail on chain 2.
test-scan-check-slice: slice-place
	mkdir -p $(OWN_CHECKS)
	CUT_ODB=$(SLICE_RESULTS)/3_place.odb CUT_CHAIN=2 CUT_DEPTH=500 CUT_NETLIST=$(OWN_CHECKS)/lsic_slice_cut.v \
	    $(OPENROAD) -no_splash -exit -threads 2 tests/cases/scan_cut_chain.tcl > $(OWN_CHECKS)/lsic_slice_cut.log 2>&1
	! $(call scan_shift,lsic_slice,4,clk_core,scan_lsic_slice_cut,$(OWN_CHECKS)/lsic_slice_cut.v) \
	    > $(OWN_CHECKS)/scan_cut.log 2>&1
	grep "^shift chain 2: .* wrong" $(OWN_CHECKS)/scan_cut.log
	grep "^FAIL scan-shift lsic_slice: chain 2 of 4 wrong" $(OWN_CHECKS)/scan_cut.log

# The finished top, each chain through the top's flip-flops and then
# its slice's four chains, with the finished slice's netlist below it.
# Both clocks shift together. The simulation holds eight slices, so it
# gets three hours.
TOP_SCAN_NETLISTS := $(OWN_CHECKS)/lsic_top_final.v $(OWN_CHECKS)/lsic_slice_final.v

.PHONY: scan-check-top-final test-scan-check-top-final
scan-check-top-final: top-final
	mkdir -p $(OWN_CHECKS)
	NETLIST_ODB=$(SLICE_RESULTS)/6_final.odb NETLIST_OUT=$(OWN_CHECKS)/lsic_slice_final.v \
	    $(OPENROAD) -no_splash -exit -threads 2 scripts/write_netlist.tcl > $(OWN_CHECKS)/lsic_slice_final.log 2>&1
	NETLIST_ODB=$(TOP_RESULTS)/6_final.odb NETLIST_OUT=$(OWN_CHECKS)/lsic_top_final.v \
	    $(OPENROAD) -no_splash -exit -threads 2 scripts/write_netlist.tcl > $(OWN_CHECKS)/lsic_top_final.log 2>&1
	$(call scan_shift,lsic_top,8,clk_core clk_axi,scan_lsic_top_final,--timeout 10800 $(TOP_SCAN_NETLISTS))

# The finished top with the SI pin 100 flip-flops before scan_out[5]
# tied low must fail on chain 5. The walk back stops at the slice, and
# the south band's share after it holds 136 or 137 flip-flops a chain.
test-scan-check-top-final: top-final
	mkdir -p $(OWN_CHECKS)
	NETLIST_ODB=$(SLICE_RESULTS)/6_final.odb NETLIST_OUT=$(OWN_CHECKS)/lsic_slice_final.v \
	    $(OPENROAD) -no_splash -exit -threads 2 scripts/write_netlist.tcl > $(OWN_CHECKS)/lsic_slice_final.log 2>&1
	CUT_ODB=$(TOP_RESULTS)/6_final.odb CUT_CHAIN=5 CUT_DEPTH=100 \
	    CUT_NETLIST=$(OWN_CHECKS)/lsic_top_cut.v \
	    $(OPENROAD) -no_splash -exit -threads 2 tests/cases/scan_cut_chain.tcl > $(OWN_CHECKS)/lsic_top_cut.log 2>&1
	! $(call scan_shift,lsic_top,8,clk_core clk_axi,scan_lsic_top_cut,--timeout 10800 \
	    $(OWN_CHECKS)/lsic_top_cut.v $(OWN_CHECKS)/lsic_slice_final.v) > $(OWN_CHECKS)/scan_top_cut.log 2>&1
	grep "^shift chain 5: .* wrong" $(OWN_CHECKS)/scan_top_cut.log
	grep "^FAIL scan-shift lsic_top: chain 5 of 8 wrong" $(OWN_CHECKS)/scan_top_cut.log

# ===================================================================
# Flat timing, slice port budgets and clock skew
# ===================================================================

FLAT_BUILD   := $(CURDIR)/build/flat
SIGNOFF_OUT  := $(CURDIR)/build/signoff
FLAT_MODES   := func shift
FLAT_CORNERS := slow fast
FLAT_STA      = sta -no_splash -exit

# Placed or later databases for the estimated runs. Once both have
# their trees, FLAT_PLACED_CLOCKS = propagated times them.
FLAT_SLICE_ODB     ?= $(SLICE_RESULTS)/3_place.odb
FLAT_TOP_ODB       ?= $(TOP_RESULTS)/3_place.odb
FLAT_PLACED_CLOCKS ?= ideal

# Signoff names its ASAP7 corners by the kit's process corners.
flat_spef_corner = $(if $(filter slow,$(1)),SS,FF)

# $(call flat_env,inputs,mode,corner,level): final is sign-off's
# layout and extraction, placed the databases above with estimated
# parasitics.
flat_env = FLAT_LEVEL=$(4) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
           FLAT_OUT=$(FLAT_BUILD)/$(1)/$(2)/$(3)/$(4) \
           FLAT_LIBS="$$(cat $(FLAT_BUILD)/liberty/$(3).libs)" \
           $(if $(filter final,$(1)), \
             FLAT_SLICE_NETLIST=$(SIGNOFF_OUT)/lsic_slice/layout/final.v \
             FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/lsic_slice/parasitics/$(call flat_spef_corner,$(3)).spef \
             FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/lsic_top/layout/final.v \
             FLAT_TOP_SPEF=$(SIGNOFF_OUT)/lsic_top/parasitics/$(call flat_spef_corner,$(3)).spef, \
             FLAT_SLICE_NETLIST=$(FLAT_BUILD)/placed/lsic_slice.v \
             FLAT_SLICE_SPEF=$(FLAT_BUILD)/placed/lsic_slice.spef \
             FLAT_TOP_NETLIST=$(FLAT_BUILD)/placed/lsic_top.v \
             FLAT_TOP_SPEF=$(FLAT_BUILD)/placed/lsic_top.spef \
             FLAT_CLOCKS=$(FLAT_PLACED_CLOCKS))

# $(call flat_session,script,inputs,mode,corner,level,more settings):
# the log goes to the session's folder, its summary lines to the
# screen and to the summary file.
flat_session = mkdir -p $(FLAT_BUILD)/$(2)/$(3)/$(4)/$(5); \
               $(call flat_env,$(2),$(3),$(4),$(5)) $(6) $(FLAT_STA) scripts/$(1).tcl \
                   > $(FLAT_BUILD)/$(2)/$(3)/$(4)/$(5)/$(1).log 2>&1 || status=1; \
               grep -E "^(flat|ports|skew|bus|PASS|FAIL) " $(FLAT_BUILD)/$(2)/$(3)/$(4)/$(5)/$(1).log \
                   | tee -a $(FLAT_BUILD)/$(2)/$(1).txt || status=1

# Liberty of each corner as the slice's flow reads it, fakeram views
# included. The clock gates' falling arc loses its condition, which
# otherwise leaves every gated register untimed in shift mode, where
# SE is held at 1.
FLAT_ORFS = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lsic_slice/config.mk \
            PROJECT=$(CURDIR) WORK_HOME=$(FLAT_BUILD)/orfs

$(FLAT_BUILD)/liberty/slow.libs $(FLAT_BUILD)/liberty/fast.libs:
	mkdir -p $(@D)
	libraries=$$($(FLAT_ORFS) print-$(if $(findstring slow,$@),SLOW,FAST)_LIB_FILES | sed 's/^[^:]*: //'); \
	test -n "$$libraries"; \
	for library in $$libraries; do \
	    case $$library in \
	    *_SEQ_*) sed '/combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $$library > $(@D)/$$(basename $$library); \
	             echo $(@D)/$$(basename $$library) ;; \
	    *)       echo $$library ;; \
	    esac; \
	done > $@.new
	mv $@.new $@

FLAT_LIBERTY := $(FLAT_BUILD)/liberty/slow.libs $(FLAT_BUILD)/liberty/fast.libs

# Netlists and estimated parasitics of the databases, one SPEF for both
# corners, as the platform's wire values have no corner. The source
# file names the database, so that another one given on the command
# line rebuilds them.
.PHONY: flat-force
$(FLAT_BUILD)/placed/lsic_slice.source: FLAT_SOURCE = $(abspath $(FLAT_SLICE_ODB))
$(FLAT_BUILD)/placed/lsic_top.source:   FLAT_SOURCE = $(abspath $(FLAT_TOP_ODB))
$(FLAT_BUILD)/placed/%.source: flat-force
	mkdir -p $(@D)
	echo $(FLAT_SOURCE) | cmp -s - $@ || echo $(FLAT_SOURCE) > $@

$(FLAT_BUILD)/placed/lsic_slice.spef: $(FLAT_SLICE_ODB) $(FLAT_BUILD)/placed/lsic_slice.source
$(FLAT_BUILD)/placed/lsic_top.spef:   $(FLAT_TOP_ODB) $(FLAT_BUILD)/placed/lsic_top.source
$(FLAT_BUILD)/placed/%.spef: | $(FLAT_LIBERTY)
	mkdir -p $(@D)
	PLACED_LIBS="$$(cat $(FLAT_BUILD)/liberty/slow.libs)" PLACED_ODB=$< \
	PLACED_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl PLACED_SPEF=$@.new PLACED_NETLIST=$(@D)/$*.v \
	    $(OPENROAD) -no_splash -exit -threads 4 scripts/placed_parasitics.tcl > $(@D)/$*.log 2>&1
	mv $@.new $@

FLAT_PLACED := $(FLAT_BUILD)/placed/lsic_slice.spef $(FLAT_BUILD)/placed/lsic_top.spef

# ===================================================================
# Flat timing and port budgets
# ===================================================================

# Each mode and corner times the slice alone, whose constraints as read
# give the budgets, then the top with its eight slices.
flat_timing = @rm -f $(FLAT_BUILD)/$(1)/flat_timing.txt; \
              status=0; \
              for mode in $(FLAT_MODES); do \
                  for corner in $(FLAT_CORNERS); do \
                      $(call flat_session,flat_timing,$(1),$$mode,$$corner,lsic_slice); \
                      $(call flat_session,flat_timing,$(1),$$mode,$$corner,lsic_top, \
                          FLAT_BUDGETS=$(FLAT_BUILD)/$(1)/$$mode/$$corner/lsic_slice/constraints.sdc); \
                  done; \
              done; \
              exit $$status

.PHONY: flat-timing flat-timing-placed test-flat-timing
flat-timing: $(FLAT_LIBERTY)
	$(call flat_timing,final)

flat-timing-placed: $(FLAT_PLACED)
	$(call flat_timing,placed)

# A missing SPEF must fail, and so must budgets cut to 20 ps outside.
test-flat-timing: $(FLAT_PLACED)
	rm -rf $(FLAT_BUILD)/test
	mkdir -p $(FLAT_BUILD)/test
	! $(call flat_env,placed,func,slow,lsic_top) FLAT_OUT=$(FLAT_BUILD)/test/missing FLAT_SLICE_SPEF=$(FLAT_BUILD)/test/none.spef \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_BUILD)/test/missing.log 2>&1
	grep "^FAIL flat-timing lsic_top func slow: missing input '.*none.spef'" $(FLAT_BUILD)/test/missing.log
	$(call flat_env,placed,func,slow,lsic_slice) FLAT_OUT=$(FLAT_BUILD)/test/slice \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_BUILD)/test/slice.log 2>&1
	sed 's/^\(set_\(in\|out\)put_delay\) 300\.0000 /\1 20.0000 /' $(FLAT_BUILD)/test/slice/constraints.sdc \
	    > $(FLAT_BUILD)/test/tight.sdc
	! $(call flat_env,placed,func,slow,lsic_top) FLAT_OUT=$(FLAT_BUILD)/test/tight FLAT_BUDGETS=$(FLAT_BUILD)/test/tight.sdc \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_BUILD)/test/tight.log 2>&1
	grep "^FAIL flat-timing lsic_top func slow: .*u_slice0: [0-9]* ports over budget, first cfg_enable" $(FLAT_BUILD)/test/tight.log

# Worst setup slack of each spine bus in the flat top, functional mode at
# the slow corner, for the bus plan's slack table (doc/bus_plan.rst)
.PHONY: flat-buses
flat-buses: $(FLAT_LIBERTY)
	@rm -f $(FLAT_BUILD)/final/flat_buses.txt; \
	status=0; \
	$(call flat_session,flat_buses,final,func,slow,lsic_top); \
	exit $$status

# ===================================================================
# Clock insertion delay and skew
# ===================================================================

# Functional mode, every corner, each level in its own session
clock_skew = @rm -f $(FLAT_BUILD)/$(1)/clock_skew.txt; \
             status=0; \
             for corner in $(FLAT_CORNERS); do \
                 for level in lsic_slice lsic_top; do \
                     $(call flat_session,clock_skew,$(1),func,$$corner,$$level,FLAT_CLOCKS=propagated); \
                 done; \
             done; \
             exit $$status

.PHONY: clock-skew clock-skew-placed test-clock-skew
clock-skew: $(FLAT_LIBERTY)
	$(call clock_skew,final)

clock-skew-placed: $(FLAT_PLACED)
	$(call clock_skew,placed)

# The slice held to 0 ps must fail on its registers.
test-clock-skew: $(FLAT_BUILD)/placed/lsic_slice.spef
	rm -rf $(FLAT_BUILD)/test_skew
	! $(call flat_env,placed,func,slow,lsic_slice) FLAT_OUT=$(FLAT_BUILD)/test_skew FLAT_CLOCKS=propagated \
	    SKEW_LIMITS="lsic_slice registers registers 0.0" \
	    $(FLAT_STA) scripts/clock_skew.tcl > $(FLAT_BUILD)/test_skew.log 2>&1
	grep "^FAIL clock-skew lsic_slice slow: registers [0-9.]* ps from the registers mean, limit 0.0" $(FLAT_BUILD)/test_skew.log

# ===================================================================
# Proof of the top's setup false paths into SI
# ===================================================================

# On sign-off's final netlists, in the functional mode. In shift mode
# SE is 1, so the same check must fail on its premise.
scan_si_proof = PROOF_LIBS="$$(cat $(FLAT_BUILD)/liberty/slow.libs)" \
                PROOF_NETLISTS="$(SIGNOFF_OUT)/lsic_slice/layout/final.v $(SIGNOFF_OUT)/lsic_top/layout/final.v" \
                PROOF_SDC="constraints/lsic_top.sdc constraints/lsic_top_scan.sdc" PROOF_MODE=$(1) \
                $(FLAT_STA) scripts/scan_si_proof.tcl > $(OWN_CHECKS)/scan_si_proof_$(1).log 2>&1

.PHONY: scan-si-proof test-scan-si-proof
scan-si-proof: $(FLAT_LIBERTY)
	mkdir -p $(OWN_CHECKS)
	$(call scan_si_proof,func); status=$$?; grep -E "^(PASS|FAIL) " $(OWN_CHECKS)/scan_si_proof_func.log; exit $$status

test-scan-si-proof: $(FLAT_LIBERTY)
	mkdir -p $(OWN_CHECKS)
	! $(call scan_si_proof,shift)
	grep "^FAIL scan-si-proof shift: SE of .* is '1' in shift mode, not the constant 0" $(OWN_CHECKS)/scan_si_proof_shift.log

# ===================================================================
# Whole sign-off, both levels
# ===================================================================

# Rebuilds both levels to GDS and runs the command and the project's own
# checks on them. Every step runs; the target fails if any of them does.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) slice-final || status=1; \
	signoff run signoff/lsic_slice.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) scan-check-slice-final || status=1; \
	$(MAKE) top-final SLICE_VIEW_STAGE=final || status=1; \
	signoff run signoff/lsic_top.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) scan-check-top-final scan-si-proof || status=1; \
	$(MAKE) reset-x-check fill-once-check slice-directed-check top-directed-check || status=1; \
	$(MAKE) flat-timing clock-skew || status=1; \
	exit $$status
