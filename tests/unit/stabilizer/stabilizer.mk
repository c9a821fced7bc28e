UNIT_BUILD ?= build/unit
STABILIZER_BUILD := $(UNIT_BUILD)/stabilizer

.PHONY: unit-stabilizer
unit-stabilizer:
	$(if $(SIM_TEST),,$(error SIM_TEST is not defined, include tools/tools.mk))
	mkdir -p $(STABILIZER_BUILD)
	python3 tests/unit/stabilizer/vectors.py $(STABILIZER_BUILD)
	$(call SIM_TEST,tb_stabilizer,tests/unit/stabilizer/files.f,+vectors=$(STABILIZER_BUILD)) > $(STABILIZER_BUILD)/sim.log 2>&1 || { tail -20 $(STABILIZER_BUILD)/sim.log; exit 1; }
	grep -q "^TEST PASS" $(STABILIZER_BUILD)/sim.log
