# Gate-level run of a bench test that records the activity of every net of the monitor that
# scripts/power_activity.py writes (instance power_activity.nets) in activity.saif, in the run's
# own folder: $(ACTIVITY_SIMULATE) -f FILES.f --top power_activity --seed N [+PLUSARGS]
# Every variable of the models starts at 0, so flip-flops start with QN at 0 and memories with
# words of 0. From x, the netlist's APB read data stays unknown through the workload's
# configuration and the bench stops.
ACTIVITY_SIMULATE = $(SIMULATE) --x-initial 0 --activity activity.saif --activity-scope power_activity.nets
