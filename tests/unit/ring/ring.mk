UNIT_BUILD ?= build/unit
RING_BUILD := $(UNIT_BUILD)/ring

.PHONY: unit-ring
unit-ring:
	$(if $(SIM_TEST),,$(error SIM_TEST is not defined, include tools/tools.mk))
	mkdir -p $(RING_BUILD)
	python3 tests/unit/ring/registers.py $(RING_BUILD)
	$(call SIM_TEST,tb_ring,tests/unit/ring/files.f,+registers=$(RING_BUILD)) > $(RING_BUILD)/four_state.log 2>&1 || { tail -20 $(RING_BUILD)/four_state.log; exit 1; }
	grep -q "^TEST PASS" $(RING_BUILD)/four_state.log
	$(call SIM_TEST_RANDOM_START,tb_ring,tests/unit/ring/files.f,+registers=$(RING_BUILD),wdn_ring wdn_config_cdc wdn_sync) > $(RING_BUILD)/random_start.log 2>&1 || { tail -20 $(RING_BUILD)/random_start.log; exit 1; }
	grep -q "^TEST PASS" $(RING_BUILD)/random_start.log
	grep "^worst" $(RING_BUILD)/four_state.log
