# views for chip integration from the final databases in HANDOFF_FROM, each
# read back by the tool that uses it; a view that cannot be read fails
HANDOFF ?= $(BUILD)/handoff
HANDOFF_FROM ?= $(BUILD)
handoff_levels := lane switch top
handoff_corners := SS TT FF
handoff_modes := func shift
handoff_env = FLOW_DIR=$(FLOW_DIR) HANDOFF=$(HANDOFF) HANDOFF_FROM=$(HANDOFF_FROM) THREADS=$(THREADS)
handoff_scripts := flow/platform.tcl flow/handoff/load.tcl
handoff_logs := $(HANDOFF)/logs
handoff_readback := $(HANDOFF)/readback
# the kit has no layout of its SRAMs, and the sensor is a black box
handoff_empty_cells := fakeregfile_.*|fom_tvsensor

# a step's log, with its last lines shown when it fails
handoff_run = $(1) > $(handoff_logs)/$(2).log 2>&1 || { tail -20 $(handoff_logs)/$(2).log; exit 1; }

.PHONY: handoff $(foreach level,$(handoff_levels) sensor,handoff-$(level))

# the top's timing runs on the partitions' own views
handoff_top_libs = $(foreach level,lane switch,$(HANDOFF)/$(level)/fom_$(level)_$(1).lib)

define handoff_level_rules
# layout, netlist and parasitics as the final stage wrote them; the kit's
# extraction rules hold one corner, so one SPEF serves SS, TT and FF
$(HANDOFF)/$(1)/fom_$(1).gds $(HANDOFF)/$(1)/fom_$(1).v $(HANDOFF)/$(1)/fom_$(1).spef &: $(HANDOFF_FROM)/$(1)/final.odb
	@mkdir -p $(HANDOFF)/$(1)
	cp $(HANDOFF_FROM)/$(1)/final.gds $(HANDOFF)/$(1)/fom_$(1).gds
	cp $(HANDOFF_FROM)/$(1)/final.v $(HANDOFF)/$(1)/fom_$(1).v
	cp $(HANDOFF_FROM)/$(1)/final.spef $(HANDOFF)/$(1)/fom_$(1).spef

# constraints of each mode; the functional session also writes the netlist
# with supply pins and the constraints of the timing model
$(HANDOFF)/$(1)/fom_$(1)_func.sdc $(HANDOFF)/$(1)/fom_$(1).pg.v $(HANDOFF)/work/fom_$(1)_model.sdc &: $(HANDOFF_FROM)/$(1)/final.odb \
  $(handoff_scripts) flow/handoff/constraints.tcl flow/$(1)/settings.tcl flow/sdc/$(1)_func.sdc flow/sdc/clock_arrival.tcl \
  $(if $(filter top,$(1)),$(call handoff_top_libs,SS))
	@mkdir -p $(HANDOFF)/$(1) $(handoff_logs)
	@$(call handoff_run,$(handoff_env) LEVEL=$(1) CORNER=SS MODE=func $(OPENROAD) -no_init -exit flow/handoff/constraints.tcl,$(1)_func)

$(HANDOFF)/$(1)/fom_$(1)_shift.sdc: $(HANDOFF_FROM)/$(1)/final.odb $(handoff_scripts) flow/handoff/constraints.tcl \
  flow/$(1)/settings.tcl flow/sdc/$(1)_shift.sdc flow/sdc/clock_arrival.tcl $(if $(filter top,$(1)),$(call handoff_top_libs,SS))
	@mkdir -p $(HANDOFF)/$(1) $(handoff_logs)
	@$(call handoff_run,$(handoff_env) LEVEL=$(1) CORNER=SS MODE=shift $(OPENROAD) -no_init -exit flow/handoff/constraints.tcl,$(1)_shift)

# read back: abstract and timing views in OpenROAD, the netlist with its
# parasitics and each mode's constraints in OpenSTA, the layout in KLayout
$(handoff_readback)/$(1)_views.txt: $(HANDOFF)/$(1)/fom_$(1).lef $(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)/fom_$(1)_$(corner).lib) \
  flow/handoff/read_views.tcl
	@mkdir -p $(handoff_readback) $(handoff_logs)
	@$(call handoff_run,$(handoff_env) LEVEL=$(1) DESIGN=fom_$(1) $(OPENROAD) -no_init -exit flow/handoff/read_views.tcl,readback_$(1)_views)
	grep "^read back" $(handoff_logs)/readback_$(1)_views.log > $$@

$(foreach mode,$(handoff_modes),$(handoff_readback)/$(1)_$(mode).txt): $(handoff_readback)/$(1)_%.txt: $(HANDOFF)/$(1)/fom_$(1).v \
  $(HANDOFF)/$(1)/fom_$(1).spef $(HANDOFF)/$(1)/fom_$(1)_%.sdc flow/handoff/time_views.tcl \
  $(if $(filter top,$(1)),$(call handoff_top_libs,SS) $(HANDOFF)/sensor/fom_tvsensor_SS.lib)
	@mkdir -p $(handoff_readback) $(handoff_logs)
	@$(call handoff_run,$(handoff_env) LEVEL=$(1) DESIGN=fom_$(1) MODE=$$* $(STA) -no_init -no_splash -exit flow/handoff/time_views.tcl,readback_$(1)_$$*)
	grep "^read back" $(handoff_logs)/readback_$(1)_$$*.log > $$@

