# Partition timing model against the flat layout
# Read by the project Makefile after flow/handoff.mk.

MODEL_COMPARE ?= build/checks/model_compare
COMPARE_TIMEOUT ?= 600

# Layouts and views
# They are taken as they stand. These relative paths name no rule of the
# flow, so make compares dates here but never redoes a stage for a check.
# The top is the delivered one, whose views the hand-off writes.
COMPARE_TOP_NETLIST ?= build/$(DELIVERED_TOP)/final/final.v
COMPARE_TOP_SPEF ?= build/$(DELIVERED_TOP)/final/final.spef
COMPARE_BANK_NETLIST ?= build/pmem_bank/final/final.v
COMPARE_BANK_SPEF ?= build/pmem_bank/final/final.spef
COMPARE_VIEWS ?= build/pmem_bank/final/views
COMPARE_HANDOFF ?= build/handoff/pmem
compare_netlists := $(COMPARE_TOP_NETLIST) $(COMPARE_BANK_NETLIST)
compare_parasitics := $(COMPARE_TOP_SPEF) $(COMPARE_BANK_SPEF)
compare_scripts := scripts/model_compare.tcl scripts/read_layout.tcl

# Arcs are compared at every corner in functional mode, which is the mode the
# views are written in. The model sessions of every mode and corner also give
# the clock arrival that the top's port budgets count from.
compare_corners := SS TT FF
arrival_corners := SS TT FF
compare_modes := func shift

# The kit's cells at one corner, in the releases that the flow reads, and the
# SRAM's typical view
compare_releases := AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SEQ:220123.lib SIMPLE:211120.lib.gz
compare_libraries = $(foreach release,$(compare_releases),$(foreach threshold,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(release)))_$(threshold)_$(1)_nldm_$(word 2,$(subst :, ,$(release))))) \
  $(sram_lib)

# One timing session: $(1) side, $(2) mode, $(3) corner, $(4) further settings
define compare_session
	@mkdir -p $(@D)
	@echo "$(1) session, $(2) at $(3)"
	@test $(words $(wildcard $(call compare_libraries,$(3)))) = 16 || { echo "the kit's $(3) libraries are not all there"; exit 1; }
	@env COMPARE_SIDE=$(1) COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_BLOCK=pmem_bank \
	  STA_TOP=pmem STA_SDC=$(ROOT)/$(COMPARE_HANDOFF)/pmem.$(2).sdc STA_OUT=$(basename $@) \
	  STA_BLOCK= STA_SPEF= STA_BLOCK_SPEF= $(4) \
	  timeout $(COMPARE_TIMEOUT) $(LAYOUT_TCL) $(ROOT)/scripts/model_compare.tcl > $(basename $@).log 2>&1 \
	  || { cp $@ $(basename $@).rejected || true; tail -5 $(basename $@).log; \
	       grep -h -m 20 "^unmatched\|^optimistic" $@ || true; exit 1; }
endef

# Top with the partition's model
define model_session
$(MODEL_COMPARE)/model_$(1)_$(2).tsv: $(COMPARE_TOP_NETLIST) $(COMPARE_TOP_SPEF) \
  $(COMPARE_VIEWS)/pmem_bank_$(2).lib constraints/pmem.$(1).sdc $(COMPARE_HANDOFF)/pmem.$(1).sdc $(compare_scripts)
	$$(call compare_session,model,$(1),$(2),STA_LIBERTY='$$(call compare_libraries,$(2)) $(COMPARE_VIEWS)/pmem_bank_$(2).lib' \
	  STA_NETLISTS=$(COMPARE_TOP_NETLIST) STA_SPEF=$(COMPARE_TOP_SPEF) COMPARE_HANDOFF_SDC=$(COMPARE_HANDOFF)/pmem.$(1).sdc)
endef
$(foreach mode,$(compare_modes),$(foreach corner,$(arrival_corners),$(eval $(call model_session,$(mode),$(corner)))))

