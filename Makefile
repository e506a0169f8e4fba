# ==============================================================
#  Makefile | gdr build from RTL to placement
# ==============================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

include flow/config.mk

YOSYS    ?= yosys
OPENROAD ?= openroad
TIME      = /usr/bin/time -f "elapsed %e s, peak memory %M KB"

B      := $(FLOW_DIR)
LOGS   := $(B)/logs
STAMPS := $(B)/stamps
VIEWS  := $(B)/views

# --------------------------------------------------------------
#  Settings by stage
# --------------------------------------------------------------

# The variables of a stage are those of its block in flow/config.mk,
# and every stage also sees the design and kit block.
block_vars = $(shell awk '/^\#  $(1)$$/{f=1;next} /^\#  [A-Z]/{f=0} f && /^[A-Z0-9_]+ *=/{print $$1}' flow/config.mk)

KIT_VARS       := $(call block_vars,Design and kit)
SYNTH_VARS     := $(KIT_VARS) $(call block_vars,Synthesis)
FLOORPLAN_VARS := $(KIT_VARS) $(call block_vars,Floorplan)
PDN_VARS       := $(KIT_VARS) $(call block_vars,Power grid)
SCAN_VARS      := $(KIT_VARS) $(call block_vars,Scan replacement)
PLACE_VARS     := $(KIT_VARS) $(call block_vars,Placement) $(call block_vars,Floorplan)
CTS_VARS       := $(KIT_VARS) $(call block_vars,Clock tree) $(call block_vars,Placement) SYNTH_DONT_USE ORIENT_SOUTH
REPAIR_VARS    := $(CTS_VARS) $(call block_vars,Timing repair)
ROUTE_VARS     := $(KIT_VARS) $(call block_vars,Routing) $(call block_vars,Placement) SYNTH_DONT_USE
ECO_VARS       := $(KIT_VARS) $(call block_vars,Engineering change) $(call block_vars,Routing) \
                  $(call block_vars,Placement) $(call block_vars,Hand-off views) SYNTH_DONT_USE
SLEW_VARS      := $(ECO_VARS) $(call block_vars,Slew repair)
ANTENNA_VARS   := $(ECO_VARS) $(call block_vars,Antenna stage)
CLOCK_VARS     := $(ECO_VARS) $(call block_vars,Clock tree)
FINAL_VARS     := $(KIT_VARS) $(call block_vars,Final) $(call block_vars,Routing) IMAGE_WIDTH NPC_PADDED_CELLS
VIEW_VARS      := $(KIT_VARS) $(call block_vars,Hand-off views) $(call block_vars,Final)

export $(sort $(SYNTH_VARS) $(FLOORPLAN_VARS) $(PDN_VARS) $(SCAN_VARS) $(PLACE_VARS) $(CTS_VARS) $(REPAIR_VARS) \
               $(ROUTE_VARS) $(ECO_VARS) $(SLEW_VARS) $(ANTENNA_VARS) $(FINAL_VARS) $(VIEW_VARS))

# A stamp is rewritten only when the checksum of its inputs changes,
# so a stage reruns after a change of content and never after a touch.
# Each stage names the stage before it ahead of its stamp, so the stamp
# reads that stage's product only once it is built. THREADS is left
# out, since a make at another thread count must not rebuild the flow.
define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(1); printf '%s\n' $(foreach v,$(filter-out THREADS,$(2)),'$(v)=$($(v))'); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $(basename $@))"; fi
endef

FORCE:

# --------------------------------------------------------------
#  Stages
# --------------------------------------------------------------

.PHONY: synth floorplan pdn scan place cts repair route eco final views views-check own-checks signoff check-chains scan-flush xcheck ci-place ci units report-modes check-floorplan clean-flow

synth:     $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn:       $(B)/3_pdn.odb
scan:      $(B)/4_scan.odb
place:     $(B)/5_place.odb
cts:       $(B)/6_cts.odb
repair:    $(B)/6_3_capture.odb
route:     $(B)/7_route.odb
eco:       $(B)/7_4_eco_antenna.odb
final:     $(B)/8_final.odb
views:     $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
           $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(SYNTH_VARS))

