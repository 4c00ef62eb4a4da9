seg_bank: the table unit with registered row readiness
======================================================

Fusion's worst placed paths run from its segment store through
``can_train``, the 8:1 pick of the row owner's readiness in the table unit
and the training pick into the trainer. Commit fb3c1fe (branch
``bank-ready``, not on main) lets a table unit register each buffer row's
readiness from a new input ``can_train_next`` (parameter ``READY_AHEAD``).
The parameter is off by default, and seg_bank leaves it off, so the bank's
logic does not change. With a scratch fusion that turns it on and drives
``can_train_next`` from the next value of its missing flags, and with the
default everywhere, bank and fusion outputs equal main's in every cycle of
the ten bench runs.

Yosys and abc still map seg_bank differently from this text. Unplaced at SS
the worst slack is -75.5 ps against -49.1 ps, and placed with the flow and
constraints of run 017, which is the reference:

===========================================  ==========  ==========
Placed at SS (flow report)                   Run 017     This run
===========================================  ==========  ==========
Setup WNS before placement repair (ps)       -163.7      -264.8
Setup WNS (ps)                               -19.5       -34.9
Setup TNS (ns)                               -0.50       -3.29
Failing endpoints (placed database)          78          290
Hold WNS at FF, ideal clock (ps)             -7.1        -9.2
Utilization                                  51.7%       51.6%
Cells placed                                 20,939      20,808
Vt share R / L / SL                          56/34/9.8   55/33/12
===========================================  ==========  ==========

The worst path is ``u_table_unit.lane[0].trained[1]`` to the held rows'
``report`` (-35.0 ps), followed by ``return_data``, ``fill_interleave``,
``written``, the age order and ``owner`` (-28.8 to -24.2 ps). This is the
same spread from one abc mapping to the next that runs 014 and 015 show, on
logic that has not changed.

The bank stays on the RTL of run 013 while its back end runs, and the
change waits on branch ``bank-ready`` for fusion to connect it. Clock tree,
routing and hold repair were not run.
