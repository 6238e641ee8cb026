# ----------------------------------------------------------------------
# sim.mk               Simulator command lines
# ----------------------------------------------------------------------

# Four-state simulation: compile and run in one call, on two threads
BENCH_SIM         := poppy
BENCH_SIM_RUN      = $(BENCH_SIM) sim --threads 1 --build-threads 2 -f tb/bench.f --top dmu_tb
BENCH_SIM_DEFINE   = -D

# Final netlists from X, with the kit's cell models and no specify blocks
NETLIST_SIM_RUN    = $(BENCH_SIM) sim --threads 1 --build-threads 2 -nospecify
