FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 7
WORK_HOME ?= $(CURDIR)/build/flow
TOP = molalla_pru
RESULTS = $(WORK_HOME)/results/asap7/$(TOP)/base
# the work folder as sign-off's variable flow names it, under build/
FLOW_NAME = $(patsubst $(CURDIR)/build/%,%,$(WORK_HOME))
# The final database is the flow's own (base), whose route stage repairs on the routed extraction
# and routes again in the same run (flow/route_repair.tcl). The closure variant, which reloads the
# routed database and routes it again whole, is a fallback only: make closure, then
# FINAL_VARIANT=closure here and -D final=closure for sign-off.
FINAL_VARIANT ?= base
FINAL = $(WORK_HOME)/results/asap7/$(TOP)/$(FINAL_VARIANT)
CLOSURE = $(WORK_HOME)/results/asap7/$(TOP)/closure
LOGS = $(WORK_HOME)/logs/asap7/$(TOP)/base

# The platform sets its own list, so this one goes on the command line. DFFHQx4 has no scan twin.
# SLVT (at most a quarter of the cells) is barred here and let in only by the timing repair after
# the clock tree, where slack asks for it.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

OWN_CHECKS = scan_shift xprop vt_share outline clock_tree idle_power

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Each step of a build is logged with its start, wall time in seconds, peak memory in KB and exit
# status. make signoff SIGNOFF_FLAGS=--release applies the release bars to both revisions.
STEP_LOG ?= $(WORK_HOME)/steps.csv
STEP = $(CURDIR)/scripts/step_time.sh $(STEP_LOG)
SIGNOFF_FLAGS ?=

.PHONY: synth floorplan global_place place cts grt route final closure views signoff own_checks $(OWN_CHECKS) $(addsuffix _bad,$(OWN_CHECKS)) check floorplan_check model_test function early image ci clean

synth:
	$(STEP) synth $(ORFS) synth

floorplan: synth
	$(STEP) floorplan $(ORFS) floorplan

global_place: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(STEP) place $(ORFS) place

cts: place
	$(STEP) cts $(ORFS) cts

# global route alone, where a run is judged before its detailed route
grt: cts
	$(STEP) grt $(ORFS) grt

route: cts
	$(STEP) route $(ORFS) route

final: route
	$(STEP) final $(ORFS) finish

# Fallback: the closure ECO on the routed database runs as the fill step of a flow variant of its
# own, followed by that variant's final report and GDS. Its detailed route, in a run of its own,
# routes every net again (about 65 minutes and 27 GB here).
closure: route
	$(MAKE) --no-print-directory $(CLOSURE)/6_final.odb

# -j1: each goal reads what the one before it writes
$(CLOSURE)/6_final.odb: $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/eco_closure.tcl
	mkdir -p $(CLOSURE)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(CLOSURE)/
	$(ORFS) FLOW_VARIANT=closure -j1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# hand-off views, one openroad session for each corner
VIEWS = $(WORK_HOME)/views

views: final
	mkdir -p $(VIEWS)
	$(STEP) views sh -c 'for corner in slow fast typical; do \
		FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(FINAL) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$$corner PROJECT_DIR=$(CURDIR) \
			$(OPENROAD) scripts/write_views.tcl > $(LOGS)/views_$$corner.log 2>&1 || exit 1; \
	done'
	ls -l $(VIEWS)

# The whole sign-off: the command, then the project's own checks. A miss of an own check that stands
# in signoff/pending is reported as open; any other miss fails the target. Each own check is also run
# on its bad input, where it must fail. Two lanes of seven threads run side by side, and no two
# detailed routes at once (about 28 GB each): revision A's sign-off beside its own checks (about 11
# and 3 GB); revision B's ECO beside A's hand-off and view checks, the patched RTL's synthesis and
# revision C's patch and global route; C's route beside B's sign-off and own checks; revision D's ECO
# beside C's sign-off, own checks and B's hand-off; D's sign-off beside C's hand-off; D's own checks
# beside its hand-off. Each step keeps its own line in steps.csv, and any failing step fails the target
# once its partner has ended.
SIGNOFF_LANES = $(MAKE) --no-print-directory -j2 --output-sync=target

signoff: views
	$(SIGNOFF_LANES) signoff_step_a own_checks_step_a
	$(SIGNOFF_LANES) revb_eco lane_views_a_eco_start
	$(SIGNOFF_LANES) revc_route_step lane_checks_b
	$(SIGNOFF_LANES) revd_eco lane_checks_c
	$(SIGNOFF_LANES) signoff_step_d view_steps_c
	$(SIGNOFF_LANES) own_checks_step_d view_steps_d

.PHONY: signoff_step_a own_checks_step_a signoff_step_b own_checks_step_b view_steps_a view_steps_b
.PHONY: eco_prepare signoff_step_c own_checks_step_c signoff_step_d own_checks_step_d view_steps_c view_steps_d
.PHONY: lane_views_a_eco_start revc_route_step lane_checks_b lane_checks_c

# each lane goes on past a failing step, except that C's patch needs the patched RTL's synthesis
lane_views_a_eco_start:
	status=0; $(MAKE) --no-print-directory view_steps_a || status=1; \
	{ $(MAKE) --no-print-directory eco_prepare && $(MAKE) --no-print-directory revc_eco ECO_STAGES="patch grt"; } || status=1; \
	exit $$status

revc_route_step:
	$(MAKE) --no-print-directory revc_eco ECO_STAGES="route final"

lane_checks_b:
	status=0; $(MAKE) --no-print-directory signoff_step_b || status=1; \
	$(MAKE) --no-print-directory own_checks_step_b || status=1; exit $$status

