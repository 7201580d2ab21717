# Stages of both levels
#
# Each stage has a key file holding a hash of its input files and settings.
# The key is rewritten only when that hash changes, so a stage reruns when
# the content of its inputs changes, not their dates.

.SHELLFLAGS := -eo pipefail -c
.PHONY: FORCE
.PRECIOUS: %.key

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
noc_quad_rtl = $(call design_files,designs/noc_quad.json)
kenyaite_noc_rtl = $(call design_files,design.json)
noc_quad_sdc := constraints/noc_quad.sdc
kenyaite_noc_sdc := constraints/kenyaite_noc.sdc
noc_quad_views :=
kenyaite_noc_views = build/noc_quad/views/noc_quad.lef \
  build/noc_quad/views/noc_quad_SS.lib build/noc_quad/views/noc_quad_TT.lib build/noc_quad/views/noc_quad_FF.lib

openroad_common := flow/common/libs.tcl flow/common/reports.tcl
floorplan_common := flow/common/floorplan.tcl flow/common/scan.tcl flow/common/constraints.tcl flow/common/pins.tcl flow/common/macros.tcl

# $(call stage_key,files,settings)
define stage_key
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# $(call run_tool,command,log,stage): fails on the tool's exit code or on an
# error or warning line that the stage must not pass with, and records the
# wall time of the stage.
define run_tool
@mkdir -p $(dir $(2))
@echo "$(3): $(1)"
@start=$$(date +%s); \
if ! $(1) > $(2) 2>&1; then tail -25 $(2); echo "$(3) failed, see $(2)"; exit 1; fi; \
if grep -E '^\[ERROR|^Error|\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(2) | grep -v 'STA-1111'; then \
  echo "$(3) logged errors or unmatched constraints, see $(2)"; exit 1; fi; \
echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))times.txt
endef

# $(call level_rules,level)
define level_rules
build/$(1)/1_synth.key: FORCE
	@test -n "$$($(1)_rtl)" || { echo "no RTL file list for $(1)"; exit 1; }
	$$(call stage_key,$$($(1)_rtl) flow/common/synth.tcl flow/$(1)/setup.tcl,$$($(1)_rtl))

build/$(1)/1_synth.v: build/$(1)/1_synth.key
	@mkdir -p build/$(1)/reports
	$$(call run_tool,env LEVEL=$(1) OUT_DIR=build/$(1) RTL_FILES="$$($(1)_rtl)" $$(YOSYS) -c flow/common/synth.tcl,build/$(1)/logs/1_synth.log,$(1) synthesis)