$(B)/1_synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	$(TIME) -o $(LOGS)/1_synth.time $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(B)/reports/synth_cells.txt | tail -3; cat $(LOGS)/1_synth.time

$(STAMPS)/floorplan.md5: FORCE
	$(call stamp,$(B)/1_synth.v flow/load.tcl flow/floorplan.tcl,$(FLOORPLAN_VARS))

$(B)/2_floorplan.odb: $(B)/1_synth.v $(STAMPS)/floorplan.md5
	$(call openroad,2_floorplan,flow/floorplan.tcl)

$(STAMPS)/pdn.md5: FORCE
	$(call stamp,$(B)/2_floorplan.odb flow/load.tcl flow/pdn.tcl,$(PDN_VARS))

$(B)/3_pdn.odb: $(B)/2_floorplan.odb $(STAMPS)/pdn.md5
	$(call openroad,3_pdn,flow/pdn.tcl)

$(STAMPS)/scan.md5: FORCE
	$(call stamp,$(B)/3_pdn.odb flow/load.tcl flow/scan.tcl,$(SCAN_VARS))

$(B)/4_scan.odb: $(B)/3_pdn.odb $(STAMPS)/scan.md5
	$(call openroad,4_scan,flow/scan.tcl)

$(STAMPS)/place.md5: FORCE
	$(call stamp,$(B)/4_scan.odb flow/load.tcl flow/place.tcl flow/fanout.tcl flow/stitch.tcl flow/image.py $(wildcard constraints/*.sdc),$(PLACE_VARS) SCAN_CHAINS)

$(B)/5_place.odb: $(B)/4_scan.odb $(STAMPS)/place.md5
	$(call openroad,5_place,flow/place.tcl)

$(STAMPS)/cts.md5: FORCE
	$(call stamp,$(B)/5_place.odb flow/load.tcl flow/cts.tcl flow/trunk.tcl $(wildcard constraints/*.sdc),$(CTS_VARS))

$(B)/6_cts.odb: $(B)/5_place.odb $(STAMPS)/cts.md5
	$(call openroad,6_cts,flow/cts.tcl)

# Timing repair, one session a mode: setup and hold in func, then
# clk_scan's balance and hold in shift, then hold in capture
$(STAMPS)/repair_func.md5: FORCE
	$(call stamp,$(B)/6_cts.odb flow/load.tcl flow/repair.tcl $(wildcard constraints/*.sdc),$(REPAIR_VARS))

$(B)/6_1_func.odb: $(B)/6_cts.odb $(STAMPS)/repair_func.md5
	$(call openroad,6_1_func,flow/repair.tcl,MODE=func REPAIR_INPUT=6_cts REPAIR_OUTPUT=6_1_func)

$(STAMPS)/repair_shift.md5: FORCE
	$(call stamp,$(B)/6_1_func.odb flow/load.tcl flow/repair.tcl flow/trunk.tcl $(wildcard constraints/*.sdc),$(REPAIR_VARS))

$(B)/6_2_shift.odb: $(B)/6_1_func.odb $(STAMPS)/repair_shift.md5
	$(call openroad,6_2_shift,flow/repair.tcl,MODE=shift REPAIR_INPUT=6_1_func REPAIR_OUTPUT=6_2_shift)

$(STAMPS)/repair_capture.md5: FORCE
	$(call stamp,$(B)/6_2_shift.odb flow/load.tcl flow/repair.tcl $(wildcard constraints/*.sdc),$(REPAIR_VARS))

$(B)/6_3_capture.odb: $(B)/6_2_shift.odb $(STAMPS)/repair_capture.md5
	$(call openroad,6_3_capture,flow/repair.tcl,MODE=capture REPAIR_INPUT=6_2_shift REPAIR_OUTPUT=6_3_capture)

# Routing: global route, antenna repair, detailed route
$(STAMPS)/route.md5: FORCE
	$(call stamp,$(B)/6_3_capture.odb flow/load.tcl flow/route.tcl $(wildcard constraints/*.sdc),$(ROUTE_VARS))

$(B)/7_route.odb: $(B)/6_3_capture.odb $(STAMPS)/route.md5
	$(call openroad,7_route,flow/route.tcl)

# Clock step on the routed design: the tree's heads balanced on
# extracted parasitics before any repair
$(STAMPS)/eco_clock.md5: FORCE
	$(call stamp,$(B)/7_route.odb flow/load.tcl flow/eco.tcl flow/eco_extract.tcl flow/clock_balance.tcl flow/trunk.tcl $(wildcard constraints/*.sdc),$(CLOCK_VARS))

$(B)/7_0_eco_clock.odb: $(B)/7_route.odb $(STAMPS)/eco_clock.md5
	$(call openroad,7_0_eco_clock,flow/eco.tcl,MODE=func ECO_STEP=clock ECO_INPUT=7_route ECO_OUTPUT=7_0_eco_clock)

# The same in shift, for the muxes' clk_scan inputs
$(STAMPS)/eco_scan.md5: FORCE
	$(call stamp,$(B)/7_0_eco_clock.odb flow/load.tcl flow/eco.tcl flow/eco_extract.tcl flow/clock_balance.tcl flow/trunk.tcl $(wildcard constraints/*.sdc),$(CLOCK_VARS))

$(B)/7_0_eco_scan.odb: $(B)/7_0_eco_clock.odb $(STAMPS)/eco_scan.md5
	$(call openroad,7_0_eco_scan,flow/eco.tcl,MODE=shift ECO_STEP=clock ECO_INPUT=7_0_eco_clock ECO_OUTPUT=7_0_eco_scan)

# ECO on the routed design: timing repair on extracted parasitics,
# one session a mode, each with its own incremental route
$(STAMPS)/eco_func.md5: FORCE
	$(call stamp,$(B)/7_0_eco_scan.odb flow/load.tcl flow/eco.tcl flow/eco_extract.tcl $(wildcard constraints/*.sdc),$(ECO_VARS))

$(B)/7_1_eco_func.odb: $(B)/7_0_eco_scan.odb $(STAMPS)/eco_func.md5
	$(call openroad,7_1_eco_func,flow/eco.tcl,MODE=func ECO_INPUT=7_0_eco_scan ECO_OUTPUT=7_1_eco_func)

# Slew on the extracted wires of the func round, before the shift and
# capture rounds repair hold on them
$(STAMPS)/eco_slew.md5: FORCE
	$(call stamp,$(B)/7_1_eco_func.odb flow/load.tcl flow/eco.tcl flow/eco_slew.tcl flow/eco_extract.tcl $(wildcard constraints/*.sdc),$(SLEW_VARS))

$(B)/7_1_eco_slew.odb: $(B)/7_1_eco_func.odb $(STAMPS)/eco_slew.md5
	$(call openroad_restart,7_1_eco_slew,flow/eco_slew.tcl,MODE=func ECO_INPUT=7_1_eco_func ECO_OUTPUT=7_1_eco_slew)

$(STAMPS)/eco_shift.md5: FORCE
	$(call stamp,$(B)/7_1_eco_slew.odb flow/load.tcl flow/eco.tcl flow/eco_extract.tcl $(wildcard constraints/*.sdc),$(ECO_VARS))

$(B)/7_2_eco_shift.odb: $(B)/7_1_eco_slew.odb $(STAMPS)/eco_shift.md5
	$(call openroad,7_2_eco_shift,flow/eco.tcl,MODE=shift ECO_INPUT=7_1_eco_slew ECO_OUTPUT=7_2_eco_shift)

$(STAMPS)/eco_capture.md5: FORCE
	$(call stamp,$(B)/7_2_eco_shift.odb flow/load.tcl flow/eco.tcl flow/eco_extract.tcl $(wildcard constraints/*.sdc),$(ECO_VARS))

$(B)/7_3_eco_capture.odb: $(B)/7_2_eco_shift.odb $(STAMPS)/eco_capture.md5
	$(call openroad,7_3_eco_capture,flow/eco.tcl,MODE=capture ECO_INPUT=7_2_eco_shift ECO_OUTPUT=7_3_eco_capture)

# Nets still over an antenna rule by check_antennas or on the streamed
# GDS, buffered beside their gates
$(STAMPS)/eco_antenna.md5: FORCE
	$(call stamp,$(B)/7_3_eco_capture.odb flow/load.tcl flow/eco.tcl flow/eco_antenna.tcl flow/antenna_gds.tcl scripts/antenna_gds.py flow/stream.py flow/eco_extract.tcl $(wildcard constraints/*.sdc),$(ANTENNA_VARS))

$(B)/7_4_eco_antenna.odb: $(B)/7_3_eco_capture.odb $(STAMPS)/eco_antenna.md5
	$(call openroad,7_4_eco_antenna,flow/eco_antenna.tcl,MODE=func ECO_INPUT=7_3_eco_capture ECO_OUTPUT=7_4_eco_antenna)

# Final: fill, netlist, DEF, GDS and picture
$(STAMPS)/final.md5: FORCE
	$(call stamp,$(B)/7_4_eco_antenna.odb flow/load.tcl flow/final.tcl flow/stream.py flow/layout_image.py,$(FINAL_VARS))

$(B)/8_final.odb: $(B)/7_4_eco_antenna.odb $(STAMPS)/final.md5
	$(call openroad,8_final,flow/final.tcl,FINAL_INPUT=7_4_eco_antenna)

# Hand-off views, one session a corner and a mode
$(STAMPS)/views.md5: FORCE
	$(call stamp,$(B)/8_final.odb $(wildcard flow/views_*.tcl) $(wildcard constraints/*.sdc),$(VIEW_VARS))

$(VIEWS)/$(DESIGN).lef: $(B)/8_final.odb $(STAMPS)/views.md5
	$(call openroad,views_abstract,flow/views_abstract.tcl)

$(VIEWS)/$(DESIGN)_%.lib: export CORNER = $*
$(VIEWS)/$(DESIGN)_%.lib: $(B)/8_final.odb $(STAMPS)/views.md5
	$(call openroad,views_$*,flow/views_corner.tcl)

# The mean clock arrival that the port budgets refer to comes from the
# typical corner's parasitics.
$(VIEWS)/$(DESIGN)_%.sdc: export MODE = $*
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_tt.lib $(STAMPS)/views.md5
	$(call openroad,views_$*,flow/views_sdc.tcl)

# Each view read back in sessions of its own and compared with flat
# timing and the database. Every step runs, and any failure fails the
# check; the report is views_check/views_check.rpt.
views-check: views
	@mkdir -p $(B)/views_check
	@rm -f $(B)/views_check/*.fig $(B)/views_check/views_check.rpt
	@status=0; \
	for step in database layout; do \
	    STEP=$$step $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/views_readback.tcl \
	        > $(B)/views_check/$$step.log 2>&1 || status=1; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	    for step in flat model; do \
	        STEP=$$step CORNER=$$corner sta -no_init -exit scripts/views_readback.tcl \
	            > $(B)/views_check/$${step}_$$corner.log 2>&1 || status=1; \
	    done; \
	    for mode in $(VIEW_MODES); do \
	        STEP=sdc CORNER=$$corner MODE=$$mode sta -no_init -exit scripts/views_readback.tcl \
	            > $(B)/views_check/sdc_$${corner}_$$mode.log 2>&1 || status=1; \
	    done; \
	done; \
	STEP=compare sta -no_init -exit scripts/views_readback.tcl || status=1; \
	exit $$status

define openroad
	@mkdir -p $(LOGS)
	$(3) $(TIME) -o $(LOGS)/$(1).time $(OPENROAD) -exit -no_init -threads $(THREADS) $(2) > $(LOGS)/$(1).log 2>&1 \
	    || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@grep -h "^\[flow\]" $(LOGS)/$(1).log || true
	@cat $(LOGS)/$(1).time
endef

# The same for a stage that may end with status 75 after writing its
# state, to be continued in a new session (ECO_RESUME set): the log and
# the time file hold every session's lines.
define openroad_restart
	@mkdir -p $(LOGS)
	$(3) $(TIME) -o $(LOGS)/$(1).time $(OPENROAD) -exit -no_init -threads $(THREADS) $(2) > $(LOGS)/$(1).log 2>&1; \
	    status=$$?; \
	    while [ $$status -eq 75 ]; do \
	        $(3) ECO_RESUME=1 $(TIME) -a -o $(LOGS)/$(1).time $(OPENROAD) -exit -no_init -threads $(THREADS) $(2) >> $(LOGS)/$(1).log 2>&1; \
	        status=$$?; \
	    done; \
	    [ $$status -eq 0 ] || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@grep -h "^\[flow\]" $(LOGS)/$(1).log || true
	@cat $(LOGS)/$(1).time
endef

# --------------------------------------------------------------
#  Checks
# --------------------------------------------------------------

# Placed slack of every mode, one session a mode
report-modes: $(B)/5_place.odb
	for mode in func shift capture; do \
	    MODE=$$mode $(OPENROAD) -exit -no_init -threads $(THREADS) flow/report_modes.tcl \
	        > $(LOGS)/5_place_$$mode.log 2>&1 || { tail -20 $(LOGS)/5_place_$$mode.log; exit 1; }; \
	    cat $(B)/reports/5_place_$$mode.rpt; \
	done

check-floorplan: $(B)/5_place.odb
	$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Scan chains of the placed design, traced and flushed
check-chains: $(B)/5_place.odb
	CHAIN_DB=$(B)/5_place.odb $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_chains.tcl

scan-flush: $(B)/5_place.odb
	scripts/scan_flush.sh $(B)/5_place.v $(B)/reports/scan_chains.rpt

# No control output unknown after reset, on the synthesized netlist
xcheck: $(B)/1_synth.v
	scripts/xcheck.sh $(B)/1_synth.v

ci-place: place check-floorplan

# Checks that the sign-off command does not make, on the final design
own-checks: $(B)/8_final.odb views
	FLOW_DIR=$(B) THREADS=$(THREADS) scripts/own_checks.sh

# SIGNOFF_ARGS passes options to the command, --record for a closing
# run that writes runs/signoff.csv.
SIGNOFF_ARGS ?=

# The whole sign-off from a clean checkout: every stage to GDS, the
# hand-off views, the command and the project's own checks. The command
# runs first and its verdict is kept, so that the own checks still run
# after a failing sign-off.
signoff: $(B)/8_final.odb views
	signoff run signoff/gdr.toml -j $(THREADS) --out $(B)/signoff $(SIGNOFF_ARGS); \
	    status=$$?; \
	    FLOW_DIR=$(B) THREADS=$(THREADS) scripts/own_checks.sh || status=1; \
	    exit $$status

# Every check of a landing, with a closing count
ci:
	scripts/ci.sh

units:
	scripts/unit_benches.sh

clean-flow:
	rm -rf $(B)/1_synth.v $(B)/*.odb $(STAMPS) $(LOGS) $(B)/reports

# Any OpenROAD script in the flow's settings, for inspection
tcl:
	$(OPENROAD) -exit -no_init -threads $(THREADS) $(SCRIPT)

# --------------------------------------------------------------
#  Testbench with random synchronizer resolution
# --------------------------------------------------------------

.PHONY: sync-random

# Crossing and reset runs with the synchronizer model of tb/
sync-random:
	scripts/sync_random.sh