lane_checks_c:
	status=0; $(MAKE) --no-print-directory signoff_step_c || status=1; \
	$(MAKE) --no-print-directory own_checks_step_c || status=1; \
	$(MAKE) --no-print-directory view_steps_b || status=1; exit $$status

# the patched copy of the RTL, its synthesis and the cell table of the ECO's patch finder
eco_prepare:
	$(MAKE) --no-print-directory eco_source
	$(MAKE) --no-print-directory eco_synth
	$(MAKE) --no-print-directory eco_cells

signoff_step_c signoff_step_d: signoff_step_%:
	$(STEP) signoff_$* signoff run signoff/$(TOP)_rev$*.toml -D flow=$(FLOW_NAME) $(SIGNOFF_FLAGS) -j $(NUM_CORES)

own_checks_step_c own_checks_step_d: own_checks_step_%:
	$(STEP) own_checks_$* $(MAKE) --no-print-directory own_checks FINAL=$(WORK_HOME)/results/asap7/$(TOP)/rev$* \
		OWN_LOGS=$(WORK_HOME)/rev$*_checks CHECKS=$(CURDIR)/build/checks/rev$* \
		SCAN_CHAINS=$(WORK_HOME)/reports/asap7/$(TOP)/rev$*/scan_chains.txt \
		IDLE_POWER_BENCH=$(ECO_SOURCE)/tb/molalla_pru_tb.sv

signoff_step_a:
	$(STEP) signoff_a signoff run signoff/$(TOP).toml -D flow=$(FLOW_NAME) $(SIGNOFF_FLAGS) -j $(NUM_CORES)

own_checks_step_a:
	$(STEP) own_checks_a $(MAKE) --no-print-directory own_checks CHECKS=$(CURDIR)/build/checks/reva

signoff_step_b:
	$(STEP) signoff_b signoff run signoff/$(TOP)_revb.toml -D flow=$(FLOW_NAME) $(SIGNOFF_FLAGS) -j $(NUM_CORES)

own_checks_step_b:
	$(STEP) own_checks_b $(MAKE) --no-print-directory own_checks FINAL=$(REVB_RESULTS) OWN_LOGS=$(WORK_HOME)/revb_checks \
		CHECKS=$(CURDIR)/build/checks/revb

# hand-off of one revision, then the own checks of its views
view_steps_a view_steps_b view_steps_c view_steps_d: view_steps_%:
	$(STEP) handoff_$* $(MAKE) --no-print-directory handoff REVISION=$(call upper,$*)
	$(STEP) model_check_$* $(MAKE) --no-print-directory model_check model_check_bad REVISION=$(call upper,$*)
	$(STEP) lef_check_$* $(MAKE) --no-print-directory lef_check lef_check_bad REVISION=$(call upper,$*)
	$(STEP) netlist_check_$* $(MAKE) --no-print-directory netlist_check netlist_check_bad REVISION=$(call upper,$*)

upper = $(if $(filter a,$(1)),A,$(if $(filter b,$(1)),B,$(if $(filter c,$(1)),C,$(if $(filter d,$(1)),D,$(1)))))

OWN_LOGS ?= $(WORK_HOME)

