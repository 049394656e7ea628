# Tantalite-CSW top-level targets

SIGNOFF_CONFIG := signoff/csw_chip.toml
JOBS ?= 4

.PHONY: help model bench mutants flow synth floorplan place early floorplan-check scan-check scan-check-bad \
  gating-check gating-check-bad ci signoff

help:
	@echo "make model            Murphi models of the scheduling protocol (needs rumur)"
	@echo "make bench            sign-off lock, design and bench checks on the RTL"
	@echo "make mutants          the same plus mutants"
	@echo "make synth|floorplan|place   the flow up to that stage (build/flow/)"
	@echo "make early            signoff --early on the placed database"
	@echo "make floorplan-check  floorplan and scan targets on the placed database"
	@echo "make scan-check       scan shift simulation of every chain on the placed netlist"
	@echo "make scan-check-bad   the same on a netlist with one chain a flop short, which must fail"
	@echo "make gating-check     share of flip-flops behind clock gates in the synthesized netlist"
	@echo "make gating-check-bad the same on a netlist with 60% gated, which must fail"
	@echo "make ci               what CI runs"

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

gating-check: synth
	python3 scripts/count_gated.py build/flow/1_synth.v

# The check must fail on the bad netlist with its verdict, not with a read error
gating-check-bad:
	python3 scripts/count_gated.py tests/cases/gating/ungated.v; test $$? -eq 1 && echo "gating check failed on the bad netlist, as it must"

ci:
	bash .ci/run
