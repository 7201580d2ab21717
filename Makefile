# kenyaite-noc build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
THREADS := 8
OPENROAD := openroad -no_init -threads $(THREADS) -exit
# The detailed router runs alone for hours and gets more threads.
ROUTE_THREADS := 12
OPENROAD_ROUTE := openroad -no_init -threads $(ROUTE_THREADS) -exit
YOSYS := yosys -q
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

include flow/flow.mk

.PHONY: all quad top quad-final top-final handoff ci-place check-floorplan check-floorplan-top check-floorplan-faults \
  check-floorplan-faults-top
all: quad-final top-final
quad: build/noc_quad/3_place.odb build/noc_quad/3_place.png build/noc_quad/reports/3_place_congestion.txt
top: build/kenyaite_noc/3_place.odb build/kenyaite_noc/3_place.png build/kenyaite_noc/reports/3_place_congestion.txt
quad-final: build/noc_quad/6_final.gds build/noc_quad/6_final.png
top-final: build/kenyaite_noc/6_final.gds build/kenyaite_noc/6_final.png

# CI: the partition through placement, then its floorplan, scan and
# constraint targets
ci-place: check-floorplan

check-floorplan: build/noc_quad/3_place.odb
	$(call check_floorplan,noc_quad,build/noc_quad/3_place.odb,)

check-floorplan-top: build/kenyaite_noc/3_place.odb
	$(call check_floorplan,kenyaite_noc,build/kenyaite_noc/3_place.odb,)

# Each case breaks one target on the placed partition in memory, and the
# check must reject it for that target.
check-floorplan-faults: build/noc_quad/3_place.odb
	@for fault in tests/cases/floorplan_*.tcl; do \
	  target=$$(sed -n '1s/^# Deliberate fault for \([a-z_]*\):.*/\1/p' $$fault); \
	  log=build/noc_quad/logs/fault_$$(basename $$fault .tcl).log; \
	  $(call check_floorplan_command,noc_quad,build/noc_quad/3_place.odb,$$fault) > $$log 2>&1 || true; \
	  if grep -q "FLOORPLAN FAIL $$target:" $$log; then \
	    echo "rejected $$fault: $$(grep -m1 "FLOORPLAN FAIL $$target:" $$log)"; \
	  else \
	    echo "not rejected for $$target: $$fault, see $$log"; exit 1; \
	  fi; \
	done

# The top's cases break a target of the placed top in memory in the same way.
check-floorplan-faults-top: build/kenyaite_noc/3_place.odb
	@for fault in tests/cases/top_floorplan_*.tcl; do \
	  target=$$(sed -n '1s/^# Deliberate fault for \([a-z_]*\):.*/\1/p' $$fault); \
	  log=build/kenyaite_noc/logs/fault_$$(basename $$fault .tcl).log; \
	  $(call check_floorplan_command,kenyaite_noc,build/kenyaite_noc/3_place.odb,$$fault) > $$log 2>&1 || true; \
	  if grep -q "FLOORPLAN FAIL $$target:" $$log; then \
	    echo "rejected $$fault: $$(grep -m1 "FLOORPLAN FAIL $$target:" $$log)"; \
	  else \
	    echo "not rejected for $$target: $$fault, see $$log"; exit 1; \
	  fi; \
	done

# Sign-off command, every landing
# Each run gets its own folder, because a run empties the one it writes.
SIGNOFF_CORES := 8
.PHONY: ci function early model four-state

ci: function bench-faults bench-depths four-state reset-crossing regs-window margin-faults gds-vias-faults macro-pads-faults ci-place check-floorplan-faults early

function:
	signoff run signoff/kenyaite_noc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/kenyaite_noc.function
	signoff run signoff/noc_quad.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/noc_quad.function

# Faults planted in the bench's drive of the block's inputs, each of which
# one of the bench's own assertions must reject: a requester that withholds
# its l2_rsp credits while it waits for an l2_req credit (finding S3 of
# doc/design_review.rst), and scan_en or test_mode raised in a func run. The
# bench's twelve runs must pass first.
.PHONY: bench-faults gds-vias-faults
bench-faults:
	scripts/bench_faults.sh --cores $(SIGNOFF_CORES) --out build/bench_faults

# The network reset reaches no register as data except a synchroniser's
# first stage (scripts/reset_crossing.py), on the top's synthesised netlist,
# and a planted fault is rejected.
RESET_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))
netlist_json = yosys -q -p "$(foreach lib,$(RESET_LIBS),read_liberty -lib $(lib);) read_verilog $(1); hierarchy -top kenyaite_noc; write_json $(2)"

.PHONY: reset-crossing
reset-crossing: build/kenyaite_noc/1_synth.v
	@mkdir -p build/reset_crossing
	$(call netlist_json,build/kenyaite_noc/1_synth.v,build/reset_crossing/synth.json)
	python3 scripts/reset_crossing.py build/reset_crossing/synth.json --top kenyaite_noc --reset rst_n
	$(call netlist_json,tests/cases/reset_crossing_unsynchronised.v,build/reset_crossing/fault.json)
	@if python3 scripts/reset_crossing.py build/reset_crossing/fault.json --top kenyaite_noc --reset rst_n \
	    > build/reset_crossing/fault.log 2>&1; then \
	  echo "reset crossing check passed the planted fault, see build/reset_crossing/fault.log"; exit 1; fi
	@grep -m1 "RESET CROSSING FAIL" build/reset_crossing/fault.log | sed 's/^/planted fault rejected: /'