# The idle power check and its bad input, about 12 and 8 of the 28 minutes of the own checks when they
# ran in turn (release run m4), run beside the others, each in its own folder.
OWN_CHECKS_SERIAL = $(filter-out idle_power,$(OWN_CHECKS))
own_checks:
	@mkdir -p $(OWN_LOGS); status=0; \
	$(MAKE) --no-print-directory idle_power > $(OWN_LOGS)/idle_power.log 2>&1 & idle=$$!; \
	$(MAKE) --no-print-directory idle_power_bad > $(OWN_LOGS)/idle_power_bad.log 2>&1 & idle_bad=$$!; \
	report() { \
		if [ $$2 -eq 0 ]; then \
			echo "PASS  $$1"; \
		elif grep -q "^$$1 " signoff/pending 2>/dev/null; then \
			echo "OPEN  $$1, listed in signoff/pending"; \
		else \
			echo "FAIL  $$1, see $(OWN_LOGS)/$$1.log"; status=1; \
		fi; \
	}; \
	report_bad() { \
		if [ $$2 -eq 0 ]; then \
			echo "PASS  $$1 fails on its bad input"; \
		else \
			echo "FAIL  $$1 on its bad input, see $(OWN_LOGS)/$${1}_bad.log"; status=1; \
		fi; \
	}; \
	for check in $(OWN_CHECKS_SERIAL); do \
		$(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1; report $$check $$?; \
	done; \
	for check in $(OWN_CHECKS_SERIAL); do \
		$(MAKE) --no-print-directory $${check}_bad > $(OWN_LOGS)/$${check}_bad.log 2>&1; report_bad $$check $$?; \
	done; \
	wait $$idle; report idle_power $$?; \
	wait $$idle_bad; report_bad idle_power $$?; \
	exit $$status

check: global_place
	for mode in func shift; do \
		RESULTS_DIR=$(RESULTS) LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM MODE=$$mode \
		LAYER_RC=flow/layer_rc.tcl $(OPENROAD) flow/check_place.tcl > $(LOGS)/check_place_$$mode.log 2>&1; \
		status=$$?; grep -E "^FAIL|^check after" $(LOGS)/check_place_$$mode.log; \
		test $$status -eq 0 || exit 1; \
	done

IMAGE_STAGE ?= 3_place

image:
	RESULTS_DIR=$(if $(filter 6_final,$(IMAGE_STAGE)),$(FINAL),$(RESULTS)) IMAGE_STAGE=$(IMAGE_STAGE) IMAGE=$(WORK_HOME)/$(IMAGE_STAGE).png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit -gui flow/image.tcl

# floorplan and scan targets, then the same check on a copy with one macro off its edge and the
# first modulator pin on the east side, which must fail
floorplan_check: global_place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_moved_macro.tcl RUN_LOG_NAME_STEM=floorplan_moved_macro \
		FLOORPLAN_CHECK_ODB=$(WORK_HOME)/floorplan_moved_macro.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
		FLOORPLAN_CHECK_ODB=$(WORK_HOME)/floorplan_moved_macro.odb > /dev/null
	grep -q "^FAIL  macro edges" $(LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  pins mod_" $(LOGS)/check_floorplan_bad.log

model_test:
	python3 -m pytest -q model

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

early: global_place
	signoff run signoff/$(TOP).toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES)

# the function checks of every revision in one lane beside the flow through global placement in the
# other; the early check then reads the placed database
ci: model_test
	$(SIGNOFF_LANES) ci_function_lane ci_flow_lane
	$(MAKE) --no-print-directory early

clean:
	rm -rf $(WORK_HOME)

# own checks on the final database

SCAN_SHIFT_BAD = $(CHECKS)/scan_shift_bad
XPROP_BAD = $(CHECKS)/xprop_bad

# The chains are stitched in placement and recorded in the flow's own reports; revision B keeps them.
SCAN_CHAINS = $(WORK_HOME)/reports/asap7/$(TOP)/base/scan_chains.txt

scan_shift:
	FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(FINAL) ODB=$(FINAL)/6_final.odb SCAN_CHAINS=$(SCAN_CHAINS) \
		REPORT_DIR=$(CHECKS)/scan_shift $(OPENROAD) scripts/scan_shift.tcl

# a copy with one stage out of shift, a constant shifted in, two stages swapped and a clock gate
# without its test enable, each of which must fail
scan_shift_bad:
	mkdir -p $(SCAN_SHIFT_BAD)
	ODB=$(FINAL)/6_final.odb SCAN_CHAINS=$(SCAN_CHAINS) \
		BROKEN_ODB=$(SCAN_SHIFT_BAD)/broken.odb $(OPENROAD) tests/cases/scan_shift_broken.tcl
	! FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(FINAL) ODB=$(SCAN_SHIFT_BAD)/broken.odb SCAN_CHAINS=$(SCAN_CHAINS) \
		REPORT_DIR=$(SCAN_SHIFT_BAD) \
		$(OPENROAD) scripts/scan_shift.tcl > $(SCAN_SHIFT_BAD)/check.log
	cat $(SCAN_SHIFT_BAD)/check.log
	grep -q "^FAIL  clock gates " $(SCAN_SHIFT_BAD)/check.log
	grep -q "^FAIL  chain 3 .* bits wrong" $(SCAN_SHIFT_BAD)/check.log
	grep -q "^FAIL  chain 9 .* driven by" $(SCAN_SHIFT_BAD)/check.log
	grep -q "^FAIL  chain 12 .* stitch recorded" $(SCAN_SHIFT_BAD)/check.log

xprop:
	FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(FINAL) ODB=$(FINAL)/6_final.odb REPORT_DIR=$(CHECKS)/xprop \
		$(OPENROAD) scripts/xprop.tcl

# a copy whose reg_ack register has lost its synchronous reset, which must fail
xprop_bad:
	mkdir -p $(XPROP_BAD)
	ODB=$(FINAL)/6_final.odb BROKEN_ODB=$(XPROP_BAD)/broken.odb $(OPENROAD) tests/cases/xprop_broken.tcl
	! FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(FINAL) ODB=$(XPROP_BAD)/broken.odb REPORT_DIR=$(XPROP_BAD) \
		$(OPENROAD) scripts/xprop.tcl > $(XPROP_BAD)/check.log
	cat $(XPROP_BAD)/check.log
	grep -q "^FAIL  reg_ack " $(XPROP_BAD)/check.log

CHECKS = $(CURDIR)/build/checks

vt_share:
	RESULTS_DIR=$(FINAL) REPORT_DIR=$(CHECKS)/vt_share $(OPENROAD) scripts/vt_share.tcl

# a copy with 30% of the cells swapped to SLVT, which must fail
vt_share_bad:
	rm -rf $(CHECKS)/vt_share_bad
	mkdir -p $(CHECKS)/vt_share_bad
	ODB=$(FINAL)/6_final.odb SWAPPED_ODB=$(CHECKS)/vt_share_bad/slvt_swapped.odb $(OPENROAD) tests/cases/vt_share_slvt_swap.tcl
	! ODB=$(CHECKS)/vt_share_bad/slvt_swapped.odb REPORT_DIR=$(CHECKS)/vt_share_bad $(OPENROAD) scripts/vt_share.tcl
	grep -q "^FAIL  slvt share" $(CHECKS)/vt_share_bad/vt_share.rpt

outline:
	RESULTS_DIR=$(FINAL) SYNTH_ODB=$(RESULTS)/1_synth.odb REPORT_DIR=$(CHECKS)/outline_check $(OPENROAD) scripts/outline_check.tcl

# a copy with the die widened on the east side, which must fail
outline_bad:
	rm -rf $(CHECKS)/outline_bad
	mkdir -p $(CHECKS)/outline_bad
	ODB=$(FINAL)/6_final.odb RESIZED_ODB=$(CHECKS)/outline_bad/die_resized.odb $(OPENROAD) tests/cases/outline_resized_die.tcl
	! RESULTS_DIR=$(FINAL) SYNTH_ODB=$(RESULTS)/1_synth.odb ODB=$(CHECKS)/outline_bad/die_resized.odb REPORT_DIR=$(CHECKS)/outline_bad $(OPENROAD) scripts/outline_check.tcl
	grep -q "^FAIL  die " $(CHECKS)/outline_bad/outline_check.rpt

# one corner a session, since OpenSTA mixes the clock latencies of corners loaded together
clock_tree:
	for corner in fast typical slow; do \
		FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(FINAL) TIMING_CORNER=$$corner REPORT_DIR=$(CHECKS)/clock_tree_report \
			$(OPENROAD) scripts/clock_tree_report.tcl || exit 1; \
	done

# a copy with one sample input register's clock pin on the root net, which must fail on skew and
# on the port registers' offset
clock_tree_bad:
	rm -rf $(CHECKS)/clock_tree_bad
	mkdir -p $(CHECKS)/clock_tree_bad
	ODB=$(FINAL)/6_final.odb SKEWED_ODB=$(CHECKS)/clock_tree_bad/skewed.odb $(OPENROAD) tests/cases/clock_tree_skew.tcl
	! FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(FINAL) ODB=$(CHECKS)/clock_tree_bad/skewed.odb TIMING_CORNER=slow \
		REPORT_DIR=$(CHECKS)/clock_tree_bad $(OPENROAD) scripts/clock_tree_report.tcl
	grep -q "^FAIL  core_clk skew" $(CHECKS)/clock_tree_bad/clock_tree_slow.rpt
	grep -q "^FAIL  core_clk input port registers" $(CHECKS)/clock_tree_bad/clock_tree_slow.rpt

IDLE_POWER_BAD = $(CHECKS)/idle_power_bad
# the workload's bench: the revision's own (revisions C and D: the patched copy's, own_checks_step_c, d)
IDLE_POWER_BENCH ?= $(CURDIR)/tb/molalla_pru_tb.sv

idle_power:
	FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(FINAL) BENCH=$(IDLE_POWER_BENCH) REPORT_DIR=$(CHECKS)/idle_power \
		$(OPENROAD) scripts/idle_power.tcl

# a netlist copy whose precoder and stream clock gates never close, which must fail on the idle ratio
idle_power_bad:
	mkdir -p $(IDLE_POWER_BAD)
	NETLIST=$(FINAL)/6_final.v BROKEN_NETLIST=$(IDLE_POWER_BAD)/gates_open.v tclsh tests/cases/idle_power_gates_open.tcl
	! FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(FINAL) NETLIST=$(IDLE_POWER_BAD)/gates_open.v BENCH=$(IDLE_POWER_BENCH) \
		REPORT_DIR=$(IDLE_POWER_BAD) $(OPENROAD) scripts/idle_power.tcl > $(IDLE_POWER_BAD)/check.log
	cat $(IDLE_POWER_BAD)/check.log
	grep -q "^PASS  idle activity " $(IDLE_POWER_BAD)/check.log
	grep -q "^FAIL  idle ratio " $(IDLE_POWER_BAD)/check.log

# Hand-off of one revision: A from the flow's results, B from the ECO's results (the flow variant
# revb of the same work folder unless ECO_DIR names another), each holding 6_final.odb and
# 6_final.gds. Every view is compressed with gzip -n, so that the compressed bytes carry no time
# stamp, and listed in the manifest, which is committed while the views are not.
REVISION ?= A
ECO_DIR ?= $(WORK_HOME)/results/asap7/$(TOP)/revb
HANDOFF_DIR ?= $(CURDIR)/handoff
HANDOFF_MANIFEST ?= $(HANDOFF_DIR)/MANIFEST.csv
HANDOFF_CHECK_DIR ?= $(CURDIR)/build/handoff_check
HANDOFF_THREADS ?= $(NUM_CORES)
HANDOFF_RESULTS = $(if $(filter B,$(REVISION)),$(ECO_DIR),$(if $(filter C D,$(REVISION)),$(WORK_HOME)/results/asap7/$(TOP)/rev$(call lower,$(REVISION)),$(FINAL)))
lower = $(if $(filter C,$(1)),c,$(if $(filter D,$(1)),d,$(1)))
# revision C keeps revision A's sample port budgets, D those of B
BUDGET_REVISION = $(if $(filter B D,$(REVISION)),B,A)
HANDOFF_RUN ?= $(patsubst $(CURDIR)/build/%,%,$(HANDOFF_RESULTS))
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)

