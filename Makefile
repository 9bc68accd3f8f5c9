# Azolla-PCU

# ---------------------------------------------------------------------------
# Physical flow: synthesis to the final database and GDS in build/flow/
# ---------------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK  = $(CURDIR)/build/flow

# DFFHQx4 has no scan twin, so keep it out of synthesis. The platform sets
# DONT_USE_CELLS outright, so only the command line can add to it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run the flow's stages one at a time: its makefile is not safe in parallel,
# and 'make ci' runs its other checks beside it
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Threads for each stage, fixed, since the router repeats exactly only at a
# fixed count: 4 to placement, 8 for the tree and the final stage, and 12 for
# detailed routing and the ECO, which are most of the run
FLOW_THREADS = 4
cts final: FLOW_THREADS = 8
route eco: FLOW_THREADS = 12

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/azolla_pcu/base
ECO_DB       = $(FLOW_RESULTS)/5_4_eco.odb
ECO_SCRIPTS  = flow/eco.tcl flow/eco_extract.tcl flow/eco_timing.tcl

.PHONY: synth floorplan place cts route eco final clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Repair the routed database, then hand it to the final stage in place of
# the router's copy, so that fill, the final report and the GDS follow it.
# Each round routes the die again, which moves other wires, so a round that
# leaves hold under its margin asks for another, up to three.
ECO_AGAIN = $(FLOW_RESULTS)/5_4_eco.again

$(ECO_DB): $(FLOW_RESULTS)/5_3_fillcell.odb $(ECO_SCRIPTS)
	rm -f $(ECO_AGAIN)
	ECO_ROUND=1 ECO_INPUT=5_3_fillcell.odb \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	for round in 2 3; do \
		test -e $(ECO_AGAIN) || break; \
		ECO_ROUND=$$round ECO_INPUT=5_4_eco.odb \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	done
	cp $(ECO_DB) $(FLOW_RESULTS)/5_route.odb

eco:
	$(ORFS) route
	$(MAKE) --no-print-directory FLOW_THREADS=$(FLOW_THREADS) $(ECO_DB)

final: eco
	$(ORFS) finish

clean-flow:
	rm -rf $(FLOW_WORK)

# ---------------------------------------------------------------------------
# Checks: model, unit tests, sign-off function checks, early checks, CI
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/azolla_pcu.toml
PLACED_DB      = $(FLOW_WORK)/results/asap7/azolla_pcu/base/3_place.odb
GLOBAL_DB      = $(FLOW_WORK)/results/asap7/azolla_pcu/base/3_3_place_gp.odb

.PHONY: model unit function global-place early floorplan-check picture ci ci-targets

model:
	python3 model/fp32.py
	python3 model/pcu_model.py
	python3 model/check_recip.py
	status=0; python3 model/check_recip.py --self-test || status=$$?; test $$status -eq 1

unit:
	python3 tests/unit/arith_vectors.py
	python3 tests/unit/patch_vectors.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Run the flow through global placement, which stitches the scan chains
global-place:
	$(ORFS) 3_3_place_gp

early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_DB) --out build/signoff/early

floorplan-check: global-place
	python3 scripts/check_floorplan.py --placed $(GLOBAL_DB)

picture: place
	openroad -python -exit -no_init scripts/layout_picture.py $(PLACED_DB) build/placed.png 600

# Run the checks beside the flow, and skip the flow's metric reports, which
# write no database. Each check keeps its output together.
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target \
		SKIP_REPORT_METRICS=1 ci-targets

ci-targets: model unit function early floorplan-check

# ---------------------------------------------------------------------------
# Own sign-off scripts: what the signoff command does not measure
# ---------------------------------------------------------------------------

FINAL_RESULTS = $(FLOW_WORK)/results/asap7/azolla_pcu/base
FINAL_DB      = $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FINAL_SPEF    = $(FINAL_RESULTS)/6_final.spef
SCAN_CHAINS   = $(FINAL_RESULTS)/scan_chains.txt

SKEW = SKEW_ODB=$(FINAL_DB) SKEW_SPEF=$(FINAL_SPEF) \
	openroad -no_init -no_splash -threads 4 -exit scripts/check_port_skew.tcl

.PHONY: own-checks

# Run every script before failing, so that one miss does not hide the others.
# These read what 'make final' left and start no flow stage themselves.
own-checks:
	status=0; \
	python3 scripts/check_vt_mix.py $(FINAL_DB) || status=1; \
	python3 scripts/check_fanout.py $(FINAL_DB) || status=1; \
	python3 scripts/hold_cells.py --results $(FINAL_RESULTS) --power build/signoff/full/power || status=1; \
	GRID_DB=$(FINAL_DB) openroad -no_init -no_splash -exit scripts/check_grid_pads.tcl || status=1; \
	SKEW_CORNER=slow $(SKEW) || status=1; \
	SKEW_CORNER=fast $(SKEW) || status=1; \
	for corner in SS FF; do SCAN_EN_CORNER=$$corner SCAN_EN_RESULTS=$(FINAL_RESULTS) openroad -no_init -no_splash -threads 4 -exit scripts/check_scan_enable.tcl || status=1; done; \
	for corner in slow fast; do for mode in func shift; do HOLD_CORNER=$$corner HOLD_MODE=$$mode HOLD_ODB=$(FINAL_DB) HOLD_SPEF=$(FINAL_SPEF) openroad -no_init -no_splash -threads 4 -exit scripts/check_hold_margin.tcl || status=1; done; done; \
	python3 scripts/netlist_latency.py --netlist $(FINAL_NETLIST) || status=1; \
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) || status=1; \
	python3 scripts/reset_sim.py --netlist $(FINAL_NETLIST) || status=1; \
	python3 scripts/reset_sim.py --rtl || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC in build/views/
