# ==============================================================================
# Makefile: ofdm_evm model, bench, flow and sign-off
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= /usr/bin/python3
CONFIG  ?= signoff/ofdm_evm.toml
OUT     ?= build

.PHONY: all ci model-test cases bench xcheck scan-shift idle-power clock-report clock-tree-report flow-timing \
        antenna-gds antenna-gds-margin antenna-cases signoff layout-image layout-image-diodes check-lef check-liberty check-views

all: ci

include flow/flow.mk

# ------------------------------------------------------------------ model
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Test cases are generated from the reference model and committed.
cases:
	$(PYTHON) model/gen_cases.py tests/cases

# ------------------------------------------------------------------ bench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(OUT)/signoff_bench

xcheck:
	bash tests/xcheck.sh

# ------------------------------------------------------------------ own checks on the layout
scan-shift: $(FLOW_DIR)/6_final.odb
	bash tests/scan_shift.sh $< $(FLOW_DIR)/scan_chains.txt

idle-power: $(FLOW_DIR)/6_final.odb
	bash tests/idle_power.sh $<

# Clock arrival at the registers, both clocks, both corners, extracted wires.
# Registers on port paths must lie within 0.5 ns of their clock's mean.
PORT_WINDOW ?= 0.5
clock-report: $(FLOW_DIR)/6_final.odb
	mkdir -p $(OUT)/own_checks
	CLOCK_ODB=$< CLOCK_SPEF_SLOW=$(FLOW_DIR)/6_final_slow.spef CLOCK_SPEF_FAST=$(FLOW_DIR)/6_final_fast.spef \
	  CLOCK_REPORT=$(OUT)/own_checks/clock_report.txt \
	  PORT_WINDOW=$(PORT_WINDOW) $(OPENROAD) -log $(OUT)/own_checks/clock_report.log flow/clock_report.tcl
	cat $(OUT)/own_checks/clock_report.txt

# The trees themselves: cells by role, levels with their wire, gated branches,
# delay buffers and the hold cells between the clocks (runs/clock_power.rst).
clock-tree-report: $(FLOW_DIR)/6_final.odb
	mkdir -p $(OUT)/own_checks
	CLOCK_ODB=$< CLOCK_SPEF_SLOW=$(FLOW_DIR)/6_final_slow.spef CLOCK_SPEF_FAST=$(FLOW_DIR)/6_final_fast.spef \
	  CLOCK_TREE_DUMP=$(OUT)/own_checks/clock_tree.dump \
	  $(OPENROAD) -log $(OUT)/own_checks/clock_tree.log flow/clock_tree_report.tcl
	openroad -python -exit -log $(OUT)/own_checks/clock_wire.log flow/clock_wire_length.py $< \
	  $(OUT)/own_checks/clock_wire.txt
	python3 flow/clock_tree_summary.py $(OUT)/own_checks/clock_tree.dump $(OUT)/own_checks/clock_wire.txt \
	  > $(OUT)/own_checks/clock_tree.txt
	cat $(OUT)/own_checks/clock_tree.txt

# The flow's own timing of the final database in each signed-off mode and
# corner, with the scaled extraction, for comparison with sign-off's figures,
# and the reset clear-arc paths that sign-off does not time, which fail the
# target when a judged figure is negative.
flow-timing: $(FLOW_DIR)/6_final.odb
	mkdir -p $(OUT)/own_checks
	rm -f $(OUT)/own_checks/flow_timing.txt $(OUT)/own_checks/clear_arcs.txt
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    spef=$(FLOW_DIR)/6_final_$$corner.spef; [ $$corner = typ ] && spef=$(FLOW_DIR)/6_final.spef; \
	    TIMING_ODB=$< TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SPEF=$$spef \
	      $(OPENROAD) -log $(OUT)/own_checks/flow_timing_$${mode}_$$corner.log flow/timing_report.tcl || exit 1; \
	    grep '^FLOWTIMING' $(OUT)/own_checks/flow_timing_$${mode}_$$corner.log >> $(OUT)/own_checks/flow_timing.txt || exit 1; \
	    grep '^CLEARARCS' $(OUT)/own_checks/flow_timing_$${mode}_$$corner.log >> $(OUT)/own_checks/clear_arcs.txt || exit 1; \
	  done; \
	done
	cat $(OUT)/own_checks/flow_timing.txt $(OUT)/own_checks/clear_arcs.txt
	test $$(grep -c ' verdict MET' $(OUT)/own_checks/clear_arcs.txt) -eq 6

