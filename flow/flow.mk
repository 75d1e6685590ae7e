# rsd implementation flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VIEWS = $(FLOW_WORK)/views
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/rsd/base
FLOW_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	RSD_VIEWS=$(FLOW_VIEWS) NUM_CORES=8

.PHONY: flow-views synth floorplan place cts grt route finish ci-place checks-test flow-clean

# ORFS rebuilds a stage only when one of its inputs is newer than the stage's
# saved database, and sees no hook script. Stamps of each stage's committed
# inputs, by content, set the saved stages' dates before each target, so that a
# fresh checkout restarts from the first stage whose inputs changed. The
# run-time views are rewritten only when their content changes.
FLOW_STAMPS = python3 $(FLOW_ROOT)/flow/stamps.py --results $(FLOW_RESULTS) --stamps $(FLOW_WORK)/stamps
FLOW_STAGE = $(FLOW_STAMPS) restore && $(FLOW_ORFS) $(1) && $(FLOW_STAMPS) record

flow-views:
	python3 $(FLOW_ROOT)/flow/views.py --out $(FLOW_VIEWS)

synth: flow-views
	$(call FLOW_STAGE,synth)

floorplan: flow-views
	$(call FLOW_STAGE,floorplan)

place: flow-views
	$(call FLOW_STAGE,place)

cts: flow-views
	$(call FLOW_STAGE,cts)

grt: flow-views
	$(call FLOW_STAGE,grt)

# ORFS's detailed route and fill stop at 5_3_fillcell.odb. The post-route
# repair and its touch-up then write 5_route.odb and 5_route.sdc, which the finish stage reads
# in place of ORFS's copies of the unrepaired database. The repair runs in a
# make of its own, so that it sees the dates that the stamps have just set.
FLOW_ROUTE = $(FLOW_ORFS) 5_3_fillcell && \
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk FLOW_WORK=$(FLOW_WORK) $(FLOW_RESULTS)/5_route.odb

route: flow-views
	$(FLOW_STAMPS) restore && $(FLOW_ROUTE) && $(FLOW_STAMPS) record

finish: flow-views
	$(FLOW_STAMPS) restore && $(FLOW_ROUTE) && $(FLOW_ORFS) finish && $(FLOW_STAMPS) record

# Through global placement, with the checks hook at the floorplan and after it
ci-place: flow-views
	$(call FLOW_STAGE,3_3_place_gp)

# Bad-input test of the checks hook, on the database after global placement
checks-test: flow-views
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/checks_test.tcl RUN_LOG_NAME_STEM=checks_test \
	  RSD_TEST_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

# Hand-off views of each revision
# These targets read finished results only and never run a flow stage, since
# ORFS may rebuild the whole flow when file dates are off. A missing result
# stops the target before anything is written.
HANDOFF_VARIANT ?= base eco
HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RCX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_RESULTS = $(FLOW_WORK)/results/sky130hd/rsd/$(1)
HANDOFF_SIGNOFF = $(FLOW_ROOT)/build/signoff/rsd-$(1)/report.json

# Extraction rules of each corner, as at sign-off
HANDOFF_RC_ss_100C_1v60 = max
HANDOFF_RC_tt_025C_1v80 = nom
HANDOFF_RC_ff_n40C_1v95 = min

# Check of the views of revision $(1)
HANDOFF_CHECK = set -o pipefail; python3 $(FLOW_ROOT)/flow/handoff_check.py --dir $(HANDOFF_DIR)/$(1) \
	--odb $(call HANDOFF_RESULTS,$(1))/6_final.odb --cell-lib $(HANDOFF_CELLS)ss_100C_1v60.lib \
	--sram-lib $(HANDOFF_DIR)/$(1)/work/views/$(FLOW_SRAM)_TT_1p8V_25C.lib \
	--signoff-parasitics $(FLOW_ROOT)/build/signoff/rsd-$(1)/parasitics 2>&1 | tee $(HANDOFF_DIR)/$(1)/work/check.log