# views, then for each corner the constraints of both modes, which read that corner's SPEF
define write_handoff
	rm -rf $(1)/rev$(REVISION) $(1)/logs/rev$(REVISION)
	mkdir -p $(1)/rev$(REVISION) $(1)/logs/rev$(REVISION)
	for corner in slow typical fast; do \
		FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(HANDOFF_RESULTS) VIEWS_DIR=$(1)/rev$(REVISION) VIEW_CORNER=$$corner \
			SAMPLE_BUDGET_REVISION=$(BUDGET_REVISION) PROJECT_DIR=$(CURDIR) \
			openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/write_views.tcl \
			> $(1)/logs/rev$(REVISION)/views_$$corner.log 2>&1 || exit 1; \
		for mode in func shift; do \
			FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(HANDOFF_RESULTS) VIEWS_DIR=$(1)/rev$(REVISION) VIEW_CORNER=$$corner \
				VIEW_MODE=$$mode SAMPLE_BUDGET_REVISION=$(BUDGET_REVISION) PROJECT_DIR=$(CURDIR) \
				openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/write_constraints.tcl \
				> $(1)/logs/rev$(REVISION)/constraints_$${mode}_$$corner.log 2>&1 || exit 1; \
		done; \
	done
	gzip -n -f $(1)/rev$(REVISION)/*
	ls -l $(1)/rev$(REVISION)
endef

.PHONY: handoff handoff_check handoff_check_bad model_check model_check_bad lef_check lef_check_bad \
	netlist_check netlist_check_bad

handoff:
	$(call write_handoff,$(HANDOFF_DIR))
	python3 scripts/handoff_manifest.py write --handoff $(HANDOFF_DIR) --manifest $(HANDOFF_MANIFEST) \
		--revision $(REVISION) --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT)

# the views written again, each compared with the manifest in the way that its row names
handoff_check:
	$(call write_handoff,$(HANDOFF_CHECK_DIR))
	python3 scripts/handoff_manifest.py check --handoff $(HANDOFF_CHECK_DIR) --manifest $(HANDOFF_MANIFEST) \
		--revision $(REVISION)

# the manifest with the netlist's checksum changed, which must fail on that file alone
handoff_check_bad:
	rm -rf $(CHECKS)/handoff_bad
	mkdir -p $(CHECKS)/handoff_bad
	tclsh tests/cases/handoff_manifest_changed.tcl $(HANDOFF_MANIFEST) rev$(REVISION) $(CHECKS)/handoff_bad/MANIFEST.csv
	! python3 scripts/handoff_manifest.py check --handoff $(HANDOFF_DIR) --manifest $(CHECKS)/handoff_bad/MANIFEST.csv \
		--revision $(REVISION) > $(CHECKS)/handoff_bad/check.log
	cat $(CHECKS)/handoff_bad/check.log
	grep -q "^FAIL  rev$(REVISION)/molalla_pru.v.gz  sha256 " $(CHECKS)/handoff_bad/check.log
	test `grep -c "^FAIL  " $(CHECKS)/handoff_bad/check.log` -eq 1

# Own checks of one revision's views against the database that they were written from
VIEW_CHECKS = $(CHECKS)/views/rev$(REVISION)
VIEW_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
VIEW_SETTINGS = FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(HANDOFF_RESULTS) VIEWS_DIR=$(HANDOFF_DIR)/rev$(REVISION) \
	SAMPLE_BUDGET_REVISION=$(BUDGET_REVISION) MODEL_TOLERANCE=$(MODEL_TOLERANCE)

# the model check's tolerance from the revision's own SPEF: its largest output wire resistance times the
# 10 fF port load, empty (and the check failing) where the script stops
MODEL_TOLERANCE = $(shell python3 scripts/output_wire_resistance.py $(HANDOFF_RESULTS)/6_final.spef --tolerance-load-ff 10)

# each corner's timing model in a wrapper against the block, timed in a session of its own
model_check:
	mkdir -p $(VIEW_CHECKS)/model_check
	status=0; for corner in slow typical fast; do \
		$(VIEW_SETTINGS) TIMING_CORNER=$$corner REPORT_DIR=$(VIEW_CHECKS)/model_check MODEL_CHECK_SIDE=block \
			$(VIEW_OPENROAD) scripts/model_check.tcl > $(VIEW_CHECKS)/model_check/block_$$corner.log 2>&1 || \
			{ grep "^FAIL  " $(VIEW_CHECKS)/model_check/block_$$corner.log || \
			  echo "FAIL  model check $$corner  block session stopped, see $(VIEW_CHECKS)/model_check/block_$$corner.log"; exit 1; }; \
		$(VIEW_SETTINGS) TIMING_CORNER=$$corner REPORT_DIR=$(VIEW_CHECKS)/model_check MODEL_CHECK_SIDE=model \
			$(VIEW_OPENROAD) scripts/model_check.tcl > $(VIEW_CHECKS)/model_check/model_$$corner.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL)  " $(VIEW_CHECKS)/model_check/model_$$corner.log; \
	done; exit $$status

# the slow model with the clock-to-output arc of the block's worst DAC output 20 ps later, which must
# fail on the sample output group alone
model_check_bad:
	rm -rf $(VIEW_CHECKS)/model_check_bad
	mkdir -p $(VIEW_CHECKS)/model_check_bad
	$(VIEW_SETTINGS) TIMING_CORNER=slow REPORT_DIR=$(VIEW_CHECKS)/model_check_bad MODEL_CHECK_SIDE=block \
		$(VIEW_OPENROAD) scripts/model_check.tcl > $(VIEW_CHECKS)/model_check_bad/block_slow.log 2>&1
	tclsh tests/cases/model_arc_moved.tcl $(HANDOFF_DIR)/rev$(REVISION)/molalla_pru_slow.lib.gz \
		$(VIEW_CHECKS)/model_check_bad/block_slow.txt "sample output" $(VIEW_CHECKS)/model_check_bad/molalla_pru_slow.lib.gz
	! $(VIEW_SETTINGS) TIMING_CORNER=slow REPORT_DIR=$(VIEW_CHECKS)/model_check_bad MODEL_CHECK_SIDE=model \
		MODEL=$(VIEW_CHECKS)/model_check_bad/molalla_pru_slow.lib.gz \
		$(VIEW_OPENROAD) scripts/model_check.tcl > $(VIEW_CHECKS)/model_check_bad/check.log 2>&1
	grep -E "^(PASS|FAIL)  " $(VIEW_CHECKS)/model_check_bad/check.log
	grep -q "^FAIL  sample output setup, slow " $(VIEW_CHECKS)/model_check_bad/check.log
	test `grep "^FAIL  " $(VIEW_CHECKS)/model_check_bad/check.log | grep -vc "^FAIL  sample output "` -eq 0
	# the stated hold-side corrections with the report output's at the fast corner set to 0, which must
	# fail on that correction alone
	$(VIEW_SETTINGS) TIMING_CORNER=fast REPORT_DIR=$(VIEW_CHECKS)/model_check_bad MODEL_CHECK_SIDE=block \
		$(VIEW_OPENROAD) scripts/model_check.tcl > $(VIEW_CHECKS)/model_check_bad/block_fast.log 2>&1
	sed 's/^report output,fast,.*/report output,fast,0/' handoff/model_hold_corrections.csv \
		> $(VIEW_CHECKS)/model_check_bad/model_hold_corrections.csv
	! $(VIEW_SETTINGS) TIMING_CORNER=fast REPORT_DIR=$(VIEW_CHECKS)/model_check_bad MODEL_CHECK_SIDE=model \
		MODEL_HOLD_CORRECTIONS=$(VIEW_CHECKS)/model_check_bad/model_hold_corrections.csv \
		$(VIEW_OPENROAD) scripts/model_check.tcl > $(VIEW_CHECKS)/model_check_bad/check_corrections.log 2>&1
	grep -E "^(PASS|FAIL)  " $(VIEW_CHECKS)/model_check_bad/check_corrections.log
	test `grep -c "^FAIL  report output hold-side correction, fast " $(VIEW_CHECKS)/model_check_bad/check_corrections.log` -eq 1
	test `grep -c "^FAIL  " $(VIEW_CHECKS)/model_check_bad/check_corrections.log` -eq 1

