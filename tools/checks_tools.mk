FOURSTATE_SIM = tools/fourstate.sh
BENCH_SIM = tools/bench_sim.sh
