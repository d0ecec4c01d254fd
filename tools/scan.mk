# Four-state simulation of a file list, started in the run's own folder:
# $(SIMULATE) -f FILES.f --top TOP --seed N [+PLUSARGS]
SIMULATE = poppy sim --threads $(THREADS)
