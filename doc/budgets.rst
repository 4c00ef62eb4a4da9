Partition port budgets
======================

Every path that crosses a partition edge in one cycle shares the period
between the partition that launches it, the top-level wire and the partition
or top register that captures it. The clock period in ``func`` is 1066.6 ps,
and the 30 ps setup uncertainty leaves 1036.6 ps for the data path. The
constraints of each partition set its ports so that its own share is what
remains inside it:

* an input delay is the time spent before the port (the far register, its
  logic and the top-level wire), and the partition keeps 1036.6 ps less
  that delay;
* an output delay is the time spent after the port (wire and the far
  logic up to its register's setup), and the partition keeps 1036.6 ps less
  that delay.

Port delays count from the mean clock arrival at the partition's registers
(``at_mean_arrival``), so the 30 ps of clock skew between partitions is
counted in the wire share. An input that a register drives, in the top or
in another partition, has a minimum delay of 24 ps, the clock to output of
an LVT flop at FF with the lightest load (27 ps) less the 5% early derate.
Every other minimum delay is 0, as for the inputs from the top's pins. In
the func mode the scan data ports have no setup check (see the plan,
section Scan and threshold voltage). SRAM
figures rest on the typical-only fakeram model with a 10% derate and are
estimates, as are the wire shares until the top is placed.

Single-cycle crossings
----------------------

The first split of the two single-cycle crossings in the Havelock-BPU
design plan (section Single-cycle crossings) is taken as it stands, and the slack that it leaves
goes to the partition that captures the path.

Late select. The bank keeps 300 ps from its clock pin to ``lookup_select``.
The output buffer, channel and wire to the fusion logic take about 110 ps
and the skew 30 ps, so 140 ps of wire and skew is allowed. Fusion keeps
the rest, 1036.6 - 300 - 140 = 596.6 ps, from ``lookup_select`` to its
prediction registers.

The second end of the late select is the top's ``H``. The plan gives it
about 60 ps of wire into the top region, with 30 ps of skew and 80 ps for
the load multiplexer and setup of ``H``, so ``lookup_taken`` leaves fusion
with 170 ps still to go.

The bank selects by ``h2`` when a row-buffer entry fills, so
``lookup_hist`` ends at the entry registers and not at ``lookup_select``.
It leaves the top's ``H`` through one multiplexer and crosses to the far
banks like the index, so it takes the index budget below, 450 ps before the
port and 586.6 ps in the bank. For fusion, ``h1`` comes from ``H`` in the
top region next to it: 95 ps of clock to output, 60 ps of wire and 30 ps of
skew, rounded to 190 ps.

Index. The top keeps 300 ps to its ``lookup_index`` port (register, fold of
history segment, address and key, output buffer) and 150 ps of top-level
wire lie between the ports. The bank keeps 1036.6 - 450 = 586.6 ps to the
macro address pins, against the plan's estimate of 265 ps. The prediction
read enable and entry go with the index.

Fusion's read index ports (``lookup_read``, ``lookup_entry``, ``lookup_a2``,
``lookup_set``, ``lookup_fold``) come straight from registers of the top
region, which lies directly south of fusion. They carry the register
allowance of 150 ps, 60 ps of wire and 30 ps of skew, so their input delay is
240 ps and fusion keeps 1036.6 - 240 = 796.6 ps to its macro pins. The
predictor and segment enables (``lookup_enable``, ``lookup_segment``) are
configuration registers of the same region that no other partition takes, so
they get the same 240 ps.

Registered crossings
--------------------

Every other partition port is registered on one side, so the side with the
register keeps a register allowance and the other side keeps the cycle less
that allowance and the wire:

* register allowance 150 ps (SDFHx1 clock to output of about 95 ps and an
  output buffer);
* top-level wire 200 ps (the plan's 160 um with three buffers) and skew 30 ps.

An input driven by a far register therefore has 150 + 200 + 30 = 380 ps
before the port, and a registered output has 1036.6 - 150 = 886.6 ps after
it.

Fetch and redirect come from the die pins. The top's own budgets (430 ps
for ``fetch_*`` and 530 ps for ``redirect_*``) are followed by top logic and
wire: 250 ps for the fetch copies, which cross from the north pins to the
partitions, and 200 ps for the redirect. The fetch take (``fetch_valid``)
is gated by ``redirect_valid``, the redirect of the cycle before and the
top's reset register, and the redirect into fusion (``fetch_redirect``) by
that register. Their 250 and 200 ps therefore start from ``redirect_valid``
at 530 ps, which gives 780 and 730 ps. The constraints keep 783.3 and
733.3 ps from the time when the take waited for the reset pin's 533.3 ps,
3.3 ps more than the path needs. The banks and fusion take ``fetch_valid``
as a load enable of a few registers, and their placed views ask for under
110 ps behind it.

The die's ``rst_n`` pin keeps half the period outside and feeds only the
top's pin registers beside it. Each partition's ``rst_n`` is driven by one of
them, so it is a registered crossing with 380 ps outside, and the partition
keeps 656.6 ps to its entry register.

The segment lanes are registered only in fusion. The bank drives
``train_seg_*`` in the training cycle. A held row's segment bits are kept
ready in a register, and a returning row's are selected from the macro read
data by a counter select that was loaded with the read. The bank keeps
550 ps from its clock for the macro clock to output (218 ps, 240 ps with the
10% derate) and that select. Its output delay is 1036.6 - 550 = 486.6 ps.
With 200 ps of wire and 30 ps of skew the lanes reach fusion at 780 ps,
which leaves 256.6 ps for the tag compare and the setup of the segment
store.

Budgets in func
---------------

The delay of every port group, with what its outside share covers, is listed
in "Havelock-BPU integration notes", section Port budgets, and it equals
the partition's SDC.

The prediction outputs keep the top pins' 480 ps after the die edge, with
80 ps of wire and skew from fusion's north edge to the pins.

The scan ports of the die keep half the period outside, as ``rst_n`` does,
and the partitions' scan ports add 200 ps of top wire to it.

In ``shift`` the period is 10 ns. The scan ports, the die's ``rst_n``,
``fetch_valid`` and ``fetch_redirect`` scale with the period (half of it, plus
200 or 250 ps at a partition), and the other ports, a partition's ``rst_n``
among them, keep their ``func`` delays in ps, which leaves every shift path
several nanoseconds. ``fetch_valid`` and ``fetch_redirect`` scale only
because they once started from the reset pin. They now need no more than
their ``func`` delays, and the constraints keep the scaling until the fetch
budgets are next edited, since no shift path is near failing on it.

Open points
-----------

* No partition view has been written since the registered reset. Each
  partition's ``rst_n`` now ends at its entry register alone.
* On the routed views of run 066 the top takes 217.7 ps of the 170 ps
  outside share of fusion's ``lookup_taken``, and 31 of the 161 port groups
  of the partition copies miss their budgets ("Havelock-BPU integration
  notes", section Budgets as met).
