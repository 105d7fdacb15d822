# Inveraray-TWB build

PIPES ?= 2
BUILD_DIR ?= build/twb
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/procs.tcl constraints/twb_func.sdc
export BUILD_DIR PIPES

include tools/tools.mk
FLOW_COMMON += $(ROUTER_OPTIONS)

# Stages follow their sources' content, not their dates: each source has a checksum stamp in the build
# folder that is rewritten only when the content changes, and the stages depend on the stamps.
STAMPS := $(BUILD_DIR)/stamps
src = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: FORCE
FORCE:

# Keep the stamps that pattern rules name, which make would otherwise delete as intermediate files
.PRECIOUS: $(STAMPS)/%.sha

.PHONY: flow synth floorplan place cts shift-hold groute route eco sram-clocks final final-timing gds routed-picture \
	picture check-floorplan check-route

flow: final-timing gds

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
shift-hold: $(BUILD_DIR)/shift_hold.odb
groute: $(BUILD_DIR)/groute.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco3_func.odb
sram-clocks: $(BUILD_DIR)/sram_clocks.odb
final: $(BUILD_DIR)/final.def
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR):
	mkdir -p $@

# Synthesis, with the cell count by unit
$(BUILD_DIR)/synth.v: $(call src,$(RTL) tools/synth.tcl tools/unit_cells.tcl constraints/twb_func.sdc) | $(BUILD_DIR)
	$(SYNTHESIZE) $(BUILD_DIR) $(PIPES) $(RTL) > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; false)
	$(UNIT_CELLS) $(BUILD_DIR)/synth_cells.rpt | tee $(BUILD_DIR)/synth_units.rpt

# Floorplan, macros, pins, scan swap and power grid
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(call src,$(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl \
		flow/ties.tcl flow/lane_regions.tcl flow/write_regions.tcl flow/write_bus.tcl \
		flow/power_grid.tcl)
	$(LAYOUT) flow/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; false)

# Global placement, scan stitching, repair and detailed placement
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/floorplan.odb $(call src,$(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/share_ties.tcl \
  flow/timing_report.tcl)
	$(LAYOUT) flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -20 $(BUILD_DIR)/place.log; false)
	cat $(BUILD_DIR)/place_timing_summary.rpt

# Clock trees, with setup and hold repair in the functional mode
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(call src,$(FLOW_COMMON) flow/cts.tcl flow/clock_roots.tcl flow/balance_gates.tcl \
		flow/timing_report.tcl)
	$(LAYOUT) flow/cts.tcl > $(BUILD_DIR)/cts.log 2>&1 || (tail -20 $(BUILD_DIR)/cts.log; false)
	cat $(BUILD_DIR)/cts_timing_summary.rpt

# Hold repair in scan shift
$(BUILD_DIR)/shift_hold.odb: $(BUILD_DIR)/cts.odb $(call src,$(FLOW_COMMON) constraints/twb_shift.sdc flow/shift_hold.tcl flow/timing_report.tcl)
	$(LAYOUT) flow/shift_hold.tcl > $(BUILD_DIR)/shift_hold.log 2>&1 || (tail -20 $(BUILD_DIR)/shift_hold.log; false)
	cat $(BUILD_DIR)/shift_hold_timing_summary.rpt

# Global route, with repair on its wires
$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/shift_hold.odb $(call src,$(FLOW_COMMON) flow/groute.tcl flow/timing_report.tcl)
	$(LAYOUT) flow/groute.tcl > $(BUILD_DIR)/groute.log 2>&1 || (tail -20 $(BUILD_DIR)/groute.log; false)
	cat $(BUILD_DIR)/groute_timing_summary.rpt
	tail -12 $(BUILD_DIR)/groute_congestion.rpt

# Fill and detailed route
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/groute.odb $(call src,$(FLOW_COMMON) flow/route.tcl)
	$(LAYOUT) flow/route.tcl > $(BUILD_DIR)/route.log 2>&1 || (tail -20 $(BUILD_DIR)/route.log; false)

# Parasitics of a routed stage, extracted as sign-off extracts them, with a copy scaled for each corner
EXTRACTION := $(call src,flow/settings.tcl flow/procs.tcl flow/extract.tcl)
$(BUILD_DIR)/route.def: $(BUILD_DIR)/route.odb ;
$(BUILD_DIR)/eco_func.def: $(BUILD_DIR)/eco_func.odb ;
$(BUILD_DIR)/%.spef: $(BUILD_DIR)/%.def $(EXTRACTION)
	STAGE=$* $(EXTRACT) flow/extract.tcl > $(BUILD_DIR)/$*_extract.log 2>&1 || (tail -20 $(BUILD_DIR)/$*_extract.log; false)

