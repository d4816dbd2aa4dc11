# Hand-off views of fru_slice and fru_top for chip integration (make handoff)

# Layouts, views and sign-off runs to hand off, and the runs that made them. Another build's
# layouts can be handed off by pointing HANDOFF_LAYOUTS at its build folder.
HANDOFF_LAYOUTS ?= build
HANDOFF_SIGNOFF ?= $(HANDOFF_LAYOUTS)/signoff
HANDOFF_RUN_SLICE ?= r17
HANDOFF_RUN_TOP ?= r34
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work

HANDOFF_CORNERS = slow typical fast
fru_slice_HANDOFF_MODES = func shift
fru_top_HANDOFF_MODES = func slice_off shift
fru_slice_HANDOFF_NETS = VDD VSS
fru_top_HANDOFF_NETS = VDD_SW VDD VSS
fru_slice_HANDOFF_RUN = $(HANDOFF_RUN_SLICE)
fru_top_HANDOFF_RUN = $(HANDOFF_RUN_TOP)
fru_top_HANDOFF_BLOCK_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LAYOUTS)/fru_slice/fru_slice_$(corner).lib)

# Sign-off solves the drop at the workload's power, and the specification's limit holds at 1.25
# times that power
HANDOFF_IR_SCALE = 1.25
fru_slice_HANDOFF_MAP = --bin 1 --width 8
fru_top_HANDOFF_MAP = --bin 2 --width 10

# The SDC that is read alone into the open timer, against the constraints it came from
HANDOFF_CHECK_LEVEL = fru_top
HANDOFF_CHECK_MODE = func
HANDOFF_CHECK_CORNER = slow
HANDOFF_TIMER = sta -no_splash -exit -threads $(THREADS)

handoff_commit = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+changes)

# Files of each level: level|file|kind|origin. A copy must equal its origin, and a copy or a
# made file must not be older than its level's database.
define handoff_entries
$(1)|$(1)/$(1).gds|copy|$(HANDOFF_LAYOUTS)/$(1)/final.gds
$(1)|$(1)/$(1).v|copy|$(HANDOFF_LAYOUTS)/$(1)/final.v
$(1)|$(1)/$(1).spef|copy|$(HANDOFF_LAYOUTS)/$(1)/final.spef
$(1)|$(1)/$(1).lef|copy|$(HANDOFF_LAYOUTS)/$(1)/$(1).lef
$(foreach corner,$(HANDOFF_CORNERS),$(1)|$(1)/$(1)_$(corner).lib|copy|$(HANDOFF_LAYOUTS)/$(1)/$(1)_$(corner).lib)
$(foreach mode,$($(1)_HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)|$(1)/$(1)_$(mode)_$(corner).sdc|made|$(HANDOFF_LAYOUTS)/$(1)/final.odb))
$(1)|$(1)/$(1).upf|checkout|power/$(1).upf
$(1)|$(1)/$(1)_pins.csv|made|$(HANDOFF_LAYOUTS)/$(1)/final.def
$(1)|$(1)/$(1)_pins.png|made|$(HANDOFF_LAYOUTS)/$(1)/final.def
$(foreach net,$($(1)_HANDOFF_NETS),$(1)|$(1)/$(1)_ir_$(net).csv|made|$(HANDOFF_SIGNOFF)/$(1)/ir/$(net).voltage.csv)
$(foreach net,$($(1)_HANDOFF_NETS),$(1)|$(1)/$(1)_ir_$(net).png|made|$(HANDOFF_SIGNOFF)/$(1)/ir/$(net).voltage.csv)
endef
HANDOFF_CHECK_SDC = $(HANDOFF_CHECK_LEVEL)/$(HANDOFF_CHECK_LEVEL)_$(HANDOFF_CHECK_MODE)_$(HANDOFF_CHECK_CORNER)
HANDOFF_ENTRIES = $(call handoff_entries,fru_slice) $(call handoff_entries,fru_top) \
  fru_top|fru_top/bumps.csv|made|$(HANDOFF_LAYOUTS)/fru_top/final.def \
  fru_top|fru_top/bumps.png|made|$(HANDOFF_LAYOUTS)/fru_top/final.def \
  $(HANDOFF_CHECK_LEVEL)|$(HANDOFF_CHECK_SDC)_check.txt|made|$(HANDOFF)/$(HANDOFF_CHECK_SDC).sdc
HANDOFF_FILES = $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF)/$(word 2,$(subst |, ,$(entry))))

$(HANDOFF)/fru_slice $(HANDOFF)/fru_top $(HANDOFF_WORK) $(HANDOFF_WORK)/bad:
	mkdir -p $@

# Libraries of each corner, as the flow lists them
$(HANDOFF_WORK)/libraries.txt: flow/common.mk | $(HANDOFF_WORK)
	$(call orfs,fru_top) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
	  print-MACRO_LIBS > $@

