# Equivalence of each level's placed netlist with the RTL, included by the top Makefile

# The including Makefile keeps its own default goal
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_THREADS = 4
EQUIV_BUDGET_S = 600

# Slow-corner libraries, as synthesis reads them
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(EQUIV_LIB_DIR)/$(ram).lib)

# Databases by level: the placed one (CI), and the final one after routing and the ECO stage
fru_slice_EQUIV_DB = build/fru_slice/placed.odb
fru_top_EQUIV_DB = build/fru_top/placed.odb
fru_slice_FINAL_EQUIV_DB = build/fru_slice/final.odb
fru_top_FINAL_EQUIV_DB = build/fru_top/final.odb

# Clocks by level. With two clocks the control rule has to be off, so glitches and
# crossings at the top are left to the timing and crossing checks.
fru_slice_EQUIV_CLOCKS = clk
fru_slice_EQUIV_CONTROL_RULE = on
fru_top_EQUIV_CLOCKS = clk_core clk_reg
fru_top_EQUIV_CONTROL_RULE = off

# Scan is held off, so the chains' outputs are taken off both sides
EQUIV_REMOVE_PORTS = scan_out

# Job lists
comma = ,
empty =
space = $(empty) $(empty)
quoted = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

# The check runs in the real folder, since eqcheck refuses a path through a symbolic link
# (build/ is one), and its inputs lie one folder below. Only exit 0 passes.
# Each database is written with its DEF, whose rule brings it up to date
build/fru_slice/placed.odb: build/fru_slice/placed.def
build/fru_top/placed.odb: build/fru_top/placed.def
build/fru_slice/final.odb: build/fru_slice/final.def
build/fru_top/final.odb: build/fru_top/final.def

# Arguments: level, target, database, folder under build/LEVEL
define equiv_rules
.PHONY: $(2)
$(2): $(3)
	rm -rf build/$(1)/$(4)
	mkdir -p build/$(1)/$(4)/in

	ODB_FILE=$$< PLACED_NETLIST=build/$(1)/$(4)/placed.v CHECK_NETLIST=build/$(1)/$(4)/in/net.v \
	  REMOVE_PORTS="$$(EQUIV_REMOVE_PORTS)" $$(PNR_EXE) -exit -no_init -threads $$(EQUIV_THREADS) \
	  tools/equiv_netlist.tcl > build/$(1)/$(4)/netlist.log 2>&1 || { tail -20 build/$(1)/$(4)/netlist.log; exit 1; }

	$$(SYNTH_EXE) ref --top $(1) --threads $$(EQUIV_THREADS) $$(addprefix --lib ,$$(EQUIV_LIBS)) \
	  $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) $$(addprefix --remove-port ,$$(EQUIV_REMOVE_PORTS)) \
	  --findings build/$(1)/$(4)/ref.findings -o build/$(1)/$(4)/in/ref.v $$($(1)_RTL) \
	  > build/$(1)/$(4)/ref.log 2>&1 || { tail -20 build/$(1)/$(4)/ref.log; exit 1; }

	sed -e 's|@TOP@|$(1)|' -e "s|@LIBERTY@|$$(call quoted,$$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$$(call quoted,$$($(1)_EQUIV_CLOCKS))|" -e 's|@CONTROL_RULE@|$$($(1)_EQUIV_CONTROL_RULE)|' \
	  -e "s|@HINTS@|$$$$(realpath build/$(1)/synth/stages)|" -e 's|@THREADS@|$$(EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$$(EQUIV_BUDGET_S)|' tools/equiv.yaml > build/$(1)/$(4)/job.yaml

	cd $$$$(realpath build/$(1)/$(4)) && timeout $$$$(( $$(EQUIV_BUDGET_S) + 300 )) \
	  $$(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; \
	  echo "$(2): eqcheck exit $$$$status"; exit $$$$status
endef

$(eval $(call equiv_rules,fru_slice,equiv-slice,$(fru_slice_EQUIV_DB),equiv))
$(eval $(call equiv_rules,fru_top,equiv-top,$(fru_top_EQUIV_DB),equiv))
$(eval $(call equiv_rules,fru_slice,equiv-slice-final,$(fru_slice_FINAL_EQUIV_DB),equiv_final))
$(eval $(call equiv_rules,fru_top,equiv-top-final,$(fru_top_FINAL_EQUIV_DB),equiv_final))

.DEFAULT_GOAL := $(equiv_default_goal)
