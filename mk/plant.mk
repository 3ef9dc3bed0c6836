# PLANTED FAULTS
PLANT_TABLE := tests/planted/faults.json
PLANT_JOBS ?= 3
PLANT_KIND ?= rtl
PLANT_COUNT ?= 1
PLANT_SEED ?=

.PHONY: plant-check plant-draw
TEST_TARGETS += plant-check

plant-check:
	python3 scripts/plant/selftest.py $(BUILD)/plant/selftest
	python3 scripts/plant/run.py --table $(PLANT_TABLE) --out $(BUILD)/plant/run --jobs $(PLANT_JOBS)

# Appends rows, never run in CI: PLANT_KIND is rtl, model, constraints or flow, or a list
plant-draw:
	python3 scripts/plant/draw.py --table $(PLANT_TABLE) --kind $(PLANT_KIND) --count $(PLANT_COUNT) \
	  $(if $(PLANT_SEED),--seed $(PLANT_SEED))
