# csw_chip hand-off views

SHELL := /bin/bash

export FLOW_DIR := flow
export FLOW_BUILD := build/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

OPENROAD := openroad -no_init -no_splash -exit
PYTHON := $(or $(PYTHON_EXE),python3)
THREADS ?= 2
export FLOW_THREADS := $(THREADS)

OUT := build/handoff
HANDOFF_ODB ?= build/flow/final.odb
HANDOFF_GDS ?= build/flow/final.gds
SYNTH_NETLIST ?= build/flow/1_synth.v

# Parasitics come from a sign-off run of the same database, which extracts
# every corner itself. HANDOFF_SPEF_RUN names an earlier run to reuse.
SIGNOFF_CONFIG := signoff/csw_chip.toml
HANDOFF_SPEF_RUN ?= build/signoff/handoff_parasitics
SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

MODES := func shift bist
CORNERS := slow typical fast

.PHONY: handoff inputs gds netlists spef sdc lef liberty power ir

handoff: gds netlists spef sdc lef liberty power ir
	@echo "hand-off views of $(HANDOFF_ODB) in $(OUT):"
	@cd $(OUT) && find . -type f -newer $(CURDIR)/$(OUT)/database.txt | sort

# Stop at once when the database or the synthesized netlist is missing
inputs:
	@test -f $(HANDOFF_ODB) || { echo "handoff: no database at $(HANDOFF_ODB) (make -f flow/flow.mk final, or give HANDOFF_ODB)"; exit 1; }
	@test -f $(SYNTH_NETLIST) || { echo "handoff: no synthesized netlist at $(SYNTH_NETLIST)"; exit 1; }
	mkdir -p $(OUT)
	echo "$(HANDOFF_ODB) $$(stat -c '%y' $(HANDOFF_ODB))" > $(OUT)/database.txt
	@echo "handoff: database $(HANDOFF_ODB)"

# Copy the GDS that the layout decks ran on
gds: inputs
	@test -f $(HANDOFF_GDS) || { echo "handoff: no GDS at $(HANDOFF_GDS) (make -f flow/flow.mk gds, or give HANDOFF_GDS)"; exit 1; }
	@test $(HANDOFF_GDS) -nt $(HANDOFF_ODB) || { echo "handoff: $(HANDOFF_GDS) is older than $(HANDOFF_ODB)"; exit 1; }
	mkdir -p $(OUT)/gds
	cp $(HANDOFF_GDS) $(OUT)/gds/csw_chip.gds

# Write the netlists, the abstract and the pad list from the database
netlists lef: $(OUT)/lef/csw_chip.lef

$(OUT)/lef/csw_chip.lef: inputs flow/handoff_design.tcl scripts/strip_pads.py
	mkdir -p $(OUT)/netlist $(OUT)/lef
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(OUT) $(OPENROAD) flow/handoff_design.tcl > $(OUT)/design.log 2>&1 \
	  || { tail -20 $(OUT)/design.log; exit 1; }
	grep "^handoff" $(OUT)/design.log
	$(PYTHON) scripts/strip_pads.py $(OUT)/netlist/csw_chip.v $(OUT)/netlist/csw_chip_no_pads.v
	cp $(SYNTH_NETLIST) $(OUT)/netlist/csw_chip_synth.v

# Extract the three corners in a sign-off run of its own, unless one is given
spef: inputs
	@test "$(abspath $(HANDOFF_ODB))" = "$(abspath $(shell sed -n 's/^odb *= *"\(.*\)"/\1/p' $(SIGNOFF_CONFIG)))" || \
	  { echo "handoff: sign-off extracts only the database its configuration names, not $(HANDOFF_ODB)"; exit 1; }
	if [ "$(HANDOFF_SPEF_RUN)" = build/signoff/handoff_parasitics ]; then \
	  signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only parasitics --out $(HANDOFF_SPEF_RUN) > $(OUT)/spef.log 2>&1 \
	    || { tail -20 $(OUT)/spef.log; exit 1; }; \
	fi
	mkdir -p $(OUT)/spef
	for corner in $(SPEF_CORNERS); do \
	  file=$(HANDOFF_SPEF_RUN)/parasitics/$$corner.spef; \
	  test -f $$file || { echo "handoff: no parasitics for $$corner in $(HANDOFF_SPEF_RUN)"; exit 1; }; \
	  test $$file -nt $(HANDOFF_ODB) || { echo "handoff: $$file is older than $(HANDOFF_ODB)"; exit 1; }; \
	  cp $$file $(OUT)/spef/csw_chip_$$corner.spef; \
	done

# Write each mode's constraints as the timer reads them
sdc: inputs flow/handoff_sdc.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(OUT)/sdc
	for mode in $(MODES); do \
	  MODE=$$mode HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(OUT) $(OPENROAD) flow/handoff_sdc.tcl > $(OUT)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(OUT)/sdc_$$mode.log; exit 1; }; \
	  grep "^handoff" $(OUT)/sdc_$$mode.log; \
	done

# Write one timing model a corner, each in a session with that corner alone,
# with the parasitics of the spef step. HANDOFF_PARASITICS=estimate takes
# them from placement instead, for a database that is not routed yet.
export HANDOFF_PARASITICS ?= extracted
liberty: inputs $(if $(filter estimate,$(HANDOFF_PARASITICS)),,spef) flow/handoff_model.tcl constraints/csw_chip_func.sdc
	mkdir -p $(OUT)/lib
	for corner in $(CORNERS); do \
	  CORNER=$$corner HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(OUT) $(OPENROAD) flow/handoff_model.tcl \
	    > $(OUT)/lib_$$corner.log 2>&1 || { tail -20 $(OUT)/lib_$$corner.log; exit 1; }; \
	  grep "^handoff" $(OUT)/lib_$$corner.log; \
	done

# Power of the three workloads at the typical corner. A missed ratio is a
# listed miss, so the views go on; a run that stops short of its summary
# fails here.
power: inputs scripts/check_power.py
	rm -f $(OUT)/power/summary.txt
	$(PYTHON) scripts/check_power.py --odb $(HANDOFF_ODB) --out $(OUT)/power --threads $(THREADS) \
	  > $(OUT)/power.log 2>&1; status=$$?; \
	  test -f $(OUT)/power/summary.txt || { tail -20 $(OUT)/power.log; exit 1; }; \
	  grep "^FAIL\|^POWER" $(OUT)/power.log; \
	  test $$status -eq 0 || ! grep "^FAIL" $(OUT)/power.log | grep -qv "standard-cell power"

# Drop maps of both rails at full load and 1.25 times, on the full-load
# activity of the power step
ir: power scripts/check_ir.py scripts/check_ir.tcl
	rm -f $(OUT)/ir/summary.txt
	$(PYTHON) scripts/check_ir.py --odb $(HANDOFF_ODB) --saif $(OUT)/power/workload.saif \
	  --spef $(OUT)/power/parasitics.spef --out $(OUT)/ir --threads $(THREADS) > $(OUT)/ir.log 2>&1; status=$$?; \
	  test -f $(OUT)/ir/summary.txt || { tail -20 $(OUT)/ir.log; exit 1; }; \
	  grep "^FAIL\|^IR" $(OUT)/ir.log; \
	  test $$status -eq 0 || ! grep "^FAIL" $(OUT)/ir.log | grep -qv "drops"
