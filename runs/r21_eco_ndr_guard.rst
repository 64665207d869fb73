Release 1.2: clock spacing kept in the ECO's route (trial)
==========================================================

Run r21 is a trial of the ECO's route with ``ECO_NDR_GUARD=1``, on copies
of run r20's build folder (release 1.1's final database and the ECO's
netlist stage of r20), from ``make eco-route eco-final`` on 8 threads. It
is no release run: release 1.2 stays run r20, built with the default
``ECO_NDR_GUARD=0``.

Cause
-----

The ECO's route holds every unchanged net as a special net in a scratch
session, so the router keeps only the LEF's spacing from it. Clock nets
carry a non-default rule of double spacing (CTS_NDR_*, 102 nets), which
the router then does not apply against new wires. ``eco/ndr_spacing.py``
(``make eco-ndr-spacing``) collects every signal net's routed metal (wires
and via landings, not the cells' own pins) and counts the places where
another net's wire runs beside a rule net's wire closer than the rule's
spacing. It fails when it cannot read the design, finds no non-default
rule, or is given a net list with an unknown or no net; each of these was
seen to fail once (release 1.1's placed database, which has no rule, an
empty list and a list with an unknown net).

==========================  ==========  ==========  ==========  ==========  ==========
Places closer than the      M2          M3          M4          M5          Total
rule (with a routed net)
==========================  ==========  ==========  ==========  ==========  ==========
Release 1.1 (r20's base)    34          0           0           0           34
Release 1.2, run r20        43 (19)     364 (364)   242 (242)   221 (221)   870 (846)
Trial A                     37 (13)     0           17 (17)     0           54 (30)
Trial B                     34 (10)     0           0           0           34 (10)
==========================  ==========  ==========  ==========  ==========  ==========

None of them is closer than the LEF's spacing. In r20, 55 of the 102 rule
nets had a wire of another net closer than the rule, mostly where the
ECO's nets cross the clock trunks on M3 to M5.

Fix
---

``eco/eco_route_nets.tcl`` puts an obstruction over every held wire of a
rule net from M3 up, grown on each side by the rule's spacing less the
LEF's (18 nm on M3, 24 nm on M4 and M5, 32 nm on M6 and M7), so the router
keeps the rule's spacing from it as it keeps the LEF's from the
obstruction. M1 and M2 are left out, where the new cells' pins are reached.
Trial A left out the nets with a port; its 17 remaining places on M4 are
all on ``core_clk``'s trunk. Trial B guards those too, and cuts every
obstruction back 2 um round each signal port's pin, so that no port pin is
covered (a first try of B cut round the supply ports' M9 straps too, which
left most wires unguarded, and was stopped in global route). The
obstructions live only in the scratch session: the splice takes the routed
nets' wires alone, and in both trials the stage's check found every held
net's DEF entry and the blockages equal to the input's.

Results
-------

===============================  ===============  ===============  ===============
Figure                           r20 (release)    Trial A          Trial B
===============================  ===============  ===============  ===============
Obstructions                     0                852              865
Route iterations to 0            9                16               16
Detailed route (s)               726              745              902
Setup SS / TT / FF (ps)          +9.1 / +139.0    +10.6 / +139.7   +8.8 / +140.5
                                 / +181.1         / +181.6         / +181.2
Hold SS / TT / FF (ps)           +7.4 / +4.5      +6.7 / +4.0      +8.0 / +4.9
                                 / +2.5           / +2.1           / +2.8
core_clk skew SS / FF (ps)       53.3 / 30.6      52.7 / 30.3      52.7 / 30.3
axi_clk mean SS (ps), skew       369.2, 21.5      366.4, 22.2      366.4, 22.2
Clock slew at TT (ps)            56.9             56.9             56.9
Power (mW)                       45.330           45.330           45.330
nets_rerouted                    1,788            1,786            1,787
``signoff/tfu_eco.toml``         PASS, 31 checks  PASS, 31 checks  PASS, 31 checks
===============================  ===============  ===============  ===============

Release 1.1's core_clk skew is 52.5 / 30.3 ps and its axi_clk mean at SS
363.8 ps. Trial B's route ran beside trial A's sign-off, so its route time
is not comparable with the others. Trial B keeps the rule's spacing
everywhere but on M2, where it has release 1.1's own count of 34 places,
holds the clock trees closer to release 1.1's (core_clk skew 52.7 ps at SS
against 52.5, axi_clk mean 2.6 ps after release 1.1's against 5.4 in r20),
and has 0.3 ps less setup margin at SS than r20 and 0.3 ps more hold
margin at FF. The whole sign-off of each trial ran with its own ``--out``,
without ``--record`` or ``--release``; the record check compared each
with release 1.2's record of r20 and passed.

Open
----

- The guard is not the default: release 1.2 was made and released without
  it. Making it the default asks for a new release run of ``make signoff``,
  ``--record`` and ``--release``.
- M2 keeps 37 places (34 in release 1.1 itself), where an obstruction
  would cover the new cells' pin access.
