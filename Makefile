# ----------------------------------------------------------------------------
# Makefile  Implementation flow for attention_score
# ----------------------------------------------------------------------------

DESIGN    := attention_score
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD     ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

# The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin and must never be mapped.
# Synthesis maps to RVT and LVT alone, and SLVT enters only where timing
# repair swaps it in, which keeps it within its share of the cells.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

RESULTS   := $(BUILD)/results/asap7/$(DESIGN)/base
LOGS      := $(BUILD)/logs/asap7/$(DESIGN)/base
STAMPS    := $(BUILD)/stamps
PLACED    := $(RESULTS)/3_3_place_gp.odb

CONFIG    ?= flow/config.mk

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(abspath $(CONFIG)) \
       WORK_HOME=$(abspath $(BUILD)) \
       VERILOG_FILES="$(abspath $(RTL_FILES))" \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE)"

# An own script in a session with the flow's settings and libraries.
# $(1) script, $(2) log name
RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# ============================================================================
# Stage inputs
# ============================================================================

SETTINGS        = $(FLOW_HOME) | $(SYNTH_DONT_USE) | $(RTL_FILES)
COMMON_INPUTS   = flow/config.mk constraints/flow.sdc constraints/func.sdc
SYNTH_INPUTS    = $(COMMON_INPUTS) $(RTL_FILES)
FLOORPLAN_INPUTS = $(COMMON_INPUTS) $(STAMPS)/synth.sha \
                   flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl \
                   flow/floorplan_plan.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS    = $(COMMON_INPUTS) $(STAMPS)/floorplan.sha \
                  flow/global_place.tcl flow/scan_stitch.tcl flow/check_place.tcl
CTS_INPUTS      = $(COMMON_INPUTS) $(STAMPS)/place.sha flow/detail_place.tcl flow/pre_cts.tcl \
                  flow/clock_balance.tcl flow/scan_reorder.tcl flow/post_cts.tcl \
                  flow/hold_repair.tcl flow/slow_repair.tcl flow/eco_ports.tcl \
                  flow/shift_hold.tcl flow/shift_case.tcl constraints/shift.sdc
ROUTE_INPUTS    = $(COMMON_INPUTS) $(STAMPS)/cts.sha flow/grt_repair.tcl flow/grt_hold.tcl \
                  flow/grt_clock.tcl flow/clock_balance.tcl flow/eco_ports.tcl \
                  flow/grt_shift_hold.tcl flow/shift_case.tcl constraints/shift.sdc \
                  flow/fastroute.tcl flow/drt_fix.tcl
ECO_INPUTS      = $(COMMON_INPUTS) $(STAMPS)/route.sha flow/eco_vias.tcl flow/eco_vt.tcl \
                  flow/eco_repair.tcl flow/eco_extract.tcl flow/eco_ports.tcl \
                  flow/clock_balance.tcl flow/eco_clock.tcl flow/eco_tree.tcl flow/fastroute.tcl
FINAL_INPUTS    = $(COMMON_INPUTS) $(STAMPS)/eco.sha flow/final_report.tcl

