FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
BUILD = build/flow
RESULTS = $(BUILD)/results/sky130hd/dint/base
NUM_CORES ?= 8
# detailed routing gets most of the machine
ROUTE_CORES ?= 14
CONFIG ?= $(CURDIR)/flow/config.mk

CORES = $(NUM_CORES)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(CORES) \
  $(ORFS_ARGS)

SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(BUILD)/lib/$(macro)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(BUILD)/lef/$(macro).lef)
RTL = $(wildcard $(shell sed -n 's|^ *"\(rtl/.*\.sv\)".*|\1|p' design.json))

# inputs of each stage, by content
SYNTH_INPUTS = design.json flow/config.mk flow/synth_names.tcl constraints/*.sdc
FLOORPLAN_INPUTS = $(SYNTH_INPUTS) flow/layout.mk flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOORPLAN_INPUTS) flow/place.mk flow/hold_fences.tcl flow/release_fences.tcl flow/post_global_place.tcl flow/stitch.tcl flow/detail_place.tcl flow/padding.tcl flow/fences.tcl
CTS_INPUTS = $(PLACE_INPUTS) flow/route.mk flow/pre_cts.tcl flow/clock_tree.tcl flow/cts.tcl flow/transmit.tcl
ROUTE_INPUTS = $(CTS_INPUTS) flow/global_route.tcl flow/antenna.tcl flow/loop_split.tcl
DRT_INPUTS = $(ROUTE_INPUTS) flow/detail_route_start.tcl flow/detail_route.tcl
ECO_INPUTS = $(DRT_INPUTS) flow/eco.tcl

.PHONY: all synth floorplan place cts grt route eco finish parasitics scan-shift four-state clock-reports handoff views signoff report early check-floorplan place-global bench ci clean FORCE

all: place

# The RTL is mirrored by content into the build, so that the flow's own timestamps only see real changes.
$(BUILD)/src/%.sv: FORCE
	@mkdir -p $(dir $@)
	@cmp -s rtl/$*.sv $@ || cp rtl/$*.sv $@

# The macros' typical Liberty limits input slew to 0.04 ns, which no cell meets. The flow reads a copy
# without that limit, and the constraints set the design's own.
$(BUILD)/lib/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The macros' LEFs carry no antenna figures, so nets into them could break the ratio in the GDS while
# the router's check passes. The flow reads a copy that gives each input pin a gate area.
$(BUILD)/lef/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(dir $@)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# A stage whose scripts or settings changed is cleared, so that it and the stages after it run again.
$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(dir $@)
	@md5sum $(STAGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/synth.sum: STAGE_INPUTS = $(SYNTH_INPUTS)
$(BUILD)/stamps/floorplan.sum: STAGE_INPUTS = $(FLOORPLAN_INPUTS)
$(BUILD)/stamps/place.sum: STAGE_INPUTS = $(PLACE_INPUTS)
$(BUILD)/stamps/cts.sum: STAGE_INPUTS = $(CTS_INPUTS)
$(BUILD)/stamps/route.sum: STAGE_INPUTS = $(ROUTE_INPUTS)
$(BUILD)/stamps/drt.sum: STAGE_INPUTS = $(DRT_INPUTS)
$(BUILD)/stamps/eco.sum: STAGE_INPUTS = $(ECO_INPUTS)

$(BUILD)/stamps/synth.done: $(BUILD)/stamps/synth.sum
	$(ORFS) clean_synth
	@touch $@
$(BUILD)/stamps/floorplan.done: $(BUILD)/stamps/floorplan.sum
	$(ORFS) clean_floorplan
	@touch $@
$(BUILD)/stamps/place.done: $(BUILD)/stamps/place.sum
	$(ORFS) clean_place
	@touch $@
$(BUILD)/stamps/cts.done: $(BUILD)/stamps/cts.sum
	$(ORFS) clean_cts
	@touch $@
$(BUILD)/stamps/route.done: $(BUILD)/stamps/route.sum
	$(ORFS) clean_route clean_finish
	@touch $@
# detailed routing alone is redone when only its scripts changed; the global routes stay
$(BUILD)/stamps/drt.done: $(BUILD)/stamps/drt.sum
	rm -f $(RESULTS)/5_2_*.odb $(RESULTS)/5_3_*.odb $(RESULTS)/5_4_*.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	$(ORFS) clean_finish
	@touch $@
# the ECO stage's result stands in for the routed database, which is made again from the fill stage
$(BUILD)/stamps/eco.done: $(BUILD)/stamps/eco.sum
	rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	@touch $@

synth: $(addprefix $(BUILD)/src/,$(notdir $(RTL))) $(SRAM_LIBS) $(SRAM_LEFS) $(BUILD)/stamps/synth.done
	$(ORFS) synth

floorplan: synth $(BUILD)/stamps/floorplan.done
	$(ORFS) floorplan

place: floorplan $(BUILD)/stamps/place.done
	$(ORFS) place

cts: place $(BUILD)/stamps/cts.done
	$(ORFS) cts

grt: cts $(BUILD)/stamps/route.done
	$(ORFS) grt

# The antenna rounds after the first detailed route are run by flow/detail_route.tcl, which writes
# the database after the first route and after each round and prints each step's wall time.
DRT_SETTINGS = SKIP_ANTENNA_REPAIR_POST_DRT=1 MAX_REPAIR_ANTENNAS_ITER_DRT=5 \
  PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/detail_route_start.tcl POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/detail_route.tcl

route: private CORES = $(ROUTE_CORES)
route: grt $(BUILD)/stamps/drt.done
	$(ORFS) $(DRT_SETTINGS) route

# timing repair on the routed database, from the sign-off's own extraction of it (flow/eco.tcl)
eco: route $(BUILD)/stamps/eco.done
	@if [ ! -f $(RESULTS)/5_4_eco.odb ] || [ $(RESULTS)/5_3_fillcell.odb -nt $(RESULTS)/5_4_eco.odb ]; then \
	  signoff run signoff/dint.toml --only parasitics -D routed=5_3_fillcell -j $(NUM_CORES) \
	    --out $(BUILD)/eco_parasitics && \
	  DINT_ECO_SPEF_DIR=$(CURDIR)/$(BUILD)/eco_parasitics/parasitics \
	    $(ORFS) ROUTE_THREADS=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb; \
	fi

finish: eco
	$(ORFS) finish

# own checks on the final layout: scan shift through every chain, four-state outputs after reset,
# and the clock tree figures at both corners
scan-shift: finish
	scripts/scan_shift.sh $(RESULTS)/6_final.v $(RESULTS)/dint_scan_chains.txt build/scan

four-state: finish
	scripts/four_state.sh $(RESULTS)/6_final.v build/four_state

# The clock reports and the hand-off views take the sign-off's extraction of the final layout.
# PARASITICS holds parasitics/CORNER.spef as signoff writes them; it is extracted again when older
# than the layout. "make views RESULTS=... PARASITICS=..." writes and checks the views of another
# run without running the flow.
PARASITICS ?= build/parasitics

parasitics: finish
	@if [ ! -s $(PARASITICS)/parasitics/ss_100C_1v60.spef ] || \
	    [ $(RESULTS)/6_final.odb -nt $(PARASITICS)/parasitics/ss_100C_1v60.spef ]; then \
	  signoff run signoff/dint.toml --only parasitics -j $(NUM_CORES) --out $(PARASITICS); \
	fi

clock-reports: parasitics
	@mkdir -p build/clocks
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  DINT_ODB=$(RESULTS)/6_final.odb DINT_SPEF=$(PARASITICS)/parasitics/$$corner.spef \
	    DINT_CORNER=$${corner%%_*} DINT_REPORT=build/clocks/clocks_$${corner%%_*}.txt \
	    openroad -exit -no_splash -threads 2 scripts/clock_report.tcl || exit 1; \
	done

# hand-off views from the final layout, read back against it
handoff: parasitics
	$(MAKE) --no-print-directory views

views: $(SRAM_LIBS) $(SRAM_LEFS)
	scripts/views.sh $(RESULTS) $(PARASITICS)/parasitics build/handoff
	scripts/check_views.sh $(RESULTS) $(PARASITICS)/parasitics build/handoff

# the whole sign-off: the command, the own scripts and the views
signoff: finish
	scripts/signoff.sh

# placed timing at the slow corner in the functional mode, cells by unit, and a layout picture
report: place
	@mkdir -p $(BUILD)/reports
	DINT_ODB=$(RESULTS)/3_place.odb DINT_SDC=constraints/dint_func.sdc DINT_DEF=$(BUILD)/reports/3_place.def \
	  openroad -exit -no_splash -threads 4 flow/report.tcl | tee $(BUILD)/reports/3_place_report.txt
	DINT_DEF=$(BUILD)/reports/3_place.def DINT_PNG=$(BUILD)/reports/3_place.png klayout -zz -r flow/image.py

# constraints and taps on the placed database, in every mode and corner
early: place
	signoff run signoff/dint.toml --early $(RESULTS)/3_place.odb

check-floorplan: place
	DINT_ODB=$(RESULTS)/3_place.odb openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl

# global placement alone, with the chains stitched, for CI's early check
place-global: floorplan $(BUILD)/stamps/place.done
	$(ORFS) 3_3_place_gp

# the bench on the RTL, through the sign-off command
bench:
	signoff run signoff/dint.toml --only lock,design,bench --out build/signoff/bench

# the landing checks: function, model gate, flow through placement, constraints, floorplan
ci:
	scripts/ci.sh

include model/Makefile.inc

clean:
	rm -rf $(BUILD)
