Clock balance across the levels
===============================

The levels check of run 066 put the partitions' register means 35.8 to
112.9 ps after the top's at SS, with the four banks 77 ps apart. We
measured the same databases again on their extracted parasitics, found what
was left of the fault in the top's tree, and rebuilt the top from synthesis
to its final stage at commit e4c7cb3 (``-threads 2``), on the partitions'
final databases of run 066 and their views written again by the new views
stage. The partitions' own trees and routes were not rebuilt.

Measurement
-----------

The check timed every level on placement estimates, and it took a
partition's insertion in the partition's own session, where the SDC drives
``clk`` through its BUFx2 input driver. That driver puts 88 ps at SS and
30 ps at FF on seg_bank's insertion (350.8 against 262.4 ps at SS), and in
the die the pin is driven by a buffer beside it. The check now reads each
routed level's SPEF, and reads a partition's SDC without driving cells, as
the views stage does. A flat OpenSTA session on the same netlists and
parasitics, with all five copies in place, gives the same register means
within 3 ps at SS.

==================  =====================  =====================  ==============
Register mean (ps)  Check of run 066       Check on SPEF          Flat, SS / FF
                    SS                     SS / FF
==================  =====================  =====================  ==============
top                 494.9                  503.3 / 267.9          503.3 / 257.9
``u_fusion``        562.3                  496.7 / 275.9          493.9 / 262.9
``u_seg_bank0``     575.0                  456.9 / 273.3          456.6 / 261.9
``u_seg_bank1``     530.7                  475.9 / 267.8          473.7 / 255.1
``u_seg_bank2``     607.8                  478.4 / 278.6          477.2 / 265.6
``u_seg_bank3``     570.3                  467.5 / 268.2          466.2 / 255.9
Spread              112.9 (119.3 at FF)    46.4 / 10.8            46.7 / 10.5
==================  =====================  =====================  ==============

The partitions were early at SS, not late, and the banks lay 21.5 ps apart.

Cause
-----

Two faults remained in the top's tree.

* Its targets were the midpoints of the views' min and max clock tree
  paths, 269.9 / 182.1 ps (SS / FF) for seg_bank and 271.2 / 175.8 ps for
  fusion. The register means from the pin are 262.4 / 169.8 and
  265.2 / 169.2 ps, so the FF targets were 12 and 7 ps high.
* A partition's insertion grows 1.55 times from FF to SS, because a large
  part of it is RC delay of long clock wires, which is the same at both
  corners. In seg_bank the wire from a level-one buffer to its leaf buffer
  alone takes about 85 ps at either corner. The top's LVT chain and tree
  grew 1.87 times (537.6 / 287.0 ps). A tap that gave a bank its FF lead
  gave it too much at SS. bank0 hung on the clock pin's own net, whose
  BUFx2 driver then carried 34.5 fF at 281 ps of slew, and could go no
  earlier.

The flat clock paths of run 066 to one register of bank 1 and one of the
top show it. From the chain stage that bank 1 taps, the bank's register is
reached 378.1 ps later at SS and 250.3 ps later at FF (1.51 times), and
the top's register 366.5 and 212.6 ps later (1.72 times):

.. code-block:: text

   SS  2  13.3  17.1   30.3  177.5 ^ clock_delay_11923/Y (BUFx16f_ASAP7_75t_L)
       2  25.7  32.1   39.4  216.9 ^ macro_clock_buffer_2/Y (BUFx12f_ASAP7_75t_L)
      15  69.1  80.0   41.6  425.1 ^ u_seg_bank1/clkbuf_1_1__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
      15  14.0  28.0  129.7  554.8 ^ u_seg_bank1/clkbuf_leaf_13_clk_regs/Y (BUFx12f_ASAP7_75t_L)
   FF  2  13.3   7.6   17.0   68.4 ^ clock_delay_11923/Y (BUFx16f_ASAP7_75t_L)
       2  25.7   9.0   26.3   94.7 ^ macro_clock_buffer_2/Y (BUFx12f_ASAP7_75t_L)
      15  69.1  14.1   24.7  218.1 ^ u_seg_bank1/clkbuf_1_1__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
      15  14.0  16.2   99.8  317.8 ^ u_seg_bank1/clkbuf_leaf_13_clk_regs/Y (BUFx12f_ASAP7_75t_L)