# Settling time of a CTRL write after a network reset (tb/noc_regs_window_tb.sv):
# every write raised 12 reg_clk cycles or more after the release keeps its
# enable. A settling time of 50 ns, under the latest marked write, must fail.
REGS_WINDOW_FILES := rtl/noc_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/noc_regs.sv tb/noc_regs_window_tb.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: regs-window
regs-window:
	@mkdir -p build/regs_window
	iverilog -g2012 -o build/regs_window/window.vvp -s noc_regs_window_tb $(REGS_WINDOW_FILES) > build/regs_window/build.log 2>&1 \
	  || { grep -i error build/regs_window/build.log; exit 1; }
	timeout 600 vvp -n build/regs_window/window.vvp > build/regs_window/window.log 2>&1
	@grep -E "CTRL writes|ERROR" build/regs_window/window.log | head -n 5
	@grep -q "REGS WINDOW PASS" build/regs_window/window.log || { grep "REGS WINDOW" build/regs_window/window.log; exit 1; }
	@grep "REGS WINDOW PASS" build/regs_window/window.log
	timeout 600 vvp -n build/regs_window/window.vvp +settle_ns=50 > build/regs_window/fault.log 2>&1
	@if ! grep -q "REGS WINDOW FAIL" build/regs_window/fault.log; then \
	  echo "the window check passed a settling time of 50 ns, see build/regs_window/fault.log"; exit 1; fi
	@grep -m1 "REGS WINDOW FAIL" build/regs_window/fault.log | sed 's/^/planted fault rejected: /'

# The bench at flit buffer depths 2 and 4 (scripts/bench_depths.sh)
.PHONY: bench-depths
bench-depths:
	scripts/bench_depths.sh --cores $(SIGNOFF_CORES) --out build/bench_depths

early: build/noc_quad/3_place.odb build/kenyaite_noc/1_synth.v
	signoff run signoff/noc_quad.toml --early build/noc_quad/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/noc_quad.early
	signoff run signoff/kenyaite_noc.toml --early build/kenyaite_noc/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/kenyaite_noc.early

# No control output of the top is unknown after reset, in four-state
# simulation, and a clock gate that stays shut through reset is caught.
four-state:
	scripts/four_state.sh --out build/four_state
	@mkdir -p build/four_state_fault
	@if scripts/four_state.sh --out build/four_state_fault --case tests/cases/four_state_gate_shut_in_reset.sv \
	    > build/four_state_fault.log 2>&1; then \
	  echo "four-state check passed the planted fault, see build/four_state_fault.log"; exit 1; fi
	@grep -m1 "FOUR-STATE FAIL" build/four_state_fault.log | sed 's/^/planted fault rejected: /'

# Full sign-off, outside CI: both levels rebuilt to GDS, the sign-off command
# on each, and the project's own scripts on the final databases. Run it as
# `make -k signoff`, so that one failing step does not hide the others.
.PHONY: signoff signoff-quad signoff-top check-final scan-final
signoff: signoff-quad signoff-top check-final macro-pads scan-final four-state reset-crossing regs-window bench-depths flat-quad flat-top flat-faults

signoff-quad: build/noc_quad/6_final.gds
	signoff run signoff/noc_quad.toml -j $(SIGNOFF_CORES) --out build/signoff/noc_quad

signoff-top: build/kenyaite_noc/6_final.gds signoff-quad
	signoff run signoff/kenyaite_noc.toml -j $(SIGNOFF_CORES) --out build/signoff/kenyaite_noc

# The top's checks in groups, each run with its own folder. On a 47 GB
# machine the sign-off command's own process was killed out of memory in
# whole runs of the top (35 to 40 GB, runs/signoff.rst); run one group at a
# time, with nothing large beside it. goals and record read the figures of
# the bench and the other checks, so they run in the first group with them.
top_groups := lock,design,size,placement,bench,structure,grid,equiv,coverage,crossings,parasitics,electrical,slack,corners,rtl,gatesim,macros,power,ir,mutants,antenna,frozen,rebuilt,goals,record \
  drc clocks,sdc,constrained,exceptions lvs routing levels,faults
.PHONY: signoff-top-groups
signoff-top-groups: build/kenyaite_noc/6_final.gds
	@index=0; status=0; for group in $(top_groups); do index=$$((index + 1)); \
	  signoff run signoff/kenyaite_noc.toml --only $$group -j $(SIGNOFF_CORES) --out build/signoff/kenyaite_noc.group$$index || status=1; \
	done; exit $$status

check-final: build/noc_quad/6_final.odb build/kenyaite_noc/6_final.odb
	$(call check_floorplan,noc_quad,build/noc_quad/6_final.odb,)
	$(call check_floorplan,kenyaite_noc,build/kenyaite_noc/6_final.odb,)

scan-final: build/noc_quad/6_final.odb build/kenyaite_noc/6_final.odb
	scripts/scan_shift.sh noc_quad --db build/noc_quad/6_final.odb --out build/scan/noc_quad.final
	scripts/scan_shift.sh kenyaite_noc --db build/kenyaite_noc/6_final.odb --quad-db build/noc_quad/6_final.odb \
	  --out build/scan/kenyaite_noc.final

# Flat timing and clock insertion through the partitions, in sta
# FLAT_NETLIST, FLAT_SPEF, FLAT_BLOCK_NETLIST and FLAT_BLOCK_SPEF, given on the
# command line, take a sign-off run's layout and parasitics instead of the
# flow's.
FLAT_STA := sta -no_init -no_splash -threads 4 -exit
flat_command = env FLAT_DESIGN=$(1) FLAT_MODE=$(2) FLAT_FAULT=$(4) $(FLAT_STA) scripts/$(3).tcl
define flat_check
@mkdir -p build/timing/logs
@if ! $(call flat_command,$(1),$(2),$(3),) > build/timing/logs/$(3)_$(1)_$(2).log 2>&1; then \
  grep -E '^(FLAT|CLOCK) FAIL' build/timing/logs/$(3)_$(1)_$(2).log || tail -5 build/timing/logs/$(3)_$(1)_$(2).log; exit 1; fi
@grep -E '^(FLAT|CLOCK) (PASS|func|shift|clk|reg_clk) ' build/timing/logs/$(3)_$(1)_$(2).log
endef

.PHONY: flat-quad flat-top flat-faults
flat-quad: build/noc_quad/6_final.odb
	$(call flat_check,noc_quad,func,flat_timing)
	$(call flat_check,noc_quad,shift,flat_timing)
	$(call flat_check,noc_quad,func,clock_insertion)

