SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
# the top builds alone once the partitions are built, beside their sign-off
# runs, so it may take more threads; a run repeats exactly only at the same
# counts of both
TOP_THREADS ?= $(THREADS)
BUILD ?= build
FLOW_DIR := flow
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= $(or $(PYTHON_EXE),python3)

# abc writes its scratch files to the system's temporary directory
export TMPDIR ?= $(shell dirname "$$(mktemp -u)")

RTL_COMMON := rtl/fom_pkg.sv rtl/fom_sync.sv rtl/fom_reset_sync.sv rtl/fom_clock_gate.sv \
  rtl/fom_clock_mux.sv rtl/fom_sram_1r1w.sv
LANE_RTL ?= $(sort $(wildcard rtl/fom_lane*.sv))
SWITCH_RTL ?= $(sort $(wildcard rtl/fom_switch*.sv))
TOP_RTL ?= rtl/fom_tvsensor.sv $(LANE_RTL) $(SWITCH_RTL) $(sort $(wildcard rtl/fom_top*.sv))

rtl_lane := $(RTL_COMMON) $(LANE_RTL)
rtl_switch := $(RTL_COMMON) $(SWITCH_RTL)
rtl_top := $(RTL_COMMON) $(TOP_RTL)

sensor_views := views/fom_tvsensor.lef views/fom_tvsensor_SS.lib views/fom_tvsensor_TT.lib views/fom_tvsensor_FF.lib
partition_views = $(foreach level,lane switch,$(BUILD)/$(level)/views/fom_$(level).lef \
  $(foreach corner,SS TT FF,$(BUILD)/$(level)/views/fom_$(level)_$(corner).lib))

# stage, output and the scripts it reads beside the level's own files
stages := synth floorplan pdn gplace resize place cts groute route eco final
output_synth := 1_synth.v
output_floorplan := 2_floorplan.odb
output_pdn := 3_pdn.odb
output_gplace := 4_gplace.odb
output_resize := 5_resize.odb
output_place := 6_place.odb
output_cts := 7_cts.odb
output_groute := 8_groute.odb
output_route := 9_route.odb
output_eco := 9_eco.odb
output_final := final.odb
previous_floorplan := synth
previous_pdn := floorplan
previous_gplace := pdn
previous_resize := gplace
previous_place := resize
previous_cts := place
previous_groute := cts
previous_route := groute
previous_eco := route
previous_final := eco
scripts_synth := flow/synth.tcl flow/yosys/clock_mux.v
scripts_floorplan := flow/load.tcl flow/floorplan.tcl
scripts_pdn := flow/load.tcl flow/pdn.tcl
scripts_gplace := flow/load.tcl flow/global_place.tcl flow/scan_chains.tcl
scripts_resize := flow/load.tcl flow/port_registers.tcl flow/resize.tcl
scripts_place := flow/load.tcl flow/fences.tcl flow/detail_place.tcl flow/layout_image.py
scripts_cts := flow/load.tcl flow/scenes.tcl flow/fences.tcl flow/clock_tree.tcl flow/port_registers.tcl flow/port_clock.tcl \
  flow/clock_alignment.tcl
scripts_groute := flow/load.tcl flow/scenes.tcl flow/fences.tcl flow/global_route.tcl
scripts_route := flow/load.tcl flow/detail_route.tcl flow/route_retry.tcl
scripts_eco := flow/load.tcl flow/scenes.tcl flow/fences.tcl flow/eco.tcl flow/eco_repair.tcl flow/eco_route.tcl \
  flow/eco_electrical.tcl
scripts_final := flow/load.tcl flow/scenes.tcl flow/final.tcl flow/stream_gds.py flow/layout_image.py

inputs_lane := flow/platform.tcl flow/lane/settings.tcl flow/lane/floorplan.tcl flow/pdn_partition.tcl flow/sdc/clock_arrival.tcl \
  flow/sdc/lane_func.sdc flow/sdc/lane_shift.sdc
inputs_switch := flow/platform.tcl flow/switch/settings.tcl flow/switch/floorplan.tcl flow/pdn_partition.tcl flow/sdc/clock_arrival.tcl \
  flow/sdc/switch_func.sdc flow/sdc/switch_shift.sdc
inputs_top := flow/platform.tcl flow/top/settings.tcl flow/top/outline.tcl flow/top/floorplan.tcl flow/pdn_top.tcl flow/sdc/clock_arrival.tcl \
  flow/top/shim_repeaters.tcl flow/top/route_layers.tcl flow/top/place_repair.tcl flow/top/clock_tree.tcl \
  flow/top/framer_repeaters.tcl flow/top/repeaters.tcl flow/sdc/top_func.sdc flow/sdc/top_shift.sdc $(sensor_views)
