# rsd build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/rsd.toml

.PHONY: all model-test cases cases-check bench mutants ci signoff signoff-run figures figure-tests clean
.PHONY: utilization-floorplan utilization-routed cell-count clock-tree idle-power scan-flush reset-sim

all: place

include flow/flow.mk

# Reference model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# Bench cases from the model
cases:
	$(PYTHON) tests/cases/generate.py

cases-check:
	$(PYTHON) tests/cases/generate.py --check

# Bench on the RTL, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Own figure scripts, for what the sign-off command does not measure. Those
# that need no routing read the newest of the tree and final databases. The
# clock tree is measured on sign-off's slow-corner extraction where it exists,
# else on the flow's extraction of the final database.
# VARIANT=eco runs them on the ECO revision's final database.
VARIANT ?= base
FIGURE_RESULTS = $(FLOW_WORK)/results/sky130hd/rsd/$(VARIANT)
FINAL_ODB = $(FIGURE_RESULTS)/6_final.odb
FIGURE_ODB ?= $(lastword $(wildcard $(FIGURE_RESULTS)/4_1_cts.odb $(FIGURE_RESULTS)/6_final.odb))
SIGNOFF_SPEF = build/signoff/rsd-$(VARIANT)/parasitics/ss_100C_1v60.spef

utilization-floorplan:
	$(PYTHON) scripts/utilization.py --stage floorplan

utilization-routed:
	$(PYTHON) scripts/utilization.py --stage routed --odb $(FINAL_ODB)

cell-count:
	$(PYTHON) scripts/cell_count.py --odb $(FIGURE_ODB)

clock-tree:
	$(PYTHON) scripts/clock_tree.py --odb $(FIGURE_ODB) \
	  $(if $(wildcard $(SIGNOFF_SPEF)),--spef $(SIGNOFF_SPEF),$(if $(findstring 6_final,$(FIGURE_ODB)),--spef $(FIGURE_RESULTS)/6_final.spef))

idle-power:
	$(PYTHON) scripts/idle_power.py --odb $(FIGURE_ODB)

scan-flush:
	$(PYTHON) scripts/scan_flush.py $(FIGURE_ODB)

reset-sim:
	$(PYTHON) scripts/reset_sim.py $(FIGURE_ODB)

# Run every figure script and fail at the end if any failed
FIGURES = utilization-floorplan utilization-routed cell-count clock-tree idle-power scan-flush reset-sim
figures:
	@failed=""; for target in $(FIGURES); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "figures failed:$$failed"; exit 1; fi; echo "figures: all passed"

# Bad inputs that each figure script must fail on
figure-tests:
	$(PYTHON) tests/cases/floorplan_flipped_macro.py
	$(PYTHON) tests/cases/floorplan_open_gap.py
	$(PYTHON) tests/cases/figures_extra_cells.py
	$(PYTHON) tests/cases/clock_tree_late_sink.py --odb $(FIGURE_ODB)
	$(PYTHON) scripts/scan_flush.py $(FIGURE_ODB) --cut-chain 3
	$(PYTHON) scripts/reset_sim.py $(FIGURE_ODB) --cut-reset out_valid
	$(PYTHON) scripts/reset_sim.py $(FIGURE_ODB) --reset-x
	$(PYTHON) scripts/idle_power.py --odb $(FIGURE_ODB) --idle-run workload; test $$? -eq 1

# The whole sign-off of both revisions: the base's flow to GDS and the ECO
# on its routed database, then the sign-off command and the figures on each.
# Every verdict and figure is reported before failing.
ECO_SIGNOFF_CONFIG = signoff/rsd_eco.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS = build/logs

signoff-run: finish
	signoff run $(SIGNOFF_CONFIG)

# Run the base's sign-off and figures beside the ECO's flow, which only reads
# the base's final database, and print their log once the ECO's flow is done
signoff: finish
	@mkdir -p $(SIGNOFF_LOGS); \
	{ status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory figures VARIANT=base || status=1; \
	  exit $$status; } > $(SIGNOFF_LOGS)/signoff_base.log 2>&1 & \
	base=$$!; \
	echo "signoff: base sign-off and figures in the background, log in $(SIGNOFF_LOGS)/signoff_base.log"; \
	status=0; \
	$(MAKE) --no-print-directory eco-flow || status=1; \
	wait $$base || status=1; \
	echo "== base sign-off and figures"; \
	cat $(SIGNOFF_LOGS)/signoff_base.log; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory figures VARIANT=eco || status=1; \
	exit $$status

# Release of both revisions in one command, from a clean checkout with an
# empty build folder: the flows, each revision's sign-off record, figures,
# release sign-off and hand-off views (scripts/release.sh). Every verdict and
# figure is reported before it fails. RELEASE_RESUME=1 goes on from what the
# build folder holds.
RELEASE_RESUME ?= 0
.PHONY: release
release:
	RELEASE_RESUME=$(RELEASE_RESUME) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/release.sh

# Everything that CI runs
ci:
	bash .ci/run