Fix
---

* The views stage writes each partition's mean register insertion, from an
  ideal edge at ``clk`` on the extracted wires, beside its timing model
  (``build/LEVEL/LEVEL_SS.clock``), and the top's tree takes its targets
  from it.
* The top's chain and tree are SLVT. From the kit's tables at a light load,
  BUFx16f grows 1.54 times from FF to SS in SLVT, 1.64 in LVT and 1.78 in
  RVT. The chain has 14 stages of BUFx16f_SL and the tree BUFx12f_SL. With
  every other SLVT cell barred from repair, setup repair after the tree
  swapped data-path hold buffers to their SLVT twins and ended at
  -247.1 ps, after reaching -48.3 ps, so the top's repair may now use SLVT
  as the partitions' does.
* The top's clock tree script folds back into ``flow/common/cts.tcl``. A
  held pin's lead may be one figure or one a corner, and
  ``cts_feed_passes`` (2 at the top) places every pin again on a fresh
  register mean. A negative lead (an SRAM clocked after the registers) may
  hang its buffer below the leaf. With the defaults the SRAM feeds of the
  partitions climb exactly as before.

The clock tree stage then placed the five feeds, before repair:

.. code-block:: text

   cts: pass 2, u_fusion/clk within 7.8 ps of its target from clock_delay_31976, level 17 of 21
   cts: pass 2, u_seg_bank0/clk within 32.6 ps of its target from clock_delay_11974, level 19 of 21
   cts: pass 2, u_seg_bank1/clk within 4.7 ps of its target from clock_delay_31976, level 17 of 21
   cts: pass 2, u_seg_bank2/clk within 28.9 ps of its target from clock_delay_21975, level 18 of 21
   cts: pass 2, u_seg_bank3/clk within 13.6 ps of its target from clock_delay_21975, level 18 of 21

Results
-------

The register means are the levels check's, on the extracted parasitics.
Run 066's row is its databases measured by the corrected check. Its budget
count came from the old check, whose partition insertion held the BUFx2
driver, so the two budget counts do not compare exactly.

=================================  ==========================  ==========================
At SS / FF (ps)                    Run 066                     Run 073
=================================  ==========================  ==========================
top                                503.3 / 267.9               376.9 / 244.7
``u_fusion``                       496.7 / 275.9               381.1 / 246.7
``u_seg_bank0``                    456.9 / 273.3               373.1 / 253.4
``u_seg_bank1``                    475.9 / 267.8               380.0 / 249.3
``u_seg_bank2``                    478.4 / 278.6               383.6 / 258.6
``u_seg_bank3``                    467.5 / 268.2               373.6 / 248.6
Spread (at most 30)                46.4 / 10.8                 10.5 / 13.8
Top insertion                      503.3 / 267.9               376.9 / 244.7
Partition pins ahead of the top    272 to 309 / 159 to 170     256 to 266 / 156 to 167
Budget misses                      31 of 161                   30 of 161
Flat worst crossing at SS          -217.7 (``u_seg_bank2``)    -203.3 (``u_seg_bank2``)
Flat setup WNS at SS               -217.7                      -203.3
Flat setup TNS at SS (ns)          -100.03                     -46.76
Flat hold at FF                    -24.0                       -24.0
Top final setup at SS              -97.7                       -83.7
Top final TNS at SS (ns)           -0.98                       -0.35
Top final hold at FF               -5.1                        +5.3
Router violations at the top       27                          24
=================================  ==========================  ==========================

