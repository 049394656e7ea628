# Tantalite-CSW top-level targets

SIGNOFF_CONFIG := signoff/csw_chip.toml
JOBS ?= 4
PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: help model bench mutants flow synth floorplan place early floorplan-check scan-check scan-check-bad \
  scan-check-final scan-check-final-bad gating-check gating-check-bad ci signoff \
  reset-x reset-x-bad power power-bad gate-open ir ir-bad monitor-check monitor-check-bad routing-check routing-check-bad \
  handoff units internal-check internal-check-lanes8 fill-check fill-check-bad opens-check opens-check-bad

help:
	@echo "make model            Murphi models of the scheduling protocol (needs rumur)"
	@echo "make bench            sign-off lock, design and bench checks on the RTL"
	@echo "make mutants          the same plus mutants"
	@echo "make synth|floorplan|place   the flow up to that stage (build/flow/)"
	@echo "make early            signoff --early on the placed database"
	@echo "make floorplan-check  floorplan and scan targets on the placed database"
	@echo "make scan-check       scan shift simulation of every chain on the placed netlist"
	@echo "make scan-check-bad   the same on a netlist with one chain a flop short, which must fail"
	@echo "make scan-check-final scan shift simulation of every chain on the final netlist (build/flow/final.v)"
	@echo "make scan-check-final-bad the same with one chain of the final netlist a flop short, which must fail"
	@echo "make gating-check     share of flip-flops behind clock gates in the synthesized netlist"
	@echo "make gating-check-bad the same on a netlist with 60% gated, which must fail"
	@echo "make ci               what CI runs"
	@echo "make signoff          the flow to the GDS, the whole sign-off and every own check (hours)"
	@echo "make reset-x          four-state simulation: no control output unknown after reset"
	@echo "make reset-x-bad      the same check on a planted fault, which must fail"
	@echo "make power            standard-cell power of the three workloads (CHECK_ODB=...)"
	@echo "make power-bad        the power check on windows that must fail"
	@echo "make gate-open        open time of the unit clock gates in the power windows (RTL)"
	@echo "make ir               static IR drop maps of VDD and VSS, full load and 1.25 times"
	@echo "make ir-bad           the IR check fed from one pad pair, which must fail"
	@echo "make internal-check   the bench runs with the checks bound inside the RTL (SRAM enables, defer rule, ...)"
	@echo "make internal-check-lanes8 the same with the core built at 8 lanes (the chip's has 4)"
	@echo "make routing-check    no signal wire or via above Metal5 on the routed database (CHECK_ODB=...)"
	@echo "make routing-check-bad the same with a TopMetal1 wire planted, which must fail"
	@echo "make monitor-check    transmit monitor on a line with a stale power-up nibble"
	@echo "make monitor-check-bad the same line with a wrong HEC after sync, which must fail"
	@echo "make opens-check      the repair stage's open check on a small SPEF of whole nets"
	@echo "make opens-check-bad  the same with one resistor removed, which must find the open net"
	@echo "make handoff          GDS, netlists, SPEF, SDC, LEF, Liberty, power and IR of the final database"
	@echo "make units            cells and flip-flops per unit of the synthesized netlist"

model:
	$(MAKE) -C models model

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

synth floorplan place:
	$(MAKE) -f flow/flow.mk $@

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early build/flow/place.odb --out build/signoff/early

floorplan-check: place
	$(MAKE) -f flow/flow.mk floorplan-check

scan-check scan-check-bad: place
	$(MAKE) -f flow/flow.mk $@

# These read what the gds target left and build nothing
scan-check-final scan-check-final-bad:
	$(MAKE) -f flow/flow.mk $@

gating-check: synth
	python3 scripts/count_gated.py build/flow/1_synth.v

# The check must fail on the bad netlist with its verdict, not with a read error
gating-check-bad:
	python3 scripts/count_gated.py tests/cases/gating/ungated.v; test $$? -eq 1 && echo "gating check failed on the bad netlist, as it must"

ci:
	bash .ci/run

# Four-state reset check, and its planted fault: the interrupt status
# register without its reset
reset-x:
	python3 scripts/check_reset_x --out build/reset_x

reset-x-bad:
	mkdir -p build
	if python3 scripts/check_reset_x --out build/reset_x_bad \
	    --replace tests/cases/reset_x/csw_irq_status_unreset.sv > build/reset_x_bad.log 2>&1; then \
	  cat build/reset_x_bad.log; echo "reset-x check passed on csw_irq_status_unreset"; exit 1; fi
	grep "^FAIL" build/reset_x_bad.log
	grep -q "^FAIL probe core irq unknown" build/reset_x_bad.log
	echo "reset-x check failed on the planted fault as it should"

