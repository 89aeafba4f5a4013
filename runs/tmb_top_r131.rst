Top on the mended translation partition (r131, r132)
====================================================

r131 builds the top on the rebuilt r107 bank and r130, the translation partition whose tag record
judges a completion in the cycle after its transfer (record of the tag timers). The flow is r123's,
with the scan stitch that pairs escaped synchronizer names (which changes only the translation
partition's chains) and a second pass of the last fixes. The top was built at six threads in the
build folder of r123, whose floorplan stage empties the flow's own folder first.

=============================== ================== ==================
Stage (SS unless named)         r123               r131
=============================== ================== ==================
placement                       +59.9 ps           +32.6 ps
tree stage                      +18.1 ps           -51.9 ps
hold buffers at the tree        6,040              5,611
global route, unrepaired        -191.3 ps          -131.5 ps
detailed route                  -94.5 ps, 21 min   -60.4 ps, 66 min
routed ECO, its own extraction  +10.9 ps, 57 rounds +5.2 ps, 52 rounds
nets over 290 ps, first listing 52                 34
nets over 290 ps, second        (no second pass)   7, worst 390.4 ps
after the last fixes, flow      +0.3 / +6.4 / +4.2 +6.6 / +7.3 / +5.6 ps
(setup / hold SS / hold FF)
cells after the last fixes      81,167             80,308
router opens / violations       0 / 0              0 / 0
=============================== ================== ==================

Detailed routing
----------------

The first pass stalled as the tops on the split partition had (r120, r121): 7,636 M7 shorts after
its fourth iteration and 7,892 violations after its ninth, pairs of nets on one M7 track over the
lower banks. Its tenth iteration ended at 683, and the pair hook then found 31 pairs, took one net of
each off and closed the route (0 violations, 66 minutes in all). r120 and r121 had been stopped in
their sixth and third iterations, before the hook could act, so the stall that took the scan
enable split back was not seen to the end. The tops on the first two versions of the mend (r127,
r129) routed clean in about 15 minutes.

Routed ECO and last fixes
-------------------------

The routed ECO held at -21 to -22.6 ps on the egress stage's main clock gate enable
(``u_egress_stage.u_main_gate.u_icg/ENA``, from ``egr_ready`` through two hold buffers) from round 2
to round 51, while its rounds cut the pins at or over the limits from 6,148 to 1,209, and closed it in
round 52 (+5.2 ps); round 53 was undone. r123 had held on the same enable until rounds 56 and 57.

The last fixes listed 34 nets over 290 ps and repaired them with 44 buffers and 25 resized cells. The
second listing then found 7 nets over the target, two of them over the sign-off limit of 320 ps on
buffers that the first pass had built (``load_slew24676/A`` at 390.4 ps, ``load_slew24488/A`` at
367.6 ps), and the second pass repaired them with 8 buffers and 4 resized cells. No third listing is
made. The worst paths after the fixes are clock gate enables of the ingress and egress stages
(+6.6 ps from ``ing_valid`` to ``u_ingress.u_pins.u_main_gate.u_icg``).

Own checks on r131
------------------

- Floorplan and scan check: passes (12 core chains of at most 2,220 flops; scan enable at most 48
  loads a net).
- SLVT share and the top's channels: pass (0% SLVT; 15 channels and edges within 12 um).
- Clock arrival across the levels fails: 69.4 ps at the slow corner and 51.6 ps at the fast one
  (r123: 76.7 and 50.8 ps), from the translation partition (earliest) to bank2 (latest).

r132: the enable gate of the ingress clock gates
------------------------------------------------

The partial sign-off run S22 read -3.9 ps of setup at SS on r131 from ``u_ingress.bank_valid[2]``
to the enable of the ingress west clock gate, and +2.0 ps from the same register to the ingress main
clock gate; the flow's extraction read the west gate's path at +8.7 ps. Both paths ran through one OA331 (``_051324_``) that
placement had put in the strip between the lower and upper banks, at (249.4, 190.1) um. Two of its
inputs come from the upper banks' ``in_ready`` pins in that strip, with 135 ps to spare; the late
input from ``bank_valid[2]`` and two more come from the south strip, and its load goes back there.
The path climbed 130 um over bank 1 and came down again, through three repeaters of its own, at
about 44 ps a long stretch.

r132 is r131's routed ECO output with a new section of the last fixes: the gate becomes an OA331x2
beside its load in the south strip, the three repeaters of the climb go, bank 2's ``in_ready`` gets
a BUFx12f beside its pin and bank 3's ready repeater in the middle strip grows from BUFx6f to
BUFx12f. The section checks each cell and connection by name and stops if they differ. The flow
from floorplan to placement, run again from the committed files in a clean folder, gave r131's
placement byte for byte, and the stages after it are repeatable at six threads.

=============================== ================== ==================
Flow extraction, SS             r131               r132
=============================== ================== ==================
west gate enable                +8.7 ps            +109.3 ps
main gate enable                +6.6 ps            +7.8 ps
(from ``ing_valid``)
level (worst end)               +6.6 ps            +5.1 ps
                                (``ing_valid``)    (``egr_ready`` into
                                                   the egress main gate)
hold SS / FF                    +7.3 / +5.6 ps     +6.3 / +5.7 ps
nets over 290 ps, first listing 34                 34
nets over 290 ps, second        7                  3, worst 323.4 ps
cells                           80,308             80,301
router violations               0                  0
=============================== ================== ==================

A first trial added the two ready wires to the nets of the slew repair: it built its own chain of
four buffers on bank 2's wire, made the new BUFx12f a BUFx2 and bank 3's repeater a BUFx2, and bank
2's ready path then read -10.3 ps. The section now leaves both wires held in that repair.

The sign-off command's own slack and electrical checks on r132 (a run of those two alone) read
+7.4 ps of setup and +4.9 ps of hold, with every pin within its limits.
