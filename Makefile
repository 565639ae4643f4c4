SIGNOFF ?= signoff
LEVELS := context_store torgau_rob
FLOW := $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: ci bench early flow-ci model signoff views bumps chains units xcheck bist-sim flat-timing gds-check clean

# CONTINUOUS INTEGRATION
# The partition is placed and held to its floorplan targets, and both levels run their bench and
# their early constraint checks.
ci: units bench flow-ci early

# Unit benches on Verilator, about two minutes, and the metal spacing deck on its two test layouts
units:
	scripts/unit_benches.sh build/units
	tests/decks/check_metal_spacing.sh build/deck-test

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
chains: scan-definitions
	cp build/flow-context_store/results/asap7/context_store/base/context_store_scan_chains.txt \
	  build/flow-torgau_rob/results/asap7/torgau_rob/base/torgau_rob_scan_chains.txt scan/

# SCAN CHAIN DEFINITIONS
# Each level's chains traced in its final database against the flow's chain file. The top's file
# takes the lengths of the chains through the partitions from the partition's chain file.
.PHONY: scan-definitions
scan-definitions:
	for level in $(LEVELS); do \
	  results=build/flow-$$level/results/asap7/$$level/base; \
	  SCAN_ODB=$$results/6_final.odb SCAN_CHAIN_FILE=$$results/$${level}_scan_chains.txt \
	  SCAN_PARTITION_CHAIN_FILE=$(STORE_FINAL)/context_store_scan_chains.txt \
	  SCAN_DEFINITIONS=scan/$${level}_scan_definitions.txt \
	    openroad -no_init -threads 2 -exit scripts/scan_definitions.tcl || exit 1; \
	done

# The top's IR sources, one a bump, from its floorplan's M9 straps
bumps:
	$(FLOW) floorplan-torgau_rob
	BUMP_ODB=build/flow-torgau_rob/results/asap7/torgau_rob/base/2_floorplan.odb \
	  BUMP_OUT=signoff/torgau_rob.bumps.toml openroad -no_init -exit scripts/bump_sources.tcl

# FULL SIGN-OFF
# Hours long, and its failures are the next work. Each level's routed database is repaired on the
# sign-off's own parasitics of it (eco-NAME), and the top is built on the repaired partition's
# views. The project's own simulations run on both final netlists. Every step runs even where an
# earlier one failed, and the target fails if any did.
STORE_FINAL := build/flow-context_store/results/asap7/context_store/base
TOP_FINAL := build/flow-torgau_rob/results/asap7/torgau_rob/base
ECO_PARASITICS := build/signoff-eco

signoff:
	status=0; \
	$(FLOW) final-context_store || status=1; \
	$(SIGNOFF) run signoff/context_store.toml --only parasitics --out $(ECO_PARASITICS)/context_store || status=1; \
	$(FLOW) eco-context_store ECO_SIGNOFF=$(ECO_PARASITICS)/context_store || status=1; \
	$(FLOW) views-context_store STORE_VIEW_STAGE=6_final || status=1; \
	$(FLOW) final-torgau_rob STORE_VIEW_STAGE=6_final || status=1; \
	$(SIGNOFF) run signoff/torgau_rob.toml --only parasitics --out $(ECO_PARASITICS)/torgau_rob || status=1; \
	$(FLOW) eco-torgau_rob ECO_SIGNOFF=$(ECO_PARASITICS)/torgau_rob || status=1; \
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
# Stand-in for the sign-off's LVS of the top, which did not finish on this machine in routing
# trial 5 (it ended in routing trial 7). The top's GDS must hold every instance of its final
# database at the same origin and orientation, and a label for every port inside its pin. No wire
# is traced.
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

# HAND-OFF VIEWS
# Every view of both levels from their final databases, under build/handoff with a manifest. The
# GDS, netlist and SPEF are the final stage's own files beside each database. The platform's
# extraction rules hold one model, so that one SPEF serves every corner. Liberty and LEF come from
# write_views.tcl, one corner a session, and the partition's are written first because the top's
# Liberty is written with them.
.PHONY: handoff
HANDOFF := build/handoff
HANDOFF_STORE_ODB ?= $(STORE_FINAL)/6_final.odb
HANDOFF_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
HANDOFF_CORNERS := SS TT FF
handoff_modes = $(shell python3 -c 'import sys, tomllib; \
  print(*(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' signoff/$(1).toml)
handoff_libs = '$$($(2)_NLDM_LIB_FILES) $(if $(filter torgau_rob,$(1)),$$(MEMORY_LIBS) \
  $(CURDIR)/$(HANDOFF)/context_store/context_store_$(3).lib,$$(ADDITIONAL_LIBS))'
handoff_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(HANDOFF)/work \
  RESULTS_DIR=$(CURDIR)/$(HANDOFF)/$(1) NUM_CORES=2 SS_LIB_FILES=$(call handoff_libs,$(1),WC,SS) \
  TT_LIB_FILES=$(call handoff_libs,$(1),TC,TT) FF_LIB_FILES=$(call handoff_libs,$(1),BC,FF) run

define handoff_inputs
test -n "$(call handoff_modes,$(1))" || { echo "handoff: no modes in signoff/$(1).toml"; exit 1; }
for file in $(2) $(addprefix $(basename $(2)),.v .spef .gds); do \
  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
  test ! $$file -ot $(2) || { echo "handoff: $$file is older than $(2)"; exit 1; }; \
done
endef

# Each mode's SDC is resolved on the routed database with the slow and fast corners loaded, so
# that its port budgets stand on the register nearest the tree's mean arrival at both.
define handoff_level
mkdir -p $(HANDOFF)/$(1)
cp $(basename $(2)).gds $(HANDOFF)/$(1)/$(1).gds
cp $(basename $(2)).v $(HANDOFF)/$(1)/$(1).v
for corner in $(HANDOFF_CORNERS); do cp $(basename $(2)).spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; done
for corner in $(HANDOFF_CORNERS); do \
  $(call handoff_run,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
    VIEW_SOURCE=$(abspath $(2)) VIEW_CORNER=$$corner >/dev/null \
    || { tail -n 5 $(HANDOFF)/work/logs/asap7/$(1)/base/views_$$corner.log; exit 1; }; \
done
for mode in $(call handoff_modes,$(1)); do \
  $(call handoff_run,$(1)) CORNERS='SS FF' RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
    HANDOFF_SOURCE=$(abspath $(2)) HANDOFF_MODE=$$mode HANDOFF_CONSTRAINTS=$(CURDIR)/constraints/$(1).sdc \
    HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/$(1)/$(1)_$$mode.sdc >/dev/null \
    || { tail -n 5 $(HANDOFF)/work/logs/asap7/$(1)/base/sdc_$$mode.log; exit 1; }; \
done
endef

handoff:
	$(call handoff_inputs,context_store,$(HANDOFF_STORE_ODB))
	$(call handoff_inputs,torgau_rob,$(HANDOFF_TOP_ODB))
	rm -rf $(HANDOFF)
	$(call handoff_level,context_store,$(HANDOFF_STORE_ODB))
	$(call handoff_level,torgau_rob,$(HANDOFF_TOP_ODB))
	python3 scripts/handoff_manifest.py $(HANDOFF) --corners $(HANDOFF_CORNERS) \
	  --level context_store $(HANDOFF_STORE_ODB) '$(call handoff_modes,context_store)' \
	  --level torgau_rob $(HANDOFF_TOP_ODB) '$(call handoff_modes,torgau_rob)'