flat-top: build/kenyaite_noc/6_final.odb build/noc_quad/6_final.odb
	$(call flat_check,kenyaite_noc,func,flat_timing)
	$(call flat_check,kenyaite_noc,shift,flat_timing)
	$(call flat_check,kenyaite_noc,func,clock_insertion)

# Each case breaks the routed partition in memory, and the check must reject
# it with a verdict of its own rather than a crash.
flat_faults := flat_timing:timing_spef_missing flat_timing:timing_unannotated_net \
  flat_timing:timing_late_clock_pin clock_insertion:timing_late_clock_pin clock_insertion:clock_stopped
flat-faults: build/noc_quad/6_final.odb
	@mkdir -p build/timing/logs
	@for run in $(flat_faults); do \
	  script=$${run%%:*}; fault=$${run#*:}; log=build/timing/logs/fault_$${script}_$$fault.log; \
	  $(call flat_command,noc_quad,func,$$script,tests/cases/$$fault.tcl) > $$log 2>&1 || true; \
	  if grep -qE '^(FLAT|CLOCK) FAIL ' $$log && ! grep -qE '^(FLAT|CLOCK) FAIL error:' $$log; then \
	    echo "rejected $$fault by $$script: $$(grep -m1 -E '^(FLAT|CLOCK) FAIL ' $$log)"; \
	  else \
	    echo "not rejected: $$fault by $$script, see $$log"; exit 1; \
	  fi; \
	done

# Static IR drop of the partition after global route, fed only at the via-stack
# positions of its sign-off configuration, with the flow's own power
# estimate (typical corner, default activity, 4 mW a register file).
.PHONY: quad-ir
quad-ir: build/noc_quad/5_grt.odb
	$(call run_tool,env LEVEL=noc_quad IR_DB=$< IR_REPORT=build/noc_quad/reports/5_grt_ir.txt SDC_FILE=$(noc_quad_sdc) $(OPENROAD) flow/common/ir.tcl,build/noc_quad/logs/5_grt_ir.log,noc_quad static IR drop)
	@cat build/noc_quad/reports/5_grt_ir.txt

# Scan shift through every chain of each level, and the fault cases that it
# must reject. They read the placed databases unless DB and QUAD_DB name
# others.
.PHONY: scan-shift scan-shift-top scan-shift-faults scan-shift-faults-top
DB ?=
QUAD_DB ?= build/noc_quad/3_place.odb
scan-shift: build/noc_quad/3_place.odb
	scripts/scan_shift.sh noc_quad --db $(or $(DB),build/noc_quad/3_place.odb)

scan-shift-top: build/kenyaite_noc/3_place.odb build/noc_quad/3_place.odb
	scripts/scan_shift.sh kenyaite_noc --db $(or $(DB),build/kenyaite_noc/3_place.odb) --quad-db $(QUAD_DB)

scan-shift-faults: build/noc_quad/3_place.odb
	scripts/scan_faults.sh noc_quad

scan-shift-faults-top: build/kenyaite_noc/3_place.odb build/noc_quad/3_place.odb
	scripts/scan_faults.sh kenyaite_noc

# Congestion maps, outside CI: the reorder macros' channels in the placed
# partition (heat maps, which are only filled in the GUI, so this needs
# xvfb-run), and the top with ports 8 to 11 on the east edge, on a copy of
# the routed top (overflowed gcells, without the GUI).
.PHONY: maps
maps: build/noc_quad/maps/noc_quad_place_routing.png late-pins

map_command = env LEVEL=$(1) OUT_DIR=build/$(1) MAP_NAME=$(2) MAP_DB=$(3) $(4) \
  xvfb-run -a openroad -no_init -gui -exit -threads $(THREADS) flow/common/congestion_map.tcl

map_pictures = for map in placement routing; do \
  $(KLAYOUT_PYTHON) flow/common/heatmap.py build/$(1)/maps/$(2)_$$map.csv build/$(1)/maps/$(2).boxes \
    build/$(1)/maps/$(2)_$$map.png 1200 || exit 1; done

build/noc_quad/maps/noc_quad_place_routing.png: build/noc_quad/3_place.odb flow/common/congestion_map.tcl flow/common/heatmap.py
	$(call run_tool,$(call map_command,noc_quad,noc_quad_place,$<,),build/noc_quad/logs/map_place.log,noc_quad congestion map)
	$(call map_pictures,noc_quad,noc_quad_place)

# The late change's trial (R4): ports 8 to 11 on the east edge, a global
# route without the GUI, a picture of the overflowed gcells, and no
# overflowed gcell in the north margin, above the partitions (66.96 +
# 126.144 um), or in the east end margin, east of u_quad3 (4 x 136.08 um).
# It routes every net afresh, so any database with the clock tree and its
# placement serves (LATE_DB, the routed top by default). The router writes
# its report only when overflow is left.
NORTH_MARGIN_Y := 193.104
EAST_MARGIN_X := 544.32
LATE_DB ?= build/kenyaite_noc/6_final.odb
late_stem := $(basename $(notdir $(LATE_DB)))
.PHONY: late-pins margin-faults
build/kenyaite_noc/maps/late_pins.done: $(LATE_DB) flow/kenyaite_noc/late_route.tcl \
  flow/kenyaite_noc/late_pins.tcl flow/kenyaite_noc/route.tcl flow/kenyaite_noc/grt_capacity.tcl eco/east_pins.tcl
	$(call run_tool,env LEVEL=kenyaite_noc OUT_DIR=build/kenyaite_noc LATE_DB=$(LATE_DB) $(OPENROAD) flow/kenyaite_noc/late_route.tcl,build/kenyaite_noc/logs/late_pins.log,kenyaite_noc late pins route)

late-pins: build/kenyaite_noc/maps/late_pins.done build/kenyaite_noc/$(late_stem).png
	@if [ -f build/kenyaite_noc/maps/late_pins_overflow.rpt ]; then \
	  scripts/overflow_csv.py build/kenyaite_noc/maps/late_pins_overflow.rpt build/kenyaite_noc/maps/late_pins_overflow.csv || exit 1; \
	  $(KLAYOUT_PYTHON) flow/common/heatmap.py build/kenyaite_noc/maps/late_pins_overflow.csv build/kenyaite_noc/$(late_stem).boxes \
	    build/kenyaite_noc/maps/late_pins_overflow.png 1200 || exit 1; \
	  status=0; \
	  scripts/margin_overflow.py build/kenyaite_noc/maps/late_pins_overflow.rpt --y-min $(NORTH_MARGIN_Y) --name "late pins, north margin" || status=1; \
	  scripts/margin_overflow.py build/kenyaite_noc/maps/late_pins_overflow.rpt --y-min 0 --y-max $(NORTH_MARGIN_Y) \
	    --x-min $(EAST_MARGIN_X) --name "late pins, east end margin" || status=1; \
	  exit $$status; \
	else echo "MARGIN PASS late pins, north and east end margins: no overflow report, so no overflow left"; fi

# The margin checks pass a report whose overflow lies outside the margins,
# and reject one with overflow in the north margin, one with overflow in the
# east end margin and one with an entry that they cannot parse.
margin-faults:
	scripts/margin_overflow.py tests/cases/margin_overflow_south.rpt --y-min $(NORTH_MARGIN_Y) --name south
	scripts/margin_overflow.py tests/cases/margin_overflow_south.rpt --y-min 0 --y-max $(NORTH_MARGIN_Y) \
	  --x-min $(EAST_MARGIN_X) --name south
	@for case in north unparsed; do \
	  if scripts/margin_overflow.py tests/cases/margin_overflow_$$case.rpt --y-min $(NORTH_MARGIN_Y) --name $$case; then \
	    echo "margin check passed tests/cases/margin_overflow_$$case.rpt"; exit 1; fi; \
	done
	@if scripts/margin_overflow.py tests/cases/margin_overflow_east.rpt --y-min 0 --y-max $(NORTH_MARGIN_Y) \
	    --x-min $(EAST_MARGIN_X) --name east; then \
	  echo "margin check passed tests/cases/margin_overflow_east.rpt"; exit 1; fi

# The stream's via names (flow/common/gds_vias.py): a partition GDS that
# holds a cell named as one of the top's generated vias fails, as does a DEF
# without its VIAS section; once renamed with the partition's name it passes.
gds_vias_dir := build/tests/gds_vias
gds-vias-faults:
	@mkdir -p $(gds_vias_dir)
	$(KLAYOUT_PYTHON) tests/cases/gds_vias_cells.py $(gds_vias_dir)/partition.gds VIA_VIA45_1_2_58_58
	@if $(KLAYOUT_PYTHON) flow/common/gds_vias.py clash tests/cases/gds_vias_top.def $(gds_vias_dir)/partition.gds; then \
	  echo "via name check passed a clash"; exit 1; fi
	@if $(KLAYOUT_PYTHON) flow/common/gds_vias.py clash tests/cases/gds_vias_no_section.def $(gds_vias_dir)/partition.gds; then \
	  echo "via name check passed a DEF without vias"; exit 1; fi
	$(KLAYOUT_PYTHON) flow/common/gds_vias.py rename tests/cases/gds_vias_partition.def $(gds_vias_dir)/partition.gds noc_quad
	$(KLAYOUT_PYTHON) flow/common/gds_vias.py clash tests/cases/gds_vias_top.def $(gds_vias_dir)/partition.gds

# Supply via pads on the partition's register files (scripts/macro_pads.tcl):
# every M4 pad of a grid via over a register file lies inside one of the
# register file's LEF supply bars of its net. It stands in for the top's
# sign-off DRC, which draws the top's own register files as their LEF pins
# but not those inside the partition's GDS (signoff/pending,
# kenyaite_noc:drc). The faults: a pad 48 nm off its bar, a pad on the
# other net's bar, and a layout with no pad over a macro all fail.
macro_pads_dir := build/tests/macro_pads
macro_pads_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
macro_pads_def = env PADS_LEFS="$(macro_pads_lefs)" PADS_DEF=$(macro_pads_dir)/macro_pads_$(1).def PADS_LAYER=M4 \
  PADS_OUT=$(macro_pads_dir)/$(1).txt openroad -no_init -exit -threads 1 scripts/macro_pads.tcl
.PHONY: macro-pads macro-pads-faults
macro-pads: build/noc_quad/6_final.odb
	@mkdir -p build/noc_quad/reports
	env PADS_DB=build/noc_quad/6_final.odb PADS_LAYER=M4 PADS_OUT=build/noc_quad/reports/macro_pads.txt \
	  openroad -no_init -exit -threads 1 scripts/macro_pads.tcl

macro-pads-faults:
	@mkdir -p $(macro_pads_dir)
	python3 tests/cases/macro_pads_cases.py $(macro_pads_dir)
	$(call macro_pads_def,good) > $(macro_pads_dir)/good.log 2>&1 || { cat $(macro_pads_dir)/good.log; exit 1; }
	@for c in shifted wrong_net none; do \
	  if $(call macro_pads_def,$$c) > $(macro_pads_dir)/$$c.log 2>&1; then echo "macro pad check passed macro_pads_$$c.def"; exit 1; fi; \
	  grep -q 'macro_pads: FAIL' $(macro_pads_dir)/$$c.log || { echo "macro pad check did not run on macro_pads_$$c.def"; cat $(macro_pads_dir)/$$c.log; exit 1; }; \
	  echo "rejected macro_pads_$$c.def: $$(grep 'macro_pads: FAIL' $(macro_pads_dir)/$$c.log)"; \
	done

# M6 over the partitions as the top's global router sets it up (the level's
# correction of its transition-layer rule), on a database without routes;
# without the correction the check must fail.
CAPACITY_DB ?= build/kenyaite_noc/4_cts.odb
capacity_command = env LEVEL=kenyaite_noc CAPACITY_DB=$(CAPACITY_DB) CAPACITY_RAW=$(1) $(OPENROAD) scripts/m6_capacity.tcl
.PHONY: m6-capacity m6-capacity-faults
m6-capacity:
	@mkdir -p build/kenyaite_noc/logs
	@if ! $(call capacity_command,0) > build/kenyaite_noc/logs/m6_capacity.log 2>&1; then \
	  grep '^CAPACITY' build/kenyaite_noc/logs/m6_capacity.log || tail -5 build/kenyaite_noc/logs/m6_capacity.log; exit 1; fi
	@grep '^CAPACITY' build/kenyaite_noc/logs/m6_capacity.log

m6-capacity-faults:
	@mkdir -p build/kenyaite_noc/logs
	@if $(call capacity_command,1) > build/kenyaite_noc/logs/m6_capacity_raw.log 2>&1 \
	    || ! grep -q '^CAPACITY FAIL M6' build/kenyaite_noc/logs/m6_capacity_raw.log; then \
	  echo "capacity check passed the router's own M6, see build/kenyaite_noc/logs/m6_capacity_raw.log"; exit 1; fi
	@grep -m1 '^CAPACITY FAIL' build/kenyaite_noc/logs/m6_capacity_raw.log | sed 's/^/rejected without the correction: /'

# Cross-link nets that the global route sends into the north margin or the
# strip (DETOUR_DB, a global-route stage database)
DETOUR_DB ?= build/kenyaite_noc/5_grt.odb
.PHONY: link-detours
link-detours:
	@env DETOUR_DB=$(DETOUR_DB) openroad -no_init -exit scripts/link_detours.tcl | grep '^DETOUR'

# Setup, hold, slew and capacitance of the top's global-route stage at each
# corner on its own, with the route's parasitics
STAGE_DB ?= build/kenyaite_noc/5_grt.odb
.PHONY: stage-corners
stage-corners:
	@mkdir -p build/kenyaite_noc/logs
	@for corner in slow fast; do \
	  log=build/kenyaite_noc/logs/stage_$$(basename $(STAGE_DB) .odb)_$$corner.log; \
	  if ! env LEVEL=kenyaite_noc CORNER=$$corner STAGE_DB=$(STAGE_DB) SDC_FILE=$(kenyaite_noc_sdc) \
	      $(OPENROAD) scripts/stage_corners.tcl > $$log 2>&1; then tail -5 $$log; exit 1; fi; \
	  grep '^STAGE' $$log; \
	done

# The top's M8 straps by height, each inside the core, and a pair carried
# off the die that the check must reject
GRID_DB ?= build/kenyaite_noc/2_floorplan.odb
grid_command = env GRID_DB=$(GRID_DB) GRID_FAULT=$(1) openroad -no_init -exit scripts/grid_pairs.tcl
.PHONY: grid-pairs grid-pairs-faults
grid-pairs:
	@$(call grid_command,) | grep '^GRID'

grid-pairs-faults:
	@mkdir -p build/kenyaite_noc/logs
	@if $(call grid_command,tests/cases/top_grid_pair_off_die.tcl) > build/kenyaite_noc/logs/grid_fault.log 2>&1 \
	    || ! grep -q '^GRID FAIL' build/kenyaite_noc/logs/grid_fault.log; then \
	  echo "grid check passed tests/cases/top_grid_pair_off_die.tcl"; exit 1; fi
	@grep -m1 '^GRID FAIL' build/kenyaite_noc/logs/grid_fault.log | sed 's/^/rejected: /'

# Clock arrivals of the top at the slow and the fast corner, one session
# each, on a database with the tree (CLOCK_DB): the top's flops, gated and
# free, its gates against the mean, the partitions' pins with their own
# insertion, and the hbm_ port registers. CLOCK_ROUTED=1 reads the global
# route's parasitics.
CLOCK_DB ?= build/kenyaite_noc/4_cts.odb
CLOCK_ROUTED ?= 0
.PHONY: clock-report
clock-report:
	@test -f $(CLOCK_DB) || { echo "CLOCK FAIL no database $(CLOCK_DB)"; exit 1; }
	@mkdir -p build/kenyaite_noc/logs
	@for corner in slow fast; do \
	  log=build/kenyaite_noc/logs/clock_$$(basename $(CLOCK_DB) .odb)_$$corner.log; \
	  if ! env LEVEL=kenyaite_noc CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_ROUTED=$(CLOCK_ROUTED) \
	      SDC_FILE=$(kenyaite_noc_sdc) $(OPENROAD) scripts/top_clock_report.tcl > $$log 2>&1; then \
	    grep '^CLOCK' $$log || tail -5 $$log; exit 1; fi; \
	  grep '^CLOCK' $$log; \
	done

# Protocol and reference models, outside CI
model:
	$(MAKE) -C model

# Static drop of the top's own grid, with each partition's current drawn at
# its via stacks on the M5 straps. The sign-off command draws a partition's
# current at one node in the middle of its straps, so this script stands in
# for its ir check (signoff/pending). It reads the power of the top's and the
# partition's sign-off runs.
.PHONY: top-ir top-ir-faults
top_ir = env IR_OUT=build/ir/$(1) IR_FAULT=$(2) IR_POWER=$(3) $(OPENROAD) scripts/top_ir.tcl
top_ir_landings = awk '$$2 == "landings" {print $$4}' build/ir/$(1)/top_ir_summary.txt | sort -g | tail -1

top-ir: build/kenyaite_noc/6_final.odb
	@mkdir -p build/ir
	@if ! $(call top_ir,kenyaite_noc,,) > build/ir/top_ir.log 2>&1; then grep '^TOP-IR' build/ir/top_ir.log; exit 1; fi
	@grep '^TOP-IR' build/ir/top_ir.log

# A power file with a short line stops the check, and one via stack per
# partition must read a larger drop at the landings than the routed grid
# does in build/ir/kenyaite_noc (make top-ir first).
top-ir-faults: build/kenyaite_noc/6_final.odb
	@mkdir -p build/ir
	@if $(call top_ir,fault_unparsed,,tests/cases/top_ir_power_unparsed.tsv) > build/ir/fault_unparsed.log 2>&1 \
	    || ! grep -q '^TOP-IR FAIL unparsed line' build/ir/fault_unparsed.log; then \
	  echo "not rejected: tests/cases/top_ir_power_unparsed.tsv, see build/ir/fault_unparsed.log"; exit 1; fi
	@echo "rejected tests/cases/top_ir_power_unparsed.tsv: $$(grep -m1 '^TOP-IR FAIL' build/ir/fault_unparsed.log)"
	@base=$$($(call top_ir_landings,kenyaite_noc)); test -n "$$base" || { echo "no landing figure in build/ir/kenyaite_noc"; exit 1; }; \
	if $(call top_ir,fault_one_stack,tests/cases/top_ir_one_stack.tcl,) > build/ir/fault_one_stack.log 2>&1; then \
	  echo "not rejected: tests/cases/top_ir_one_stack.tcl, see build/ir/fault_one_stack.log"; exit 1; fi; \
	fault=$$($(call top_ir_landings,fault_one_stack)); \
	if [ -z "$$fault" ] || ! awk -v f="$$fault" -v b="$$base" 'BEGIN {exit !(f > b)}'; then \
	  echo "not rejected for the landings: tests/cases/top_ir_one_stack.tcl ($${fault:-no figure} against $$base %)"; exit 1; fi; \
	echo "rejected tests/cases/top_ir_one_stack.tcl: landings $$fault % against $$base % with every stack"

# The detailed router's own violation count on the routed top, standing in
# for the sign-off command's routing check, whose trace of the top runs out
# of memory (signoff/pending). A clean log passes, and one whose table does
# not add up to its count is rejected.
.PHONY: route-markers route-markers-faults
route-markers:
	scripts/route_markers.py build/kenyaite_noc/logs/5_route.log --name kenyaite_noc

route-markers-faults:
	scripts/route_markers.py tests/cases/route_log_clean.log --name clean
	@if scripts/route_markers.py tests/cases/route_log_mismatch.log --name mismatch; then \
	  echo "route check passed tests/cases/route_log_mismatch.log"; exit 1; fi


# Late change
# Requester ports 8 to 11 move to the top's east edge, and every l2_ budget
# becomes 400 ps. eco/kenyaite_noc.tcl changes the base's routed top
# (ECO_BASE_DB) into stages of its own under build/kenyaite_noc/eco, and
# the base's databases stay as they are. The partition does not change,
# because its l2_ budgets already allow for the longer route, so the
# late-change revision holds the base partition.
.PHONY: eco eco-grt eco-route eco-checks eco-timing eco-faults handoff-base handoff-eco signoff-eco
ECO_BASE_DB ?= build/kenyaite_noc/6_final.odb
ECO_BASE_SPEF ?= build/kenyaite_noc/6_final.spef
# A trial on a top without routing has no SPEF and needs a full global
# route first: ECO_BASE_SPEF= ECO_FULL_ROUTE=1.
ECO_FULL_ROUTE ?= 0
eco_dir := build/kenyaite_noc/eco
eco_sdc := eco/kenyaite_noc.sdc
eco_env = env LEVEL=kenyaite_noc OUT_DIR=$(eco_dir) SDC_FILE=$(eco_sdc) CORNERS="slow fast"

eco: $(eco_dir)/6_final.gds
eco-grt: $(eco_dir)/5_grt.odb
eco-route: $(eco_dir)/5_route.odb

$(eco_dir)/5_grt.key: $(ECO_BASE_DB) $(ECO_BASE_SPEF) FORCE
	$(call stage_key,$(ECO_BASE_DB) $(ECO_BASE_SPEF) $(kenyaite_noc_views) $(eco_sdc) $(openroad_common) flow/common/constraints.tcl \
	  flow/common/tree_constraints.tcl flow/common/pins.tcl flow/kenyaite_noc/setup.tcl flow/kenyaite_noc/clock.tcl \
	  flow/kenyaite_noc/route.tcl flow/kenyaite_noc/grt_capacity.tcl eco/east_pins.tcl eco/kenyaite_noc.tcl,$(ECO_FULL_ROUTE))

$(eco_dir)/5_grt.odb: $(eco_dir)/5_grt.key
	$(call run_tool,$(eco_env) ECO_BASE_DB=$(ECO_BASE_DB) ECO_BASE_SPEF=$(ECO_BASE_SPEF) ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) \
	  $(OPENROAD) eco/kenyaite_noc.tcl,$(eco_dir)/logs/5_grt.log,kenyaite_noc late change)

