==================================
Run 21: an eq channel too thin
==================================

With the BIST compare in the wrappers and the lane update local, the
repair after the tree ended at -0.66 ns. The channel shares now came from
the labelled cells, and with the transmitter gone the eq channel was only
102 um tall, 62 um of rows between its halos. Global route overflowed
16,144 after 25 extra iterations and started a second round::

    ('H', 1300, 'col') 1571    ('V', 1300, 'col') 2346
    ('H', 1400, 'col') 1537    ('V', 1500, 'col') 2569

The eq channel carries ``u_hist``'s pins and every wire between
``echo_ctrl``, the lanes, the ctrl channel and the strip, so it is a
routing channel first. Run 22 gives it at least 140 um of rows, widens the
strip from 120 to 150 um, and forms the echo estimate and takes the host's
tap read data beside the lanes, so that 16 and 24 wires cross ``u_hist``
and ``u_tap[1]`` instead of 84 and 48. The run was stopped in global route.
