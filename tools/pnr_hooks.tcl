# Setup repair on ideal clocks goes on with the other failing ends when the worst
# one is out of reach, so the placed timing shows every path that can close.
set_opt_config -close_reachable 1
