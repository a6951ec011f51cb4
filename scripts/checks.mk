# The project's own sign-off checks, on the folders that sign-off writes

TOP_SIGNOFF ?= build/signoff/$(DELIVERED_TOP)
TOP_CONFIG ?= signoff/$(DELIVERED_TOP).toml
BANK_SIGNOFF ?= build/signoff/pmem_bank
BANK_LEF ?= build/pmem_bank/final/views/pmem_bank.lef
CHECK_TIMEOUT ?= 1200

checks_dir := build/checks
checks_platform := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
checks_sram_lib := $(checks_platform)/lib/NLDM/fakeram_256x64.lib
checks_sram_lef := $(checks_platform)/lef/fakeram_256x64.lef
own_check = python3 scripts/own_checks.py

# Pending list of a check run on its own
# run_own_checks gives each check the list of its run instead, and
# signoff/pending changes only by hand.
PENDING ?= $(checks_dir)/pending

check_inputs = --top-signoff $(TOP_SIGNOFF) --top-config $(TOP_CONFIG) --block-signoff $(BANK_SIGNOFF) \
  --platform $(checks_platform) --pending $(PENDING)

# Timing sessions run in a batch session of the layout tool on 4 threads.
check_session = $(or $(STA_TCL),$(LAYOUT_TCL))
timing_options = --tool '$(check_session)' --timeout $(CHECK_TIMEOUT) --liberty $(checks_sram_lib)

own_checks := flat-timing slvt channels utilization clock-slew ir-sum clock-balance

# Flat timing reads the top's hand-off constraints, whose port budgets count
# from the register that the top's own sign-off takes as its mean. The
# committed files would pick one near the mean over every register, the
# partitions' included, which lay up to 8.6 ps away in top run 11.
FLAT_TOP_SDC ?= --top-sdc func=build/handoff/pmem/pmem.func.sdc --top-sdc shift=build/handoff/pmem/pmem.shift.sdc

check-flat-timing:
	$(own_check) flat-timing $(check_inputs) $(timing_options) $(FLAT_TOP_SDC) --out $(checks_dir)/flat_timing

# Paths to and from one register in flat timing (not a check)
# The core reset synchronizer's output by default, which masks the transfer
# outputs and resets every top register, at SS and FF in functional mode,
# from the sign-off folders and hand-off constraints that flat timing reads.
FLAT_PATHS_REGISTER ?= u_core_reset.rst_sync_n$$_DFF_P_
FLAT_PATHS_SDC ?= build/handoff/pmem/pmem.func.sdc
flat_paths_dir := $(checks_dir)/flat_paths
flat_paths_libraries = $(sort $(wildcard $(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(foreach vt,RVT LVT SLVT,$(checks_platform)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_2*.lib*)))) $(checks_sram_lib)

# $(1): corner
define flat_paths_corner
	env STA_LIBERTY="$(call flat_paths_libraries,$(1))" STA_TOP=pmem STA_BLOCK=pmem_bank \
	  STA_NETLISTS="$(TOP_SIGNOFF)/layout/final.v $(BANK_SIGNOFF)/layout/final.v" \
	  STA_SPEF=$(TOP_SIGNOFF)/parasitics/$(1).spef STA_BLOCK_SPEF=$(BANK_SIGNOFF)/parasitics/$(1).spef \
	  STA_SDC=$(FLAT_PATHS_SDC) STA_REGISTER='$(FLAT_PATHS_REGISTER)' STA_OUT=$(flat_paths_dir)/func_$(1) \
	  $(check_session) scripts/flat_paths.tcl > $(flat_paths_dir)/func_$(1).log 2>&1 \
	  || { tail -20 $(flat_paths_dir)/func_$(1).log; echo 'flat paths of $(FLAT_PATHS_REGISTER) at $(1) could not run'; exit 2; }
	@awk '{printf "func $(1) %-5s %-4s %8.1f ps  %s -> %s\n", $$1, $$2, $$3, $$4, $$5}' $(flat_paths_dir)/func_$(1).tsv
endef

flat-paths:
	@rm -rf $(flat_paths_dir)
	@mkdir -p $(flat_paths_dir)
	$(call flat_paths_corner,SS)
	$(call flat_paths_corner,FF)
.PHONY: flat-paths

