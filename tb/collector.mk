# Collector bench

# Build the collector bench and run it
# The collector alone counts past 2^24 within seconds, which the top-level bench cannot reach in its 40 seconds.
COLLECTOR_BENCH_FILE_LIST := tb/spf_collector_bench.f
COLLECTOR_BENCH_PLUSARGS := +test=carry +test=traffic~+seed=1
SIM_COLLECTOR_BUILD := $(SIM_BUILD)/collector
SIM_COLLECTOR_STAMP := $(SIM_COLLECTOR_BUILD)/bench.sha256
SIM_COLLECTOR_COMMAND = $(call sim2_build,spf_collector_tb,$(COLLECTOR_BENCH_FILE_LIST),$(SIM_COLLECTOR_BUILD)/obj)

.PHONY: sim-collector

$(SIM_COLLECTOR_STAMP): FORCE
	$(call run_stage,build,$(COLLECTOR_BENCH_FILE_LIST) $(call bench_sources,$(COLLECTOR_BENCH_FILE_LIST)),$(SIM_COLLECTOR_COMMAND))

sim-collector: $(SIM_COLLECTOR_STAMP)
	$(call bench_runs,$(SIM_COLLECTOR_BUILD)/obj/spf_collector_tb,$(COLLECTOR_BENCH_PLUSARGS),$(SIM_COLLECTOR_BUILD))
