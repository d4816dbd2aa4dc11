# Ankara-FRU: synthesis and layout of fru_slice and fru_top

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include tools/gatesim.mk
include power/power.mk

FLOW_HOME ?= /opt/orfs/flow
SHELL = bash

# Sources
RTL_COMMON = rtl/common/fru_pkg.sv $(filter-out rtl/common/fru_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
fru_slice_RTL = $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
fru_top_RTL = $(RTL_COMMON) rtl/slice/fru_slice.sv $(sort $(wildcard rtl/top/*.sv))
fru_top_BLACKBOXES = fru_slice
# The top infers no clock gates: a gate takes its clock ahead of its registers, and its
# enable loses that time (run r26: the fabric entries' gates 245 ps ahead of the port
# registers), while the top's clock tree is balanced without the time behind gates
# (doc/plan.rst, Clock structure). The slices' own gates are instantiated and stay.
fru_top_CLOCK_GATE_EXCEPT = u_*

# Results of each level
fru_slice_SYNTH = build/fru_slice/synth.v
fru_slice_FLOORPLAN_DEF = build/fru_slice/floorplan.def
fru_slice_PLACED_DEF = build/fru_slice/placed.def
fru_slice_PLACED_ODB = build/fru_slice/placed.odb
fru_slice_VIEWS = build/fru_slice/fru_slice.lef build/fru_slice/fru_slice_slow.lib \
  build/fru_slice/fru_slice_typical.lib build/fru_slice/fru_slice_fast.lib
fru_top_SYNTH = build/fru_top/synth.v
fru_top_FLOORPLAN_DEF = build/fru_top/floorplan.def
fru_top_PLACED_DEF = build/fru_top/placed.def
fru_top_PLACED_ODB = build/fru_top/placed.odb

# The top places the slice as a block from its views, and its GDS takes in the slice's
fru_top_BLOCK_VIEWS = $(fru_slice_VIEWS)
fru_top_GDS_ARGS = ADDITIONAL_GDS=$(CURDIR)/build/fru_slice/final.gds

# The platform sets DONT_USE_CELLS itself, so ours goes on the flow's command line. The
# scan cells are barred from repair, and the flops without a scan twin from everything.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOL) NUM_CORES=$(THREADS) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"
orfs_route = $(call orfs,$(1)) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/route.mk
results = build/$(1)/orfs/results/asap7/$(1)/base
logs = build/$(1)/orfs/logs/asap7/$(1)/base
reports = build/$(1)/orfs/reports/asap7/$(1)/base
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(call pnr_script,$(FLOW_HOME)/scripts/write_def.tcl)

# A stage runs again when the content of what it reads changes, not its date. Each stage
# keeps a digest of its inputs, which is rewritten only when it differs.
define digest
@mkdir -p $(@D)
@{ echo $(1) $(2); cat $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

define level_rules
# Synthesis
build/$(1)/stamps/synth.digest: FORCE
	$$(call digest,$$($(1)_RTL) constraints/$(1).sdc $$(SYNTH_SCRIPTS) tools/tools.mk,$$($(1)_CLOCK_GATE_EXCEPT))

build/$(1)/synth.v: build/$(1)/stamps/synth.digest
	@mkdir -p build/$(1)/synth
	printf '%s\n' $$($(1)_RTL) > build/$(1)/synth/files.f
	$$(call synthesize,$(1),build/$(1)/synth,constraints/$(1).sdc,build/$(1)/synth/files.f,$$($(1)_BLACKBOXES)) \
	  > build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; exit 1; }
	grep -E 'FLOW-040' build/$(1)/synth.log
	cp build/$(1)/synth/synth.v $$@

# Floorplan: die, macros, pins, scan cells, taps and power grid
build/$(1)/stamps/floorplan.digest: build/$(1)/synth.v $$($(1)_BLOCK_VIEWS) FORCE
	$$(call digest,build/$(1)/synth.v $$($(1)_BLOCK_VIEWS) constraints/$(1).sdc flow/common.mk \
	  flow/pre_floorplan.tcl flow/scan.tcl flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) \
	  $$(call TOOL_SETTINGS,$(1)))

build/$(1)/floorplan.def: build/$(1)/stamps/floorplan.digest
	rm -rf build/$(1)/orfs
	mkdir -p $$(call results,$(1))
	cp build/$(1)/synth.v $$(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $$(call results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth do-floorplan
	$$(call write_def,$$(call results,$(1))/2_floorplan.odb,$$@)

# Placement, with scan stitching and setup repair
build/$(1)/stamps/place.digest: build/$(1)/floorplan.def FORCE
	$$(call digest,build/$(1)/floorplan.def $$(call results,$(1))/2_floorplan.sdc flow/common.mk \
	  flow/$(1)/config.mk flow/$(1)/place.mk $$(wildcard flow/$(1)/*.tcl) flow/scan.tcl \
	  flow/global_place.tcl flow/place_repair.tcl flow/report_place.tcl)

build/$(1)/placed.def: build/$(1)/stamps/place.digest
	$$(call orfs,$(1)) do-place
	cp $$(call results,$(1))/3_place.odb build/$(1)/placed.odb
	$$(call write_def,build/$(1)/placed.odb,$$@)
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  PLACE_REPORT=$(CURDIR)/build/$(1)/place_report.txt > build/$(1)/place_report.log 2>&1
	head -12 build/$(1)/place_report.txt

# Clock tree, with hold and setup repair on the built tree
build/$(1)/stamps/cts.digest: build/$(1)/placed.def FORCE
	$$(call digest,build/$(1)/placed.def constraints/$(1).sdc flow/route.mk flow/$(1)/route.mk \
	  flow/pre_cts.tcl flow/post_cts.tcl $$(wildcard flow/$(1)/pre_cts.tcl flow/$(1)/post_cts.tcl) \
	  $$(call TOOL_CTS,$(1)))

# Each stage starts from the saved database of the one before, since a new floorplan
# empties the flow's folder while an unchanged placement is kept
build/$(1)/cts.odb: build/$(1)/stamps/cts.digest
	cp build/$(1)/placed.odb $$(call results,$(1))/3_place.odb
	cp $$(call results,$(1))/2_floorplan.sdc $$(call results,$(1))/3_place.sdc
	$$(call orfs_route,$(1)) do-cts
	cp $$(call results,$(1))/4_cts.sdc build/$(1)/cts.sdc
	cp $$(call results,$(1))/4_cts.odb $$@
	grep -E -A3 'report_wns|report_tns|report_worst_slack' $$(call logs,$(1))/4_1_cts.log | grep -E 'wns|tns|worst' || true

# Global and detailed routing, with fill
build/$(1)/stamps/route.digest: build/$(1)/cts.odb FORCE
	$$(call digest,build/$(1)/cts.odb flow/route.mk flow/$(1)/route.mk tools/post_route.tcl \
	  $$(wildcard flow/$(1)/pre_global_route.tcl))

build/$(1)/routed.odb: build/$(1)/stamps/route.digest
	cp build/$(1)/cts.odb $$(call results,$(1))/4_cts.odb
	cp build/$(1)/cts.sdc $$(call results,$(1))/4_cts.sdc
	$$(call orfs_route,$(1)) do-route
	cp $$(call results,$(1))/5_route.sdc build/$(1)/routed.sdc
	cp $$(call reports,$(1))/5_route_drc.rpt build/$(1)/route_drc.rpt
	cp $$(call logs,$(1))/5_2_route.log build/$(1)/route.log
	cp $$(call results,$(1))/5_route.odb $$@

# Final database, netlist, parasitics and GDS, from the routed database or its ECO
build/$(1)/final.def: $$($(1)_ROUTED)
	cp $$($(1)_ROUTED) $$(call results,$(1))/5_route.odb
	cp build/$(1)/routed.sdc $$(call results,$(1))/5_route.sdc
	$$(call orfs_route,$(1)) do-finish do-gds $$($(1)_GDS_ARGS)
	for kind in odb def v spef gds; do cp $$(call results,$(1))/6_final.$$$$kind build/$(1)/final.$$$$kind || exit 1; done
endef
fru_slice_ROUTED = build/fru_slice/routed.odb
fru_top_ROUTED = build/fru_top/eco.odb
$(eval $(call level_rules,fru_slice))
$(eval $(call level_rules,fru_top))

# ECO of the top on its routed database (tools/eco.tcl): setup and hold repair on extracted
# parasitics, then the clock pins' slew, each rerouted by the layout tool, then fill. The
# slice needs none. The ECO's own estimate read 16 ps better than the final extraction in
# run r30, so setup aims at 25 ps.
ECO_SETUP_MARGIN = 25
ECO_HOLD_MARGIN = 22
# Register clock pins at the slow corner; 65 ps there is about 55 ps at the typical corner,
# where sign-off allows 60 (run r26 had one pin at 63)
ECO_CLOCK_SLEW = 65
build/fru_top/stamps/eco.digest: build/fru_top/routed.odb FORCE
	$(call digest,build/fru_top/routed.odb constraints/fru_top.sdc tools/eco.tcl,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_SLEW))

build/fru_top/eco.odb: build/fru_top/stamps/eco.digest
	cp build/fru_top/routed.odb $(call results,fru_top)/5_route.odb
	cp build/fru_top/routed.sdc $(call results,fru_top)/5_route.sdc
	$(call orfs_route,fru_top) run RUN_SCRIPT=$(CURDIR)/tools/eco.tcl ECO_ODB=$(CURDIR)/$@.new \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	  > build/fru_top/eco.log 2>&1 \
	  || { tail -20 build/fru_top/eco.log; exit 1; }
	grep -E '^eco:|^worst slack|^tns' build/fru_top/eco.log
	mv $@.new $@

# Slice views for the top, one corner a session
build/fru_slice/stamps/views.digest: build/fru_slice/final.def FORCE
	$(call digest,build/fru_slice/final.def build/fru_slice/final.spef constraints/fru_slice.sdc flow/write_views.tcl)

$(fru_slice_VIEWS) &: build/fru_slice/stamps/views.digest
	for corner in slow typical fast; do \
	  $(call orfs,fru_slice) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl CORNERS=$$corner \
	    VIEW_DB=$(CURDIR)/build/fru_slice/final.odb VIEW_SPEF=$(CURDIR)/build/fru_slice/final.spef \
	    VIEWS_DIR=$(CURDIR)/build/fru_slice RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# The top's own views, from the same script as the slice's
build/fru_top/stamps/views.digest: build/fru_top/final.def FORCE
	$(call digest,build/fru_top/final.def build/fru_top/final.spef constraints/fru_top.sdc flow/write_views.tcl)

fru_top_VIEWS = build/fru_top/fru_top.lef build/fru_top/fru_top_slow.lib \
  build/fru_top/fru_top_typical.lib build/fru_top/fru_top_fast.lib
$(fru_top_VIEWS) &: build/fru_top/stamps/views.digest
	for corner in slow typical fast; do \
	  $(call orfs,fru_top) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl CORNERS=$$corner \
	    VIEW_DB=$(CURDIR)/build/fru_top/final.odb VIEW_SPEF=$(CURDIR)/build/fru_top/final.spef \
	    VIEWS_DIR=$(CURDIR)/build/fru_top RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# Stages
.PHONY: synth-slice floorplan-slice place-slice views-slice synth-top floorplan-top place-top \
  route-slice route-top flow
synth-slice: $(fru_slice_SYNTH)
floorplan-slice: $(fru_slice_FLOORPLAN_DEF)
place-slice: $(fru_slice_PLACED_DEF)
route-slice: build/fru_slice/final.def
views-slice: $(fru_slice_VIEWS)
synth-top: $(fru_top_SYNTH)
floorplan-top: $(fru_top_FLOORPLAN_DEF)
place-top: $(fru_top_PLACED_DEF)
route-top: build/fru_top/final.def
flow: route-slice views-slice route-top

# Pictures
IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)

# Drawn large, since the cells vanish at the final width, then shrunk
fru_slice_IMAGE_WIDTH = 2400 1000
fru_top_IMAGE_WIDTH = 8000 1400
doc/images/%.png: build/%/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=$(word 1,$($*_IMAGE_WIDTH)) IMAGE_FILE=$(CURDIR)/build/$*/layout.png IMAGE_DEF=$< \
	  IMAGE_LEFS="$(IMAGE_LEFS) $(if $(filter fru_top,$*),build/fru_slice/fru_slice.lef)" \
	  openroad -exit -no_init -threads $(THREADS) flow/image.tcl > build/$*/image.log 2>&1
	convert build/$*/layout.png -resize $(word 2,$($*_IMAGE_WIDTH))x -colors 48 $@
	ls -l $@

.PHONY: images
images: doc/images/fru_slice.png doc/images/fru_top.png

# Floorplan checks, on the floorplan (utilization) and on the placement
check_floorplan = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  CHECK_DB=$(CURDIR)/$(2) CHECK_STAGE=$(3) RUN_LOG_NAME_STEM=check_$(3)

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(fru_slice_PLACED_DEF) $(fru_top_PLACED_DEF)
	$(call check_floorplan,fru_slice,$(call results,fru_slice)/2_floorplan.odb,floorplan)
	$(call check_floorplan,fru_slice,$(fru_slice_PLACED_ODB),placed)
	$(call check_floorplan,fru_top,$(call results,fru_top)/2_floorplan.odb,floorplan)
	$(call check_floorplan,fru_top,$(fru_top_PLACED_ODB),placed)

# The check must fail on a slice with one SRAM turned and the clock pin on the wrong edge
check-floorplan-bad: $(fru_slice_PLACED_DEF)
	mkdir -p build/flow/bad_floorplan
	ODB_FILE=$(fru_slice_PLACED_ODB) BAD_ODB=$(CURDIR)/build/flow/bad_floorplan/placed.odb \
	  $(call pnr_script,scripts/spoil_floorplan.tcl) > build/flow/bad_floorplan/spoil.log 2>&1
	if $(call check_floorplan,fru_slice,build/flow/bad_floorplan/placed.odb,placed) \
	    > build/flow/bad_floorplan/check.log 2>&1; then \
	  echo "check_floorplan passed a spoiled floorplan"; exit 1; \
	else grep FAIL build/flow/bad_floorplan/check.log; echo "check_floorplan failed the spoiled floorplan, as it must"; fi

# Verification
UNIT_TESTS = $(sort $(wildcard tests/unit/*/run.sh))
BENCH_RUNS = workload:1 foveated:1 foveated:2 edges:1 power:1 abort:1 resets:1 resets:2 errors:1 stress:1 rates:38 meeting:1

.PHONY: unit selftest bench latency
latency:
	bash tests/latency/run.sh

unit:
	set -e; for test in $(UNIT_TESTS); do echo "== $$test"; bash $$test; done

selftest:
	bash tb/run.sh selftest

bench:
	set -e; for entry in $(BENCH_RUNS); do bash tb/run.sh $${entry%:*} $${entry#*:}; done

# Trial of hand-built clock trunks at the top against the builder's own tree, on the placed
# top (tools/top_trunks.tcl); the flow does not use it
TRUNK_TRIALS = builder fishbone listed express
.PHONY: trunk-trial
trunk-trial: $(fru_top_PLACED_DEF)
	@mkdir -p build/trials
	set -e; for trial in $(TRUNK_TRIALS); do \
	  TRIAL=$$trial FLOW_HOME=$(FLOW_HOME) $(call pnr_script,tools/top_trunks.tcl) \
	    > build/trials/trunks_$$trial.log 2>&1 || { tail -5 build/trials/trunks_$$trial.log; exit 1; }; \
	  grep '^trunk_trial' build/trials/trunks_$$trial.log; \
	done

# Sign-off command: functional checks, and the early checks on each placed level
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
SIGNOFF_FUNCTION_LEVELS = signoff-function-fru_slice signoff-function-fru_top

.PHONY: signoff-function signoff-early check-slack
.PHONY: $(SIGNOFF_FUNCTION_LEVELS)
signoff-function: $(SIGNOFF_FUNCTION_LEVELS)

$(SIGNOFF_FUNCTION_LEVELS): signoff-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function_$*

signoff-early: $(fru_slice_PLACED_DEF) $(fru_top_PLACED_DEF)
	signoff run signoff/fru_slice.toml --early $(fru_slice_PLACED_DEF) --out build/signoff/early_fru_slice
	signoff run signoff/fru_top.toml --early $(fru_top_PLACED_DEF) --out build/signoff/early_fru_top

# Slack after placement with ideal clocks, and on each level's final database with its
# extraction, held to zero or to the figure of its row in signoff/pending. LAYOUT_BUILD can
# name another build folder, whose layout is then read in place of this one's.
LAYOUT_BUILD ?= build
ROUTED_DIR = build/checks/routed
ROUTED_BAD = build/checks/routed_bad
routed_build = $(abspath $(LAYOUT_BUILD))/$(1)

.PHONY: check-routed check-routed-bad
check-slack: $(LAYOUT_BUILD)/fru_slice/placed.def $(LAYOUT_BUILD)/fru_top/placed.def
	status=0; \
	for level in fru_slice fru_top; do \
	  python3 scripts/check_placed_slack.py $$level $(LAYOUT_BUILD)/$$level/place_report.txt || status=1; \
	done; \
	exit $$status

# One timing session for each corner, since a session with both picks the port budgets'
# reference register over both. $(call routed_timing,LEVEL,CORNER,SDC,SPEF,OUT) writes
# OUT_CORNER.txt (figures), .paths and .log.
routed_timing = start=$$SECONDS; rm -f $(5)_$(2).txt; \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/routed_timing.tcl CORNERS=$(2) \
    TIMING_DB=$(call routed_build,$(1))/final.odb TIMING_SPEF=$(abspath $(4)) TIMING_SDC=$(abspath $(3)) \
    TIMING_FIGURES=$(abspath $(5))_$(2).txt TIMING_PATHS=$(abspath $(5))_$(2).paths \
    RUN_LOG_NAME_STEM=$(notdir $(patsubst %/,%,$(dir $(5))))_$(notdir $(5))_$(2) \
    $(if $(filter fru_top,$(1)),BLOCK_SLOW_LIBS=$(call routed_build,fru_slice)/fru_slice_slow.lib \
      BLOCK_FAST_LIBS=$(call routed_build,fru_slice)/fru_slice_fast.lib) \
    > $(5)_$(2).log 2>&1 || { echo "timing $(1) $(2): the session failed"; rm -f $(5)_$(2).txt; }; \
  echo "timing $(1) $(2): $$(( SECONDS - start )) s, $(5)_$(2).log"

# Both corners of a level on its own constraints and extraction
routed_corners = for corner in slow fast; do \
    $(call routed_timing,$(1),$$corner,constraints/$(1).sdc,$(call routed_build,$(1))/final.spef,$(2)/$(1)); \
  done

# $(call check_routed,LEVEL,FIGURES) with the level's router report and logs; options
# given after it replace these
check_routed = python3 scripts/check_routed.py $(1) --timing $(2)_slow.txt $(2)_fast.txt \
  --route-report $(call routed_build,$(1))/route_drc.rpt --route-log $(call routed_build,$(1))/route.log \
  $(if $(filter fru_top,$(1)),--eco-log $(call routed_build,fru_top)/eco.log)

check-routed: $(LAYOUT_BUILD)/fru_slice/final.def $(LAYOUT_BUILD)/fru_top/final.def
	mkdir -p $(ROUTED_DIR)
	status=0; \
	$(call routed_corners,fru_slice,$(ROUTED_DIR)); \
	$(call check_routed,fru_slice,$(ROUTED_DIR)/fru_slice) || status=1; \
	$(call routed_corners,fru_top,$(ROUTED_DIR)); \
	$(call check_routed,fru_top,$(ROUTED_DIR)/fru_top) || status=1; \
	exit $$status

# $(call routed_bad_case,NAME,LINE,COMMAND): the check must fail, with a line FAIL LINE
routed_bad_case = if $(3) > $(ROUTED_BAD)/$(1).log 2>&1; then \
    echo "FAIL check-routed-bad: the check passed $(1)"; status=1; \
  elif grep -E "^FAIL $(2)" $(ROUTED_BAD)/$(1).log; then \
    echo "PASS check-routed-bad: $(1) fails as it must"; \
  else \
    echo "FAIL check-routed-bad: the check failed $(1), but not on $(2)"; status=1; \
  fi

# Spoiled inputs: the slice's clock period cut to 600 ps, its hold uncertainty raised to
# 60 ps, the top's wire capacitance made four times larger, one net taken out of the slice's
# extraction, router reports and logs with markers, and rows of signoff/pending that the
# figures break
check-routed-bad: $(LAYOUT_BUILD)/fru_slice/final.def $(LAYOUT_BUILD)/fru_top/final.def
	rm -rf $(ROUTED_BAD)
	mkdir -p $(ROUTED_BAD)
	sed 's/^  set period 740.7$$/  set period 600.0/' constraints/fru_slice.sdc > $(ROUTED_BAD)/period.sdc
	sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 60 /' constraints/fru_slice.sdc \
	  > $(ROUTED_BAD)/hold.sdc
	grep -q '^  set period 600.0$$' $(ROUTED_BAD)/period.sdc
	grep -q '^set_clock_uncertainty -hold 60 ' $(ROUTED_BAD)/hold.sdc
	awk '/^\*CAP/ { capacitance = 1; print; next } /^\*/ { capacitance = 0 } capacitance && NF >= 3 { $$NF = $$NF * 4 } { print }' \
	  $(call routed_build,fru_top)/final.spef > $(ROUTED_BAD)/capacitance.spef
	! cmp -s $(call routed_build,fru_top)/final.spef $(ROUTED_BAD)/capacitance.spef
	awk '/^\*D_NET/ && !dropped { skip = 1; dropped = 1 } skip { if (/^\*END/) skip = 0; next } { print }' \
	  $(call routed_build,fru_slice)/final.spef > $(ROUTED_BAD)/one_net_less.spef
	! cmp -s $(call routed_build,fru_slice)/final.spef $(ROUTED_BAD)/one_net_less.spef
	: > $(ROUTED_BAD)/clean.rpt
	printf 'violation type: Short\n\tsrcs: net:spoiled_a net:spoiled_b\n\tbbox = (10.0000, 10.0000) - (10.0180, 10.0240) on Layer M3\n' \
	  > $(ROUTED_BAD)/one_marker.rpt
	echo 'summary: none' > $(ROUTED_BAD)/unread.rpt
	for left in 0 1; do \
	  sed "s/^post_route: [0-9]* router markers left$$/post_route: $$left router markers left/" \
	    $(call routed_build,fru_slice)/route.log > $(ROUTED_BAD)/route_$$left.log; \
	  grep -q "^post_route: $$left router markers left$$" $(ROUTED_BAD)/route_$$left.log || exit 1; \
	done
	sed 's/^eco: [0-9]* router markers left$$/eco: 2 router markers left/' $(call routed_build,fru_top)/eco.log \
	  > $(ROUTED_BAD)/spoiled_eco.log
	grep -q '^eco: 2 router markers left$$' $(ROUTED_BAD)/spoiled_eco.log
	placed=$$(awk '$$1 == "wns" && $$2 == "max" { printf "%.1f", $$3 + 10 }' $(LAYOUT_BUILD)/fru_slice/place_report.txt); \
	{ grep -v '^placed_setup_fru_slice ' signoff/pending; echo "placed_setup_fru_slice  $$placed ps"; } \
	  > $(ROUTED_BAD)/placed_row.pending; \
	grep "^placed_setup_fru_slice  -*[0-9]" $(ROUTED_BAD)/placed_row.pending
	{ cat signoff/pending; echo 'routed_setup_fru_slice  -20.0 ps at the slow corner'; } > $(ROUTED_BAD)/routed_row.pending
	{ cat signoff/pending; echo 'routed_setup_fru_slice  -300.0 ps at the slow corner'; } > $(ROUTED_BAD)/improved_row.pending
	{ cat signoff/pending; echo 'routed_slack_fru_slice  -5.0 ps'; } > $(ROUTED_BAD)/unknown_row.pending
	{ cat signoff/pending; echo 'route_markers_fru_top  two left after routing'; } > $(ROUTED_BAD)/no_figure.pending
	$(call routed_corners,fru_slice,$(ROUTED_BAD))
	$(call routed_corners,fru_top,$(ROUTED_BAD))
	for corner in slow fast; do \
	  $(call routed_timing,fru_slice,$$corner,$(ROUTED_BAD)/period.sdc,$(call routed_build,fru_slice)/final.spef,$(ROUTED_BAD)/period); \
	  $(call routed_timing,fru_slice,$$corner,$(ROUTED_BAD)/hold.sdc,$(call routed_build,fru_slice)/final.spef,$(ROUTED_BAD)/hold); \
	  $(call routed_timing,fru_top,$$corner,constraints/fru_top.sdc,$(ROUTED_BAD)/capacitance.spef,$(ROUTED_BAD)/capacitance); \
	  $(call routed_timing,fru_slice,$$corner,constraints/fru_slice.sdc,$(ROUTED_BAD)/one_net_less.spef,$(ROUTED_BAD)/one_net_less); \
	done
	head -4 $(ROUTED_BAD)/fru_slice_fast.txt > $(ROUTED_BAD)/cut_fast.txt
	@echo "A listed miss that improves passes"
	$(call check_routed,fru_slice,$(ROUTED_BAD)/period) --pending $(ROUTED_BAD)/improved_row.pending \
	  | tee $(ROUTED_BAD)/improved_row.log | grep '^PASS routed_setup_fru_slice: .*better than the listed'
	@echo "Spoiled inputs, each of which must fail on its own row"
	status=0; \
	$(call routed_bad_case,period_cut,routed_setup_fru_slice: -[0-9.]+ ps,$(call check_routed,fru_slice,$(ROUTED_BAD)/period)); \
	$(call routed_bad_case,hold_uncertainty,routed_hold_fru_slice: -[0-9.]+ ps,$(call check_routed,fru_slice,$(ROUTED_BAD)/hold)); \
	$(call routed_bad_case,top_capacitance,routed_setup_fru_top: -[0-9.]+ ps,$(call check_routed,fru_top,$(ROUTED_BAD)/capacitance)); \
	$(call routed_bad_case,one_net_less,routed_setup_fru_slice: .* without parasitics,$(call check_routed,fru_slice,$(ROUTED_BAD)/one_net_less)); \
	$(call routed_bad_case,cut_figures,routed_hold_fru_slice: .* lacks,$(call check_routed,fru_slice,$(ROUTED_BAD)/fru_slice) \
	  --timing $(ROUTED_BAD)/fru_slice_slow.txt $(ROUTED_BAD)/cut_fast.txt); \
	$(call routed_bad_case,one_marker,route_markers_fru_slice: 1 marker ,$(call check_routed,fru_slice,$(ROUTED_BAD)/fru_slice) \
	  --route-report $(ROUTED_BAD)/one_marker.rpt --route-log $(ROUTED_BAD)/route_0.log); \
	$(call routed_bad_case,unread_report,route_markers_fru_slice: .* can't be read,$(call check_routed,fru_slice,$(ROUTED_BAD)/fru_slice) \
	  --route-report $(ROUTED_BAD)/unread.rpt); \
	$(call routed_bad_case,no_report,route_markers_fru_slice: no router report,$(call check_routed,fru_slice,$(ROUTED_BAD)/fru_slice) \
	  --route-report $(ROUTED_BAD)/missing.rpt); \
	$(call routed_bad_case,last_pass,route_markers_fru_slice: 1 marker ,$(call check_routed,fru_slice,$(ROUTED_BAD)/fru_slice) \
	  --route-report $(ROUTED_BAD)/clean.rpt --route-log $(ROUTED_BAD)/route_1.log); \
	$(call routed_bad_case,eco_markers,eco_markers_fru_top: 2 markers,$(call check_routed,fru_top,$(ROUTED_BAD)/fru_top) \
	  --eco-log $(ROUTED_BAD)/spoiled_eco.log); \
	$(call routed_bad_case,placed_row,placed_setup_fru_slice: .* worse than the listed,python3 scripts/check_placed_slack.py fru_slice \
	  $(LAYOUT_BUILD)/fru_slice/place_report.txt $(ROUTED_BAD)/placed_row.pending); \
	$(call routed_bad_case,routed_row,routed_setup_fru_slice: .* worse than the listed,$(call check_routed,fru_slice,$(ROUTED_BAD)/period) \
	  --pending $(ROUTED_BAD)/routed_row.pending); \
	$(call routed_bad_case,unknown_row,routed_slack_fru_slice .* names no figure,$(call check_routed,fru_slice,$(ROUTED_BAD)/fru_slice) \
	  --pending $(ROUTED_BAD)/unknown_row.pending); \
	$(call routed_bad_case,no_figure,route_markers_fru_top .* gives no figure,$(call check_routed,fru_slice,$(ROUTED_BAD)/fru_slice) \
	  --pending $(ROUTED_BAD)/no_figure.pending); \
	exit $$status

# Sign-off: both levels to GDS, the sign-off command on each, slice first, and the project's
# own checks of what the command does not measure. Every step runs, and any failure fails.
SIGNOFF_ARGS ?= -j $(THREADS) --record
OWN_CHECKS = latency scan-shift scan-shift-bad power-off power-off-bad flat-timing \
  check-targets check-targets-bad upf-check upf-check-bad ir-maps ir-slices ir-slices-bad check-ir-sum \
  check-ir-sum-bad equiv-slice-final equiv-top-final reset-sweep reset-sweep-skewed

.PHONY: signoff signoff-slice signoff-top own-checks
signoff-slice: route-slice
	signoff run signoff/fru_slice.toml $(SIGNOFF_ARGS) --out build/signoff/fru_slice

signoff-top: route-top views-slice
	signoff run signoff/fru_top.toml $(SIGNOFF_ARGS) --out build/signoff/fru_top

own-checks: route-slice route-top
	status=0; for step in $(OWN_CHECKS); do $(MAKE) $$step || { echo "FAILED $$step"; status=1; }; done; exit $$status

signoff:
	status=0; for step in signoff-slice signoff-top own-checks handoff handoff-bad; do \
	  $(MAKE) $$step || { echo "FAILED $$step"; status=1; }; done; exit $$status

# Continuous integration: everything above at full size, the flow through detailed routing
# and GDS, without the sign-off command's whole runs. .ci/run runs the steps side by side
# on CI_THREADS threads (every CPU by default), each in its own log under build/ci.
.PHONY: ci ci-steps gatesim-models
CI_STEPS = unit selftest latency bench-four-state signoff-function flow equiv-slice equiv-top \
  equiv-slice-final equiv-top-final \
  check-slack check-routed check-routed-bad check-floorplan check-floorplan-bad check-targets \
  check-targets-bad scan-shift \
  scan-shift-bad reset-sweep signoff-early
ci:
	bash .ci/run

ci-steps:
	@echo $(CI_STEPS)

# The scan steps share the cell models, which are built once before either starts
gatesim-models: $(GATESIM_CELLS) $(GATESIM_RAMS)

# Own checks of the targets and flat timing
include scripts/checks/checks.mk

# Hand-off views
include handoff.mk