check-slvt:
	$(own_check) slvt $(check_inputs)

check-channels:
	$(own_check) channels $(check_inputs) --block-lef $(BANK_LEF)

check-utilization:
	$(own_check) utilization $(check_inputs) --flow-config flow/pmem_bank/config.mk --lef $(checks_sram_lef)

check-clock-slew:
	$(own_check) clock-slew $(check_inputs) $(timing_options) --out $(checks_dir)/clock_slew

check-ir-sum:
	$(own_check) ir-sum $(check_inputs)

check-clock-balance:
	$(own_check) clock-balance $(check_inputs) $(timing_options) --out $(checks_dir)/clock_balance

# Own checks and their keys in signoff/pending
# The simulations (tb/sim.mk) and the model comparison (flow/model_compare.mk)
# are own checks of make signoff too.
own_check_keys := check-flat-timing:flat_timing check-slvt:slvt_share check-channels:channel_width \
  check-utilization:start_utilization check-clock-slew:clock_slew check-ir-sum:ir_drop_sum \
  check-clock-balance:clock_balance spare-check:spare_cells
simulation_keys := scan-sim-pmem_bank:scan_shift_pmem_bank scan-sim-pmem:scan_shift_pmem four-state:four_state
compare_keys := model-compare:model_compare
project_keys := $(foreach pair,$(own_check_keys) $(simulation_keys) $(compare_keys),$(lastword $(subst :, ,$(pair))))

# The four-state run reads the delivered top's RTL and bench. An ECO's
# design is a patched copy that make writes, with its sources in src/ beside
# its file list, so the list is a prerequisite and is read when the run
# starts.
four_state_sources = $(if $(filter $(abspath design.json),$(abspath $(DELIVERED_TOP_DESIGN))),,$(dir $(DELIVERED_TOP_DESIGN))src/)
four-state: $(DELIVERED_TOP_DESIGN)
four-state: sim_rtl = $(call json_files,$(DELIVERED_TOP_DESIGN))
four-state: sim_bench = $(four_state_sources)tb/xstate/xstate_tb.sv

# Run of several own checks
# Every check runs, and every part of it, even after a failure. The rows
# that the checks write go to a list of the run's own, so that
# signoff/pending stays as it was given and the summary can hold each
# outcome to it.
# $(1): target:key pairs, $(2): folder of the run
define run_own_checks
	@rm -rf $(2)
	@mkdir -p $(2)
	@touch $(2)/results $(2)/pending
	@for pair in $(1); do \
	  status=0; \
	  PENDING=$(abspath $(2))/pending $(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $${pair%%:*} || status=$$?; \
	  echo "$${pair#*:} $$status" >> $(2)/results; \
	done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-summary OWN_RUN=$(2) | tee $(2)/summary.txt
endef

own-checks:
	$(call run_own_checks,$(own_check_keys),$(checks_dir)/own_checks)

# Summary of a run against the pending list
# A failing check that the list names is open, and one that it does not name
# fails. A listed check that passes fails too, since its row is stale, and so
# does a row of the project's that names no own check. The sign-off command's
# rows, whose keys hold a colon, are its own business.
OWN_RUN ?= $(checks_dir)/own_checks
OWN_PENDING ?= signoff/pending

own-summary:
	@status=0; passed=""; open=""; failed=""; \
	row() { awk -v key="$$1" '$$1 == key' "$$2"; }; \
	test -f $(OWN_PENDING) || { echo "FAIL  no pending list $(OWN_PENDING)"; exit 1; }; \
	test -s $(OWN_RUN)/results || { echo "FAIL  no results in $(OWN_RUN)"; exit 1; }; \
	while read -r key result; do \
	  listed=$$(row $$key $(OWN_PENDING)); \
	  if [ "$$result" = 0 ] && [ -z "$$listed" ]; then \
	    echo "PASS  $$key"; passed="$$passed $$key"; \
	  elif [ "$$result" = 0 ]; then \
	    echo "FAIL  $$key passes but $(OWN_PENDING) still lists it: $$listed"; failed="$$failed $$key"; \
	  elif [ -n "$$listed" ]; then \
	    echo "OPEN  $$listed"; open="$$open $$key"; \
	  else \
	    written=$$(row $$key $(OWN_RUN)/pending | sed -E 's/^[^ ]+ +//'); \
	    echo "FAIL  $$key is not in $(OWN_PENDING)$${written:+: $$written}"; failed="$$failed $$key"; \
	  fi; \
	done < $(OWN_RUN)/results; \
	for key in $$(awk '$$1 !~ /:|^#/ {print $$1}' $(OWN_PENDING)); do \
	  case " $(project_keys) " in \
	    *" $$key "*) ;; \
	    *) echo "FAIL  $$key in $(OWN_PENDING) is the key of no own check"; failed="$$failed $$key";; \
	  esac; \
	done; \
	verdict=PASS; [ -z "$$open" ] || verdict=OPEN; [ -z "$$failed" ] || { verdict=FAIL; status=1; }; \
	echo "OWN CHECKS $$verdict: $$(echo $$passed | wc -w) passed$${open:+; open:$$open}$${failed:+; failed:$$failed}"; \
	exit $$status

