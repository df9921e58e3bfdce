place-02: placement of the RTL that passes the bench
====================================================

Commit 1da30fc, ``GRANT_CACHE_DEPTH`` 32, through ``make place``. The RTL
now picks deltas oldest first and registers the steal rank, which added about
1,000 flops.

=================================== ==========================
Figure                              Value
=================================== ==========================
flops                               21,035
standard cells after repair         78,323 (13,783 um2)
SLVT                                1.5% of cells (cap 28%)
die                                 169.3 x 253.0 um
core                                167.2 x 250.8 um
worst setup slack, SS with OCV      +132.6 ps
total negative slack                0
trial global route overflow         0
global route usage                  13.7%, M3 and M4 highest at 18%
=================================== ==========================

The worst reg-to-reg paths sit in the crossbar's steal rank and the delta
buffers' credits, with about 180 ps to spare. The tightest global-route area
is still over the centre column, at 120% in a 2 um window, with 2.1% of the
die above 100%. Placed timing meets the 94 ps placement margin by 39 ps.

Not run here: the clock tree, routing and hold.
