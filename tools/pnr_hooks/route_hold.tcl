# laypnr's hold repair also pads ends that meet the margin narrowly, which on
# global routes took about 930 buffers for three ends that missed. Only the
# missed ends are repaired there.
set ::route_hold_options {-hold_missed_only}