# Self-test on the bad inputs in tests/cases
# Each check must fail there with the expected status (1 a miss, 2 unable to run), print the expected
# line and write its row to a pending list of the self-test's own.
selftest_dir := $(checks_dir)/selftest
cases := tests/cases
small_timing = --top-signoff $(cases)/flat_timing/top --block-signoff $(cases)/flat_timing/bank \
  --block-config $(cases)/flat_timing/bank.toml --corners SS --platform $(checks_platform) \
  --tool '$(check_session)' --timeout 120

# $(1): case, $(2): pending key, $(3): expected status, $(4): line that the log must hold, $(5): the check
define expect_failure
	@mkdir -p $(selftest_dir)
	@rm -f $(selftest_dir)/$(1).pending
	@status=0; $(own_check) $(5) --pending $(selftest_dir)/$(1).pending > $(selftest_dir)/$(1).log 2>&1 || status=$$?; \
	if [ $$status = $(3) ] && grep -qF -- '$(4)' $(selftest_dir)/$(1).log && \
	    grep -q '^$(2) ' $(selftest_dir)/$(1).pending; then \
	  echo "$(1): fails as expected"; \
	else \
	  cat $(selftest_dir)/$(1).log; \
	  echo "$(1): status $$status, expected $(3) with '$(4)' and a pending row $(2)"; exit 1; \
	fi
endef

# Spare registers
# The small layouts hold a spare register that a fix has clocked and an
# unused one on its cluster's tie net. Only the unused one may be left out.
# A copy of the session scripts that leaves spare registers out by instance
# name instead must leave out both, which the self-test must see.
spare_rule_edit := $(cases)/flat_timing/spare_by_name.sed
comma := ,
spares_left_out = ^Spare registers left out, with their clock on their cluster.s tie net: $(1)$$

# $(1): folder of the copy
define spare_rule_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp scripts/read_layout.tcl scripts/partition_budgets.tcl scripts/flat_timing.tcl scripts/clock_report.tcl $(1)/
	@sed -i -E -f $(spare_rule_edit) $(1)/flat_timing.tcl $(1)/clock_report.tcl
	@for script in flat_timing clock_report; do \
	  if cmp -s scripts/$$script.tcl $(1)/$$script.tcl; then \
	    echo "$(spare_rule_edit) changes nothing in scripts/$$script.tcl"; exit 1; \
	  fi; \
	done
endef

# $(1): case, $(2): file of its run, $(3): pattern that the file must hold, $(4): what that shows
define expect_spares
	@if grep -qP -- '$(strip $(3))' $(strip $(2)); then \
	  echo "$(1): $(strip $(4))"; \
	else \
	  grep -F "Spare registers left out" $(selftest_dir)/$(1).log; \
	  echo "$(1): $(strip $(2)) lacks '$(strip $(3))', so it is not true that $(strip $(4))"; exit 1; \
	fi
endef

