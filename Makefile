SIGNOFF_CONFIG := signoff/twill_fde.toml
JOBS ?= 8
FLOW := $(MAKE) -C flow NUM_CORES=$(JOBS)

.PHONY: ci bench mutants fourstate model vectors synth floorplan place cts route final views signoff early check-floorplan clean

# what CI runs on every landing
ci: bench mutants fourstate place early check-floorplan

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(JOBS) --out build/signoff/mutants

fourstate:
	bash tb/fourstate/run.sh

vectors:
	python3 model/make_vectors.py

model:
	python3 model/study.py

synth floorplan place cts route final views:
	$(FLOW) $@

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py

signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)

clean:
	rm -rf build/*
