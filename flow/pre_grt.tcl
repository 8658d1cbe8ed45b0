# HOLD MARGIN AT GLOBAL ROUTE

# The tree stage repairs hold with the full margin. Here only real misses are repaired,
# because with the full margin this step took over 40 minutes in flow-run4.
set ::env(HOLD_SLACK_MARGIN) 0.0

# ANTENNAS

# Antennas are repaired after detailed routing only. At global route one round took 38
# minutes on this block (flow-run3: 190 violations, 164 jumpers, 497 diodes).
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""