# Detailed route of the changed top
# An ECO's route can stop with DRT-1231 at a pin whose net was not touched.
# The pins named by each attempt are added to a list, whose nets lose their
# wires in the next; up to twelve attempts, as in the ECO stage.
eco_route = $(eco_env) ECO_NO_ACCESS=$(1) $(OPENROAD_ROUTE) eco/kenyaite_noc_route.tcl

$(eco_dir)/5_route.key: $(eco_dir)/5_grt.odb FORCE
	$(call stage_key,$< $(openroad_common) flow/kenyaite_noc/setup.tcl flow/kenyaite_noc/route.tcl eco/kenyaite_noc_route.tcl,$(ROUTE_THREADS))

$(eco_dir)/5_route.odb: $(eco_dir)/5_route.key
	@mkdir -p $(eco_dir)/logs $(eco_dir)/reports
	@echo "kenyaite_noc late change detailed route: $(call eco_route,$(eco_dir)/reports/5_route_no_access.txt)"
	@start=$$(date +%s); log=$(eco_dir)/logs/5_route.log; no_access=$(eco_dir)/reports/5_route_no_access.txt; \
	rm -f $$no_access $(eco_dir)/logs/5_route_attempt*.log; touch $$no_access; attempt=1; \
	while ! $(call eco_route,$$no_access) > $$log 2>&1; do \
	  before=$$(wc -l < $$no_access); \
	  { cat $$no_access; sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log; } | sort -u > $$no_access.next; \
	  mv $$no_access.next $$no_access; \
	  if [ $$(wc -l < $$no_access) -eq $$before ] || [ $$attempt -ge 12 ]; then \
	    tail -25 $$log; echo "kenyaite_noc late change detailed route failed, see $$log"; exit 1; fi; \
	  mv $$log $(eco_dir)/logs/5_route_attempt$$attempt.log; attempt=$$((attempt + 1)); \
	  echo "$$(wc -l < $$no_access) pins without an access point (DRT-1231); their nets are routed again, attempt $$attempt"; \
	done; \
	if grep -E '^\[ERROR|^Error' $$log; then echo "kenyaite_noc late change detailed route logged errors, see $$log"; exit 1; fi; \
	echo "kenyaite_noc late change detailed route $$(( $$(date +%s) - start )) s" | tee -a $(eco_dir)/logs/times.txt

