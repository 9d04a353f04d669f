SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
CONFIG := signoff/mmt.toml
CONFIG_B := signoff/mmt_b.toml
CI_CORES ?= 6

.PHONY: signoff-a signoff-b views-a views-b view-level
.PHONY: all cases model-test bench-commit-realign coef-pick-proof side-switch-proof bench-ci early ci signoff views own-checks scan-shift reset-xsim \
  clock-tree check-routed revision-b revision-b-compare

all: ci

# generated test cases
cases:
	$(PYTHON) tests/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# The commit points around a realign discard, one sub-run each. The run is not in the sign-off
# bench list, so CI leaves it out, and it passes only when its last line is BENCH PASS.
REALIGN_BENCH = build/bench_commit_realign
BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(foreach model,1P_256x32_c2_bm_bist 2P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist \
  2P_core_behavioral_bm_bist_ideal,$(SRAM_DIR)/verilog/RM_IHPSG13_$(model).v)

bench-commit-realign:
	@test -n "$(PDK_ROOT)" || { echo "bench-commit-realign: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(REALIGN_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module mmt_tb -Mdir $(REALIGN_BENCH) $(SRAM_MODELS) -v $(CELL_VERILOG)/sg13g2_stdcell.v \
	  -v $(CELL_VERILOG)/sg13g2_udp.v $(BENCH_RTL) tb/mmt_tb.sv >$(REALIGN_BENCH)/build.log 2>&1 || \
	  { tail -n 20 $(REALIGN_BENCH)/build.log; echo "bench-commit-realign: build failed"; exit 1; }
	$(REALIGN_BENCH)/Vmmt_tb +case=commit_realign +test=commit_realign +period_ns=7.518 +verilator+quiet 2>&1 | \
	  grep -v '^- ' | tee $(REALIGN_BENCH)/run.log
	@test "$$(tail -n 1 $(REALIGN_BENCH)/run.log)" = "BENCH PASS"

# The coefficient holding registers' clock gates take a registered word select in place of the
# decode of op_addr; the proof shows the two equal at every cycle, and its variant that compares
# the wrong word must fail.
coef-pick-proof:
	@mkdir -p build
	yosys -q -l build/coef_pick.log -c scripts/coef_pick.tcl
	@if COEF_PICK_VARIANT=bad yosys -q -l build/coef_pick_bad.log -c scripts/coef_pick.tcl >/dev/null 2>&1; then \
	  echo "coef-pick-proof: the variant bad passed, so the proof shows nothing"; exit 1; fi
	@grep -q "model found for base case: FAIL" build/coef_pick_bad.log || \
	  { echo "coef-pick-proof: the variant bad stopped without a counterexample"; exit 1; }
	@echo "coef-pick-proof: select equals decode (induction); variant bad fails as it must"

side-switch-proof:
	@mkdir -p build
	yosys -q -l build/side_switch.log -c scripts/side_switch.tcl
	@if SIDE_SWITCH_VARIANT=bad yosys -q -l build/side_switch_bad.log -c scripts/side_switch.tcl >/dev/null 2>&1; then \
	  echo "side-switch-proof: the variant bad passed, so the proof shows nothing"; exit 1; fi
	@grep -q "model found for base case: FAIL" build/side_switch_bad.log || \
	  { echo "side-switch-proof: the variant bad stopped without a counterexample"; exit 1; }
	@echo "side-switch-proof: register equals decode (induction); variant bad fails as it must"

# bench, coverage and mutants on the RTL
bench-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci

# constraints and taps on the globally placed database, with revision A's and B's constraints
early: ci-flow
	signoff run $(CONFIG) --early $(CI_PLACED_ODB) -j $(CI_CORES) --out build/signoff/early
	signoff run $(CONFIG_B) --early $(CI_PLACED_ODB) -j $(CI_CORES) --out build/signoff/early_b

# The bench checks and the flow share no files, so they run side by side: the flow on
# FLOW_CORES threads, mutants on CI_CORES.
ci: model-test coef-pick-proof side-switch-proof
	$(MAKE) -j 2 --output-sync=line bench-ci early

# own checks on the final layout and netlist, after the repair on the routed database and its
# electrical touch-up
FINAL_RESULTS = $(TOUCHUP_RESULTS)
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
SIGNOFF_OUT = build/signoff/full
OWN_CHECKS = scan-shift reset-xsim clock-tree check-routed revision-b
# each level's simulation folders, so that both levels' checks can run at once
OWN_WORK = build/own_a
# The routed-layout check holds every pin to revision A's edges, so revision B, whose pins
# revision-b-compare holds to A's, leaves it out.
OWN_CHECKS_B = scan-shift reset-xsim clock-tree revision-b-compare

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(FINAL_NETLIST) --work $(OWN_WORK)/scan_shift --threads $(CI_CORES)

reset-xsim:
	MMT_XSIM_WORK=$(OWN_WORK)/reset_xsim tclsh scripts/reset_xsim.tcl $(FINAL_NETLIST)

clock-tree:
	MMT_CHECK_ODB=$(FINAL_ODB) MMT_CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -exit scripts/clock_tree.tcl

check-routed:
	MMT_CHECK_ODB=$(FINAL_ODB) openroad -no_init -exit scripts/check_routed.tcl

# Revision A's layout held to what revision B needs: tower input registers, the north band and
# the port reach. The variant moves one tower register 500 um west in its session and must fail.
revision-b:
	@mkdir -p build
	MMT_CHECK_ODB=$(FINAL_ODB) openroad -no_init -exit scripts/revision_b.tcl
	@if MMT_CHECK_ODB=$(FINAL_ODB) MMT_REVB_VARIANT=moved openroad -no_init -exit scripts/revision_b.tcl \
	    >build/revision_b_moved.log 2>&1; then \
	  echo "revision-b: the variant moved passed, so the check shows nothing"; exit 1; fi
	@grep -q "^FAIL tower input registers" build/revision_b_moved.log || \
	  { echo "revision-b: the variant moved stopped without failing the register check"; exit 1; }
	@echo "revision-b: the layout passes; variant moved fails as it must"

# Revision B's final database against A's: SRAMs, the grid's Metal5 and TopMetal1 shapes, the other
# pins, the tower pins' edge and order, and B's budgets. Each variant spoils B's database or
# constraints in its session and must fail its own item.
REVB_VARIANTS = sram:srams strap:grid pin:other-pins order:tower-pins budget:budgets
revision-b-compare:
	@mkdir -p build
	MMT_CHECK_ODB=$(TOUCHUP_RESULTS)/6_final.odb MMT_REVB_ODB=$(REVB_FINAL_RESULTS)/6_final.odb \
	  openroad -no_init -exit scripts/revision_b.tcl
	@for pair in $(REVB_VARIANTS); do \
	  variant=$${pair%%:*}; item="revision B $$(echo $${pair#*:} | tr - ' ')"; \
	  if MMT_CHECK_ODB=$(TOUCHUP_RESULTS)/6_final.odb MMT_REVB_ODB=$(REVB_FINAL_RESULTS)/6_final.odb MMT_REVB_VARIANT=$$variant \
	      openroad -no_init -exit scripts/revision_b.tcl >build/revision_b_$$variant.log 2>&1; then \
	    echo "revision-b-compare: the variant $$variant passed, so the check shows nothing"; exit 1; fi; \
	  grep -q "^FAIL $$item:" build/revision_b_$$variant.log || \
	    { echo "revision-b-compare: the variant $$variant stopped without failing $$item"; exit 1; }; \
	done
	@echo "revision-b-compare: revision B passes; variants $(REVB_VARIANTS) fail their items as they must"

# Each own check runs even when another fails, and the target fails if any did.
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# hand-off views
# Each revision's views come from its signed-off level: the final database and GDS, and the
# extraction of that level's sign-off run, which this target copies and reads but never makes.
# Each corner's Liberty is written in a session of its own, since a session with several corners
# gives the fast view slow delays.
VIEWS = build/views
VIEW_CORNERS = slow_1p08V_125C fast_1p32V_m40C
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
VIEW_LIBS_slow_1p08V_125C = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
VIEW_LIBS_fast_1p32V_m40C = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
VIEW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# each revision's level, extraction and modes, as in its sign-off configuration
VIEW_ODB_A = $(TOUCHUP_RESULTS)/6_final.odb
VIEW_GDS_A = $(TOUCHUP_RESULTS)/6_final.gds
VIEW_SPEF_DIR_A = build/signoff/full/parasitics
VIEW_MODES_A = func:constraints/mmt_func.sdc shift:constraints/mmt_shift.sdc
VIEW_ODB_B = $(REVB_FINAL_RESULTS)/6_final.odb
VIEW_GDS_B = $(REVB_FINAL_RESULTS)/6_final.gds
VIEW_SPEF_DIR_B = build/signoff/revb/parasitics
VIEW_MODES_B = func:constraints/mmt_b_func.sdc shift:constraints/mmt_shift.sdc

# Each revision's views are written even when the other's inputs are missing, and the target
# fails if either failed.
views:
	$(MAKE) --no-print-directory -k views-a views-b

views-a:
	$(MAKE) --no-print-directory view-level VIEW_LEVEL=a VIEW_ODB=$(VIEW_ODB_A) VIEW_GDS=$(VIEW_GDS_A) \
	  VIEW_SPEF_DIR=$(VIEW_SPEF_DIR_A) VIEW_MODES="$(VIEW_MODES_A)" VIEW_SIGNOFF=signoff-a

views-b:
	$(MAKE) --no-print-directory view-level VIEW_LEVEL=b VIEW_ODB=$(VIEW_ODB_B) VIEW_GDS=$(VIEW_GDS_B) \
	  VIEW_SPEF_DIR=$(VIEW_SPEF_DIR_B) VIEW_MODES="$(VIEW_MODES_B)" VIEW_SIGNOFF=signoff-b

# one level's views, in VIEWS/LEVEL, and each session's log in VIEWS/logs_LEVEL
VIEW_OUT = $(VIEWS)/$(VIEW_LEVEL)
VIEW_LOGS = $(VIEWS)/logs_$(VIEW_LEVEL)
view_mode = $(firstword $(subst :, ,$(1)))
view_mode_sdc = $(lastword $(subst :, ,$(1)))
VIEW_SDCS = $(foreach pair,$(VIEW_MODES),$(call view_mode_sdc,$(pair)))
VIEW_INPUTS = $(VIEW_ODB) $(VIEW_GDS) $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_DIR)/$(corner).spef) $(VIEW_SDCS)
# The timing models are written in the first mode, the functional one. The mode SDCs are written
# at the first corner, the slow one, and their port delays count from a register's clock pin, so
# they hold at every corner.
VIEW_MODEL_SDC = $(firstword $(VIEW_SDCS))
VIEW_SDC_CORNER = $(firstword $(VIEW_CORNERS))
VIEW_CHECK = MMT_VIEW_DIR=$(VIEW_OUT) MMT_VIEW_CORNERS="$(VIEW_CORNERS)" \
  MMT_VIEW_LIBS="$(VIEW_LIBS_$(VIEW_SDC_CORNER))" MMT_VIEW_LEFS="$(VIEW_LEFS)"