# A stage is redone when the digest of its inputs' content differs from the
# one stored with its last good run, whatever the files' dates say. Paths
# enter the digest without the build folder, so that a build moved or named
# on the command line keeps its stages.
# $(1) stage, $(2) inputs, $(3) result, $(4) command, $(5) settings of the
# stage alone
define stage
	@mkdir -p $(STAMPS)
	@digest=$$( { echo '$(SETTINGS)'; $(if $(5),echo '$(5)';) for file in $(2); do echo "== $${file#$(BUILD)/}"; cat "$$file"; done; } \
	            | sha256sum | cut -d' ' -f1 ) || exit 1; \
	if [ -f $(3) ] && [ "$$digest" = "$$(cat $(STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(STAMPS)/$(1).sha; \
	  start=$$(date +%s); \
	  $(4) || exit 1; \
	  echo "$$digest" > $(STAMPS)/$(1).sha; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# ============================================================================
# Flow stages
# ============================================================================

.PHONY: all synth floorplan place cts route eco final

all: place

$(BUILD):
	@mkdir -p build $(BUILD)

synth: | $(BUILD)
	$(call stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,\
	  $(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,\
	  $(ORFS) do-floorplan)

# Global placement is the last stage that CI runs. The checks after it stop
# the build on unconstrained endpoints, unmatched constraints, illegal macros
# and unconnected supplies. Every pin is placed in the floorplan, so the
# flow's two pin placement steps would only copy the database.
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(PLACED),\
	  cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb && \
	  $(ORFS) do-3_3_place_gp && \
	  $(call RUN,flow/check_place.tcl,3_9_check_place))

# Hold is repaired in a session of the fast corner alone, then setup and
# hold in one of the slow corner alone, then the input ports' hold in mode
# shift. Each writes 4_cts.odb over the tree step's copy.
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts && \
	  $(ORFS) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=4_2_hold && \
	  $(ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/slow_repair.tcl RUN_LOG_NAME_STEM=4_3_slow && \
	  $(ORFS) SHIFT_SDC=$(CURDIR)/constraints/shift.sdc \
	    run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_4_shift)

# The flow's own repair after global routing is replaced by a clock
# balancing pass on the global routes (flow/grt_clock.tcl), in the flow's
# session, and by flow/grt_repair.tcl in a session of its own: the resizer
# stopped with EST-0104 when it followed the balancing in one session. The
# repair leaves axi_clk's paths out of hold repair
# because both corners are loaded there (flow/hold_repair.tcl). Those paths
# are repaired in a session of the fast corner alone before detailed
# routing (flow/grt_hold.tcl), and the input ports' hold in mode shift
# after it (flow/grt_shift_hold.tcl). The kit has no
# antenna rules. The antenna repair after global routing ran for over 30
# minutes with nothing to repair (runs/r06_first_full_pass.rst), and the one
# after detailed routing would route the whole block again if it reported a
# change, so both are skipped.
# Detailed routing stops at iteration 25. In run r19 one violation stood
# from iteration 21 to 46, at up to seven minutes an iteration. With
# DRT_FIX=1, flow/drt_fix.tcl then reroutes the nets of any violation left,
# and should it stop with an error, the router's own result goes on. It is
# off by default: in run r20 its first round worked through the whole die
# again, at about the cost of a full route.
# The floorplan stores the platform's routing layers and capacities in the
# database. The route stage's sessions replace them (flow/fastroute.tcl).
ROUTE_ORFS = $(ORFS) FASTROUTE_TCL=$(CURDIR)/flow/fastroute.tcl
DRT_END_ITERATION ?= 25
DRT_FIX           ?= 0

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,\
	  $(ROUTE_ORFS) SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 \
	    PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/fastroute.tcl \
	    POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_clock.tcl do-5_1_grt && \
	  $(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair && \
	  $(ROUTE_ORFS) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold && \
	  $(ROUTE_ORFS) SHIFT_SDC=$(CURDIR)/constraints/shift.sdc \
	    run RUN_SCRIPT=$(CURDIR)/flow/grt_shift_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_shift && \
	  $(ROUTE_ORFS) SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	    DETAILED_ROUTE_END_ITERATION=$(DRT_END_ITERATION) do-5_2_route && \
	  $(if $(filter 1,$(DRT_FIX)),{ $(ROUTE_ORFS) DETAILED_ROUTE_END_ITERATION=$(DRT_END_ITERATION) \
	      run RUN_SCRIPT=$(CURDIR)/flow/drt_fix.tcl RUN_LOG_NAME_STEM=5_2_drt_fix || \
	    echo "route: drt_fix.tcl failed so the result of the router goes on"; } &&) \
	  $(ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc,\
	  DRT_END_ITERATION=$(DRT_END_ITERATION)$(if $(filter 1,$(DRT_FIX)), DRT_FIX=1))

# The ECO works on the router's result, which stays in 5_3_fillcell.odb for
# a later run of this stage, and its result is copied to 5_route.odb, which
# the finish steps read. First the grid's via stacks in violation are
# removed (flow/eco_vias.tcl). ECO_CORNERS then names the sessions that
# repair timing with new cells and an incremental route, hold at the fast
# corner and setup and hold at the slow one, each on parasitics extracted in
# the session before. It is empty by default: on run r11 the router stopped
# three times with DRT-1231 there, and on run r20 one incremental route
# worked through the whole die. Then early port registers get delay buffers
# at their clock pins, and registers with a slow clock edge join a nearby
# leaf or get a second leaf buffer (flow/eco_tree.tcl). That step routes
# only the nets that it changed, in two router passes, with its new cells
# on sites where their pins keep a free M2 track: on run r28's database a
# third pass stopped with DRT-1231 on two scan pins of untouched cells, and
# a buffer placed under other nets' M2 wires kept two shorts at its pins
# (runs/r29_clock_eco.rst, runs/r30_clock_tree.rst). ECO_TREE=0 leaves
# it out. Then the clock cells that
# feed only port registers late against the mean take a faster threshold
# voltage (flow/eco_clock.tcl), and last,
# cells on the paths that still miss change threshold voltage in place
# (flow/eco_vt.tcl). Neither needs a route.
ECO_CORNERS ?=
ECO_TREE    ?= 1

eco: route
	$(call stage,eco,$(ECO_INPUTS),$(RESULTS)/5_4_eco.odb,\
	  results=$(abspath $(RESULTS)); \
	  $(ORFS) ECO_IN=$$results/5_3_fillcell.odb ECO_OUT=$$results/5_4_eco_vias.odb \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco_vias.tcl RUN_LOG_NAME_STEM=5_4_eco_vias || exit 1; \
	  input=$$results/5_4_eco_vias.odb; \
	  for corner in $(ECO_CORNERS); do \
	    $(ORFS) ECO_IN=$$input ECO_SPEF=$$results/5_4_eco_$${corner}_in.spef \
	      run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	      RUN_LOG_NAME_STEM=5_4_eco_extract_$$corner || exit 1; \
	    $(ORFS) CORNERS=$$corner ECO_IN=$$input \
	      ECO_SPEF=$$results/5_4_eco_$${corner}_in.spef \
	      ECO_OUT=$$results/5_4_eco_$$corner.odb \
	      run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_$$corner || exit 1; \
	    input=$$results/5_4_eco_$$corner.odb; \
	  done; \
	  if [ "$(ECO_TREE)" = 1 ]; then \
	    $(ORFS) ECO_IN=$$input ECO_SPEF=$$results/5_4_eco_tree_in.spef \
	      run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_tree || exit 1; \
	    $(ROUTE_ORFS) ECO_IN=$$input ECO_SPEF=$$results/5_4_eco_tree_in.spef ECO_OUT=$$results/5_4_eco_tree.odb \
	      run RUN_SCRIPT=$(CURDIR)/flow/eco_tree.tcl RUN_LOG_NAME_STEM=5_4_eco_tree || exit 1; \
	    input=$$results/5_4_eco_tree.odb; \
	  fi; \
	  $(ORFS) ECO_IN=$$input ECO_SPEF=$$results/5_4_eco_vt_in.spef \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_vt || exit 1; \
	  $(ORFS) ECO_IN=$$input ECO_SPEF=$$results/5_4_eco_vt_in.spef ECO_OUT=$$results/5_4_eco_clock.odb \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock || exit 1; \
	  $(ORFS) ECO_IN=$$results/5_4_eco_clock.odb ECO_SPEF=$$results/5_4_eco_vt_in.spef ECO_OUT=$$results/5_4_eco_vt.odb \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt || exit 1; \
	  cp $$results/5_4_eco_vt.odb $(RESULTS)/5_4_eco.odb && \
	  cp $$results/5_4_eco_vt.odb $(RESULTS)/5_route.odb,\
	  ECO_CORNERS=$(ECO_CORNERS)$(if $(filter 1,$(ECO_TREE)), ECO_TREE=1))

final: eco
	$(call stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.odb,\
	  $(ORFS) do-finish do-gds)

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-floorplan check-floorplan-selftest early ci

check-floorplan: place
	$(call RUN,scripts/check_floorplan.tcl,3_9_check_floorplan)

# Each bad case, a flow configuration or a script that alters the placed
# database, must make the check itself report a failure.
check-floorplan-selftest: place
	@for case in tests/cases/floorplan_*; do \
	  case $$case in \
	    *.mk)  setting="CONFIG=$$case" ;; \
	    *.tcl) setting="CHECK_FLOORPLAN_CASE=$(CURDIR)/$$case" ;; \
	  esac; \
	  env $$setting $(MAKE) --no-print-directory check-floorplan-only \
	    >$(BUILD)/selftest.log 2>&1; \
	  if ! grep -q '^check_floorplan: FAIL' $(BUILD)/selftest.log; then \
	    tail -20 $(BUILD)/selftest.log; \
	    echo "$$case: the check did not fail on this bad input"; exit 1; \
	  fi; \
	  grep '^FAIL' $(BUILD)/selftest.log | head -3; \
	  echo "$$case: failed as expected"; \
	done

