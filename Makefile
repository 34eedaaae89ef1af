SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

THREADS ?= 4
FLOW_VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/dbe/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/dbe/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/dbe/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export THREADS FLOW_HOME
export PROJECT_DIR := $(CURDIR)
export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export TMPDIR ?= /tmp

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform overwrites
# DONT_USE_CELLS from a design's settings, so it is given on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: census all views synth floorplan scan_swap pdn global_place scan_stitch place timing congestion cts global_route route eco final checks checks-bad signoff check check-bad check-stitch check-stitch-bad synth-repeat ci ci-sources ci-layout ci-benches ci-early clean FORCE
all: place timing check

# Each stage reruns when the hash of its scripts, settings and input files changes, so a
# new date alone rebuilds nothing.
# stage_key NAME, FILES, and a command whose output counts too
define stage_key
$(STAMPS)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); $(if $(3),$(3),true); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# openroad_stage SCRIPT, LOG, then the stage's environment
# A constraint or parasitic that names nothing draws only a warning from the timer, so the
# log fails it. Make then deletes the stage's database, and a copy named .failed is kept.
define openroad_stage
	@mkdir -p $(LOGS) $(REPORTS)
	$(3) $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(LOGS)/$(2).log; then \
		if [ -e $@ ]; then cp $@ $@.failed; fi; exit 1; fi
endef

COMMON := flow/libraries.tcl
SDC := constraints/dbe_func.sdc constraints/dbe_shift.sdc

# synthesis, which takes only the clock's period from the constraints
$(eval $(call stage_key,synth,flow/config.mk flow/synth.tcl flow/synth_generic.tcl $(RTL),grep -h create_clock constraints/dbe_func.sdc))
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.key
	$(ORFS) clean_synth
	$(ORFS) $(RESULTS)/1_2_yosys.v
synth: $(RESULTS)/1_2_yosys.v
$(RESULTS)/1_1_yosys_canonicalize.rtlil: $(RESULTS)/1_2_yosys.v ;

# Synthesis must repeat byte for byte: two more runs in variants of their own, each netlist
# compared with the build's.
.PHONY: synth-repeat
synth-repeat: synth
	$(MAKE) -j2 synth-repeat-1 synth-repeat-2
	cmp $(RESULTS)/1_2_yosys.v $(WORK_HOME)/results/asap7/dbe/repeat_1/1_2_yosys.v
	cmp $(RESULTS)/1_2_yosys.v $(WORK_HOME)/results/asap7/dbe/repeat_2/1_2_yosys.v
	@echo "synthesis repeated byte for byte in two more runs"
synth-repeat-%:
	$(MAKE) synth FLOW_VARIANT=repeat_$*

# floorplan: outline, keep-out, macros, pins, rows and taps
$(eval $(call stage_key,floorplan,$(COMMON) flow/floorplan.tcl $(SDC) $(RESULTS)/1_2_yosys.v))
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.key
	$(call openroad_stage,flow/floorplan.tcl,2_1_floorplan)
floorplan: $(RESULTS)/2_1_floorplan.odb

# scan flops in place of plain flops
$(eval $(call stage_key,scan_swap,$(COMMON) flow/scan.tcl $(RESULTS)/2_1_floorplan.odb))
$(RESULTS)/2_2_scan_swap.odb: $(STAMPS)/scan_swap.key
	$(call openroad_stage,flow/scan.tcl,2_2_scan_swap,SCAN_STEP=swap)
scan_swap: $(RESULTS)/2_2_scan_swap.odb

# power grid
$(eval $(call stage_key,pdn,$(COMMON) flow/pdn.tcl $(RESULTS)/2_2_scan_swap.odb))
$(RESULTS)/2_3_pdn.odb: $(STAMPS)/pdn.key
	$(call openroad_stage,flow/pdn.tcl,2_3_pdn)
pdn: $(RESULTS)/2_3_pdn.odb

# global placement
$(eval $(call stage_key,global_place,$(COMMON) flow/place.tcl $(SDC) $(RESULTS)/2_3_pdn.odb))
$(RESULTS)/3_1_global_place.odb: $(STAMPS)/global_place.key
	$(call openroad_stage,flow/place.tcl,3_1_global_place,PLACE_STEP=global)
global_place: $(RESULTS)/3_1_global_place.odb

# scan chains by location
$(eval $(call stage_key,scan_stitch,$(COMMON) flow/scan.tcl $(RESULTS)/3_1_global_place.odb))
$(RESULTS)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch.key
	$(call openroad_stage,flow/scan.tcl,3_2_scan_stitch,SCAN_STEP=stitch)