# The variants each cut one view to half its lines in their check's session and must fail its item.
VIEW_VARIANTS = lib-cut:liberty lef-cut:lef

# one openroad session: the log's name, the settings, the script
view_failed = { tail -n 20 $(VIEW_LOGS)/$(1).log; echo "views-$(VIEW_LEVEL): $(1) failed, see $(VIEW_LOGS)/$(1).log"; exit 1; }
view_session = $(2) openroad -no_init -exit scripts/$(3) >$(VIEW_LOGS)/$(1).log 2>&1 || $(call view_failed,$(1))

view-level:
	@missing=""; for file in $(VIEW_INPUTS); do [ -e $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "views-$(VIEW_LEVEL): missing$$missing"; \
	  echo "views-$(VIEW_LEVEL): the views are written from the signed-off level and its sign-off run's extraction (make $(VIEW_SIGNOFF))"; \
	  exit 1; \
	fi
	@for corner in $(VIEW_CORNERS); do \
	  if [ $(VIEW_ODB) -nt $(VIEW_SPEF_DIR)/$$corner.spef ]; then \
	    echo "views-$(VIEW_LEVEL): $(VIEW_SPEF_DIR)/$$corner.spef is older than $(VIEW_ODB), so it is not that database's extraction (make $(VIEW_SIGNOFF))"; \
	    exit 1; \
	  fi; \
	done
	rm -rf $(VIEW_OUT) $(VIEW_LOGS)
	mkdir -p $(VIEW_OUT) $(VIEW_LOGS)
	cp $(VIEW_GDS) $(VIEW_OUT)/mmt.gds
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEW_SPEF_DIR)/$(corner).spef $(VIEW_OUT)/mmt_$(corner).spef;)

	@echo "views-$(VIEW_LEVEL): LEF and netlist"
	@$(call view_session,layout,MMT_VIEW_ODB=$(VIEW_ODB) MMT_VIEW_LEF=$(VIEW_OUT)/mmt.lef MMT_VIEW_NETLIST=$(VIEW_OUT)/mmt.v,write_views.tcl)
	@$(foreach corner,$(VIEW_CORNERS),echo "views-$(VIEW_LEVEL): Liberty at $(corner) from $(VIEW_MODEL_SDC)"; \
	  $(call view_session,liberty_$(corner),MMT_VIEW_ODB=$(VIEW_ODB) MMT_VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
	    MMT_VIEW_SPEF=$(VIEW_SPEF_DIR)/$(corner).spef MMT_VIEW_SDC=$(VIEW_MODEL_SDC) MMT_VIEW_LIBERTY=$(VIEW_OUT)/mmt_$(corner).lib,write_views.tcl);)
	@$(foreach pair,$(VIEW_MODES),echo "views-$(VIEW_LEVEL): SDC of mode $(call view_mode,$(pair)) from $(call view_mode_sdc,$(pair))"; \
	  $(call view_session,sdc_$(call view_mode,$(pair)),MMT_VIEW_ODB=$(VIEW_ODB) MMT_VIEW_LIBS="$(VIEW_LIBS_$(VIEW_SDC_CORNER))" \
	    MMT_VIEW_SPEF=$(VIEW_SPEF_DIR)/$(VIEW_SDC_CORNER).spef MMT_VIEW_SDC=$(call view_mode_sdc,$(pair)) \
	    MMT_VIEW_MODE_SDC=$(VIEW_OUT)/mmt_$(call view_mode,$(pair)).sdc,write_views.tcl);)

	@$(call view_session,check,$(VIEW_CHECK),check_views.tcl)
	@grep -E '^(PASS|FAIL) ' $(VIEW_LOGS)/check.log
	@$(foreach pair,$(VIEW_MODES),$(call view_session,check_$(call view_mode,$(pair)),$(VIEW_CHECK) \
	  MMT_VIEW_SDC=$(VIEW_OUT)/mmt_$(call view_mode,$(pair)).sdc,check_views.tcl); \
	  grep -E '^(PASS|FAIL) ' $(VIEW_LOGS)/check_$(call view_mode,$(pair)).log;)
	@for pair in $(VIEW_VARIANTS); do \
	  variant=$${pair%%:*}; item=$${pair#*:}; \
	  if $(VIEW_CHECK) MMT_VIEW_VARIANT=$$variant openroad -no_init -exit scripts/check_views.tcl \
	      >$(VIEW_LOGS)/check_$$variant.log 2>&1; then \
	    echo "views-$(VIEW_LEVEL): the variant $$variant passed, so the check shows nothing"; exit 1; fi; \
	  grep -q "^FAIL $$item[ :]" $(VIEW_LOGS)/check_$$variant.log || \
	    { echo "views-$(VIEW_LEVEL): the variant $$variant stopped without failing $$item"; exit 1; }; \
	  grep "^FAIL $$item[ :]" $(VIEW_LOGS)/check_$$variant.log | sed "s/^/views-$(VIEW_LEVEL): variant $$variant: /"; \
	done
	@echo "views-$(VIEW_LEVEL): $(VIEW_OUT) read back; variants $(VIEW_VARIANTS) fail their items as they must"

# Both levels from the checkout: the flow to GDS, the repair on the routed database and revision
# B on its result, every sign-off check in both modes, and the project's own checks. Revision A's
# sign-off runs beside revision B's stage, and each level's own checks follow its sign-off run;
# each level runs to its end even when the other fails, and the target fails if either did
# (a sign-off verdict other than PASS or OPEN, or an own check). The sign-off runs take
# SIGNOFF_CORES each, so that a sign-off run and the revision B stage together keep to about
# FLOW_CORES + SIGNOFF_CORES threads.
SIGNOFF_CORES ?= $(FLOW_CORES)

signoff:
	$(MAKE) --no-print-directory -k -j 2 signoff-a signoff-b

signoff-a: touchup
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-b: revb
	@status=0; \
	signoff run $(CONFIG_B) -j $(SIGNOFF_CORES) --record --out build/signoff/revb || status=1; \
	$(MAKE) --no-print-directory own-checks FINAL_RESULTS=$(REVB_FINAL_RESULTS) SIGNOFF_OUT=build/signoff/revb \
	  OWN_CHECKS="$(OWN_CHECKS_B)" OWN_WORK=build/own_b || status=1; \
	exit $$status

include Makefile.flow
