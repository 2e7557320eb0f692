FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= build
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)

GRAIN_WORK = $(abspath $(BUILD)/grain)
TOP_WORK = $(abspath $(BUILD)/top)
GRAIN_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath flow/grain/config.mk) WORK_HOME=$(GRAIN_WORK)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_WORK)
GRAIN_RESULTS = $(GRAIN_WORK)/results/asap7/mctf_grain/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/botley_mctf/base

# the platform list is replaced on the command line, because the platform overwrites DONT_USE_CELLS
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all test ci model-test unit-test bench-rtl grain-abstract top-floorplan floorplan-check-selftest grain-place-repair top-place-repair top-pins \
	grain-synth grain-place grain-cts grain-route grain-final grain-abstract \
	top-synth top-place top-cts top-route top-final \
	floorplan-check early signoff clean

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
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" synth

grain-place: grain-synth
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" place

grain-place-repair: grain-place
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" place_repair_timing

grain-cts: grain-place
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" cts

grain-route: grain-cts
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" route

grain-final: grain-route
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" finish

# a placed abstract lets the top level floorplan before the partition is routed
grain-abstract:
	$(GRAIN_ORFS) DONT_USE_CELLS="$(DONT_USE)" ABSTRACT_SOURCE=3_place CORNERS=WC do-generate_abstract
	cp $(GRAIN_RESULTS)/mctf_grain_WC.lib $(GRAIN_RESULTS)/mctf_grain_BC.lib

# top level
top-synth:
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" synth

top-floorplan: top-synth
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan

# pins are placed with the first global placement
top-pins: top-floorplan
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" $(TOP_RESULTS)/3_2_place_iop.odb

top-place: top-synth
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" place

top-place-repair: top-place
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" place_repair_timing

top-cts: top-place
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" cts

top-route: top-cts
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" route

top-final: top-route
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE)" finish

floorplan-check:
	MCTF_TOP_ODB=$(TOP_RESULTS)/3_2_place_iop.odb MCTF_GRAIN_ODB=$(GRAIN_RESULTS)/3_place.odb \
	  MCTF_GRAIN_FLOORPLAN_ODB=$(GRAIN_RESULTS)/2_floorplan.odb \
	  openroad -exit -no_init scripts/floorplan_check.tcl

floorplan-check-selftest:
	bash scripts/floorplan_check_selftest.sh $(TOP_RESULTS)/3_2_place_iop.odb $(GRAIN_RESULTS)/3_place.odb

clean:
	rm -rf $(BUILD)/grain $(BUILD)/top $(BUILD)/signoff