# Power and IR drop of the final database; before routing, give
# CHECK_ODB=build/flow/place.odb
CHECK_ODB ?= build/flow/final.odb

power:
	python3 scripts/check_power.py --odb $(CHECK_ODB) --out build/power

gate-open:
	python3 scripts/gate_open.py --out build/gate_open --threads $(JOBS)

# The idle row measured under full load must miss the idle limit
power-bad:
	mkdir -p build
	if python3 scripts/check_power.py --odb $(CHECK_ODB) --out build/power_bad --bench-dir build/power/sim \
	    --workloads tests/cases/power/idle_under_traffic.txt > build/power_bad.log 2>&1; then \
	  cat build/power_bad.log; echo "power check passed on idle_under_traffic"; exit 1; fi
	grep "^FAIL" build/power_bad.log
	grep -q "^FAIL idle standard-cell power" build/power_bad.log
	echo "power check failed on idle_under_traffic as it should"

ir:
	python3 scripts/check_power.py --odb $(CHECK_ODB) --out build/power --activity workload
	python3 scripts/check_ir.py --odb $(CHECK_ODB) --saif build/power/workload.saif --out build/ir

# One supply pad per rail must miss the IR limit
ir-bad:
	python3 scripts/check_power.py --odb $(CHECK_ODB) --out build/power --activity workload
	if python3 scripts/check_ir.py --odb $(CHECK_ODB) --saif build/power/workload.saif --out build/ir_bad \
	    --sources tests/cases/ir/one_pad_per_rail.txt > build/ir_bad.log 2>&1; then \
	  cat build/ir_bad.log; echo "IR check passed on one_pad_per_rail"; exit 1; fi
	grep "^FAIL" build/ir_bad.log
	grep -q "^FAIL V[DS][DS] drops" build/ir_bad.log
	echo "IR check failed on one_pad_per_rail as it should"

# Hand-off views into build/handoff; HANDOFF_ODB and HANDOFF_GDS name
# other inputs than the final database and GDS
handoff:
	$(MAKE) -f flow/handoff.mk handoff THREADS=$(JOBS)

units: synth
	python3 scripts/count_units.py build/flow/1_synth.v --out build/units.txt

# Rebuild from the RTL to the GDS, then run the whole sign-off, which records
# its figures in runs/signoff.csv, beside every own check. The scan shift runs
# on the final netlist, and the clock check reads the final database with the
# sign-off run's slow-corner parasitics. Each check runs even when an earlier
# one fails, and the target fails at the end if any did.
SIGNOFF_JOBS ?= 8
signoff:
	$(MAKE) -f flow/flow.mk gds
	mkdir -p build/signoff
	status=0; \
	echo "=== signoff: started beside the own checks, log in build/signoff/full.log"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full > build/signoff/full.log 2>&1 & \
	record=$$!; \
	for target in floorplan-check scan-check-final gating-check reset-x internal-check internal-check-lanes8 power ir routing-check; do \
	  echo "=== $$target"; $(MAKE) $$target || { echo "=== $$target: FAIL"; status=1; }; \
	done; \
	wait $$record || { echo "=== signoff: not signed off"; status=1; }; \
	echo "=== signoff"; cat build/signoff/full.log; \
	echo "=== clocks-check"; $(MAKE) -f flow/flow.mk clocks-check CLOCK_DB=build/flow/final.odb \
	  CLOCK_SPEF=build/signoff/full/parasitics/slow_1p08V_125C.spef || { echo "=== clocks-check: FAIL"; status=1; }; \
	exit $$status

internal-check:
	python3 tb/check_internal.py --jobs $(JOBS)

# The core is a unit of 4 to 8 lanes; the chip builds it with 4, so the
# register clamps and reset values for 8 are seen only in this build
internal-check-lanes8:
	python3 tb/check_internal.py --lanes 8 --jobs $(JOBS) --out build/internal_lanes8

routing-check:
	mkdir -p build
	DATABASE=$(CHECK_ODB) openroad -no_init -no_splash -exit scripts/check_routing_layers.tcl > build/routing_check.log 2>&1; \
	  status=$$?; grep -v "^\[INFO" build/routing_check.log; exit $$status

# The planted TopMetal1 wire must be reported as such, not as a read error
routing-check-bad:
	mkdir -p build
	if DATABASE=$(CHECK_ODB) CASE=tests/cases/routing/signal_on_top_metal.tcl openroad -no_init -no_splash -exit \
	    scripts/check_routing_layers.tcl > build/routing_check_bad.log 2>&1; then \
	  cat build/routing_check_bad.log; echo "routing layer check passed on signal_on_top_metal"; exit 1; fi
	grep "^FAIL\|CHECK" build/routing_check_bad.log
	grep -q "^FAIL .* on TopMetal1" build/routing_check_bad.log
	echo "routing layer check failed on signal_on_top_metal as it should"

