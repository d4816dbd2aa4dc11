# Four-state simulation of the top-level bench, included by the top Makefile

SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_RUNS = workload:1 foveated:1 foveated:2 edges:1 power:1 abort:1 resets:1 resets:2 errors:1 stress:1 rates:38 meeting:1

# The kit's SRAM models OR a write into the old word; the bench runs on plain writes
build/sim/kit/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

SIM_RAMS = build/sim/kit/fakeram_256x64.v build/sim/kit/fakeram_256x128.v build/sim/kit/fakeram7_256x256.v

.PHONY: bench-four-state
bench-four-state: $(SIM_RAMS)
	@mkdir -p build/sim
	set -e; for run in $(SIM_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; \
	  $(SIM_EXE) sim --threads 1 --timescale 1ps/1ps -nospecify -f tb/files.f $(SIM_CELLS) $(SIM_RAMS) \
	    --top fru_tb --seed $$seed +test=$$name +seed=$$seed +period_ns=0.7407 > build/sim/$$name.$$seed.log 2>&1 \
	    || { tail -5 build/sim/$$name.$$seed.log; exit 1; }; \
	  grep -q '^BENCH PASS' build/sim/$$name.$$seed.log || { tail -5 build/sim/$$name.$$seed.log; exit 1; }; \
	  echo "$$name $$seed: $$(grep '^BENCH' build/sim/$$name.$$seed.log | tail -1)"; \
	done