define handoff_level
# Layout, netlist, extraction, abstract and timing views, power intent
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_LAYOUTS)/$(1)/final.def | $(HANDOFF)/$(1)
	cp -p $(HANDOFF_LAYOUTS)/$(1)/final.gds $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_LAYOUTS)/$(1)/final.def | $(HANDOFF)/$(1)
	cp -p $(HANDOFF_LAYOUTS)/$(1)/final.v $$@

$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF_LAYOUTS)/$(1)/final.def | $(HANDOFF)/$(1)
	cp -p $(HANDOFF_LAYOUTS)/$(1)/final.spef $$@

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_LAYOUTS)/$(1)/$(1).lef | $(HANDOFF)/$(1)
	cp -p $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_LAYOUTS)/$(1)/$(1)_%.lib | $(HANDOFF)/$(1)
	cp -p $$< $$@

$(HANDOFF)/$(1)/$(1).upf: power/$(1).upf | $(HANDOFF)/$(1)
	cp -p $$< $$@

# Constraints of each mode and corner (stem MODE_CORNER), one session each
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_LAYOUTS)/$(1)/final.def constraints/$(1).sdc scripts/handoff/write_sdc.tcl \
  $(HANDOFF_WORK)/libraries.txt $($(1)_HANDOFF_BLOCK_LIBS) | $(HANDOFF)/$(1) $(HANDOFF_WORK)
	stem=$$*; corner=$$$${stem##*_}; \
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$$${stem%_*} HANDOFF_CORNER=$$$$corner HANDOFF_OUT=$$@ \
	  HANDOFF_SCRATCH=$(HANDOFF_WORK)/$(1)_$$*.written.sdc \
	  HANDOFF_LIBRARIES=$(HANDOFF_WORK)/libraries.txt \
	  HANDOFF_BLOCK_LIBS="$(if $($(1)_HANDOFF_BLOCK_LIBS),$(HANDOFF_LAYOUTS)/fru_slice/fru_slice_$$$$corner.lib)" \
	  HANDOFF_DB=$(HANDOFF_LAYOUTS)/$(1)/final.odb HANDOFF_SPEF=$(HANDOFF_LAYOUTS)/$(1)/final.spef \
	  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_RUN=$($(1)_HANDOFF_RUN) HANDOFF_COMMIT="$$(handoff_commit)" \
	  $$(call pnr_script,scripts/handoff/write_sdc.tcl) > $(HANDOFF_WORK)/$(1)_$$*.log 2>&1; \
	if ! grep -q '^write_sdc: done' $(HANDOFF_WORK)/$(1)_$$*.log; then \
	  tail -5 $(HANDOFF_WORK)/$(1)_$$*.log; rm -f $$@; exit 1; \
	fi
	grep -m1 '^write_sdc: $(1)' $(HANDOFF_WORK)/$(1)_$$*.log

# Pin view
$(HANDOFF)/$(1)/$(1)_pins.csv $(HANDOFF)/$(1)/$(1)_pins.png &: $(HANDOFF_LAYOUTS)/$(1)/final.def \
  $(HANDOFF_LAYOUTS)/$(1)/$(1).lef scripts/handoff/pin_view.py | $(HANDOFF)/$(1)
	$$(PYTHON) scripts/handoff/pin_view.py --level $(1) --def $(HANDOFF_LAYOUTS)/$(1)/final.def \
	  --lef $(HANDOFF_LAYOUTS)/$(1)/$(1).lef --netlist $(HANDOFF_LAYOUTS)/$(1)/final.v --run $($(1)_HANDOFF_RUN) \
	  --csv $(HANDOFF)/$(1)/$(1)_pins.csv --picture $(HANDOFF)/$(1)/$(1)_pins.png

# Static drop of each supply net, at the specification's power
$(HANDOFF)/$(1)/$(1)_ir_%.csv $(HANDOFF)/$(1)/$(1)_ir_%.png: $(HANDOFF_SIGNOFF)/$(1)/ir/%.voltage.csv \
  signoff/$(1).power.toml power/bumps.csv scripts/ir_map.py | $(HANDOFF)/$(1)
	$$(PYTHON) scripts/ir_map.py $$< --net $$* --sources signoff/$(1).power.toml $($(1)_HANDOFF_MAP) \
	  --title "$(1) $$*$(if $(filter fru_slice,$(1)),$$(if $$(filter VDD,$$*), (VDD_SW at the top)))" \
	  --scale $(HANDOFF_IR_SCALE) --run $($(1)_HANDOFF_RUN) \
	  --data $(HANDOFF)/$(1)/$(1)_ir_$$*.csv -o $(HANDOFF)/$(1)/$(1)_ir_$$*.png
endef
$(eval $(call handoff_level,fru_slice))
$(eval $(call handoff_level,fru_top))

# Bump view, written again from the final layouts. The committed view and sign-off's power
# sources of both levels must be the same, or the drop maps were fed elsewhere.
$(HANDOFF)/fru_top/bumps.csv $(HANDOFF)/fru_top/bumps.png &: $(HANDOFF_LAYOUTS)/fru_top/final.def \
  $(HANDOFF_LAYOUTS)/fru_slice/final.def power/bumps.py power/bumps.csv | $(HANDOFF)/fru_top $(HANDOFF_WORK)
	$(PYTHON) power/bumps.py --top-def $(HANDOFF_LAYOUTS)/fru_top/final.def \
	  --slice-def $(HANDOFF_LAYOUTS)/fru_slice/final.def --slice-feed $(SLICE_FEED) \
	  --csv $(HANDOFF)/fru_top/bumps.csv --picture $(HANDOFF)/fru_top/bumps.png \
	  --top-toml $(HANDOFF_WORK)/fru_top.power.toml --slice-toml $(HANDOFF_WORK)/fru_slice.power.toml
	status=0; \
	for pair in power/bumps.csv:$(HANDOFF)/fru_top/bumps.csv signoff/fru_top.power.toml:$(HANDOFF_WORK)/fru_top.power.toml \
	    signoff/fru_slice.power.toml:$(HANDOFF_WORK)/fru_slice.power.toml; do \
	  if ! cmp -s <(grep -v '^#' $${pair%%:*}) <(grep -v '^#' $${pair#*:}); then \
	    echo "FAIL handoff: $${pair%%:*} differs from the one the final layouts give ($${pair#*:})"; status=1; \
	  fi; \
	done; \
	if [ $$status != 0 ]; then rm -f $(HANDOFF)/fru_top/bumps.csv $(HANDOFF)/fru_top/bumps.png; exit 1; fi

# One SDC read alone into the open timer, against the level's own constraints
check_sdc = $(PYTHON) scripts/handoff/check_sdc.py --level $(1) --mode $(2) --corner $(3) --sdc $(4) \
  --original constraints/$(1).sdc --netlist $(HANDOFF_LAYOUTS)/$(1)/final.v --spef $(HANDOFF_LAYOUTS)/$(1)/final.spef \
  --libraries $(HANDOFF_WORK)/libraries.txt $(if $(filter fru_top,$(1)),--block-lib $(HANDOFF_LAYOUTS)/fru_slice/fru_slice_$(3).lib) \
  --command "$(HANDOFF_TIMER)" --out $(5)

$(HANDOFF)/$(HANDOFF_CHECK_SDC)_check.txt: $(HANDOFF)/$(HANDOFF_CHECK_SDC).sdc scripts/handoff/check_sdc.py \
  scripts/handoff/check_sdc.tcl | $(HANDOFF_WORK)
	$(call check_sdc,$(HANDOFF_CHECK_LEVEL),$(HANDOFF_CHECK_MODE),$(HANDOFF_CHECK_CORNER),$<,$(HANDOFF_WORK)/check_sdc) \
	  > $@.new; status=$$?; cat $@.new; if [ $$status != 0 ]; then rm $@.new; exit 1; fi; mv $@.new $@

# Levels and files for the manifest
handoff_level_line = level $(1) $($(1)_HANDOFF_RUN) $(HANDOFF_LAYOUTS)/$(1)/final.odb $(HANDOFF_LAYOUTS)/$(1)/final.def $(HANDOFF_SIGNOFF)/$(1)/report.json
define handoff_spec
$(file >$(1))
$(foreach level,fru_slice fru_top,$(file >>$(1),$(call handoff_level_line,$(level))))
$(foreach entry,$(HANDOFF_ENTRIES),$(file >>$(1),file $(subst |, ,$(entry))))
endef
HANDOFF_NOTES = --note "ASAP7 has one RC rule set, so each level has one extraction (SPEF), which serves every corner." \
  --note "Each SDC holds one mode at one corner, with its port delays as plain numbers." \
  --note "Drop maps are sign-off's static voltages at $(HANDOFF_IR_SCALE) times its workload power. Static drop is linear in the current."
manifest = $(PYTHON) scripts/handoff/manifest.py --root $(HANDOFF) --spec $(1) --ir-scale $(HANDOFF_IR_SCALE) $(HANDOFF_NOTES)

.PHONY: handoff handoff-bad handoff-images
handoff: $(HANDOFF_FILES) | $(HANDOFF_WORK)
	$(call handoff_spec,$(HANDOFF_WORK)/spec.txt)
	$(call manifest,$(HANDOFF_WORK)/spec.txt)

# Each check must fail on a spoiled input: the pin view on a layout without one port, the SDC
# check on an SDC without one bus's input delays, and the manifest on a sign-off report of
# another layout, on a drop map that sign-off's figure does not give, and on a database newer
# than the files
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-bad: $(filter $(HANDOFF)/fru_slice/%,$(HANDOFF_FILES)) | $(HANDOFF_BAD)
	awk '/^    - in_data\[5\] /{skip = 1} !skip {print} skip && /;$$/ {skip = 0} /^END PINS/ {exit}' \
	  $(HANDOFF_LAYOUTS)/fru_slice/final.def > $(HANDOFF_BAD)/fru_slice.def
	if $(PYTHON) scripts/handoff/pin_view.py --level fru_slice --def $(HANDOFF_BAD)/fru_slice.def \
	    --lef $(HANDOFF_LAYOUTS)/fru_slice/fru_slice.lef --netlist $(HANDOFF_LAYOUTS)/fru_slice/final.v --run spoiled \
	    --csv $(HANDOFF_BAD)/pins.csv --picture $(HANDOFF_BAD)/pins.png > $(HANDOFF_BAD)/pins.log 2>&1; then \
	  echo "FAIL handoff-bad: the pin view passed a layout without in_data[5]"; exit 1; fi
	grep 'in_data\[5\] has no pin' $(HANDOFF_BAD)/pins.log
	grep -v '^set_input_delay .*get_ports {in_data\[' $(HANDOFF)/fru_slice/fru_slice_func_slow.sdc > $(HANDOFF_BAD)/fru_slice.sdc
	if $(call check_sdc,fru_slice,func,slow,$(HANDOFF_BAD)/fru_slice.sdc,$(HANDOFF_BAD)/check_sdc) \
	    > $(HANDOFF_BAD)/check_sdc.log 2>&1; then \
	  echo "FAIL handoff-bad: the SDC check passed an SDC without in_data's input delays"; exit 1; fi
	grep -E 'unconstrained|FAIL' $(HANDOFF_BAD)/check_sdc.log | head -4
	$(call handoff_spec,$(HANDOFF_BAD)/spec.txt)
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"]["build/fru_slice/final.def"] = "0" * 64; json.dump(report, open(sys.argv[2], "w"))' \
	  $(HANDOFF_SIGNOFF)/fru_slice/report.json $(HANDOFF_BAD)/other_layout.json
	$(PYTHON) -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	  item = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VSS"][0]; \
	  item["text"] = re.sub(r"^[-0-9.eE+]+ %", "0.3 %", item["text"]); json.dump(report, open(sys.argv[2], "w"))' \
	  $(HANDOFF_SIGNOFF)/fru_slice/report.json $(HANDOFF_BAD)/other_drop.json
	touch $(HANDOFF_BAD)/newer.odb
	set -e; for spoil in other_layout:'other_layout.json read another layout' other_drop:'fru_slice_ir_VSS.csv: worst drop' \
	    newer:'older than its database .*newer.odb'; do \
	  name=$${spoil%%:*}; \
	  if [ $$name = newer ]; then \
	    sed 's|^level fru_slice \(\S*\) \S*|level fru_slice \1 $(HANDOFF_BAD)/newer.odb|' $(HANDOFF_BAD)/spec.txt; \
	  else \
	    sed 's|^\(level fru_slice .*\) \S*$$|\1 $(HANDOFF_BAD)/'$$name'.json|' $(HANDOFF_BAD)/spec.txt; \
	  fi > $(HANDOFF_BAD)/spec_$$name.txt; \
	  if $(call manifest,$(HANDOFF_BAD)/spec_$$name.txt) --output $(HANDOFF_BAD)/manifest.csv \
	      > $(HANDOFF_BAD)/manifest_$$name.log 2>&1; then \
	    echo "FAIL handoff-bad: the manifest passed a spoiled $$name"; exit 1; fi; \
	  grep -m1 "$${spoil#*:}" $(HANDOFF_BAD)/manifest_$$name.log; \
	done
	echo "PASS handoff-bad: every check failed its spoiled input"

# Pictures of the hand-off for the documents
handoff-images: $(HANDOFF_FILES)
	cp $(HANDOFF)/fru_slice/fru_slice_pins.png doc/images/pins_fru_slice.png
	cp $(HANDOFF)/fru_top/fru_top_pins.png doc/images/pins_fru_top.png
	for level in fru_slice fru_top; do for net in $$(ls $(HANDOFF)/$$level | sed -n "s/^$${level}_ir_\(.*\)\.png$$/\1/p"); do \
	  cp $(HANDOFF)/$$level/$${level}_ir_$$net.png doc/images/ir_$${level}_$${net}_handoff.png; done; done
	ls -l doc/images/pins_*.png doc/images/ir_*_handoff.png