build/$(1)/2_floorplan.key: build/$(1)/1_synth.v $$($(1)_views) FORCE
	$$(call stage_key,$$< $$($(1)_views) $$($(1)_sdc) $(openroad_common) $(floorplan_common) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.key
	$$(call run_tool,env LEVEL=$(1) OUT_DIR=build/$(1) SDC_FILE=$$($(1)_sdc) $$(OPENROAD) flow/common/floorplan.tcl,build/$(1)/logs/2_floorplan.log,$(1) floorplan)

build/$(1)/3_global.key: build/$(1)/2_floorplan.odb FORCE
	$$(call stage_key,$$< $$($(1)_views) $$($(1)_sdc) $(openroad_common) flow/common/constraints.tcl flow/common/global_place.tcl flow/$(1)/setup.tcl)

build/$(1)/3_global.odb: build/$(1)/3_global.key
	$$(call run_tool,env LEVEL=$(1) OUT_DIR=build/$(1) SDC_FILE=$$($(1)_sdc) $$(OPENROAD) flow/common/global_place.tcl,build/$(1)/logs/3_global.log,$(1) global placement)

build/$(1)/3_place.key: build/$(1)/3_global.odb FORCE
	$$(call stage_key,$$< $$($(1)_views) $$($(1)_sdc) $(openroad_common) flow/common/constraints.tcl flow/common/chains.tcl flow/common/place.tcl flow/$(1)/setup.tcl)

build/$(1)/3_place.odb: build/$(1)/3_place.key
	$$(call run_tool,env LEVEL=$(1) OUT_DIR=build/$(1) SDC_FILE=$$($(1)_sdc) $$(OPENROAD) flow/common/place.tcl,build/$(1)/logs/3_place.log,$(1) placement)

build/$(1)/congestion.key: build/$(1)/3_place.odb FORCE
	$$(call stage_key,$$< $$($(1)_views) $$($(1)_sdc) $(openroad_common) flow/common/constraints.tcl flow/common/congestion.tcl flow/$(1)/setup.tcl $$(wildcard flow/$(1)/grt_capacity.tcl))

build/$(1)/reports/3_place_congestion.txt: build/$(1)/congestion.key
	$$(call run_tool,env LEVEL=$(1) OUT_DIR=build/$(1) SDC_FILE=$$($(1)_sdc) $$(OPENROAD) flow/common/congestion.tcl,build/$(1)/logs/3_congestion.log,$(1) congestion estimate)

build/$(1)/%.image.key: build/$(1)/%.odb FORCE
	$$(call stage_key,$$< flow/common/image.tcl flow/common/image.py)

build/$(1)/%.png: build/$(1)/%.image.key
	$$(call run_tool,env IMAGE_DB=build/$(1)/$$*.odb IMAGE_BOXES=build/$(1)/$$*.boxes openroad -no_init -exit flow/common/image.tcl,build/$(1)/logs/$$*_image.log,$(1) $$* boxes)
	$$(KLAYOUT_PYTHON) flow/common/image.py build/$(1)/$$*.boxes $$@ 800
endef

$(foreach level,noc_quad kenyaite_noc,$(eval $(call level_rules,$(level))))

# Partition views for the top, one session for each corner
# The top reads the routed partition's views. QUAD_VIEWS=place gives it the
# placed partition's instead, for trial placements of the top.
QUAD_VIEWS ?= final
quad_view_db := $(if $(filter place,$(QUAD_VIEWS)),build/noc_quad/3_place.odb,build/noc_quad/6_final.odb)
quad_view_spef := $(if $(filter place,$(QUAD_VIEWS)),,build/noc_quad/6_final.spef)
quad_view_env = env LEVEL=noc_quad OUT_DIR=build/noc_quad VIEW_DB=$(quad_view_db) $(if $(quad_view_spef),VIEW_SPEF=$(quad_view_spef)) \
  VIEW_DIR=build/noc_quad/views SDC_FILE=$(noc_quad_sdc) WRITE_VIEWS=1

# The placed partition has no clock tree, so its views count every arc from
# flops clocked at the clk pin, and clk carries the whole unbuffered net
# (1.4 pF). With QUAD_VIEWS=place the slow and fast views are rewritten as
# if a partition tree stood behind the pin, with one BUFx12 input on clk.
# That is the scripted tree of 449ee2c, its flops 270.1 to 329.5 ps after
# the pin with a mean of 292.8 ps at SS, and 172.4 to 229.7 ps with a mean
# of 188.4 ps at FF (global route stage of 449ee2c, placement parasitics,
# one corner a session; runs/partition_closure.rst). The top aligns on
# these means. No stage reads the typical view, so it stays as written.
QUAD_TREE_SLOW := --min-latency 270.1 --max-latency 329.5 --mean-latency 292.8
QUAD_TREE_FAST := --min-latency 172.4 --max-latency 229.7 --mean-latency 188.4
QUAD_CLOCK_CAP := --clock-cap 1.1617
quad_tree_settings := $(if $(filter place,$(QUAD_VIEWS)),$(QUAD_TREE_SLOW) $(QUAD_TREE_FAST) $(QUAD_CLOCK_CAP))

build/noc_quad/views.key: $(quad_view_db) FORCE
	$(call stage_key,$< $(quad_view_spef) $(noc_quad_sdc) $(openroad_common) flow/common/abstract.tcl flow/noc_quad/setup.tcl scripts/tree_view.py,$(QUAD_VIEWS) $(quad_tree_settings))

build/noc_quad/views/noc_quad.lef: build/noc_quad/views.key
	$(call run_tool,$(quad_view_env) CORNER=slow $(OPENROAD) flow/common/abstract.tcl,build/noc_quad/logs/views_slow.log,noc_quad views slow)
	$(call run_tool,$(quad_view_env) CORNER=typical $(OPENROAD) flow/common/abstract.tcl,build/noc_quad/logs/views_typical.log,noc_quad views typical)
	$(call run_tool,$(quad_view_env) CORNER=fast $(OPENROAD) flow/common/abstract.tcl,build/noc_quad/logs/views_fast.log,noc_quad views fast)
	$(if $(quad_tree_settings),python3 scripts/tree_view.py build/noc_quad/views/noc_quad_SS.lib build/noc_quad/views/noc_quad_SS.lib \
	  $(QUAD_TREE_SLOW) $(QUAD_CLOCK_CAP))
	$(if $(quad_tree_settings),python3 scripts/tree_view.py build/noc_quad/views/noc_quad_FF.lib build/noc_quad/views/noc_quad_FF.lib \
	  $(QUAD_TREE_FAST) $(QUAD_CLOCK_CAP))

build/noc_quad/views/noc_quad_SS.lib build/noc_quad/views/noc_quad_TT.lib build/noc_quad/views/noc_quad_FF.lib: build/noc_quad/views/noc_quad.lef

# The top's own hand-off views, from its final database
top_view_env = env LEVEL=kenyaite_noc OUT_DIR=build/kenyaite_noc VIEW_DB=build/kenyaite_noc/6_final.odb \
  VIEW_SPEF=build/kenyaite_noc/6_final.spef VIEW_DIR=build/kenyaite_noc/views SDC_FILE=$(kenyaite_noc_sdc) WRITE_VIEWS=1

build/kenyaite_noc/views.key: build/kenyaite_noc/6_final.odb FORCE
	$(call stage_key,$< build/kenyaite_noc/6_final.spef $(kenyaite_noc_views) $(kenyaite_noc_sdc) $(openroad_common) flow/common/abstract.tcl flow/kenyaite_noc/setup.tcl)

build/kenyaite_noc/views/kenyaite_noc.lef: build/kenyaite_noc/views.key
	$(call run_tool,$(top_view_env) CORNER=slow $(OPENROAD) flow/common/abstract.tcl,build/kenyaite_noc/logs/views_slow.log,kenyaite_noc views slow)
	$(call run_tool,$(top_view_env) CORNER=typical $(OPENROAD) flow/common/abstract.tcl,build/kenyaite_noc/logs/views_typical.log,kenyaite_noc views typical)
	$(call run_tool,$(top_view_env) CORNER=fast $(OPENROAD) flow/common/abstract.tcl,build/kenyaite_noc/logs/views_fast.log,kenyaite_noc views fast)

# Floorplan and scan targets of a placed level
check_floorplan_command = env LEVEL=$(1) CHECK_DB=$(2) CHECK_FAULT=$(3) SDC_FILE=$($(1)_sdc) CHECK_REPORTS=build/$(1)/reports $(OPENROAD) scripts/check_floorplan.tcl
define check_floorplan
@mkdir -p build/$(1)/logs
@if ! $(call check_floorplan_command,$(1),$(2),$(3)) > build/$(1)/logs/check_floorplan.log 2>&1; then \
  grep -E 'FLOORPLAN|ERROR' build/$(1)/logs/check_floorplan.log; exit 1; fi
@grep 'FLOORPLAN' build/$(1)/logs/check_floorplan.log
endef

# Clock tree to GDS
# From the clock tree on, each stage loads the slow and fast corners.
late_env = env LEVEL=$(1) OUT_DIR=build/$(1) SDC_FILE=$($(1)_sdc) CORNERS="slow fast"
cell_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_gds := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
noc_quad_gds_lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
noc_quad_gds_inputs :=
kenyaite_noc_gds_lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef build/noc_quad/views/noc_quad.lef
kenyaite_noc_gds_inputs := build/noc_quad/6_final.gds
# Both levels' final databases come from the ECO on their repaired routes
# (flow/common/route_eco.tcl). QUAD_ECO=0 gives the partition's final
# database from its repair instead, for a top built on a partition from
# before the ECO stage.
QUAD_ECO ?= 1
noc_quad_routed_db := $(if $(filter 0,$(QUAD_ECO)),build/noc_quad/5_repair.odb,build/noc_quad/5_eco.odb)
kenyaite_noc_routed_db := build/kenyaite_noc/5_eco.odb
# A level whose input delays count from a register's clock pin repairs hold
# once more at the fast corner alone after the tree (flow/common/hold_alone.tcl).
noc_quad_hold_alone :=
kenyaite_noc_hold_alone := fast

# ECO on a routed level (flow/common/route_eco.tcl): endpoint slacks at each
# corner in each mode, read as sign-off reads them, then the edits, then the
# route of the touched nets. The slack sessions run side by side on one
# thread each. A mode is its SDC files joined by commas.
eco_corners := slow typical fast
noc_quad_eco_modes := constraints/noc_quad.sdc constraints/noc_quad_shift.sdc
kenyaite_noc_eco_modes := constraints/kenyaite_noc.sdc,constraints/kenyaite_noc_scan_idle.sdc constraints/kenyaite_noc_shift.sdc
eco_settings := ECO_HOLD_TARGET=3 ECO_SETUP_FLOOR=3 ECO_CLOCK_SLEW=60 ECO_HOLD_STAGES=4 ECO_HOLD_WINDOW=10 ECO_SETUP_WINDOW=150 \
  ECO_SPLIT_WIRE=15 ECO_SPLIT_FANOUT=8 ECO_SPLIT_SLACK=15
comma := ,
empty :=
space := $(empty) $(empty)

# $(call eco_rules,level)
define eco_rules
build/$(1)/5_eco_edit.key: build/$(1)/5_repair.odb FORCE
	$$(call stage_key,$$< build/$(1)/5_route.spef $$(subst $$(comma),$$(space),$$($(1)_eco_modes)) $$($(1)_views) $$($(1)_sdc) \
	  $(openroad_common) flow/common/constraints.tcl flow/common/tree_constraints.tcl flow/common/eco_slacks.tcl flow/common/route_eco.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/route.tcl flow/$(1)/eco.tcl,$(eco_settings))

build/$(1)/5_eco_edit.odb: build/$(1)/5_eco_edit.key
	@mkdir -p build/$(1)/route_eco build/$(1)/logs build/$(1)/reports
	@echo "$(1) eco slacks: $(eco_corners) x $$($(1)_eco_modes)"
	@start=$$$$(date +%s); pids=""; rm -f build/$(1)/route_eco/slacks_*; \
	for corner in $(eco_corners); do for sdc in $$($(1)_eco_modes); do \
	  table=build/$(1)/route_eco/slacks_$$$${corner}_$$$$(basename $$$${sdc%%,*} .sdc).tsv; \
	  env LEVEL=$(1) CORNER=$$$$corner ECO_DB=build/$(1)/5_repair.odb ECO_SPEF=build/$(1)/5_route.spef \
	    MODE_SDC=$$$$sdc ECO_SLACKS=$$$$table $(eco_settings) openroad -no_init -threads 1 -exit flow/common/eco_slacks.tcl \
	    > $$$${table%.tsv}.log 2>&1 & pids="$$$$pids $$$$!"; \
	done; done; \
	failed=0; for pid in $$$$pids; do wait $$$$pid || failed=1; done; \
	for log in build/$(1)/route_eco/slacks_*.log; do \
	  if [ $$$$failed = 1 ] || grep -E '^\[ERROR|^Error' $$$$log || ! grep -q 'FLW-0151' $$$$log; then \
	    tail -5 $$$$log; echo "$(1) eco slacks failed, see $$$$log"; exit 1; fi; \
	done; \
	echo "$(1) eco slacks $$$$(( $$$$(date +%s) - start )) s" | tee -a build/$(1)/logs/times.txt
	$$(call run_tool,env LEVEL=$(1) OUT_DIR=build/$(1) SDC_FILE=$$($(1)_sdc) CORNERS="slow fast" \
	  ECO_INPUT_DB=build/$(1)/5_repair.odb ECO_SPEF=build/$(1)/5_route.spef \
	  ECO_SLACKS="$$$$(ls build/$(1)/route_eco/slacks_*.tsv | tr '\n' ' ')" $(eco_settings) \
	  $$(OPENROAD) flow/common/route_eco.tcl,build/$(1)/logs/5_eco_edit.log,$(1) eco edits)

build/$(1)/5_eco.key: build/$(1)/5_eco_edit.odb FORCE
	$$(call stage_key,$$< $(openroad_common) flow/common/eco_route.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl,$$(ROUTE_THREADS))

# The router can stop with DRT-1231 at a pin that has no access point, on a
# net that the ECO did not touch. The pins named by each attempt are added to
# a list, whose nets lose their wires in the next; up to twelve attempts.
build/$(1)/5_eco.odb: build/$(1)/5_eco.key
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1) eco route: env LEVEL=$(1) OUT_DIR=build/$(1) $$(OPENROAD_ROUTE) flow/common/eco_route.tcl"
	@start=$$$$(date +%s); log=build/$(1)/logs/5_eco.log; no_access=build/$(1)/reports/5_eco_no_access.txt; \
	rm -f $$$$no_access; touch $$$$no_access; attempt=1; \
	while ! env LEVEL=$(1) OUT_DIR=build/$(1) ECO_NO_ACCESS=$$$$no_access $$(OPENROAD_ROUTE) flow/common/eco_route.tcl > $$$$log 2>&1; do \
	  before=$$$$(wc -l < $$$$no_access); \
	  { cat $$$$no_access; sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$$$log; } | sort -u > $$$$no_access.next; \
	  mv $$$$no_access.next $$$$no_access; \
	  if [ $$$$(wc -l < $$$$no_access) -eq $$$$before ] || [ $$$$attempt -ge 12 ]; then \
	    tail -25 $$$$log; echo "$(1) eco route failed, see $$$$log"; exit 1; fi; \
	  mv $$$$log build/$(1)/logs/5_eco_attempt$$$$attempt.log; attempt=$$$$((attempt + 1)); \
	  echo "$$$$(wc -l < $$$$no_access) pins without an access point (DRT-1231); their nets are routed again, attempt $$$$attempt"; \
	done; \
	if grep -E '^\[ERROR|^Error' $$$$log; then echo "$(1) eco route logged errors, see $$$$log"; exit 1; fi; \
	echo "$(1) eco route $$$$(( $$$$(date +%s) - start )) s" | tee -a build/$(1)/logs/times.txt
