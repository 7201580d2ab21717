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
if grep -E '^\[ERROR|^Error|\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(2); then \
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
	$$(call stage_key,$$< $$($(1)_views) $$($(1)_sdc) $(openroad_common) flow/common/constraints.tcl flow/common/congestion.tcl flow/$(1)/setup.tcl)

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
build/noc_quad/views.key: build/noc_quad/3_place.odb FORCE
	$(call stage_key,$< $(noc_quad_sdc) $(openroad_common) flow/common/abstract.tcl flow/noc_quad/setup.tcl)

build/noc_quad/views/noc_quad.lef: build/noc_quad/views.key
	$(call run_tool,env LEVEL=noc_quad OUT_DIR=build/noc_quad VIEW_DB=build/noc_quad/3_place.odb SDC_FILE=$(noc_quad_sdc) WRITE_VIEWS=1 CORNER=slow $(OPENROAD) flow/common/abstract.tcl,build/noc_quad/logs/views_slow.log,noc_quad views slow)
	$(call run_tool,env LEVEL=noc_quad OUT_DIR=build/noc_quad VIEW_DB=build/noc_quad/3_place.odb SDC_FILE=$(noc_quad_sdc) WRITE_VIEWS=1 CORNER=typical $(OPENROAD) flow/common/abstract.tcl,build/noc_quad/logs/views_typical.log,noc_quad views typical)
	$(call run_tool,env LEVEL=noc_quad OUT_DIR=build/noc_quad VIEW_DB=build/noc_quad/3_place.odb SDC_FILE=$(noc_quad_sdc) WRITE_VIEWS=1 CORNER=fast $(OPENROAD) flow/common/abstract.tcl,build/noc_quad/logs/views_fast.log,noc_quad views fast)

build/noc_quad/views/noc_quad_SS.lib build/noc_quad/views/noc_quad_TT.lib build/noc_quad/views/noc_quad_FF.lib: build/noc_quad/views/noc_quad.lef

# Floorplan and scan targets of a placed level
check_floorplan_command = env LEVEL=$(1) CHECK_DB=$(2) CHECK_FAULT=$(3) SDC_FILE=$($(1)_sdc) CHECK_REPORTS=build/$(1)/reports $(OPENROAD) scripts/check_floorplan.tcl
define check_floorplan
@mkdir -p build/$(1)/logs
@if ! $(call check_floorplan_command,$(1),$(2),$(3)) > build/$(1)/logs/check_floorplan.log 2>&1; then \
  grep -E 'FLOORPLAN|ERROR' build/$(1)/logs/check_floorplan.log; exit 1; fi
@grep 'FLOORPLAN' build/$(1)/logs/check_floorplan.log
endef