clean: flow-clean

# ECO revision's RTL and bench, patched onto copies of the base
# Patches must apply exactly (no fuzz), so that a base change under a hunk
# stops the build instead of landing the hunk in the wrong place. The copy's
# design.json lists the patched files relative to the repository. The bench
# patch puts the ECO's mixed-limit checks into the limits run, since
# design.json holds at most twelve runs and the base has twelve.
ECO_WORK ?= build/eco
ECO_RTL_PATCHES = eco/rtl.patch
ECO_TB_PATCHES = eco/tb.patch

.PHONY: eco-rtl
eco-rtl:
	rm -rf $(ECO_WORK)/rtl $(ECO_WORK)/tb
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_WORK)/rtl
	cp -r tb $(ECO_WORK)/tb
	@for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_WORK) < $$patch || exit 1; \
	done
	$(PYTHON) -c 'import json, os, sys; work = os.path.relpath(sys.argv[1], "."); design = json.load(open("design.json")); design["files"] = [os.path.join(work, f) for f in design["files"]]; design["bench"]["files"] = [os.path.join(work, f) for f in design["bench"]["files"]]; json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_WORK) $(ECO_WORK)/design.json
	@echo "eco-rtl: patched RTL in $(ECO_WORK)/rtl, bench in $(ECO_WORK)/tb"

# ECO revision's layout, patched onto the base's routed database
# Each stage is a file in the ECO variant's results and is rebuilt only when
# an input is newer, so that make eco-flow starts again at the stage that
# failed. The patch is computed from the resynthesized netlist against the
# base's database, and carries only port and register names from one to the
# other. The same kind of patch on the base's synthesized netlist gives the
# netlist that sign-off compares the layout with, so that logic the ECO
# leaves alone has the same mapping on both sides.
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/rsd/eco
ECO_BASE_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(FLOW_RESULTS)/6_final.sdc
ECO_BASE_SYNTH ?= $(FLOW_RESULTS)/1_synth.odb
ECO_CORES ?= 3
ECO_CELL_LIMIT = 300
ECO_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_ORFS = $(FLOW_ORFS) FLOW_VARIANT=eco RSD_DESIGN_JSON=$(abspath $(ECO_WORK))/design.json NUM_CORES=$(ECO_CORES)
ECO_PATCH_ARGS = --synth $(ECO_RESULTS)/1_synth.odb --liberty $(ECO_LIBERTY) \
	--hold scan_en=0 --hold test_mode=0 --inserted 'scan_out*'

.PHONY: eco-synth eco-patch eco-layout eco-repair eco-finish eco-netlist eco-check eco-scan eco-flow
$(ECO_WORK)/design.json: $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES)
	$(MAKE) --no-print-directory eco-rtl

$(ECO_RESULTS)/1_synth.odb: $(ECO_WORK)/design.json | flow-views
	$(ECO_ORFS) synth

# Write the patch with the sign-off [frozen] table that names its cells, and
# stop when that table differs from the committed one
# The patch is removed on a difference, so that the next make compares again.
ECO_FROZEN = $(ECO_RESULTS)/rsd_eco_frozen.toml
$(ECO_RESULTS)/eco_patch.tcl: $(ECO_RESULTS)/1_synth.odb $(ECO_BASE_ODB) eco/eco_patch.py
	TMPDIR=/tmp openroad -python -no_init -exit $(FLOW_ROOT)/eco/eco_patch.py --base $(ECO_BASE_ODB) $(ECO_PATCH_ARGS) \
	  --out $@ --frozen $(ECO_FROZEN)
	@if ! diff -u signoff/rsd_eco_frozen.toml $(ECO_FROZEN); then \
	  rm -f $@; \
	  echo "eco-patch: FAIL $(ECO_FROZEN) differs from signoff/rsd_eco_frozen.toml"; \
	  echo "eco-patch: if the new patch is right, copy the new table with"; \
	  echo "  cp $(ECO_FROZEN) signoff/rsd_eco_frozen.toml"; \
	  exit 1; \
	fi
	@echo "eco-patch: $(ECO_FROZEN) matches signoff/rsd_eco_frozen.toml"

$(ECO_RESULTS)/5_eco_layout.odb: $(ECO_RESULTS)/eco_patch.tcl eco/eco_flow.tcl eco/eco_edits.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco_flow.tcl RUN_LOG_NAME_STEM=eco_layout \
	  RSD_ECO_DIR=$(FLOW_ROOT)/eco RSD_ECO_BASE=$(ECO_BASE_ODB) RSD_ECO_PATCH=$< RSD_ECO_OUTPUT=$@

# Repair slew, capacitance and setup on the patched layout, within the
# cells that the specification leaves to the ECO
$(ECO_RESULTS)/6_0_eco_repair.odb: $(ECO_RESULTS)/5_eco_layout.odb eco/eco_repair.tcl flow/eco_procs.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair \
	  RSD_ECO_BASE=$(ECO_BASE_ODB) RSD_ECO_INPUT=$< RSD_ECO_SDC=$(ECO_BASE_SDC) RSD_ECO_OUTPUT=$@ \
	  RSD_ECO_LIMIT=$(ECO_CELL_LIMIT)