after_synth_top := $(partition_views)
# the top's tree drives each partition's clock pin ahead by its insertion delay
extra_top_cts := $(foreach level,lane switch,$(foreach corner,SS FF,$(BUILD)/$(level)/views/fom_$(level)_$(corner).clocks))

.PHONY: FORCE all views ci $(foreach level,lane switch top,$(foreach stage,$(stages),$(level)-$(stage))) \
  lane-abstract switch-abstract lane-check switch-check top-check

all: top-place

# a stage reruns when the content of its inputs changes: each key holds their
# hash and is rewritten only when that hash moves
define stage_rules
$(BUILD)/$(1)/$(2).key: $(scripts_$(2)) $(if $(filter synth,$(2)),flow/platform.tcl flow/$(1)/settings.tcl $(rtl_$(1)),$(inputs_$(1)) $(after_synth_$(1))) $(extra_$(1)_$(2)) \
  $(if $(previous_$(2)),$(BUILD)/$(1)/$(previous_$(2)).key) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(output_$(2)): $(BUILD)/$(1)/$(2).key $(if $(previous_$(2)),$(BUILD)/$(1)/$(output_$(previous_$(2))))
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(if $(filter synth,$(2)),$(stage_env) RTL_FILES="$(rtl_$(1))" $(YOSYS) -c flow/synth.tcl,$(stage_env) $(OPENROAD) -no_init -exit flow/$(stage_script_$(2))) \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@tail -4 $(BUILD)/$(1)/logs/$(2).log

$(1)-$(2): $(BUILD)/$(1)/$(output_$(2))
endef

stage_env = FLOW_DIR=$(FLOW_DIR) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(if $(filter top,$(1)),$(TOP_THREADS),$(THREADS)) \
  PYTHON=$(PYTHON)
stage_script_floorplan := floorplan.tcl
stage_script_pdn := pdn.tcl
stage_script_gplace := global_place.tcl
stage_script_resize := resize.tcl
stage_script_place := detail_place.tcl
stage_script_cts := clock_tree.tcl
stage_script_groute := global_route.tcl
stage_script_route := detail_route.tcl
stage_script_eco := eco.tcl
stage_script_final := final.tcl

$(foreach level,lane switch top,$(foreach stage,$(stages),$(eval $(call stage_rules,$(level),$(stage)))))

# views of the routed partitions for the top, one corner a session
define abstract_rules
$(BUILD)/$(1)/views/fom_$(1).lef $(BUILD)/$(1)/views/fom_$(1)_SS.lib $(BUILD)/$(1)/views/fom_$(1)_SS.clocks &: $(BUILD)/$(1)/final.odb flow/load.tcl flow/abstract.tcl flow/view_limits.tcl
	@mkdir -p $(BUILD)/$(1)/views
	$(call stage_env,$(1)) CORNER=SS $(OPENROAD) -no_init -exit flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract_SS.log 2>&1

$(foreach corner,TT FF,$(BUILD)/$(1)/views/fom_$(1)_$(corner).lib): $(BUILD)/$(1)/views/fom_$(1)_%.lib: $(BUILD)/$(1)/final.odb flow/load.tcl flow/abstract.tcl flow/view_limits.tcl
	@mkdir -p $(BUILD)/$(1)/views
	$(call stage_env,$(1)) CORNER=$$* $(OPENROAD) -no_init -exit flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract_$$*.log 2>&1

# the corner's session writes its clock means beside its Liberty
$(BUILD)/$(1)/views/fom_$(1)_FF.clocks: $(BUILD)/$(1)/views/fom_$(1)_FF.lib ;

$(1)-abstract: $(BUILD)/$(1)/views/fom_$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/fom_$(1)_$(corner).lib)
endef

$(foreach level,lane switch,$(eval $(call abstract_rules,$(level))))

# sensor views, committed; generated from the specification's sensor figures
views: flow/sensor_views.tcl
	tclsh flow/sensor_views.tcl views

# floorplan and scan targets of a placed level
lane-check switch-check top-check: %-check: $(BUILD)/%/6_place.odb flow/check_floorplan.tcl
	$(call stage_env,$*) $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

include ci.mk
include pictures.mk

# own checks of the targets that sign-off does not measure, on what the
# sign-off runs and the flow write; each input can be given on the command line
SIGNOFF_OUT ?= $(BUILD)/signoff
STA ?= sta
LANE_DATABASE ?= $(BUILD)/lane/final.odb
SWITCH_DATABASE ?= $(BUILD)/switch/final.odb
TOP_DATABASE ?= $(BUILD)/top/final.odb

