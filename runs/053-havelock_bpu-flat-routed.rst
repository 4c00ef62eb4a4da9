havelock_bpu: flat timing on the routed levels
==============================================

``make flat-timing`` extracted the final databases of seg_bank (run 045),
fusion (run 024) and the top (run 06x, routed on stand-in partition views)
and timed the whole die in one OpenSTA session, with each of the four bank
copies and fusion annotated from its own level's SPEF by ``read_spef
-path``. Clocks are propagated through the top's tree into each partition.

Results
-------

.. code-block:: text

   PASS  parasitics  0 loaded nets without parasitics in 5 partition copies and the top, 1769 unloaded
   FAIL  setup SS    WNS -226.3 ps, TNS -118.980 ns
   FAIL  hold FF     WNS -24.0 ps, TNS -0.416 ns
   FAIL  crossings SS worst setup across each copy's ports in ps: u_fusion -168.0,
         u_seg_bank0 -103.1, u_seg_bank1 -85.4, u_seg_bank2 -226.3, u_seg_bank3 -53.9

=============================  =============  ==============================
Flat timing                    Run 052        This run
                               (placed)       (routed, extracted)
=============================  =============  ==============================
Setup WNS at SS (ps)           -227.1         -226.3
Setup TNS at SS (ns)           -1,126.1       -118.98
Hold WNS at FF (ps)            +0.8           -24.0
=============================  =============  ==============================

The worst setup paths start at top-level inputs and end inside a bank
(``scan_in[4]`` into ``u_seg_bank2``'s row buffer, ``rst_n`` into its
lookup valid) or inside fusion (``fetch_addr[5]``). The worst hold paths are
the same ``field_taken`` pair in every bank copy at -24.0 ps, a path inside
the bank. The bank's own final report gives -25.3 ps as its worst hold at
FF.

What was not run or does not hold
---------------------------------

* The parasitics are read once and serve both corners. A version of the
  script that read them once for each corner (``read_spef -corner``) left
  113,651 nets unannotated in OpenSTA's annotation report, so it was not
  kept, and the single read stands.
* The top was routed on partition views written from the partitions'
  global-route databases. The partitions' own netlists and parasitics here
  are the final ones, so the flat run times the real partitions against a
  top that was balanced to the stand-ins.
* The timing step was run by hand with the committed script (unchanged at commit 2c6e29a) on the
  views that ``make flat-timing`` had written, after the make run had failed
  with the per-corner reads above.