# The base's touch-up stage on the repaired ECO layout: its antenna rounds
# load long nets after its repair (run r15: two data pins at 0.77 ns of
# slew on its last extraction). It runs twice, each pass in a session of
# its own: the first may leave data nets over a limit, no more than its
# input had, and the second must leave none (run r29: the first pass's
# reroute put one more net over; flow/eco_touchup.tcl). A pass whose input
# has nothing short writes its input unchanged.
$(ECO_RESULTS)/6_0_eco_touchup.odb: $(ECO_RESULTS)/6_0_eco_repair.odb flow/eco_touchup.tcl flow/eco_procs.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_touchup.tcl RUN_LOG_NAME_STEM=eco_touchup \
	  RSD_ECO_INPUT=$< RSD_ECO_OUTPUT=$@ RSD_ECO_SDC=$(FLOW_ROOT)/flow/rsd_func.sdc RSD_TOUCHUP_ESTIMATE=placement \
	  RSD_TOUCHUP_FIRST_PASS=1

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_eco_touchup.odb flow/eco_touchup.tcl flow/eco_procs.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_touchup.tcl RUN_LOG_NAME_STEM=eco_touchup_2 \
	  RSD_ECO_INPUT=$< RSD_ECO_OUTPUT=$@ RSD_ECO_SDC=$(FLOW_ROOT)/flow/rsd_func.sdc RSD_TOUCHUP_ESTIMATE=placement
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_final.sdc

# Patch the base's synthesized netlist for sign-off's equivalence and RTL
# checks
$(ECO_RESULTS)/eco_synth_patch.tcl: $(ECO_RESULTS)/1_synth.odb $(ECO_BASE_SYNTH) eco/eco_patch.py
	TMPDIR=/tmp openroad -python -no_init -exit $(FLOW_ROOT)/eco/eco_patch.py --base $(ECO_BASE_SYNTH) --netlist $(ECO_PATCH_ARGS) --out $@

$(ECO_RESULTS)/eco_synth.v: $(ECO_RESULTS)/eco_synth_patch.tcl eco/eco_synth_patch.tcl eco/eco_edits.tcl
	RSD_ECO_DIR=$(FLOW_ROOT)/eco RSD_ECO_BASE=$(ECO_BASE_SYNTH) RSD_ECO_PATCH=$< RSD_NETLIST=$@ \
	  openroad -no_init -exit $(FLOW_ROOT)/eco/eco_synth_patch.tcl

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

eco-synth: $(ECO_RESULTS)/1_synth.odb
eco-patch: $(ECO_RESULTS)/eco_patch.tcl
eco-layout: $(ECO_RESULTS)/5_eco_layout.odb
eco-repair: $(ECO_RESULTS)/6_1_fill.odb
eco-finish: $(ECO_RESULTS)/6_final.gds
eco-netlist: $(ECO_RESULTS)/eco_synth.v

# Own checks of the ECO database and the patched netlist: every register,
# macro input and output against the resynthesized netlist on random values,
# and a scan flush through every chain
eco-check: eco-finish eco-netlist
	TMPDIR=/tmp openroad -python -no_init -exit $(FLOW_ROOT)/eco/eco_patch.py --base $(ECO_RESULTS)/6_final.odb $(ECO_PATCH_ARGS) --check
	TMPDIR=/tmp openroad -python -no_init -exit $(FLOW_ROOT)/eco/eco_patch.py --base $(ECO_RESULTS)/eco_synth.odb $(ECO_PATCH_ARGS) --check

eco-scan: eco-finish
	RSD_ODB=$(ECO_RESULTS)/6_final.odb RSD_NETLIST=$(ECO_RESULTS)/rsd_eco_final.v openroad -no_init -exit $(FLOW_ROOT)/eco/eco_netlist.tcl
	$(PYTHON) scripts/scan_flush.py $(ECO_RESULTS)/rsd_eco_final.v

eco-flow: eco-netlist eco-check eco-scan

# Clock gate check for the gate mutants
# The bench cannot see a gate held open, so each mutant copy must make the
# script fail (exit 1) by opening its gate more often in the idle run.
GATE_OPEN_WORK ?= build/mutants/gate_open

.PHONY: gate-open-check
gate-open-check:
	$(PYTHON) scripts/gate_open_check.py --work $(GATE_OPEN_WORK)
	$(PYTHON) scripts/gate_open_check.py --work $(GATE_OPEN_WORK) --mutant column_busy; test $$? -eq 1
	$(PYTHON) scripts/gate_open_check.py --work $(GATE_OPEN_WORK) --mutant drain_gate; test $$? -eq 1
	$(PYTHON) scripts/gate_open_check.py --work $(GATE_OPEN_WORK) --mutant drain_enable; test $$? -eq 1
