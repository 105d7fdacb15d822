# Tool command lines

# Synthesis, four threads (set in the script)
SYNTHESIZE = gatesyn tools/synth.tcl

# Placement and routing, eight threads
LAYOUT = laypnr -threads 8 -exit

# The router's options beyond OpenROAD's, which the layout scripts read from this file; empty for OpenROAD
export ROUTER_OPTIONS = tools/router_options.tcl

# Timing sessions, four threads, so that four run side by side
TIMING = laypnr -threads 4 -exit

# Test top routed to the abstract's pins, four threads
PIN_ACCESS = laypnr -threads 4 -exit

# Pictures in the open viewer, drawn off screen
VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -gui

# Parasitic extraction in the open tool, which sign-off extracts with. The router's own extraction read
# the window buffer's worst path 0.1 ns slower than sign-off at the slow corner.
EXTRACT = openroad -threads 4 -no_init -exit

# Clock tree and crossing reports in the open tool
REPORT = openroad -threads 4 -no_init -exit

# Floorplan check in the open tool, without its window
CHECK = openroad -threads 4 -no_init -exit

# Cell count by unit from the synthesis report
UNIT_CELLS = tclsh tools/unit_cells.tcl

# Scan shift and four-state reset runs of the simulator
GATE_SIM = tools/gate_sim.sh

# Equivalence of a layout netlist with the RTL
EQUIVALENCE = tools/equivalence.sh