endef

$(foreach level,noc_quad kenyaite_noc,$(eval $(call eco_rules,$(level))))

# $(call late_rules,level)
define late_rules
build/$(1)/4_cts.key: build/$(1)/3_place.odb FORCE
	$$(call stage_key,$$< $$($(1)_views) $$($(1)_sdc) $(openroad_common) flow/common/constraints.tcl flow/common/tree_constraints.tcl flow/common/scan_order.tcl flow/common/cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$(if $$($(1)_hold_alone),flow/common/hold_alone.tcl))

build/$(1)/4_cts.odb: build/$(1)/4_cts.key
	$$(call run_tool,$$(call late_env,$(1)) $$(OPENROAD) flow/common/cts.tcl,build/$(1)/logs/4_cts.log,$(1) clock tree)
	$$(if $$($(1)_hold_alone),$$(call run_tool,env LEVEL=$(1) OUT_DIR=build/$(1) SDC_FILE=$$($(1)_sdc) CORNER=$$($(1)_hold_alone) HOLD_STAGE=4_cts $$(OPENROAD) flow/common/hold_alone.tcl,build/$(1)/logs/4_cts_hold.log,$(1) hold at $$($(1)_hold_alone) alone))

build/$(1)/5_grt.key: build/$(1)/4_cts.odb FORCE
	$$(call stage_key,$$< $$($(1)_views) $$($(1)_sdc) $(openroad_common) flow/common/constraints.tcl flow/common/tree_constraints.tcl flow/common/input_hold.tcl flow/common/global_route.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/route.tcl $$(wildcard flow/$(1)/grt_capacity.tcl))

