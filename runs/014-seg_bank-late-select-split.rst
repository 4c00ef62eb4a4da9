seg_bank: late select picked for both values of h2
===================================================

In run 013 the late select failed by 8.7 ps. ``lookup_hist`` reached the
``lookup_select`` registers through five buffers of its fan-out (64 h2
multiplexers) and then the entry load, parity, ``A[5]`` and enable
multiplexers. We tried picking ``lookup_select`` for both values of h2 from
kept nets, so that ``lookup_hist`` would meet only the last multiplexer.
The ten bench runs passed and the bank's outputs equalled those of the
previous RTL in every cycle of them.

The placed result is worse, and not on the late select:

===========================================  ==========  ==========
Placed at SS (flow report)                   Run 013     This run
===========================================  ==========  ==========
Setup WNS before placement repair (ps)       -143.6      -215.7
Setup WNS (ps)                               -12.9       -28.2
Setup TNS (ns)                               -0.20       -4.21
Failing endpoints (placed database)          53          341
Hold WNS at FF, ideal clock (ps)             -6.8        -7.0
Utilization                                  51.7%       51.0%
Cells placed                                 20,912      20,519
Vt share R / L / SL                          56/34/10    54/33/13
===========================================  ==========  ==========

The late select itself is at -25.9 ps, and the worst path is again the
prediction index through its compare, which abc mapped this time as five
wide OR gates (XNOR2, OR4, OR5, OR2, OR3) ahead of the write-data select:

.. code-block:: text

   Startpoint: lookup_index[2] (input port clocked by clk)
   Endpoint: u_nt_even.u_macro (rising edge-triggered flip-flop clocked by clk)
        1    0.6   15.2   53.7  549.2 v _22110_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.7   16.3   34.0  583.1 v _22112_/Y (OR4x1_ASAP7_75t_SL)
        2    7.1   48.6   61.4  644.6 v _22116_/Y (OR5x2_ASAP7_75t_SL)
        2    1.3   14.8   35.4  680.0 v _22117_/Y (OR2x2_ASAP7_75t_SL)
        1    7.4   40.9   46.6  726.6 v _22118_/Y (OR3x2_ASAP7_75t_SL)
   ...
                                -28.2   slack (VIOLATED)

abc maps the whole bank in one run, so a change in the row buffer moves its
mapping of the table unit too, and with it the number of endpoints that the
placement repair finds failing and takes on. We did not keep the change.
Clock tree, routing and hold repair were not run.
