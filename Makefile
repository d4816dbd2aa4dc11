# Ankara-FRU: synthesis and layout of fru_slice and fru_top

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow
SHELL = bash

# Sources
RTL_COMMON = rtl/common/fru_pkg.sv $(filter-out rtl/common/fru_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
fru_slice_RTL = $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
fru_top_RTL = $(RTL_COMMON) rtl/slice/fru_slice.sv $(sort $(wildcard rtl/top/*.sv))
fru_top_BLACKBOXES = fru_slice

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

# The top places the slice as a block from its views
fru_top_BLOCK_VIEWS = $(fru_slice_VIEWS)

# The platform sets DONT_USE_CELLS itself, so ours goes on the flow's command line. The
# scan cells are barred from repair, and the flops without a scan twin from everything.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOL) NUM_CORES=$(THREADS) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"
results = build/$(1)/orfs/results/asap7/$(1)/base
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(call pnr_script,$(FLOW_HOME)/scripts/write_def.tcl)

# A stage runs again when the content of what it reads changes, not its date. Each stage
# keeps a digest of its inputs, which is rewritten only when it differs.
define digest
@mkdir -p $(@D)
@{ echo $(1); cat $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

define level_rules
# Synthesis
build/$(1)/stamps/synth.digest: FORCE
	$$(call digest,$$($(1)_RTL) constraints/$(1).sdc $$(SYNTH_SCRIPTS) tools/tools.mk)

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
	  flow/pre_floorplan.tcl flow/scan.tcl flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl))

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
endef
$(eval $(call level_rules,fru_slice))
$(eval $(call level_rules,fru_top))

# Slice views for the top, one corner a session
build/fru_slice/stamps/views.digest: $(fru_slice_PLACED_DEF) FORCE
	$(call digest,$(fru_slice_PLACED_DEF) constraints/fru_slice.sdc flow/write_views.tcl)

$(fru_slice_VIEWS) &: build/fru_slice/stamps/views.digest
	for corner in slow typical fast; do \
	  $(call orfs,fru_slice) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl CORNERS=$$corner \
	    VIEWS_DIR=$(CURDIR)/build/fru_slice RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# Stages
.PHONY: synth-slice floorplan-slice place-slice views-slice synth-top floorplan-top place-top flow
synth-slice: $(fru_slice_SYNTH)
floorplan-slice: $(fru_slice_FLOORPLAN_DEF)
place-slice: $(fru_slice_PLACED_DEF)
views-slice: $(fru_slice_VIEWS)
synth-top: $(fru_top_SYNTH)
floorplan-top: $(fru_top_FLOORPLAN_DEF)
place-top: $(fru_top_PLACED_DEF)
flow: place-slice place-top

# Pictures
IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)

# Drawn large, since the cells vanish at the final width, then shrunk
fru_slice_IMAGE_WIDTH = 2400 1000
fru_top_IMAGE_WIDTH = 8000 1400
doc/images/%.png: build/%/placed.def flow/image.tcl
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
BENCH_RUNS = workload foveated edges power abort resets errors

.PHONY: unit selftest bench latency
latency:
	bash tests/latency/run.sh

unit:
	set -e; for test in $(UNIT_TESTS); do echo "== $$test"; bash $$test; done

selftest:
	bash tb/run.sh selftest

bench:
	set -e; for run in $(BENCH_RUNS); do bash tb/run.sh $$run 1; done

# Sign-off command: functional checks, and the early checks on each placed level
SIGNOFF_FUNCTION = lock,design,bench,mutants

.PHONY: signoff-function signoff-early check-slack
signoff-function:
	signoff run signoff/fru_slice.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function_fru_slice
	signoff run signoff/fru_top.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function_fru_top

signoff-early: $(fru_slice_PLACED_DEF) $(fru_top_PLACED_DEF)
	signoff run signoff/fru_slice.toml --early $(fru_slice_PLACED_DEF) --out build/signoff/early_fru_slice
	signoff run signoff/fru_top.toml --early $(fru_top_PLACED_DEF) --out build/signoff/early_fru_top

check-slack: $(fru_slice_PLACED_DEF) $(fru_top_PLACED_DEF)
	python3 scripts/check_placed_slack.py fru_slice build/fru_slice/place_report.txt
	python3 scripts/check_placed_slack.py fru_top build/fru_top/place_report.txt

# Continuous integration: everything above at full size, through placement
.PHONY: ci
CI_STEPS = unit selftest latency bench-four-state signoff-function flow equiv-slice equiv-top check-slack check-floorplan check-floorplan-bad signoff-early
ci:
	set -e; for step in $(CI_STEPS); do $(MAKE) $$step; done
