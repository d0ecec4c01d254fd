# Four-state simulation of a file list, started in the run's own folder:
# $(SIMULATE) -f FILES.f --top TOP --seed N [+PLUSARGS]
SIMULATE = poppy sim --threads $(THREADS)

# Port comparison of the bench on two copies of the RTL, run from the project root:
# $(COMPARE_SIMULATE) -f FILES.f --top TOP --seed N [+PLUSARGS]
# The DUT runs in two states from a start drawn from the seed, as in the bench's sign-off runs, so that
# unwritten memory words read as values and not as x, and both copies start alike.
COMPARE_SIMULATE = $(SIMULATE) --two-state=random --two-state-module drsd

# The power-up run from random start states: the DUT runs in two states from a start drawn from the seed.
# $(RANDOM_START_SIMULATE) -f FILES.f --top TOP --seed N [+PLUSARGS]
RANDOM_START_SIMULATE = $(SIMULATE) --two-state=random --two-state-module drsd
