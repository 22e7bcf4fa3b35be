# simulation: Poppy in four states; a netlist runs with its cells' timing paths and checks off
SEED ?= 1
SIMULATE = poppy sim --threads $(THREADS) --timescale 1ns/1ps --seed $(SEED) -f $(1) --top $(2)
SIMULATE_NETLIST = poppy sim --threads $(THREADS) --timescale 1ns/1ps -nospecify -f $(1) --top $(2)
