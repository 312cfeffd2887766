# simulation runs of the own checks: a file list, a top and the testbench's plusargs. Every run is four-state,
# so registers start unknown. The source gets the build's shard count, and a netlist runs without its specify
# blocks.
SIM_THREADS ?= 4
simulate_rtl = $(SIMULATE) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -G SHARDS=$(SHARDS) -f $(1) \
  --top $(2) $(3)
simulate_netlist = $(SIMULATE) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) \
  $(3)
# the design's testbench, whose top has no parameters: the source keeps its default shard count
simulate_bench = $(SIMULATE) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) $(3)