# Parasitics and timing model of revision $(1) at corner $(2)
# The model's session loads this corner alone: with several corners loaded,
# the fast model takes the slow corner's clock-to-output.
define HANDOFF_CORNER
@echo "handoff: $(1) $(2): extraction with the $(HANDOFF_RC_$(2)) rules"
set -o pipefail; RSD_ODB=$(call HANDOFF_RESULTS,$(1))/6_final.odb RSD_RCX=$(HANDOFF_RCX).$(HANDOFF_RC_$(2)).calibre \
  RSD_SPEF=$(HANDOFF_DIR)/$(1)/rsd_$(2).spef \
  $(HANDOFF_OPENROAD) $(FLOW_ROOT)/flow/spef.tcl 2>&1 | tee $(HANDOFF_DIR)/$(1)/work/spef_$(2).log
@echo "handoff: $(1) $(2): timing model"
set -o pipefail; HANDOFF_CORNER=$(2) HANDOFF_ODB=$(call HANDOFF_RESULTS,$(1))/6_final.odb \
  HANDOFF_LIBS="$(HANDOFF_CELLS)$(2).lib $(HANDOFF_DIR)/$(1)/work/views/$(FLOW_SRAM)_TT_1p8V_25C.lib" \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/rsd_$(2).spef HANDOFF_SDC=$(FLOW_ROOT)/flow/rsd_func.sdc \
  HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(1)/rsd_$(2).lib HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/$(1)/work/rsd_$(2)_model.sdc \
  $(HANDOFF_OPENROAD) $(FLOW_ROOT)/flow/handoff_liberty.tcl 2>&1 | tee $(HANDOFF_DIR)/$(1)/work/liberty_$(2).log
test -s $(HANDOFF_DIR)/$(1)/rsd_$(2).lib

endef

.PHONY: handoff handoff-base handoff-eco handoff-check-base handoff-check-eco
handoff: $(addprefix handoff-,$(HANDOFF_VARIANT))

handoff-base handoff-eco: handoff-%:
	$(if $(HANDOFF_DIR),,$(error HANDOFF_DIR is empty))
	@echo "handoff: $* from $(call HANDOFF_RESULTS,$*) into $(HANDOFF_DIR)/$*"
	@for file in $(call HANDOFF_RESULTS,$*)/6_final.odb $(call HANDOFF_RESULTS,$*)/6_final.gds; do \
	  test -s $$file || { echo "handoff: $* has no $$file, so its views cannot be written" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*/work

# Copy the layout and the constraints
	cp $(call HANDOFF_RESULTS,$*)/6_final.gds $(HANDOFF_DIR)/$*/rsd.gds
	cp $(FLOW_ROOT)/flow/rsd_func.sdc $(FLOW_ROOT)/flow/rsd_shift.sdc $(HANDOFF_DIR)/$*/

# Copy each mode's constraints as the sign-off run resolved them at each
# corner, since the project's SDCs call the sign-off command's own helper
	@for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	  sdc=$(FLOW_ROOT)/build/signoff/rsd-$*/timing/$$mode/$$corner/effective.sdc; \
	  test -s $$sdc || { echo "handoff: $* has no sign-off constraints $$sdc" >&2; exit 1; }; \
	  cp $$sdc $(HANDOFF_DIR)/$*/rsd_$${mode}_$$corner.sdc; \
	done; done

# Write the SRAM views, abstract, netlists and pin order
	python3 $(FLOW_ROOT)/flow/views.py --out $(HANDOFF_DIR)/$*/work/views
	set -o pipefail; HANDOFF_ODB=$(call HANDOFF_RESULTS,$*)/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$* \
	  $(HANDOFF_OPENROAD) $(FLOW_ROOT)/flow/handoff_layout.tcl 2>&1 | tee $(HANDOFF_DIR)/$*/work/layout.log

# Write each corner's parasitics and timing model
	$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_CORNER,$*,$(corner)))

