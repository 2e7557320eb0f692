FLOW_HOME ?= /opt/orfs/flow
include flow/route.mk
NUM_CORES ?= 8
BUILD ?= build
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)

GRAIN_WORK = $(abspath $(BUILD)/grain)
TOP_WORK = $(abspath $(BUILD)/top)
GRAIN_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath flow/grain/config.mk) WORK_HOME=$(GRAIN_WORK)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_WORK) GRAIN_VIEWS=$(TOP_GRAIN_VIEWS)
GRAIN_RESULTS = $(GRAIN_WORK)/results/asap7/mctf_grain/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/botley_mctf/base

# results are kept while the content of their stage's inputs is unchanged, whatever the dates.
# Synthesis reads only the rtl files of a design description, so the description's bench and
# sign-off entries are left out of the stamps
comma = ,
empty =
space = $(empty) $(empty)
list = $(subst $(space),$(comma),$(strip $(1)))
SCRIPTS = flow/scripts
GRAIN_STAGES = \
  1=$(call list,$(shell python3 $(SCRIPTS)/design_files.py designs/mctf_grain.json) \
    flow/common.mk flow/grain/config.mk flow/constraints/mctf_grain_func.sdc $(SCRIPTS)/design_files.py \
    $(SCRIPTS)/synth_memories.tcl) \
  2=$(call list,$(addprefix $(SCRIPTS)/,floorplan_util.tcl grain_macros.tcl grain_pins.tcl grain_pdn.tcl scan_replace.tcl)) \
  3=$(call list,$(addprefix $(SCRIPTS)/,grain_regions.tcl grain_place_post.tcl scan_stitch.tcl)) \
  4=$(call list,$(addprefix $(SCRIPTS)/,cts_pre.tcl cts_post.tcl grain_cts_post.tcl gate_balance.tcl clock_trunk.tcl)) \
  5=$(call list,flow/route.mk $(SCRIPTS)/grain_route_pre.tcl $(SCRIPTS)/route_post.tcl) \
  6=$(call list,$(addprefix $(SCRIPTS)/,final_pre.tcl grain_final_pre.tcl route_eco.tcl port_budgets.tcl eco_skew.tcl))
TOP_STAGES = \
  1=$(call list,$(shell python3 $(SCRIPTS)/design_files.py design.json --hardened designs/mctf_grain.json flow/top/mctf_grain_blackbox.sv) \
    flow/common.mk flow/top/config.mk flow/constraints/botley_mctf_func.sdc $(SCRIPTS)/design_files.py \
    $(SCRIPTS)/synth_memories.tcl) \
  2=$(call list,$(addprefix $(SCRIPTS)/,floorplan_util.tcl top_macros.tcl top_pins.tcl top_pdn.tcl top_pll_halo.tcl top_route_pre.tcl scan_replace.tcl) \
    views/mctf_pll.lef $(TOP_GRAIN_VIEWS)/mctf_grain.lef) \
  3=$(call list,$(SCRIPTS)/scan_stitch.tcl views/mctf_pll_ss.lib views/mctf_pll_ff.lib \
    $(TOP_GRAIN_VIEWS)/mctf_grain_slow.lib $(TOP_GRAIN_VIEWS)/mctf_grain_fast.lib) \
  4=$(call list,$(addprefix $(SCRIPTS)/,top_cts_pre.tcl cts_pre.tcl top_cts_post.tcl cts_post.tcl clock_leaves.tcl \
    block_clock_buffer.tcl gate_balance.tcl clock_trunk.tcl)) \
  5=$(call list,flow/route.mk $(addprefix $(SCRIPTS)/,top_route_pre.tcl global_route_report.tcl route_post.tcl)) \
  6=$(call list,$(addprefix $(SCRIPTS)/,final_pre.tcl top_final_pre.tcl route_eco.tcl port_budgets.tcl eco_skew.tcl) $(GRAIN_RESULTS)/6_final.gds)
GRAIN_STAMP = python3 $(SCRIPTS)/stage_stamp.py $(STAMP_ARGS) $(GRAIN_RESULTS) $(GRAIN_STAGES)
TOP_STAMP = python3 $(SCRIPTS)/stage_stamp.py $(STAMP_ARGS) $(TOP_RESULTS) $(TOP_STAGES)

# the platform list is replaced on the command line, because the platform overwrites DONT_USE_CELLS
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all test ci model-test unit-test bench-rtl grain-views top-floorplan floorplan-check-selftest grain-place-repair top-place-repair top-pins \
	grain-synth grain-place grain-cts grain-route grain-final \
	top-synth top-netlist top-place top-cts top-route top-final \
	floorplan-check bump-model early signoff handoff top-views scan-shift four-state flat-timing targets clean