scan_stitch: $(RESULTS)/3_2_scan_stitch.odb

# repair and detailed placement
$(eval $(call stage_key,place,$(COMMON) flow/place.tcl $(SDC) $(RESULTS)/3_2_scan_stitch.odb))
$(RESULTS)/3_3_place.odb: $(STAMPS)/place.key
	$(call openroad_stage,flow/place.tcl,3_3_place,PLACE_STEP=detail)
place: $(RESULTS)/3_3_place.odb

# timing at SS with OCV, stall endpoints included
$(eval $(call stage_key,timing,$(COMMON) flow/timing.tcl $(SDC) $(RESULTS)/3_3_place.odb))
$(REPORTS)/3_3_place_stall.rpt: $(STAMPS)/timing.key
	$(call openroad_stage,flow/timing.tcl,3_3_place_timing,TIMING_DB=3_3_place.odb)
timing: $(REPORTS)/3_3_place_stall.rpt

# trial global route of the placed block, for its congestion
$(eval $(call stage_key,congestion,$(COMMON) flow/congestion.tcl $(RESULTS)/3_3_place.odb))
$(LOGS)/3_3_place_congestion.log: $(STAMPS)/congestion.key
	$(call openroad_stage,flow/congestion.tcl,3_3_place_congestion)
congestion: $(LOGS)/3_3_place_congestion.log

# clock tree, with timing repair at SS and FF, then hold repair in shift mode
BACKEND := $(COMMON) flow/backend.tcl $(SDC)
$(eval $(call stage_key,cts,$(BACKEND) flow/cts.tcl flow/cts_shift.tcl $(RESULTS)/3_3_place.odb))
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.key
	$(call openroad_stage,flow/cts.tcl,4_1_cts)
	$(call openroad_stage,flow/cts_shift.tcl,4_2_cts_shift)
cts: $(RESULTS)/4_cts.odb

# global route, which stops on overflow or on timing too far from met
$(eval $(call stage_key,global_route,$(BACKEND) flow/route.tcl scripts/check_routes.tcl $(RESULTS)/4_cts.odb))
$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.key
	$(call openroad_stage,flow/route.tcl,5_1_grt,ROUTE_STEP=global)
global_route: $(RESULTS)/5_1_grt.odb

# detailed route and antennas
$(eval $(call stage_key,route,$(BACKEND) flow/route.tcl scripts/check_routes.tcl $(RESULTS)/5_1_grt.odb))
$(RESULTS)/5_2_route.odb: $(STAMPS)/route.key
	$(call openroad_stage,flow/route.tcl,5_2_route,ROUTE_STEP=detail)
route: $(RESULTS)/5_2_route.odb

# timing ECO on the routed database, hold in shift mode first, then the functional repair and
# a new route of the whole block
# The functional session reads the routed parasitics, whose nets at the shift buffers draw
# warnings that a pin is not connected.
$(eval $(call stage_key,eco,$(BACKEND) flow/eco_shift.tcl flow/eco.tcl scripts/check_routes.tcl $(RESULTS)/5_2_route.odb))
$(RESULTS)/5_3_eco.odb: $(STAMPS)/eco.key
	$(call openroad_stage,flow/eco_shift.tcl,5_3_eco_shift)
	$(call openroad_stage,flow/eco.tcl,5_3_eco,ECO_SOURCE=5_2_route_shift.odb ECO_SPEF_SLOW=$(RESULTS)/5_2_route.spef ECO_SPEF_FAST=$(RESULTS)/5_2_route.spef)
eco: $(RESULTS)/5_3_eco.odb

# fill, final database, DEF, netlist, GDS, parasitics and picture
$(eval $(call stage_key,final,$(BACKEND) flow/final.tcl scripts/check_routes.tcl $(RESULTS)/5_3_eco.odb))
$(RESULTS)/6_final.odb: $(STAMPS)/final.key
	$(call openroad_stage,flow/final.tcl,6_final,FINAL_SOURCE=5_3_eco.odb)
final: $(RESULTS)/6_final.odb

# release 1.4, rebuilt from its committed sources at its own thread count in a build folder of
# its own, whose final DEF gives the frozen outline and whose LEF the hand-off LEF is compared with
# The flow repeats exactly only at one thread count, so the base is built at 8 whatever
# THREADS says, and its netlist and DEF must equal release 1.4's.
BASE_COMMIT := e29195f08ff218377e69465204c071642e2680ce
BASE_THREADS := 8
BASE_HOME := $(CURDIR)/build/release-1.4
BASE_RESULTS := $(BASE_HOME)/source/build/flow/results/asap7/dbe/base
BASE_DIGESTS := $(CURDIR)/runs/release-1.4/digests.sha256
.PHONY: base base-build base-digests base-bad