# Check the views, then list them
	$(call HANDOFF_CHECK,$*)
	python3 $(FLOW_ROOT)/flow/handoff_manifest.py --variant $* --dir $(HANDOFF_DIR)/$* \
	  --results $(call HANDOFF_RESULTS,$*) --report $(call HANDOFF_SIGNOFF,$*) \
	  $(if $(filter base,$*),--stamp $(FLOW_WORK)/stamps/finish)
	@echo "handoff: $* done in $(HANDOFF_DIR)/$*"

# Check a revision's views against its database
handoff-check-base handoff-check-eco: handoff-check-%:
	$(call HANDOFF_CHECK,$*)

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Congestion picture and channel table from a short global route of the
# clock-tree database, which shows the congestion even where the flow's own
# global route does not converge
FLOW_PROBE = $(FLOW_WORK)/congestion
.PHONY: congestion-image
congestion-image:
	mkdir -p $(FLOW_PROBE)
	RSD_PROBE_INPUT=$(FLOW_RESULTS)/4_cts.odb RSD_PROBE_OUTPUT=$(FLOW_PROBE)/probe.odb \
	  RSD_PROBE_REPORT=$(FLOW_PROBE)/congestion.rpt RSD_PROBE_ITERATIONS=2 RSD_FLOW_DIR=$(FLOW_ROOT)/flow \
	  openroad -no_init -threads 8 -exit $(FLOW_ROOT)/flow/global_route_probe.tcl
	RSD_ODB=$(FLOW_PROBE)/probe.odb RSD_PNG=$(FLOW_ROOT)/doc/images/congestion.png RSD_TABLE=$(FLOW_PROBE)/channels.rst \
	  openroad -python -exit $(FLOW_ROOT)/flow/congestion_image.py

# Layout picture of the placed design, for the README
FLOW_IMAGE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(FLOW_VIEWS)/$(FLOW_SRAM).lef

.PHONY: placed-image
placed-image:
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def' | openroad -no_init -exit
	RSD_DEF=$(FLOW_WORK)/3_place.def RSD_PNG=$(FLOW_ROOT)/doc/images/placed.png RSD_LEFS="$(FLOW_IMAGE_LEFS)" \
	  klayout -zz -r $(FLOW_ROOT)/flow/layout_image.py

# Layout picture of the routed design, with its signal wiring
.PHONY: routed-image
routed-image:
	echo 'read_db $(FLOW_RESULTS)/6_final.odb; write_def $(FLOW_WORK)/6_final.def' | openroad -no_init -exit
	RSD_DEF=$(FLOW_WORK)/6_final.def RSD_PNG=$(FLOW_ROOT)/doc/images/routed.png RSD_LEFS="$(FLOW_IMAGE_LEFS)" RSD_WIRES=1 \
	  klayout -zz -r $(FLOW_ROOT)/flow/layout_image.py

# Picture of the routed design for the README: units by colour, macros and the
# clock tree's upper levels
.PHONY: unit-image
unit-image:
	RSD_ODB=$(FLOW_RESULTS)/6_final.odb RSD_TSV=$(FLOW_WORK)/units.tsv \
	  openroad -python -exit $(FLOW_ROOT)/flow/unit_dump.py
	RSD_TSV=$(FLOW_WORK)/units.tsv RSD_PNG=$(FLOW_ROOT)/doc/images/units.png RSD_CLOCK_LEVELS=4 \
	  klayout -zz -r $(FLOW_ROOT)/flow/unit_image.py