# A buffer in front of each SRAM clock pin that arrives before every flop of the core clock tree
$(BUILD_DIR)/sram_clocks.odb: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef \
		$(call src,$(FLOW_COMMON) flow/sram_clocks.tcl)
	$(LAYOUT) flow/sram_clocks.tcl > $(BUILD_DIR)/sram_clocks.log 2>&1 || (tail -20 $(BUILD_DIR)/sram_clocks.log; false)
	grep '^sram clocks:' $(BUILD_DIR)/sram_clocks.log

# Repair on the routed wires: load, slew, setup and hold in the functional mode, then hold in shift
$(BUILD_DIR)/sram_clocks.def: $(BUILD_DIR)/sram_clocks.odb ;
$(BUILD_DIR)/eco_func.odb: $(BUILD_DIR)/sram_clocks.odb $(BUILD_DIR)/sram_clocks.spef \
		$(call src,$(FLOW_COMMON) flow/eco.tcl flow/timing_report.tcl)
	MODE=func $(LAYOUT) flow/eco.tcl > $(BUILD_DIR)/eco_func.log 2>&1 || (tail -20 $(BUILD_DIR)/eco_func.log; false)
	cat $(BUILD_DIR)/eco_func_before_timing_summary.rpt

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco_func.odb $(BUILD_DIR)/eco_func.spef \
		$(call src,$(FLOW_COMMON) constraints/twb_shift.sdc flow/eco.tcl flow/timing_report.tcl)
	MODE=shift $(LAYOUT) flow/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 || (tail -20 $(BUILD_DIR)/eco.log; false)
	cat $(BUILD_DIR)/eco_before_timing_summary.rpt

# A second pair of rounds on the extraction of the first pair's wires
$(BUILD_DIR)/eco.def: $(BUILD_DIR)/eco.odb ;
$(BUILD_DIR)/eco2_func.def: $(BUILD_DIR)/eco2_func.odb ;
$(BUILD_DIR)/eco2_func.odb: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.spef \
		$(call src,$(FLOW_COMMON) flow/eco.tcl flow/timing_report.tcl)
	MODE=func ROUND=2 $(LAYOUT) flow/eco.tcl > $(BUILD_DIR)/eco2_func.log 2>&1 || (tail -20 $(BUILD_DIR)/eco2_func.log; false)
	cat $(BUILD_DIR)/eco2_func_before_timing_summary.rpt

$(BUILD_DIR)/eco2.odb: $(BUILD_DIR)/eco2_func.odb $(BUILD_DIR)/eco2_func.spef \
		$(call src,$(FLOW_COMMON) constraints/twb_shift.sdc flow/eco.tcl flow/timing_report.tcl)
	MODE=shift ROUND=2 $(LAYOUT) flow/eco.tcl > $(BUILD_DIR)/eco2.log 2>&1 || (tail -20 $(BUILD_DIR)/eco2.log; false)
	cat $(BUILD_DIR)/eco2_before_timing_summary.rpt

# A last functional round on the extraction of the shift round's wires
$(BUILD_DIR)/eco2.def: $(BUILD_DIR)/eco2.odb ;
$(BUILD_DIR)/eco3_func.odb: $(BUILD_DIR)/eco2.odb $(BUILD_DIR)/eco2.spef \
		$(call src,$(FLOW_COMMON) flow/eco.tcl flow/timing_report.tcl)
	MODE=func ROUND=3 $(LAYOUT) flow/eco.tcl > $(BUILD_DIR)/eco3_func.log 2>&1 || (tail -20 $(BUILD_DIR)/eco3_func.log; false)
	cat $(BUILD_DIR)/eco3_func_before_timing_summary.rpt

# Final layout and netlists
$(BUILD_DIR)/final.def: $(BUILD_DIR)/eco3_func.odb $(call src,$(FLOW_COMMON) flow/final.tcl)
	$(LAYOUT) flow/final.tcl > $(BUILD_DIR)/final.log 2>&1 || (tail -20 $(BUILD_DIR)/final.log; false)