$(BASE_HOME)/commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
		rm -rf $(BASE_HOME) && mkdir -p $(BASE_HOME)/source && \
		git archive $(BASE_COMMIT) | tar -x -C $(BASE_HOME)/source && \
		echo $(BASE_COMMIT) > $@; \
	fi

base-build: $(BASE_HOME)/commit
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_HOME)/source final THREADS=$(BASE_THREADS)

base: base-build
	scripts/compare_base $(BASE_RESULTS) $(BASE_DIGESTS)

# what the outline and the LEF comparison read from the base
$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.def &: base-build ;

# digests of a base build that is to become the reference
base-digests: base-build
	{ head -n 3 $(BASE_DIGESTS); cd $(BASE_RESULTS) && sha256sum 6_final.v 6_final.def; } > $(BASE_DIGESTS).new
	mv $(BASE_DIGESTS).new $(BASE_DIGESTS)
	scripts/tool_versions > $(dir $(BASE_DIGESTS))tools.txt

# The comparison must fail on a base whose DEF has one cell moved by one site.
base-bad: base
	rm -rf $(WORK_HOME)/bad/base
	mkdir -p $(WORK_HOME)/bad/base
	ln -s $(BASE_RESULTS)/6_final.v $(WORK_HOME)/bad/base/6_final.v
	perl -pe 'if (!$$moved && s/\+ PLACED \( (\d+) /"+ PLACED ( " . ($$1 + 54) . " "/e) { $$moved = 1 }' \
		$(BASE_RESULTS)/6_final.def > $(WORK_HOME)/bad/base/6_final.def
	@if scripts/compare_base $(WORK_HOME)/bad/base $(BASE_DIGESTS); then \
		echo "the base comparison passed a moved cell"; exit 1; \
	else \
		echo "the base comparison rejected the moved cell, as it must"; \
	fi

# the start of [frozen] in signoff/dbe.toml, committed: release 1.4's outline, rows, pins and macros
OUTLINE_DEF := runs/release-1.4/outline.def
.PHONY: outline-def
outline-def: base
	scripts/outline_def $(BASE_RESULTS)/6_final.def $(OUTLINE_DEF)

# Release 1.5's functional ECO on the rebuilt base (flow/eco_patch.tcl, flow/eco_route.tcl,
# scripts/eco_patch.py) is not built here: its stages run with the Makefile of commit 399b816.

# macro views for power and IR, without the kit's placeholder internal and leakage power
VIEWS := $(CURDIR)/build/views
MACROS := fakeram7_256x256 fakeram_256x64 fakeram7_256x32
$(VIEWS)/%.lib: scripts/macro_power_view $(PLATFORM_DIR)/lib/NLDM/%.lib
	scripts/macro_power_view $(PLATFORM_DIR)/lib/NLDM/$*.lib $@
views: $(MACROS:%=$(VIEWS)/%.lib)

# own checks on the final database, each also shown to fail on a bad input
CHECK_DB ?= $(RESULTS)/6_final.odb
checks: $(CHECK_DB)
	status=0; \
	$(OPENROAD) -db $(CHECK_DB) scripts/check_floorplan.tcl || status=1; \
	scripts/check_slvt $(CHECK_DB) || status=1; \
	scripts/four_state --db $(CHECK_DB) || status=1; \
	scripts/scan_shift --db $(CHECK_DB) --chains $(REPORTS)/scan_chains.txt || status=1; \
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) TIMING_DB=6_final.odb TIMING_SPEF=$(RESULTS)/6_final.spef $(OPENROAD) flow/timing.tcl || status=1; \
	exit $$status

checks-bad: $(CHECK_DB)
	status=0; \
	! scripts/check_slvt $(CHECK_DB) --limit 1 || status=1; \
	! scripts/four_state --db $(CHECK_DB) --without-reset 'u_out.count_0[0]$$_SDFF_PN0_' || status=1; \
	! scripts/scan_shift --db $(CHECK_DB) --chains $(REPORTS)/scan_chains.txt --cut 3 || status=1; \
	! STALL_REQUIRED_PS=500 RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) TIMING_DB=6_final.odb TIMING_SPEF=$(RESULTS)/6_final.spef $(OPENROAD) flow/timing.tcl || status=1; \
	! scripts/macro_power_view $(VIEWS)/fakeram7_256x256.lib $(WORK_HOME)/bad/fakeram7_256x256.lib || status=1; \
	exit $$status

