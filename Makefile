THREADS ?= 4
BUILD := build/grunion_vru
CONFIG := signoff/grunion_vru.toml
export TMPDIR := /tmp

.PHONY: test ci function early floorplan-check xcheck model signoff clean

# CI
test: ci

ci: function place early floorplan-check xcheck

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

early: place
	signoff run $(CONFIG) --early $(BUILD)/3_place.odb -j $(THREADS) --out build/signoff/early

floorplan-check: place
	scripts/check_floorplan $(BUILD)/3_place.odb $(BUILD)/reports/scan_chains.txt

xcheck:
	scripts/xcheck

# PROTOCOL MODELS
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model all THREADS=$(THREADS)

# SIGN-OFF
signoff: finish
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD) build/signoff

-include flow/flow.mk
