023: Spare flip-flop trial for revision 3
=========================================

Before the ECO stage of release 1.4 was run, the flag of revision 3 and entry
bit 123 were wired through spares on an unrouted copy of 1.3's routed
database (the build of run 021's commit), to learn whether sign-off's
equivalence check matches a used ``spare_*`` flip-flop to its RTL register,
and whether renaming the instance keeps the base layers (design review, T1;
specification, Revision 3 as a metal-only ECO). The copy was written by
``flow/1g25m/eco.tcl`` with ``ECO_TRIAL=1``: island ``r3c2``'s SDFHx1, OAI22,
INV and NOR2 as ``reserved_seen`` and its next state, and island ``r3c6``'s
AOI22 as the select of entry bit 123, with 1.3's AO32 rewired to take it. The
other four changes of revision 3 were left out on purpose. Sign-off's logic
group ran on each copy with revision 3's RTL synthesized by 1.3's script and
constraints as ``files.synth``::

    signoff run signoff/guillemot_dfu_1g25m.toml --only logic -D results=build/1g25m/trial/keep ...

.. list-table:: Logic group on the two copies
   :header-rows: 1

   * - Check
     - Spare's name kept
     - Renamed to ``u_egress.reserved_seen$_SDFF_PP0_``
   * - size, structure, crossings
     - pass
     - pass
   * - frozen (base layers, ports, pins, pin order, outline)
     - 5 of 5 passed
     - 5 of 5 passed
   * - equiv
     - 5 of 6, six registers differ
     - 5 of 6, six registers differ

In both copies ``points.txt`` lists exactly the registers that the trial did
not change::

    differs registers u_egress.assembly_data[124]
    differs registers u_egress.late_config
    differs registers u_egress.late_status
    differs registers u_ingress.dec_config
    differs registers u_ingress.dec_status
    differs registers u_tap.dr_shift[28]

The spare flip-flop was matched to ``reserved_seen`` under either name, and
its next state and entry bit 123 were proved. Renaming the instance did not
disturb the frozen check either.

Decision
--------

The spare keeps its name. The frozen check passes either way, and the own
spare check, the spare inventory and the scan checks find every spare by its
``spare_`` prefix, so a renamed one would need a list of exceptions in each.
The flip-flop stays out of the scan chains, as in 1.3. The ECO stage then
wires the remaining four changes the same way.
