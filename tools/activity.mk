# toggle counts over a time window of a gate-level run, as SAIF, with the simulator of SIM
ACTIVITY = tools/activity.sh
