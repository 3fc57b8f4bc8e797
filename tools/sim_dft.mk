POPPY ?= poppy
DFT_THREADS ?= 2

# four-state from an unknown start, so no --two-state, -initreg or --x-initial
# $(call dft_sim,FILE_LIST,TOP,EXTRA OPTIONS)
dft_sim = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads $(DFT_THREADS) --build-threads $(DFT_THREADS) $(3)

# gate level, cells without timing
dft_sim_gates = $(call dft_sim,$(1),$(2),-nospecify $(3))

# the design's assertions are dropped from the reset test, because before the
# first reset their disable condition is unknown and they fire on the unknown state
dft_sim_reset = $(call dft_sim,$(1),$(2),--no-assert $(3))
dft_sim_reset_gates = $(call dft_sim_gates,$(1),$(2),--no-assert $(3))

dft_include = +incdir+$(1)
