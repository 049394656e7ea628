# csw_chip flow stages

SHELL := /bin/bash

export FLOW_DIR := flow
export FLOW_BUILD := build/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TMPDIR := /tmp

BUILD := $(FLOW_BUILD)
OPENROAD := openroad -no_init -no_splash -exit
PYTHON := $(or $(PYTHON_EXE),python3)
SDC := $(wildcard constraints/*.sdc)
SETUP := flow/setup.tcl flow/settings.tcl

# Sources from design.json, else every file in rtl/, else the chip top over
# a stand-in core kept in the build folder (STUB=1 forces it)
STUB_FILES := $(addprefix rtl/,csw_pkg.sv csw_clock_gate.sv csw_clock_mux.sv csw_delay_line.sv csw_pad_driver.sv \
  csw_reset_sync.sv csw_sync.sv csw_bist_engine.sv csw_sram_512x32.sv csw_sram_256x32.sv) \
  $(BUILD)/stub/csw_core.sv rtl/csw_chip.sv
ifeq ($(STUB),1)
export RTL_FILES := $(STUB_FILES)
else ifneq ($(wildcard design.json),)
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else ifneq ($(wildcard rtl/csw_core.sv),)
export RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
else
export RTL_FILES := $(STUB_FILES)
endif

# Record the source list, so that a change of list reruns synthesis
SOURCES := $(BUILD)/sources.txt
$(shell mkdir -p $(BUILD); echo "$(RTL_FILES)" | cmp -s - $(SOURCES) || echo "$(RTL_FILES)" > $(SOURCES))

MODES := func shift bist
SDC_LOGS := $(MODES:%=$(BUILD)/sdc_%.log)

.PHONY: synth floorplan scan_replace grid global_place scan_stitch place sdc-check floorplan-check floorplan-check-bad \
  scan-check scan-check-bad scan-check-final scan-check-final-bad clean cts global_route detail_route eco clock_eco clock_route clock_hold final gds \
  density ports ports-bad clocks-check clocks-check-bad

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan_replace: $(BUILD)/2_scan_replace.odb
grid: $(BUILD)/3_grid.odb
global_place: $(BUILD)/4_global_place.odb
scan_stitch: $(BUILD)/4_scan_stitch.odb
place: $(BUILD)/place.odb $(BUILD)/place.png $(SDC_LOGS)
sdc-check: $(SDC_LOGS)
cts: $(BUILD)/5_cts.odb
global_route: $(BUILD)/6_global_route.odb
detail_route: $(BUILD)/7_detail_route.odb
final: $(BUILD)/final.odb $(BUILD)/route.png
gds: $(BUILD)/final.gds

$(BUILD)/1_synth.v: flow/synth.tcl flow/abc.script $(RTL_FILES) $(SOURCES)
	yosys -c flow/synth.tcl > $(BUILD)/1_synth.log 2>&1 || (tail -20 $(BUILD)/1_synth.log; exit 1)
	tail -3 $(BUILD)/synth_stat.rpt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(SETUP) $(SDC)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/2_scan_replace.odb: $(BUILD)/2_floorplan.odb flow/scan_replace.tcl $(SETUP)
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/2_scan_replace.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/3_grid.odb: $(BUILD)/2_scan_replace.odb flow/grid.tcl $(SETUP)
	$(OPENROAD) flow/grid.tcl 2>&1 | tee $(BUILD)/3_grid.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/4_global_place.odb: $(BUILD)/3_grid.odb flow/global_place.tcl $(SETUP) $(SDC)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/4_global_place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/4_scan_stitch.odb: $(BUILD)/4_global_place.odb flow/scan_stitch.tcl $(SETUP) $(SDC)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/4_scan_stitch.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/place.odb: $(BUILD)/4_scan_stitch.odb flow/detail_place.tcl $(SETUP) $(SDC)
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/5_detail_place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/place.png: $(BUILD)/place.odb flow/image.py
	$(PYTHON) flow/image.py $(BUILD)/place.def $@ > $(BUILD)/image.log 2>&1 || (tail $(BUILD)/image.log; exit 1)

# Clock trees, then routing, each stage timed
$(BUILD)/5_cts_func.odb: $(BUILD)/place.odb flow/cts.tcl flow/clock_balance.tcl flow/cts_tx_clock.tcl $(SETUP) $(SDC)
	SECONDS=0; $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/5_cts.log; status=$${PIPESTATUS[0]}; \
	  echo "cts: $$SECONDS s" | tee $(BUILD)/5_cts.time; test $$status -eq 0

# Repair scan shift hold in a session of its own, with the shift mode alone
$(BUILD)/5_cts.odb: $(BUILD)/5_cts_func.odb flow/shift_hold.tcl $(SETUP) $(SDC)
	$(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(BUILD)/5_cts_shift.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/6_1_global_route.odb: $(BUILD)/5_cts.odb flow/global_route.tcl flow/clock_trunk.tcl $(SETUP) $(SDC)
	SECONDS=0; $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/6_global_route.log; status=$${PIPESTATUS[0]}; \
	  echo "global_route: $$SECONDS s" | tee $(BUILD)/6_global_route.time; test $$status -eq 0

$(BUILD)/6_2_global_route_sized.odb: $(BUILD)/6_1_global_route.odb flow/global_route_repair.tcl $(SETUP) $(SDC)
	SECONDS=0; $(OPENROAD) flow/global_route_repair.tcl 2>&1 | tee $(BUILD)/6_global_route_repair.log; status=$${PIPESTATUS[0]}; \
	  echo "global_route_repair: $$SECONDS s" | tee $(BUILD)/6_global_route_repair.time; test $$status -eq 0

# Then buffer the paths that sizing and pin swaps left failing
$(BUILD)/6_3_global_route_buffered.odb: $(BUILD)/6_2_global_route_sized.odb flow/global_route_buffer.tcl $(SETUP) $(SDC)
	SECONDS=0; $(OPENROAD) flow/global_route_buffer.tcl 2>&1 | tee $(BUILD)/6_global_route_buffer.log; status=$${PIPESTATUS[0]}; \
	  echo "global_route_buffer: $$SECONDS s" | tee $(BUILD)/6_global_route_buffer.time; test $$status -eq 0

# Then balance the receive clock's ungated registers on the global routes
$(BUILD)/6_4_clock_rebalanced.odb: $(BUILD)/6_3_global_route_buffered.odb flow/clock_rebalance.tcl $(SETUP) $(SDC)
	SECONDS=0; $(OPENROAD) flow/clock_rebalance.tcl 2>&1 | tee $(BUILD)/6_clock_rebalance.log; status=$${PIPESTATUS[0]}; \
	  echo "clock_rebalance: $$SECONDS s" | tee $(BUILD)/6_clock_rebalance.time; test $$status -eq 0

# Then repair hold on the global routes, before detailed routing
$(BUILD)/6_global_route.odb: $(BUILD)/6_4_clock_rebalanced.odb flow/global_route_hold.tcl flow/reset_nets.tcl $(SETUP) $(SDC)
	SECONDS=0; $(OPENROAD) flow/global_route_hold.tcl 2>&1 | tee $(BUILD)/6_global_route_hold.log; status=$${PIPESTATUS[0]}; \
	  echo "global_route_hold: $$SECONDS s" | tee $(BUILD)/6_global_route_hold.time; test $$status -eq 0

# The routing stage may leave violations and antenna nets to the repair
# stage, which fails on any; every other error of the stage stops here.
$(BUILD)/7_detail_route.odb $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.spef &: $(BUILD)/6_global_route.odb flow/detail_route.tcl flow/finish.tcl $(SETUP) $(SDC)
	SECONDS=0; $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/7_detail_route.log; status=$${PIPESTATUS[0]}; \
	  echo "detail_route: $$SECONDS s" | tee $(BUILD)/7_detail_route.time; \
	  if [ $$status -ne 0 ] && grep -q "^Error: .*routing left [0-9]* violations and [0-9]* antenna nets" $(BUILD)/7_detail_route.log; then \
	    echo "detail_route: violations left to the repair stage"; status=0; fi; \
	  test $$status -eq 0

# Extract the routed database in a sign-off run of its own for the repair stage
ROUTE_SPEF_RUN := build/signoff/route_parasitics
$(BUILD)/route_parasitics.done: $(BUILD)/7_detail_route.odb
	signoff run signoff/csw_chip.toml -j $${FLOW_THREADS:-11} --only parasitics --out $(ROUTE_SPEF_RUN) \
	  > $(BUILD)/route_parasitics.log 2>&1 || { tail -20 $(BUILD)/route_parasitics.log; exit 1; }
	touch $@

# Timing repair on the routed database, with the parasitics of a sign-off run
# of its final database (ECO_SPEF_DIR); it writes the final database again.
# The stage writes its databases before it fails on violations or antenna
# nets left; the database is then renamed 8_eco_failed.odb, so that a later
# make does not take it for a finished stage (on the twelfth pass, which
# left two antenna nets, it would have).
ECO_SPEF_DIR ?= $(ROUTE_SPEF_RUN)/parasitics
eco: $(BUILD)/8_eco.odb
$(BUILD)/8_eco.odb: $(BUILD)/7_detail_route.odb $(if $(filter $(ROUTE_SPEF_RUN)/parasitics,$(ECO_SPEF_DIR)),$(BUILD)/route_parasitics.done) \
  flow/eco.tcl flow/reset_nets.tcl flow/open_nets.tcl flow/extract_opens.tcl scripts/spef_net_pieces.py flow/finish.tcl $(SETUP) $(SDC)
	SECONDS=0; ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/8_eco.log; status=$${PIPESTATUS[0]}; \
	  echo "eco: $$SECONDS s" | tee $(BUILD)/8_eco.time; \
	  if [ $$status -ne 0 ] && [ -f $@ ]; then mv $@ $(BUILD)/8_eco_failed.odb; echo "eco: failed, database kept as 8_eco_failed.odb"; fi; \
	  test $$status -eq 0

# Extract the repair stage's final database in a sign-off run of its own for
# the clock repair stage, which reads its typical corner
ECO_PARASITICS_RUN := build/signoff/eco_parasitics
$(BUILD)/eco_parasitics.done: $(BUILD)/8_eco.odb
	signoff run signoff/csw_chip.toml -j $${FLOW_THREADS:-11} --only parasitics --out $(ECO_PARASITICS_RUN) \
	  > $(BUILD)/eco_parasitics.log 2>&1 || { tail -20 $(BUILD)/eco_parasitics.log; exit 1; }
	touch $@

# Clock tree repair on the repaired routed database (flow/clock_eco.tcl); it
# writes the final database again, and fails as the repair stage does
clock_eco: $(BUILD)/8_clock_eco.odb
$(BUILD)/8_clock_eco.odb: $(BUILD)/8_eco.odb $(BUILD)/eco_parasitics.done flow/clock_eco.tcl \
  flow/open_nets.tcl flow/extract_opens.tcl scripts/spef_net_pieces.py flow/finish.tcl $(SETUP) $(SDC)
	SECONDS=0; CLOCK_ECO_SPEF_DIR=$(ECO_PARASITICS_RUN)/parasitics $(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(BUILD)/8_clock_eco.log; \
	  status=$${PIPESTATUS[0]}; echo "clock_eco: $$SECONDS s" | tee $(BUILD)/8_clock_eco.time; \
	  if [ $$status -ne 0 ] && [ -f $@ ]; then mv $@ $(BUILD)/8_clock_eco_failed.odb; echo "clock_eco: failed, database kept as 8_clock_eco_failed.odb"; fi; \
	  test $$status -eq 0

# Clock net rerouting on the clock repair stage's database
# (flow/clock_route.tcl); it writes the final database again, and fails as
# the repair stage does
clock_route: $(BUILD)/8_clock_route.odb
$(BUILD)/8_clock_route.odb: $(BUILD)/8_clock_eco.odb flow/clock_route.tcl \
  flow/open_nets.tcl flow/extract_opens.tcl scripts/spef_net_pieces.py flow/finish.tcl $(SETUP) $(SDC)
	SECONDS=0; $(OPENROAD) flow/clock_route.tcl 2>&1 | tee $(BUILD)/8_clock_route.log; \
	  status=$${PIPESTATUS[0]}; echo "clock_route: $$SECONDS s" | tee $(BUILD)/8_clock_route.time; \
	  if [ $$status -ne 0 ] && [ -f $@ ]; then mv $@ $(BUILD)/8_clock_route_failed.odb; echo "clock_route: failed, database kept as 8_clock_route_failed.odb"; fi; \
	  test $$status -eq 0

# Sign-off's extraction of the clock route stage's final database, the
# receive clock's hold endpoints on it (one corner a session), and the hold
# repair of those endpoints (flow/clock_hold.tcl), which writes the final
# database again and fails as the repair stage does
CLOCK_ROUTE_PARASITICS_RUN := build/signoff/clock_route_parasitics
$(BUILD)/clock_route_parasitics.done: $(BUILD)/8_clock_route.odb
	signoff run signoff/csw_chip.toml -j $${FLOW_THREADS:-11} --only parasitics --out $(CLOCK_ROUTE_PARASITICS_RUN) \
	  > $(BUILD)/clock_route_parasitics.log 2>&1 || { tail -20 $(BUILD)/clock_route_parasitics.log; exit 1; }
	touch $@

HOLD_SPEF_slow := slow_1p08V_125C
HOLD_SPEF_typical := typ_1p20V_25C
HOLD_SPEF_fast := fast_1p32V_m40C
HOLD_ENDPOINTS := $(foreach corner,slow typical fast,$(BUILD)/8_hold_endpoints_$(corner).txt)
$(HOLD_ENDPOINTS): $(BUILD)/8_hold_endpoints_%.txt: $(BUILD)/clock_route_parasitics.done flow/hold_endpoints.tcl $(SETUP) $(SDC)
	HOLD_CORNER=$* HOLD_DB=$(BUILD)/8_clock_route.odb HOLD_SPEF=$(CLOCK_ROUTE_PARASITICS_RUN)/parasitics/$(HOLD_SPEF_$*).spef \
	  HOLD_CLOCK=rx_clk HOLD_OUT=$@.tmp $(OPENROAD) flow/hold_endpoints.tcl > $(BUILD)/8_hold_endpoints_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/8_hold_endpoints_$*.log; exit 1; }
	mv $@.tmp $@

clock_hold: $(BUILD)/8_clock_hold.odb
$(BUILD)/8_clock_hold.odb: $(BUILD)/8_clock_route.odb $(HOLD_ENDPOINTS) flow/clock_hold.tcl flow/eco_rounds.tcl \
  flow/open_nets.tcl flow/extract_opens.tcl scripts/spef_net_pieces.py flow/finish.tcl $(SETUP) $(SDC)
	SECONDS=0; CLOCK_HOLD_SPEF_DIR=$(CLOCK_ROUTE_PARASITICS_RUN)/parasitics $(OPENROAD) flow/clock_hold.tcl 2>&1 | tee $(BUILD)/8_clock_hold.log; \
	  status=$${PIPESTATUS[0]}; echo "clock_hold: $$SECONDS s" | tee $(BUILD)/8_clock_hold.time; \
	  if [ $$status -ne 0 ] && [ -f $@ ]; then mv $@ $(BUILD)/8_clock_hold_failed.odb; echo "clock_hold: failed, database kept as 8_clock_hold_failed.odb"; fi; \
	  test $$status -eq 0

$(BUILD)/route.png: $(BUILD)/final.def flow/image.py
	$(PYTHON) flow/image.py $(BUILD)/final.def $@ > $(BUILD)/route_image.log 2>&1 || (tail $(BUILD)/route_image.log; exit 1)

# Stream the layout, then add the seal ring, the front-end fill, the kit's
# metal fill and a closer metal fill after it, in its top cell
# The kit's seal ring script passes its width to the ring's Y axis and its
# height to X, so the die's width goes in as height.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
$(BUILD)/final.gds: $(BUILD)/8_clock_hold.odb $(BUILD)/final.def flow/gds.py flow/fill.py flow/metal_fill.py
	date +%s > $(BUILD)/8_gds.start
	$(PYTHON) flow/gds.py $(BUILD)/final.def $(BUILD)/8_streamed.gds 2>&1 | tee $(BUILD)/8_gds.log; \
	  test $${PIPESTATUS[0]} -eq 0
	read width height < <(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit}' $(BUILD)/final.def); \
	  echo "Seal ring around the die, $$width x $$height um"; \
	  $(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$height -rd height=$$width -rd input=$(BUILD)/8_streamed.gds -rd output=$(BUILD)/8_sealed.gds \
	    >> $(BUILD)/8_gds.log 2>&1 || { tail $(BUILD)/8_gds.log; exit 1; }
	$(PYTHON) flow/fill.py $(BUILD)/8_sealed.gds $(BUILD)/8_front_end_fill.gds 2>&1 | tee -a $(BUILD)/8_gds.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$(BUILD)/8_kit_fill.gds -rd no_activ $(BUILD)/8_front_end_fill.gds >> $(BUILD)/8_gds.log 2>&1 || { tail $(BUILD)/8_gds.log; exit 1; }
	$(PYTHON) flow/metal_fill.py $(BUILD)/8_kit_fill.gds $(BUILD)/8_filled.gds 2>&1 | tee -a $(BUILD)/8_gds.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $(BUILD)/8_filled.gds $@
	echo "gds: $$(( $$(date +%s) - $$(cat $(BUILD)/8_gds.start) )) s" | tee $(BUILD)/8_gds.time

# Check the fill against the kit's density rules
density: $(BUILD)/final.gds
	rm -rf $(BUILD)/density
	python3 $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(BUILD)/final.gds --topcell=csw_chip --density_only \
	  --mp=4 --density_thr=4 --run_dir=$(BUILD)/density 2>&1 | tee $(BUILD)/density.log; test $${PIPESTATUS[0]} -eq 0

# Receive and transmit pin timing with the built tree, one corner a session,
# on the tree's database or on another with its parasitics (PORT_DB, PORT_SPEF)
PORT_DB ?= $(BUILD)/5_cts.odb
PORT_SPEF ?=
ports: $(BUILD)/port_timing_slow_summary.rpt $(BUILD)/port_timing_fast_summary.rpt
$(BUILD)/port_timing_%_summary.rpt: $(PORT_DB) $(PORT_SPEF) flow/port_timing.tcl $(SETUP) $(SDC)
	CORNER=$* DATABASE=$(PORT_DB) SPEF=$(PORT_SPEF) $(OPENROAD) flow/port_timing.tcl > $(BUILD)/port_timing_$*.log 2>&1 || \
	  { tail -20 $(BUILD)/port_timing_$*.log; exit 1; }
	cat $@

# Show that the pin timing stops on a forwarded clock that is inverted
PORT_CASES := tests/cases/ports/inverted_forward.tcl
# Its reports go to a folder of their own, away from those of make ports.
ports-bad: $(PORT_DB) flow/port_timing.tcl $(PORT_CASES)
	mkdir -p $(BUILD)/ports_bad
	if FLOW_BUILD=$(BUILD)/ports_bad CORNER=slow DATABASE=$(PORT_DB) CASE=tests/cases/ports/inverted_forward.tcl \
	    $(OPENROAD) flow/port_timing.tcl > $(BUILD)/ports_bad/port_timing.log 2>&1; then \
	  echo "pin timing passed on inverted_forward"; exit 1; fi
	grep "not from the rising edge of tx_clk" $(BUILD)/ports_bad/port_timing.log
	echo "pin timing stopped on the inverted forwarded clock as it should"

# Clock tree figures on the latest database
CLOCK_DB ?= $(BUILD)/5_cts.odb
CLOCK_SPEF ?=
clocks-check: $(CLOCK_DB) $(CLOCK_SPEF) scripts/check_clocks.tcl
	DATABASE=$(CLOCK_DB) SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(BUILD)/clocks_check.log | grep -v "^\[INFO"; test $${PIPESTATUS[0]} -eq 0

# Show that the clock check fails on a planted late root
CLOCK_CASES := tests/cases/clocks/late_receive_root.tcl
clocks-check-bad: $(CLOCK_DB) scripts/check_clocks.tcl $(CLOCK_CASES)
	if DATABASE=$(CLOCK_DB) CASE=tests/cases/clocks/late_receive_root.tcl $(OPENROAD) scripts/check_clocks.tcl > $(BUILD)/clocks_check_bad.log 2>&1; then \
	  echo "clock check passed on late_receive_root"; exit 1; fi
	grep "^FAIL" $(BUILD)/clocks_check_bad.log
	grep -q "^FAIL insertion_rx_clk" $(BUILD)/clocks_check_bad.log
	echo "clock check failed on the planted late root as it should"

# Read every mode's constraints on the placed database
$(BUILD)/sdc_%.log: $(BUILD)/place.odb flow/check_constraints.tcl $(SDC) $(SETUP)
	MODE=$* $(OPENROAD) flow/check_constraints.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	grep "^Mode" $@

floorplan-check: $(BUILD)/place.odb scripts/check_floorplan.tcl flow/settings.tcl
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/floorplan_check.log | grep -v "^\[INFO"; test $${PIPESTATUS[0]} -eq 0

# Show that the check fails on planted faults
FLOORPLAN_CASES := tests/cases/floorplan/swapped_port_turned_buffer.tcl tests/cases/floorplan/small_margin_crowded_north.tcl \
  tests/cases/floorplan/broken_scan_chain.tcl
floorplan-check-bad: $(BUILD)/place.odb scripts/check_floorplan.tcl $(FLOORPLAN_CASES)
	if CASE=tests/cases/floorplan/swapped_port_turned_buffer.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_check_bad.log 2>&1; then \
	  echo "floorplan check passed on swapped_port_turned_buffer"; exit 1; fi
	grep "^FAIL" $(BUILD)/floorplan_check_bad.log
	grep -q "^FAIL settings_west_order" $(BUILD)/floorplan_check_bad.log
	grep -q "^FAIL buffers_placed: buffer 5 pins face north" $(BUILD)/floorplan_check_bad.log
	if CASE=tests/cases/floorplan/small_margin_crowded_north.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_check_bad2.log 2>&1; then \
	  echo "floorplan check passed on small_margin_crowded_north"; exit 1; fi
	grep "^FAIL" $(BUILD)/floorplan_check_bad2.log
	grep -q "^FAIL die_size" $(BUILD)/floorplan_check_bad2.log
	grep -q "^FAIL region_utilization: north" $(BUILD)/floorplan_check_bad2.log
	if CASE=tests/cases/floorplan/broken_scan_chain.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_check_bad3.log 2>&1; then \
	  echo "floorplan check passed on broken_scan_chain"; exit 1; fi
	grep "^FAIL" $(BUILD)/floorplan_check_bad3.log
	grep -q "^FAIL scan_chains: chain 2: 0 scan pins after scan_chain2_lockup_tx_clk" $(BUILD)/floorplan_check_bad3.log
	grep -q "^FAIL scan_lockups: chain 6: rx_clk to core_clk at .* without a lockup latch" $(BUILD)/floorplan_check_bad3.log
	grep -q "^FAIL scan_coverage: .* off every chain" $(BUILD)/floorplan_check_bad3.log
	grep -q "^FAIL test_mode_reach: test_mode selects 2 clock muxes and 2 reset bypasses" $(BUILD)/floorplan_check_bad3.log
	echo "floorplan check failed on all three planted cases as it should"

# Shift a random pattern through every scan chain of the placed netlist, or
# of another (SCAN_NETLIST=...)
SCAN_NETLIST ?= $(BUILD)/place.v
scan-check: $(SCAN_NETLIST) scripts/scan_shift.py scripts/scan_clock_gate.v
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(BUILD)/scan_chains.txt --out build/scan_shift

# Show that the simulation fails on a chain one flop short
scan-check-bad: $(BUILD)/place.odb scripts/scan_shift.py scripts/scan_clock_gate.v tests/cases/scan/break_chain.py
	mkdir -p build/scan_shift_bad
	$(PYTHON) tests/cases/scan/break_chain.py $(BUILD)/place.v $(BUILD)/scan_chains.txt build/scan_shift_bad/broken.v
	if $(PYTHON) scripts/scan_shift.py --netlist build/scan_shift_bad/broken.v --chains $(BUILD)/scan_chains.txt \
	  --out build/scan_shift_bad > build/scan_shift_bad/run.log 2>&1; then \
	  echo "scan shift simulation passed on a broken chain"; exit 1; fi
	grep "^FAIL\|^PASS" build/scan_shift_bad/run.log
	grep -q "^FAIL chain 5: the pattern came out after [0-9]* cycles, the map has [0-9]* flops" build/scan_shift_bad/run.log
	echo "scan shift simulation failed on the broken chain as it should"

# Shift every chain of the final netlist, which finish.tcl writes with the
# final database that is streamed to the GDS
# The netlist is not a prerequisite, so that a check never starts the routing
# stages again. It must be newer than the final database and than the chain
# map of its scan stitch, or the check fails.
FINAL_NETLIST := $(BUILD)/final.v
FINAL_INPUTS := $(FINAL_NETLIST) $(BUILD)/final.odb $(BUILD)/scan_chains.txt
define check_final_inputs
	@for file in $(FINAL_INPUTS); do \
	  test -f $$file || { echo "FAIL: $$file not found (make -f flow/flow.mk gds writes it)"; exit 1; }; \
	done
	@test $(FINAL_NETLIST) -nt $(BUILD)/final.odb || { echo "FAIL: $(FINAL_NETLIST) is older than $(BUILD)/final.odb"; exit 1; }
	@test $(FINAL_NETLIST) -nt $(BUILD)/scan_chains.txt || { echo "FAIL: $(FINAL_NETLIST) is older than $(BUILD)/scan_chains.txt"; exit 1; }
endef

scan-check-final: scripts/scan_shift.py scripts/scan_clock_gate.v
	$(check_final_inputs)
	$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(BUILD)/scan_chains.txt --out build/scan_shift_final

# Show that the simulation of the final netlist fails on a chain one flop short
scan-check-final-bad: scripts/scan_shift.py scripts/scan_clock_gate.v tests/cases/scan/break_chain.py
	$(check_final_inputs)
	mkdir -p build/scan_shift_final_bad
	$(PYTHON) tests/cases/scan/break_chain.py $(FINAL_NETLIST) $(BUILD)/scan_chains.txt build/scan_shift_final_bad/broken.v
	if $(PYTHON) scripts/scan_shift.py --netlist build/scan_shift_final_bad/broken.v --chains $(BUILD)/scan_chains.txt \
	  --out build/scan_shift_final_bad > build/scan_shift_final_bad/run.log 2>&1; then \
	  echo "scan shift simulation passed on a broken chain of the final netlist"; exit 1; fi
	grep "^FAIL\|^PASS" build/scan_shift_final_bad/run.log
	grep -q "^FAIL chain 5: the pattern came out after [0-9]* cycles, the map has [0-9]* flops" build/scan_shift_final_bad/run.log
	echo "scan shift simulation failed on the broken chain of the final netlist as it should"

# Remove the stage outputs, keeping the stand-in core
clean:
	find $(BUILD) -maxdepth 1 -type f -delete