# the abstract's size and pins against the die and the block terminals
lef_check:
	ODB=$(HANDOFF_RESULTS)/6_final.odb LEF=$(HANDOFF_DIR)/rev$(REVISION)/molalla_pru.lef.gz \
		REPORT_DIR=$(VIEW_CHECKS)/lef_check $(VIEW_OPENROAD) scripts/lef_check.tcl

# a copy of the abstract with one rectangle of mod_valid moved, which must fail on that pin alone
lef_check_bad:
	rm -rf $(VIEW_CHECKS)/lef_check_bad
	mkdir -p $(VIEW_CHECKS)/lef_check_bad
	tclsh tests/cases/lef_pin_moved.tcl $(HANDOFF_DIR)/rev$(REVISION)/molalla_pru.lef.gz mod_valid \
		$(VIEW_CHECKS)/lef_check_bad/molalla_pru.lef.gz
	! ODB=$(HANDOFF_RESULTS)/6_final.odb LEF=$(VIEW_CHECKS)/lef_check_bad/molalla_pru.lef.gz \
		REPORT_DIR=$(VIEW_CHECKS)/lef_check_bad $(VIEW_OPENROAD) scripts/lef_check.tcl > $(VIEW_CHECKS)/lef_check_bad/check.log
	cat $(VIEW_CHECKS)/lef_check_bad/check.log
	grep -q "^FAIL  pin mod_valid " $(VIEW_CHECKS)/lef_check_bad/check.log
	test `grep -c "^FAIL  pin " $(VIEW_CHECKS)/lef_check_bad/check.log` -eq 1

