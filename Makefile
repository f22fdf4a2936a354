SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: test bench signoff-quick model-check

# the README's test command
test:
	bash .ci/run

model-check:
	python3 model/check_cases.py

signoff-quick:
	signoff run signoff/noddy_clu.toml --only lock,design,bench

-include tb/bench.mk
-include flow/flow.mk
-include flow/handoff.mk
-include scripts/scripts.mk
