# four states, registers start unknown
POPPY := poppy sim --threads 4 --build-threads 4

# file list, top, seed, plusargs
sim_rtl = $(POPPY) -f $(1) --top $(2) --seed $(3) $(4)

# Gate level with the kit's cell models. Their specify blocks hold only zero delays and zero-width checks,
# so they are left out and every cell switches in the same time step.
sim_netlist = $(POPPY) -nospecify -f $(1) --top $(2) --seed $(3) $(4)

# stream count of the design under test in the testbench, in place of the RTL's default
sim_streams = +define+DRU_NUM_STREAMS=$(1)

# the testbench's repair runs, which the sign-off bench leaves out of its build
sim_repair_runs = +define+DRU_REPAIR_RUNS

# hierarchical names of a flat netlist, for monitors that look inside the design under test
sim_flat_netlist = +define+DRU_FLAT_NETLIST