# the whole sign-off: every check of the sign-off tool, then the project's own
# The own checks run even when the sign-off tool fails, and the target fails if either did.
# SIGNOFF_FLAGS = --record renews runs/signoff.csv, the figures that the record check compares.
SIGNOFF_FLAGS ?=
signoff: final views
	status=0; \
	signoff run signoff/dbe.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/dbe || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks-bad || status=1; \
	$(MAKE) check-bad || status=1; \
	$(MAKE) check-routes-bad || status=1; \
	$(MAKE) crossing-test || status=1; \
	$(MAKE) one-lane-test || status=1; \
	$(MAKE) -j2 bench-faults || status=1; \
	$(MAKE) formal || status=1; \
	exit $$status

# floorplan and scan targets on the placed database
PLACED_DB ?= $(RESULTS)/3_3_place.odb
check: $(PLACED_DB)
	$(OPENROAD) -db $(PLACED_DB) scripts/check_floorplan.tcl

# The check must fail on a database with a macro moved into the keep-out, and on one with
# release 1.3's keep-out, which was measured on the core.
check-bad: $(PLACED_DB)
	@mkdir -p $(WORK_HOME)/bad
	MISPLACED_DB=$(WORK_HOME)/bad/macro_in_keepout.odb $(OPENROAD) -db $(PLACED_DB) scripts/misplace_macro.tcl
	@if $(OPENROAD) -db $(WORK_HOME)/bad/macro_in_keepout.odb scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed a macro in the keep-out"; exit 1; \
	else \
		echo "check_floorplan rejected the macro in the keep-out, as it must"; \
	fi
	OLD_KEEPOUT_DB=$(WORK_HOME)/bad/core_keepout.odb $(OPENROAD) -db $(PLACED_DB) scripts/core_keepout.tcl
	@if $(OPENROAD) -db $(WORK_HOME)/bad/core_keepout.odb scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed release 1.3's keep-out"; exit 1; \
	else \
		echo "check_floorplan rejected release 1.3's keep-out, as it must"; \
	fi

# hold buffers by path class, power by group and clock arrival by branch, on the final database
# with sign-off's SS parasitics, power and figures
census: $(CHECK_DB)
	CENSUS_DB=$(CHECK_DB) CENSUS_SPEF=build/signoff/dbe/parasitics/SS.spef CENSUS_SIGNOFF=build/signoff/dbe \
		CENSUS_OUT=$(REPORTS)/census.txt $(OPENROAD) scripts/census.tcl

# scan stitching changes no connection but SI pins, scan port buffers and scan_out ties
# It runs by hand, since make signoff does not include it.
STITCH = STITCH_BEFORE=$(RESULTS)/3_1_global_place.odb STITCH_AFTER=$(RESULTS)/3_2_scan_stitch.odb
check-stitch: $(RESULTS)/3_2_scan_stitch.odb
	$(STITCH) $(OPENROAD) scripts/check_stitch.tcl

check-stitch-bad: $(RESULTS)/3_2_scan_stitch.odb
	! STITCH_BAD=1 $(STITCH) $(OPENROAD) scripts/check_stitch.tcl

# every signal net of the final database routed to each of its terminals
.PHONY: check-routes check-routes-bad
check-routes: $(RESULTS)/6_final.odb
	ROUTE_CHECK=routes $(OPENROAD) -db $(RESULTS)/6_final.odb scripts/check_routes.tcl

# The check must fail on a copy of the final database with one net's wires destroyed.
check-routes-bad: $(RESULTS)/6_final.odb
	@mkdir -p $(WORK_HOME)/bad
	UNROUTED_DB=$(WORK_HOME)/bad/unrouted_net.odb $(OPENROAD) -db $(RESULTS)/6_final.odb scripts/unroute_net.tcl
	@if ROUTE_CHECK=routes $(OPENROAD) -db $(WORK_HOME)/bad/unrouted_net.odb scripts/check_routes.tcl; then \
		echo "check_routes passed a net without wires"; exit 1; \
	else \
		echo "check_routes rejected the net without wires, as it must"; \
	fi