.. code-block:: text

   PASS  die          skew_SS      register means top 376.9, u_fusion 381.1, u_seg_bank0 373.1,
                                   u_seg_bank1 380.0, u_seg_bank2 383.6, u_seg_bank3 373.6, spread 10.5 ps
   PASS  die          skew_FF      register means top 244.7, u_fusion 246.7, u_seg_bank0 253.4,
                                   u_seg_bank1 249.3, u_seg_bank2 258.6, u_seg_bank3 248.6, spread 13.8 ps
   FAIL  crossings SS worst setup across each copy's ports in ps: u_fusion -113.1, u_seg_bank0 -166.1,
                      u_seg_bank1 -100.4, u_seg_bank2 -203.3, u_seg_bank3 -108.0

The flat session on run 073 gives register means of 372.8 to 383.0 ps at
SS and 234.2 to 246.2 ps at FF over the six instances (spread 10.2 and
12.0 ps), within 2 ps of the check at SS.

Every worst crossing now starts at an input port, ``rst_n`` into each
bank's ``lookup_valid`` register and ``fetch_addr[5]`` into fusion, so
clock balance no longer sets them. The worst budget misses are the banks'
``fetch_valid`` inputs (-76.0 to -118.9 ps), their scan ports and
bank 2's ``train_*`` inputs. The far banks stay the least exact. The feed
to bank 2 crosses about 150 um from the chain, and at global route its
buffer stage took 103.7 ps at SS, most of it wire.

Partition insertion
-------------------

The partitions were not rebuilt, so their insertion is unchanged. Of
seg_bank's 262 ps at SS, six delay buffers in series at the root of its
ungated register tree take about 105 ps. The tree builder put them there to
match the clock gate branch, a three-level tree to 34 clock gates with
127 um of average sink wire, and the gated trees below them:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 34
   [INFO CTS-0101]  Average sink wire length 126.91 um
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 26 delay buffers

fusion's path has six such buffers too. A shallower gate branch would
remove most of that depth, but it needs a partition's tree and global
route again (about 30 minutes for seg_bank and 46 for fusion), which did
not fit beside the top's build. fusion's register clock slew (83.7 ps at
TT against 60 ps) was not looked into.

SRAM clock pins
---------------

A level can now set a negative lead for a macro master in
``cts_hung_offsets``, which clocks those SRAM pins after its registers.
No level sets one, so seg_bank's SRAM pins still sit 31 to 43 ps ahead of
its register mean at SS after routing. The setting has not been run.

Not run or unchecked
--------------------

* The partitions keep run 066's trees and routes. The fold changes
  ``flow/common/cts.tcl``, so their clock tree stamps changed and the next
  ``make`` rebuilds them. seg_bank's tree stage was run once with the new
  script in a scratch folder, on run 066's placement. It placed the four
  SRAM feeds on the same nets with the same misses (6.5 to 28.7 ps), and
  its clock report equals run 066's line for line, before and after
  repair. Only the setup TNS after repair differs (-18,454.7 against
  -18,465.6 ps, on 2 threads where run 066 had 4). fusion's was not run.
* The top was built by ``make`` to ``6_final.odb`` with the partitions held
  (``-o build/seg_bank/6_2_route.odb -o build/fusion/6_2_route.odb``). Its
  GDS, picture, scan shift and sign-off run were not made.
* An early start of fusion's tree stage was stopped within a minute, before
  it wrote a database. It overwrote fusion's clock tree log of run 066.
* Flat hold at FF (-24.0 ps) lies inside ``u_seg_bank0`` and did not
  change. The checks' utilization items fail as before.
* The levels and budget checks failed on their bad inputs as they must.
  The flat timing and IR-drop bad inputs were not run again, and neither
  was the IR-drop check.
* The clock figures of the top rest on the partitions' views, and every
  SRAM figure on the typical-only fakeram model.