# Both levels flat, against the model session of the same corner
define flat_session
$(MODEL_COMPARE)/flat_func_$(1).tsv: $(MODEL_COMPARE)/model_func_$(1).tsv $(compare_netlists) $(compare_parasitics) \
  $(COMPARE_HANDOFF)/pmem.func.sdc $(compare_scripts)
	$$(call compare_session,flat,func,$(1),STA_LIBERTY='$$(call compare_libraries,$(1))' \
	  STA_NETLISTS='$(compare_netlists)' STA_BLOCK=pmem_bank STA_SPEF=$(COMPARE_TOP_SPEF) \
	  STA_BLOCK_SPEF=$(COMPARE_BANK_SPEF) COMPARE_MODEL=$$<)
endef
$(foreach corner,$(compare_corners),$(eval $(call flat_session,$(corner))))

# The top's own model against the top flat
# The top's views are written in functional mode like the partition's, so the
# shift mode has no sessions here. The hand-off constraints count the port
# budgets from a register inside the top, which the view hides, so both sides
# read a copy whose port delays count from the clock's edge at its port.
COMPARE_TOP_VIEWS ?= build/handoff/views
top_context := $(MODEL_COMPARE)/top/pmem_context.v

$(top_context): $(COMPARE_TOP_NETLIST) scripts/model_context.py
	@mkdir -p $(@D)
	python3 scripts/model_context.py --netlist $< --module pmem --name pmem_context --instance u_pmem --out $@

$(MODEL_COMPARE)/top/pmem.func.sdc: $(COMPARE_HANDOFF)/pmem.func.sdc
	@mkdir -p $(@D)
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@
	@! grep -q reference_pin $@ || { echo "$@ still names a reference pin"; exit 1; }

# One session at the top's ports: $(1) side, $(2) corner, $(3) further settings
define port_session
	@mkdir -p $(@D)
	@echo "$(1) session at the top's ports, func at $(2)"
	@test $(words $(wildcard $(call compare_libraries,$(2)))) = 16 || { echo "the kit's $(2) libraries are not all there"; exit 1; }
	@env COMPARE_SIDE=$(1) COMPARE_MODE=func COMPARE_CORNER=$(2) COMPARE_LEVEL=pmem \
	  STA_SDC=$(ROOT)/$(MODEL_COMPARE)/top/pmem.func.sdc STA_OUT=$(basename $@) \
	  STA_BLOCK= STA_SPEF= STA_BLOCK_SPEF= $(3) \
	  timeout $(COMPARE_TIMEOUT) $(LAYOUT_TCL) $(ROOT)/scripts/model_compare.tcl > $(basename $@).log 2>&1 \
	  || { cp $@ $(basename $@).rejected || true; tail -5 $(basename $@).log; \
	       grep -h -m 20 "^unmatched\|^optimistic" $@ || true; exit 1; }
endef

define top_sessions
$(MODEL_COMPARE)/top/model_func_$(1).tsv: $(COMPARE_TOP_VIEWS)/pmem_$(1).lib $(top_context) \
  $(MODEL_COMPARE)/top/pmem.func.sdc $(compare_scripts)
	$$(call port_session,port_model,$(1),STA_TOP=pmem_context STA_NETLISTS=$(top_context) \
	  STA_LIBERTY='$$(call compare_libraries,$(1)) $(COMPARE_TOP_VIEWS)/pmem_$(1).lib')

$(MODEL_COMPARE)/top/flat_func_$(1).tsv: $(MODEL_COMPARE)/top/model_func_$(1).tsv $(compare_netlists) \
  $(compare_parasitics) $(MODEL_COMPARE)/top/pmem.func.sdc $(compare_scripts)
	$$(call port_session,port_flat,$(1),STA_TOP=pmem STA_NETLISTS='$(compare_netlists)' \
	  STA_LIBERTY='$$(call compare_libraries,$(1))' STA_BLOCK=pmem_bank STA_SPEF=$(COMPARE_TOP_SPEF) \
	  STA_BLOCK_SPEF=$(COMPARE_BANK_SPEF) COMPARE_MODEL=$$<)
endef
$(foreach corner,$(compare_corners),$(eval $(call top_sessions,$(corner))))

