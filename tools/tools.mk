# Tool commands, included by the top Makefile

THREADS ?= 8

# Synthesis: $(call synthesize,TOP,OUT_DIR,SDC,FILE_LIST,BLACKBOXES)
SYNTH_EXE = gatesyn
synthesize = NUM_CORES=$(THREADS) CLOCK_GATE_EXCEPT="$($(1)_CLOCK_GATE_EXCEPT)" $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)
SYNTH_SCRIPTS = tools/synth.tcl

# Layout: the stock flow and our own scripts run on the layout tool
PNR_EXE = /usr/local/bin/laypnr
# A level's own settings of the layout tool, if it has any, are read by its floorplan hook,
# and its own clock tree options (tools/cts_LEVEL.mk) replace the stock flow's
TOOL_SETTINGS = $(wildcard tools/settings_$(1).tcl)
TOOL_CTS = $(wildcard tools/cts_$(1).mk)
-include $(wildcard tools/cts_*.mk)
ORFS_TOOL = OPENROAD_EXE=$(PNR_EXE) POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/post_route.tcl \
  LEVEL_TOOL_SETTINGS=$(addprefix $(CURDIR)/,$(TOOL_SETTINGS)) \
  $(if $(CTS_ARGS_$(1)),CTS_ARGS="$(CTS_ARGS_$(1))")
pnr_script = $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1)

# Simulation and equivalence
SIM_EXE = poppy
EQUIV_EXE = eqcheck
