.DEFAULT_GOAL := ci

# implementation flow; VARIANT=quad is the four-channel trial
ifeq ($(VARIANT),quad)
include flow/quad/quad.mk
else
include flow/flow.mk
endif

# leakage recovery on the routed database
include eco/eco.mk

# verification
.PHONY: ci bench cases four-state

ci:
	flow/ci.sh

bench:
	signoff run signoff/seg_channel.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

cases:
	python3 tests/cases/generate.py

four-state:
	tests/four_state.sh build/four_state
