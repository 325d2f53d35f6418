# Lambent-BRP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NCH ?= 3
THREADS ?= 4
ROUTE_THREADS ?= 8
DROUTE_THREADS ?= 12
DROUTE_SEED ?=
OUT := build/brp$(if $(filter 3,$(NCH)),,-nch$(NCH))

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/config.tcl flow/open.tcl flow/report.tcl
SDC := flow/constraints/brp_func.sdc flow/constraints/brp_shift.sdc flow/constraints/brp_common.sdc
# the constraints that the stages read, so that a change to the shift mode rebuilds only the views
FLOW_SDC := flow/constraints/brp_func.sdc flow/constraints/brp_common.sdc
RUN := env OUT=$(OUT) NCH=$(NCH) THREADS=$(THREADS)
OPENROAD := $(RUN) openroad -no_init -exit

.PHONY: synth floorplan scan global place cts_trial cts scan_sim clock_report vt_mix const_regs leakage grt route eco recover final views gds signoff image_final picture check_floorplan check_views check_shift early flow-ci function fourstate ci cases image FORCE
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
scan: $(OUT)/3_scan.odb
global: $(OUT)/4_1_global.odb
place: $(OUT)/4_place.odb
cts_trial: $(OUT)/5_cts_trial.odb
cts: $(OUT)/5_cts.odb
grt: $(OUT)/5_1_grt.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_eco.odb
recover: $(OUT)/5_recover.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
views: $(OUT)/views/brp_SS.lib
flow-ci: place early check_floorplan

# Rewrite a stage's stamp only when the content of its inputs or its settings change,
# so that a fresh checkout with new file dates rebuilds nothing.
define stamp
	@mkdir -p $(dir $@) $(OUT)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "NCH=$(NCH) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(STAMP_EXTRA)$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(notdir $@) changed"; fi
endef

$(OUT)/stamps/synth: STAMP_EXTRA = RTL_FILES=$(RTL_FILES)
$(OUT)/stamps/synth: $(RTL_FILES) flow/synth.tcl flow/config.tcl FORCE
	$(stamp)
$(OUT)/1_synth.v: $(OUT)/stamps/synth
	$(RUN) RTL_FILES="$(RTL_FILES)" yosys -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(OUT)/1_synth.stat

$(OUT)/stamps/floorplan: $(OUT)/1_synth.v flow/floorplan.tcl flow/pdn.tcl flow/rc.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(OUT)/2_floorplan.odb: $(OUT)/stamps/floorplan
	$(OPENROAD) flow/floorplan.tcl | tee $(OUT)/logs/2_floorplan.log

$(OUT)/stamps/scan: $(OUT)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(OUT)/3_scan.odb: $(OUT)/stamps/scan
	$(OPENROAD) flow/scan_swap.tcl | tee $(OUT)/logs/3_scan.log

$(OUT)/stamps/global: $(OUT)/3_scan.odb $(OUT)/1_synth.sync flow/global_place.tcl flow/scan_stitch.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(OUT)/4_1_global.odb: $(OUT)/stamps/global
	$(OPENROAD) flow/global_place.tcl | tee $(OUT)/logs/4_1_global.log

$(OUT)/stamps/place: $(OUT)/4_1_global.odb flow/place.tcl flow/ports.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(OUT)/4_place.odb: $(OUT)/stamps/place
	$(OPENROAD) flow/place.tcl | tee $(OUT)/logs/4_place.log

$(OUT)/stamps/cts_trial: $(OUT)/4_place.odb flow/cts_trial.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(OUT)/5_cts_trial.odb: $(OUT)/stamps/cts_trial
	$(OPENROAD) flow/cts_trial.tcl | tee $(OUT)/logs/5_cts_trial.log

$(OUT)/stamps/cts: $(OUT)/4_place.odb flow/cts.tcl flow/ports.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(OUT)/5_cts.odb: $(OUT)/stamps/cts
	$(OPENROAD) flow/cts.tcl | tee $(OUT)/logs/5_cts.log

$(OUT)/stamps/grt: $(OUT)/5_cts.odb flow/global_route.tcl flow/ports.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call stamp,ROUTE_THREADS=$(ROUTE_THREADS))
$(OUT)/5_1_grt.odb: $(OUT)/stamps/grt
	$(RUN) THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/global_route.tcl | tee $(OUT)/logs/5_1_grt.log