$(eco_dir)/6_final.key: $(eco_dir)/5_route.odb FORCE
	$(call stage_key,$< $(kenyaite_noc_views) $(eco_sdc) $(openroad_common) flow/common/constraints.tcl flow/common/tree_constraints.tcl \
	  flow/common/final.tcl flow/kenyaite_noc/setup.tcl)

$(eco_dir)/6_final.odb: $(eco_dir)/6_final.key
	$(call run_tool,$(eco_env) ROUTED_DB=$(eco_dir)/5_route.odb $(OPENROAD) flow/common/final.tcl,$(eco_dir)/logs/6_final.log,kenyaite_noc late change final)

$(eco_dir)/6_final.spef $(eco_dir)/6_final.v $(eco_dir)/6_final.def: $(eco_dir)/6_final.odb

$(eco_dir)/gds.key: $(eco_dir)/6_final.odb $(kenyaite_noc_gds_inputs) FORCE
	$(call stage_key,$< $(eco_dir)/6_final.def $(kenyaite_noc_gds_inputs) flow/common/gds.sh flow/common/gds_vias.py)

$(eco_dir)/6_final.gds: $(eco_dir)/gds.key
	$(call run_tool,env LEVEL=kenyaite_noc OUT_DIR=$(eco_dir) LEFS="$(cell_lefs) $(kenyaite_noc_gds_lefs)" \
	  GDS_INPUTS="$(cell_gds) $(kenyaite_noc_gds_inputs)" flow/common/gds.sh,$(eco_dir)/logs/6_gds.log,kenyaite_noc late change gds)