selftest-flat-timing:
	$(call expect_failure,flat_timing,flat_timing,1,MISS setup,flat-timing $(small_timing) \
	  --top-config $(cases)/flat_timing/top.toml --out $(selftest_dir)/flat_timing)
	$(call expect_spares,flat_timing,$(selftest_dir)/flat_timing.log,$(call spares_left_out,1 at func SS),\
	  the unused spare register is left out and the clocked one is not)
	$(call expect_spares,flat_timing,$(selftest_dir)/flat_timing/func_SS.rpt,^Endpoint: spare_3_dffhqn_1 ,\
	  the path to the clocked spare register is timed)
	$(call spare_rule_copy,$(selftest_dir)/spare_by_name/flat_timing)
	$(call expect_failure,flat_timing_spare_by_name,flat_timing,1,MISS setup,flat-timing $(small_timing) \
	  --top-config $(cases)/flat_timing/top.toml --scripts $(selftest_dir)/spare_by_name/flat_timing \
	  --out $(selftest_dir)/flat_timing_spare_by_name)
	$(call expect_spares,flat_timing_spare_by_name,$(selftest_dir)/flat_timing_spare_by_name.log,\
	  $(call spares_left_out,2 at func SS),the rule by instance name leaves the clocked spare register out)

selftest-slvt:
	$(call expect_failure,slvt,slvt_share,1,MISS pmem_bank: SLVT,slvt \
	  --top-signoff $(cases)/slvt/top --block-signoff $(cases)/slvt/bank --platform $(checks_platform))

selftest-channels:
	$(call expect_failure,channels,channel_width,1,MISS channel of 12.000 um,channels \
	  --top-signoff $(cases)/channels/top --block-signoff $(cases)/channels/bank \
	  --block-lef $(cases)/channels/bank.lef --platform $(checks_platform))

selftest-utilization:
	$(call expect_failure,utilization,start_utilization,1,MISS starting utilization,utilization \
	  --block-signoff $(cases)/utilization/bank --block-config $(cases)/utilization/bank.toml \
	  --platform $(checks_platform) --lef $(checks_sram_lef))

selftest-clock-slew:
	$(call expect_failure,clock_slew,clock_slew,1,MISS pmem func SS clk,clock-slew $(small_timing) \
	  --top-config $(cases)/clock_slew/top.toml --out $(selftest_dir)/clock_slew)

selftest-ir-sum:
	$(call expect_failure,ir_sum,ir_drop_sum,1,MISS VDD,ir-sum \
	  --top-signoff $(cases)/ir_sum/top --block-signoff $(cases)/ir_sum/bank)
	$(call expect_failure,ir_sum_missing,ir_drop_sum,2,CANNOT RUN,ir-sum \
	  --top-signoff $(cases)/ir_sum/no_ir --block-signoff $(cases)/ir_sum/bank)

balance_case := $(cases)/clock_balance
balance_timing = --block-signoff $(balance_case)/bank --top-config $(balance_case)/top.toml --corners SS FF \
  --platform $(checks_platform) --liberty $(checks_sram_lib) --tool '$(check_session)' --timeout 120

# Column 1 holds u_band1 and the clocked spare register.
balance_column_1 = ^func\t$(1)\tclk\t1\ttop\tregister\t$(2)\t

selftest-clock-balance:
	$(call expect_failure,clock_balance,clock_balance,1,MISS func SS column 0,clock-balance \
	  --top-signoff $(balance_case)/top $(balance_timing) --out $(selftest_dir)/clock_balance)
	$(call expect_spares,clock_balance,$(selftest_dir)/clock_balance.log,\
	  $(call spares_left_out,1 at func SS$(comma) 1 at func FF),the unused spare register is left out and the clocked one is not)
	$(call expect_spares,clock_balance,$(selftest_dir)/clock_balance/clock_balance.tsv,$(call balance_column_1,SS,2),\
	  the clocked spare register counts among the top registers of column 1)
	$(call spare_rule_copy,$(selftest_dir)/spare_by_name/clock_balance)
	$(call expect_failure,clock_balance_spare_by_name,clock_balance,1,MISS func SS column 0,clock-balance \
	  --top-signoff $(balance_case)/top $(balance_timing) --scripts $(selftest_dir)/spare_by_name/clock_balance \
	  --out $(selftest_dir)/clock_balance_spare_by_name)
	$(call expect_spares,clock_balance_spare_by_name,$(selftest_dir)/clock_balance_spare_by_name.log,\
	  $(call spares_left_out,2 at func SS$(comma) 2 at func FF),the rule by instance name leaves the clocked spare register out)
	$(call expect_spares,clock_balance_spare_by_name,$(selftest_dir)/clock_balance_spare_by_name/clock_balance.tsv,\
	  $(call balance_column_1,SS,1),the rule by instance name takes it from column 1)
	$(call expect_failure,clock_balance_unplaced,clock_balance,2,CANNOT RUN clock_balance,clock-balance \
	  --top-signoff $(balance_case)/unplaced $(balance_timing) --out $(selftest_dir)/clock_balance_unplaced)