# Table of all sessions
compare_files := $(foreach corner,$(compare_corners),$(MODEL_COMPARE)/flat_func_$(corner).tsv) \
  $(foreach corner,$(compare_corners),$(MODEL_COMPARE)/top/flat_func_$(corner).tsv) \
  $(foreach mode,$(compare_modes),$(foreach corner,$(arrival_corners),$(MODEL_COMPARE)/model_$(mode)_$(corner).tsv))

$(MODEL_COMPARE)/model_compare.tsv: $(compare_files)
	@env COMPARE_SIDE=table COMPARE_FILES='$^' STA_OUT=$(basename $@) \
	  timeout $(COMPARE_TIMEOUT) $(LAYOUT_TCL) $(ROOT)/scripts/model_compare.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }

model-compare: $(MODEL_COMPARE)/model_compare.tsv
	@echo "netlists $(compare_netlists), parasitics $(compare_parasitics), views in $(COMPARE_VIEWS) and $(COMPARE_TOP_VIEWS)"
	@cat $(MODEL_COMPARE)/model_compare.txt

# Self-test on bad input
# The flat session must fail on a model session that lacks one pin, and on one
# that stops short. Both inputs are cut from the real model session.
compare_selftest := $(MODEL_COMPARE)/selftest

# $(1): case, $(2): filter of the model session, $(3): line that the log must hold
define compare_expect_failure
	@mkdir -p $(compare_selftest)
	$(2) $(MODEL_COMPARE)/model_func_SS.tsv > $(compare_selftest)/$(1).model
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  $(compare_selftest)/$(1).tsv > $(compare_selftest)/$(1).make.log 2>&1 || status=$$?; \
	if [ $$status != 0 ] && grep -qF '$(3)' $(compare_selftest)/$(1).log; then \
	  echo "$(1): fails as expected"; \
	else \
	  tail -20 $(compare_selftest)/$(1).log; echo "$(1): status $$status, expected a failure with '$(3)'"; exit 1; \
	fi
endef

$(compare_selftest)/%.tsv: $(compare_selftest)/%.model $(compare_netlists) $(compare_parasitics)
	$(call compare_session,flat,func,SS,STA_LIBERTY='$(call compare_libraries,SS)' \
	  STA_NETLISTS='$(compare_netlists)' STA_BLOCK=pmem_bank STA_SPEF=$(COMPARE_TOP_SPEF) \
	  STA_BLOCK_SPEF=$(COMPARE_BANK_SPEF) COMPARE_MODEL=$<)

# A view whose setup arcs of drain_row[3] are 2 ps shorter must be found optimistic at that pin. The real
# view's worst setup figure at SS is within 1 ps of the flat layout on every drain_row pin.
selftest_pin := drain_row[3]
$(compare_selftest)/optimistic.lib: $(COMPARE_VIEWS)/pmem_bank_SS.lib tests/cases/model_compare/shift_check_arc.py
	@mkdir -p $(@D)
	python3 tests/cases/model_compare/shift_check_arc.py --view $< --out $@ --pin '$(selftest_pin)' \
	  --type setup_rising --shift -2

$(compare_selftest)/optimistic.model: $(compare_selftest)/optimistic.lib $(COMPARE_TOP_NETLIST) $(COMPARE_TOP_SPEF) \
  constraints/pmem.func.sdc $(compare_scripts)
	$(call compare_session,model,func,SS,STA_LIBERTY='$(call compare_libraries,SS) $<' \
	  STA_NETLISTS=$(COMPARE_TOP_NETLIST) STA_SPEF=$(COMPARE_TOP_SPEF))
	mv $(basename $@).tsv $@

# Hand-off constraints that count clk from a pclk register must fail the model session.
$(compare_selftest)/far_reference.sdc: $(COMPARE_HANDOFF)/pmem.func.sdc
	@mkdir -p $(@D)
	sed 's/-clock \[get_clocks {pclk}\]/-clock [get_clocks {clk}]/' $< > $@

$(compare_selftest)/far_reference.tsv: $(compare_selftest)/far_reference.sdc $(COMPARE_TOP_NETLIST) $(COMPARE_TOP_SPEF) \
  $(COMPARE_VIEWS)/pmem_bank_SS.lib $(compare_scripts)
	$(call compare_session,model,func,SS,STA_LIBERTY='$(call compare_libraries,SS) $(COMPARE_VIEWS)/pmem_bank_SS.lib' \
	  STA_NETLISTS=$(COMPARE_TOP_NETLIST) STA_SPEF=$(COMPARE_TOP_SPEF) COMPARE_HANDOFF_SDC=$<)

