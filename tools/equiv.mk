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

# Databases by level
fru_slice_EQUIV_DB = build/fru_slice/placed.odb
fru_top_EQUIV_DB = build/fru_top/placed.odb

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
define equiv_rules
.PHONY: $(2)
# The database is written with the placed DEF, whose rule brings it up to date
build/$(1)/placed.odb: build/$(1)/placed.def

$(2): $$($(1)_EQUIV_DB)
	rm -rf build/$(1)/equiv
	mkdir -p build/$(1)/equiv/in

	ODB_FILE=$$< PLACED_NETLIST=build/$(1)/equiv/placed.v CHECK_NETLIST=build/$(1)/equiv/in/net.v \
	  REMOVE_PORTS="$$(EQUIV_REMOVE_PORTS)" $$(PNR_EXE) -exit -no_init -threads $$(EQUIV_THREADS) \
	  tools/equiv_netlist.tcl > build/$(1)/equiv/netlist.log 2>&1 || { tail -20 build/$(1)/equiv/netlist.log; exit 1; }

	$$(SYNTH_EXE) ref --top $(1) --threads $$(EQUIV_THREADS) $$(addprefix --lib ,$$(EQUIV_LIBS)) \
	  $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) $$(addprefix --remove-port ,$$(EQUIV_REMOVE_PORTS)) \
	  --findings build/$(1)/equiv/ref.findings -o build/$(1)/equiv/in/ref.v $$($(1)_RTL) \
	  > build/$(1)/equiv/ref.log 2>&1 || { tail -20 build/$(1)/equiv/ref.log; exit 1; }

	sed -e 's|@TOP@|$(1)|' -e "s|@LIBERTY@|$$(call quoted,$$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$$(call quoted,$$($(1)_EQUIV_CLOCKS))|" -e 's|@CONTROL_RULE@|$$($(1)_EQUIV_CONTROL_RULE)|' \
	  -e "s|@HINTS@|$$$$(realpath build/$(1)/synth/stages)|" -e 's|@THREADS@|$$(EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$$(EQUIV_BUDGET_S)|' tools/equiv.yaml > build/$(1)/equiv/job.yaml

	cd $$$$(realpath build/$(1)/equiv) && timeout $$$$(( $$(EQUIV_BUDGET_S) + 300 )) \
	  $$(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; \
	  echo "$(2): eqcheck exit $$$$status"; exit $$$$status
endef

$(eval $(call equiv_rules,fru_slice,equiv-slice))
$(eval $(call equiv_rules,fru_top,equiv-top))

.DEFAULT_GOAL := $(equiv_default_goal)
