# fac_slice build

FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
FLOW_WORK = $(CURDIR)/build/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fac_slice/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
SIGNOFF_CONFIG = signoff/fac_slice.toml

# The database that the early sign-off run and the floorplan check read. CI
# stops after global placement; pass PLACED=$(RESULTS)/3_place.odb to hold
# the detailed placement to the same checks.
PLACED ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: synth floorplan gpl place cts grt route finish check-floorplan check-floorplan-selftest check-chains \
  check-chains-selftest spare-report check-clock-tree check-clock-tree-selftest clock-segments clock-segments-selftest \
  memory-timing memory-timing-selftest check-hold-area check-hold-area-selftest \
  xcheck xcheck-netlist xcheck-selftest xcheck-final xcheck-final-selftest ir-activity check-ir check-ir-selftest gatesim gatesim-final gatesim-selftest check-scan-enable check-scan-enable-selftest shift-sim shift-sim-selftest stagger stagger-routed stagger-selftest selftest selftest-placed early timing place-image \
  layout-image model cases suppress-mutants suppress-mutants-selftest bench-findings test signoff views views-selftest \
  spare-report-selftest spef-open-selftest

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

gpl:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# Floorplan and scan targets
check-floorplan: gpl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(PLACED) CHECK_START_ODB=$(RESULTS)/2_1_floorplan.odb \
	  CHECK_GRID_ODB=$(RESULTS)/2_floorplan.odb CHECK_SIGNOFF=$(CURDIR)/$(SIGNOFF_CONFIG)

# Show the check failing on a copy of the database with one memory and one
# pin out of place. It passes only when the check fails and names both.
SELFTEST = $(FLOW_WORK)/selftest
SELFTEST_LOCAL = build/selftest
check-floorplan-selftest: gpl
	@mkdir -p $(SELFTEST)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_misplaced.tcl RUN_LOG_NAME_STEM=selftest_build \
	  SELFTEST_IN=$(PLACED) SELFTEST_OUT=$(SELFTEST)/misplaced.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=selftest_check \
	  CHECK_ODB=$(SELFTEST)/misplaced.odb CHECK_START_ODB=$(RESULTS)/2_1_floorplan.odb \
	  CHECK_GRID_ODB=$(RESULTS)/2_floorplan.odb CHECK_SIGNOFF=$(CURDIR)/$(SIGNOFF_CONFIG) > $(SELFTEST)/check.log 2>&1
	grep -q '^FAIL  bank3 ' $(SELFTEST)/check.log
	grep -q '^FAIL  pin_sides ' $(SELFTEST)/check.log
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=selftest_die_area \
	  CHECK_ODB=$(PLACED) CHECK_START_ODB=$(RESULTS)/2_1_floorplan.odb CHECK_GRID_ODB=$(RESULTS)/2_floorplan.odb \
	  CHECK_SIGNOFF=$(CURDIR)/$(SIGNOFF_CONFIG) CHECK_LIMITS=$(CURDIR)/tests/cases/die_area_small.toml \
	  > $(SELFTEST)/die_area.log 2>&1
	grep -q '^FAIL  die_area ' $(SELFTEST)/die_area.log
	@grep -h '^FAIL' $(SELFTEST)/check.log $(SELFTEST)/die_area.log
	@echo "check-floorplan-selftest: the check failed on the misplaced memory and pin and on the small die area goal, as it must"

# Scan chains, groups and lockups against the chain description
CHAINS ?= $(RESULTS)/scan_chains.txt
check-chains: gpl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_chains.tcl RUN_LOG_NAME_STEM=check_chains \
	  CHECK_ODB=$(PLACED) CHECK_CHAINS=$(CHAINS)

# Spare clusters, their cells by kind and the farthest register from them
SPARE_ODB ?= $(PLACED)
spare-report: gpl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report SPARE_ODB=$(SPARE_ODB)

# Show the spare report failing on a spare in use with an open input. Its
# input is a metal-only change's database, in which a spare is in use, so it
# runs with the change at commit f82830f and not in make signoff.
spare-report-selftest: $(ROUTED_STAGE)
	@mkdir -p $(SELFTEST)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/spare_used_undriven.tcl RUN_LOG_NAME_STEM=selftest_spare_build \
	  SELFTEST_IN=$(ROUTED) SELFTEST_OUT=$(SELFTEST)/spare_undriven.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=selftest_spare_check \
	  SPARE_ODB=$(SELFTEST)/spare_undriven.odb > $(SELFTEST)/spare.log 2>&1
	grep -q 'is used but not driven' $(SELFTEST)/spare.log
	@grep -h '^FAIL  spares\|used but not driven' $(SELFTEST)/spare.log
	@echo "spare-report-selftest: the report failed on the spare in use with an open input, as it must"

