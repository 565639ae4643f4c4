# Torgau-ROB build and check targets. Long runs go under build/, which may be a link.

SIGNOFF ?= signoff
LEVELS := context_store torgau_rob
FLOW := $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: ci bench early flow-ci model signoff views bumps chains units xcheck bist-sim clean

# CONTINUOUS INTEGRATION
# The partition is placed and held to its floorplan targets; both levels run their bench and
# their early constraint checks.
ci: units bench flow-ci early

# Unit benches on Verilator, about two minutes
units:
	scripts/unit_benches.sh build/units

# Four-state check of the control outputs, and BIST from the TAP and AXI. Both run on the RTL, or on
# NETLIST and PARTITION when given (a Verilog netlist, or a database to write one from), with the
# RTL standing in for the level that is not given.
SIM_LEVELS = $(if $(NETLIST),$(if $(filter %.odb,$(NETLIST)),-d,-n) $(NETLIST)) \
  $(if $(PARTITION),$(if $(filter %.odb,$(PARTITION)),-p,-m) $(PARTITION))

xcheck:
	scripts/block_sim.sh -t xcheck -o build/xcheck $(SIM_LEVELS)

bist-sim:
	scripts/block_sim.sh -t bist -o build/bist $(SIM_LEVELS)

# SLVT share and hold-buffer share of a level's database (SHARES_STAGE, the final one by default)
SHARES_STAGE ?= 6_final
shares-%:
	SHARES_ODB=build/flow-$*/results/asap7/$*/base/$(SHARES_STAGE).odb openroad -no_init -exit scripts/cell_shares.tcl

# Mutants rebuild the bench once each, so they get most of the machine. Coverage is held to its
# bar from the RTL freeze on.
bench:
	$(SIGNOFF) run signoff/context_store.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci-context_store
	$(SIGNOFF) run signoff/torgau_rob.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci-torgau_rob

flow-ci:
	$(FLOW) place-context_store

early:
	$(SIGNOFF) run signoff/context_store.toml --early build/flow-context_store/results/asap7/context_store/base/3_3_place_gp.odb
	$(FLOW) synth-torgau_rob
	$(SIGNOFF) run signoff/torgau_rob.toml --early build/flow-torgau_rob/results/asap7/torgau_rob/base/1_2_yosys.v

# ORDER PROTOCOL MODELS
model:
	$(MAKE) --no-print-directory -f model/model.mk

# FLOW STAGES
synth-% floorplan-% place-% cts-% grt-% route-% final-% check-% clean-%:
	$(FLOW) $@

views:
	$(FLOW) views-context_store

# The scan chain definitions that the flow writes, copied into scan/ for the hand-off
chains:
	cp build/flow-context_store/results/asap7/context_store/base/context_store_scan_chains.txt \
	  build/flow-torgau_rob/results/asap7/torgau_rob/base/torgau_rob_scan_chains.txt scan/

# The top's IR sources, one a bump, from its floorplan's M9 straps
bumps:
	$(FLOW) floorplan-torgau_rob
	BUMP_ODB=build/flow-torgau_rob/results/asap7/torgau_rob/base/2_floorplan.odb \
	  BUMP_OUT=signoff/torgau_rob.bumps.toml openroad -no_init -exit scripts/bump_sources.tcl

# FULL SIGN-OFF
# Hours long; its failures are the next work. The top is built on the routed partition's views,
# and the project's own simulations run on both final netlists. Every step runs even where an
# earlier one failed, and the target fails if any did.
STORE_FINAL := build/flow-context_store/results/asap7/context_store/base
TOP_FINAL := build/flow-torgau_rob/results/asap7/torgau_rob/base

signoff:
	status=0; \
	$(FLOW) final-context_store || status=1; \
	$(FLOW) views-context_store STORE_VIEW_STAGE=6_final || status=1; \
	$(FLOW) final-torgau_rob STORE_VIEW_STAGE=6_final || status=1; \
	$(SIGNOFF) run signoff/context_store.toml || status=1; \
	$(SIGNOFF) run signoff/torgau_rob.toml || status=1; \
	scripts/scan_shift_sim.sh -o build/scan_shift -d $(TOP_FINAL)/6_final.odb -c $(TOP_FINAL)/torgau_rob_scan_chains.txt \
	  -p $(STORE_FINAL)/6_final.odb -q $(STORE_FINAL)/context_store_scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xcheck NETLIST=$(TOP_FINAL)/6_final.odb PARTITION=$(STORE_FINAL)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory bist-sim NETLIST=$(TOP_FINAL)/6_final.odb PARTITION=$(STORE_FINAL)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory shares-context_store shares-torgau_rob || status=1; \
	exit $$status

clean:
	rm -rf build/flow-* build/signoff