# The metal fill on a small test layout: no fill shape over 5 um, under
# 0.42 um of spacing or under 1 um of width (scripts/check_fill_shapes.py);
# the bad case plants a 10 um fill shape, which the check must report
FILL_DIR := build/fill
fill-check:
	mkdir -p $(FILL_DIR)
	$(PYTHON) tests/cases/fill/make_layout.py $(FILL_DIR)/test.gds
	$(PYTHON) flow/metal_fill.py $(FILL_DIR)/test.gds $(FILL_DIR)/filled.gds > $(FILL_DIR)/fill.log 2>&1 || (tail $(FILL_DIR)/fill.log; exit 1)
	$(PYTHON) scripts/check_fill_shapes.py $(FILL_DIR)/filled.gds

fill-check-bad:
	mkdir -p $(FILL_DIR)
	$(PYTHON) tests/cases/fill/make_layout.py $(FILL_DIR)/planted.gds --plant
	$(PYTHON) flow/metal_fill.py $(FILL_DIR)/planted.gds $(FILL_DIR)/planted_filled.gds > $(FILL_DIR)/fill_bad.log 2>&1 || (tail $(FILL_DIR)/fill_bad.log; exit 1)
	if $(PYTHON) scripts/check_fill_shapes.py $(FILL_DIR)/planted_filled.gds > $(FILL_DIR)/check_bad.log; then \
	  cat $(FILL_DIR)/check_bad.log; echo "fill check passed on a planted 10 um shape"; exit 1; fi
	grep -q "^FAIL Metal3: .* 1 over 5 um" $(FILL_DIR)/check_bad.log
	echo "fill check failed on the planted 10 um shape as it should"

# The repair stage's open check (scripts/spef_net_pieces.py --all) on a
# small SPEF with two whole nets, and on the same with one resistor removed,
# which it must report as one net in two pieces
opens-check:
	$(PYTHON) scripts/spef_net_pieces.py --all tests/cases/opens/whole.spef

opens-check-bad:
	mkdir -p build
	if $(PYTHON) scripts/spef_net_pieces.py --all tests/cases/opens/open.spef > build/opens_bad.log; then \
	  cat build/opens_bad.log; echo "open check passed on a net with a resistor removed"; exit 1; fi
	grep -q "^trunk: 3 pins in 2 piece(s)" build/opens_bad.log
	grep -q "^1 of 2 nets in more than one piece" build/opens_bad.log
	echo "open check found the open net as it should"

MONITOR_DIR := build/tx_monitor
MONITOR_SOURCES := tb/csw_tb_pkg.sv tb/csw_scoreboard_pkg.sv tb/csw_tx_monitor.sv scripts/tx_monitor_tb.sv

$(MONITOR_DIR)/obj/monitor: $(MONITOR_SOURCES)
	mkdir -p $(MONITOR_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module csw_tx_monitor_tb \
	  --Mdir $(MONITOR_DIR)/obj -o monitor -j $(JOBS) $(MONITOR_SOURCES) > $(MONITOR_DIR)/build.log 2>&1 \
	  || (tail -20 $(MONITOR_DIR)/build.log; exit 1)

monitor-check: $(MONITOR_DIR)/obj/monitor
	$(MONITOR_DIR)/obj/monitor +stream=tests/cases/tx_monitor/power_up.hex +cells=3 > $(MONITOR_DIR)/power_up.log 2>&1 \
	  || (cat $(MONITOR_DIR)/power_up.log; exit 1)
	grep "^tx_monitor_tb\|^BENCH\|^MONITOR" $(MONITOR_DIR)/power_up.log
	grep -q "^MONITOR CHECK PASS" $(MONITOR_DIR)/power_up.log

# The wrong HEC must be reported as such, not as a read or build error
monitor-check-bad: $(MONITOR_DIR)/obj/monitor
	if $(MONITOR_DIR)/obj/monitor +stream=tests/cases/tx_monitor/bad_hec.hex +cells=3 \
	    > $(MONITOR_DIR)/bad_hec.log 2>&1 && grep -q "^MONITOR CHECK PASS" $(MONITOR_DIR)/bad_hec.log; then \
	  cat $(MONITOR_DIR)/bad_hec.log; echo "monitor passed a wrong HEC"; exit 1; fi
	grep "^tx_monitor_tb\|^BENCH\|^MONITOR" $(MONITOR_DIR)/bad_hec.log
	grep -q "^BENCH FAIL output 0: incorrect HEC at a cell boundary" $(MONITOR_DIR)/bad_hec.log
	@echo "monitor failed the wrong HEC, as it must"
