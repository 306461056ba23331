019: Spare-cell trial on a copy of release 1.2
=============================================

Before the first layout of release 1.3, one spare island was added to a copy
of 1.2's routed database (run 017) to learn how sign-off's logic and
constraint checks treat registers that have no RTL partner (design review,
P1). ``make spare_trial`` repeats both cases. The island is the mix of the
specification (two SDFHx1 and eleven gates and tie cells, all RVT) at
(60, 30) um, and both flip-flops take their clock from the leaf net of the
nearest scan flip-flop, ``clock_leaf_2_net``. The trial ran on the build of
run 017, with the trial script that commit 9155bf9 holds, before that
commit was made.

Chained, unrouted
-----------------

``ff0`` was linked into a chain ahead of its neighbour, with SE on the
neighbour's scan enable. ``ff1`` stayed out, with SI and SE tied low. Only the
logic group was run, since the island's nets had no wires::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    ERROR equiv        5 of 6 items passed
            error registers: 1 of 12694 registers' next states are undecided: spare_trial_ff0
    PASS  frozen       4 of 4 items passed
    PASS  rtl          7 of 7 items passed

The chained register's next state rests on its neighbour's scan path, which
the check does not settle with ``scan_en`` held low, while the unchained one
with its inputs tied passed. (A constraint check on this copy stopped on the
empty parasitics of the unrouted nets, so it was run again below.)

Unchained, routed
-----------------

Both flip-flops stayed out of the chains with SI and SE tied low, and the
island's nets and the leaf net were routed incrementally (the router's
detailed pass took under a second). Logic group, constraints and
parasitics::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  constrained  26 of 26 items passed

Decision
--------

The spare flip-flops are clocked from the tree and stay out of the scan
chains, with D, SI and SE tied low. Neither check needs an allowance for
them, and no RTL patch is needed, so 1.3's RTL stays revision 2's. The own
scan check and the view writer's chain listing are told to expect
flip-flops named ``spare_*`` outside the chains, and fail on any other scan
flip-flop left out or on a spare whose SI or SE is not tied
(``make own_recovery_fixtures``).