# Show the chain check failing with one lockup removed and one misclocked,
# and with a register bypassed and a spare flop clocked but left unchained
check-chains-selftest: gpl
	@mkdir -p $(SELFTEST)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/chains_broken_crossing.tcl RUN_LOG_NAME_STEM=selftest_chains_build \
	  SELFTEST_IN=$(PLACED) SELFTEST_OUT=$(SELFTEST)/chains_broken.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_chains.tcl RUN_LOG_NAME_STEM=selftest_chains_check \
	  CHECK_ODB=$(SELFTEST)/chains_broken.odb CHECK_CHAINS=$(RESULTS)/scan_chains.txt > $(SELFTEST)/chains.log 2>&1
	grep -q 'groups 0 to 1 with 0 lockups' $(SELFTEST)/chains.log
	grep -q 'scan_chain12_lockup1: clocked by 2, not by launching group 3' $(SELFTEST)/chains.log
	grep -q '^FAIL  crossings ' $(SELFTEST)/chains.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/chains_register_left_out.tcl RUN_LOG_NAME_STEM=selftest_left_out_build \
	  SELFTEST_IN=$(PLACED) SELFTEST_OUT=$(SELFTEST)/chains_left_out.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_chains.tcl RUN_LOG_NAME_STEM=selftest_left_out_check \
	  CHECK_ODB=$(SELFTEST)/chains_left_out.odb CHECK_CHAINS=$(RESULTS)/scan_chains.txt > $(SELFTEST)/left_out.log 2>&1
	grep -q '^FAIL  registers_on_chains .*missing.*lane0/' $(SELFTEST)/left_out.log
	grep -q '^FAIL  registers_on_chains .*missing.*spare_.*_flop0' $(SELFTEST)/left_out.log
	grep -q '^PASS  spare_flops ' $(SELFTEST)/left_out.log
	@grep -h '^FAIL  registers_on_chains\|^PASS  spare_flops' $(SELFTEST)/left_out.log
	@echo "check-chains-selftest: the check failed on the removed and the misclocked lockup, on the bypassed register and on the clocked spare flop, as it must"