# Routed timing on the extracted parasitics, each mode and corner in a session of its own
MODES := func shift
CORNERS := slow fast
FINAL_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD_DIR)/final_$(mode)_$(corner)_timing_summary.rpt))

final-timing:
	$(MAKE) -j4 $(FINAL_TIMING)
	cat $(FINAL_TIMING)

$(BUILD_DIR)/final_%_timing_summary.rpt: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef \
		$(call src,$(FLOW_COMMON) constraints/twb_shift.sdc flow/final_timing.tcl flow/timing_report.tcl)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(TIMING) flow/final_timing.tcl \
		> $(BUILD_DIR)/final_$*_timing.log 2>&1 || (tail -20 $(BUILD_DIR)/final_$*_timing.log; false)

# The GDS, merged from the kit's cell layouts
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(call src,flow/gds_merge.py)
	python3 flow/gds_merge.py $(BUILD_DIR)/final.def $@ > $(BUILD_DIR)/gds_merge.log 2>&1 || (tail -20 $(BUILD_DIR)/gds_merge.log; false)
	tail -18 $(BUILD_DIR)/gds_merge.log

# Routed layout picture, whole and a window at the south-west corner of the bank column
ROUTED_WINDOW ?= 300 280
routed-picture: $(BUILD_DIR)/final.def $(call src,flow/routed_picture.py flow/gds_merge.py)
	mkdir -p $(BUILD_DIR)/pictures
	python3 flow/routed_picture.py $(BUILD_DIR)/final.def $(BUILD_DIR)/pictures/twb_routed.png --window $(ROUTED_WINDOW) \
		> $(BUILD_DIR)/routed_picture.log 2>&1 || (tail -20 $(BUILD_DIR)/routed_picture.log; false)
	convert $(BUILD_DIR)/pictures/twb_routed.png -resize 800x -colors 64 -strip PNG8:doc/twb_routed.png
	convert $(BUILD_DIR)/pictures/twb_routed_window.png -resize 600x -colors 64 -strip PNG8:doc/twb_routed_window.png

# Placed layout picture and the global route's congestion map, drawn again only when the two stages'
# content or the drawing script changes
PICTURES := $(BUILD_DIR)/pictures/twb_layout.png $(BUILD_DIR)/pictures/twb_congestion.png
$(BUILD_DIR)/place.def: $(BUILD_DIR)/place.odb ;
$(BUILD_DIR)/groute.def: $(BUILD_DIR)/groute.odb ;
$(BUILD_DIR)/groute_overflow.rpt: $(BUILD_DIR)/groute.odb ;
picture: $(PICTURES)
	convert $(BUILD_DIR)/pictures/twb_layout.png -resize 800x -colors 64 -strip PNG8:doc/twb_layout.png
	convert $(BUILD_DIR)/pictures/twb_congestion.png -resize 1000x -colors 64 -strip PNG8:doc/twb_congestion.png

$(PICTURES) &: $(call src,$(BUILD_DIR)/place.def $(BUILD_DIR)/groute.def $(BUILD_DIR)/groute_overflow.rpt \
		flow/picture.tcl flow/settings.tcl)
	mkdir -p $(BUILD_DIR)/pictures
	for picture in layout:place congestion:groute; do \
	  PICTURE=$${picture%:*} STAGE=$${picture#*:} PICTURE_DIR=$(BUILD_DIR)/pictures $(VIEWER) flow/picture.tcl \
	    > $(BUILD_DIR)/picture_$${picture%:*}.log 2>&1 || { tail -20 $(BUILD_DIR)/picture_$${picture%:*}.log; exit 1; }; \
	done

check-floorplan: $(BUILD_DIR)/place.odb flow/check_floorplan
	$(CHECK) flow/check_floorplan

# Routed layout and timing, against signoff/pending
check-route: final-timing flow/check_route
	$(CHECK) flow/check_route

# Clock tree and Gray crossing reports on the final layout, one corner a session. Each keeps its result,
# which is made again only when the layout or the report's scripts change.
REPORT_DIR ?= $(BUILD_DIR)/reports
.PHONY: clock-report crossing-report
clock-report crossing-report: %-report: $(REPORT_DIR)/%.result
	cat $<
	tail -1 $< | grep -qx 'exit 0'

$(REPORT_DIR)/%.result: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef \
		$(call src,flow/settings.tcl flow/procs.tcl flow/report_setup.tcl flow/%_report.tcl)
	mkdir -p $(REPORT_DIR)
	status=0; for corner in slow fast; do \
	  DEF=$(BUILD_DIR)/final.def SPEF=$(BUILD_DIR)/final_$$corner.spef CORNER=$$corner REPORT_DIR=$(REPORT_DIR) \
	    $(REPORT) flow/$*_report.tcl > $(REPORT_DIR)/$*_$$corner.log 2>&1 || status=1; \
	  tail -1 $(REPORT_DIR)/$*_$$corner.log; \
	done > $@.new; echo "exit $$status" >> $@.new; mv $@.new $@

# Hand-off views for the chip, from the routed and extracted layout: GDS, abstract, timing models, netlist,
# parasitics, constraints and the crossing report
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,twb.gds twb.lef twb_slow.lib twb_fast.lib twb_shift_slow.lib \
	twb_shift_fast.lib twb.v twb_slow.spef twb_fast.spef twb_func.sdc twb_shift.sdc crossings_slow.rpt \
	crossings_fast.rpt)