# the netlist view linked against the kit's LEFs, its ports, instances and every signal net's pins
# against the final database's, physical-only cells left out
NETLIST_CHECK = $(VIEW_CHECKS)/netlist_check
netlist_check:
	rm -rf $(NETLIST_CHECK)
	mkdir -p $(NETLIST_CHECK)
	NETLIST_CHECK_SIDE=db ODB=$(HANDOFF_RESULTS)/6_final.odb REPORT_DIR=$(NETLIST_CHECK) \
		$(VIEW_OPENROAD) scripts/netlist_check.tcl > $(NETLIST_CHECK)/db.log 2>&1 || \
		{ echo "FAIL  netlist check  database side stopped, see $(NETLIST_CHECK)/db.log"; exit 1; }
	gunzip -c $(HANDOFF_DIR)/rev$(REVISION)/molalla_pru.v.gz > $(NETLIST_CHECK)/molalla_pru.v
	status=0; NETLIST_CHECK_SIDE=netlist NETLIST=$(NETLIST_CHECK)/molalla_pru.v FLOW_HOME=$(FLOW_HOME) \
		REPORT_DIR=$(NETLIST_CHECK) $(VIEW_OPENROAD) scripts/netlist_check.tcl > $(NETLIST_CHECK)/check.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|left out)" $(NETLIST_CHECK)/check.log; \
	test $$status -eq 0 && test `grep -c "^PASS  " $(NETLIST_CHECK)/check.log` -eq 3

# the netlist view with the nets of one NAND gate's two inputs swapped, which must fail on the nets alone
NETLIST_CHECK_BAD = $(VIEW_CHECKS)/netlist_check_bad
netlist_check_bad:
	rm -rf $(NETLIST_CHECK_BAD)
	mkdir -p $(NETLIST_CHECK_BAD)
	NETLIST_CHECK_SIDE=db ODB=$(HANDOFF_RESULTS)/6_final.odb REPORT_DIR=$(NETLIST_CHECK_BAD) \
		$(VIEW_OPENROAD) scripts/netlist_check.tcl > $(NETLIST_CHECK_BAD)/db.log 2>&1
	tclsh tests/cases/netlist_pins_swapped.tcl $(HANDOFF_DIR)/rev$(REVISION)/molalla_pru.v.gz $(NETLIST_CHECK_BAD)/molalla_pru.v
	! NETLIST_CHECK_SIDE=netlist NETLIST=$(NETLIST_CHECK_BAD)/molalla_pru.v FLOW_HOME=$(FLOW_HOME) \
		REPORT_DIR=$(NETLIST_CHECK_BAD) $(VIEW_OPENROAD) scripts/netlist_check.tcl > $(NETLIST_CHECK_BAD)/check.log 2>&1
	grep -E "^(PASS|FAIL)  [a-z]+s  " $(NETLIST_CHECK_BAD)/check.log
	grep -q "^FAIL  nets  " $(NETLIST_CHECK_BAD)/check.log
	grep -q "^PASS  ports  " $(NETLIST_CHECK_BAD)/check.log
	grep -q "^PASS  instances  " $(NETLIST_CHECK_BAD)/check.log

