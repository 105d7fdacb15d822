# Inveraray-TWB build

PIPES ?= 2
BUILD_DIR ?= build/twb
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/procs.tcl constraints/twb_func.sdc
export BUILD_DIR PIPES

include tools/tools.mk

.PHONY: flow synth floorplan place groute picture check-floorplan

flow: groute

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
groute: $(BUILD_DIR)/groute.odb

$(BUILD_DIR):
	mkdir -p $@

# Synthesis, with the cell count by unit
$(BUILD_DIR)/synth.v: $(RTL) tools/synth.tcl tools/unit_cells.tcl constraints/twb_func.sdc | $(BUILD_DIR)
	$(SYNTHESIZE) $(BUILD_DIR) $(PIPES) $(RTL) > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; false)
	$(UNIT_CELLS) $(BUILD_DIR)/synth_cells.rpt | tee $(BUILD_DIR)/synth_units.rpt

# Floorplan, macros, pins, scan swap and power grid
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl \
		flow/pins.tcl flow/scan_swap.tcl flow/power_grid.tcl
	$(LAYOUT) flow/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; false)

# Global placement, scan stitching, repair and detailed placement
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl \
		flow/timing_report.tcl
	$(LAYOUT) flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -20 $(BUILD_DIR)/place.log; false)
	cat $(BUILD_DIR)/place_timing_summary.rpt

# First global route, for congestion
$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/place.odb $(FLOW_COMMON) flow/groute.tcl flow/timing_report.tcl
	$(LAYOUT) flow/groute.tcl > $(BUILD_DIR)/groute.log 2>&1 || (tail -20 $(BUILD_DIR)/groute.log; false)
	cat $(BUILD_DIR)/groute_timing_summary.rpt $(BUILD_DIR)/groute_congestion.rpt

picture: $(BUILD_DIR)/groute.odb flow/picture.tcl
	mkdir -p $(BUILD_DIR)/pictures
	PICTURE_DIR=$(BUILD_DIR)/pictures $(VIEWER) flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 || (tail -20 $(BUILD_DIR)/picture.log; false)
	convert $(BUILD_DIR)/pictures/twb_layout.png -resize 800x -colors 64 PNG8:doc/twb_layout.png
	convert $(BUILD_DIR)/pictures/twb_congestion.png -resize 1000x -colors 64 PNG8:doc/twb_congestion.png

check-floorplan: $(BUILD_DIR)/place.odb flow/check_floorplan
	$(CHECK) flow/check_floorplan

# Verification
.PHONY: bench model model-check signoff-ci early ci

bench:
	tb/run_bench.sh

# Protocol models, outside CI
model:
	model/murphi/run.sh

model-check:
	python3 model/test_model.py
	python3 model/gen_vectors.py --check

# Sign-off's function checks on the sources
signoff-ci:
	signoff run signoff/twb.toml --only lock,design,bench,mutants --out build/signoff-ci

# Constraints and taps on the placed design
early: $(BUILD_DIR)/place.odb
	signoff run signoff/twb.toml --early $(BUILD_DIR)/place.def --out build/signoff-early

# The README's test command
ci: model-check unit signoff-ci flow check-floorplan early

# Unit testbenches on the RTL
.PHONY: unit
unit:
	tests/unit/run.sh