build/$(1)/5_grt.odb: build/$(1)/5_grt.key
	$$(call run_tool,$$(call late_env,$(1)) $$(OPENROAD) flow/common/global_route.tcl,build/$(1)/logs/5_grt.log,$(1) global route)

build/$(1)/5_route.key: build/$(1)/5_grt.odb FORCE
	$$(call stage_key,$$< $(openroad_common) flow/common/detail_route.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl,$(ROUTE_THREADS))

build/$(1)/5_route.odb: build/$(1)/5_route.key
	$$(call run_tool,$$(call late_env,$(1)) $$(OPENROAD_ROUTE) flow/common/detail_route.tcl,build/$(1)/logs/5_route.log,$(1) detailed route)

build/$(1)/5_repair.key: build/$(1)/5_route.odb FORCE
	$$(call stage_key,$$< $$($(1)_views) $$($(1)_sdc) $(openroad_common) flow/common/constraints.tcl flow/common/tree_constraints.tcl flow/common/input_hold.tcl flow/common/route_repair.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/route.tcl,$(ROUTE_THREADS))

build/$(1)/5_repair.odb: build/$(1)/5_repair.key
	$$(call run_tool,$$(call late_env,$(1)) $$(OPENROAD_ROUTE) flow/common/route_repair.tcl,build/$(1)/logs/5_repair.log,$(1) repair after routing)

