# setup repair only
# Repair after global route runs with both corners loaded, where a divided clock's hold is judged
# against the slow corner's latency up to its gate, so hold is left to the fast-corner session.
set ::env(HOLD_SLACK_MARGIN) -1000