# crossing bench (R5-2): the request toggle and the fabric reset reach the core one clk
# period late, within their bounds. It forces nets inside dut, which the sign-off bench may
# not, so it runs here and in CI. Its reference strips, which give the trials their expected
# outputs, are compared with the model, and that comparison must fail on a copy of their dump
# with one output word changed.
CROSSING := $(CURDIR)/build/crossing
SIM_MODELS := sim/fakeram7_256x256.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv sim/ICGx1_ASAP7_75t_L.sv
.PHONY: crossing-test
crossing-test:
	rm -rf $(CROSSING)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
		--Mdir $(CROSSING) --top-module dbe_crossing_tb -o dbe_crossing_tb $(SIM_MODELS) $(RTL) tb/dbe_crossing_tb.sv \
		> $(CROSSING).build.log 2>&1 || { tail -n 20 $(CROSSING).build.log; exit 1; }
	$(CROSSING)/dbe_crossing_tb +reference_dump=$(CROSSING)/reference.txt 2>&1 | tee $(CROSSING)/run.log
	@if [ "$$(grep -v '^- ' $(CROSSING)/run.log | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(CROSSING)/run.log; then \
		echo "crossing-test failed"; exit 1; fi
	scripts/crossing_reference $(CROSSING)/reference.txt | tee $(CROSSING)/reference.log
	perl -pe 'if (!$$changed && s/^out0 ([0-9a-f]{8})$$/sprintf("out0 %08x", hex($$1) ^ 1)/e) { $$changed = 1 }' \
		$(CROSSING)/reference.txt > $(CROSSING)/reference_bad.txt
	@if scripts/crossing_reference $(CROSSING)/reference_bad.txt > $(CROSSING)/reference_bad.log; then \
		echo "crossing_reference passed a changed output word"; exit 1; \
	elif ! grep "the model gives" $(CROSSING)/reference_bad.log; then \
		tail -n 1 $(CROSSING)/reference_bad.log; echo "crossing_reference rejected the changed output word, but not for its difference"; exit 1; \
	else \
		echo "crossing_reference rejected the changed output word, as it must"; \
	fi

# bench_build FOLDER, RTL: the bench of design.json in Verilator, as FOLDER/obj/dbe_tb
# The bench's initial block becomes one C++ coroutine of about 50 MB, which the compiler needs
# over half an hour for when optimizing, so the model is built unoptimized.
define bench_build
	mkdir -p $(1)
	verilator --binary --timing -j $(THREADS) --output-groups $(THREADS) --output-split-cfuncs 1000 \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
		-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps --Mdir $(1)/obj --top-module dbe_tb -o dbe_tb \
		$(SIM_MODELS) $(2) tb/dbe_tb.sv > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

# one_lane_top FOLDER: a copy of the top as FOLDER/dbe.sv whose LANES defaults to 1
define one_lane_top
	sed 's/^  parameter int LANES = 2$$/  parameter int LANES = 1/' rtl/dbe.sv > $(1)/dbe.sv
	@[ "$$(diff rtl/dbe.sv $(1)/dbe.sv | grep -c '^>')" = 1 ] || \
		{ echo "$@: the copy of dbe did not take LANES = 1"; exit 1; }
endef

# The sign-off bench runs the top at its default of two lanes and may not override a
# parameter, so LANES = 1 is run here and in CI. The bench is built on a copy of the top
# whose LANES defaults to 1 and runs every bench run of design.json with +lanes=1.
ONE_LANE := $(CURDIR)/build/one_lane
ONE_LANE_RTL = $(filter-out rtl/dbe.sv,$(RTL)) $(ONE_LANE)/dbe.sv
.PHONY: one-lane-test
one-lane-test:
	rm -rf $(ONE_LANE)
	mkdir -p $(ONE_LANE)
	$(call one_lane_top,$(ONE_LANE))
	$(call bench_build,$(ONE_LANE),$(ONE_LANE_RTL))
	scripts/bench_runs $(ONE_LANE)/obj/dbe_tb $(ONE_LANE)/runs +lanes=1

# Each bench must catch a one-line fault of its own: take_pre of dbe_ctrl raised by any valid
# slot, which the sign-off bench's row_budget test sees as slow flush rows, and the one-lane
# token register of dbe_boost left out of the core reset, which the one-lane bench's resets
# run sees after a core reset in a running strip.
BENCH_FAULTS := $(CURDIR)/build/bench_faults
.PHONY: bench-faults bench-fault-take bench-fault-token
bench-faults: bench-fault-take bench-fault-token

bench-fault-take:
	rm -rf $(BENCH_FAULTS)/take
	mkdir -p $(BENCH_FAULTS)/take
	sed 's/assign take_pre = token_0_q.valid && flags_0_q.take/assign take_pre = token_0_q.valid || flags_0_q.take/' \
		rtl/dbe_ctrl.sv > $(BENCH_FAULTS)/take/dbe_ctrl.sv
	@[ "$$(diff rtl/dbe_ctrl.sv $(BENCH_FAULTS)/take/dbe_ctrl.sv | grep -c '^>')" = 1 ] || \
		{ echo "bench-fault-take: the copy of dbe_ctrl did not take the fault"; exit 1; }
	$(call bench_build,$(BENCH_FAULTS)/take,$(patsubst rtl/dbe_ctrl.sv,$(BENCH_FAULTS)/take/dbe_ctrl.sv,$(RTL)))
	scripts/bench_runs --expect-fail $(BENCH_FAULTS)/take/obj/dbe_tb $(BENCH_FAULTS)/take/runs

bench-fault-token:
	rm -rf $(BENCH_FAULTS)/token
	mkdir -p $(BENCH_FAULTS)/token
	$(call one_lane_top,$(BENCH_FAULTS)/token)
	perl -0pe "s/(if \(!rst_n\) begin\n        )token_q <= '0;/\$$1;/" rtl/dbe_boost.sv > $(BENCH_FAULTS)/token/dbe_boost.sv
	@[ "$$(diff rtl/dbe_boost.sv $(BENCH_FAULTS)/token/dbe_boost.sv | grep -c '^>')" = 1 ] || \
		{ echo "bench-fault-token: the copy of dbe_boost did not take the fault"; exit 1; }
	$(call bench_build,$(BENCH_FAULTS)/token,$(patsubst rtl/dbe.sv,$(BENCH_FAULTS)/token/dbe.sv,$(patsubst rtl/dbe_boost.sv,$(BENCH_FAULTS)/token/dbe_boost.sv,$(RTL))))
	scripts/bench_runs --expect-fail $(BENCH_FAULTS)/token/obj/dbe_tb $(BENCH_FAULTS)/token/runs +lanes=1

# formal proofs in build/formal, whose path formal/*.sby name. stream_out proves that the
# strip-end bits of the output entries may take any value in reset (mutant 6), and reset_sync
# that the core reset's release flop clears with rst_n and holds through the 33rd edge after
# it (the rst_n crossing in signoff/dbe.toml). Each has a bad copy that must fail.
FORMAL := $(CURDIR)/build/formal
.PHONY: formal
formal:
	rm -rf $(FORMAL)
	mkdir -p $(FORMAL)
	sed -e 's/^module dbe_stream_out (/module dbe_stream_out_free (\n  input  logic [5:0]  reset_strip_end,/' \
		-e "s/entry_q\[k\]\.strip_end <= 1'b0;/entry_q[k].strip_end <= reset_strip_end[3 * i + k];/" \
		rtl/dbe_stream_out.sv > $(FORMAL)/dbe_stream_out_free.sv
	@[ "$$(diff rtl/dbe_stream_out.sv $(FORMAL)/dbe_stream_out_free.sv | grep -c '^>')" = 3 ] || \
		{ echo "formal: the free copy of dbe_stream_out did not take both edits"; exit 1; }
	sed -e 's/entry_q\[k\]\.strip_end <= entry_next\[k\]\.strip_end;/entry_q[k].strip_end <= (i == 0 \&\& k == 1) ? reset_strip_end[1] : entry_next[k].strip_end;/' \
		$(FORMAL)/dbe_stream_out_free.sv > $(FORMAL)/dbe_stream_out_bad.sv
	perl -0pe 's/always_ff \@\(posedge clk or negedge reset_in_n\) begin\n    if \(!reset_in_n\) begin\n      release_q <= 1.b0;\n    end else if/always_ff \@(posedge clk) begin\n    if/' \
		rtl/dbe_reset_sync.sv > $(FORMAL)/dbe_reset_sync_bad.sv
	cd formal && sby -f stream_out.sby -d $(FORMAL)/stream_out_proof proof > /dev/null
	cd formal && sby -f stream_out.sby -d $(FORMAL)/stream_out_bad bad > /dev/null
	cd formal && sby -f reset_sync.sby -d $(FORMAL)/reset_sync_proof proof > /dev/null
	cd formal && sby -f reset_sync.sby -d $(FORMAL)/reset_sync_release release > /dev/null
	cd formal && sby -f reset_sync.sby -d $(FORMAL)/reset_sync_bad bad > /dev/null
	@for run in stream_out_proof stream_out_bad reset_sync_proof reset_sync_release reset_sync_bad; do \
		echo "$$run: $$(tail -n 1 $(FORMAL)/$$run/logfile.txt | sed 's/.*DONE/DONE/')"; done | tee $(FORMAL)/summary.txt

# continuous integration: the sources' sign-off checks beside the flow through placement,
# then placed timing, early sign-off and the floorplan check side by side, and the crossing
# and one-lane benches one after the other
ci:
	$(MAKE) -j4 ci-sources ci-layout ci-benches formal

ci-benches:
	$(MAKE) crossing-test
	$(MAKE) one-lane-test

ci-sources: views
	signoff run signoff/dbe.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(WORK_HOME)/signoff_sources

ci-layout: timing ci-early check check-bad

ci-early: $(RESULTS)/3_3_place.odb
	signoff run signoff/dbe.toml -j $(THREADS) --early $(RESULTS)/3_3_place.odb --out $(WORK_HOME)/signoff_early

clean:
	rm -rf $(WORK_HOME)/results/asap7/dbe/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/dbe/$(FLOW_VARIANT) \
		$(WORK_HOME)/reports/asap7/dbe/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/dbe/$(FLOW_VARIANT) $(STAMPS)

# hand-off views for chip integration, built from the final database into HANDOFF, then read
# back as the SoC's integrator reads them
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_VIEWS := dbe.gds dbe.lef dbe.v dbe_supply.v $(HANDOFF_CORNERS:%=dbe_%.lib) $(HANDOFF_CORNERS:%=dbe_%.spef) dbe_func.sdc dbe_shift.sdc
HANDOFF_TOLERANCE_PS ?= 2
HANDOFF_SIGNOFF_REPORT ?= $(CURDIR)/build/signoff/dbe/report.json
STA := sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: handoff handoff-bad
handoff handoff-bad $(HANDOFF)/% $(HANDOFF_WORK)/%: export RESULTS_DIR := $(RESULTS)
handoff: $(HANDOFF_WORK)/read_back.txt

# handoff_step STEP, LOG, then the step's environment
define handoff_step
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_STEP=$(1) $(3) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/$(2).log
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(HANDOFF_WORK)/$(2).log; then exit 1; fi
endef

# GDS as the final stage streams it, with the fakeram macros as empty cells
$(HANDOFF)/dbe.gds: $(RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.gds $@

# The kit has one set of extraction rules, so every sign-off corner gets the final extraction.
$(HANDOFF_CORNERS:%=$(HANDOFF)/dbe_%.spef): $(RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.spef $@

# abstract and netlists
$(HANDOFF)/dbe.lef $(HANDOFF)/dbe.v $(HANDOFF)/dbe_supply.v &: $(RESULTS)/6_final.odb flow/handoff.tcl
	$(call handoff_step,layout,layout)

# clock arrival at each corner, then the constraints of each mode
$(HANDOFF_WORK)/arrival_%.txt: $(RESULTS)/6_final.odb flow/handoff.tcl constraints/dbe_func.sdc
	$(call handoff_step,arrival,arrival_$*,HANDOFF_CORNER=$*)

$(HANDOFF)/dbe_func.sdc $(HANDOFF)/dbe_shift.sdc &: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/arrival_%.txt) $(SDC)
	$(call handoff_step,constraints,constraints)

# timing models, one session a corner
$(HANDOFF)/dbe_%.lib: $(RESULTS)/6_final.odb flow/handoff.tcl $(HANDOFF)/dbe_func.sdc
	$(call handoff_step,liberty,liberty_$*,HANDOFF_CORNER=$*)

# what the final database leaves untimed in each mode, in a session of its own
$(HANDOFF_WORK)/reference_%.txt: $(RESULTS)/6_final.odb scripts/check_handoff.tcl $(SDC)
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_CHECK=reference HANDOFF_MODE=$* $(OPENROAD) scripts/check_handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/reference_$*.log
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(HANDOFF_WORK)/reference_$*.log; then exit 1; fi

# handoff_read_back FOLDER: the abstract in OpenROAD, each model and the netlist with its
# parasitics and constraints in OpenSTA in every mode and corner, then the slack against
# sign-off's report of the same database and the untimed objects against the final database's
handoff_read_back = HANDOFF_DIR=$(1) HANDOFF_CHECK=lef $(OPENROAD) scripts/check_handoff.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),&& HANDOFF_DIR=$(1) HANDOFF_CHECK=liberty HANDOFF_CORNER=$(corner) $(STA) scripts/check_handoff.tcl) \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),&& HANDOFF_DIR=$(1) HANDOFF_CHECK=timing HANDOFF_CORNER=$(corner) HANDOFF_MODE=$(mode) HANDOFF_REFERENCE=$(HANDOFF_WORK) $(STA) scripts/check_handoff.tcl)) \
	&& HANDOFF_DIR=$(1) HANDOFF_CHECK=compare HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_REPORT) $(STA) scripts/check_handoff.tcl

