# Torgau-ROB build and check targets. Long runs go under build/, which may be a link.

SIGNOFF ?= signoff
LEVELS := context_store torgau_rob
FLOW := $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: ci bench early flow-ci model signoff views bumps chains units xcheck bist-sim flat-timing gds-check clean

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
	$(MAKE) --no-print-directory scan-report || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory gds-check || status=1; \
	exit $$status

# GDS AGAINST DATABASE
# Written as the stand-in for the sign-off's LVS of the top while that did not finish on this machine
# (routing trial 5; on routing trial 7 it ended): the top's GDS holds every instance of its final database at the same origin and orientation,
# and a label for every port inside its pin. It traces no wire (scripts/gds_db_compare.py).
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds-check:
	mkdir -p build/gds_check
	GDS_ODB=$(TOP_FINAL)/6_final.odb GDS_TABLE=build/gds_check/torgau_rob.tsv \
	  openroad -no_init -exit scripts/gds_db_dump.tcl > build/gds_check/torgau_rob_dump.log 2>&1 \
	  || { tail -n 3 build/gds_check/torgau_rob_dump.log; exit 1; }
	$(GDS_PYTHON) scripts/gds_db_compare.py build/gds_check/torgau_rob.tsv $(TOP_FINAL)/6_final.gds torgau_rob \
	  > build/gds_check/torgau_rob.txt; status=$$?; cat build/gds_check/torgau_rob.txt; exit $$status

# FLAT TIMING
# Both levels' netlists linked, with the partition's SPEF read below each of its instances, in one
# sta session for each mode and corner, because with several corners loaded a generated clock's
# latency mixes them. A netlist given as a database is written out first.
# FLAT_PARASITICS=placement estimates both levels' parasitics from their placed databases instead,
# and FLAT_PARASITICS=none times ideal wires. Both are estimates for trial runs only.
TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
STORE_NETLIST ?= $(STORE_FINAL)/6_final.v
TOP_SPEF ?= $(TOP_FINAL)/6_final.spef
STORE_SPEF ?= $(STORE_FINAL)/6_final.spef
FLAT_PARASITICS ?= spef
FLAT_CONFIG := signoff/torgau_rob.toml
FLAT_OUT := build/flat_timing
FLAT_MODES ?= $(shell python3 -c 'import sys, tomllib; \
  print(*(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb")).get("mode", [])))' $(FLAT_CONFIG))

# Liberty as the top's flow takes it from the platform, for its own threshold voltages
FLOW_HOME ?= /opt/orfs/flow
flow_setting = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/torgau_rob/config.mk WORK_HOME=$(CURDIR)/build/flow-torgau_rob \
  print-$(1) | sed -n 's/^$(1): //p')

flat_netlist = $(if $(filter %.odb,$(1)),$(FLAT_OUT)/$(2).v,$(1))
flat_spef = $(if $(filter placement,$(FLAT_PARASITICS)),$(FLAT_OUT)/$(2).spef,$(if $(filter none,$(FLAT_PARASITICS)),,$(1)))
flat_level = $(if $(filter %.odb,$(1)), \
  echo "flat-timing: writing $(FLAT_OUT)/$(2).v from $(1)"; \
  FLAT_ODB=$(1) FLAT_VERILOG=$(FLAT_OUT)/$(2).v PLATFORM_DIR=$$platform \
  $(if $(filter placement,$(FLAT_PARASITICS)),FLAT_SPEF=$(FLAT_OUT)/$(2).spef FLAT_LIBERTY="$$slow") \
  openroad -no_init -threads 2 -exit scripts/flat_netlist.tcl >$(FLAT_OUT)/$(2)_netlist.log 2>&1 \
  || { tail -n 3 $(FLAT_OUT)/$(2)_netlist.log; exit 1; };)

flat-timing:
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	@platform="$(call flow_setting,PLATFORM_DIR)"; \
	macros="$$platform/lib/NLDM/fakeram7_64x256.lib $$platform/lib/NLDM/fakeregfile_128x64.lib"; \
	slow="$(call flow_setting,WC_NLDM_LIB_FILES) $$macros"; \
	fast="$(call flow_setting,BC_NLDM_LIB_FILES) $$macros"; \
	if [ -z "$(strip $(FLAT_MODES))" ]; then echo "flat-timing: no modes in $(FLAT_CONFIG)"; exit 1; fi; \
	if [ "$(FLAT_PARASITICS)" = placement ]; then \
	  case "$(TOP_NETLIST) $(STORE_NETLIST)" in \
	    *.odb\ *.odb) ;; \
	    *) echo "flat-timing: FLAT_PARASITICS=placement needs both netlists as placed databases (.odb)"; exit 1 ;; \
	  esac; \
	fi; \
	$(call flat_level,$(TOP_NETLIST),top) \
	$(call flat_level,$(STORE_NETLIST),context_store) \
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then liberty=$$slow; else liberty=$$fast; fi; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBERTY="$$liberty" FLAT_PARASITICS=$(FLAT_PARASITICS) \
	    FLAT_CONFIG=$(FLAT_CONFIG) FLAT_OUT=$(FLAT_OUT) \
	    TOP_NETLIST=$(call flat_netlist,$(TOP_NETLIST),top) STORE_NETLIST=$(call flat_netlist,$(STORE_NETLIST),context_store) \
	    TOP_SPEF=$(call flat_spef,$(TOP_SPEF),top) STORE_SPEF=$(call flat_spef,$(STORE_SPEF),context_store) \
	      sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl >$(FLAT_OUT)/$${mode}_$${corner}.log 2>&1 \
	      || status=1; \
	    grep -h '^flat_timing: \(PASS\|FAIL\)\|^Error' $(FLAT_OUT)/$${mode}_$${corner}.log; \
	    cat $(FLAT_OUT)/$${mode}_$${corner}.fig >>$(FLAT_OUT)/figures.txt 2>/dev/null \
	      || echo "$$mode $$corner did not finish, see $(FLAT_OUT)/$${mode}_$${corner}.log" >>$(FLAT_OUT)/figures.txt; \
	  done; \
	done; \
	exit $$status

clean:
	rm -rf build/flow-* build/signoff

# SCAN REPORT
# Chains at each level, with the scan wire judged by routed metal on the final database
.PHONY: scan-report
scan-report:
	status=0; \
	for level in $(LEVELS); do \
	  results=build/flow-$$level/results/asap7/$$level/base; \
	  SCAN_WIRE=routed SCAN_ODB=$$results/6_final.odb SCAN_CHAIN_FILE=$$results/$${level}_scan_chains.txt \
	    openroad -no_init -threads 2 -exit scripts/scan_report.tcl || status=1; \
	done; \
	exit $$status
