028 Release 1.2 ECO, first builds and whole sign-off
====================================================

Release 1.2 adds DEVIATION and PLAN_END as a functional ECO on the release
1.1 final database, which ``make layout`` rebuilds from the locked sources
with a final DEF identical to run 024's. The patches in ``eco/`` go onto a
copy of the sources, which is synthesized with the release 1.1 script
(46,734 cells against 46,572). The ECO stages were built and rerun in the
working tree until the whole sign-off of the ECO configuration passed every
check but ``record``, which needs a ``--record`` run (run 029).

What the patch takes
--------------------

``scripts/eco_cones.py`` simulates both synthesized netlists on the same
random patterns and finds 87 changed registers: the 53 new corrector flops
(DEVIATION 32, PLAN_END 19, two control flops), the 32 read data flops of the
register block, and the IDCODE capture flops 28 and 29 of the TAP. Their cones
take 322 copied gates and read 98 gates of the database that give the same
values from the same signals. The dead read multiplexer and IDCODE gates go,
with the hold and repair buffers that fed only the old data inputs: 133 cells.

================================= =============
patch (``reports/cones.txt``,     count
``patch.txt``)
================================= =============
registers added                   53
registers rewired                 34 (87 inputs)
gates copied                      322
gates of the database reused      98
cells removed                     133
new leaf clock buffer             1
================================= =============

The corrector's deviation register sits on the ungated leaf
``clknet_leaf_184_clk`` (BUFx12, 32 sinks). 85 sinks would pass the tree's
cluster size of 64, so the new flops take one new BUFx12 on the same parent
net (``clknet_leaf_34_clk``), placed at the middle of its 53 flops. The first
build had put it beside the old leaf buffer, and the flow read 78.7 ps of
clock slew at the new flops against 44 ps after the move.

Faults met on the way
---------------------

* With 1,024 patterns the cone script missed IDCODE capture flop 28, and
  ``equiv`` and ``rtl`` failed on ``u_tap.data_shift[28]`` alone. The script
  now takes 65,536 patterns, a quarter with each bus mostly 0 and a quarter
  mostly 1. Uniform patterns, even 65,536 of them, had found only 29 of the 32
  read data flops, since the read multiplexer decodes a 10-bit word address.
* The first patch reused a register-block gate whose values matched the wanted
  inverted reset except during a rare write. The flow's timing showed it as a
  path from ``u_regs.port_we`` into DEVIATION. A reused gate must now read the
  same signals as the one that it stands for.
* A gate of the old netlist that repair had removed (``u_regs._1838_``) was
  asked for by name. The script now reuses only cells that the final DEF
  holds.
* Repair legalizes its buffers as it goes and moved two start cells by one
  site (``u_alloc._3993_``, ``u_regs._1840_``), which ``frozen`` failed.
  Start cells are now locked through repair as well as through the final
  legalization.
* After one repair round on placement estimates, the routed extraction read
  -12.7 ps on the new PLAN_END count (a 16-bit increment through 14 gates).
  A second round on that extraction, with the same margins and again on the
  changed nets alone, gave +26.3 ps in the flow and +45.8 ps at sign-off.

Scan recut
----------

The recut keeps the release 1.1 rule: each new flop goes into the column that
holds its x at its place by y, and the chains then pass the flops at their
ends, which lie by the pins, to their neighbours until chain 0 holds 487 and
the others 486. 499 flops change chain in 23 passes, and 119 of 11,691 links
change (new flops and chain ends). A first version passed the flops nearest
the column edges one by one and changed 1,004 links. Two shift-hold cells of
replaced links go, and the repair rounds give the new links their hold cells.

Sign-off
--------

The whole run of ``signoff/nickeline_rc_eco.toml`` on this build passed 29
checks and failed ``record`` only ("runs/signoff.csv has no row for
nickeline_rc_eco"). Its figures equal those of run 029, whose build gave the
same final DEF.

::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        72 of 72 items passed
    PASS  goals        10 of 10 items passed
    ERROR record       0 of 1 items passed

Release 1.2 has all layers changed: new cells on the device layers and
M1, and new wires on M2 to M7 (+550, +1,366, +1,980, +1,171, +1,580 and +273 um
on M2 to M7). M8, M9 and V7 to V9 are unchanged (``frozen`` layers). A
metal-only change would have needed spare cells placed in release 1.1 beside
the corrector and the register block: at least the 53 scan flops and the 322
gates of the patch by type (65 inverters, 49 OA332, 24 OAI22, 23 AO332 and 21
OA222 among them), and some 60 buffers and delay cells for the repairs, about
0.8% of the cells, which release 1.1 did not have.
