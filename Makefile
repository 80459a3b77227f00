# Spur search engine image

.PHONY: test lint model-test tables pins synth ci-build model campaign ooc full sustained release results clean

# everything CI runs
test:
	scripts/run_checks.sh

lint:
	flow/lint.sh

model-test:
	$(MAKE) -C model test

tables:
	python3 scripts/gen_tables.py

pins:
	scripts/test_check_pins.sh

ci-build:
	flow/ci_build.sh

# outside CI
model:
	$(MAKE) -C model/murphi model

campaign:
	$(MAKE) -C model all
	build/model/campaign

ooc:
	flow/ooc.sh

full:
	flow/full.sh

sustained:
	tb/top/sustained.sh

# the short run with the registers without a reset at zeros, ones and two random seeds
.PHONY: powerup
powerup:
	tb/top/powerup.sh

# the back end on the synthesized netlist from five start states
.PHONY: netlist-backend
netlist-backend:
	tb/netlist/backend.sh --jobs 6 gsr zeros ones random:1 random:2

# every full-size result from a clean checkout
release:
	scripts/release.sh

results: model campaign ooc full

clean:
	rm -rf build/*