.PHONY: flat-timing flat-timing-SS flat-timing-FF sensor-ir sensor-routing targets targets-lane targets-switch targets-top channel-use \
  short-edge-gaps short-edge-gaps-lane short-edge-gaps-switch short-edge-gaps-top \
  bump-sources

# flat timing across the levels, one corner a session; % in a parasitics path
# stands for the corner. FLAT_ESTIMATE=1 reads no parasitics and keeps the
# clocks ideal, for netlists written before routing; its figures are no sign-off
TOP_NETLIST ?= $(SIGNOFF_OUT)/top/layout/final.v
LANE_NETLIST ?= $(SIGNOFF_OUT)/lane/layout/final.v
SWITCH_NETLIST ?= $(SIGNOFF_OUT)/switch/layout/final.v
TOP_SPEF ?= $(SIGNOFF_OUT)/top/parasitics/%.spef
LANE_SPEF ?= $(SIGNOFF_OUT)/lane/parasitics/%.spef
SWITCH_SPEF ?= $(SIGNOFF_OUT)/switch/parasitics/%.spef
FLAT_ESTIMATE ?= 0

flat-timing: flat-timing-SS flat-timing-FF

flat-timing-SS flat-timing-FF: flat-timing-%: flow/flat_timing.tcl flow/platform.tcl flow/sdc/top_func.sdc
	@mkdir -p $(BUILD)/flat_timing
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) CORNER=$* FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
	  TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) SWITCH_NETLIST=$(SWITCH_NETLIST) \
	  TOP_SPEF=$(subst %,$*,$(TOP_SPEF)) LANE_SPEF=$(subst %,$*,$(LANE_SPEF)) SWITCH_SPEF=$(subst %,$*,$(SWITCH_SPEF)) \
	  $(STA) -no_init -no_splash -exit flow/flat_timing.tcl > $(BUILD)/flat_timing/$*.log 2>&1 \
	  || { grep -E "^(flat|ESTIMATE|Error)" $(BUILD)/flat_timing/$*.log; exit 1; }
	@grep -E "^(flat|ESTIMATE)" $(BUILD)/flat_timing/$*.log

# static drop at the sensor's supply pins at the bump pattern of
# signoff/top_power.toml, with the partitions as instance power
$(BUILD)/lane/reports/logic_power_TT.txt: $(LANE_DATABASE) flow/load.tcl flow/sensor_ir.tcl
	@mkdir -p $(BUILD)/lane/logs $(BUILD)/lane/reports
	$(call stage_env,lane) CORNER=TT DATABASE=$(LANE_DATABASE) $(OPENROAD) -no_init -exit flow/sensor_ir.tcl \
	  > $(BUILD)/lane/logs/logic_power_TT.log 2>&1 || { tail -20 $(BUILD)/lane/logs/logic_power_TT.log; exit 1; }

$(BUILD)/switch/reports/logic_power_TT.txt: $(SWITCH_DATABASE) flow/load.tcl flow/sensor_ir.tcl
	@mkdir -p $(BUILD)/switch/logs $(BUILD)/switch/reports
	$(call stage_env,switch) CORNER=TT DATABASE=$(SWITCH_DATABASE) $(OPENROAD) -no_init -exit flow/sensor_ir.tcl \
	  > $(BUILD)/switch/logs/logic_power_TT.log 2>&1 || { tail -20 $(BUILD)/switch/logs/logic_power_TT.log; exit 1; }

sensor-ir: $(TOP_DATABASE) $(BUILD)/lane/reports/logic_power_TT.txt $(BUILD)/switch/reports/logic_power_TT.txt signoff/top_power.toml
	@mkdir -p $(BUILD)/top/logs $(BUILD)/top/reports
	$(call stage_env,top) CORNER=TT DATABASE=$(TOP_DATABASE) $(OPENROAD) -no_init -exit flow/sensor_ir.tcl \
	  > $(BUILD)/top/logs/sensor_ir.log 2>&1 || { grep -E "^(ESTIMATE|Error)" $(BUILD)/top/logs/sensor_ir.log; exit 1; }
	@grep -E "^(ESTIMATE|sensor)" $(BUILD)/top/logs/sensor_ir.log

# no signal routing over the sensor on M1 to M5 in the top's final database
sensor-routing: $(TOP_DATABASE) flow/sensor_routing.py
	@mkdir -p $(BUILD)/top/logs
	$(OPENROAD) -python -no_init -threads 1 flow/sensor_routing.py $(TOP_DATABASE) > $(BUILD)/top/logs/sensor_routing.log 2>&1 \
	  || { grep -E "^(over|sensor|Error)" $(BUILD)/top/logs/sensor_routing.log; exit 1; }
	@grep -E "^sensor" $(BUILD)/top/logs/sensor_routing.log