.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(BUILD_DIR)/handoff_abstract.check
	ls -l $(HANDOFF)

# One timing session for each mode and corner: the timing model of the mode, the abstract in the functional
# session at the slow corner, and each clock's mean insertion for the constraints
HANDOFF_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD_DIR)/handoff_$(mode)_$(corner)_insertion.txt))
$(HANDOFF_SESSIONS): $(BUILD_DIR)/handoff_%_insertion.txt: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef \
		$(call src,$(FLOW_COMMON) constraints/twb_shift.sdc flow/handoff.tcl)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(TIMING) flow/handoff.tcl \
		> $(BUILD_DIR)/handoff_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/handoff_$*.log; false)

$(HANDOFF)/twb.lef: $(BUILD_DIR)/handoff_func_slow_insertion.txt
	test -s $@

$(HANDOFF)/twb_%.lib: $(BUILD_DIR)/handoff_func_%_insertion.txt
	test -s $@

# The shift models match the rule above too, but make takes this one for its shorter stem
$(HANDOFF)/twb_shift_%.lib: $(BUILD_DIR)/handoff_shift_%_insertion.txt
	test -s $@

$(BUILD_DIR)/handoff_abstract.check: $(HANDOFF)/twb.lef $(call src,flow/check_abstract.tcl flow/settings.tcl)
	tclsh flow/check_abstract.tcl $< $(BUILD_DIR)/final.def > $@.log || (cat $@.log; false)
	tail -1 $@.log | tee $@

# Constraints for the chip, with the port budgets as numbers against the clocks at the ports
$(HANDOFF)/twb_%.sdc: $(BUILD_DIR)/handoff_%_slow_insertion.txt $(BUILD_DIR)/handoff_%_fast_insertion.txt \
		$(call src,constraints/twb_%.sdc flow/handoff_sdc.tcl)
	tclsh flow/handoff_sdc.tcl $* constraints/twb_$*.sdc $(wordlist 1,2,$^) $@

# Copies of the layout's own views
$(HANDOFF)/twb.gds: $(BUILD_DIR)/final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/twb.v: $(BUILD_DIR)/final.def
	mkdir -p $(HANDOFF)
	cp $(BUILD_DIR)/final.v $@

$(HANDOFF)/twb_%.spef: $(BUILD_DIR)/final.spef
	mkdir -p $(HANDOFF)
	cp $(BUILD_DIR)/final_$*.spef $@

# The crossing report of both corners, once it passes
$(HANDOFF)/crossings_%.rpt: $(REPORT_DIR)/crossing.result
	tail -1 $< | grep -qx 'exit 0'
	mkdir -p $(HANDOFF)
	cp $(REPORT_DIR)/crossings_$*.rpt $@

# Read-back of the hand-off views in the open tools: the GDS against the DEF, and in each mode at each
# corner the block's own port timing from the netlist and parasitics against a small top with the abstract
# and the timing model. It runs by hand, outside CI.
READBACK := $(BUILD_DIR)/readback
.PHONY: handoff-readback
handoff-readback:
	mkdir -p $(READBACK)
	python3 handoff/readback_gds.py $(HANDOFF)/twb.gds $(BUILD_DIR)/final.def > $(READBACK)/gds.log 2>&1 \
		|| (cat $(READBACK)/gds.log; false)
	tail -1 $(READBACK)/gds.log
	for mode in $(MODES); do \
	  for corner in $(CORNERS); do \
	    for side in block top; do \
	      session=$${side}_$${mode}_$$corner; \
	      MODE=$$mode CORNER=$$corner $(CHECK) handoff/readback_$$side.tcl > $(READBACK)/$$session.log 2>&1 \
	        || { tail -20 $(READBACK)/$$session.log; exit 1; }; \
	      grep "^readback: " $(READBACK)/$$session.log; \
	    done; \
	  done; \
	done
	tclsh handoff/compare_windows.tcl $(READBACK)

