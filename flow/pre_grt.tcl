# HOLD MARGIN AT GLOBAL ROUTE

# The tree stage repairs hold with the full margin. Here only real misses are repaired,
# because with the full margin this step took over 40 minutes in flow-run4.
set ::env(HOLD_SLACK_MARGIN) 0.0
