# planted bugs, each row of tests/cases/plants.tsv in its own copy of the repository
PLANT_OUT ?= $(or $(BUILD),build)/plant

.PHONY: plant-check

plant-check:
	python3 scripts/plant.py --out $(PLANT_OUT) run
	python3 scripts/plant.py --out $(PLANT_OUT) check
