# Murphi models of the scheduling protocol

BUILD ?= ../build/murphi
THREADS ?= 4
RUN := ./run.sh

.PHONY: model mutants

model:
	$(RUN) csw_messages $(BUILD) $(THREADS)
	$(RUN) csw_resolve_pipeline $(BUILD) $(THREADS)

# Run a model as it stands, or with one constant changed and the quoted
# failure expected.
mutants:
	$(RUN) csw_resolve_pipeline $(BUILD) $(THREADS) DEFER_RULE false "copy granted ahead of an older cell of its port"
	$(RUN) csw_resolve_pipeline $(BUILD) $(THREADS) FREE_ON_OWED_ONLY true "slot freed while a copy references it"
	$(RUN) csw_messages $(BUILD) $(THREADS) FREE_ON_OWED_ONLY true "slot freed while a copy references it"
	$(RUN) csw_messages $(BUILD) $(THREADS) FLUSH_TRANSFER_ON_RESET false "deadlock"
	$(RUN) csw_resolve_pipeline $(BUILD) $(THREADS) DEFER_ONLY_YOUNGER false "defer rule holds an output of a port pass after pass"
	$(RUN) csw_resolve_pipeline $(BUILD) $(THREADS) LATCH_OPEN_AT_SELECT false "copy granted ahead of an older cell of its port"
	$(RUN) csw_resolve_pipeline $(BUILD) $(THREADS) SWEEP_OWED_IN_RESET false "every buffer can drain"
