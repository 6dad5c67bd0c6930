SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all model bench test flow signoff clean

all: test

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/moorea_mrs.mk
include flow/handoff.mk
include tests/unit/unit.mk
include tests/mutants/mutants.mk
include eco/eco.mk

# the test command that CI runs
ci:
	.ci/steps.sh
include scripts/scripts.mk

# both levels to GDS and hand-off views, the sign-off command on each in full, and the own scripts
signoff:
	flow/signoff.sh