.PHONY: report-timing
REPORT_STAGE ?= 3_5_place_dp
report-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=9_timing_$(REPORT_STAGE) REPORT_STAGE=$(REPORT_STAGE)

# Clock arrivals, port register offsets and clock slews of CLOCK_DB at one
# corner (slow, typ or fast). CLOCK_GRT=1 times it on its global routes,
# CLOCK_SPEF on a SPEF.
.PHONY: clock-report
CLOCK_DB     ?= $(RESULTS)/4_cts.odb
CLOCK_CORNER ?= slow
CLOCK_LIBS    = $(if $(filter typ,$(CLOCK_CORNER)),TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)')
clock-report:
	$(ORFS) CORNERS=$(CLOCK_CORNER) $(CLOCK_LIBS) CLOCK_DB=$(abspath $(CLOCK_DB)) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=9_clock_report_$(CLOCK_CORNER)

.PHONY: check-floorplan-only
check-floorplan-only:
	$(call RUN,scripts/check_floorplan.tcl,3_9_check_floorplan_case)

early: place
	signoff run signoff/$(DESIGN).toml --early $(PLACED) --out build/signoff/$(DESIGN).early

ci:
	NUM_CORES=$(NUM_CORES) scripts/run_ci.sh

# ============================================================================
# Power
# ============================================================================