# Picture of the clock tree's trunk, branch and tap nets over the macros, from
# the clock tree stage's database
.PHONY: clock-image
clock-image:
	echo 'read_db $(FLOW_RESULTS)/4_1_cts.odb; write_def $(FLOW_WORK)/4_1_cts.def' | openroad -no_init -exit
	RSD_DEF=$(FLOW_WORK)/4_1_cts.def RSD_PNG=$(FLOW_ROOT)/doc/images/clock_tree.png RSD_MACRO_LEF=$(FLOW_VIEWS)/$(FLOW_SRAM).lef \
	  klayout -zz -r $(FLOW_ROOT)/flow/clock_tree_image.py

# Post-route repair on the routed database, with extraction as at sign-off:
# repair, legalization of the changed cells, detailed route of the changed
# nets, antenna repair and fill. The stage stops make when it fails, and its
# database then keeps no name that a later stage reads. Its results repeat
# exactly only at a fixed thread count, and its trials ran at six.
FLOW_ECO_CORES ?= 6
FLOW_ECO_RESULT = $(FLOW_RESULTS)/5_4_eco_route.odb

$(FLOW_ECO_RESULT): $(FLOW_RESULTS)/5_3_fillcell.odb
	rm -f $@ $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	openroad -no_init -threads 1 -exit $(FLOW_ROOT)/flow/eco_wires_test.tcl
	$(FLOW_ORFS) run NUM_CORES=$(FLOW_ECO_CORES) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route \
	  RSD_ECO_INPUT=$< RSD_ECO_OUTPUT=$@ RSD_ECO_SDC=$(FLOW_ROOT)/flow/rsd_func.sdc
	test -s $@

# Bad-input test of the trim's check in the post-route stage: with its target
# 0.3 ns past the latest sink, the trim's chains delay the latest subtrees,
# and the stage must stop before it routes. It runs in a work folder of its
# own, so that the base's objects and logs stay as they are.
FLOW_TRIM_TEST = $(FLOW_WORK)/trim-test
.PHONY: trim-test
trim-test: flow-views
	test -s $(FLOW_RESULTS)/5_3_fillcell.odb
	rm -rf $(FLOW_TRIM_TEST)
	mkdir -p $(FLOW_TRIM_TEST)
	set -o pipefail; if RSD_CLOCK_TRIM=1 RSD_CLOCK_BALANCE_OFFSET=-0.3 $(FLOW_ORFS) WORK_HOME=$(FLOW_TRIM_TEST) run NUM_CORES=$(FLOW_ECO_CORES) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route RSD_ECO_INPUT=$(FLOW_RESULTS)/5_3_fillcell.odb \
	  RSD_ECO_OUTPUT=$(FLOW_TRIM_TEST)/5_4_eco_route.odb RSD_ECO_SDC=$(FLOW_ROOT)/flow/rsd_func.sdc 2>&1 | tee $(FLOW_TRIM_TEST)/stage.log; then \
	  echo "trim-test: FAIL the stage passed with its target past the latest sink"; exit 1; fi
	grep -q "the trim delayed the latest sink" $(FLOW_TRIM_TEST)/stage.log || \
	  { echo "trim-test: FAIL the stage stopped, but not at the trim's check"; exit 1; }
	@echo "trim-test: pass, the stage stopped at the trim's check"

# Touch-up on the post-route stage's own extraction: setup and hold repair
# where that stage's estimates of the clock nets that it split fell short.
# Same thread count as the post-route stage.
FLOW_TOUCHUP_RESULT = $(FLOW_RESULTS)/5_5_eco_touchup.odb

$(FLOW_TOUCHUP_RESULT): $(FLOW_ECO_RESULT)
	rm -f $@ $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	$(FLOW_ORFS) run NUM_CORES=$(FLOW_ECO_CORES) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_touchup.tcl RUN_LOG_NAME_STEM=5_5_eco_touchup \
	  RSD_ECO_INPUT=$< RSD_ECO_OUTPUT=$@ RSD_ECO_SDC=$(FLOW_ROOT)/flow/rsd_func.sdc
	test -s $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_TOUCHUP_RESULT)
	cp $< $@
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc

.PHONY: eco-route
eco-route: route