$(HANDOFF_WORK)/read_back.txt: $(HANDOFF_VIEWS:%=$(HANDOFF)/%) $(HANDOFF_MODES:%=$(HANDOFF_WORK)/reference_%.txt) scripts/check_handoff.tcl runs/signoff.csv $(HANDOFF_SIGNOFF_REPORT)
	( $(call handoff_read_back,$(HANDOFF)) ) 2>&1 | tee $(HANDOFF_WORK)/read_back.log

# handoff_rejects FOLDER, WHAT, REASON: the read-back of FOLDER must fail, and its log name REASON
define handoff_rejects
	@if ( $(call handoff_read_back,$(1)) ) > $(1)/read_back.log 2>&1; then \
		echo "the read-back passed $(2)"; exit 1; \
	elif ! grep -q "$(3)" $(1)/read_back.log; then \
		tail -n 1 $(1)/read_back.log; echo "the read-back rejected $(2), but not for $(3)"; exit 1; \
	else \
		tail -n 1 $(1)/read_back.log; echo "the read-back rejected $(2), as it must"; \
	fi
endef

# The read-back must fail on a missing view, on a truncated one and on ones that time
# differently: the SS model left out, the SS parasitics cut after 20,000 nets, the functional
# constraints with the core clock 10 ps faster, and the shift constraints as release 1.3 wrote
# them, which leave the registers behind the clock gates untimed.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-bad: $(HANDOFF_WORK)/read_back.txt
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	for view in $(HANDOFF_VIEWS); do ln -s $(HANDOFF)/$$view $(HANDOFF_BAD)/$$view; done
	rm $(HANDOFF_BAD)/dbe_SS.lib
	$(call handoff_rejects,$(HANDOFF_BAD),the missing dbe_SS.lib,view dbe_SS.lib is missing)
	ln -s $(HANDOFF)/dbe_SS.lib $(HANDOFF_BAD)/dbe_SS.lib
	rm $(HANDOFF_BAD)/dbe_SS.spef
	awk '/^\*D_NET/ && ++count > 20000 {exit} {print}' $(HANDOFF)/dbe_SS.spef > $(HANDOFF_BAD)/dbe_SS.spef
	$(call handoff_rejects,$(HANDOFF_BAD),the truncated dbe_SS.spef,has no parasitics for)
	ln -sf $(HANDOFF)/dbe_SS.spef $(HANDOFF_BAD)/dbe_SS.spef
	rm $(HANDOFF_BAD)/dbe_func.sdc
	sed 's/-period 889 /-period 879 /' $(HANDOFF)/dbe_func.sdc > $(HANDOFF_BAD)/dbe_func.sdc
	$(call handoff_rejects,$(HANDOFF_BAD),dbe_func.sdc with a faster core clock,setup slack of func at SS differs)
	ln -sf $(HANDOFF)/dbe_func.sdc $(HANDOFF_BAD)/dbe_func.sdc
	rm $(HANDOFF_BAD)/dbe_shift.sdc
	mkdir -p $(HANDOFF_BAD)/work
	for corner in $(HANDOFF_CORNERS); do ln -sf $(HANDOFF_WORK)/arrival_$$corner.txt $(HANDOFF_BAD)/work/; done
	HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_STEP=constraints HANDOFF_WITHOUT_GATE_CASE=1 $(OPENROAD) flow/handoff.tcl > $(HANDOFF_BAD)/work/constraints.log 2>&1
	$(call handoff_rejects,$(HANDOFF_BAD),dbe_shift.sdc as release 1.3 wrote it,untimed registers of shift)

# the hand-off abstract against release 1.4's, written by the base's own flow
.PHONY: handoff-lef
BASE_LEF := $(BASE_HOME)/source/build/handoff/dbe.lef
$(BASE_LEF): $(BASE_RESULTS)/6_final.odb
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_HOME)/source $(BASE_LEF) THREADS=$(BASE_THREADS)

handoff-lef: $(HANDOFF)/dbe.lef $(BASE_LEF)
	@if diff $(BASE_LEF) $(HANDOFF)/dbe.lef > $(HANDOFF_WORK)/lef_difference.txt; then \
		echo "the hand-off LEF equals release 1.4's" | tee $(HANDOFF_WORK)/lef_compare.txt; \
	else \
		echo "the hand-off LEF differs from release 1.4's in $$(grep -c '^[<>]' $(HANDOFF_WORK)/lef_difference.txt) lines, listed in $(HANDOFF_WORK)/lef_difference.txt" | tee $(HANDOFF_WORK)/lef_compare.txt; \
	fi
