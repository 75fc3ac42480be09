# Simulator command lines of the scan and reset checks: poppy in four states

POPPY ?= poppy
SIM_CPUS ?= $(CPUS)

# Run a bench: $(call simulate,file list,top,seed,log,plusargs and options)
# The cell models' specify blocks are left out, so the netlist runs with zero delay.
define simulate
taskset -c $(SIM_CPUS) $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify \
  --cache $(dir $(4))cache $(5) > $(4) 2>&1
endef