# A test top routed to every signal pin of the abstract from outside the block, with the router's checks.
# It runs by hand, outside CI.
PIN_ACCESS_DIR := $(BUILD_DIR)/pin_access
.PHONY: handoff-pin-access
handoff-pin-access:
	mkdir -p $(PIN_ACCESS_DIR)
	ABSTRACT=$(HANDOFF)/twb.lef PIN_ACCESS_DIR=$(PIN_ACCESS_DIR) $(PIN_ACCESS) handoff/pin_access.tcl \
		> $(PIN_ACCESS_DIR)/pin_access.log 2>&1 \
		|| { grep -E "^(pin_access|FAIL)" $(PIN_ACCESS_DIR)/pin_access.log; tail -5 $(PIN_ACCESS_DIR)/pin_access.log; exit 1; }
	grep "^pin_access: " $(PIN_ACCESS_DIR)/pin_access.log

# Views for sign-off, copied so that a sign-off run reads one layout while the flow goes on
VIEWS := build/views
.PHONY: views signoff
views: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.spef
	mkdir -p $(VIEWS)
	cp $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v \
		$(BUILD_DIR)/final.spef $(VIEWS)/

# The whole sign-off, and the project's own scripts, from the sources. Each runs even if one before it
# fails, and the target fails if any did.
OWN_CHECKS := scan-shift reset-states clock-report crossing-report power equivalence
signoff: flow views
	status=0; signoff run signoff/twb.toml --record --out build/signoff/twb || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

# Equivalence of the final netlist with the RTL, and the same proof on a copy with one gate changed,
# which must be found different
EQUIV_NETLIST ?= $(BUILD_DIR)/final.v
.PHONY: equivalence equivalence-fault power
equivalence:
	$(EQUIVALENCE) --stages $(BUILD_DIR)/hints --out build/equivalence $(EQUIV_NETLIST)

equivalence-fault:
	$(EQUIVALENCE) --fault --stages $(BUILD_DIR)/hints --out build/equivalence-fault $(EQUIV_NETLIST)

# Idle and sustained power on the routed netlist with its parasitics, at the typical corner, kept until
# the layout, the testbench or the power scripts change
POWER_RESULT := build/power/power.result
power: $(POWER_RESULT)
	cat $<
	tail -1 $< | grep -qx 'exit 0'