# ---------------------------------------------------------------------------

VIEWS_DIR  = $(CURDIR)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_DB  ?= $(FINAL_DB)
VIEWS_GDS ?= $(FINAL_RESULTS)/6_final.gds

VIEWS_SIGNOFF ?= $(CURDIR)/build/signoff/full

VIEWS_RUN       = cd $(VIEWS_WORK) && env VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB)
VIEWS_OPENROAD  = openroad -no_init -no_splash -threads 4 -exit
VIEWS_STA       = sta -no_splash -threads 4 -exit
VIEWS_CHECK_SDC = VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) $(VIEWS_STA) $(CURDIR)/flow/views_check_sdc.tcl

# Run a check on a broken copy, which must fail with the given message
VIEWS_FAILS = status=0; $(VIEWS_RUN) $(1) > broken_check.log 2>&1 || status=$$?; \
	cat broken_check.log; test $$status -eq 1 && grep -qF '$(2)' broken_check.log

.PHONY: views

# These read what 'make final' left and start no flow stage. The models are
# written from the functional constraints without their driving cell, which
# write_timing_model would count into every arc. Each corner gets a session
# of its own, because with both loaded the fast model takes the slow
# clock-to-output. The hand-off constraints count the port budgets from
# written-in clock arrivals, and their port slacks are compared with those of
# the sign-off run in VIEWS_SIGNOFF, which must have timed the same database.
views:
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/azolla_pcu*
	@echo "views: building from $(VIEWS_DB)"
	test -s $(VIEWS_GDS)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/azolla_pcu.gds
	@echo "views: wrote $(VIEWS_DIR)/azolla_pcu.gds from $(VIEWS_GDS)"
	$(VIEWS_RUN) $(VIEWS_OPENROAD) $(CURDIR)/flow/views_physical.tcl
	sed '/^set_driving_cell/d' constraints/azolla_pcu_func.sdc > $(VIEWS_WORK)/azolla_pcu_views.sdc
	! grep -n set_driving_cell $(VIEWS_WORK)/azolla_pcu_views.sdc
	$(VIEWS_RUN) VIEWS_CORNER=ss $(VIEWS_OPENROAD) $(CURDIR)/flow/views_liberty.tcl
	$(VIEWS_RUN) VIEWS_CORNER=ff $(VIEWS_OPENROAD) $(CURDIR)/flow/views_liberty.tcl
	for mode in func shift; do \
		for corner in ss ff; do \
			$(VIEWS_RUN) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SDC=$(CURDIR)/constraints/azolla_pcu_$$mode.sdc \
				$(VIEWS_OPENROAD) $(CURDIR)/flow/views_arrival.tcl || exit 1; \
		done; \
		$(VIEWS_RUN) VIEWS_MODE=$$mode VIEWS_SDC=$(CURDIR)/constraints/azolla_pcu_$$mode.sdc \
			tclsh $(CURDIR)/flow/views_sdc.tcl || exit 1; \
	done
	$(PYTHON_EXE) flow/views_check_gds.py $(VIEWS_DIR)/azolla_pcu.gds $(VIEWS_DIR)/azolla_pcu.lef
	LC_ALL=C sed 's/azolla_pcu/azolla_pxu/g' $(VIEWS_DIR)/azolla_pcu.gds > $(VIEWS_WORK)/azolla_pcu_broken.gds
	$(call VIEWS_FAILS,$(PYTHON_EXE) $(CURDIR)/flow/views_check_gds.py azolla_pcu_broken.gds $(VIEWS_DIR)/azolla_pcu.lef,top cells are azolla_pxu)
	@echo "views: the layout check fails on the layout with a renamed top cell, as it must"
	$(VIEWS_RUN) VIEWS_LEF=$(VIEWS_DIR)/azolla_pcu.lef $(VIEWS_OPENROAD) $(CURDIR)/flow/views_check_lef.tcl
	sed '/^  PIN VDD/,/^  END VDD/s/LAYER M9 ;/LAYER M8 ;/' $(VIEWS_DIR)/azolla_pcu.lef > $(VIEWS_WORK)/azolla_pcu_broken.lef
	$(call VIEWS_FAILS,VIEWS_LEF=azolla_pcu_broken.lef $(VIEWS_OPENROAD) $(CURDIR)/flow/views_check_lef.tcl,supply pin VDD is on M8)
	@echo "views: the abstract check fails on the abstract with VDD on M8, as it must"
	$(VIEWS_RUN) VIEWS_CORNER=ss VIEWS_LIB=$(VIEWS_DIR)/azolla_pcu_ss.lib $(VIEWS_OPENROAD) $(CURDIR)/flow/views_check_liberty.tcl
	$(VIEWS_RUN) VIEWS_CORNER=ff VIEWS_LIB=$(VIEWS_DIR)/azolla_pcu_ff.lib $(VIEWS_OPENROAD) $(CURDIR)/flow/views_check_liberty.tcl
	sed 's/pin("st_valid")/pin("st_valid_broken")/' $(VIEWS_DIR)/azolla_pcu_ss.lib > $(VIEWS_WORK)/azolla_pcu_broken.lib
	$(call VIEWS_FAILS,VIEWS_CORNER=ss VIEWS_LIB=azolla_pcu_broken.lib $(VIEWS_OPENROAD) $(CURDIR)/flow/views_check_liberty.tcl,LEF pin st_valid (output) is missing from the model)
	@echo "views: the Liberty check fails on the model with a renamed pin, as it must"
	for corner in ss ff; do \
		$(VIEWS_RUN) VIEWS_CORNER=$$corner VIEWS_NETLIST=$(VIEWS_DIR)/azolla_pcu.v VIEWS_SPEF=$(VIEWS_DIR)/azolla_pcu_$$corner.spef \
			$(VIEWS_STA) $(CURDIR)/flow/views_check_netlist.tcl || exit 1; \
	done
	sed -E '0,/^ ([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL) /s// \1_ASAP7_75t_X /' $(VIEWS_DIR)/azolla_pcu.v > $(VIEWS_WORK)/azolla_pcu_broken.v
	! cmp -s $(VIEWS_DIR)/azolla_pcu.v $(VIEWS_WORK)/azolla_pcu_broken.v
	sed 's/^\(\*[0-9]*\) st_valid$$/\1 st_valid_broken/' $(VIEWS_DIR)/azolla_pcu_ss.spef > $(VIEWS_WORK)/azolla_pcu_broken.spef
	$(call VIEWS_FAILS,VIEWS_CORNER=ss VIEWS_NETLIST=azolla_pcu_broken.v VIEWS_SPEF=azolla_pcu_broken.spef $(VIEWS_STA) $(CURDIR)/flow/views_check_netlist.tcl,1 without a Liberty cell)
	grep -q "1 unannotated nets" $(VIEWS_WORK)/broken_check.log
	@echo "views: the netlist and parasitics check fails on a netlist with an unknown cell and parasitics with a renamed net, as it must"
	for mode in func shift; do \
		for corner in ss ff; do \
			$(VIEWS_RUN) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_DIR)/azolla_pcu_$$mode.sdc \
				VIEWS_SOURCE=$(CURDIR)/constraints/azolla_pcu_$$mode.sdc $(VIEWS_CHECK_SDC) || exit 1; \
		done; \
	done
	sed '1a source /opt/signoff/sdc.tcl' $(VIEWS_DIR)/azolla_pcu_func.sdc > $(VIEWS_WORK)/azolla_pcu_source.sdc
	$(call VIEWS_FAILS,VIEWS_MODE=func VIEWS_CORNER=ss VIEWS_SDC=azolla_pcu_source.sdc VIEWS_SOURCE=$(CURDIR)/constraints/azolla_pcu_func.sdc $(VIEWS_CHECK_SDC),line 2 still reads the sign-off helper)
	sed 's/get_ports st_\*/get_ports sx_*/' $(VIEWS_DIR)/azolla_pcu_func.sdc > $(VIEWS_WORK)/azolla_pcu_misspelt.sdc
	$(call VIEWS_FAILS,VIEWS_MODE=func VIEWS_CORNER=ss VIEWS_SDC=azolla_pcu_misspelt.sdc VIEWS_SOURCE=$(CURDIR)/constraints/azolla_pcu_func.sdc $(VIEWS_CHECK_SDC),message on read)
	sed '0,/{500 + /s//{520 + /' $(VIEWS_DIR)/azolla_pcu_func.sdc > $(VIEWS_WORK)/azolla_pcu_broken.sdc
	$(call VIEWS_FAILS,VIEWS_MODE=func VIEWS_CORNER=ss VIEWS_SDC=azolla_pcu_broken.sdc VIEWS_SOURCE=$(CURDIR)/constraints/azolla_pcu_func.sdc $(VIEWS_CHECK_SDC),port slacks differ from sign-off)
	@echo "views: the constraints check fails on copies that read the helper, name no port or add 20 ps to a budget, as it must"
	$(VIEWS_RUN) $(VIEWS_STA) $(CURDIR)/flow/views_figures.tcl

# ---------------------------------------------------------------------------
# Sign-off: the whole block from a clean checkout, then the command and the
# project's own scripts. Took 6 h 15 min on 8 threads in Closure 3, about
# four hours of it in detailed routing, once by the router and once by the ECO.
# ---------------------------------------------------------------------------

.PHONY: signoff

signoff:
	$(MAKE) final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out build/signoff/full || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
