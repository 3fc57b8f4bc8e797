POPPY ?= poppy
LOCKSTEP_THREADS ?= 1

# a run keeps about two cores busy even at one thread, so two runs go side by side
LOCKSTEP_JOBS ?= 2

# The testbench mixes the simulator's seed into its random streams, so the seed is fixed.
# $(call lockstep_sim,FILE_LIST,EXTRA OPTIONS)
lockstep_sim = $(POPPY) sim -f $(1) --top ccu_tb --timescale 1ns/1ps --seed 1 \
	--threads $(LOCKSTEP_THREADS) --build-threads $(LOCKSTEP_THREADS) $(2)

# gate level, cells without timing
lockstep_sim_gates = $(call lockstep_sim,$(1),-nospecify $(2))