$(POWER_RESULT): $(BUILD_DIR)/final.v $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef \
		$(call src,$(RTL) tb/twb_tb.sv tb/twb_tb_pkg.sv $(wildcard power/*))
	mkdir -p $(dir $@)
	status=0; power/run_power.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef \
	  > build/power/power.log 2>&1 || status=1; tail -5 build/power/power.log > $@.new; \
	  echo "exit $$status" >> $@.new; mv $@.new $@

# Power, area and wire by unit and group, the bank column's crossings and the congestion by place, on the
# final layout and the workload's trace of the power run. It runs by hand, outside CI.
MEASURE_DIR := build/measure
.PHONY: measure
measure: $(POWER_RESULT)
	mkdir -p $(MEASURE_DIR)
	MEASURE_OUT=$(MEASURE_DIR) $(REPORT) flow/measure_units.tcl > $(MEASURE_DIR)/measure_units.log 2>&1 \
		|| (tail -20 $(MEASURE_DIR)/measure_units.log; false)
	grep "^measure: " $(MEASURE_DIR)/measure_units.log
	python3 flow/measure_layout.py --power $(MEASURE_DIR)/cell_power.tsv --out $(MEASURE_DIR)

# Global route's wire capacitance against the routed extraction, on a fixed sample of nets of the routed
# layout. It runs by hand, outside CI.
ESTIMATE_DIR := $(BUILD_DIR)/estimate
.PHONY: estimate-fit
estimate-fit: $(BUILD_DIR)/groute.odb $(BUILD_DIR)/route.spef
	mkdir -p $(ESTIMATE_DIR)
	python3 flow/estimate_fit.py select $(BUILD_DIR)
	for stage in groute route; do \
	  STAGE=$$stage $(TIMING) flow/estimate_caps.tcl > $(ESTIMATE_DIR)/$$stage.log 2>&1 \
	    || { tail -20 $(ESTIMATE_DIR)/$$stage.log; exit 1; }; \
	done
	python3 flow/estimate_fit.py compare $(BUILD_DIR) | tee $(ESTIMATE_DIR)/fit.rpt

# Verification
.PHONY: bench bench-seeds model model-check signoff-ci early ci

bench:
	tb/run_bench.sh

# Every bench run at seeds 1 to 8, outside CI
bench-seeds:
	tb/run_seeds.sh

# Protocol models, outside CI
model:
	model/murphi/run.sh

model-check:
	python3 model/test_model.py
	python3 model/gen_vectors.py --check

# Sign-off's function checks on the sources, coverage included from RTL freeze on
signoff-ci:
	signoff run signoff/twb.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CI_CORES) --out build/signoff-ci

# Constraints and taps on the placed design
early: $(BUILD_DIR)/place.odb
	signoff run signoff/twb.toml --early $(BUILD_DIR)/place.def -j $(SIGNOFF_EARLY_CORES) --out build/signoff-early

# Cores for the sign-off runs in CI, which share the machine's 15 with the flow's eight
SIGNOFF_CI_CORES ?= 5
SIGNOFF_EARLY_CORES ?= 2

# The README's test command. The checks of the sources need no layout, so they run beside the flow, and the
# checks of the placed design beside the later stages. The checks of the final netlist run in two groups side
# by side. A group that runs in the background keeps its output in build/ci/ until the end.
CI_DIR := build/ci
.PHONY: ci-sources ci-placed ci-final-sim ci-final-equivalence
ci-sources: model-check unit signoff-ci bench
ci-placed: check-floorplan early
ci-final-sim: scan-shift reset-states gate-faults
ci-final-equivalence: equivalence equivalence-fault

ci:
	mkdir -p $(CI_DIR)
	@status=0; \
	echo "ci: checks of the sources beside the flow, output in $(CI_DIR)/sources.log"; \
	$(MAKE) ci-sources > $(CI_DIR)/sources.log 2>&1 & sources=$$!; \
	if $(MAKE) place; then \
	  echo "ci: checks of the placed design beside the flow, output in $(CI_DIR)/placed.log"; \
	  $(MAKE) ci-placed > $(CI_DIR)/placed.log 2>&1 & placed=$$!; \
	  if $(MAKE) flow check-route; then \
	    echo "ci: simulations of the final netlist beside its proof, output in $(CI_DIR)/final-sim.log"; \
	    $(MAKE) ci-final-sim > $(CI_DIR)/final-sim.log 2>&1 & simulation=$$!; \
	    $(MAKE) ci-final-equivalence || status=1; \
	    wait $$simulation || status=1; \
	    cat $(CI_DIR)/final-sim.log; \
	  else \
	    status=1; \
	  fi; \
	  wait $$placed || status=1; \
	  cat $(CI_DIR)/placed.log; \
	else \
	  status=1; \
	fi; \
	wait $$sources || status=1; \
	cat $(CI_DIR)/sources.log; \
	echo "ci: exit $$status"; \
	exit $$status

# Scan shift through every chain, and the four-state reset run, on the RTL and the final netlist.
# The netlist is no prerequisite, so that a missing one fails rather than being built or skipped.
GATE_NETLIST ?= $(BUILD_DIR)/final.v
.PHONY: scan-shift reset-states gate-faults
scan-shift:
	GATE_OUT=build/gate $(GATE_SIM) scan $(GATE_NETLIST)

reset-states:
	GATE_OUT=build/gate $(GATE_SIM) reset rtl
	GATE_OUT=build/gate $(GATE_SIM) reset $(GATE_NETLIST)

# The same checks on broken inputs, which must fail
gate-faults:
	GATE_OUT=build/gate-faults $(GATE_SIM) scan-faults $(GATE_NETLIST)
	GATE_OUT=build/gate-faults $(GATE_SIM) reset-faults rtl

# Unit testbenches on the RTL
.PHONY: unit
unit:
	tests/unit/run.sh
