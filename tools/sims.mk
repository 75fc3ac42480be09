# Simulator command lines of the scan and reset checks: poppy in four states

POPPY ?= poppy
SIM_CPUS ?= $(CPUS)

# Run a bench: $(call simulate,file list,top,seed,log,plusargs and options)
# The cell models' specify blocks are left out, so the netlist runs with zero delay.
# Verilator 5.046 was tried first on the clock-tree netlist with the kit's cell models. It took 9.5 minutes to write
# 585 C++ files (1.1 GB) and had compiled 3 of them 22 minutes later at -j 2, so the scan shift runs in poppy, which
# takes about 5 s for it and also shows unknown bits.
define simulate
taskset -c $(SIM_CPUS) $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify \
  --cache $(dir $(1))cache $(5) > $(4) 2>&1
endef