# A top view whose setup arcs of fd_fill_valid are 2 ps shorter must be found optimistic there. The real
# view's setup figure at SS is within 0.1 ps of the flat top on that port.
top_selftest_port := fd_fill_valid
$(compare_selftest)/top_optimistic.lib: $(COMPARE_TOP_VIEWS)/pmem_SS.lib tests/cases/model_compare/shift_check_arc.py
	@mkdir -p $(@D)
	python3 tests/cases/model_compare/shift_check_arc.py --view $< --out $@ --pin '$(top_selftest_port)' \
	  --type setup_rising --shift -2

$(compare_selftest)/top_optimistic.model: $(compare_selftest)/top_optimistic.lib $(top_context) \
  $(MODEL_COMPARE)/top/pmem.func.sdc $(compare_scripts)
	$(call port_session,port_model,SS,STA_TOP=pmem_context STA_NETLISTS=$(top_context) \
	  STA_LIBERTY='$(call compare_libraries,SS) $<')
	mv $(basename $@).tsv $@

$(compare_selftest)/top_optimistic.tsv: $(compare_selftest)/top_optimistic.model $(compare_netlists) $(compare_parasitics)
	$(call port_session,port_flat,SS,STA_TOP=pmem STA_NETLISTS='$(compare_netlists)' \
	  STA_LIBERTY='$(call compare_libraries,SS)' STA_BLOCK=pmem_bank STA_SPEF=$(COMPARE_TOP_SPEF) \
	  STA_BLOCK_SPEF=$(COMPARE_BANK_SPEF) COMPARE_MODEL=$<)

model-compare-selftest: $(MODEL_COMPARE)/model_func_SS.tsv $(compare_selftest)/optimistic.model \
  $(compare_selftest)/far_reference.sdc $(compare_selftest)/top_optimistic.model
	@rm -f $(compare_selftest)/*.tsv $(compare_selftest)/*.rejected
	$(call compare_expect_failure,missing_pin,grep -vP '^pin\tu_bank3\tdrain_valid\t',could not be matched)
	$(call compare_expect_failure,short,sed '$$d',stops short)
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  $(compare_selftest)/optimistic.tsv > $(compare_selftest)/optimistic.make.log 2>&1 || status=$$?; \
	if [ $$status != 0 ] && grep -qP '^optimistic\tu_bank[0-7]/\Q$(selftest_pin)\E: setup ' $(compare_selftest)/optimistic.rejected; then \
	  echo "optimistic: fails as expected"; \
	else \
	  tail -20 $(compare_selftest)/optimistic.log; echo "optimistic: status $$status, expected $(selftest_pin) setup to be optimistic"; exit 1; \
	fi
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  $(compare_selftest)/far_reference.tsv > $(compare_selftest)/far_reference.make.log 2>&1 || status=$$?; \
	if [ $$status != 0 ] && grep -qF 'from the mean of clk' $(compare_selftest)/far_reference.log; then \
	  echo "far_reference: fails as expected"; \
	else \
	  tail -20 $(compare_selftest)/far_reference.log; echo "far_reference: status $$status, expected the reference pin to be far from the mean"; exit 1; \
	fi
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  $(compare_selftest)/top_optimistic.tsv > $(compare_selftest)/top_optimistic.make.log 2>&1 || status=$$?; \
	if [ $$status != 0 ] && grep -qP '^optimistic\t\Q$(top_selftest_port)\E: setup ' $(compare_selftest)/top_optimistic.rejected; then \
	  echo "top_optimistic: fails as expected"; \
	else \
	  tail -20 $(compare_selftest)/top_optimistic.log; echo "top_optimistic: status $$status, expected $(top_selftest_port) setup to be optimistic"; exit 1; \
	fi

# Timing sessions on 2 threads
model-compare model-compare-selftest $(MODEL_COMPARE)/%.tsv: THREADS := 2

.PHONY: model-compare model-compare-selftest