# Own checks of the change
# Instances changed at each level against the specification's 15% (top)
# and 4% (partition), and the clock arrival at every sink against the
# base's within 5 ps at both corners. They judge the final databases with
# their extracted parasitics, or with ECO_STAGE=grt the changed top's
# global-route stage, where both sides of the arrival check get placement
# estimates (a trial, not a sign-off figure).
ECO_STAGE ?= final
ECO_QUAD_DB ?= build/noc_quad/6_final.odb
eco_check_db = $(if $(filter grt,$(ECO_STAGE)),$(eco_dir)/5_grt.odb,$(eco_dir)/6_final.odb)
eco_check_spef = $(if $(filter grt,$(ECO_STAGE)),,$(eco_dir)/6_final.spef)
base_check_spef = $(if $(filter grt,$(ECO_STAGE)),,$(ECO_BASE_SPEF))
eco_checks_dir := build/eco_checks
instances_command = env INSTANCES_DB=$(1) INSTANCES_OUT=$(2) openroad -no_init -exit -threads 1 scripts/eco_instances.tcl
sinks_command = env LEVEL=kenyaite_noc CORNERS="slow fast" SDC_FILE=$(eco_sdc) SINKS_DB=$(1) SINKS_SPEF=$(2) SINKS_OUT=$(3) \
  $(OPENROAD) scripts/clock_sinks.tcl