# The kit's antenna rules on the GDS, the SRAMs' own wire and gates
# included, with a driver or diode counted only from the metal that joins
# it (tests/antenna_gds.sh). It takes over half an hour.
ANTENNA_THREADS ?= $(NUM_CORES)
antenna-gds: $(FLOW_DIR)/6_final.gds
	bash tests/antenna_gds.sh $< $(DESIGN_NAME) $(OUT)/own_checks/antenna $(ANTENNA_THREADS)

# The same deck with every ratio limit halved, which lists the items down
# to half their limit and prints how far the worst lies below the real one.
ANTENNA_MARGIN_SCALE ?= 0.5
antenna-gds-margin: $(FLOW_DIR)/6_final.gds
	bash tests/antenna_gds.sh $< $(DESIGN_NAME) $(OUT)/own_checks/antenna_margin $(ANTENNA_THREADS) \
	  $(ANTENNA_MARGIN_SCALE)

# Both readings on two one-gate layouts, below and above the limit
antenna-cases:
	$${PYTHON_EXE:?names the Python with the klayout module} tests/antenna_cases.py $(OUT)/own_checks/antenna_cases

# ------------------------------------------------------------------ sign-off
# The whole level from the checkout to GDS and views, then the sign-off
# command and the project's own checks. Every step runs even after a
# failure, and the target fails if any did.
signoff: gds views
	status=0; \
	signoff run $(CONFIG) -j $(NUM_CORES) || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) idle-power || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) flow-timing || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) antenna-cases || status=1; \
	$(MAKE) antenna-gds || status=1; \
	$(MAKE) antenna-gds-margin || status=1; \
	exit $$status

# ------------------------------------------------------------------ continuous integration
ci: model-test xcheck
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(OUT)/signoff_ci
	$(MAKE) place check-floorplan early

# ------------------------------------------------------------------ README picture
IMAGE_ODB ?= $(FLOW_DIR)/6_final.odb

layout-image:
	IMAGE_ODB=$(IMAGE_ODB) IMAGE=$(abspath runs/layout.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/layout_image_start.tcl

# The antenna diodes along hist_l1_c0's pin edge around A_ADDR[7], with
# the macro's outline and no other cell or wire
layout-image-diodes:
	IMAGE_ODB=$(IMAGE_ODB) IMAGE=$(abspath runs/layout_pin_diodes.png) QT_QPA_PLATFORM=offscreen \
	  IMAGE_AREA="1880 1170 1980 1240" IMAGE_RESOLUTION=0.1 \
	  openroad -no_init -exit flow/layout_image_start.tcl

# ------------------------------------------------------------------ own checks of the views
# The abstract against the GDS, and the timing models in a harness against
# the block's own timing in each mode and corner, with the same parasitics.
VIEW_CHECKS ?= $(OUT)/own_checks/views
VIEW_LIMIT  ?= 0.020

check-lef: $(VIEWS)/$(DESIGN_NAME).lef $(FLOW_DIR)/6_final.gds
	$${PYTHON_EXE:?names the Python with the klayout module} tests/check_lef.py \
	  $< $(FLOW_DIR)/6_final.gds $(PLATFORM_DIR)/sg13g2.map

check-liberty: $(VIEWS)/$(DESIGN_NAME).lef
	mkdir -p $(VIEW_CHECKS)
	rm -f $(VIEW_CHECKS)/flat_* $(VIEW_CHECKS)/model_* $(VIEW_CHECKS)/check_liberty.txt
	for corner in slow fast typ; do \
	  spef=$(FLOW_DIR)/6_final_$$corner.spef; [ $$corner = typ ] && spef=$(FLOW_DIR)/6_final.spef; \
	  for mode in func shift; do \
	    CHECK_STEP=flat CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ODB=$(FLOW_DIR)/6_final.odb \
	      CHECK_SPEF=$$spef CHECK_OUT=$(VIEW_CHECKS) \
	      $(OPENROAD) -log $(VIEW_CHECKS)/flat_$${mode}_$$corner.log tests/check_liberty.tcl || exit 1; \
	    CHECK_STEP=model CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_VIEWS=$(VIEWS) CHECK_OUT=$(VIEW_CHECKS) \
	      $(OPENROAD) -log $(VIEW_CHECKS)/model_$${mode}_$$corner.log tests/check_liberty.tcl || exit 1; \
	  done; \
	done
	CHECK_STEP=compare CHECK_OUT=$(VIEW_CHECKS) CHECK_LIMIT=$(VIEW_LIMIT) \
	  openroad -exit -no_init -log $(VIEW_CHECKS)/compare.log tests/check_liberty.tcl

check-views:
	status=0; \
	$(MAKE) check-lef || status=1; \
	$(MAKE) check-liberty || status=1; \
	exit $$status