# Summary on fabricated runs
# A listed failure must give OPEN and status 0, and an unlisted failure, a
# stale row and a row under an unknown key must each make it fail.
summary_case := $(cases)/own_summary

# $(1): case, $(2): pending list, $(3): expected status, $(4): line that the output must hold
define expect_summary
	@mkdir -p $(selftest_dir)
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-summary \
	  OWN_RUN=$(summary_case)/$(1) OWN_PENDING=$(2) > $(selftest_dir)/summary_$(1).log 2>&1 || status=$$?; \
	if [ $$status = $(3) ] && grep -qF -- '$(4)' $(selftest_dir)/summary_$(1).log; then \
	  echo "summary_$(1): status $(3) as expected"; \
	else \
	  cat $(selftest_dir)/summary_$(1).log; \
	  echo "summary_$(1): status $$status, expected $(3) with '$(4)'"; exit 1; \
	fi
endef

selftest-summary:
	$(call expect_summary,open,$(summary_case)/pending,0,OWN CHECKS OPEN: 1 passed; open: model_compare)
	$(call expect_summary,unlisted,$(summary_case)/pending,2,FAIL  flat_timing is not in $(summary_case)/pending: setup)
	$(call expect_summary,stale,$(summary_case)/pending,2,FAIL  model_compare passes but $(summary_case)/pending still lists it)
	$(call expect_summary,unknown_key,$(summary_case)/unknown_key.pending,2,FAIL  model_comparison in)

# Checks run on their own
# check-ir-sum on its bad case and scan-sim-pmem_bank on a netlist that is
# not there, each run as from the command line with no PENDING given. Both
# must write their row to the default list, which checks_dir moves under the
# self-test's folder here, and leave signoff/pending byte for byte as it
# was. A signoff/pending that changed is put back from the copy taken first.
direct_run := $(selftest_dir)/direct_run

# $(1): target, $(2): its pending key, $(3): make variables
define expect_direct_run
	@status=0; env -u PENDING $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) \
	  checks_dir=$(direct_run) $(3) > $(direct_run)/$(1).log 2>&1 || status=$$?; \
	if ! cmp -s $(direct_run)/signoff_pending signoff/pending; then \
	  diff $(direct_run)/signoff_pending signoff/pending || true; \
	  cp $(direct_run)/signoff_pending signoff/pending; \
	  echo "pending_default: $(1) changed signoff/pending, which is now put back"; exit 1; \
	elif [ $$status = 0 ] || ! grep -q '^$(2) ' $(direct_run)/pending; then \
	  cat $(direct_run)/$(1).log; \
	  echo "pending_default: $(1) ended with status $$status and wrote no row $(2) to $(direct_run)/pending"; exit 1; \
	else \
	  echo "pending_default: $(1) wrote its row to $(direct_run)/pending and left signoff/pending as it was"; \
	fi
endef

selftest-pending-default:
	@rm -rf $(direct_run)
	@mkdir -p $(direct_run)
	@cp signoff/pending $(direct_run)/signoff_pending
	$(call expect_direct_run,check-ir-sum,ir_drop_sum,TOP_SIGNOFF=$(cases)/ir_sum/top BANK_SIGNOFF=$(cases)/ir_sum/bank)
	$(call expect_direct_run,scan-sim-pmem_bank,scan_shift_pmem_bank,BANK_SIGNOFF=$(direct_run)/no_bank \
	  SIM_BUILD=$(direct_run)/sims)

own-checks-selftest:
	@failed=""; \
	for check in $(own_checks) summary pending-default; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) selftest-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "self-test failed:$$failed"; exit 1; fi; \
	echo "every own check failed on its bad input as expected"

# The place-and-route tool's batch command takes its thread count from THREADS.
$(addprefix check-,$(own_checks)) $(addprefix selftest-,$(own_checks)): THREADS := 4

.PHONY: own-checks own-summary selftest-summary selftest-pending-default own-checks-selftest $(addprefix check-,$(own_checks)) $(addprefix selftest-,$(own_checks))