$(OUT)/stamps/route: $(OUT)/5_1_grt.odb flow/route.tcl flow/ports.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call stamp,DROUTE_THREADS=$(DROUTE_THREADS) DROUTE_SEED=$(DROUTE_SEED))
$(OUT)/5_route.odb: $(OUT)/stamps/route
	$(RUN) THREADS=$(DROUTE_THREADS) DROUTE_SEED=$(DROUTE_SEED) openroad -no_init -exit flow/route.tcl | tee $(OUT)/logs/5_route.log

$(OUT)/stamps/eco: $(OUT)/5_route.odb flow/eco.sh flow/extract.tcl flow/eco.tcl flow/ports.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call stamp,DROUTE_THREADS=$(DROUTE_THREADS) ECO_ROUNDS=$(ECO_ROUNDS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_BUFFER_MARGIN=$(ECO_BUFFER_MARGIN))
$(OUT)/5_eco.odb: $(OUT)/stamps/eco
	$(RUN) DROUTE_THREADS=$(DROUTE_THREADS) flow/eco.sh

$(OUT)/stamps/recover: $(OUT)/5_eco.odb flow/extract.tcl flow/recover.tcl flow/ports.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(OUT)/5_recover.odb: $(OUT)/stamps/recover
	$(RUN) DB=$(OUT)/5_eco.odb SPEF=$(OUT)/5_eco.spef openroad -no_init -exit flow/extract.tcl | tee $(OUT)/logs/5_recover.extract.log
	$(OPENROAD) flow/recover.tcl | tee $(OUT)/logs/5_recover.log

$(OUT)/stamps/final: $(OUT)/5_recover.odb flow/final.tcl flow/rc.tcl $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(OUT)/final.odb: $(OUT)/stamps/final
	$(OPENROAD) flow/final.tcl | tee $(OUT)/logs/final.log

# Hand-off views in $(OUT)/views: one session for the abstract and netlists, then one for each mode
# and corner, so that no view mixes corners. The kit has one set of extraction rules with a single
# corner, so the SPEF of each corner is the final stage's one extraction, copied under the corner's name.
# Each functional session writes the raw timing model into $(OUT)/timing_model, flow/port_slack.tcl times
# the block's ports beside it, and flow/fold_ocv.tcl then writes the Liberty view from both.
# The slow fold writes the target brp_SS.lib, so it runs last.
$(OUT)/stamps/views: $(OUT)/final.odb $(OUT)/final.spef $(OUT)/final.gds flow/abstract.tcl flow/views.tcl flow/fold_ocv.tcl flow/port_slack.tcl flow/port_timing.tcl $(SDC) flow/config.tcl FORCE
	$(stamp)
$(OUT)/views/brp_SS.lib: $(OUT)/stamps/views
	@rm -f $@
	@mkdir -p $(OUT)/views
	$(OPENROAD) flow/abstract.tcl | tee $(OUT)/logs/views.abstract.log
	cp $(OUT)/final.gds $(OUT)/views/brp.gds
	cp $(OUT)/final.spef $(OUT)/views/brp_SS.spef
	cp $(OUT)/final.spef $(OUT)/views/brp_FF.spef
	$(RUN) MODE=shift CORNER=fast openroad -no_init -exit flow/views.tcl | tee $(OUT)/logs/views.shift.fast.log
	$(RUN) MODE=func CORNER=fast openroad -no_init -exit flow/views.tcl | tee $(OUT)/logs/views.func.fast.log
	$(RUN) CORNER=fast TABLE=$(OUT)/timing_model/block_FF.txt openroad -no_init -exit flow/port_slack.tcl | tee $(OUT)/logs/views.ports.fast.log
	$(RUN) CORNER=fast openroad -no_init -exit flow/fold_ocv.tcl | tee $(OUT)/logs/views.fold.fast.log
	$(RUN) MODE=shift CORNER=slow openroad -no_init -exit flow/views.tcl | tee $(OUT)/logs/views.shift.slow.log
	$(RUN) MODE=func CORNER=slow openroad -no_init -exit flow/views.tcl | tee $(OUT)/logs/views.func.slow.log
	$(RUN) CORNER=slow TABLE=$(OUT)/timing_model/block_SS.txt openroad -no_init -exit flow/port_slack.tcl | tee $(OUT)/logs/views.ports.slow.log
	$(RUN) CORNER=slow openroad -no_init -exit flow/fold_ocv.tcl | tee $(OUT)/logs/views.fold.slow.log

$(OUT)/stamps/gds: $(OUT)/final.odb flow/gds.py FORCE
	$(stamp)
$(OUT)/final.gds: $(OUT)/stamps/gds
	$(RUN) klayout -zz -r flow/gds.py | tee $(OUT)/logs/gds.log

