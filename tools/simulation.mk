# simulator runs: top, file list, plusargs and parameters
SIM_THREADS ?= 2
SIM_TEST = $(SIM) sim -f $(2) --top $(1) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3)

# the same from a random two-state start of the named modules
SIM_TEST_RANDOM_START = $(SIM) sim -f $(2) --top $(1) --seed 2 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --two-state=random:2 $(addprefix --two-state-module ,$(4)) $(3)

# a parameter of the top, and a library file whose modules are never tops
SIM_PARAMETER = -G$(1)
SIM_LIBRARY = -v $(1)
