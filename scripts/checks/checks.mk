# Own checks of targets that the sign-off command does not measure, and flat timing

# Layout targets: slice utilization, channels between slices, SLVT share at both levels.
# CHECKS_STAGE=placed runs them on the placed databases.
CHECKS_STAGE ?= final
checks_def = build/$(1)/$(CHECKS_STAGE).def
checks_db = build/$(1)/$(CHECKS_STAGE).odb
check_targets = CHECK_LEVEL=$(1) CHECK_DB=$(2) $(call pnr_script,scripts/checks/check_targets.tcl)

# Both levels run to the end, so that every figure is printed, and a log without its
# closing line counts as a failure.
.PHONY: check-targets check-targets-bad flat-timing
check-targets: $(call checks_def,fru_slice) $(call checks_def,fru_top)
	mkdir -p build/checks
	status=0; \
	for level in fru_slice fru_top; do \
	  log=build/checks/targets_$$level.log; \
	  $(call check_targets,$$level,$(call checks_db,$$level)) > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $$log; \
	  grep -q "^check_targets $$level .*: 0 failed" $$log || status=1; \
	done; \
	exit $$status

# Each spoiled copy must fail its own item
SPOILED_TARGETS = fru_slice:utilization fru_top:slice_channels fru_slice:slvt_share fru_top:slvt_share
check-targets-bad: $(call checks_def,fru_slice) $(call checks_def,fru_top)
	mkdir -p build/checks/bad
	set -e; \
	for spoiled in $(SPOILED_TARGETS); do \
	  level=$${spoiled%%:*}; \
	  item=$${spoiled#*:}; \
	  copy=build/checks/bad/$${level}_$$item; \
	  ODB_FILE=$(call checks_db,$$level) SPOIL=$$item BAD_ODB=$$copy.odb \
	    $(call pnr_script,scripts/checks/spoil_targets.tcl) > $$copy.spoil.log 2>&1; \
	  if $(call check_targets,$$level,$$copy.odb) > $$copy.check.log 2>&1; then \
	    echo "FAIL check-targets-bad: check_targets passed $$level with a spoiled $$item"; exit 1; \
	  fi; \
	  if ! grep "^FAIL $$level $$item:" $$copy.check.log; then \
	    echo "FAIL check-targets-bad: check_targets failed $$level, but not on the spoiled $$item"; exit 1; \
	  fi; \
	  echo "PASS check-targets-bad: $$level with a spoiled $$item fails"; \
	done

# Flat timing: the top's final netlist with the slice's in each of its four instances, each
# level's extraction, one corner per session, two sessions at a time in the layout tool's
# timer. The netlists and extractions come with each level's final DEF.
flat-timing: build/fru_top/final.def build/fru_slice/final.def build/fru_slice/fru_slice_slow.lib \
  build/fru_slice/fru_slice_fast.lib
	mkdir -p build/checks/flat
	$(call orfs,fru_top) print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-MACRO_LIBS \
	  > build/checks/flat/libraries.txt
	python3 scripts/checks/flat_timing.py --libraries build/checks/flat/libraries.txt \
	  --top-netlist build/fru_top/final.v --slice-netlist build/fru_slice/final.v \
	  --top-spef build/fru_top/final.spef --slice-spef build/fru_slice/final.spef \
	  --slice-view build/fru_slice/fru_slice_CORNER.lib --jobs 2 \
	  --command "$(PNR_EXE) -exit -no_init -threads $$(( ($(THREADS) + 1) / 2 ))" \
	  --out build/checks/flat --table build/checks/flat_timing.txt