eco-checks: $(eco_check_db) $(ECO_QUAD_DB) $(ECO_BASE_DB)
	@mkdir -p $(eco_checks_dir)
	$(call instances_command,$(ECO_BASE_DB),$(eco_checks_dir)/kenyaite_noc_base.tsv) > $(eco_checks_dir)/instances_top_base.log 2>&1
	$(call instances_command,$(eco_check_db),$(eco_checks_dir)/kenyaite_noc_$(ECO_STAGE).tsv) > $(eco_checks_dir)/instances_top_$(ECO_STAGE).log 2>&1
	$(call instances_command,build/noc_quad/6_final.odb,$(eco_checks_dir)/noc_quad_base.tsv) > $(eco_checks_dir)/instances_quad_base.log 2>&1
	$(call instances_command,$(ECO_QUAD_DB),$(eco_checks_dir)/noc_quad_eco.tsv) > $(eco_checks_dir)/instances_quad_eco.log 2>&1
	scripts/eco_counts.py $(eco_checks_dir)/kenyaite_noc_base.tsv $(eco_checks_dir)/kenyaite_noc_$(ECO_STAGE).tsv --limit 15 --name kenyaite_noc
	scripts/eco_counts.py $(eco_checks_dir)/noc_quad_base.tsv $(eco_checks_dir)/noc_quad_eco.tsv --limit 4 --name noc_quad
	$(call sinks_command,$(ECO_BASE_DB),$(base_check_spef),$(eco_checks_dir)/sinks_base_$(ECO_STAGE).tsv) > $(eco_checks_dir)/sinks_base_$(ECO_STAGE).log 2>&1
	$(call sinks_command,$(eco_check_db),$(eco_check_spef),$(eco_checks_dir)/sinks_eco_$(ECO_STAGE).tsv) > $(eco_checks_dir)/sinks_eco_$(ECO_STAGE).log 2>&1
	scripts/eco_insertion.py $(eco_checks_dir)/sinks_base_$(ECO_STAGE).tsv $(eco_checks_dir)/sinks_eco_$(ECO_STAGE).tsv --name kenyaite_noc

# Requester link slack of the change in both modes at both corners
timing_command = env LEVEL=kenyaite_noc CORNERS="slow fast" SDC_FILE=$(2) TIMING_DB=$(1) TIMING_SPEF=$(3) TIMING_OUT=$(4) \
  $(OPENROAD) eco/l2_timing.tcl

