UNIT_BUILD ?= build/unit
ARBITER_BUILD := $(UNIT_BUILD)/arbiter

# the ports of a level-one macro (two writes, four reads at one coefficient a
# cycle), then all three classes with two ports or more in each
.PHONY: unit-arbiter
unit-arbiter:
	$(if $(SIM_TEST),,$(error SIM_TEST is not defined, include tools/tools.mk))
	mkdir -p $(ARBITER_BUILD)
	$(call SIM_TEST,tb_store_arbiter,tests/unit/arbiter/files.f,$(call SIM_PARAMETER,PORTS=6) $(call SIM_PARAMETER,WRITE_MASK=3) $(call SIM_PARAMETER,FAST_MASK=60)) \
	  > $(ARBITER_BUILD)/level1.log 2>&1 || { tail -20 $(ARBITER_BUILD)/level1.log; exit 1; }
	grep -q "^TEST PASS" $(ARBITER_BUILD)/level1.log
	$(call SIM_TEST,tb_store_arbiter,tests/unit/arbiter/files.f,$(call SIM_PARAMETER,PORTS=7) $(call SIM_PARAMETER,WRITE_MASK=3) $(call SIM_PARAMETER,FAST_MASK=28)) \
	  > $(ARBITER_BUILD)/classes.log 2>&1 || { tail -20 $(ARBITER_BUILD)/classes.log; exit 1; }
	grep -q "^TEST PASS" $(ARBITER_BUILD)/classes.log
	grep -h "^arbiter" $(ARBITER_BUILD)/level1.log $(ARBITER_BUILD)/classes.log
