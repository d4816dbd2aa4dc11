# Gate-level simulation of the final netlists, included by the top Makefile

# The including Makefile keeps its own default goal
gatesim_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
SLICE_NETLIST ?= build/fru_slice/final.v
TOP_NETLIST ?= build/fru_top/final.v
GATESIM_THREADS ?= 3
GATESIM_SEED ?= 1
GATESIM_TIMEOUT_S ?= 1200
GATESIM = build/gatesim
GATESIM_KIT = $(FLOW_HOME)/platforms/asap7/verilog

# Cell models: the kit's RVT models, renamed for LVT and SLVT, with empty modules for
# the cells without signal pins. The netlists run without delays, so every flop and latch
# output gets 10 ps. Otherwise a flop whose clock arrives later in the same time step,
# behind more clock buffers, would take its neighbour's new value.
GATESIM_CELL_FILES = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
GATESIM_PHYSICAL = TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10
GATESIM_CELLS = $(foreach vt,R L SL,$(GATESIM)/cells/asap7_$(vt).v)

$(GATESIM)/cells/asap7_%.v:
	@mkdir -p $(@D)
	for file in $(GATESIM_CELL_FILES); do \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/^\(\s*buf\) (\(QN\?, int_fwire_IQN\?\));/\1 #0.01 (\2);/' \
	    $(GATESIM_KIT)/stdcell/asap7sc7p5t_$$file.v || exit 1; \
	done > $@.new
	for cell in $(GATESIM_PHYSICAL); do echo "module $${cell}_ASAP7_75t_$*; endmodule"; done >> $@.new
	mv $@.new $@

# The kit's SRAM models OR a write into the old word; the runs need plain writes
GATESIM_RAMS = $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(GATESIM)/kit/$(ram).v)

$(GATESIM)/kit/%.v: $(GATESIM_KIT)/%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

gatesim_run = timeout $(GATESIM_TIMEOUT_S) $(SIM_EXE) sim --threads $(GATESIM_THREADS) -nospecify --seed $(GATESIM_SEED) \
  $(GATESIM_CELLS) $(GATESIM_RAMS)

# A missing netlist fails the check by name
gatesim_inputs = for file in $(1); do [ -f $$file ] || { echo "FAIL $@: no netlist $$file"; exit 1; }; done

# Scan shift: the chains are traced from the netlist, then shifted at 100 MHz in test mode.
# $(call scan_shift,TOP,FOLDER,NETLISTS,DEFINES)
define scan_shift
	@$(call gatesim_inputs,$(3))
	@mkdir -p $(2)
	@set -o pipefail; python3 scripts/gatesim/scan_chains.py --top $(1) --table $(2)/chains.svh $(3) | tee $(2)/chains.txt
	@start=$$(date +%s); $(gatesim_run) $(4) -I $(2) scripts/gatesim/scan_shift_tb.sv $(3) --top scan_shift_tb \
	  +seed=$(GATESIM_SEED) > $(2)/shift.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|note)' $(2)/shift.log; \
	echo "note: $(1) scan shift took $$(( $$(date +%s) - start )) s, simulator exit $$status"; \
	[ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(2)/shift.log
endef

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(GATESIM_CELLS) $(GATESIM_RAMS)
	$(call scan_shift,fru_slice,$(GATESIM)/scan_fru_slice,$(SLICE_NETLIST),-DSLICE_LEVEL)

scan-shift-top: $(GATESIM_CELLS) $(GATESIM_RAMS)
	$(call scan_shift,fru_top,$(GATESIM)/scan_fru_top,$(TOP_NETLIST) $(SLICE_NETLIST),)

# One scan cell of a slice chain reads its D net on SI. The trace must refuse the copy,
# and the shift must fail on it with the chain table of the intact netlist.
scan-shift-bad: $(GATESIM_CELLS) $(GATESIM_RAMS)
	@$(call gatesim_inputs,$(SLICE_NETLIST))
	@mkdir -p $(GATESIM)/scan_bad
	python3 scripts/gatesim/spoil_scan.py --top fru_slice --out $(GATESIM)/scan_bad/fru_slice.v $(SLICE_NETLIST)
	python3 scripts/gatesim/scan_chains.py --top fru_slice --table $(GATESIM)/scan_bad/chains.svh $(SLICE_NETLIST) \
	  > $(GATESIM)/scan_bad/chains_intact.txt
	@if python3 scripts/gatesim/scan_chains.py --top fru_slice --table $(GATESIM)/scan_bad/spoiled.svh \
	    $(GATESIM)/scan_bad/fru_slice.v > $(GATESIM)/scan_bad/chains.txt; then \
	  echo "FAIL scan-shift-bad: the chain trace passed a broken link"; exit 1; fi
	@grep '^FAIL' $(GATESIM)/scan_bad/chains.txt
	@$(gatesim_run) -DSLICE_LEVEL -I $(GATESIM)/scan_bad scripts/gatesim/scan_shift_tb.sv $(GATESIM)/scan_bad/fru_slice.v \
	  --top scan_shift_tb +seed=$(GATESIM_SEED) > $(GATESIM)/scan_bad/shift.log 2>&1; \
	grep -E '^(PASS|FAIL)' $(GATESIM)/scan_bad/shift.log; \
	grep -qx 'SCAN SHIFT FAIL' $(GATESIM)/scan_bad/shift.log || { echo "FAIL scan-shift-bad: the shift passed a broken link"; exit 1; }
	@echo "PASS scan-shift-bad: trace and shift both fail on the broken link"