# gaps at short edges over each level's whole GDS, on the layers where the
# kit's deck drops them: M2 and M3 at every level, M8 and M9 at the top
LANE_GDS ?= $(BUILD)/lane/final.gds
SWITCH_GDS ?= $(BUILD)/switch/final.gds
TOP_GDS ?= $(BUILD)/top/final.gds
gds_lane = $(LANE_GDS)
gds_switch = $(SWITCH_GDS)
gds_top = $(TOP_GDS)
gap_layers_lane := M2 M3
gap_layers_switch := M2 M3
gap_layers_top := M2 M3 M8 M9

short-edge-gaps: short-edge-gaps-lane short-edge-gaps-switch short-edge-gaps-top

short-edge-gaps-lane short-edge-gaps-switch short-edge-gaps-top: short-edge-gaps-%: flow/short_edge_gaps.py
	@mkdir -p $(BUILD)/$*/logs
	$(PYTHON) flow/short_edge_gaps.py $(gds_$*) fom_$* --layers $(gap_layers_$*) --threads $(THREADS) \
	  > $(BUILD)/$*/logs/short_edge_gaps.log 2>&1 || { grep -E "^( |M[0-9]|short|Error|Traceback)" $(BUILD)/$*/logs/short_edge_gaps.log; exit 1; }
	@grep -E "^(M[0-9]|short)" $(BUILD)/$*/logs/short_edge_gaps.log

# cell and floorplan targets of each level's database
targets: targets-lane targets-switch targets-top

database_lane = $(LANE_DATABASE)
database_switch = $(SWITCH_DATABASE)
database_top = $(TOP_DATABASE)

targets-lane targets-switch targets-top: targets-%: flow/load.tcl flow/channels.tcl flow/check_targets.tcl
	@mkdir -p $(BUILD)/$*/logs
	$(call stage_env,$*) DATABASE=$(database_$*) $(OPENROAD) -no_init -exit flow/check_targets.tcl \
	  > $(BUILD)/$*/logs/targets.log 2>&1 || { grep -E "^($*|Error)" $(BUILD)/$*/logs/targets.log; exit 1; }
	@grep -E "^$*" $(BUILD)/$*/logs/targets.log

# wires against free tracks at cuts across each channel between the
# partitions, on the top's global route (8_groute.odb, or DATABASE=...)
channel-use: flow/load.tcl flow/channels.tcl flow/channel_use.tcl flow/top/route_layers.tcl
	@mkdir -p $(BUILD)/top/logs
	$(call stage_env,top) $(OPENROAD) -no_init -exit flow/channel_use.tcl > $(BUILD)/top/logs/channel_use.log 2>&1 \
	  || { grep -E "^(channel|Error)" $(BUILD)/top/logs/channel_use.log; exit 1; }
	@grep -E "^channel" $(BUILD)/top/logs/channel_use.log

# feed points of the bump pattern for sign-off and the drop analysis, written
# from the top's grid; the output is committed
bump-sources: $(BUILD)/top/3_pdn.odb flow/bump_sources.tcl
	$(call stage_env,top) $(OPENROAD) -no_init -exit flow/bump_sources.tcl > $(BUILD)/top/logs/bump_sources.log 2>&1 \
	  || { tail -20 $(BUILD)/top/logs/bump_sources.log; exit 1; }
	@grep "fed at" $(BUILD)/top/logs/bump_sources.log

# sign-off from a clean checkout: every level built to GDS, one sign-off run
# a level, which judges every mode of its configuration, then the own checks
# on what those runs wrote. The steps run one after another, and make -k goes
# on past a failed one; summary.txt then gives each step's verdict and log,
# and the run fails if any step failed.
signoff_logs := $(SIGNOFF_OUT)/logs
# The steps run in four groups, each side by side: the partitions' sign-off
# runs go on beside the top's build, which reads only their views, and the
# checks on the top's final database beside its sign-off run; flat timing and
# the top's scan flush read that run's netlist and extraction.
signoff_first := build-partitions
signoff_second := build-top lane switch latency r4
signoff_third := top sensor-ir sensor-routing targets-lane targets-switch targets-top channel-use scan-lane scan-switch \
  short-edge-gaps-lane short-edge-gaps-switch short-edge-gaps-top
signoff_last := flat-timing-SS flat-timing-FF scan-top
signoff_steps := $(signoff_first) $(signoff_second) $(signoff_third) $(signoff_last)