.PHONY: power power-selftest

DATABASE ?= $(PLACED)

# Idle and half-load power against full load, from the bench runs
# simulated on the netlist of DATABASE
power: place
	FLOW_HOME=$(FLOW_HOME) scripts/power_ratio.sh $(DATABASE)

# Each bad input must fail on the ratio it spoils: the idle and full-load
# activities swapped, and a half-load limit below the measured ratio.
power-selftest: place
	@mkdir -p build/power
	@for item in "--swap-idle:idle" "--half-limit 10:half_load"; do \
	  option=$${item%%:*}; run=$${item##*:}; \
	  if FLOW_HOME=$(FLOW_HOME) scripts/power_ratio.sh $$option $(DATABASE) \
	       >build/power/selftest.log 2>&1 \
	     || ! grep -q "^FAIL: $$run is .* above" build/power/selftest.log \
	     || ! grep -q '^power_ratio: FAIL' build/power/selftest.log; then \
	    tail -20 build/power/selftest.log; \
	    echo "$$option: the check did not fail on this bad input"; exit 1; \
	  fi; \
	  grep "^FAIL: $$run is" build/power/selftest.log; \
	  echo "$$option: failed as expected"; \
	done

# ============================================================================
# Scan
# ============================================================================

.PHONY: scan-flush scan-flush-selftest

SCAN := build/scan

# A database given on the command line still takes precedence.
scan-flush scan-flush-selftest: DATABASE = $(RESULTS)/3_5_place_dp.odb

# Shift simulation of the netlist of DATABASE through all 16 chains
scan-flush:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_flush.sh $(DATABASE) $(SCAN)

# The netlist copy gets two SI connections of chain 9 swapped. Exactly that
# chain must fail, so a bench that cannot run does not count as a detection.
scan-flush-selftest:
	@mkdir -p $(SCAN)
	@FLOW_HOME=$(FLOW_HOME) scripts/scan_flush.sh --break 9 $(DATABASE) $(SCAN)/selftest \
	  >$(SCAN)/selftest.log 2>&1; \
	grep -E '^(trace: broken|chain +9 |scan_flush)' $(SCAN)/selftest.log; \
	if ! grep -q '^scan_flush: FAIL 1 of 16 chains' $(SCAN)/selftest.log || \
	   ! grep -qE '^chain +9 .*FAIL$$' $(SCAN)/selftest.log; then \
	  tail -20 $(SCAN)/selftest.log; \
	  echo "scan-flush-selftest: the broken chain was not reported"; exit 1; \
	fi; \
	echo "scan-flush-selftest: chain 9 failed as expected"

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: handoff handoff-only check-views check-views-selftest handoff-figures power-report

HANDOFF       ?= build/handoff
HANDOFF_STAGE ?= 6_final
SOURCE        := $(RESULTS)/$(HANDOFF_STAGE)
ABSTRACT      := $(BUILD)/abstract
ABSTRACT_DIR  := $(ABSTRACT)/results/asap7/$(DESIGN)/base
VIEWS_SDC     := $(ABSTRACT_DIR)/$(HANDOFF_STAGE).sdc

# A placed or clock-tree database has no SPEF yet, and only a trial of the
# views on it may go without one.
VIEWS_FLAGS   := $(if $(filter 6_final,$(HANDOFF_STAGE)),,--no-spef)

handoff: final
	@$(MAKE) --no-print-directory handoff-only check-views

# The views of any stage's database, e.g. HANDOFF_STAGE=4_cts, without
# running the flow. The abstract sessions work in a results folder of their
# own, so the flow's SDC and views stay untouched. write_timing_model counts
# the clock port's driving cell into every arc, so the views take the
# functional constraints with clk undriven. Each corner's timing view is
# written in a session of its own, since with two corners loaded the fast
# view takes slow clock-to-output delays. The flow defines no typical
# corner, so its files are named here: the kit's TT cell views and the SRAM
# views. The kit has one extraction model, so one SPEF serves every corner.
HANDOFF_CORNERS = slow typ fast
TYP_LIBS        = TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

handoff-only:
	@mkdir -p $(HANDOFF) $(ABSTRACT_DIR)
	@[ -f $(SOURCE).odb ] || { echo "handoff: no database $(SOURCE).odb"; exit 1; }
	ln -sf $(abspath $(SOURCE).odb) $(ABSTRACT_DIR)/$(HANDOFF_STAGE).odb
	rm -f $(ABSTRACT_DIR)/$(HANDOFF_STAGE).spef
	if [ -f $(SOURCE).spef ]; then ln -sf $(abspath $(SOURCE).spef) $(ABSTRACT_DIR)/; fi
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' \
	  constraints/func.sdc > $(VIEWS_SDC)
	@[ "$$(grep -c -- '\[all_inputs -no_clocks\]' $(VIEWS_SDC))" = 1 ] || \
	  { echo "handoff: the driving cell line of constraints/func.sdc was not found"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(ABSTRACT_DIR)/$(DESIGN)_$$corner.lib; \
	  $(ORFS) WORK_HOME=$(abspath $(ABSTRACT)) CORNERS=$$corner $(TYP_LIBS) \
	    ABSTRACT_SOURCE=$(HANDOFF_STAGE) do-generate_abstract || exit 1; \
	  cp $(ABSTRACT_DIR)/$(DESIGN)_$$corner.lib $(HANDOFF)/ || exit 1; \
	done
	HANDOFF_DATABASE=$(SOURCE).odb HANDOFF_LEF_IN=$(ABSTRACT_DIR)/$(DESIGN).lef \
	HANDOFF_LEF_OUT=$(HANDOFF)/$(DESIGN).lef HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v \
	  openroad -no_splash -exit scripts/handoff_views.tcl
	cp $(SOURCE).gds $(HANDOFF)/$(DESIGN).gds
	rm -f $(HANDOFF)/$(DESIGN).spef
	if [ -f $(SOURCE).spef ]; then cp $(SOURCE).spef $(HANDOFF)/$(DESIGN).spef; fi
	cp constraints/func.sdc $(HANDOFF)/$(DESIGN)_func.sdc
	cp constraints/shift.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
	@ls -l $(HANDOFF)

# Every view read once by the tool that uses it, against the database
check-views:
	FLOW_HOME=$(FLOW_HOME) scripts/check_views.sh $(VIEWS_FLAGS) \
	  $(HANDOFF) $(SOURCE).odb $(VIEWS_SDC)

# Each bad case alters a copy of the views and must fail the check on the
# view it spoils: the fast Liberty given as the slow one and as the typical
# one, and a LEF with one pin moved.
VIEWS_CASES = "views_fast_as_slow.sh:^FAIL: slow op_valid " \
              "views_fast_as_typ.sh:^FAIL: typ op_valid " \
              "views_moved_pin.sh:^FAIL: slow LEF pin op_valid "

check-views-selftest:
	@for item in $(VIEWS_CASES); do \
	  case=$${item%%:*}; pattern=$${item#*:}; copy=build/views/selftest/$${case%.sh}; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  for file in $(abspath $(HANDOFF))/*; do ln -s $$file $$copy/; done; \
	  sh tests/cases/$$case $$copy || exit 1; \
	  FLOW_HOME=$(FLOW_HOME) scripts/check_views.sh $(VIEWS_FLAGS) \
	    $$copy $(SOURCE).odb $(VIEWS_SDC) > $$copy.log 2>&1; \
	  if ! grep -q "$$pattern" $$copy.log || ! grep -q '^check_views: FAIL' $$copy.log; then \
	    tail -20 $$copy.log; \
	    echo "$$case: the check did not fail on this bad view"; exit 1; \
	  fi; \
	  grep "$$pattern" $$copy.log | head -3; \
	  echo "$$case: failed as expected"; \
	done

# Clock insertion delay and port margins of the HANDOFF_STAGE database, in
# a session of each corner alone, with the constraints of its timing models
handoff-figures:
	@[ -f $(VIEWS_SDC) ] || { echo "handoff-figures: no $(VIEWS_SDC), run handoff-only first"; exit 1; }
	@mkdir -p $(LOGS)
	@for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/scripts/handoff_figures.tcl \
	    RUN_LOG_NAME_STEM=9_handoff_figures_$$corner FIGURES_STAGE=$(HANDOFF_STAGE) \
	    FIGURES_SDC=$(abspath $(VIEWS_SDC)) \
	    > $(LOGS)/9_handoff_figures_$$corner.out 2>&1; status=$$?; \
	  grep '^figures:' $(LOGS)/9_handoff_figures_$$corner.out; \
	  [ $$status -eq 0 ] || { grep -m3 -E '^(\[ERROR|Error)' $(LOGS)/9_handoff_figures_$$corner.out; exit 1; }; \
	done

# Power by unit with the macros at their specified figures, from the same
# bench runs and activity as the ratio check. Made even when a ratio fails.
POWER_REPORT ?= build/power/report.txt

# A database given on the command line still takes precedence.
power-report: DATABASE = $(RESULTS)/6_final.odb

power-report:
	@mkdir -p $(dir $(POWER_REPORT))
	-FLOW_HOME=$(FLOW_HOME) scripts/power_ratio.sh --report $(POWER_REPORT) $(DATABASE)
	@[ -s $(POWER_REPORT) ] || { echo "power-report: no report from $(DATABASE)"; exit 1; }
	@cat $(POWER_REPORT)

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff own-checks

FINAL_DB := $(RESULTS)/6_final.odb

# The whole sign-off run in both modes, then the project's own checks. A
# verdict of SIGNOFF FAIL or a failing own check fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv with this run's figures.
SIGNOFF_FLAGS ?=

signoff: final
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS); status=$$?; \
	scripts/own_checks.sh $(FINAL_DB) || status=1; \
	exit $$status

own-checks:
	scripts/own_checks.sh $(FINAL_DB)

# ============================================================================
# Proof
# ============================================================================

# Bound of the pattern walker's issue wait, with the stall free and held low
# (specification 9.1). Runs outside continuous integration.
.PHONY: proof

proof:
	mkdir -p $(BUILD)/proof
	sby -f --prefix $(BUILD)/proof/walker scripts/walker_proof.sby
