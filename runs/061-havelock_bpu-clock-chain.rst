havelock_bpu: clock chain and partition feeds on stand-in views
===============================================================

The partition views now come from the routed database with a propagated
clock (``flow/common/views.tcl``). Before the routed partitions existed, we
wrote stand-ins the same way, one corner a session, from seg_bank's clock
tree database of run 044 and from fusion's current clock tree database, with
placement estimates in place of the SPEF. The top was then taken through
placement, the clock tree and global route on those stand-ins.

The stand-in views
------------------

=========================================  ==============  ==============
Stand-in view                              seg_bank        fusion
=========================================  ==============  ==============
``clk`` capacitance (fF)                   14.2            22.5
Clock tree path SS, min to max (ps)        192.9 to 273.8  216.0 to 278.7
Clock tree path FF, min to max (ps)        118.8 to 173.6  134.3 to 177.0
Insertion taken (midpoint) SS / FF (ps)    233.4 / 146.2   247.3 / 155.7
=========================================  ==============  ==============

``clk`` loads the partition's two buffers at the pin and their wire, no
longer every flop behind it (360.5 and 916.2 fF in the placed views). The
arcs hold the partition's insertion: ``lookup_select[9]`` of seg_bank takes
408.9 ps at its smallest load, where the placed view gave 173.2 ps. At the
top the timer adds nothing to them once the clock is propagated:

.. code-block:: text

                 28.2    0.9  588.3 ^ u_seg_bank2/clk (seg_bank)
       1   16.7  136.5  508.0 1096.4 ^ u_seg_bank2/scan_out[0] (seg_bank)

Cause and fix
-------------

With the partitions held off the tree builder, the top's own tree is
about 220 ps deep at SS, less than a partition's insertion, and a pin fed
from the clock port still lags. The top's registers therefore sit behind a
chain of buffers at the clock pin, inserted at placement, and each
partition pin climbs from its leaf to the chain stage that gives its lead.

* A chain of the tree builder's own cell (BUFx12f_L) stops the builder: it
  skips each net that a clock buffer drives (CTS-0105) and builds no tree
  for the registers. A cell outside its list is traced through (CTS-0041 on
  each net of one sink), and the register tree is built below the chain.
* The climb has one target for both corners. The target is the mean of the
  SS and FF insertions, which puts each corner on its own insertion while
  the top's tree scales between corners like the partition's.
* RVT BUFx4f stages gave the top an SS/FF ratio of 2.1 against the
  partitions' 1.6, and their weak drive slowed every stage that a feed
  wire loaded, so two banks stopped low in the tree.
* With LVT BUFx6f, feeds on the clock pin's own net (driven by the SDC's
  BUFx2 at 416 ps of slew) and 30 ps of delay for each feed wire on a stage
  remained. More stages and the stronger BUFx16f fixed both.

The four trees, after the climbs and before repair:

=======================  ===============  ===============  ===============  ================
Chain                    12 x BUFx4f_R    10 x BUFx6f_L    16 x BUFx6f_L    12 x BUFx16f_L
=======================  ===============  ===============  ===============  ================
Insertion SS / FF (ps)   601.5 / 293.1    544.9 / 260.0    523.4 / 284.3    457.9 / 270.1
fusion lead SS / FF      281.7 / 147.7    307.7 / 150.1    272.6 / 153.9    258.8 / 151.8
Bank leads SS (ps)       47.2 to 405.2    223.6 to 316.1   301.6 to 349.7   271.9 to 303.9
Bank leads FF (ps)       8.9 to 185.9     106.2 to 155.7   142.4 to 170.3   141.4 to 160.8
SS WNS / FF hold after   -216.7 / -50.4   -63.5 / +4.3     not run          -58.2 / +4.1
the stage's repair (ps)
=======================  ===============  ===============  ===============  ================

The targets were 233.4 / 146.2 ps for the banks and 247.3 / 155.7 ps for
fusion. With the last chain the top went on through global route:

.. code-block:: text

   Total          1558391        138059            8.86%             0 /  0 /  0
   insertion_ss_ps 464.3       register_spread_ss_ps 23.7
   insertion_ff_ps 276.2       register_spread_ff_ps 24.7
   macro u_seg_bank0/clk SS -305.7, FF -161.7 ps from the mean

The picture is the placement that the last tree was built on.

.. image:: 061-havelock_bpu-clock-chain.png

==============================  ================  ================
Last chain                      Clock tree        Global route
==============================  ================  ================
Setup WNS at SS (ps)            -58.2             -228.8
Setup TNS at SS (ns)            -0.39             -1.24
Hold WNS at FF (ps)             +4.1              +3.3
Overflow                        not run           0
Top cells / area (um2)          7,526 / 906.3     7,613 / 915.7
==============================  ================  ================

Still open
----------

* The bank pins lead by 41 to 72 ps more than their insertion at SS, and
  by up to 17 ps at FF. The clock tree stage measured the registers' mean
  once, before all climbs, and each feed wire slowed the chain after its
  own climb had ended. The top now has a clock tree script of its own that
  measures the mean at every step, gives each corner its own target and
  places every pin twice (run 062).
* The worst paths run from the scan and fetch inputs into the banks.
  ``scan_in[4]`` reaches ``u_seg_bank2`` over 241 ps of unbuffered wire
  around fusion (725 ps of slew), since the view's input has no slew limit
  and repair found no legal place over the partitions. The func budget
  gives that wire 200 ps.
* Every figure rests on stand-in views with estimated parasitics and the
  typical-only fakeram models. Detailed route was not run.
