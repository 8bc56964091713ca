SIM_THREADS := 4

# netlist in four states: $(call simulate_netlist,FILES.f,TOP,LOG,SEED,PLUSARGS)
# The cell models' specify blocks are left out, so the netlist runs with zero
# delays and every register starts unknown.
define simulate_netlist
$(SIM) -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --seed $(4) $(5) > $(3) 2>&1
endef