# Clock tree and hold buffers on the final database. The tree is measured
# with the final extraction when ROUTED_SPEF names one.
ROUTED ?= $(RESULTS)/6_final.odb
ROUTED_SPEF ?= $(RESULTS)/6_final.spef
ROUTED_NETLIST ?= $(RESULTS)/6_final.v
ROUTED_CHAINS ?= $(RESULTS)/scan_chains.txt
ROUTED_STAGE ?= finish
check-clock-tree: $(ROUTED_STAGE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree \
	  CLOCK_ODB=$(ROUTED) CLOCK_SPEF=$(ROUTED_SPEF) CLOCK_SDC=$(CURDIR)/constraints/fac_slice.sdc

# Show the clock tree check failing with four delay cells ahead of a clock gate
check-clock-tree-selftest: cts
	@mkdir -p $(SELFTEST)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=selftest_clock_tree \
	  CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_SPEF= CLOCK_SDC=$(CURDIR)/constraints/fac_slice.sdc \
	  CLOCK_CASE=$(CURDIR)/tests/cases/clock_tree_late_gate.tcl > $(SELFTEST)/clock_tree.log 2>&1
	grep -q '^FAIL  skew ' $(SELFTEST)/clock_tree.log
	@grep '^FAIL' $(SELFTEST)/clock_tree.log
	@echo "check-clock-tree-selftest: the check failed on the delayed clock gate, as it must"

# Clock tree by segment on any database: the final one with its extraction
# by default, or with CLOCK_ESTIMATE=placement or global_routing in place of
# a SPEF. It builds nothing, so name a database that exists.
CLOCK_ODB ?= $(ROUTED)
CLOCK_SPEF ?= $(ROUTED_SPEF)
CLOCK_ESTIMATE ?=
CLOCK_LOG ?= clock_segments
clock-segments:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_segments.tcl RUN_LOG_NAME_STEM=$(CLOCK_LOG) \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(if $(CLOCK_ESTIMATE),,$(CLOCK_SPEF)) CLOCK_ESTIMATE=$(CLOCK_ESTIMATE) \
	  CLOCK_SDC=$(CURDIR)/constraints/fac_slice.sdc

# Show the segment report failing on a SPEF that is not there
clock-segments-selftest: cts
	@mkdir -p $(SELFTEST)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_segments.tcl RUN_LOG_NAME_STEM=selftest_clock_segments \
	  CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_SPEF=$(SELFTEST)/missing.spef CLOCK_ESTIMATE= \
	  CLOCK_SDC=$(CURDIR)/constraints/fac_slice.sdc > $(SELFTEST)/clock_segments.log 2>&1
	grep -q '^FAIL  setup: cannot read .*missing.spef' $(SELFTEST)/clock_segments.log
	@grep '^FAIL' $(SELFTEST)/clock_segments.log
	@echo "clock-segments-selftest: the report failed on the missing SPEF, as it must"

# Setup and hold into and out of the memories at both corners, with the
# room that they leave to move the memory clock pins. It builds nothing.
MEMORY_ODB ?= $(ROUTED)
MEMORY_SPEF_SLOW ?= $(ROUTED_SPEF)
MEMORY_SPEF_FAST ?= $(ROUTED_SPEF)
memory-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/memory_timing.tcl RUN_LOG_NAME_STEM=memory_timing_$(MODE) \
	  MEMORY_ODB=$(MEMORY_ODB) MEMORY_SPEF_SLOW=$(MEMORY_SPEF_SLOW) MEMORY_SPEF_FAST=$(MEMORY_SPEF_FAST) MEMORY_MODE=$(MODE) \
	  MEMORY_SDC=$(CURDIR)/constraints/fac_slice.sdc

# Show the memory timing report failing on a SPEF that is not there
memory-timing-selftest: cts
	@mkdir -p $(SELFTEST)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/memory_timing.tcl RUN_LOG_NAME_STEM=selftest_memory_timing \
	  MEMORY_ODB=$(RESULTS)/4_cts.odb MEMORY_SPEF_SLOW=$(SELFTEST)/missing.spef MEMORY_SPEF_FAST=$(SELFTEST)/missing.spef \
	  MEMORY_MODE=func MEMORY_SDC=$(CURDIR)/constraints/fac_slice.sdc > $(SELFTEST)/memory_timing.log 2>&1
	grep -q '^FAIL  setup: cannot read .*missing.spef' $(SELFTEST)/memory_timing.log
	@grep '^FAIL' $(SELFTEST)/memory_timing.log
	@echo "memory-timing-selftest: the report failed on the missing SPEF, as it must"

check-hold-area: $(ROUTED_STAGE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_hold_area.tcl RUN_LOG_NAME_STEM=check_hold_area HOLD_ODB=$(ROUTED)

# Show the hold area check failing with delay cells added under hold repair's names
check-hold-area-selftest: cts
	@mkdir -p $(SELFTEST)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_hold_area.tcl RUN_LOG_NAME_STEM=selftest_hold_area \
	  HOLD_ODB=$(RESULTS)/4_cts.odb HOLD_CASE=$(CURDIR)/tests/cases/hold_area_padded.tcl > $(SELFTEST)/hold_area.log 2>&1
	grep -q '^FAIL  hold_area ' $(SELFTEST)/hold_area.log
	@grep '^FAIL' $(SELFTEST)/hold_area.log
	@echo "check-hold-area-selftest: the check failed on the padded database, as it must"

# Four-state reset check on the RTL, the synthesized and the final netlist
xcheck:
	scripts/reset_xcheck.sh

xcheck-netlist: synth
	scripts/reset_xcheck.sh --netlist $(RESULTS)/1_2_yosys.v

xcheck-final: $(ROUTED_STAGE)
	scripts/reset_xcheck.sh --final $(ROUTED_NETLIST)

# Show the reset check failing with the reset of lane 0 tied off and with
# the live stream held idle
xcheck-selftest: synth
	scripts/reset_xcheck.sh --selftest tests/cases/xcheck_lane0_no_reset.sed --netlist $(RESULTS)/1_2_yosys.v
	scripts/reset_xcheck.sh --selftest tests/cases/xcheck_live_valid_stuck.sed --netlist $(RESULTS)/1_2_yosys.v

xcheck-final-selftest: $(ROUTED_STAGE)
	scripts/reset_xcheck.sh --selftest tests/cases/xcheck_final_lane0_no_reset.sed --final $(ROUTED_NETLIST)
	scripts/reset_xcheck.sh --selftest tests/cases/xcheck_live_valid_stuck.sed --final $(ROUTED_NETLIST)

# Stagger of the shift group clocks
STAGGER_NETLIST ?= $(RESULTS)/1_2_yosys.v
stagger: synth
	STAGGER_NETLIST=$(STAGGER_NETLIST) sta -no_splash -exit scripts/check_stagger.tcl

# Stagger at the registers of the final database, through the tree
STAGGER_SPEF_SLOW ?= $(ROUTED_SPEF)
STAGGER_SPEF_FAST ?= $(ROUTED_SPEF)
stagger-routed: $(ROUTED_STAGE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_stagger.tcl RUN_LOG_NAME_STEM=check_stagger \
	  STAGGER_ODB=$(ROUTED) STAGGER_AT=registers STAGGER_SPEF_SLOW=$(STAGGER_SPEF_SLOW) STAGGER_SPEF_FAST=$(STAGGER_SPEF_FAST)

# Show the stagger check failing on a short and on a heavily loaded delay line
stagger-selftest: synth
	@mkdir -p $(SELFTEST)
	! STAGGER_NETLIST=$(STAGGER_NETLIST) STAGGER_CASE=tests/cases/stagger_short_delay.tcl \
	  sta -no_splash -exit scripts/check_stagger.tcl > $(SELFTEST)/stagger_short.log 2>&1
	grep -q '^FAIL  gap_01_fast ' $(SELFTEST)/stagger_short.log
	! STAGGER_NETLIST=$(STAGGER_NETLIST) STAGGER_CASE=tests/cases/stagger_heavy_delay.tcl \
	  sta -no_splash -exit scripts/check_stagger.tcl > $(SELFTEST)/stagger_heavy.log 2>&1
	grep -q '^FAIL  gap_12_slow ' $(SELFTEST)/stagger_heavy.log
	@grep -h '^FAIL' $(SELFTEST)/stagger_short.log $(SELFTEST)/stagger_heavy.log
	@echo "stagger-selftest: the check failed on the short and on the loaded delay line, as it must"

# Static drop of each rail at 1.25 times the power of shift and of the two
# sweeps, the records-only sweep and the sweep with unload, whose activity
# is taken from a gate-level run of the synthesized netlist. It reads the
# tree database by default, and IR_ODB=$(ROUTED) IR_SPEF=$(ROUTED_SPEF)
# checks the final one. It runs at the slow corner, where the hot metal
# gives the largest drop although the power is lower than at the fast
# corner. IR_CORNER takes a list of corners, and IR_SPEF_SLOW, IR_SPEF_TYP
# and IR_SPEF_FAST give each its own extraction. Each workload and corner
# runs in an OpenROAD session of its own on two threads, IR_JOBS sessions
# at a time. Reports and drop maps go to IR_OUT. SYNTH_STAGE= and
# CTS_STAGE= skip the flow stages when their results are already in place.
IR_WORK = $(FLOW_WORK)/checks/ir
IR_ODB ?= $(RESULTS)/4_cts.odb
IR_SPEF ?=
IR_SPEF_SLOW ?= $(IR_SPEF)
IR_SPEF_TYP ?= $(IR_SPEF)
IR_SPEF_FAST ?= $(IR_SPEF)
IR_CORNER ?= slow
IR_WORKLOADS ?= shift records unload
IR_JOBS ?= 2
IR_ACTIVITY = $(IR_WORK)/activity
IR_OUT ?= $(IR_WORK)/reports
SYNTH_STAGE ?= synth
CTS_STAGE ?= cts

ir-activity: $(SYNTH_STAGE)
	python3 scripts/ir_activity.py --netlist $(RESULTS)/1_2_yosys.v --out $(IR_ACTIVITY)

check-ir: ir-activity
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_ir.tcl RUN_LOG_NAME_STEM=check_ir \
	  IR_ODB=$(IR_ODB) IR_SPEF=$(IR_SPEF) IR_SPEF_SLOW=$(IR_SPEF_SLOW) IR_SPEF_TYP=$(IR_SPEF_TYP) \
	  IR_SPEF_FAST=$(IR_SPEF_FAST) IR_CORNER="$(IR_CORNER)" IR_WORKLOADS="$(IR_WORKLOADS)" IR_JOBS=$(IR_JOBS) \
	  IR_ACTIVITY=$(IR_ACTIVITY) IR_OUT=$(IR_OUT)

# Show the check failing on taps crowded into one corner, a missing
# database, a dump without a window, a grid cut below its taps, a tap that
# is no number, a records window with unload beats, an unload window
# without them, a tech LEF without resistances and a voltage file that
# cannot be read
IR_SELFTEST = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_ir.tcl IR_ODB=$(RESULTS)/4_cts.odb IR_WORKLOADS=shift \
  IR_CORNER=slow IR_JOBS=1
check-ir-selftest: $(CTS_STAGE)
	@mkdir -p $(SELFTEST)
	! $(IR_SELFTEST) RUN_LOG_NAME_STEM=selftest_ir_corner IR_TAPS=$(CURDIR)/tests/cases/ir_taps_one_corner.toml \
	  IR_OUT=$(SELFTEST)/ir_corner > $(SELFTEST)/ir_corner.log 2>&1
	grep -q '^FAIL  shift_VDD ' $(SELFTEST)/ir_corner.log
	grep -q '^FAIL  shift_VSS ' $(SELFTEST)/ir_corner.log
	grep -q '^VDD .* FAIL$$' $(SELFTEST)/ir_corner/ir_shift_slow.rpt
	test -s $(SELFTEST)/ir_corner/ir_shift_slow_VDD.png
	! $(IR_SELFTEST) RUN_LOG_NAME_STEM=selftest_ir_missing IR_ODB=$(SELFTEST)/ir_missing.odb \
	  IR_OUT=$(SELFTEST)/ir_missing > $(SELFTEST)/ir_missing.log 2>&1
	grep -q '^FAIL  setup: cannot read .*ir_missing.odb' $(SELFTEST)/ir_missing.log
	grep -q '^shift    slow   no result' $(SELFTEST)/ir_missing/ir_summary.rpt
	! $(IR_SELFTEST) RUN_LOG_NAME_STEM=selftest_ir_window IR_WORKLOADS=records \
	  IR_VCD_RECORDS=$(CURDIR)/tests/cases/ir_window_empty.vcd IR_OUT=$(SELFTEST)/ir_window > $(SELFTEST)/ir_window.log 2>&1
	grep -q 'holds no records window' $(SELFTEST)/ir_window.log
	! $(IR_SELFTEST) RUN_LOG_NAME_STEM=selftest_ir_grid IR_CASE=$(CURDIR)/tests/cases/ir_grid_error.tcl \
	  IR_OUT=$(SELFTEST)/ir_grid > $(SELFTEST)/ir_grid.log 2>&1
	grep -q '^FAIL  setup: analyze_power_grid -net VDD' $(SELFTEST)/ir_grid.log
	! $(IR_SELFTEST) RUN_LOG_NAME_STEM=selftest_ir_tap IR_TAPS=$(CURDIR)/tests/cases/ir_taps_unparsed.toml \
	  IR_OUT=$(SELFTEST)/ir_tap > $(SELFTEST)/ir_tap.log 2>&1
	grep -q 'cannot read tap .* of VDD' $(SELFTEST)/ir_tap.log
	python3 scripts/ir_activity.py --check-window unload tests/cases/ir_window_with_unload.vcd > $(SELFTEST)/ir_beats.log 2>&1
	! python3 scripts/ir_activity.py --check-window records tests/cases/ir_window_with_unload.vcd \
	  >> $(SELFTEST)/ir_beats.log 2>&1
	grep -q 'holds no records window: 3 record transfers and 3 unload beats' $(SELFTEST)/ir_beats.log
	! $(IR_SELFTEST) RUN_LOG_NAME_STEM=selftest_ir_unload IR_WORKLOADS=unload \
	  IR_VCD_UNLOAD=$(CURDIR)/tests/cases/ir_window_no_unload.vcd IR_OUT=$(SELFTEST)/ir_unload > $(SELFTEST)/ir_unload.log 2>&1
	grep -q '^FAIL  setup: unload activity: the dump holds no unload window: 3 record transfers and 0 unload beats' \
	  $(SELFTEST)/ir_unload.log
	! $(IR_SELFTEST) RUN_LOG_NAME_STEM=selftest_ir_lef IR_TECH_LEF=$(CURDIR)/tests/cases/ir_tech_no_resistance.lef \
	  IR_OUT=$(SELFTEST)/ir_lef > $(SELFTEST)/ir_lef.log 2>&1
	grep -q '^FAIL  setup: .*ir_tech_no_resistance.lef gives no resistance for ' $(SELFTEST)/ir_lef.log
	! python3 scripts/ir_map.py --voltages tests/cases/ir_voltages_unparsed.csv --net VDD --supply 1.08 --limit 0.0216 \
	  --layout tests/cases/ir_map_layout.txt --title selftest --out $(SELFTEST)/ir_map.png > $(SELFTEST)/ir_map.log 2>&1
	grep -q '^FAIL  cannot read ".*" in tests/cases/ir_voltages_unparsed.csv' $(SELFTEST)/ir_map.log
	@grep -h '^FAIL' $(SELFTEST)/ir_corner.log $(SELFTEST)/ir_missing.log $(SELFTEST)/ir_window.log \
	  $(SELFTEST)/ir_grid.log $(SELFTEST)/ir_tap.log $(SELFTEST)/ir_beats.log $(SELFTEST)/ir_unload.log \
	  $(SELFTEST)/ir_lef.log $(SELFTEST)/ir_map.log
	@echo "check-ir-selftest: the check failed on each bad input, as it must"

# Bench runs on a netlist in Icarus, NETLIST may be a flow database
NETLIST ?= $(RESULTS)/1_2_yosys.v
GATESIM_RUNS ?=
gatesim: synth
	scripts/gatesim.sh $(if $(GATESIM_RUNS),--runs "$(GATESIM_RUNS)") $(NETLIST)

# The memory BIST runs of the bench on the final netlist
gatesim-final: $(ROUTED_STAGE)
	scripts/gatesim.sh --runs "test=bist test=bist,plant_fault=bank5" $(ROUTED)

# Show the gate-level check failing on a bist_fail flop with its D input open
gatesim-selftest: synth
	scripts/gatesim.sh --selftest $(RESULTS)/1_2_yosys.v

# scan_enable against its window at the port, at both corners
SCAN_ENABLE_SPEF_SLOW ?= $(ROUTED_SPEF)
SCAN_ENABLE_SPEF_FAST ?= $(ROUTED_SPEF)
check-scan-enable: $(ROUTED_STAGE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_enable.tcl RUN_LOG_NAME_STEM=check_scan_enable \
	  SCAN_ENABLE_ODB=$(ROUTED) SCAN_ENABLE_SDC=$(CURDIR)/constraints/fac_slice.sdc \
	  SCAN_ENABLE_SPEF_SLOW=$(SCAN_ENABLE_SPEF_SLOW) SCAN_ENABLE_SPEF_FAST=$(SCAN_ENABLE_SPEF_FAST)

# Show the scan_enable check failing on a slow net, on a late window, on a
# slow group 3 launch into group 1 in the shift to capture transition and on
# a clock gate whose test enable is low in shift
check-scan-enable-selftest: cts
	@mkdir -p $(SELFTEST)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_enable.tcl RUN_LOG_NAME_STEM=selftest_scan_enable_net \
	  SCAN_ENABLE_ODB=$(RESULTS)/4_cts.odb SCAN_ENABLE_SDC=$(CURDIR)/constraints/fac_slice.sdc \
	  SCAN_ENABLE_CASE=$(CURDIR)/tests/cases/scan_enable_slow_net.tcl > $(SELFTEST)/scan_enable_net.log 2>&1
	test $$(grep -c '^FAIL  setup_latch1 ' $(SELFTEST)/scan_enable_net.log) -eq 2
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_enable.tcl RUN_LOG_NAME_STEM=selftest_scan_enable_window \
	  SCAN_ENABLE_ODB=$(RESULTS)/4_cts.odb SCAN_ENABLE_SDC=$(CURDIR)/constraints/fac_slice.sdc \
	  SCAN_ENABLE_CASE=$(CURDIR)/tests/cases/scan_enable_late_window.tcl > $(SELFTEST)/scan_enable_window.log 2>&1
	test $$(grep -c '^FAIL  setup_latch1 ' $(SELFTEST)/scan_enable_window.log) -eq 2
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_enable.tcl RUN_LOG_NAME_STEM=selftest_scan_enable_transition \
	  SCAN_ENABLE_ODB=$(RESULTS)/4_cts.odb SCAN_ENABLE_SDC=$(CURDIR)/constraints/fac_slice.sdc \
	  SCAN_ENABLE_CASE=$(CURDIR)/tests/cases/scan_enable_slow_transition.tcl > $(SELFTEST)/scan_enable_transition.log 2>&1
	test $$(grep -c '^FAIL  setup_g3_g1 ' $(SELFTEST)/scan_enable_transition.log) -eq 2
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_enable.tcl RUN_LOG_NAME_STEM=selftest_scan_enable_gate \
	  SCAN_ENABLE_ODB=$(RESULTS)/4_cts.odb SCAN_ENABLE_SDC=$(CURDIR)/constraints/fac_slice.sdc \
	  SCAN_ENABLE_CASE=$(CURDIR)/tests/cases/clock_gate_test_enable_low.tcl > $(SELFTEST)/scan_enable_gate.log 2>&1
	test $$(grep -c '^FAIL  gates_in_shift ' $(SELFTEST)/scan_enable_gate.log) -eq 2
	@grep -h '^FAIL  setup_latch1\|^FAIL  setup_g3_g1 \|^FAIL  gates_in_shift ' $(SELFTEST)/scan_enable_net.log \
	  $(SELFTEST)/scan_enable_window.log $(SELFTEST)/scan_enable_transition.log $(SELFTEST)/scan_enable_gate.log
	@echo "check-scan-enable-selftest: the check failed on the slow net, the late window, the slow group 3 launch and the gate with its test enable low, as it must"

# Shift of the final netlist with delays at both corners, through every chain
shift-sim: $(ROUTED_STAGE)
	python3 scripts/shift_sim.py --odb $(ROUTED) --spef $(ROUTED_SPEF) --chains $(ROUTED_CHAINS) \
	  --work $(FLOW_WORK)/checks/shift_sim

# Show the shift simulation failing on each bad input. It runs on the tree
# database at the fast corner, where the unchanged design passes.
shift-sim-selftest: cts
	python3 scripts/shift_sim.py --selftest --odb $(RESULTS)/4_cts.odb --spef "" --chains $(RESULTS)/scan_chains.txt \
	  --corners fast --variants 1 --work $(FLOW_WORK)/checks/shift_sim_selftest

# Every check of the project's own, each on a bad input that it must reject
selftest: selftest-placed check-clock-tree-selftest clock-segments-selftest memory-timing-selftest check-hold-area-selftest check-ir-selftest gatesim-selftest check-scan-enable-selftest

# The self-tests that need no more than the placed database, for CI
selftest-placed: check-floorplan-selftest check-chains-selftest xcheck-selftest stagger-selftest

# Constraints and taps in every mode, on the placed database
early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out build/signoff/early -j 8

# Placed timing in one mode and the placement picture, for the run records
MODE ?= func
IMAGE ?= build/flow/place.png
timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(MODE) \
	  TIMING_ODB=$(PLACED) TIMING_MODE=$(MODE)

place-image:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_image.tcl RUN_LOG_NAME_STEM=place_image \
	  IMAGE_ODB=$(PLACED) IMAGE_PNG=$(abspath $(IMAGE))

# Hand-off views of the final database in build/views, each read back by
# the tool that will use it. Every step runs even when one before it fails.
# VIEWS_STEPS may name fewer groups, and the steps left out are listed.
# The SPEF files are the sign-off run's own extraction.
VIEWS = $(CURDIR)/build/views
VIEWS_WORK = $(FLOW_WORK)/checks/views
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_CHAINS ?= $(ROUTED_CHAINS)
VIEWS_SPEF_SLOW ?= $(firstword $(wildcard $(CURDIR)/$(SIGNOFF_OUT)/parasitics/*slow*.spef))
VIEWS_SPEF_FAST ?= $(firstword $(wildcard $(CURDIR)/$(SIGNOFF_OUT)/parasitics/*fast*.spef))
VIEWS_IR ?= $(IR_OUT)
VIEWS_STEPS ?= write gds layout lvs sdc liberty spef ir
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_SETTINGS = VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_ODB=$(ROUTED) \
  VIEWS_SDC=$(CURDIR)/constraints/fac_slice.sdc VIEWS_TAPS=$(CURDIR)/$(SIGNOFF_CONFIG) VIEWS_CHAINS=$(VIEWS_CHAINS) \
  VIEWS_SPEF_SLOW=$(VIEWS_SPEF_SLOW) VIEWS_SPEF_FAST=$(VIEWS_SPEF_FAST)
VIEWS_OPENROAD = $(ORFS) run NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/views.tcl $(VIEWS_SETTINGS)
VIEWS_STA = env $(VIEWS_SETTINGS) sta -no_splash -exit $(CURDIR)/scripts/views.tcl
VIEWS_CHECK = $(VIEWS_PYTHON) $(CURDIR)/scripts/views_check.py --views $(VIEWS) --work $(VIEWS_WORK)
views: $(ROUTED_STAGE)
	@rm -rf $(VIEWS) $(VIEWS_WORK); mkdir -p $(VIEWS) $(VIEWS_WORK); status=0; \
	step() { group=$$1; name=$$2; shift 2; \
	  case " $(VIEWS_STEPS) " in *" $$group "*) ;; \
	    *) echo "views: SKIP $$name"; echo "SKIP $$name 0" >> $(VIEWS_WORK)/steps.txt; return;; esac; \
	  echo "views: $$name"; start=$$(date +%s); \
	  if "$$@" > $(VIEWS_WORK)/$$name.log 2>&1 && grep -q "^views [a-z_]*: PASS" $(VIEWS_WORK)/$$name.log; then \
	    verdict=PASS; else verdict=FAIL; status=1; fi; \
	  grep -h '^\(PASS\|FAIL\|NOTE\)  ' $(VIEWS_WORK)/$$name.log; \
	  echo "views: $$verdict $$name ($$(( $$(date +%s) - start )) s)"; \
	  echo "$$verdict $$name $$(( $$(date +%s) - start ))" >> $(VIEWS_WORK)/steps.txt; }; \
	step write layout $(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=views_layout VIEWS_STEP=layout; \
	step gds gds $(VIEWS_CHECK) gds --gds $(VIEWS_GDS) --odb $(ROUTED); \
	step layout check_layout $(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=views_check_layout VIEWS_STEP=check_layout; \
	step lvs check_lvs $(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=views_check_lvs VIEWS_STEP=check_lvs; \
	for mode in func bist shift capture; do \
	  step sdc sdc_$$mode $(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=views_sdc_$$mode VIEWS_STEP=sdc VIEWS_MODE=$$mode; \
	  step sdc check_sdc_$$mode env VIEWS_STEP=check_sdc VIEWS_MODE=$$mode $(VIEWS_STA); \
	done; \
	for model in "func slow" "func fast" "shift slow" "shift fast"; do set -- $$model; \
	  step liberty model_$$1_$$2 $(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=views_model_$$1_$$2 VIEWS_STEP=model \
	    VIEWS_MODE=$$1 VIEWS_CORNER=$$2; \
	  step liberty check_liberty_$$1_$$2 env VIEWS_STEP=check_liberty VIEWS_MODE=$$1 VIEWS_CORNER=$$2 $(VIEWS_STA); \
	done; \
	step liberty model_check env VIEWS_STEP=model_check $(VIEWS_STA); \
	for corner in slow fast; do \
	  step spef check_spef_$$corner env VIEWS_STEP=check_spef VIEWS_CORNER=$$corner $(VIEWS_STA); \
	done; \
	step ir ir $(VIEWS_CHECK) ir --from $(VIEWS_IR); \
	$(VIEWS_CHECK) readme --odb $(ROUTED) --gds $(VIEWS_GDS) --spef-slow "$(VIEWS_SPEF_SLOW)" \
	  --spef-fast "$(VIEWS_SPEF_FAST)" --chains $(VIEWS_CHAINS) --ir $(VIEWS_IR) || status=1; \
	skipped=$$(grep -c '^SKIP' $(VIEWS_WORK)/steps.txt); \
	if [ $$status -ne 0 ]; then grep '^FAIL' $(VIEWS_WORK)/steps.txt | sed 's/^/views: /'; echo "views: FAIL"; \
	elif [ $$skipped -ne 0 ]; then echo "views: PARTIAL, every step run passed, $$skipped left out by VIEWS_STEPS"; \
	else echo "views: PASS"; fi; \
	exit $$status

# Show the views failing on a missing fast SPEF and on a truncated LEF
views-selftest: $(ROUTED_STAGE)
	@mkdir -p $(SELFTEST)
	! $(MAKE) --no-print-directory views ROUTED_STAGE= VIEWS=$(SELFTEST)/views VIEWS_WORK=$(SELFTEST)/views_work \
	  VIEWS_STEPS="write spef" VIEWS_SPEF_FAST=$(SELFTEST)/views_missing.spef > $(SELFTEST)/views_spef.log 2>&1
	grep -q '^views: PASS check_spef_slow' $(SELFTEST)/views_spef.log
	grep -q '^FAIL  setup: cannot read .*views_missing.spef' $(SELFTEST)/views_spef.log
	grep -q '^views: FAIL check_spef_fast' $(SELFTEST)/views_spef.log
	head -n 2000 $(SELFTEST)/views/lef/fac_slice.lef > $(SELFTEST)/views_truncated.lef
	! $(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=selftest_views_lef \
	  VIEWS_DIR=$(SELFTEST)/views VIEWS_WORK=$(SELFTEST)/views_work VIEWS_STEP=check_layout \
	  VIEWS_LEF=$(SELFTEST)/views_truncated.lef > $(SELFTEST)/views_lef.log 2>&1
	grep -q '^FAIL  setup: abstract: ODB-0292' $(SELFTEST)/views_lef.log
	@grep -h '^FAIL' $(SELFTEST)/views_spef.log $(SELFTEST)/views_lef.log
	@echo "views-selftest: the views failed on the missing SPEF and on the truncated LEF, as they must"

# The flow's open-net scan of an extraction (scripts/spef_open_nets.py, read
# by flow/eco.tcl after each repair round) fails on a net split in two and on
# a file that ends inside a net, and passes the joined net
spef-open-selftest:
	@mkdir -p $(SELFTEST_LOCAL)
	python3 scripts/spef_open_nets.py tests/cases/spef_open_net.spef > $(SELFTEST_LOCAL)/spef_open.log; test $$? -eq 1
	grep -q '^spef-open: 1 nets open of 2$$' $(SELFTEST_LOCAL)/spef_open.log
	grep -q '^spef-open: open open_net 3 pins in 2 parts' $(SELFTEST_LOCAL)/spef_open.log
	! grep -q 'open joined_net' $(SELFTEST_LOCAL)/spef_open.log
	python3 scripts/spef_open_nets.py tests/cases/spef_truncated.spef > $(SELFTEST_LOCAL)/spef_truncated.log; test $$? -eq 2
	grep -q '^spef-open: FAIL .* ends inside net' $(SELFTEST_LOCAL)/spef_truncated.log
	@echo "spef-open-selftest: the scan failed on the split net and on the truncated file, as it must"

# Models and cases
model:
	scripts/run_models.sh

cases:
	python3 model/gen_cases.py

# Mutants of the suppress_new logic, each against every bench run. The
# sign-off draw may miss these lines, so every one is tried here.
suppress-mutants:
	python3 scripts/bench_probe.py --out build/bench_probe/mutants mutants

# Show the probe failing with the suppress run left out, on mutants that no
# other run can see
suppress-mutants-selftest:
	@mkdir -p build/bench_probe
	! python3 scripts/bench_probe.py --out build/bench_probe/selftest mutants --leave-out +test=suppress \
	  --only fac_control.written_bit_stuck_0 --only fac_control.reset_lost > build/bench_probe/selftest.log 2>&1
	grep -q '^bench_probe: SURVIVED fac_control.written_bit_stuck_0' build/bench_probe/selftest.log
	grep -q '^bench_probe: SURVIVED fac_control.reset_lost' build/bench_probe/selftest.log
	@grep '^bench_probe: \(SURVIVED\|FAIL\)' build/bench_probe/selftest.log
	@echo "suppress-mutants-selftest: the probe failed without the suppress run, as it must"

# Cases of bench findings, outside the sign-off bench: the split pairs after a
# bank conflict, and one run for each dispatch fault whose cases the sign-off
# runs also hold
bench-findings:
	python3 scripts/bench_probe.py --out build/bench_probe/findings runs +test=pair_backlog_address +test=pair_backlog_slots \
	  +test=stalled_status +test=control_latency +test=other_bank +test=split_pairs +test=same_age_words

# What CI runs on every landing
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 8
	$(MAKE) bench-findings
	$(MAKE) spef-open-selftest
	$(MAKE) gpl
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-chains
	$(MAKE) stagger
	$(MAKE) xcheck
	$(MAKE) xcheck-netlist
	$(MAKE) selftest-placed

# Layout picture of the final database, for the run records
LAYOUT_IMAGE ?= build/flow/final.png
layout-image:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_image.tcl RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_ODB=$(ROUTED) IMAGE_PNG=$(abspath $(LAYOUT_IMAGE))

# The whole sign-off: the flow to GDS, the sign-off command on every check,
# mode and corner, and the project's own checks. Every step runs even when
# one before it fails. The sign-off command runs in the background (its
# output in $(SIGNOFF_OUT).log, printed when it ends) while the checks that
# read only the flow's results run one after another beside it; the checks
# of the tree, the stagger and the scan_enable window then read the sign-off
# run's own extraction at each corner. The checks run with ROUTED_STAGE
# empty: ORFS's finish copies the merged GDS to 6_final.gds again on every
# call, and in run r19 the checks made that copy while the sign-off command
# was running.
SIGNOFF_OUT ?= build/signoff/full
# Pass SIGNOFF_ARGS=--record to renew runs/signoff.csv from this run.
SIGNOFF_ARGS ?=
signoff: finish
	@status=0; mkdir -p $(dir $(SIGNOFF_OUT)); rm -f $(SIGNOFF_OUT).log; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_ARGS) > $(SIGNOFF_OUT).log 2>&1 & pid=$$!; \
	for check in "check-floorplan PLACED=$(RESULTS)/3_place.odb" "check-chains PLACED=$(ROUTED) CHAINS=$(ROUTED_CHAINS)" \
	  "check-hold-area" xcheck xcheck-netlist xcheck-final "check-ir IR_ODB=$(ROUTED) IR_SPEF=$(ROUTED_SPEF)" gatesim-final \
	  shift-sim \
	  "spare-report SPARE_ODB=$(ROUTED)"; do \
	  if $(MAKE) --no-print-directory $$check ROUTED_STAGE=; then echo "signoff: PASS $$check"; \
	  else echo "signoff: FAIL $$check"; status=1; fi; \
	done; \
	if wait $$pid; then echo "signoff: PASS signoff run"; else echo "signoff: FAIL signoff run"; status=1; fi; \
	cat $(SIGNOFF_OUT).log; \
	slow=$$(ls $(CURDIR)/$(SIGNOFF_OUT)/parasitics/*slow*.spef 2>/dev/null | head -1); \
	fast=$$(ls $(CURDIR)/$(SIGNOFF_OUT)/parasitics/*fast*.spef 2>/dev/null | head -1); \
	if [ -z "$$slow" ] || [ -z "$$fast" ]; then \
	  echo "signoff: FAIL no parasitics from the sign-off run, the tree, stagger and scan_enable checks read 6_final.spef"; \
	  status=1; slow=$(ROUTED_SPEF); fast=$(ROUTED_SPEF); fi; \
	for check in "check-clock-tree ROUTED_SPEF=$$slow" "stagger-routed STAGGER_SPEF_SLOW=$$slow STAGGER_SPEF_FAST=$$fast" \
	  "check-scan-enable SCAN_ENABLE_SPEF_SLOW=$$slow SCAN_ENABLE_SPEF_FAST=$$fast"; do \
	  if $(MAKE) --no-print-directory $$check ROUTED_STAGE=; then echo "signoff: PASS $$check"; \
	  else echo "signoff: FAIL $$check"; status=1; fi; \
	done; \
	exit $$status