eco-timing: $(eco_check_db)
	@mkdir -p $(eco_checks_dir)
	$(call timing_command,$(eco_check_db),$(eco_sdc),$(eco_check_spef),$(eco_checks_dir)/l2_func_$(ECO_STAGE).tsv) \
	  > $(eco_checks_dir)/l2_func_$(ECO_STAGE).log 2>&1
	$(call timing_command,$(eco_check_db),constraints/kenyaite_noc_shift.sdc,$(eco_check_spef),$(eco_checks_dir)/l2_shift_$(ECO_STAGE).tsv) \
	  > $(eco_checks_dir)/l2_shift_$(ECO_STAGE).log 2>&1
	@cat $(eco_checks_dir)/l2_func_$(ECO_STAGE).tsv $(eco_checks_dir)/l2_shift_$(ECO_STAGE).tsv

# Each case must be rejected: too many instances changed for the level's
# limit, fill placed again over the limit, a partition that moved, a table
# line that cannot be read, a sink whose arrival moved by more than 5 ps, a
# sink or a corner missing after the change, and a new sink.
eco_count_faults := within:4 over:15 fill:15 block_moved:15 unparsed:15
eco_insertion_faults := late missing no_fast new_sink
eco-faults:
	scripts/eco_counts.py tests/cases/eco_counts_base.tsv tests/cases/eco_counts_within.tsv --limit 15 --name within
	scripts/eco_insertion.py tests/cases/eco_insertion_base.tsv tests/cases/eco_insertion_within.tsv --name within
	@for case in $(eco_count_faults); do \
	  name=$${case%%:*}; \
	  if verdict=$$(scripts/eco_counts.py tests/cases/eco_counts_base.tsv tests/cases/eco_counts_$$name.tsv \
	      --limit $${case#*:} --name $$name) || ! grep -q "^ECO FAIL $$name:" <<< "$$verdict"; then \
	    echo "$$verdict"; echo "count check did not reject tests/cases/eco_counts_$$name.tsv at $${case#*:}%"; exit 1; fi; \
	  grep "^ECO FAIL" <<< "$$verdict"; \
	done
	@for case in $(eco_insertion_faults); do \
	  if verdict=$$(scripts/eco_insertion.py tests/cases/eco_insertion_base.tsv tests/cases/eco_insertion_$$case.tsv --name $$case) \
	      || ! grep -q "^INSERTION FAIL $$case:" <<< "$$verdict"; then \
	    echo "$$verdict"; echo "insertion check did not reject tests/cases/eco_insertion_$$case.tsv"; exit 1; fi; \
	  grep "^INSERTION FAIL" <<< "$$verdict"; \
	done

# Hand-off of both revisions
# ASAP7 has one set of extraction rules, so each corner's SPEF is a copy of
# the level's one extraction.
handoff: handoff-base handoff-eco

# $(call copy_views,level,view folder,gds,sdc files,destination)
define copy_views
@mkdir -p $(5)
cp $(2)/$(1).lef $(2)/$(1)_SS.lib $(2)/$(1)_TT.lib $(2)/$(1)_FF.lib $(2)/$(1).v $(3) $(4) $(5)/
for tag in SS TT FF; do cp $(2)/$(1).spef $(5)/$(1)_$$tag.spef; done
endef

handoff-base: build/noc_quad/views/noc_quad.lef build/noc_quad/6_final.gds build/kenyaite_noc/views/kenyaite_noc.lef \
  build/kenyaite_noc/6_final.gds
	$(call copy_views,noc_quad,build/noc_quad/views,build/noc_quad/6_final.gds,$(wildcard constraints/noc_quad*.sdc),build/handoff/base/noc_quad)
	$(call copy_views,kenyaite_noc,build/kenyaite_noc/views,build/kenyaite_noc/6_final.gds,$(wildcard constraints/kenyaite_noc*.sdc),build/handoff/base/kenyaite_noc)

eco_view_env = env LEVEL=kenyaite_noc OUT_DIR=$(eco_dir) VIEW_DB=$(eco_dir)/6_final.odb \
  VIEW_SPEF=$(eco_dir)/6_final.spef VIEW_DIR=$(eco_dir)/views SDC_FILE=$(eco_sdc) WRITE_VIEWS=1

$(eco_dir)/views.key: $(eco_dir)/6_final.odb FORCE
	$(call stage_key,$< $(eco_dir)/6_final.spef $(kenyaite_noc_views) $(eco_sdc) $(openroad_common) flow/common/abstract.tcl flow/kenyaite_noc/setup.tcl)

$(eco_dir)/views/kenyaite_noc.lef: $(eco_dir)/views.key
	$(call run_tool,$(eco_view_env) CORNER=slow $(OPENROAD) flow/common/abstract.tcl,$(eco_dir)/logs/views_slow.log,kenyaite_noc late change views slow)
	$(call run_tool,$(eco_view_env) CORNER=typical $(OPENROAD) flow/common/abstract.tcl,$(eco_dir)/logs/views_typical.log,kenyaite_noc late change views typical)
	$(call run_tool,$(eco_view_env) CORNER=fast $(OPENROAD) flow/common/abstract.tcl,$(eco_dir)/logs/views_fast.log,kenyaite_noc late change views fast)

handoff-eco: build/noc_quad/views/noc_quad.lef build/noc_quad/6_final.gds $(eco_dir)/views/kenyaite_noc.lef $(eco_dir)/6_final.gds
	$(call copy_views,noc_quad,build/noc_quad/views,build/noc_quad/6_final.gds,$(wildcard constraints/noc_quad*.sdc),build/handoff/eco/noc_quad)
	$(call copy_views,kenyaite_noc,$(eco_dir)/views,$(eco_dir)/6_final.gds,$(eco_sdc) constraints/kenyaite_noc_scan_idle.sdc \
	  constraints/kenyaite_noc_shift.sdc,build/handoff/eco/kenyaite_noc)

# Sign-off of the late-change revision: the top's own configuration, whose
# [frozen] table starts from the base's routed top, and the own checks. The
# full sign-off builds it too. The top's sign-off was killed out of memory
# in whole runs of the base (runs/signoff.rst), so on this machine the
# groups of signoff-top-groups may be needed here as well.
signoff: signoff-eco

signoff-eco: $(eco_dir)/6_final.gds signoff-quad
	signoff run signoff/kenyaite_noc_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/kenyaite_noc_eco
	$(MAKE) eco-checks ECO_STAGE=final
