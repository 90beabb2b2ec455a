# Strict run of a flow script: the run stops at whatever the layout tool
# would drop or guess, and ends on an unclocked register or untimed endpoint.

source $::env(STRICT_SCRIPT)
check_run {clocked timed}