# Power-off run of the top with the slice netlist, VDD_SW switched off and on.
# $(call power_off,FOLDER,PLUSARGS)
define power_off
	@$(call gatesim_inputs,$(TOP_NETLIST) $(SLICE_NETLIST))
	@mkdir -p $(1)
	python3 scripts/gatesim/power_tables.py --top fru_top --block fru_slice --out $(1)/power.svh $(TOP_NETLIST) $(SLICE_NETLIST)
	@start=$$(date +%s); $(gatesim_run) -I $(1) model/fru_model.sv tb/fru_tb_pkg.sv scripts/gatesim/power_off_tb.sv \
	  $(TOP_NETLIST) $(SLICE_NETLIST) --top power_off_tb +seed=$(GATESIM_SEED) $(2) > $(1)/run.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|note)' $(1)/run.log | grep -v -e '^note: cycle' -e '^note:   '; \
	echo "note: power-off run took $$(( $$(date +%s) - start )) s, simulator exit $$status"; echo $$status > $(1)/status
endef

.PHONY: power-off power-off-bad
power-off: $(GATESIM_CELLS) $(GATESIM_RAMS)
	$(call power_off,$(GATESIM)/power_off,)
	@[ $$(cat $(GATESIM)/power_off/status) -eq 0 ] && grep -qx 'POWER OFF PASS' $(GATESIM)/power_off/run.log

# The clamp enables are forced open while VDD_SW is off. The run must fail with unknowns
# in the top while the rail is off.
power-off-bad: $(GATESIM_CELLS) $(GATESIM_RAMS)
	$(call power_off,$(GATESIM)/power_off_bad,+break_clamps)
	@grep -qx 'POWER OFF FAIL' $(GATESIM)/power_off_bad/run.log && grep -q '^FAIL.*VDD_SW off' $(GATESIM)/power_off_bad/run.log \
	  || { echo "FAIL power-off-bad: no unknown reached the top through the open clamps"; exit 1; }
	@echo "PASS power-off-bad: the run fails with the clamps held open"

# Netlists of the placed databases, for runs before the final netlists exist:
# make scan-shift SLICE_NETLIST=build/gatesim/placed/fru_slice.v TOP_NETLIST=build/gatesim/placed/fru_top.v
.PHONY: gatesim-placed-netlists
gatesim-placed-netlists:
	@mkdir -p $(GATESIM)/placed
	for level in fru_slice fru_top; do \
	  ODB_FILE=build/$$level/placed.odb NETLIST=$(GATESIM)/placed/$$level.v \
	    $(PNR_EXE) -exit -no_init -threads $(GATESIM_THREADS) scripts/gatesim/write_netlist.tcl \
	    > $(GATESIM)/placed/$$level.log 2>&1 || { tail -5 $(GATESIM)/placed/$$level.log; exit 1; }; \
	done

# Reset sweep: rst_core_n falls in 10 ps steps across the edges of a half-1 MAP_DATA write
# on the final top, timed by its extracted delays at the slow corner. Another build is swept
# with TOP_NETLIST (its .odb and .spef beside it) and SLICE_SLOW_LIB.
TOP_DB ?= $(basename $(TOP_NETLIST)).odb
TOP_SPEF ?= $(basename $(TOP_NETLIST)).spef
SLICE_SLOW_LIB ?= build/fru_slice/fru_slice_slow.lib
RESET_SWEEP_DIR ?= $(GATESIM)/reset_sweep
RESET_SWEEP_ARGS ?=
RESET_SWEEP_TIMEOUT_S ?= 1200

# On the final layouts of commits 7083163 and c3eccc3, at the slow corner, the core reset
# reaches the D pin of map_req 80 to 115 ps before those of map_pointer[1] and [9], and
# map_pointer[0] 30 to 45 ps before them. A fall that leaves map_req set therefore leaves the
# pointer whole, and one that clears bit 1 or 9 also clears bit 0, which makes the access a
# half-0 write into the staging register. The skewed sweep delays the D pins of map_req and
# map_pointer[0] by 150 ps, which turns that order round as another reset tree could.
RESET_SWEEP_SKEWED = u_regs.map_req u_regs.map_pointer[0]
RESET_SWEEP_SKEW_PS ?= 150

