fusion clock slew: the leaf behind one clock gate
==================================================

A trial on the clock class at fusion, whose register clock pins reach
65.6 ps of slew at TT against the specification's 60 ps at 10 of 5,050
pins (runs 076 to 082), in a scratch build folder on commit 5cefba9.

Cause read on run 082's databases
---------------------------------

Sign-off names ``tag_pred[43]`` as the worst of the 10 pins. Its clock
net, read by an OpenROAD script on the final database:

.. code-block:: text

   net clknet_2_0_0__31343_ driver clkbuf_2_0_0__31343_ (BUFx12f_ASAP7_75t_L) at 49.5 56.4, 10 sinks, bbox 7.8 x 51.3 um, sink at 48.4 107.5

The clock gate ``_31343_`` has 40 registers (``CTS-0010``), and the tree
splits them into four leaves of 10. This leaf's 10 registers span 51.3
um from south to north, so one BUFx12f drives a 51 um wire, and the far
registers see the slow edge. That the other nine pins are this leaf's
other registers was not read.

Change under trial
------------------

The tree builder's sink clusters limited to 25 um across
(``-sink_clustering_max_diameter 25`` in fusion's ``cts_options``), on a
copy of run 082's placed fusion.

Result
------

The tree came out different elsewhere (at the tree, setup -56.0 ps
against -36.8 ps and hold -16.7 ps against -34.1 ps in run 082's own
tree report), but the leaf is the same net with the same 10 sinks over
the same 51.3 um:

.. code-block:: text

   trial:   net clknet_2_0_0__31343_ driver clkbuf_2_0_0__31343_ (BUFx12f_ASAP7_75t_L) at 49.5 56.4, 10 sinks, bbox 7.8 x 51.3 um
   run 082: net clknet_2_0_0__31343_ driver clkbuf_2_0_0__31343_ (BUFx12f_ASAP7_75t_L) at 49.5 56.4, 10 sinks, bbox 7.8 x 51.3 um

The diameter limit does not reach the leaves of a gated net's tree, so
the slew at those pins could not change. The trial was stopped at global
route and is not kept; its routed clock slew was not measured. What
would act on the cause is a tree for that gate whose leaves follow the
registers' places (the gate's 40 registers lie in a column 51 um tall),
or the registers of one gate placed together; neither was tried.