# Revision B: an ECO on revision A's final database, written as the flow variant revb of the same
# work folder, so that the flow's own final report and GDS steps finish it
REVB_RESULTS = $(WORK_HOME)/results/asap7/$(TOP)/revb
REVB = $(ORFS) FLOW_VARIANT=revb

.PHONY: revb revb_eco revb_signoff

revb: final
	$(MAKE) --no-print-directory revb_eco

# Revision B's route: every net again (releases 1.0 to 1.2: 56 min 36 s in release run m4), or with
# REVB_ROUTE=incremental the nets that the ECO touched, as revisions C and D route. The incremental
# route took about as long for C's 1,440 nets in run e2 (iterations of 14 to 15 minutes over the whole
# die), so B keeps its route and its signed-off database; the incremental mode for B has not been run.
REVB_ROUTE ?= full

# the ECO steps alone, from revision A's final database. The last step runs its two goals with -j1:
# do-gds reads the DEF that do-6_report writes, and under the lanes of make signoff a free job slot
# let the two start together (release run m3 stopped so).
revb_eco:
	$(STEP) revb_pins $(REVB) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb_pins.tcl RUN_LOG_NAME_STEM=5_0_pins \
		ECO_INPUT_ODB=$(FINAL)/6_final.odb
	$(STEP) revb_grt $(REVB) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb.tcl RUN_LOG_NAME_STEM=5_1_grt \
		ECO_INPUT_ODB=$(REVB_RESULTS)/5_0_pins.odb
ifeq ($(REVB_ROUTE),full)
	$(STEP) revb_route $(REVB) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb_route.tcl RUN_LOG_NAME_STEM=5_2_route \
		ECO_INPUT_ODB=$(REVB_RESULTS)/5_1_grt.odb
else
	scripts/eco_route_rounds.sh $(STEP_LOG) revb_route $(REVB_RESULTS) $(WORK_HOME)/logs/asap7/$(TOP)/revb $(ECO_ROUTE_ROUNDS) \
		$(REVB) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl ECO_INPUT_ODB=$(REVB_RESULTS)/5_1_grt.odb
endif
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc
	$(STEP) revb_final $(REVB) -j1 do-6_report do-gds

revb_signoff: revb
	signoff run signoff/$(TOP)_revb.toml -D flow=$(FLOW_NAME) $(SIGNOFF_FLAGS) -j $(NUM_CORES)

# Revisions C and D: the saturation counts, as an ECO on revisions A's and B's routed databases. The
# RTL, reference model and testbench of the change are patches in eco/, applied to a copy under
# build/eco/source, which eco/design.json names.
ECO_SOURCE = $(CURDIR)/build/eco/source
ECO_PATCHES = rtl model tb

.PHONY: eco_source eco_function

eco_source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	for part in $(ECO_PATCHES); do \
		test ! -f eco/$$part.patch || patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < eco/$$part.patch || exit 1; \
	done

eco_function: eco_source
	$(MAKE) --no-print-directory eco_function_only

# the patched RTL synthesized as revision A's was, the reference netlist of revisions C and D
ECO_WORK = $(CURDIR)/build/eco/flow
ECO_SYNTH = $(ECO_WORK)/results/asap7/$(TOP)/base/1_2_yosys.v

.PHONY: eco_synth

# reads the copy that make eco_source made
eco_synth:
	test -f $(ECO_SOURCE)/rtl/saturation_counter.sv
	$(STEP) eco_synth $(ORFS) WORK_HOME=$(ECO_WORK) VERILOG_FILES="`echo $(ECO_SOURCE)/rtl/*.sv`" synth

# CI's function checks of revisions C and D, on the patched copy
eco_ci: eco_source
	python3 -m pytest -q $(ECO_SOURCE)/model
	$(MAKE) --no-print-directory eco_function_only

.PHONY: eco_ci eco_function_only ci_function_lane ci_flow_lane

eco_function_only:
	signoff run signoff/$(TOP)_revc.toml --only design,bench -j $(NUM_CORES)

# CI in two lanes: the function checks of every revision beside the flow through global placement
ci_function_lane:
	$(MAKE) --no-print-directory -j1 function eco_ci

ci_flow_lane:
	$(MAKE) --no-print-directory -j1 check floorplan_check

# Layout ECO of revisions C and D: the logic patch against the patched RTL's synthesis (make eco_source
# eco_synth first), applied to revision A's (C) or B's (D) final database as the flow variant revc or
# revd of the same work folder, then routed incrementally and finished by the flow's final report
# and GDS steps. One script serves both; only the start differs.
ECO_TOOLS = $(WORK_HOME)/eco_tools
ECO_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz))) \
	$(foreach vt,RVT LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) $(ADDITIONAL_LIBS_ECO)