# The kit's models keep their specify blocks here, without the 10 ps flop outputs
GATESIM_TIMED_CELLS = $(foreach vt,R L SL,$(GATESIM)/timed_cells/asap7_$(vt).v)

$(GATESIM)/timed_cells/asap7_%.v:
	@mkdir -p $(@D)
	for file in $(GATESIM_CELL_FILES); do \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(GATESIM_KIT)/stdcell/asap7sc7p5t_$$file.v || exit 1; \
	done > $@.new
	for cell in $(GATESIM_PHYSICAL); do echo "module $${cell}_ASAP7_75t_$*; endmodule"; done >> $@.new
	mv $@.new $@

# Timing checks are off, because the first stage of every synchroniser samples an
# asynchronous pin on purpose and would turn unknown at each violation. The slices are a
# stub with their outputs at 0, since VDD_SW stays off and the clamps hold throughout, and
# the 284 IOPATH rows of the slices' own arcs stay unapplied.
reset_sweep_run = timeout $(RESET_SWEEP_TIMEOUT_S) $(SIM_EXE) sim --threads $(GATESIM_THREADS) +notimingchecks \
  --seed $(GATESIM_SEED) -sdf_macro fakeram_256x64,fakeram_256x128,fakeram7_256x256 \
  $(GATESIM_TIMED_CELLS) $(GATESIM_RAMS) rtl/common/fru_pkg.sv scripts/gatesim/slice_stub.sv $(TOP_NETLIST) \
  scripts/gatesim/reset_sweep_tb.sv --top reset_sweep_tb

# $(call reset_sweep,FOLDER,SKEWED_REGISTERS)
define reset_sweep
	@for file in $(TOP_NETLIST) $(TOP_DB) $(TOP_SPEF) $(SLICE_SLOW_LIB); do \
	  [ -f $$file ] || { echo "FAIL $@: no input $$file"; exit 1; }; done
	@mkdir -p $(1)
	@start=$$(date +%s); \
	libraries="$$($(call orfs,fru_top) print-WC_NLDM_LIB_FILES print-MACRO_LIBS | sed 's/^[A-Z_]*: //')"; \
	[ $$(echo $$libraries | wc -w) -ge 4 ] || { echo "FAIL $@: no slow-corner libraries from the flow"; exit 1; }; \
	SDF_LIBERTY="$$libraries $(SLICE_SLOW_LIB)" SDF_DB=$(TOP_DB) SDF_SPEF=$(TOP_SPEF) SDF_SDC=constraints/fru_top.sdc \
	  SDF_FILE=$(1)/fru_top.sdf $(PNR_EXE) -exit -no_init -threads $(GATESIM_THREADS) \
	  scripts/gatesim/write_sdf.tcl > $(1)/sdf.log 2>&1; \
	grep -qx 'write_sdf: done' $(1)/sdf.log || { tail -5 $(1)/sdf.log; echo "FAIL $@: no SDF written"; exit 1; }; \
	echo "note: SDF written in $$(( $$(date +%s) - start )) s"
	$(if $(2),@python3 scripts/gatesim/skew_sdf.py --netlist $(TOP_NETLIST) --design fru_top \
	  --delay-ps $(RESET_SWEEP_SKEW_PS) --out $(1)/skew.sdf $(foreach register,$(2),'$(register)'))
	@start=$$(date +%s); $(reset_sweep_run) -sdf max:reset_sweep_tb.dut=$(1)/fru_top.sdf \
	  $(if $(2),-sdf max:reset_sweep_tb.dut=$(1)/skew.sdf) $(RESET_SWEEP_ARGS) > $(1)/run.log 2>&1; status=$$?; \
	grep -E '^(FAIL|note|RESET SWEEP)' $(1)/run.log; \
	[ $$status -eq 124 ] && echo "FAIL $@: time-out after $(RESET_SWEEP_TIMEOUT_S) s"; \
	echo "note: reset sweep took $$(( $$(date +%s) - start )) s, simulator exit $$status"; \
	for sdf in $(1)/fru_top.sdf $(if $(2),$(1)/skew.sdf); do \
	  grep -E "^\[sdf\] $$sdf .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\).* 0 unresolved.*parse errors 0" \
	    $(1)/run.log > /dev/null || { echo "FAIL $@: $$sdf did not annotate the netlist"; exit 1; }; \
	done; \
	[ $$status -eq 0 ] && grep -qx 'RESET SWEEP PASS' $(1)/run.log
endef

.PHONY: reset-sweep reset-sweep-skewed
reset-sweep: $(GATESIM_TIMED_CELLS) $(GATESIM_RAMS)
	$(call reset_sweep,$(RESET_SWEEP_DIR),)

reset-sweep-skewed: $(GATESIM_TIMED_CELLS) $(GATESIM_RAMS)
	$(call reset_sweep,$(RESET_SWEEP_DIR)_skewed,$(RESET_SWEEP_SKEWED))

.DEFAULT_GOAL := $(gatesim_default_goal)
