# Power intent, bumps, IR maps and the IR sum of both levels

POWER_BUILD = build/power
SIGNOFF_RUNS ?= build/signoff
PYTHON ?= python3

# Bump view and power sources, from the grids made at the floorplan
BUMP_DEFS = build/fru_top/floorplan.def build/fru_slice/floorplan.def
SLICE_FEED ?= landings

.PHONY: bumps
bumps: $(BUMP_DEFS)
	$(PYTHON) power/bumps.py --top-def build/fru_top/floorplan.def --slice-def build/fru_slice/floorplan.def \
	  --slice-feed $(SLICE_FEED) --picture doc/images/bumps.png

# Power intent against the top's layout
UPF_DEF ?= $(firstword $(wildcard build/fru_top/final.def) build/fru_top/placed.def)
UPF_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef) \
  build/fru_slice/fru_slice.lef
check_upf = CHECK_LEFS="$(UPF_LEFS)" UPF_FILE=$(1) CHECK_DEF=$(2) \
  $(call pnr_script,power/check_upf.tcl) > $(3) 2>&1; status=$$?; grep -E '^(PASS|FAIL|upf:)' $(3); exit $$status

.PHONY: upf-check upf-check-bad
upf-check: $(UPF_DEF)
	@mkdir -p $(POWER_BUILD)
	$(call check_upf,power/fru_top.upf,$(UPF_DEF),$(POWER_BUILD)/upf_check.log)

# The check must fail on power intent that leaves a loaded output unclamped, and on a
# layout in which one clamp is an OR gate
upf-check-bad: $(UPF_DEF)
	@mkdir -p $(POWER_BUILD)/bad
	cp power/fru_top.upf $(POWER_BUILD)/bad/fru_top.upf
	echo 'set_isolation iso_slice_idle -domain PD_SLICE -elements {u_slice_2/idle} -no_isolation' \
	  >> $(POWER_BUILD)/bad/fru_top.upf
	sed 's/^\( *- u_clamp_1\.g_bit\\\[5\\\]\.u_and\) AND2x2_ASAP7_75t_R/\1 OR2x2_ASAP7_75t_R/' $(UPF_DEF) \
	  > $(POWER_BUILD)/bad/fru_top.def
	grep -q 'u_clamp_1.g_bit.*5.*u_and OR2x2' $(POWER_BUILD)/bad/fru_top.def
	if ( $(call check_upf,$(POWER_BUILD)/bad/fru_top.upf,$(UPF_DEF),$(POWER_BUILD)/bad/upf_intent.log) ); then \
	  echo "FAIL upf-check-bad: the check passed an unclamped output"; exit 1; fi
	if ( $(call check_upf,power/fru_top.upf,$(POWER_BUILD)/bad/fru_top.def,$(POWER_BUILD)/bad/upf_layout.log) ); then \
	  echo "FAIL upf-check-bad: the check passed an OR gate as a clamp"; exit 1; fi
	echo "PASS upf-check-bad: the check failed both spoiled inputs"

# IR maps of each rail at each level
IR_MAPS = doc/images/ir_fru_slice_VDD.png doc/images/ir_fru_slice_VSS.png \
  doc/images/ir_fru_top_VDD.png doc/images/ir_fru_top_VDD_SW.png doc/images/ir_fru_top_VSS.png
.PHONY: ir-maps
ir-maps: $(IR_MAPS)

doc/images/ir_fru_slice_%.png: $(SIGNOFF_RUNS)/fru_slice/ir/%.voltage.csv signoff/fru_slice.power.toml power/bumps.csv
	$(PYTHON) scripts/ir_map.py $< --net $* --title "fru_slice $*$(if $(filter VDD,$*), (VDD_SW at the top))" \
	  --sources signoff/fru_slice.power.toml --bin 1 --width 8 -o $@

doc/images/ir_fru_top_%.png: $(SIGNOFF_RUNS)/fru_top/ir/%.voltage.csv signoff/fru_top.power.toml power/bumps.csv
	$(PYTHON) scripts/ir_map.py $< --net $* --title "fru_top $*" \
	  --sources signoff/fru_top.power.toml --bin 2 --width 10 -o $@

# The top's drop on the slices' rails with each slice's current entering through its supply
# pins. It stands in for the sign-off command's figures on VDD_SW and VSS, which take each
# slice's current at the middle of its pin straps (power/README.rst, IR drop).
IR_SLICES = $(POWER_BUILD)/ir_slices
top_ir_limit = $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/fru_top.limits.toml", "rb"))["limits"]["ir_drop_pct"])')
slice_power_mw = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(SIGNOFF_RUNS)/fru_slice/report.json"))["figures"]["power_mw"])')
ir_slices = IR_OUT=$(1) IR_DB=build/fru_top/final.odb IR_SLICE_MW=$(slice_power_mw) IR_SLICE_SCALE=$(2) \
  IR_POWER=$(SIGNOFF_RUNS)/fru_top/power/instances.tsv IR_SOURCES=signoff/fru_top.power.toml \
  IR_NETS="VDD_SW VSS VDD" IR_LIMIT_PCT=$(top_ir_limit) $(call pnr_script,power/ir_slices.tcl) > $(1).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)' $(1).log; grep -q '^ir_slices: done' $(1).log || status=1

.PHONY: ir-slices ir-slices-bad
ir-slices: build/fru_top/final.odb
	@mkdir -p $(POWER_BUILD)
	$(call ir_slices,$(IR_SLICES),1); exit $$status

# Four times the slices' power must fail on VDD_SW
ir-slices-bad: build/fru_top/final.odb
	@mkdir -p $(POWER_BUILD)/bad
	$(call ir_slices,$(POWER_BUILD)/bad/ir_slices,4); \
	if grep -q '^FAIL ir_slices VDD_SW' $(POWER_BUILD)/bad/ir_slices.log; then \
	  echo "PASS ir-slices-bad: the check failed four times the slices' power"; \
	else echo "FAIL ir-slices-bad: the check passed four times the slices' power"; exit 1; fi

# Drops of both levels added on each rail, the top's on VDD_SW and VSS from the stand-in
.PHONY: check-ir-sum check-ir-sum-bad
check-ir-sum:
	$(PYTHON) scripts/ir_sum.py --slice $(SIGNOFF_RUNS)/fru_slice/report.json --top $(SIGNOFF_RUNS)/fru_top/report.json \
	  --top-slices $(IR_SLICES)/summary.txt

# The sum must fail when the slice's VSS drop is raised to 3% in a copy of its report
check-ir-sum-bad:
	@mkdir -p $(POWER_BUILD)/bad
	$(PYTHON) -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	  items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VSS"]; \
	  items[0]["text"] = re.sub(r"^[-0-9.eE+]+ %", "3 %", items[0]["text"]); \
	  json.dump(report, open(sys.argv[2], "w"))' \
	  $(SIGNOFF_RUNS)/fru_slice/report.json $(POWER_BUILD)/bad/fru_slice.report.json
	if $(PYTHON) scripts/ir_sum.py --slice $(POWER_BUILD)/bad/fru_slice.report.json \
	    --top $(SIGNOFF_RUNS)/fru_top/report.json --top-slices $(IR_SLICES)/summary.txt; then \
	  echo "FAIL check-ir-sum-bad: the sum passed a slice drop of 3%"; exit 1; \
	else echo "PASS check-ir-sum-bad: the sum failed the raised drop"; fi