$(OUT)/1_synth.sync: $(OUT)/1_synth.v
$(OUT)/final.spef: $(OUT)/final.odb

# checks, run every time
check_floorplan: $(OUT)/4_place.odb
	$(OPENROAD) flow/check_floorplan.tcl | tee $(OUT)/logs/check_floorplan.log

# hand-off views in a wrapper against the routed block, each corner in sessions of its own
check_views: $(OUT)/views/brp_SS.lib
	@mkdir -p $(OUT)/check_views
	@status=0; \
	for corner in slow fast; do \
	  $(RUN) CORNER=$$corner openroad -no_init -exit flow/port_slack.tcl 2>&1 \
	    | tee $(OUT)/check_views/port_slack.$$corner.log | grep "^port_slack" || status=1; \
	  $(RUN) CORNER=$$corner openroad -no_init -exit flow/check_views.tcl 2>&1 \
	    | tee $(OUT)/check_views/check_views.$$corner.log | grep "^check_views" || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check_views: PASS"; else echo "check_views: FAIL"; fi; \
	exit $$status

# the shift constraints and their written views on the final netlist: every register clocked and every endpoint constrained
check_shift: $(OUT)/final.odb $(OUT)/views/brp_SS.lib
	@status=0; \
	for sdc in flow/constraints/brp_shift.sdc $(OUT)/views/brp_shift_SS.sdc $(OUT)/views/brp_shift_FF.sdc; do \
	  $(RUN) SDC=$$sdc openroad -no_init -exit flow/check_shift.tcl > $(OUT)/logs/check_shift.$$(basename $$sdc .sdc).log 2>&1 || status=1; \
	  grep "^check_shift" $(OUT)/logs/check_shift.$$(basename $$sdc .sdc).log || { echo "check_shift: $$sdc: no result"; status=1; }; \
	done; \
	exit $$status

early: $(OUT)/4_place.odb
	signoff run signoff/brp.toml --early $(OUT)/4_place.odb --out build/signoff/early

# testbench, mutants and coverage on the RTL
function:
	signoff run signoff/brp.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/function

# shift a random pattern through every scan chain of the final netlist, in Icarus
scan_sim:
	tests/scan/run.sh $(OUT)/final.v

# clock insertion, skew and slew, one session per mode and corner
CLOCK_DB ?= $(OUT)/final.odb
CLOCK_SPEF ?= $(OUT)/final.spef
clock_report:
	@mkdir -p $(OUT)/clock
	@status=0; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    $(RUN) MODE=$$mode CORNER=$$corner DB=$(CLOCK_DB) SPEF=$(CLOCK_SPEF) \
	      openroad -no_init -exit flow/clock_report.tcl > $(OUT)/clock/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E "clock_report: (summary|FAIL|PASS|done)" $(OUT)/clock/$$mode.$$corner.log || echo "clock_report: $$mode $$corner: no result"; \
	  done; \
	done; \
	exit $$status

# share of SLVT and RVT cells against the specification's mix
vt_mix:
	$(OPENROAD) flow/vt_mix.tcl

# registers whose data input is constant, in the final netlist unless told otherwise
CONST_NETLIST ?= $(OUT)/final.v
const_regs:
	$(RUN) NETLIST=$(CONST_NETLIST) openroad -no_init -exit flow/const_regs.tcl

# leakage at TT before and after recovery
leakage:
	@for db in $(OUT)/5_eco.odb $(OUT)/final.odb; do \
	  $(RUN) DB=$$db CORNER=typical openroad -no_init -exit flow/leakage.tcl 2>&1 | grep "^leakage" || exit 1; \
	done

# rebuild to GDS, then the own checks and the sign-off command
signoff: $(OUT)/final.gds $(OUT)/views/brp_SS.lib
	OUT=$(OUT) flow/signoff.sh

# no unknown control output after reset, in Icarus
fourstate:
	tests/fourstate/run.sh

# continuous integration: the four-state run, then the function checks beside the flow through placement
ci: fourstate
	$(MAKE) -j 2 function flow-ci

# regenerate the testbench cases from the reference model
cases:
	python3 model/gen_cases.py --nch $(NCH)

# floorplan picture for the README: macros, cell density, M8 and M9 mesh and the clock trunk
picture: $(OUT)/final.odb
	$(RUN) klayout -zz -r flow/picture.py

image_final: $(OUT)/final.gds
	$(RUN) klayout -zz -r flow/image_final.py

image: $(OUT)/4_place.odb
	$(OPENROAD) flow/image.tcl
	$(RUN) klayout -zz -r flow/image.py

FORCE:
