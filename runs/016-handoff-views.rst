016 Hand-off views and scan description
=======================================

The hand-off views of the signed-off layout of run 014 are now built by
``make handoff`` from ``6_final.odb``, one run of the layout tool a step, into
``build/handoff/``. They are the merged GDS, the netlist without fill, decap
and tap cells, the abstract LEF, SPEF at the maximum and minimum RC corner,
Liberty at SS and FF for the functional and scan shift modes, and constraints
for integration in all four modes. ``make scan-description`` traces the 24
scan chains on the same database. The layout itself did not change.

The first ``make handoff`` was run with ``NRC_THREADS=4``, and the layout
stamps carry the thread count, so make rebuilt every stage from the floorplan
(3 minutes). The rebuilt ``1_floorplan.odb`` to ``6_final.odb``, DEF,
netlist, SPEF and LEF are byte for byte those of run 014, and only the run
time lines of three stage reports moved, so nothing was lost. The copied
stage reports were put back.

Abstract
--------

``write_abstract_lef`` keeps the floorplan's routing obstructions over the
keep-out, so the square from (104.46, 238.92) to (134.46, 268.92) um is
obstructed over its whole area on M1 to M5. M6 and M7 are covered there only
where the power straps run (19% and 12%). The 382 signal pins lie on their
edges and layers (west M4 and M6, east M4 and M6, south M5 and M7, none on the
north edge or in the keep-out), and VDD and VSS are pins on the M9 straps.
Nothing had to be added. The check of the abstract holds these rules, and it
failed as it should on a copy without the M1 keep-out shape and with one pin
moved 4 um off the east edge.

Parasitics and Liberty
----------------------

The kit has one set of extraction rules with one model (``DensityModel 0`` of
``rcx_patterns.rules``), and neither the kit nor the flow gives another RC
corner. Sign-off's own SS, FF and TT parasitics of run 014 are one file three
times (byte for byte the same). ``nickeline_rc_max.spef`` and
``nickeline_rc_min.spef`` are therefore written from one extraction and differ
only in their date line. They come from a fresh extraction of
``6_final.odb``, which splits a few nets differently from the flow's
``6_final.spef`` (579,237 against 579,360 pieces of metal, 209,602 against
209,603 couplings).

Each Liberty view is written in a run of its own from constraints
without ``set_driving_cell``, the SS view with the maximum RC file and the FF
view with the minimum one. The functional SS view equals the flow's
``6_final_slow.lib`` apart from its library name. ``qp_rsp_valid`` rises
285.7 ps after the clock in the SS views and 172.0 ps in the FF views.

Constraints for integration
---------------------------

The port budgets of the functional and BIST modes count from the register
nearest the mean clock arrival, which the constraints find through a helper
of the sign-off command. Written out, that becomes a number against a
reference pin. The register differs between SS and FF, so a first try with one
file per mode, written with both corners loaded, chose a third register and
moved the worst setup slack of the functional and BIST modes from +4.81 to
+6.54 ps at SS and from +194.11 to +193.50 ps at FF. Each mode now has one
file per corner, written in a run that loads that corner alone. The driving cell
names no library, and the check finds no ``source``, no procedure call and no
value that is not a number in any of the eight files. It failed as it should
on the source constraints (58 faults in ``func.sdc`` and ``mission.sdc``),
and on the timing of the first try (4 faults).

The final database was timed once with each written file and once with the
source constraints, one corner a run, with the hand-off SPEF of that
corner and propagated clocks.

======== ====== ============= ============= ============= =============
mode     corner setup, source setup,        hold, source  hold,
                (ps)          written (ps)  (ps)          written (ps)
======== ====== ============= ============= ============= =============
func     SS     +4.81         +4.81         +26.59        +26.59
func     FF     +194.11       +194.11       +11.14        +11.14
shift    SS     +283.75       +283.75       +26.59        +26.59
shift    FF     +487.72       +487.72       +10.92        +10.92
capture  SS     +283.75       +283.75       +26.59        +26.59
capture  FF     +487.72       +487.72       +10.92        +10.92
bist     SS     +4.81         +4.81         +26.59        +26.59
bist     FF     +194.11       +194.11       +11.14        +11.14
======== ====== ============= ============= ============= =============

Every worst path ends on the same pin with both files. Sign-off gives +8.6 ps
of setup at SS in func and bist, +284.2 ps in shift and capture, and +11.0 ps
of hold at FF. With sign-off's own SS and FF parasitics in place of the
hand-off SPEF, the same runs read +6.46 ps, +284.20 ps and +11.02 ps. The
worst functional setup path is a sample port path (``u_input.port_data``),
which sets the remaining 2.1 ps apart from sign-off's figure. That difference
was not traced.

Scan description
----------------

The chains are followed on the final database from each ``scan_in`` port
through buffers, inverters and lockup latches to its ``scan_out`` port, and
written as the SCANCHAINS section of a DEF 5.8 file (one ORDERED list a
chain, with the IN and OUT pin of every cell) and as a table of clock, edge
and inversion of every cell. The check holds both to the stitching report of
placement.

::

    chain length lockups  out/in    clock domains       head .. tail
        0    487       2  inverted  tck>reg_clk>clk     u_tap.tdo$_DFF_N_ .. u_input.skid\[0\]\[114\]$_DFFE_PP_
        1    487       0  inverted  clk                 g_lane\[1\].u_lane.block_samples\[1\]\[73\]$_DFFE_PP_ .. ...
        2    486       0  true      clk                 u_regs.u_crossing_reset.reset$_DFF_P_ .. u_regs.acknowledge$_DFFE_PP_
    flops 11666 in 24 chains
    0 faults

Every chain matches the stitching in order, clocks, edges and lockups. On a
copy of the database with the SI pins of two flops of chain 5 swapped, the
trace ran and the check failed (chain 5 departs from the stitching at
position 100, and holds 386 flops). On a copy with one SI pin left open, the
trace itself stopped at ``u_region_ram_0.write_data\[7\]$_DFF_P_``.

Not run
-------

No sign-off run was made on the views, and no top level read them. In the
abstract, 380 of the 382 signal pins overlap an obstruction on their own
layer, and 174 pin shapes lie wholly under one. This is so with the default
setting, with ``-bloat_factor 0`` and with ``-bloat_occupied_layers``, since
the wire from each pin to its port buffer is written as an obstruction.
Whether a top-level router reaches those pins was not tried.
The scan description was not read by an ATPG tool.