all: top-final

# tests that CI runs
test: ci

ci:
	scripts/ci.sh

model-test:
	python3 model/test_model.py

unit-test:
	for script in tb/unit/*/run.sh; do bash $$script || exit 1; done

bench-rtl:
	bash tb/run_bench.sh

# partition
grain-synth:
	$(GRAIN_STAMP)
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" synth

grain-place: grain-synth
	$(GRAIN_STAMP)
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" place

grain-place-repair: grain-place
	$(GRAIN_STAMP)
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" place_repair_timing

# the clock tree starts from the repaired placement
grain-cts: grain-place-repair
	cmp -s $(GRAIN_RESULTS)/3_6_place_repair_timing.odb $(GRAIN_RESULTS)/3_place.odb || \
	  cp $(GRAIN_RESULTS)/3_6_place_repair_timing.odb $(GRAIN_RESULTS)/3_place.odb
	$(GRAIN_STAMP)
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" cts

grain-route: grain-cts
	$(GRAIN_STAMP)
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" $(GRAIN_ROUTE_ARGS) route

# the flow's GDS merge has a phony prerequisite and would run on every call, and a new GDS
# changes the top's stamp, so a level whose stamp kept its final GDS is left as it is
# the finish stage runs the ECO stage (flow/scripts/route_eco.tcl) before it writes the final database
grain-final: grain-route
	$(GRAIN_STAMP)
	test -f $(GRAIN_RESULTS)/6_final.gds || \
	  $(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" PRE_FINAL_REPORT_TCL=$(abspath $(SCRIPTS)/grain_final_pre.tcl) finish

# partition views, one corner a session, from the routed database unless VIEWS_SOURCE names another stage
VIEWS_SOURCE ?= 6_final
GRAIN_VIEWS = $(abspath $(BUILD)/grain/views)
# the partition views that the top level is built against; an earlier stage's views
# (written with VIEWS_SOURCE and GRAIN_VIEWS set) let the top start before the partition is routed
TOP_GRAIN_VIEWS ?= $(GRAIN_VIEWS)
# the edge at the partition's clock pin in ps, as the top's buffer at the pin drives it
# (flow/scripts/block_clock_buffer.tcl): a BUFx12 into the pin's 16.7 fF and a short stub,
# about 20 fF, from an input edge of 40 to 80 ps, is 32 to 35 ps at SS, 22 to 25 ps at TT and
# 17 to 19 ps at FF by the cell library's tables. The flat comparison of the hand-off reads
# the pin's slew against these figures
GRAIN_CLOCK_TRANSITION = slow 35 typical 25 fast 19
# the edge at the partition's other inputs in ps, the view's characterization and its
# max_transition at each input, which the top's repair then keeps (flow/scripts/write_views.tcl):
# about what a BUFx4 gives into a few fF over a short wire, scaled across the corners as the
# clock pin's edge
GRAIN_DATA_TRANSITION = slow 50 typical 36 fast 27

# the three corners' sessions run side by side, each logged to the views' folder
grain-views:
	mkdir -p $(GRAIN_VIEWS)
	for corner in slow typical fast; do \
	  MCTF_ODB=$(GRAIN_RESULTS)/$(VIEWS_SOURCE).odb MCTF_SDC_FILE=$(abspath flow/constraints/mctf_grain_func.sdc) \
	  MCTF_CORNER=$$corner MCTF_VIEWS=$(GRAIN_VIEWS) MCTF_CLOCK_PORT=clk MCTF_CLOCK_TRANSITION="$(GRAIN_CLOCK_TRANSITION)" \
	  MCTF_DATA_TRANSITION="$(GRAIN_DATA_TRANSITION)" \
	  $(if $(filter 6_final,$(VIEWS_SOURCE)),MCTF_SPEF=$(GRAIN_RESULTS)/6_final.spef) \
	  $(if $(filter 3_place 3_%,$(VIEWS_SOURCE)),,MCTF_CLOCK_TREE=1) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/write_views.tcl > $(GRAIN_VIEWS)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow typical fast; do grep '^write_views:' $(GRAIN_VIEWS)/$$corner.log; done; \
	[ $$status = 0 ] || { for corner in slow typical fast; do tail -n 5 $(GRAIN_VIEWS)/$$corner.log; done; exit 1; }
	# the top's stage stamps follow the views' content; old dates keep make from redoing its synthesis
	touch -d @1 $(GRAIN_VIEWS)/*

# top level views for the chip, as the partition's
TOP_VIEWS = $(abspath $(BUILD)/top/views)

top-views:
	for corner in slow typical fast; do \
	  MCTF_ODB=$(TOP_RESULTS)/6_final.odb MCTF_SDC_FILE=$(abspath flow/constraints/botley_mctf_func.sdc) \
	  MCTF_SPEF=$(TOP_RESULTS)/6_final.spef MCTF_CLOCK_TREE=1 MCTF_CORNER=$$corner MCTF_VIEWS=$(TOP_VIEWS) \
	  MCTF_EXTRA_LIBS="$(abspath views)/mctf_pll_TAG.lib $(GRAIN_VIEWS)/mctf_grain_CORNER.lib" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/write_views.tcl || exit 1; \
	done

# top level
# synthesis maps the top to LVT and RVT only, and timing repair swaps in SLVT where a path
# needs it: mapped with SLVT as well, a third of the top's cells came out SLVT, over the
# specification's 25%
TOP_SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

top-synth:
	$(TOP_STAMP)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth

# the netlist alone reads no partition view, so it can be made before the partition is placed
top-netlist:
	$(TOP_STAMP)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-synth
	$(TOP_STAMP)
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan

# pins are placed with the first global placement
top-pins: top-floorplan
	$(TOP_STAMP)
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" $(TOP_RESULTS)/3_2_place_iop.odb

top-place: top-synth
	$(TOP_STAMP)
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" place

top-place-repair: top-place
	$(TOP_STAMP)
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" place_repair_timing

# the clock tree starts from the repaired placement
top-cts: top-place-repair
	cmp -s $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb || \
	  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_STAMP)
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" cts

top-route: top-cts
	$(TOP_STAMP)
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" $(TOP_ROUTE_ARGS) route

# the finish stage runs the ECO stage (flow/scripts/route_eco.tcl) before it writes the final database
top-final: top-route
	$(TOP_STAMP)
	test -f $(TOP_RESULTS)/6_final.gds || \
	  $(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" PRE_FINAL_REPORT_TCL=$(abspath $(SCRIPTS)/top_final_pre.tcl) finish

# feed points of the drop analysis from the top level's power grid
bump-model:
	bash flow/scripts/update_bump_model.sh $(TOP_RESULTS)/2_floorplan.odb

floorplan-check:
	MCTF_TOP_ODB=$(TOP_RESULTS)/3_place.odb MCTF_GRAIN_ODB=$(GRAIN_RESULTS)/3_place.odb \
	  MCTF_GRAIN_FLOORPLAN_ODB=$(GRAIN_RESULTS)/2_floorplan.odb \
	  openroad -exit -no_init scripts/floorplan_check.tcl

floorplan-check-selftest:
	BUILD=$(BUILD) bash scripts/floorplan_check_selftest.sh $(TOP_RESULTS)/3_place.odb $(GRAIN_RESULTS)/3_place.odb \
	  $(GRAIN_RESULTS)/2_floorplan.odb

# own checks on the final netlists and the rtl
scan-shift:
	BUILD=$(BUILD) scripts/scan_shift.sh grain
	BUILD=$(BUILD) scripts/scan_shift.sh top

four-state:
	BUILD=$(BUILD) scripts/four_state.sh

flat-timing:
	BUILD=$(BUILD) MCTF_FINAL=1 bash scripts/flat_timing.sh

targets:
	BUILD=$(BUILD) MCTF_FINAL=1 bash scripts/targets.sh

# every level from its sources to GDS, then the sign-off of each level and the project's own checks
signoff: grain-final grain-views top-final
	bash scripts/signoff_all.sh

# hand-off views of both levels, the pll views and a manifest, from the final databases
HANDOFF = $(abspath $(BUILD)/handoff)

handoff: grain-final grain-views top-final
	TOP_RESULTS=$(TOP_RESULTS) GRAIN_RESULTS=$(GRAIN_RESULTS) GRAIN_VIEWS=$(GRAIN_VIEWS) HANDOFF=$(HANDOFF) \
	  bash scripts/handoff.sh

# the abstract and liberty views as the chip's owner loads them, and each arc against flat timing
.PHONY: handoff-check handoff-check-selftest

handoff-check:
	HANDOFF=$(HANDOFF) GRAIN_CLOCK_TRANSITION="$(GRAIN_CLOCK_TRANSITION)" bash scripts/handoff_check.sh

handoff-check-selftest:
	HANDOFF=$(HANDOFF) GRAIN_CLOCK_TRANSITION="$(GRAIN_CLOCK_TRANSITION)" bash scripts/handoff_check_selftest.sh

clean:
	rm -rf $(BUILD)/grain $(BUILD)/top $(BUILD)/signoff