build/$(1)/6_final.key: $$($(1)_routed_db) FORCE
	$$(call stage_key,$$< $$($(1)_views) $$($(1)_sdc) $(openroad_common) flow/common/constraints.tcl flow/common/tree_constraints.tcl flow/common/final.tcl flow/$(1)/setup.tcl)

build/$(1)/6_final.odb: build/$(1)/6_final.key
	$$(call run_tool,$$(call late_env,$(1)) ROUTED_DB=$$($(1)_routed_db) $$(OPENROAD) flow/common/final.tcl,build/$(1)/logs/6_final.log,$(1) final)

build/$(1)/6_final.spef build/$(1)/6_final.v build/$(1)/6_final.def: build/$(1)/6_final.odb

build/$(1)/gds.key: build/$(1)/6_final.odb $$($(1)_gds_inputs) FORCE
	$$(call stage_key,$$< build/$(1)/6_final.def $$($(1)_gds_inputs) flow/common/gds.sh flow/common/gds_vias.py)

build/$(1)/6_final.gds: build/$(1)/gds.key
	$$(call run_tool,env LEVEL=$(1) OUT_DIR=build/$(1) LEFS="$(cell_lefs) $$($(1)_gds_lefs)" GDS_INPUTS="$(cell_gds) $$($(1)_gds_inputs)" flow/common/gds.sh,build/$(1)/logs/6_gds.log,$(1) gds)
endef

$(foreach level,noc_quad kenyaite_noc,$(eval $(call late_rules,$(level))))
