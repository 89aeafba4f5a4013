Top on the new supply grid (r123)
=================================

r123 builds the top on the rebuilt r107 bank and r112's translation partition with the supply grid
of the static drop record (run I7): M7 straps in VSS and VDD pairs astride each bank's middle line,
2.0 um M8 and M9 pairs every 6.25 um, and the bump columns moved 6.24 um west. The rest of the flow is
r113's. The top was built from an empty build folder, with the layout stages at six threads.

=============================== ================== ==================
Stage (SS unless named)         r113               r123
=============================== ================== ==================
placement                       +67.0 ps           +59.9 ps
tree stage                      +31.1 ps           +18.1 ps
hold buffers at the tree        5,746              6,040
global route, unrepaired        -263.4 ps          -191.3 ps
detailed route                  -103.7 ps, 14 min  -94.5 ps, 21 min
routed ECO, its own extraction  +10.8 ps, 43 rounds +10.9 ps, 57 rounds
after the last fixes, flow      +9.7 / +6.0 / +5.8 +0.3 / +6.4 / +4.2 ps
(setup / hold SS / hold FF)
nets over 290 ps before fixes   25                 52
cells after the last fixes      81,125             81,167
router opens / violations       0 / 0              0 / 0
=============================== ================== ==================

Detailed routing
----------------

The first pass held 5,431 M7 shorts after its third iteration, pairs of nets on one M7 track over
the lower banks, but only 483 violations after the fourth, and the pair hook's first round found 81
violations and no such pair. The route closed in 21 minutes. Tops built on the translation partition
with the scan enable split (r119) kept their pairs through every iteration on both grids (r120:
12,767 M7 shorts after the sixth iteration; r121 on r113's grid: 10,082 after the third), and were
stopped (tag timers record).

Routed ECO and last fixes
-------------------------

The routed ECO held at -47.7 to -48.5 ps of setup on the egress stage's main clock gate enable
(``u_egress_stage.u_main_gate.u_icg/ENA``, twelve to twenty ends) from round 11 to round 55, while its
rounds cut the pins at or over the limits from 4,000 to 2,124, and closed it in rounds 56 and 57
(+10.9 ps, hold +6.1 ps). The last fixes listed 52 nets over 290 ps (r113: 25) and repaired 63 nets
with 68 buffers and 31 resized cells; 24 drivers stayed over the target less its margin, such as
``u_bank0/out_hdr[23]``. One path then stands at +0.3 ps in the flow's extraction, from
``u_buffer0.read_select[5]`` to ``u_egress_stage.main_data[391]``; the next is at +10.4 ps.

Own checks on r123
------------------

- Floorplan and scan check: passes (12 core chains of at most 2,220 flops; scan enable at most 48
  loads a net).
- SLVT share and the top's channels: pass (0% SLVT; 15 channels and edges within 12 um).
- Clock arrival across the levels fails: 76.7 ps at the slow corner and 50.8 ps at the fast one
  (r113: 64.4 and 45.7 ps), from the translation partition (earliest) to bank2 (latest).

Sign-off
--------

S20 is the top's whole run on r123 (sign-off record), with the partitions' whole runs S18 and S19
beside it. Its slack check passes in both modes (+9.9 ps setup at SS, +1.3 ps hold at FF), and so
does its ir check (1.84% on VDD at ``u_bank2``, 1.62% on VSS at ``u_bank1``, with each partition's
power from its own run). Its electrical check reads one pin over the slew limit:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1026 s
           fail slew/func/SS: 1 pins over; worst _056914_/A1 0.3353 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _056914_/A1 0.3353 ns (at most 0.32)

The pin's net, ``net8777``, runs 84 um from the repair buffer ``rebuffer8777`` (BUFx2). It was under
the last fixes' 290 ps target on the routed ECO's database, so they did not list it, and over it after
their repair (366.9 ps in the flow's report, which also shows one scan input at 330.5 ps). The last
fixes list their nets once, before repairing; listing again after the repair would have caught it.
The flow's extraction reads setup 9.6 ps worse than sign-off here (+0.3 against +9.9 ps); on r113 it
read 3.6 ps better.