.PHONY: signoff $(addprefix signoff-,$(signoff_steps))

signoff:
	@rm -rf $(signoff_logs) $(SIGNOFF_OUT)/summary.txt
	@mkdir -p $(signoff_logs)
	$(MAKE) -k -j1 $(addprefix signoff-,$(signoff_first)) || true
	$(MAKE) -k -j5 $(addprefix signoff-,$(signoff_second)) || true
	$(MAKE) -k -j4 $(addprefix signoff-,$(signoff_third)) || true
	$(MAKE) -k -j3 $(addprefix signoff-,$(signoff_last)) || true
	@for step in $(signoff_steps); do \
	  cat $(signoff_logs)/$$step.line 2>/dev/null || echo "$$step FAIL: no verdict, the step did not run"; \
	done > $(SIGNOFF_OUT)/summary.txt
	@cat $(SIGNOFF_OUT)/summary.txt
	@! grep -q "^[^ ]* FAIL:" $(SIGNOFF_OUT)/summary.txt

# a step's output goes to the terminal and to its log, and its summary line
# gives its status, the last line of the log that matches its verdict pattern,
# and the log
signoff_step = echo "signoff step $(1)"; mkdir -p $(signoff_logs); \
  if $(3) 2>&1 | tee $(signoff_logs)/$(1).log; then status=pass; else status=FAIL; fi; \
  verdict=$$(grep -E "$(2)" $(signoff_logs)/$(1).log | tail -n 1 || true); \
  echo "$(1) $$status: $${verdict:-no verdict line}; log $(signoff_logs)/$(1).log" > $(signoff_logs)/$(1).line; \
  test $$status = pass

# the two partitions build side by side (two runs of THREADS each), then the
# top (TOP_THREADS) beside their sign-off runs (SIGNOFF_JOBS cores each)
signoff-build-partitions:
	@$(call signoff_step,build-partitions,.,$(MAKE) --no-print-directory -k -j2 lane-final switch-final lane-abstract switch-abstract)

signoff-build-top:
	@$(call signoff_step,build-top,.,$(MAKE) --no-print-directory top-final)

SIGNOFF_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_FLAGS ?=
signoff-lane signoff-switch signoff-top: signoff-%:
	@$(call signoff_step,$*,^SIGNOFF,$(SIGNOFF) run signoff/$*.toml -j $(if $(filter top,$*),$(SIGNOFF_TOP_JOBS),$(SIGNOFF_JOBS)) \
	  $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*)

verdict_flat-timing-SS := ^(flat|Error)
verdict_flat-timing-FF := ^(flat|Error)
verdict_sensor-ir := ^(sensor supply|Error)
verdict_targets-lane := targets met|^Error
verdict_targets-switch := targets met|^Error
verdict_targets-top := targets met|^Error
verdict_channel-use := ^(channel use|Error)
verdict_sensor-routing := ^(sensor routing|Error)
verdict_short-edge-gaps-lane := ^(short edge gaps|Error)
verdict_short-edge-gaps-switch := ^(short edge gaps|Error)
verdict_short-edge-gaps-top := ^(short edge gaps|Error)

# the checks take the databases as the build step left them, so that a level
# whose build failed is not built again
signoff_built := -o $(LANE_DATABASE) -o $(SWITCH_DATABASE) -o $(TOP_DATABASE)

signoff-flat-timing-SS signoff-flat-timing-FF signoff-sensor-ir signoff-sensor-routing signoff-targets-lane signoff-targets-switch \
  signoff-targets-top signoff-channel-use signoff-short-edge-gaps-lane signoff-short-edge-gaps-switch signoff-short-edge-gaps-top: signoff-%:
	@$(call signoff_step,$*,$(verdict_$*),$(MAKE) --no-print-directory $(signoff_built) $*)

signoff-latency signoff-r4: signoff-%:
	@$(call signoff_step,$*,^(LATENCY|RESET X|FAIL),bash tests/run_tests.sh $*)

signoff-scan-lane:
	@$(call signoff_step,scan-lane,^(SCAN SHIFT|FAIL),bash tests/run_tests.sh scan lane $(LANE_NETLIST))

signoff-scan-switch:
	@$(call signoff_step,scan-switch,^(SCAN SHIFT|FAIL),bash tests/run_tests.sh scan switch $(SWITCH_NETLIST))

signoff-scan-top:
	@$(call signoff_step,scan-top,^(SCAN SHIFT|FAIL),bash tests/run_tests.sh scan top $(TOP_NETLIST) $(LANE_NETLIST) $(SWITCH_NETLIST))

include handoff.mk