ADDITIONAL_LIBS_ECO = $(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
REVC_RESULTS = $(WORK_HOME)/results/asap7/$(TOP)/revc
REVD_RESULTS = $(WORK_HOME)/results/asap7/$(TOP)/revd

.PHONY: eco_cells revc_eco revd_eco eco_layout

eco_cells:
	mkdir -p $(ECO_TOOLS)
	python3 scripts/eco_liberty.py --json $(ECO_TOOLS)/cells.json --stub $(ECO_TOOLS)/cells.v $(ECO_LIBS)

revc_eco: eco_cells
	$(MAKE) --no-print-directory eco_layout ECO_VARIANT=revc ECO_START=$(FINAL)

revd_eco: eco_cells
	$(MAKE) --no-print-directory eco_layout ECO_VARIANT=revd ECO_START=$(REVB_RESULTS)

ECO_RESULTS = $(WORK_HOME)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/asap7/$(TOP)/$(ECO_VARIANT)
ECO_VARIANT_FLOW = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

# each stage alone too (ECO_STAGES), to restart from the one whose input changed
ECO_STAGES ?= patch grt route final
eco_layout:
	for stage in $(ECO_STAGES); do $(MAKE) --no-print-directory eco_layout_$$stage || exit 1; done

.PHONY: eco_layout_patch eco_layout_grt eco_layout_route eco_layout_final

eco_layout_patch:
	test -f $(ECO_SYNTH)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(STEP) $(ECO_VARIANT)_patch sh -c 'ECO_TOOLS=$(ECO_TOOLS) ECO_START=$(ECO_START) ECO_SYNTH=$(ECO_SYNTH) \
		ECO_OUT=$(ECO_RESULTS) yosys -q -c flow/eco_netlists.tcl && \
		python3 scripts/eco_patch.py --cells $(ECO_TOOLS)/cells.json --routed $(ECO_RESULTS)/eco_routed.json \
			--synthesized $(ECO_RESULTS)/eco_synthesized.json --hier $(ECO_RESULTS)/eco_synthesized_units.json \
			--out $(ECO_RESULTS)/eco_patch.json > $(ECO_REPORTS)/eco_patch.txt'

eco_layout_grt:
	$(STEP) $(ECO_VARIANT)_grt $(ECO_VARIANT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_1_grt \
		ECO_INPUT_ODB=$(ECO_START)/6_final.odb ECO_PATCH=$(ECO_RESULTS)/eco_patch.json \
		ECO_SCAN_RECORD=$(SCAN_CHAINS)

# The route of revisions C and D: every signal wire taken out and every net routed again from its guide
# (flow/eco_revb_route.tcl, revision B's; 131 minutes for revision C in run e1, down to 0 violations).
# ECO_ROUTE=incremental routes only the nets that the ECO touched (flow/eco_route.tcl), in rounds
# (scripts/eco_route_rounds.sh): the router stopped on DRT-1231 at a pin of a kept net that a later
# iteration ripped up (run e1, twice), and each round routes the nets of the pins that the last one
# named from their guides too. That mode has not run to 0 violations: in run e2 it stood at 135 after 15
# iterations, all in the tile of the new read multiplexer, and its database then fails sign-off.
ECO_ROUTE ?= full
ECO_ROUTE_ROUNDS ?= 4
ECO_LOGS = $(WORK_HOME)/logs/asap7/$(TOP)/$(ECO_VARIANT)
# pins that the rounds of an earlier run on the same start named, taken from the first round
ECO_ACCESS_SEED ?= $(wildcard $(CURDIR)/eco/access_pins_$(ECO_VARIANT).txt)
# The repair on the routed extraction keeps every placed cell where it is (ROUTE_REPAIR_KEEP_PLACE,
# flow/route_repair.tcl), since the sign-off of C and D holds the start's placement (frozen placement);
# revision B, whose sign-off holds the start's logic and not its placement, routes without it.
eco_layout_route:
ifeq ($(ECO_ROUTE),full)
	$(STEP) $(ECO_VARIANT)_route $(ECO_VARIANT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb_route.tcl RUN_LOG_NAME_STEM=5_2_route \
		ECO_INPUT_ODB=$(ECO_RESULTS)/5_1_grt.odb ROUTE_REPAIR_KEEP_PLACE=1
else
	ECO_ACCESS_SEED=$(ECO_ACCESS_SEED) scripts/eco_route_rounds.sh $(STEP_LOG) $(ECO_VARIANT)_route $(ECO_RESULTS) $(ECO_LOGS) $(ECO_ROUTE_ROUNDS) \
		$(ECO_VARIANT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl ECO_INPUT_ODB=$(ECO_RESULTS)/5_1_grt.odb \
		ROUTE_REPAIR_KEEP_PLACE=1
endif

eco_layout_final:
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(STEP) $(ECO_VARIANT)_final $(ECO_VARIANT_FLOW) -j1 do-6_report do-gds

# the repair on the routed extraction alone, on a database saved after a first detailed route
# (ROUTE_REPAIR_PROBE_ODB, for instance revision C's route_repair_in.odb), second route left out
ROUTE_REPAIR_PROBE_ODB ?= $(REVC_RESULTS)/route_repair_in.odb
route_repair_probe:
	$(ORFS) FLOW_VARIANT=route_repair_probe run RUN_SCRIPT=$(CURDIR)/flow/route_repair_probe.tcl \
		RUN_LOG_NAME_STEM=route_repair_probe ECO_INPUT_ODB=$(ROUTE_REPAIR_PROBE_ODB) ROUTE_REPAIR_KEEP_PLACE=1

# worst setup paths of a stage's database (ECO_PROBE_ODB), for reading
eco_probe:
	$(ECO_VARIANT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_probe.tcl RUN_LOG_NAME_STEM=eco_probe ECO_INPUT_ODB=$(ECO_PROBE_ODB)
