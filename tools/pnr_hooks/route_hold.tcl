# laypnr's hold repair also pads ends that meet the margin narrowly, which on
# global routes took about 930 buffers for three ends that missed, and in the
# routed ECO of release 1.0 took 632 cells for seven. Only the missed ends are
# repaired in both.
set ::route_hold_options {-hold_missed_only}