$(handoff_readback)/$(1)_netlist.txt: $(HANDOFF)/$(1)/fom_$(1).pg.v flow/handoff/read_netlist.tcl \
  $(if $(filter top,$(1)),$(call handoff_top_libs,SS) $(HANDOFF)/sensor/fom_tvsensor_SS.lib)
	@mkdir -p $(handoff_readback) $(handoff_logs)
	@$(call handoff_run,$(handoff_env) LEVEL=$(1) DESIGN=fom_$(1) $(STA) -no_init -no_splash -exit flow/handoff/read_netlist.tcl,readback_$(1)_netlist)
	grep "^read back" $(handoff_logs)/readback_$(1)_netlist.log > $$@

$(handoff_readback)/$(1)_gds.txt: $(HANDOFF)/$(1)/fom_$(1).gds $(HANDOFF)/$(1)/fom_$(1).lef flow/handoff/open_gds.py
	@mkdir -p $(handoff_readback) $(handoff_logs)
	@$(call handoff_run,$(PYTHON) flow/handoff/open_gds.py $(HANDOFF)/$(1)/fom_$(1).gds $(HANDOFF)/$(1)/fom_$(1).lef fom_$(1) \
	  '$(handoff_empty_cells)' $(if $(filter top,$(1)),fom_lane fom_switch),readback_$(1)_gds)
	grep "^read back" $(handoff_logs)/readback_$(1)_gds.log > $$@
endef

# timing views, one corner a session, from the functional constraints
# without drivers
define handoff_model_rules
$(HANDOFF)/$(1)/fom_$(1)_$(2).lib $(if $(filter top-SS,$(1)-$(2)),$(HANDOFF)/top/fom_top.lef) &: $(HANDOFF_FROM)/$(1)/final.odb \
  $(HANDOFF)/work/fom_$(1)_model.sdc $(handoff_scripts) flow/handoff/timing_model.tcl flow/view_limits.tcl flow/$(1)/settings.tcl \
  $(if $(filter top,$(1)),$(call handoff_top_libs,$(2)) views/fom_tvsensor_$(2).lib)
	@mkdir -p $(HANDOFF)/$(1) $(handoff_logs)
	@$(call handoff_run,$(handoff_env) LEVEL=$(1) CORNER=$(2) $(OPENROAD) -no_init -exit flow/handoff/timing_model.tcl,$(1)_$(2))
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners),$(eval $(call handoff_model_rules,$(level),$(corner)))))

# the partitions' abstracts are the ones that the top was built with
define handoff_abstract_rules
$(HANDOFF)/$(1)/fom_$(1).lef: $(HANDOFF_FROM)/$(1)/views/fom_$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,lane switch,$(eval $(call handoff_abstract_rules,$(level))))

# the partitions' port budgets, with the derivation of the plan
$(HANDOFF)/budgets.rst: doc/plan.rst
	@mkdir -p $(@D)
	{ echo "DAVANGERE-FOM partition budgets"; echo "==============================="; echo; \
	  awk 'copy && NR > start + 1 && /^-+$$/ && length($$0) == length(previous) { done = 1; exit } \
	    copy { print previous } $$0 == "Budgets" { copy = 1; start = NR } { previous = $$0 } \
	    END { if (!copy) exit 1; if (!done) print previous }' doc/plan.rst; } > $@

# sensor: abstract and timing views from flow/sensor_views.tcl, and the
# behavioural model that the testbench uses
$(HANDOFF)/sensor/%: views/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sensor/fom_tvsensor.sv: tb/fom_tvsensor_model.sv
	@mkdir -p $(@D)
	cp $< $@

$(handoff_readback)/sensor_views.txt: $(HANDOFF)/sensor/fom_tvsensor.lef $(foreach corner,$(handoff_corners),$(HANDOFF)/sensor/fom_tvsensor_$(corner).lib) \
  flow/handoff/read_views.tcl
	@mkdir -p $(handoff_readback) $(handoff_logs)
	@$(call handoff_run,$(handoff_env) LEVEL=sensor DESIGN=fom_tvsensor $(OPENROAD) -no_init -exit flow/handoff/read_views.tcl,readback_sensor_views)
	grep "^read back" $(handoff_logs)/readback_sensor_views.log > $@

$(handoff_readback)/sensor_model.txt: $(HANDOFF)/sensor/fom_tvsensor.sv
	@mkdir -p $(handoff_readback) $(handoff_logs) $(HANDOFF)/work
	@$(call handoff_run,iverilog -g2012 -s fom_tvsensor -o $(HANDOFF)/work/fom_tvsensor.vvp $<,readback_sensor_model)
	echo "read back fom_tvsensor.sv: compiled by iverilog with top module fom_tvsensor" > $@

handoff_readbacks := $(foreach level,$(handoff_levels),$(foreach check,views func shift netlist gds,$(handoff_readback)/$(level)_$(check).txt)) \
  $(handoff_readback)/sensor_views.txt $(handoff_readback)/sensor_model.txt

$(foreach level,$(handoff_levels),handoff-$(level)): handoff-%: $(foreach check,views func shift netlist gds,$(handoff_readback)/%_$(check).txt)

handoff-sensor: $(handoff_readback)/sensor_views.txt $(handoff_readback)/sensor_model.txt

handoff: $(handoff_readbacks) $(HANDOFF)/budgets.rst
	cat $(handoff_readbacks) > $(HANDOFF)/readback.txt
	cd $(HANDOFF) && sha256sum budgets.rst $(foreach level,$(handoff_levels) sensor,$(level)/*) > SHA256SUMS
	@cat $(HANDOFF)/readback.txt
